# Global placement and scan stitching of fext

set setup_from $::env(FLOW_BUILD)/2_floorplan.odb
source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl

# Place timing-driven, with the scan inputs still open
global_placement -timing_driven -density $cfg(place_density) -pad_left 1 -pad_right 1

# Stitch the chains by location, then place the ports again beside their cells
scan_stitch_chains
source $flow_dir/pins.tcl

# Add the spare cells where the grid and the registers of each clock put them
insert_spares

# Report timing at this stage
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Save the stage
write_db $build/3_gplace.odb
write_def $build/3_gplace.def
write_verilog $build/3_gplace.v
