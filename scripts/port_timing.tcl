# Port timing of the routed fext at one corner

source $::env(FLOW_CFG)
source [file dirname [file normalize [info script]]]/port_figures.tcl
set platform $cfg(platform)
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)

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

# Time the ports without drivers, as the model is written, and without loads
# The model's tables then give these figures at their first index, with nothing to interpolate.
rename set_driving_cell constrained_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_load 0 [all_outputs]
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# Write the figures
set figures [port_figures $corner]
set channel [open $::env(FLOW_FIGURES) w]
puts $channel "port,clock,check,$corner"
dict for {key value} $figures {
  puts $channel [format "%s,%.2f" [join $key ,] $value]
}
close $channel
puts "Port figures at $corner: [dict size $figures]"
