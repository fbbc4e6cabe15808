# Repair and detailed placement of fext

set setup_from $::env(FLOW_BUILD)/3_gplace.odb
source [file dirname [file normalize [info script]]]/setup.tcl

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
