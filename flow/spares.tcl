# Spare cells of fext
#
# Complete sets of spare logic stand on a regular grid over the core, and spare
# scan flops of each clock stand among that clock's registers. Every spare input
# is tied low through a tie cell of its own set, every output is left open, and
# the flops are clock sinks of their own tree from the start, so that a later
# metal-only change connects data pins only. The design plan gives the mix,
# the spacing and the cost ("Spare cells").

# Settings
# A complete set: each kind, its cell and how many. The kit has no MUX2, so AO22
# with an inverter serves as one.
set cfg(spare_set) {
  inv INVx1_ASAP7_75t_R 2
  inv4 INVx4_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  buf4 BUFx4f_ASAP7_75t_R 1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  and2 AND2x2_ASAP7_75t_R 1
  or2 OR2x2_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  ao22 AO22x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
}
set cfg(spare_tie_low) TIELOx1_ASAP7_75t_R
set cfg(spare_tie_high) TIEHIx1_ASAP7_75t_R
# Sets on a grid of 8 columns and 12 rows; a set whose grid point falls on a
# macro or its halo moves to the nearest point outside it.
set cfg(spare_columns) 8
set cfg(spare_rows) 12
set cfg(spare_halo) 1.0
# Spare scan flops of each clock, more where its registers spread wider
set cfg(spare_flops) {root 16 half 12 qtr 8 reg 4}

# The nearest free point to (x, y) outside every macro and its halo, in DBU
proc spare_free_point {x y halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set best ""
  set best_distance -1
  set blocked 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      set blocked 1
      # Candidates just outside each side of this macro
      foreach {cx cy} [list [expr {[$box xMin] - $halo}] $y [expr {[$box xMax] + $halo}] $y \
                          $x [expr {[$box yMin] - $halo}] $x [expr {[$box yMax] + $halo}]] {
        if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} {
          continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best [list $cx $cy]
          set best_distance $distance
        }
      }
    }
  }
  if {!$blocked} {
    return [list $x $y]
  }
  if {$best eq ""} {
    error "spares: no free point near ($x, $y)"
  }
  # The candidate may fall in another macro: look again from there
  return [spare_free_point {*}$best $halo]
}

# Place an instance at (x, y) in DBU, on the nearest row, for the legalizer to settle
proc spare_place {inst x y} {
  set block [ord::get_db_block]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set height [expr {[$row_height yMax] - [$row_height yMin]}]
  set core [$block getCoreArea]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $height) * $height}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc spare_create {name master_name x y} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "spares: cannot create $name"
  }
  spare_place $inst $x $y
  return $inst
}

# Tie every input of an instance to a net, leave its outputs open
proc spare_tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $net
    }
  }
}

proc insert_spares {} {
  global cfg
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {int($cfg(spare_halo) * $dbu)}]
  set columns $cfg(spare_columns)
  set rows $cfg(spare_rows)
  set pitch_x [expr {double([$core dx]) / $columns}]
  set pitch_y [expr {double([$core dy]) / $rows}]
  set logic {}
  set ties {}
  set count 0

  # Complete logic sets on the grid, south-west to north-east
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set tag [format "spare_r%02dc%02d" $row $column]
      set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
      set y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
      lassign [spare_free_point $x $y $halo] x y
      set low [spare_create ${tag}_tielo $cfg(spare_tie_low) $x $y]
      set high [spare_create ${tag}_tiehi $cfg(spare_tie_high) $x $y]
      set net [odb::dbNet_create $block ${tag}_lo]
      [$low findITerm L] connect $net
      lappend ties $net
      lappend logic $low $high
      incr count 2
      foreach {kind master number} $cfg(spare_set) {
        for {set i 0} {$i < $number} {incr i} {
          set inst [spare_create ${tag}_${kind}_$i $master $x $y]
          spare_tie_inputs $inst $net
          lappend logic $inst
          incr count
        }
      }
    }
  }
  puts "Spares: [expr {$rows * $columns}] logic sets of [expr {$count / ($rows * $columns)}] cells, pitch [format %.2f [expr {$pitch_x / $dbu}]] x [format %.2f [expr {$pitch_y / $dbu}]] um"

  # Scan flops among the registers of each clock tree, one tie cell each
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cfg(scan_cell) || [string match spare_* [$inst getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    set clocks {}
    foreach clock [get_property [get_pins -quiet "[$inst getName]/CLK"] clocks] {
      lappend clocks [get_name $clock]
    }
    foreach {clock short} {clk_root root clk_half half clk_qtr qtr clk_reg reg} {
      if {$clocks eq $clock} {
        lassign [$inst getLocation] x y
        dict lappend domains $short [list $x $y $root]
      }
    }
  }
  set flops 0
  foreach short {root half qtr reg} {
    if {![dict exists $domains $short]} {
      error "spares: no registers of clk_$short"
    }
    set registers [dict get $domains $short]
    # The tree's root net is the one most of its registers hang from
    set counts [dict create]
    foreach entry $registers {
      dict incr counts [lindex $entry 2]
    }
    set root ""
    dict for {name number} $counts {
      if {$root eq "" || $number > [dict get $counts $root]} {
        set root $name
      }
    }
    set clock_net [$block findNet $root]
    # Spread the flops over the registers of the clock: the first stands at the
    # register nearest their centre, and each next one at the register farthest
    # from the flops placed so far, so that no register is far from a spare.
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $registers {
      set sum_x [expr {$sum_x + [lindex $entry 0]}]
      set sum_y [expr {$sum_y + [lindex $entry 1]}]
    }
    set centre [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
    set distances {}
    foreach entry $registers {
      lappend distances [expr {hypot([lindex $entry 0] - [lindex $centre 0], [lindex $entry 1] - [lindex $centre 1])}]
    }
    set next [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set distances [lrepeat [llength $registers] 1e30]
    for {set index 0} {$index < [dict get $cfg(spare_flops) $short]} {incr index} {
      lassign [lindex $registers $next] x y
      set updated {}
      foreach entry $registers distance $distances {
        lappend updated [expr {min($distance, hypot([lindex $entry 0] - $x, [lindex $entry 1] - $y))}]
      }
      set distances $updated
      set name spare_ff_${short}_$index
      set flop [spare_create $name $cfg(scan_cell) $x $y]
      set tie [spare_create ${name}_tielo $cfg(spare_tie_low) $x $y]
      set net [odb::dbNet_create $block ${name}_lo]
      [$tie findITerm L] connect $net
      foreach pin {D SI SE} {
        [$flop findITerm $pin] connect $net
      }
      [$flop findITerm CLK] connect $clock_net
      lappend ties $net
      lappend logic $tie
      incr flops 2
      set next [lsearch -exact $distances [tcl::mathfunc::max {*}$distances]]
    }
    puts "Spares: $index flops of clk_$short on [$clock_net getName], farthest register [format %.1f [expr {[tcl::mathfunc::max {*}$distances] / [$block getDbUnitsPerMicron]}]] um from one"
  }
  global_connect

  # Keep the logic, the tie cells and the tie nets from repair. The flops stay
  # free, since the tree builder refuses a sink that may not be touched.
  set_dont_touch [get_cells [lmap inst $logic {$inst getName}]]
  set_dont_touch [get_nets [lmap net $ties {$net getName}]]
  puts "Spares: [expr {$count + $flops}] cells in all"
}
