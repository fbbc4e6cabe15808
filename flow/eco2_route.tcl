# ECO 2 routing, with every unchanged wire held

source $::env(FLOW_CFG)
source [file dirname [file normalize [info script]]]/eco_route.tcl
set build $::env(FLOW_BUILD)
set changed [eco_read_names $build/7_eco2_nets.txt]

# Route the changed nets in a scratch session, or put them into the edited database
if {$::env(FLOW_ECO2_STEP) eq "scratch"} {
  set violations [eco_route_scratch $build/7_eco2_edit.def $changed $build/7_eco2_routed.def $build/7_eco2_scratch_drc.rpt]
  puts "ECO 2 route: [llength $changed] nets routed on $cfg(eco_min_layer) to $cfg(eco_max_layer), $violations violations"
  if {$violations > 0} {
    error "ECO 2: the router left $violations violations"
  }
} else {
  lassign [eco_finish $build/7_eco2_edit.odb $changed $build/7_eco2_routed.def $build/eco.odb \
    $build/eco.def $build/7_eco2_drc.rpt] violations opens
  puts "ECO 2 route: $violations violations and $opens open nets over the block"
  if {$violations > 0 || $opens > 0} {
    file delete $build/eco.odb
    error "ECO 2: $violations violations and $opens open nets"
  }
}
