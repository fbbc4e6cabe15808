# Port slacks of the routed fext at one corner

source $::env(FLOW_CFG)
set platform $cfg(platform)
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set sdc $::env(FLOW_SDC)

# Read the libraries of this corner, the final layout and its parasitics
define_corners $corner
foreach flavour $cfg(layout_flavours) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro $cfg(macros) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/final.odb
read_spef $build/final.spef

# Leave the test ports free where a mode holds them at 1
# The timer passes no rising edge through a clock gate whose test enable is
# held at 1. The views are written the same way, so both sets of constraints
# are timed alike.
if {$mode in {shift capture}} {
  rename set_case_analysis held_set_case_analysis
  proc set_case_analysis {value objects} {
    if {$value ne "1"} {
      held_set_case_analysis $value $objects
    }
  }
}

# Read the constraints, a standalone file for this corner
set ::fext_corner $corner
set ::clock_tree_built 1
puts "Reading $sdc in $mode mode at $corner"
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# Find the worst slack of the paths that start or end at a port
proc worst_slack {direction port side} {
  set worst ""
  foreach path_end [find_timing_paths $direction [get_ports $port] -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Write the worst setup and hold slack of each input and output
set rows {}
foreach {direction ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
  foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
    foreach {side check} {max setup min hold} {
      set slack [worst_slack $direction $port $side]
      if {$slack ne ""} {
        lappend rows [format "%s,%s,%.2f" $port $check $slack]
      }
    }
  }
}
set channel [open $::env(FLOW_FIGURES) w]
puts $channel "port,check,$corner"
puts $channel [join $rows "\n"]
close $channel
puts "Port slacks in $mode mode at $corner: [llength $rows]"
