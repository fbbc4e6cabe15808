# Synthesis of fext with gatesyn

source $::env(FLOW_CFG)
set platform $cfg(platform)
set out_dir [file dirname $::env(FLOW_NETLIST)]
set_thread_count $::env(FLOW_THREADS)

# Read the slow corner, first flavour first, macros last
foreach flavour $cfg(flavours) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_$cfg(corner)_nldm_*.lib*]
    read_liberty [lindex [lsort $lib] 0]
  }
}
foreach macro $cfg(macros) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cfg(flavours) {
  read_lef -library $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set_dont_use $cfg(dont_use)

# Keep every register and the clock structure as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $cfg(top) {*}$::env(FLOW_RTL)
link_design $cfg(top)
# The constraints source the port budget procedures of the sign-off kit from /opt/signoff.
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# Keep the kit cells that the clock wrappers place
# Module instances carry no module name here, so the wrappers are found by the kit cells that they hold.
set kept [get_cells -hierarchical -quiet -filter "ref_name =~ $cfg(keep_cells)"]
puts "Keeping [llength $kept] placed kit cells"
if {[llength $kept] > 0} {
  set_dont_touch $kept
}

synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 5 > $out_dir/synth_timing.rpt
write_netlist $::env(FLOW_NETLIST)
