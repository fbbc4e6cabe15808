# Clock tree check of fext

source [file join [file dirname [file normalize [info script]]] timing_session.tcl]
set insertion_limit [setting CHECK_INSERTION_PS {clk_root 350 clk_half 420 clk_qtr 420}]
set insertion_corner slow
set skew_limit [setting CHECK_SKEW_PS 80]
set pair_limit [setting CHECK_PAIR_SKEW_PS 80]
note "Clock check of fext, $mode mode, $corner corner"

# Check that the timer clocks every register and times every endpoint
check_all_timed

# Find each tree's sinks and their clock arrivals
set sink_tree [dict create]
set arrivals [dict create]
foreach tree $trees {
  set sinks [tree_sinks $tree]
  dict set tree_sinks $tree $sinks
  foreach kind {registers macros} {
    foreach pin [dict get $sinks $kind] {
      set name [get_full_name $pin]
      dict set sink_tree $name $tree
      foreach side {max min} {
        dict set arrivals $name $side [clock_arrival $pin [tree_clock $tree] $side]
      }
    }
  }
  note [format "%s: %d registers, %d macro clock pins, %d other loads" [label $tree] \
    [llength [dict get $sinks registers]] [llength [dict get $sinks macros]] [llength [dict get $sinks others]]]
  check {[llength [dict get $sinks registers]] > 0} "[label $tree] reaches [llength [dict get $sinks registers]] registers"
}

# List the registers clocked ahead of the trees, which no limit applies to
set early {}
foreach name [dict keys $generator_pins] {
  set time [clock_arrival [dict get $generator_pins $name] [tree_clock [lindex $trees 0]] max]
  if {$time ne ""} {
    lappend early $time
  }
}
if {[llength $early] > 0} {
  note [format "    %d registers clocked ahead of the trees (clock generator), late arrivals %.1f to %.1f ps" \
    [dict size $generator_pins] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

# Check that the traced trees hold every register that the timer clocks from the trees' clocks
if {$mode eq "func"} {
  set off {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $sink_tree $name] || [dict exists $generator_pins $name]} {
      continue
    }
    foreach item [get_property $pin clocks] {
      if {[get_name $item] in $trees} {
        lappend off $name
        break
      }
    }
  }
  check {[llength $off] == 0} "[llength $off] registers clocked by [join $trees {, }] off the traced trees [lrange $off 0 2]"
}

proc arrival {name side} {
  return [dict get $::arrivals $name $side]
}

# Check insertion delay and skew within each tree
note "Insertion delay and skew at the $corner corner in $mode mode"
foreach tree $trees {
  foreach kind {registers macros} {
    set late {}
    set missing {}
    foreach pin [dict get $tree_sinks $tree $kind] {
      set name [get_full_name $pin]
      set time [arrival $name max]
      if {$time eq ""} {
        lappend missing $name
      } else {
        lappend late [list $name $time]
      }
    }
    check {[llength $missing] == 0} "[label $tree]: [llength $missing] $kind without a rising edge of [tree_clock $tree] [lrange $missing 0 2]"
    if {[llength $late] == 0} {
      if {$kind eq "registers"} {
        check 0 "[label $tree]: no register arrival to measure"
      }
      continue
    }
    set late [lsort -real -decreasing -index 1 $late]
    lassign [lindex $late 0] worst insertion
    set text [format "%s: insertion delay at %s %.1f ps at %s" [label $tree] $kind $insertion $worst]
    if {$mode eq "func" && $corner eq $insertion_corner} {
      check {$insertion <= [dict get $insertion_limit $tree]} "$text, limit [dict get $insertion_limit $tree] ps"
    } else {
      note "    $text"
    }
  }

  # Spread of the register arrivals, early and late apart
  set spread ""
  foreach side {max min} {
    set times {}
    foreach pin [dict get $tree_sinks $tree registers] {
      set name [get_full_name $pin]
      if {[arrival $name $side] ne ""} {
        lappend times [list $name [arrival $name $side]]
      }
    }
    if {[llength $times] < 2} {
      continue
    }
    set times [lsort -real -index 1 $times]
    lassign [lindex $times 0] early_name early_time
    lassign [lindex $times end] late_name late_time
    if {$spread eq "" || $late_time - $early_time >= $spread} {
      set spread [expr {$late_time - $early_time}]
      set spread_text [format "%s arrivals %.1f ps at %s to %.1f ps at %s" $side \
        $early_time $early_name $late_time $late_name]
    }
  }
  if {$spread eq ""} {
    check 0 "[label $tree]: fewer than two register arrivals, no skew measured"
  } else {
    check {$spread <= $skew_limit} [format "%s: skew %.1f ps, limit %d ps, %s" [label $tree] $spread $skew_limit $spread_text]
  }
}

# Spread of scan_clk over all the trees, which has no limit of its own
if {$mode in {shift capture}} {
  set times {}
  dict for {name sides} $arrivals {
    if {[dict get $sides max] ne ""} {
      lappend times [dict get $sides max]
    }
  }
  if {[llength $times] > 0} {
    note [format "    scan_clk over the [llength $trees] trees: late arrivals %.1f to %.1f ps, spread %.1f ps" \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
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
note "Skew between launch and capture at the $corner corner in $mode mode"
set measured 0
foreach launch $trees {
  foreach capture $trees {
    if {$launch eq $capture} {
      continue
    }
    set key [list $launch $capture]
    if {![dict exists $pairs $key]} {
      note "    no path from [label $launch] to [label $capture]"
      continue
    }
    set worst ""
    set count 0
    dict for {end starts} [dict get $pairs $key] {
      foreach start [dict keys $starts] {
        incr count
        foreach side {max min} {
          set launch_time [arrival $start $side]
          set capture_time [arrival $end $side]
          if {$launch_time eq "" || $capture_time eq ""} {
            continue
          }
          set skew [expr {$capture_time - $launch_time}]
          if {$worst eq "" || abs($skew) >= abs($worst)} {
            set worst $skew
            set worst_text [format "%s arrivals %.1f ps at %s, %.1f ps at %s" $side $launch_time $start $capture_time $end]
          }
        }
      }
    }
    if {$worst eq ""} {
      check 0 "[label $launch] to [label $capture]: $count register pairs, none with both arrivals"
      continue
    }
    incr measured
    set text [format "%s to %s: worst skew %.1f ps over %d register pairs, %s" \
      [label $launch] [label $capture] $worst $count $worst_text]
    if {$mode eq "func"} {
      check {abs($worst) <= $pair_limit} "$text, limit $pair_limit ps"
    } else {
      note "    $text"
    }
  }
}
check {$measured > 0} "$measured pairs of trees with paths between them measured"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
