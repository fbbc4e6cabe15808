# Routing of a metal-only ECO

# Settings
# Changed nets route on M2 to M4 only, so that the masks of M5 and above stay as
# they were.
set cfg(eco_min_layer) M2
set cfg(eco_max_layer) M4

# Read the technology, cell and memory LEFs
proc eco_read_kit {} {
  global cfg
  set platform $cfg(platform)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $cfg(layout_flavours) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $cfg(macros) {
    read_lef $platform/lef/$macro.lef
  }
}

# Read a list of net names, one a line
proc eco_read_names {path} {
  set channel [open $path]
  set names {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $channel
  return $names
}

# Turn every net that is not changed into a special net
# The router rips up and moves regular wires near the nets that it routes, FIXED
# ones too, but never touches special wires. Each wire shape becomes a special box
# of exactly the same rectangle. The boxes are given the STRIPE shape, because a
# router may extend a special box without a shape type by half its width.
# Wires that a changed net still has are destroyed.
proc eco_hold_nets {changed} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach name $changed {
    if {[$block findNet $name] eq "NULL"} {
      error "changed net $name is not in the design"
    }
    dict set free $name 1
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set nets 0
  set boxes 0
  set cleared 0
  foreach net [$block getNets] {
    if {[dict exists $free [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
      continue
    }
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y STRIPE
        } else {
          set x1 [$shape xMin]
          set y1 [$shape yMin]
          set x2 [$shape xMax]
          set y2 [$shape yMax]
          if {$x2 - $x1 >= $y2 - $y1} {
            odb::dbSBox_create $swire [$shape getTechLayer] $x1 $y1 $x2 $y2 STRIPE 1 [expr {$y2 - $y1}]
          } else {
            odb::dbSBox_create $swire [$shape getTechLayer] $x1 $y1 $x2 $y2 STRIPE 2 [expr {$x2 - $x1}]
          }
        }
        incr boxes
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr nets
  }
  if {$cleared > 0} {
    puts "Cleared the old wires of $cleared changed nets"
  }

  # Hold the metal fill as one more special net
  # This net lives in the scratch session only, whose output gives the changed
  # nets alone.
  set fills [$block getFills]
  if {[llength $fills] > 0} {
    set holder [odb::dbNet_create $block eco_held_fill]
    $holder setSpecial
    set swire [odb::dbSWire_create $holder ROUTED]
    foreach fill $fills {
      set rect [$fill getRect]
      set x1 [$rect xMin]
      set y1 [$rect yMin]
      set x2 [$rect xMax]
      set y2 [$rect yMax]
      if {$x2 - $x1 >= $y2 - $y1} {
        odb::dbSBox_create $swire [$fill getTechLayer] $x1 $y1 $x2 $y2 STRIPE 1 [expr {$y2 - $y1}]
      } else {
        odb::dbSBox_create $swire [$fill getTechLayer] $x1 $y1 $x2 $y2 STRIPE 2 [expr {$x2 - $x1}]
      }
    }
    puts "Held fill shapes: [llength $fills]"
  }
  puts "Held nets: $nets, with $boxes special boxes"
  return $nets
}

# Count the violations in a report of the router
proc eco_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Route the changed nets of a patched DEF around the held nets, in a scratch session
# The session must start from the DEF, because the router was seen to crash on
# held nets in a session read from the database. Only the pins of changed nets
# are entered, so a held pin without an access point (DRT-1231) does not stop the
# route. Should a changed pin have none, add its neighbours to the changed nets,
# if none of their wire lies above M4.
proc eco_route_scratch {patched_def changed routed_def drc_report} {
  global cfg
  eco_read_kit
  read_def $patched_def
  eco_hold_nets $changed

  # Give guides to the changed nets alone
  set_routing_layers -signal $cfg(eco_min_layer)-$cfg(eco_max_layer)
  global_route -verbose

  # Route on M2 to M4 only
  detailed_route -output_drc $drc_report -bottom_routing_layer $cfg(eco_min_layer) \
    -top_routing_layer $cfg(eco_max_layer) -verbose 1
  set violations [eco_violations $drc_report]
  puts "Scratch route: [llength $changed] changed nets, $violations violations"

  write_def $routed_def
  return $violations
}

# Collect the NETS entries of some nets from a DEF, as lists of lines
proc eco_net_entries {def names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set entries [dict create]
  set channel [open $def]
  set section ""
  set name ""
  while {[gets $channel line] >= 0} {
    set text [string trim $line]
    if {$section ne "NETS"} {
      if {[regexp {^NETS\s} $text]} {
        set section NETS
      }
      continue
    }
    if {$text eq "END NETS"} {
      break
    }
    if {$name eq "" && [regexp {^-\s+(\S+)} $text -> entry]} {
      set entry [string map {\\ {}} $entry]
      if {[dict exists $wanted $entry]} {
        set name $entry
        dict set entries $name {}
      }
    }
    if {$name ne ""} {
      dict lappend entries $name $line
      if {[string match *\; $text]} {
        set name ""
      }
    }
  }
  close $channel
  foreach name $names {
    if {![dict exists $entries $name]} {
      error "net $name is not in $def"
    }
  }
  return $entries
}

# Splice the changed nets of the routed DEF into the patched DEF
# Both DEFs come from the same netlist, so each changed net must list the same
# pins in both. Every other line is copied unchanged from the patched DEF.
proc eco_splice_def {patched_def routed_def changed spliced_def} {
  set routed [eco_net_entries $routed_def $changed]
  set input [open $patched_def]
  set output [open $spliced_def w]
  set section ""
  set skipping ""
  set replaced 0
  set patched_entry ""
  while {[gets $input line] >= 0} {
    set text [string trim $line]
    if {$section ne "NETS"} {
      if {[regexp {^NETS\s} $text]} {
        set section NETS
      }
      puts $output $line
      continue
    }
    if {$skipping eq "" && [regexp {^-\s+(\S+)} $text -> entry]} {
      set entry [string map {\\ {}} $entry]
      if {[dict exists $routed $entry]} {
        set skipping $entry
        set patched_entry ""
      }
    }
    if {$skipping eq ""} {
      puts $output $line
      continue
    }
    append patched_entry " $text"
    if {[string match *\; $text]} {
      set lines [dict get $routed $skipping]
      if {[eco_pins $patched_entry] ne [eco_pins [join $lines " "]]} {
        error "net $skipping has other pins in $routed_def than in $patched_def"
      }
      puts $output [join $lines \n]
      incr replaced
      set skipping ""
    }
  }
  close $input
  close $output
  if {$replaced != [llength $changed]} {
    error "spliced $replaced of [llength $changed] changed nets"
  }
  puts "Spliced $replaced nets into $spliced_def"
}

# Rebuild the wires of the changed nets in the loaded design from a DEF
# The steps follow the DEF's own paths: each NEW starts a path, points extend it,
# and a via or RECT sits at the last point.
proc eco_load_wiring {routed_def changed} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set entries [eco_net_entries $routed_def $changed]
  set encoder [odb::dbWireEncoder]
  foreach name $changed {
    set net [$block findNet $name]
    set text [string map {( " ( " ) " ) "} [join [dict get $entries $name] " "]]
    set words [regexp -all -inline {\S+} $text]
    set first [lsearch -exact $words +]
    if {$first < 0} {
      set first [lsearch -exact $words {;}]
    }
    if {[eco_pins [join [lrange $words 0 [expr {$first - 1}]] " "]] ne \
        [eco_pins [eco_net_pins $net]]} {
      error "net $name has other pins in $routed_def than in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set start [lsearch -regexp $words {^(ROUTED|FIXED)$}]
    if {$start < 0} {
      continue
    }
    set type [lindex $words $start]
    set rule [$net getNonDefaultRule]
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    set index [expr {$start + 1}]
    set layer ""
    while {$index < [llength $words]} {
      set word [lindex $words $index]
      if {$layer eq ""} {
        set layer [$tech findLayer $word]
        incr index
        if {[lindex $words $index] eq "TAPER" || $rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [$rule getLayerRule $layer]
        }
        continue
      }
      switch -- $word {
        TAPER {
          incr index
        }
        NEW {
          set layer ""
          incr index
        }
        ( {
          set close [lsearch -start $index -exact $words )]
          lassign [lrange $words [expr {$index + 1}] [expr {$close - 1}]] x y extension
          if {$x eq "*"} {
            set x $last_x
          }
          if {$y eq "*"} {
            set y $last_y
          }
          if {$extension eq ""} {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $extension
          }
          set last_x $x
          set last_y $y
          set index [expr {$close + 1}]
        }
        RECT {
          $encoder addRect {*}[lrange $words [expr {$index + 2}] [expr {$index + 5}]]
          set index [expr {$index + 7}]
        }
        ; - + {
          break
        }
        default {
          if {$word in {VIRTUAL MASK TAPERRULE STYLE}} {
            error "net $name: $word in a path is not handled"
          }
          set via [$tech findVia $word]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            $encoder addVia [$block findVia $word]
          }
          incr index
        }
      }
    }
    $encoder end
  }
  puts "Loaded the wires of [llength $changed] nets from $routed_def"
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    append pins "( [[$iterm getInst] getName] [[$iterm getMTerm] getName] ) "
  }
  foreach bterm [$net getBTerms] {
    append pins "( PIN [$bterm getName] ) "
  }
  return $pins
}

