# ECO 2 connections on the routed base

set setup_from $::env(FLOW_ECO_START)
source [file dirname [file normalize [info script]]]/setup.tcl
set block [ord::get_db_block]
source $::env(FLOW_ECO2_EDITS)

# Check that the edits use placed spare cells only
set cells_before [llength [$block getInsts]]
foreach name $eco2_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "ECO 2: $name is not a spare cell of the base"
  }
  $inst setDoNotTouch false
}

# Make the new nets
foreach name $eco2_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "ECO 2: net $name exists already"
  }
  odb::dbNet_create $block $name
}

# Move the pins
set changed [dict create]
foreach {inst_name pin_name net_name} $eco2_edits {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO 2: no instance $inst_name"
  }
  set pin [$inst findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$pin eq "NULL" || $net eq "NULL"} {
    error "ECO 2: no pin $inst_name/$pin_name or net $net_name"
  }
  set old [$pin getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $old setDoNotTouch false
    $pin disconnect
  }
  $pin connect $net
  dict set changed $net_name 1
}

# Take the wires off every changed net, so that the router lays them again
# A net loses its old wiring whole, since a stub left on a moved pin would short it.
set top_layers {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach name $eco2_spares {
  [$block findInst $name] setDoNotTouch true
}
if {[llength [$block getInsts]] != $cells_before} {
  error "ECO 2: the cell count changed"
}
puts "ECO 2: [llength $eco2_spares] spare cells used, [expr {[llength $eco2_edits] / 3}] pins moved, [dict size $changed] nets to route"

# Save the edited database and the list of nets to route
set handle [open $build/7_eco2_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle
write_db $build/7_eco2_edit.odb
write_def $build/7_eco2_edit.def
