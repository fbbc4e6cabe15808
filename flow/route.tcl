# Routing of fext

set setup_from $::env(FLOW_BUILD)/5_cts.odb
source [file dirname [file normalize [info script]]]/setup.tcl
set_routing_layers -signal $cfg(route_min_layer)-$cfg(max_layer) -clock $cfg(clock_layers)
set_global_routing_layer_adjustment $cfg(route_min_layer)-$cfg(max_layer) $cfg(route_adjustment)
set_wire_rc -clock -layer $cfg(clock_wire_layer)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# Check hold at the chain heads against the functional clock, as sign-off does
set_input_delay -min 0 -clock $cfg(scan_in_clock) -add_delay [get_ports {scan_in[*]}]
set_propagated_clock [all_clocks]

# Route globally and judge congestion and timing before detailed routing
global_route -congestion_report_file $build/6_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Global route, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair on global routes, then route again where cells moved
repair_design
repair_timing -setup -setup_margin $cfg(setup_margin)
repair_timing -hold -hold_margin $cfg(hold_margin)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/6_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Global route, after repair"
report_checks -path_delay max -format full_clock_expanded -digits 1 > $build/6_groute_timing.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $build/6_groute_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_design_area

# Check antennas on the global routes
# The technology LEF of the kit states no antenna rules, so this finds nothing to repair.
check_antennas

# Route in detail
detailed_route -output_drc $build/6_route_drc.rpt -bottom_routing_layer $cfg(route_min_layer) \
  -top_routing_layer $cfg(max_layer) -verbose 1

# Repair the last misses on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -rounds 2 -setup_margin $cfg(setup_margin) -hold_margin 0 \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# Fill the rows
# Only cells without metal above the rails are placed after routing, so that no wire is crossed.
filler_placement $cfg(fillers)
global_connect
check_placement -verbose

# Report the routed design on its extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
read_spef $build/6_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
detailed_route -check_only -output_drc $build/6_route_drc.rpt
report_design_area

# Save the stage
write_db $build/6_route.odb
write_def $build/6_route.def
write_verilog $build/6_route.v
