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

# Read the constraints and the parasitics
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

# Write the mean clock arrival at the registers of each clock, and whether the clock is generated
set channel [open $views/arrivals_${mode}_$corner.tcl w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set arrival [mean_clock_arrival $clock]
  set generated [[get_clocks $clock] is_generated]
  puts $channel [format "set arrival(%s,%s) %.1f" $clock $corner $arrival]
  puts $channel [format "set generated(%s) %d" $clock $generated]
  puts [format "Mean arrival of %s at %s in %s mode: %.1f ps" $clock $corner $mode $arrival]
}
close $channel
