# Picture of the nets that ECO 2 rerouted, over the base's cells
# The in-memory copy loses every other net's wires and the supply straps, so
# that only the changed wiring shows; nothing is written back.

source $::env(FLOW_CFG)
set platform $cfg(platform)
set build $::env(FLOW_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cfg(layout_flavours) {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $cfg(macros) {
  read_lef $platform/lef/$macro.lef
}
read_def $build/final.def

set channel [open $build/7_eco2_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  set changed($name) 1
}
close $channel

set shown 0
foreach net [[ord::get_db_block] getNets] {
  if {[info exists changed([$net getName])]} {
    incr shown
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
if {$shown != [array size changed]} {
  error "found $shown of the [array size changed] changed nets in the layout"
}
puts "Picture of the $shown nets that ECO 2 rerouted"
save_image -width 1200 -display_option {Layers/M1 false} $build/eco2_nets.png