proc eco_pins {entry} {
  set head [string map {\\ {}} [lindex [split $entry +] 0]]
  set pins {}
  foreach {match inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $head] {
    lappend pins "$inst $pin"
  }
  return [lsort $pins]
}

# Find changed nets whose wires and pins do not form one piece
# Shapes join where they overlap or touch on one layer, and a via joins its own
# shapes on the layers it spans.
proc eco_open_nets {changed} {
  set block [ord::get_db_block]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set opens {}
  foreach name $changed {
    set net [$block findNet $name]
    set shapes {}
    set pieces {}

    # Collect the wire shapes, each via as one piece of several shapes
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        set piece [llength $pieces]
        lappend pieces wire
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            lappend shapes [list $piece [[$box getTechLayer] getName] \
              [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          }
        } else {
          lappend shapes [list $piece [[$shape getTechLayer] getName] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }

    # Collect the pin shapes of the cells and ports
    foreach iterm [$net getITerms] {
      set piece [llength $pieces]
      lappend pieces [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set transform [[$iterm getInst] getTransform]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set rect [$box getBox]
          $transform apply $rect
          lappend shapes [list $piece [[$box getTechLayer] getName] \
            [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set piece [llength $pieces]
      lappend pieces [$bterm getName]
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list $piece [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    # Join touching shapes and count the pieces left
    set parent {}
    for {set index 0} {$index < [llength $pieces]} {incr index} {
      lappend parent $index
    }
    set count [llength $shapes]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $shapes $first] piece_a layer_a ax1 ay1 ax2 ay2
      for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
        lassign [lindex $shapes $second] piece_b layer_b bx1 by1 bx2 by2
        if {$layer_a ne $layer_b || $ax1 > $bx2 || $bx1 > $ax2 || $ay1 > $by2 || $by1 > $ay2} {
          continue
        }
        set root_a [eco_root $parent $piece_a]
        set root_b [eco_root $parent $piece_b]
        if {$root_a != $root_b} {
          lset parent $root_a $root_b
        }
      }
    }
    set roots {}
    for {set index 0} {$index < [llength $pieces]} {incr index} {
      if {[lindex $pieces $index] ne "wire"} {
        lappend roots [eco_root $parent $index]
      }
    }
    if {[llength [lsort -unique $roots]] > 1} {
      lappend opens $name
      puts "Open net $name: [llength [lsort -unique $roots]] pieces among [llength $roots] pins"
    }
  }
  puts "Changed nets: [llength $changed], open: [llength $opens]"
  return $opens
}

proc eco_root {parent index} {
  while {[lindex $parent $index] != $index} {
    set index [lindex $parent $index]
  }
  return $index
}

# Put the routed wires into the patched design, check it and save it
# From a database, only the changed nets' wires are rebuilt, so that all else the
# database holds is kept. From a DEF, the spliced DEF is read.
proc eco_finish {patched changed routed_def odb def drc_report} {
  if {[file extension $patched] eq ".odb"} {
    read_db $patched
    eco_load_wiring $routed_def $changed
  } else {
    set spliced [file rootname $def]_spliced.def
    eco_splice_def $patched $routed_def $changed $spliced
    eco_read_kit
    read_def $spliced
  }

  # Count the violations over the whole block, and the open changed nets
  detailed_route -check_only -output_drc $drc_report
  set violations [eco_violations $drc_report]
  set opens [eco_open_nets $changed]
  puts "Final check: $violations violations, [llength $opens] open nets"

  write_db $odb
  write_def $def
  return [list $violations [llength $opens]]
}
