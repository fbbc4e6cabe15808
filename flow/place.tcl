# Repair and detailed placement of fext

set setup_from $::env(FLOW_BUILD)/3_gplace.odb
source [file dirname [file normalize [info script]]]/setup.tcl

# Buffer every port at its pin
# buffer_ports leaves out clock inputs and inputs under case analysis (scan_mode, scan_en),
# so each input that still meets other cells than buffers gets one by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $cfg(port_buffer)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
set port_buffers 0
foreach port [get_ports -quiet * -filter "direction == input"] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  if {$name in $clock_ports || $bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set bare 0
  foreach pin [[$bterm getNet] getITerms] {
    if {![string match BUF* [[[$pin getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $cfg(port_buffer) -net [get_nets [[$bterm getNet] getName]] \
      -location $location -buffer_name port_buffer -net_name port_net
    incr port_buffers
  }
}
puts "Inputs buffered by insert_buffer: $port_buffers"

# Repair slew, capacitance and fan-out, the scan enable tree among them
estimate_parasitics -placement
repair_design

# Repair setup at the placement estimate, so that the tree starts from met paths
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -digits 3 > $build/4_place_timing.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

# Save the stage
write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
