# ECO 1 on the routed release layout

set setup_from $::env(FLOW_ECO_START)
source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/eco1.cfg.tcl
set_routing_layers -signal $cfg(route_min_layer)-$cfg(max_layer) -clock $cfg(clock_layers)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# Check hold at the chain heads against the functional clock, as sign-off does
set_input_delay -min 0 -clock $cfg(scan_in_clock) -add_delay [get_ports {scan_in[*]}]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set line_ports [get_ports $eco1(outputs)]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc logic_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

# Report the line outputs, the worst ends and the limits
proc report_eco {title} {
  global line_ports
  puts "$title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  foreach corner {slow fast} {
    puts "Line outputs at the $corner corner, $title"
    report_checks -corner $corner -to $line_ports -path_delay min_max -format end -group_path_count 3 -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Time the start on its own parasitics
foreach corner {slow fast} {
  read_spef -corner $corner [file dirname $setup_from]/final.spef
}
set start_cells [logic_count]
set start_masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
  }
}
report_eco "Before ECO 1"

# Find each line output's port buffer and the net into it
set clamps {}
set bit 0
foreach port $eco1(outputs) {
  set port_buffer ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || [[$port_buffer getMaster] getName] ne $cfg(port_buffer)} {
    error "$port has no port buffer of $cfg(port_buffer)"
  }
  set box [$port_buffer getBBox]
  lappend clamps [list $bit $port_buffer [[$port_buffer findITerm A] getNet] [$box xMax] [$box yMin]]
  incr bit
}
set open_register [$block findInst $eco1(open_register)]
if {$open_register eq "NULL"} {
  error "no register $eco1(open_register)"
}
set register_net [[$open_register findITerm QN] getNet]

# Split the gates by height into groups, each with a buffer beside its centre
set groups {}
set sorted [lsort -integer -index 4 $clamps]
set size [expr {int(ceil(double([llength $sorted]) / $eco1(open_groups)))}]
for {set first 0} {$first < [llength $sorted]} {incr first $size} {
  set members [lrange $sorted $first [expr {$first + $size - 1}]]
  set x 0
  set y 0
  foreach clamp $members {
    incr x [lindex $clamp 3]
    incr y [lindex $clamp 4]
  }
  set count [llength $members]
  set x [expr {$x / $count + round($eco1(open_buffer_offset) * $dbu)}]
  set y [expr {$y / $count / $row_height * $row_height}]
  lappend groups [list [lmap clamp $members {lindex $clamp 0}] $x $y]
}

# List the first place of every new cell
set register_box [$open_register getBBox]
set places [list [list $eco1(open_inverter) $eco1(open_inverter_name) [$register_box xMax] [$register_box yMin]]]
foreach clamp $clamps {
  lassign $clamp bit - - x y
  lappend places [list $eco1(clamp_cell) [format $eco1(clamp_name) $bit] $x $y]
}
set index 0
foreach group $groups {
  lassign $group - x y
  lappend places [list $eco1(open_buffer) $eco1(open_net)_buffer_$index $x $y]
  incr index
}

# Open the routes for edits
global_route -start_incremental

