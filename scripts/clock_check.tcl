# Clock tree check of fext

# Pick the mode, layout, parasitics and limits
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set mode [setting CHECK_MODE func]
set def [setting CHECK_DEF build/fext/final.def]
set spef [setting CHECK_SPEF [file rootname $def].spef]
set sdc [setting CHECK_SDC constraints/fext_$mode.sdc]
set insertion_limit [setting CHECK_INSERTION_PS {clk_root 350 clk_half 420 clk_qtr 420}]
set skew_limit [setting CHECK_SKEW_PS 80]
set passed 0
set failed 0

proc check {condition text} {
  set good [uplevel 1 [list expr $condition]]
  if {$good} {
    incr ::passed
    puts "PASS $text"
  } else {
    incr ::failed
    puts "FAIL $text"
  }
}

proc stop {text} {
  puts "FAIL $text"
  puts "$::passed passed, [expr {$::failed + 1}] failed"
  exit 1
}

if {$mode ni {func shift}} {
  stop "mode $mode is neither func nor shift"
}
if {![file exists $def]} {
  stop "no layout $def"
}

# Read both corners' libraries
source [setting FLOW_CFG flow/fext.cfg.tcl]
set platform $cfg(platform)
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour $cfg(layout_flavours) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $cfg(macros) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cfg(layout_flavours) {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $cfg(macros) {
  read_lef $platform/lef/$macro.lef
}
puts "Reading $def in $mode mode"
read_def $def

# Read the extracted parasitics, or estimate them from the placement
# The kit has one set of extraction rules, so both corners read the same file.
if {$spef ne "" && [file exists $spef]} {
  puts "Parasitics: $spef at both corners"
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  puts "Parasitics: estimated from the placement, no SPEF beside $def"
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $cfg(clock_wire_layer)
  estimate_parasitics -placement
}

# Read the constraints on the built trees
set ::clock_tree_built 1
puts "Reading $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]

# Find each tree's sinks, from its mux output to the first register or macro
# The divider flops hang on the root mux output ahead of the root tree. They are
# the source of clk_half and clk_qtr, so they count as source latency, not as sinks.
# Clock gates are passed through, since the timer counts them among the registers.
set tree_muxes {clk_root u_clkgen.u_root_mux.u_mux clk_half u_clkgen.u_half_mux.u_mux clk_qtr u_clkgen.u_qtr_mux.u_mux}
set mux_names [dict values $tree_muxes]
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set generator_pins [dict create]
foreach name {u_clkgen.u_half_mux.u_mux u_clkgen.u_qtr_mux.u_mux} {
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  foreach pin [get_fanin -to $inputs -startpoints_only -trace_arcs all] {
    if {[dict exists $register_pins [get_full_name $pin]]} {
      dict set generator_pins [get_full_name $pin] 1
    }
  }
}
puts "Clock generator registers left out: [lsort [dict keys $generator_pins]]"

proc tree_sinks {mux} {
  global mux_names register_pins generator_pins
  set sinks [dict create registers {} macros {} others {}]
  set queue [get_pins -of_objects [get_cells $mux] -filter "direction == output"]
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [$load instance]
      set name [get_full_name $load]
      if {[get_full_name $cell] in $mux_names || [dict exists $generator_pins $name]} {
        continue
      }
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        dict lappend sinks macros $load
        continue
      }
      set outputs {}
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend outputs $output
        }
      }
      if {[llength $outputs] > 0} {
        lappend queue {*}$outputs
      } elseif {[dict exists $register_pins $name]} {
        dict lappend sinks registers $load
      } else {
        dict lappend sinks others $load
      }
    }
  }
  return $sinks
}

# Collect the clock arrivals at a pin, in ps from the clock edge that causes them
# Each is keyed by clock, corner, side (min for early, max for late) and the pin's transition.
proc clock_arrivals {pin} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> corner clock mark]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
        set key [list $clock $corner $side $transition]
        if {[dict exists $found $key]} {
          set time [tcl::mathfunc::$side $time [dict get $found $key]]
        }
        dict set found $key $time
      }
      $paths finish
    }
  }
  return $found
}

puts "Updating timing"
report_worst_slack -max -digits 1
set trees [dict keys $tree_muxes]
set corners {slow fast}
set sink_tree [dict create]
foreach tree $trees {
  set sinks [tree_sinks [dict get $tree_muxes $tree]]
  dict set tree_sinks $tree $sinks
  foreach kind {registers macros} {
    foreach pin [dict get $sinks $kind] {
      set name [get_full_name $pin]
      dict set sink_tree $name $tree
      dict set arrivals $name [clock_arrivals $pin]
    }
  }
  puts [format "%s tree: %d registers, %d macro clock pins, %d other loads (lockup latches and the like)" $tree \
    [llength [dict get $sinks registers]] [llength [dict get $sinks macros]] [llength [dict get $sinks others]]]
  check {[llength [dict get $sinks registers]] > 0} "$tree tree reaches [llength [dict get $sinks registers]] registers"
}

# Check that the traced trees hold every register that the timer clocks from clk_root
# The timer counts the registers of the divided clocks among those of their master.
if {$mode eq "func"} {
  set off {}
  foreach pin [all_registers -clock clk_root -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $sink_tree $name] || [dict exists $generator_pins $name]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend off $name
    }
  }
  check {[llength $off] == 0} "[llength $off] registers clocked from clk_root off the traced trees [lrange $off 0 2]"
}

# Name the clock that each tree carries in this mode
proc tree_clock {tree} {
  if {$::mode eq "shift"} {
    return scan_clk
  }
  return $tree
}

proc label {tree} {
  if {$::mode eq "shift"} {
    return "$tree tree (scan_clk)"
  }
  return $tree
}

