# Scan insertion for fext

proc scan_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replace every functional flop by the scan flop, which has QN alone
proc scan_replace_flops {} {
  global cfg
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_master [$db findMaster $cfg(scan_cell)]
  set inverter [$db findMaster INVx1_ASAP7_75t_R]
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
  }
  set replaced 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![scan_matches [$master getName] $cfg(scan_flops)]} {
      continue
    }
    set name [$inst getName]
    if {[scan_matches $name $cfg(unscanned)]} {
      incr kept
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output_pin [expr {[$master findMTerm QN] ne "NULL" ? "QN" : "Q"}]
    set output [[$inst findITerm $output_pin] getNet]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    $scan setLocation {*}$location
    # A flop with Q gets an inverter before D, so that QN of the scan flop carries the same value.
    if {$output_pin eq "Q"} {
      set inverted [odb::dbNet_create $block ${name}_d_n]
      set gate [odb::dbInst_create $block $inverter ${name}_d_inv]
      [$gate findITerm A] connect $data
      [$gate findITerm Y] connect $inverted
      set data $inverted
    }
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    if {$output ne "NULL"} {
      [$scan findITerm QN] connect $output
    }
    [$scan findITerm SE] connect $scan_en
    incr replaced
  }
  global_connect
  puts "Scan flops: $replaced replaced, $kept left unscanned"
}

# Follow a clock pin back through buffers, inverters and gates to the root of its tree
# The three tree gates start the root, half and qtr trees, so the walk stops there.
proc scan_clock_root {iterm} {
  global cfg
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $cfg(tree_gates) [[$driver getInst] getName]] >= 0} {
      return [$net getName]
    }
    set cell [[$driver getInst] getMaster]
    set through ""
    foreach {pattern pin} {BUF* A INV* A HB* A ICG* CLK CKINV* A} {
      if {[string match $pattern [$cell getName]]} {
        set through $pin
      }
    }
    if {$through eq ""} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm $through] getNet]
  }
  return ""
}

# Order flops in bands of rows, each band swept the other way, bands south to north
# (direction 1) or north to south (direction -1)
proc scan_snake {flops band direction} {
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y
    set row [expr {int($y / $band) * $direction}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

# Stitch the scan flops into chains by location, one clock tree a chain where possible
proc scan_stitch_chains {} {
  global cfg
  set db [ord::get_db]
  set block [ord::get_db_block]
  set chains $cfg(scan_chains)

  # Group the scan flops by clock tree
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cfg(scan_cell)} {
      continue
    }
    dict lappend domains [scan_clock_root [$inst findITerm CLK]] $inst
  }
  set total 0
  set names [dict create]
  dict for {root flops} $domains {
    incr total [llength $flops]
    set pin [get_pins -quiet "[[lindex $flops 0] getName]/CLK"]
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    dict set names $root [expr {[llength $clocks] ? [join $clocks ,] : $root}]
  }

  # Share the chains out by flop count, largest remainder first
  set length [expr {double($total) / $chains}]
  set shares {}
  set given 0
  dict for {root flops} $domains {
    set share [expr {[llength $flops] / $length}]
    dict set counts $root [expr {int($share)}]
    lappend shares [list $root [expr {$share - int($share)}]]
    incr given [expr {int($share)}]
  }
  foreach entry [lsort -real -decreasing -index 1 $shares] {
    if {$given >= $chains} {
      break
    }
    dict incr counts [lindex $entry 0]
    incr given
  }

  # Cut each tree into columns of equal flop count, one a chain, and run each chain
  # north along the left half of its column and back south along the right half,
  # so that both ends lie near the test ports on the south edge.
  set band [expr {4 * 0.27 * [$block getDbUnitsPerMicron]}]
  set segments {}
  set orphans {}
  dict for {root flops} $domains {
    set count [dict get $counts $root]
    puts "Clock tree [dict get $names $root] (root net $root): [llength $flops] scan flops, $count chains"
    set by_x {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      lappend by_x [list $inst $x $y]
    }
    set by_x [lsort -integer -index 1 $by_x]
    if {$count == 0} {
      lappend orphans $root [scan_snake $by_x $band 1]
      continue
    }
    set size [expr {double([llength $by_x]) / $count}]
    for {set i 0} {$i < $count} {incr i} {
      set column [lrange $by_x [expr {round($i * $size)}] [expr {round(($i + 1) * $size) - 1}]]
      set half [expr {[llength $column] / 2}]
      set up [scan_snake [lrange $column 0 [expr {$half - 1}]] $band 1]
      set down [scan_snake [lrange $column $half end] $band -1]
      lappend segments [list [list $root [concat $up $down]]]
    }
  }

  # Append a tree too small for a chain of its own to the shortest chain of the largest tree,
  # behind a lockup latch. The register port's crossings from clk_root are bounded in the
  # constraints, so the latch path is timed there in functional mode too.
  set largest ""
  dict for {root flops} $domains {
    if {$largest eq "" || [llength $flops] > [llength [dict get $domains $largest]]} {
      set largest $root
    }
  }
  foreach {root ordered} $orphans {
    set shortest -1
    set best 0
    for {set i 0} {$i < [llength $segments]} {incr i} {
      set chain [lindex $segments $i]
      if {[lindex $chain 0 0] ne $largest} {
        continue
      }
      set length 0
      foreach part $chain {
        incr length [llength [lindex $part 1]]
      }
      if {$shortest < 0 || $length < $best} {
        set shortest $i
        set best $length
      }
    }
    set chain [lindex $segments $shortest]
    lappend chain [list $root $ordered]
    lset segments $shortest $chain
  }

  # Keep a synchronizer's first stage from ending a chain, which the crossing check rejects
  for {set i 0} {$i < [llength $segments]} {incr i} {
    set members [lindex $segments $i end 1]
    set last [expr {[llength $members] - 1}]
    if {$last > 0 && [scan_matches [[lindex $members $last] getName] $cfg(sync_first)]} {
      set members [lreplace $members [expr {$last - 1}] $last [lindex $members $last] [lindex $members [expr {$last - 1}]]]
      lset segments $i end 1 $members
    }
  }

  # Wire each chain from scan_in to scan_out
  set latch_master [$db findMaster $cfg(lockup_cell)]
  set latches 0
  set index 0
  foreach chain $segments {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    set previous ""
    set flops 0
    foreach part $chain {
      set members [lindex $part 1]
      # Hold the shifted bit for half a cycle where the chain changes clock tree.
      if {$previous ne ""} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$latches"]
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "scan_lockup_${index}_${latches}_q"]
        [$latch findITerm Q] connect $net
        incr latches
      }
      foreach inst $members {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_qn"]
          $output connect $net
        }
        set previous $inst
        incr flops
      }
    }

    # Drive scan_out from the chain's last flop in place of the tie-off
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      set driver [$old getFirstOutput]
      if {[$old getBTermCount] == 0 && $driver ne "NULL" && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $net
    puts "Chain $index: $flops flops"
    incr index
  }
  global_connect
  puts "Scan chains: $index stitched, $latches lockup latches"
}