# Take out the fillers in a window around each first place
proc remove_fillers_near {places} {
  global block dbu row_height eco1
  set windows {}
  foreach place $places {
    lassign $place master - x y
    set width [[[ord::get_db] findMaster $master] getWidth]
    set margin_x [expr {round($eco1(filler_window_x) * $dbu)}]
    set margin_y [expr {$eco1(filler_window_rows) * $row_height}]
    lappend windows [list [expr {$x - $margin_x}] [expr {$y - $margin_y}] \
      [expr {$x + $width + $margin_x}] [expr {$y + $row_height + $margin_y}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "Fillers taken out around [llength $places] new cells: $removed"
}

remove_fillers_near $places

# Make the new cells at their first places
set new_cells {}
foreach place $places {
  lassign $place master name x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not make $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set new_cells $name $inst
}

# Make qtr_open from the register's QN and fan it out to the group buffers
set open_net [odb::dbNet_create $block $eco1(open_net)]
set inverter [dict get $new_cells $eco1(open_inverter_name)]
[$inverter findITerm A] connect $register_net
[$inverter findITerm Y] connect $open_net
set touched [list $register_net $open_net]
set index 0
foreach group $groups {
  set buffer [dict get $new_cells $eco1(open_net)_buffer_$index]
  set group_net [odb::dbNet_create $block $eco1(open_net)_$index]
  [$buffer findITerm A] connect $open_net
  [$buffer findITerm Y] connect $group_net
  lappend touched $group_net
  foreach bit [lindex $group 0] {
    [[dict get $new_cells [format $eco1(clamp_name) $bit]] findITerm B] connect $group_net
  }
  incr index
}

# Splice each gate between the output flop's net and the port buffer
foreach clamp $clamps {
  lassign $clamp bit port_buffer data_net
  set gate [dict get $new_cells [format $eco1(clamp_name) $bit]]
  set clamp_net [odb::dbNet_create $block [format $eco1(clamp_net) $bit]]
  [$port_buffer findITerm A] disconnect
  [$gate findITerm A] connect $data_net
  [$gate findITerm Y] connect $clamp_net
  [$port_buffer findITerm A] connect $clamp_net
  lappend touched $data_net $clamp_net
}

# Delay the capture-mode hold misses at their capturing pins
# The misses come from capture-mode sessions on the start layout, one for each
# corner. The clamp changes no register's clock or data path, so they hold for
# the patched layout too, which the final capture sessions check.
set capture_misses [dict create]
if {[info exists ::env(FLOW_CAPTURE_MISSES)]} {
  foreach file $::env(FLOW_CAPTURE_MISSES) {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {$line eq ""} {
        continue
      }
      lassign [split $line \t] name slack
      if {![dict exists $capture_misses $name] || $slack < [dict get $capture_misses $name]} {
        dict set capture_misses $name $slack
      }
    }
    close $channel
  }
}
set capture_margin [expr {[info exists ::env(FLOW_CAPTURE_MARGIN)] ? $::env(FLOW_CAPTURE_MARGIN) : $eco1(capture_hold_margin)}]
puts "Capture hold misses to repair: [dict size $capture_misses]"

proc earliest_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

if {[dict size $capture_misses] > 0} {
  estimate_parasitics -placement
}
set capture_places {}
dict for {name slack} $capture_misses {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] - x y
  set need [expr {$capture_margin - $slack}]
  set setup_before [get_property $pin slack_max]
  set first [earliest_arrival $pin]
  lappend touched [$iterm getNet]
  set count 0
  while {[earliest_arrival $pin] - $first < $need} {
    if {$count == $eco1(capture_hold_cells)} {
      error "$name: $count delay cells do not mend its capture hold miss of [expr {-$slack}] ps"
    }
    insert_buffer -buffer_cell $eco1(capture_hold_cell) -load_pins $pin -buffer_name capture_hold \
      -net_name capture_hold -location [list [um $x] [um $y]]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    dict set new_cells [$buffer getName] $buffer
    lappend capture_places [list [[$buffer getMaster] getName] [$buffer getName] $x $y]
    lappend touched [$iterm getNet]
    incr count
  }
  set setup_after [get_property $pin slack_max]
  puts [format "  %s: hold %.1f ps, %d delay cells add %.1f ps, functional setup slack %.1f to %.1f ps" $name \
    $slack $count [expr {[earliest_arrival $pin] - $first}] $setup_before $setup_after]
  if {$setup_after < $cfg(setup_margin)} {
    error "$name: the delay cells break functional setup"
  }
}
if {[llength $capture_places] > 0} {
  remove_fillers_near $capture_places
}

# Lock every start cell, so that only new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Keep the rest of the design out of repair
# Every start cell and every untouched net is held, so repair can act only on
# the new nets and cells.
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && $net ni $touched && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
# Keep the gates as the RTL places them
foreach clamp $clamps {
  [dict get $new_cells [format $eco1(clamp_name) [lindex $clamp 0]]] setDoNotTouch 1
}

# Repair limits and timing where the change reaches
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cfg(setup_margin) -skip_pin_swap
repair_timing -hold -hold_margin $cfg(eco_hold_margin)

# Legalize the new cells among the locked ones
detailed_placement
check_placement -verbose

# Collect the cells and nets that the ECO made or changed, while the rest is held
set added {}
foreach inst [$block getInsts] {
  if {(![$inst isDoNotTouch] || [dict exists $new_cells [$inst getName]]) && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend added $inst
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    lappend touched $net
  }
}

# Release the start cells
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts "Cells added: [llength $added], nets with changed pins: [llength $touched]"
set resized 0
dict for {name master} $start_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    puts "  start cell changed: $name, was $master"
    incr resized
  }
}
puts "Start cells resized or removed: $resized"
foreach inst $added {
  set box [$inst getBBox]
  puts [format "  %-34s %-22s at %8s %8s" [$inst getName] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]]]
}

# Route the touched nets again
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Route in detail, freeing the nets whose pins the router cannot reach
# The router names such a pin by instance and pin; that pin's net loses its
# wires too before the next attempt.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build/eco1_drc.rpt -bottom_routing_layer $cfg(route_min_layer) \
    -top_routing_layer $cfg(max_layer) -verbose 1} message]} {
    break
  }
  puts "Detailed route stopped: $message"
  if {$attempt >= $eco1(route_attempts) || ![string match *DRT-1231* $message]} {
    error $message
  }
  set freed 0
  foreach word [regexp -all -inline {[^\s,:;'"()]+/[^\s,:;'"()]+} $message] {
    set split [string last / $word]
    set inst [$block findInst [string range $word 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $word [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
      incr freed
    }
  }
  if {$freed == 0} {
    error "no net to free in: $message"
  }
  puts "Freed the wires of $freed nets, routing again"
  global_route -start_incremental
  global_route -end_incremental
}

# Fill the rows again
filler_placement -prefix $eco1(filler_prefix) $cfg(fillers)
global_connect
check_placement -verbose

# Save the patched database
# It is written ahead of extraction, which drops the router's patches.
detailed_route -check_only -output_drc $build/eco1_drc.rpt
write_db $build/eco.odb
write_def $build/eco.def
write_verilog $build/eco.v

# Report the patched design on its extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
report_eco "After ECO 1"

# Report the clamp's paths
# They are rst_n through the synchronizer's clear, qtr_sync[1] on clk_qtr, and the output flops.
set report $build/eco1_paths.rpt
close [open $report w]
set open_pin [get_pins "$eco1(open_register)/QN"]
foreach corner {slow fast} {
  puts "Clamp paths at the $corner corner"
  report_checks -corner $corner -from [get_ports rst_n] -to $line_ports -path_delay max -format end -group_path_count 41 -digits 1
  report_checks -corner $corner -from [get_ports rst_n] -to $line_ports -path_delay max -fields {cap slew input_pin} -digits 1 >> $report
  report_checks -corner $corner -through $open_pin -to $line_ports -path_delay min_max -digits 1 >> $report
  report_checks -corner $corner -to $line_ports -path_delay min_max -digits 1 >> $report
}
report_design_area
puts "Cells: [logic_count] against $start_cells at the start, without fillers"
