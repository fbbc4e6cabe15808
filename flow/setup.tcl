# Design setup for fext

set flow_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_CFG)
set platform $cfg(platform)
set build $::env(FLOW_BUILD)

# Read the libraries of both corners
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour $cfg(layout_flavours) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]] 0]
      read_liberty -corner $corner $lib
    }
  }
  # The memories have a typical view only, which serves both corners.
  foreach macro $cfg(macros) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Read the design, from the netlist or from a saved stage
if {[string match *.v $setup_from]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $cfg(layout_flavours) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $cfg(macros) {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $setup_from
  link_design $cfg(top)
} else {
  read_db $setup_from
  set_routing_layers -signal $cfg(min_layer)-$cfg(max_layer)
}

# Read the constraints and wire values
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $cfg(repair_dont_use)

# Free the test enables in shift
# The timer passes no clock through a clock gate whose test enable is held at 1, and
# would leave every register untimed. Only scan_clk is defined in shift, so the clock
# muxes pass it without case analysis.
proc free_test_enables {} {
  unset_case_analysis [get_ports {scan_mode scan_en}]
}

# Keep the clock gates and clock muxes as synthesis left them
set clock_cells {}
foreach pattern $cfg(clock_cells) {
  lappend clock_cells {*}[get_cells -quiet $pattern]
}
if {[llength $clock_cells] > 0} {
  set_dont_touch $clock_cells
}