# Pick the rising arrival of a sink, else its falling one; empty when the clock does not reach it
proc arrival {name tree corner side} {
  foreach transition {rise fall} {
    set key [list [tree_clock $tree] $corner $side $transition]
    if {[dict exists $::arrivals $name $key]} {
      return [dict get $::arrivals $name $key]
    }
  }
  return ""
}

proc rises {name tree corner} {
  dict exists $::arrivals $name [list [tree_clock $tree] $corner max rise]
}

# Check insertion delay and skew within each tree
foreach corner $corners {
  puts "Insertion delay and skew at the $corner corner in $mode mode"
  foreach tree $trees {
    set limit [dict get $insertion_limit $tree]
    foreach kind {registers macros} {
      set late {}
      set missing {}
      foreach pin [dict get $tree_sinks $tree $kind] {
        set name [get_full_name $pin]
        set time [arrival $name $tree $corner max]
        if {$time eq ""} {
          lappend missing $name
        } else {
          lappend late [list $name $time]
        }
      }
      check {[llength $missing] == 0} "$corner [label $tree]: [llength $missing] $kind without a clock arrival [lrange $missing 0 2]"

      # A register that the timer clocks only on the falling edge of the tree is untimed at its active edge.
      set falling {}
      foreach pin [dict get $tree_sinks $tree $kind] {
        set name [get_full_name $pin]
        if {![rises $name $tree $corner] && [arrival $name $tree $corner max] ne ""} {
          lappend falling $name
        }
      }
      check {[llength $falling] == 0} "$corner [label $tree]: [llength $falling] $kind that see only a falling clock edge, measured on it [lrange $falling 0 2]"
      if {[llength $late] == 0} {
        continue
      }
      set late [lsort -real -decreasing -index 1 $late]
      lassign [lindex $late 0] worst insertion
      check {$insertion <= $limit} [format "%s %s: insertion delay at %s %.1f ps, limit %d ps, at %s" \
        $corner [label $tree] $kind $insertion $limit $worst]
      foreach item [lrange $late 1 2] {
        puts [format "    then %.1f ps at %s" [lindex $item 1] [lindex $item 0]]
      }
    }

    # Spread of the register arrivals, early and late apart
    set spread 0.0
    set spread_text ""
    foreach side {max min} {
      set times {}
      foreach pin [dict get $tree_sinks $tree registers] {
        set name [get_full_name $pin]
        set time [arrival $name $tree $corner $side]
        if {$time ne ""} {
          lappend times [list $name $time]
        }
      }
      if {[llength $times] < 2} {
        continue
      }
      set times [lsort -real -index 1 $times]
      lassign [lindex $times 0] early_name early_time
      lassign [lindex $times end] late_name late_time
      if {$late_time - $early_time >= $spread} {
        set spread [expr {$late_time - $early_time}]
        set spread_text [format "%s arrivals %.1f ps at %s to %.1f ps at %s" $side \
          $early_time $early_name $late_time $late_name]
      }
    }
    check {$spread <= $skew_limit} [format "%s %s: skew %.1f ps, limit %d ps, %s" \
      $corner [label $tree] $spread $skew_limit $spread_text]
  }
}

# Find, for every register and macro of a tree, its startpoints on another tree
# The search follows enabled timing arcs, so arcs that case analysis turns off
# are left out, as the timer leaves them out.
puts "Tracing the paths between the trees"
set pairs [dict create]
foreach tree $trees {
  set sinks [dict get $tree_sinks $tree]
  foreach pin [concat [dict get $sinks registers] [dict get $sinks macros]] {
    set cell [$pin instance]
    set data {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {![sta::is_clock $input]} {
        lappend data $input
      }
    }

    # Keep to a macro clock pin the data pins that its timing checks refer to.
    if {$pin in [dict get $sinks macros]} {
      set checked {}
      foreach input $data {
        if {[llength [get_timing_edges -from $pin -to $input]] > 0} {
          lappend checked $input
        }
      }
      if {[llength $checked] > 0} {
        set data $checked
      }
    }
    if {[llength $data] == 0} {
      continue
    }
    foreach start [get_fanin -to $data -startpoints_only -trace_arcs enabled] {
      set start_name [get_full_name $start]
      if {![dict exists $sink_tree $start_name]} {
        continue
      }
      set start_tree [dict get $sink_tree $start_name]
      if {$start_tree ne $tree} {
        dict set pairs [list $start_tree $tree] [get_full_name $pin] $start_name 1
      }
    }
  }
}

# Check the skew between launch and capture on every path between two trees
foreach corner $corners {
  puts "Skew between launch and capture at the $corner corner in $mode mode"
  foreach launch $trees {
    foreach capture $trees {
      if {$launch eq $capture} {
        continue
      }
      set key [list $launch $capture]
      if {![dict exists $pairs $key]} {
        puts "    no path from [label $launch] to [label $capture]"
        continue
      }
      set worst 0.0
      set worst_text ""
      set count 0
      dict for {end starts} [dict get $pairs $key] {
        foreach start [dict keys $starts] {
          incr count
          foreach side {max min} {
            set launch_time [arrival $start $launch $corner $side]
            set capture_time [arrival $end $capture $corner $side]
            if {$launch_time eq "" || $capture_time eq ""} {
              continue
            }
            set skew [expr {$capture_time - $launch_time}]
            if {abs($skew) >= abs($worst)} {
              set worst $skew
              set worst_text [format "%s arrivals %.1f ps at %s, %.1f ps at %s" $side $launch_time $start $capture_time $end]
            }
          }
        }
      }
      check {abs($worst) <= $skew_limit} [format "%s %s to %s: worst skew %.1f ps over %d register pairs, limit %d ps, %s" \
        $corner [label $launch] [label $capture] $worst $count $skew_limit $worst_text]
    }
  }
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
