# Abstract, netlists and pin order of fext

source $::env(FLOW_CFG)
set platform $cfg(platform)
set build $::env(FLOW_BUILD)
set views $::env(FLOW_VIEWS)
set top $cfg(top)

# Read the final layout
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put the flow's own header line on a written view
proc set_header {file comment} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -line {^.*generated-by:.*\n} $text "" text
  set channel [open $file w]
  puts -nonewline $channel "$comment\n$text"
  close $channel
}

# Write the abstract
# The cells' rails and the grid up to M7 become obstructions, and M8 and M9 stay free for the chip grid.
write_abstract_lef -bloat_occupied_layers $views/$top.lef
set_header $views/$top.lef "# Abstract of $top, written by flow/views.tcl from the final layout"

# Write the netlist, and a copy without fill, taps and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
set physical_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr physical_count
  }
}
puts "Physical-only masters: [lsort $physical]"
puts "Physical-only instances left out of the logic netlist: $physical_count"
write_verilog $views/$top.v
write_verilog -remove_cells $physical $views/${top}_logic.v

# Find each signal pin's edge and its place along that edge
set die [$block getDieArea]
set die_x [list [$die xMin] [$die xMax]]
set die_y [list [$die yMin] [$die yMax]]
set rows {}
set supplies {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  set pins [$term getBPins]
  if {[llength $pins] != 1} {
    error "pin $name has [llength $pins] shapes, where one is expected"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [dict create \
    left [expr {[$box xMin] - [lindex $die_x 0]}] right [expr {[lindex $die_x 1] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [lindex $die_y 0]}] top [expr {[lindex $die_y 1] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  if {[dict get $gaps $edge] != 0} {
    error "pin $name does not touch the die's edge"
  }
  set along [expr {$edge in {left right} ? $y : $x}]
  lappend rows [list $name [string tolower [$term getIoType]] $edge $layer $x $y $along]
}

# Write the pin order: along the bottom and top edges from left to right, along the sides from bottom to top
set channel [open $views/${top}_pins.csv w]
puts $channel "# Pin order of $top, written by flow/views.tcl from the final layout"
puts $channel "pin,direction,edge,layer,x_um,y_um,order"
set counts {}
foreach edge {left bottom right top} {
  set order 0
  foreach row [lsort -integer -index 6 [lsearch -all -inline -index 2 $rows $edge]] {
    lassign $row name direction - layer x y
    incr order
    puts $channel [format "%s,%s,%s,%s,%.3f,%.3f,%d" $name $direction $edge $layer \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $order]
  }
  lappend counts "$edge $order"
}
close $channel
puts "Signal pins by edge: [join $counts {, }]"

# Report the supply pins of the abstract, which lie on the M7 straps
foreach name [lsort $supplies] {
  set layers {}
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts "Supply pin $name: [llength $layers] shapes on [lsort -unique $layers]"
}
