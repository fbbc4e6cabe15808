# Final database and timing of fext

# Each mode is timed in a session of its own, since constraints read later add to earlier ones.
# The functional session writes the final database and its parasitics, and the shift session reads them.
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set from [expr {[info exists ::env(FLOW_FINAL_FROM)] ? $::env(FLOW_FINAL_FROM) : "6_route.odb"}]
set setup_from $::env(FLOW_BUILD)/[expr {$mode eq "func" ? $from : "final.odb"}]
source [file dirname [file normalize [info script]]]/setup.tcl
set_routing_layers -signal $cfg(route_min_layer)-$cfg(max_layer) -clock $cfg(clock_layers)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {$mode eq "shift"} {
  free_test_enables
}
# Check hold at the chain heads against the functional clock, as sign-off does
if {$mode eq "func"} {
  set_input_delay -min 0 -clock $cfg(scan_in_clock) -add_delay [get_ports {scan_in[*]}]
}
set_propagated_clock [all_clocks]

# Write the final database, layout and netlist, and extract the routed wires
# The kit has one set of extraction rules, so both corners read the same parasitics.
if {$mode eq "func"} {
  write_db $build/final.odb
  write_def $build/final.def
  write_verilog $build/final.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/final.spef
}

# Spread of the clock arrivals at the registers of each clock, at the slow corner
# The registers that make the gate enables are clocked ahead of the trees and are left out.
proc report_arrivals {title} {
  global cfg
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set ahead 0
    foreach pattern $cfg(source_registers) {
      if {[string match $pattern [get_full_name $pin]]} {
        set ahead 1
      }
    }
    if {$ahead} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals [get_name $clock] $arrival
    }
  }
  puts "Clock arrivals at register clock pins, $title"
  set spans [dict create]
  foreach clock [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $clock]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "  %-9s %6d pins  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f ps" \
      $clock [llength $times] $low $mean $high [expr {$high - $low}]]
    dict set spans $clock [list $low $high]
  }
  set related {clk_root clk_half clk_qtr}
  foreach first $related {
    foreach second $related {
      if {$first ne $second && [dict exists $spans $first] && [dict exists $spans $second]} {
        set late [expr {[lindex [dict get $spans $first] 1] - [lindex [dict get $spans $second] 0]}]
        puts [format "  latest %s against earliest %s: %6.1f ps" $first $second $late]
      }
    }
  }
}

# Read the parasitics for each corner
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

# Report both corners
puts "Timing in $mode mode"
set report $build/final_timing_$mode
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report.$corner.max.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report.$corner.min.rpt
  puts "Worst ends at the $corner corner in $mode mode"
  report_checks -corner $corner -path_delay min_max -format end -group_path_count 1 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_arrivals "on the routed wires"
report_clock_skew -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
