# Timing views of fext at one corner

source $::env(FLOW_CFG)
set platform $cfg(platform)
set build $::env(FLOW_BUILD)
set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set top $cfg(top)

# Read the libraries of this corner only
# With several corners loaded, the fast model took the slow clock-to-output.
define_corners $corner
foreach flavour $cfg(layout_flavours) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*]] 0]
  }
}
# The memories have a typical view only, which the constraints derate.
foreach macro $cfg(macros) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the final layout
read_db $build/final.odb

# Drop the port drivers from the model's constraints
# A driver on the clock ports would be counted into every arc, and the top has its own.
if {$mode eq "model"} {
  rename set_driving_cell constrained_set_driving_cell
  proc set_driving_cell {args} {
    puts "Left out of the model: set_driving_cell [lrange $args 0 end-1] on [llength [lindex $args end]] ports"
  }
}

# Leave the test ports free where a mode holds them at 1
# The timer passes no rising edge through a clock gate whose test enable is
# held at 1, and the arrivals would then come only from the registers that no
# held gate clocks. Only scan_clk is defined in the test modes, so the clock
# muxes pass it with their select left free.
if {$mode in {shift capture}} {
  rename set_case_analysis held_set_case_analysis
  proc set_case_analysis {value objects} {
    if {$value ne "1"} {
      held_set_case_analysis $value $objects
    }
  }
}

# Read the parasitics, then the constraints
# The port budgets then pick their register from the arrivals over the routed
# wires, as sign-off does. The parasitics are read again after the constraints,
# since the output loads that these set are timed wrongly until then.
if {$mode ne "model"} {
  read_spef $build/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# Write the timing model
if {$mode eq "model"} {
  set model $views/${top}_$corner.lib
  write_timing_model -library_name ${top}_$corner -cell_name $top $model
  set channel [open $model]
  set text [read $channel]
  close $channel
  regsub -line {^.*generated-by:.*\n} $text "" text
  set channel [open $model w]
  puts $channel "/* Timing model of $top at $corner, written by flow/views_timing.tcl from the final layout */"
  puts -nonewline $channel $text
  close $channel
  exit
}

# Write each clock's arrivals at the register that the port budgets count from
# That register is the one nearest the mean arrival, as the constraints pick it.
# Input budgets count from its late arrival for setup and its early one for
# hold, both derated. Output budgets name the register itself, because the
# timer credits the reconvergence of its clock path with the launching
# register's, which no single number can hold.
set channel [open $views/arrivals_${mode}_$corner.tcl w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set generated [[get_clocks $clock] is_generated]
  puts $channel [format "set generated(%s) %d" $clock $generated]
  if {$generated} {
    continue
  }
  set reference [dict get [at_mean_arrival $clock] -reference_pin]
  set edge [[sta::find_clock $clock] time rise]
  set late [expr {[get_property $reference arrival_max_rise] - $edge}]
  set early [expr {[get_property $reference arrival_min_rise] - $edge}]
  puts $channel [list set reference_pin($clock,$corner) [get_full_name $reference]]
  puts $channel [format "set late(%s,%s) %.1f" $clock $corner $late]
  puts $channel [format "set early(%s,%s) %.1f" $clock $corner $early]
  puts [format "Arrival of %s at %s in %s mode at %s: late %.1f ps, early %.1f ps" \
    $clock $corner $mode [get_full_name $reference] $late $early]
}
close $channel
