# Crossing report of fext

source [file join [file dirname [file normalize [info script]]] timing_session.tcl]
set result_file [setting CHECK_RESULT [file dirname $def]/crossings_${mode}_$corner.tsv]
set rows {}
note "Crossing report of fext, $mode mode, $corner corner"
note "Layout $def, parasitics $spef, constraints $sdc $extra_sdc"

proc row {args} {
  lappend ::rows [join [concat $::mode $::corner $args] "\t"]
}

# Check that the timer clocks every register and times every endpoint
check_all_timed

# Group the sinks by what captures data, a register or one clock pin of a macro
# A macro with a read and a write clock can sit on two trees, so each of its data
# pins joins the clock pin that its timing checks refer to.
set sink_tree [dict create]
set cell_trees [dict create]
set cell_clock_pins [dict create]
set group_tree [dict create]
set group_data [dict create]
set pin_group [dict create]
foreach tree $trees {
  set sinks [tree_sinks $tree]
  set pins [concat [dict get $sinks registers] [dict get $sinks macros]]
  dict set tree_pins $tree $pins
  dict set tree_groups $tree {}
  foreach pin $pins {
    set name [get_full_name $pin]
    dict set sink_tree $name $tree
    set cell [$pin instance]
    set cell_name [get_full_name $cell]
    dict lappend cell_trees $cell_name $tree
    dict set cell_clock_pins $cell_name $tree $pin
    set data {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {![sta::is_clock $input]} {
        lappend data $input
      }
    }
    set group $cell_name
    if {[is_macro $cell]} {
      set group $name
      set checked {}
      foreach input $data {
        if {[llength [get_timing_edges -from $pin -to $input]] > 0} {
          lappend checked $input
        }
      }
      if {[llength $checked] > 0} {
        set data $checked
      }
      foreach input $data {
        dict set pin_group [get_full_name $input] $group
      }
    }
    dict set group_tree $group $tree
    dict set group_data $group $data
    dict lappend tree_groups $tree $group
  }
  check {[llength $pins] > 0} "[label $tree] reaches [llength $pins] registers and macros"
}

# Read every sink's clock arrivals before any path is searched
# Reading an arrival can search the graph again, which frees the paths that an
# earlier path search returned, so no arrival is read while paths are held.
set sink_arrivals [dict create]
dict for {tree pins} $tree_pins {
  foreach pin $pins {
    foreach side {max min} {
      set time [clock_arrival $pin [tree_clock $tree] $side]
      dict set sink_arrivals [get_full_name $pin] $side [expr {$time eq "" ? "-" : [format %.1f $time]}]
    }
  }
}

# Find the group that captures at an endpoint pin
proc capture_group {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::pin_group $name]} {
    return [dict get $::pin_group $name]
  }
  set cell [get_full_name [$pin instance]]
  if {[dict exists $::group_tree $cell]} {
    return $cell
  }
  return ""
}

# Trace which trees reach each register and macro through enabled timing arcs
puts "Tracing the paths among the trees"
set reached [dict create]
foreach tree $trees {
  foreach group [dict get $tree_groups $tree] {
    set data [dict get $group_data $group]
    if {[llength $data] == 0} {
      continue
    }
    set sources {}
    foreach start [get_fanin -to $data -startpoints_only -trace_arcs enabled] {
      set name [get_full_name $start]
      if {[dict exists $sink_tree $name]} {
        dict set sources [dict get $sink_tree $name] 1
      }
    }
    foreach source [dict keys $sources] {
      dict lappend reached [list $source $tree] $group
    }
  }
}

# Find the trees that an exception's objects can name
# No object list means every tree. A port names none, since a port is not on a tree.
proc object_trees {objects} {
  set found {}
  foreach object $objects {
    if {[string match *_p_Clock $object]} {
      foreach tree $::trees {
        if {[get_name $object] eq [tree_clock $tree]} {
          lappend found $tree
        }
      }
    } elseif {[string match *_p_Pin $object] || [string match *_p_Instance $object]} {
      set cell [expr {[string match *_p_Pin $object] ? [$object instance] : $object}]
      set name [get_full_name $cell]
      if {[dict exists $::cell_trees $name]} {
        lappend found {*}[dict get $::cell_trees $name]
      }
    } elseif {![string match *_p_Port $object]} {
      set found $::trees
    }
  }
  return [lsort -unique $found]
}

proc option_trees {words names} {
  set found {}
  set given 0
  for {set index 0} {$index < [llength $words]} {incr index} {
    if {[lindex $words $index] in $names} {
      incr index
      lappend found {*}[object_trees [lindex $words $index]]
      set given 1
    }
  }
  return [expr {$given ? [lsort -unique $found] : $::trees}]
}

# List the ordered pairs of trees that an exception can apply to
proc exception_pairs {command words} {
  set pairs {}
  if {$command eq "set_clock_groups"} {
    set groups {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      if {[lindex $words $index] eq "-group"} {
        lappend groups [object_trees [lindex $words [incr index]]]
      }
    }
    foreach first $groups {
      foreach second $groups {
        if {$first eq $second} {
          continue
        }
        foreach launch $first {
          foreach capture $second {
            lappend pairs [list $launch $capture]
          }
        }
      }
    }
  } elseif {$command eq "set_disable_timing"} {
    set named [object_trees [lindex $words end]]
    foreach launch $::trees {
      foreach capture $::trees {
        if {$launch in $named || $capture in $named} {
          lappend pairs [list $launch $capture]
        }
      }
    }
  } else {
    foreach launch [option_trees $words {-from -rise_from -fall_from}] {
      foreach capture [option_trees $words {-to -rise_to -fall_to}] {
        lappend pairs [list $launch $capture]
      }
    }
  }
  return [lsort -unique [lmap pair $pairs {expr {[lindex $pair 0] ne [lindex $pair 1] ? $pair : [continue]}}]]
}

# Take the enable named in the comment right above a multicycle path
proc enable_of {file line} {
  if {$file eq "" || ![file readable $file]} {
    return ""
  }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set comment {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {![string match "#*" $text]} {
      break
    }
    set comment [linsert $comment 0 $text]
  }
  if {[regexp {enable[sd]?\s+(?:by\s+|is\s+)?(\S+)} [join $comment " "] -> name]} {
    set name [string trimright $name ".,;:"]
    if {[llength [get_nets -quiet $name]] > 0 || [llength [get_pins -quiet $name]] > 0} {
      return $name
    }
  }
  return ""
}

# Find a testbench or RTL assertion that names an enable
proc assertion_of {enable} {
  set leaf [lindex [split [string map {/ .} $enable] .] end]
  regsub {\[.*$} $leaf "" leaf
  foreach file [lsort [concat [glob -nocomplain tb/*.sv] [glob -nocomplain rtl/*.sv]]] {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set index 0
    foreach text $lines {
      incr index
      if {[regexp {\massert\M} $text] && [regexp "\\m[string map {. \\.} $leaf]\\M" $text]} {
        return "$file:$index"
      }
    }
  }
  return ""
}

# Check every exception that can apply between two trees
note "Exceptions read: [llength $exceptions]"
set pair_exceptions [dict create]
foreach entry $exceptions {
  lassign $entry command words file line
  set where "[file tail $file]:$line"
  set pairs [exception_pairs $command $words]
  if {[llength $pairs] == 0} {
    note "    $where $command stays off the paths between trees"
    continue
  }
  foreach pair $pairs {
    dict lappend pair_exceptions $pair "$where $command"
  }
  if {$command eq "set_multicycle_path"} {
    set enable [enable_of $file $line]
    set assertion [expr {$enable eq "" ? "" : [assertion_of $enable]}]
    check {$enable ne "" && $assertion ne ""} "$where multicycle path between trees, enable '$enable', assertion '$assertion'"
    row exception $where $command [join $pairs ,] "enable $enable, assertion $assertion"
  } else {
    check 0 "$where $command applies between trees: $pairs"
    row exception $where $command [join $pairs ,] "cuts or bounds paths between trees"
  }
}
if {[dict size $pair_exceptions] == 0} {
  check 1 "no exception in $sdc $extra_sdc applies between the trees"
}

# Tell whether a path's tag holds an exception that ends on this capture
# A tag also carries exceptions whose start matched and whose end did not, so
# only a state that names the capture clock or instance in its -to counts.
proc applied_exception {tag capture cell} {
  foreach {match to} [regexp -all -inline {\-to \{([^\}]*)\}} $tag] {
    foreach name $to {
      if {$name eq [tree_clock $capture] || $name eq $cell || [string first "$cell/" $name] == 0} {
        return 1
      }
    }
  }
  return 0
}

# Find the tree that launches from a start pin
# A macro on two trees launches its read data from the clock pin whose arcs
# reach that output, so those outputs are mapped before any path is searched.
set output_tree [dict create]
dict for {cell trees_of_cell} $cell_trees {
  if {[llength $trees_of_cell] < 2} {
    continue
  }
  foreach output [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
    foreach tree $trees_of_cell {
      if {[llength [get_timing_edges -from [dict get $cell_clock_pins $cell $tree] -to $output]] > 0} {
        dict set output_tree [get_full_name $output] $tree
      }
    }
  }
}

proc launch_tree {pin} {
  set cell [get_full_name [$pin instance]]
  if {![dict exists $::cell_trees $cell]} {
    return ""
  }
  set found [dict get $::cell_trees $cell]
  if {[llength $found] == 1} {
    return $found
  }
  set name [get_full_name $pin]
  return [expr {[dict exists $::output_tree $name] ? [dict get $::output_tree $name] : ""}]
}

# Add up the timed paths by launch and capture tree
# Each path end is the worst path to its endpoint among those searched. An
# endpoint's own worst slack is kept as well, since it bounds every path to it.
set timed [dict create]
set endpoints [dict create]
set worst [dict create]
set marked [dict create]
set from_outside [dict create]
set group_slack [dict create]
proc collect {wanted side ends} {
  global group_tree timed endpoints worst marked from_outside group_slack
  foreach end $ends {
    set group [capture_group [$end pin]]
    if {$group eq ""} {
      continue
    }
    set capture [dict get $group_tree $group]
    set slack [expr {[$end slack] * 1e12}]
    set slack_key [list $group $side]
    if {![dict exists $group_slack $slack_key] || $slack < [dict get $group_slack $slack_key]} {
      dict set group_slack $slack_key $slack
    }
    set path [$end path]
    set start_pin [[$path start_path] pin]
    set launch [launch_tree $start_pin]
    if {$wanted ne ""} {
      dict set timed [list $wanted $capture $side] $group 1
    } else {
      foreach source $::trees {
        dict set timed [list $source $capture $side] $group 1
      }
    }

    # Count apart the endpoints whose worst path starts off the launch tree, at a port or a divider.
    if {$launch eq "" || ($wanted ne "" && $launch ne $wanted)} {
      if {$wanted ne ""} {
        dict incr from_outside [list $wanted $capture $side]
      }
      continue
    }
    set key [list $launch $capture $side]
    set cell [get_full_name [[$end pin] instance]]
    if {[$end is_path_delay] || [applied_exception [$path tag] $capture $cell]} {
      dict lappend marked $key "[get_full_name [$end pin]]: [$path tag]"
    }
    dict incr endpoints $key
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name $start_pin] [get_full_name [$end pin]] \
        [register_arrival [get_full_name [$start_pin instance]] $launch [expr {$side eq "max" ? "max" : "min"}]] \
        [register_arrival $cell $capture [expr {$side eq "max" ? "min" : "max"}]]]
    }
  }
}

# Read the clock arrival at a register's or macro's clock pin on a tree
# Setup takes the late launch and the early capture, hold the reverse.
proc register_arrival {cell tree side} {
  if {![dict exists $::cell_clock_pins $cell $tree]} {
    return "-"
  }
  return [dict get $::sink_arrivals [get_full_name [dict get $::cell_clock_pins $cell $tree]] $side]
}

# Time the paths between the trees, setup and hold
# In functional mode each pair of clocks is searched on its own. In shift and
# capture every tree runs on scan_clk, and a search from thousands of clock
# pins takes hours, so the worst path to every endpoint is searched once and
# sorted by the tree it starts on. An endpoint whose worst path starts on its
# own tree then still counts through its own worst slack, which no path to it
# can undercut.
foreach side {max min} {
  puts "Timing paths between the trees, [expr {$side eq "max" ? "setup" : "hold"}]"
  if {$mode eq "func"} {
    foreach launch $trees {
      foreach capture $trees {
        if {$capture ne $launch} {
          collect $launch $side [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
            -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
        }
      }
    }
  } else {
    collect "" $side [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  }
}

# Check that every reached register and macro is timed, met and under no exception
note "Paths between the trees at the $corner corner in $mode mode"
set measured 0
foreach launch $trees {
  foreach capture $trees {
    if {$launch eq $capture} {
      continue
    }
    set structural [expr {[dict exists $reached [list $launch $capture]] ? [lsort -unique [dict get $reached [list $launch $capture]]] : {}}]
    set touching [expr {[dict exists $pair_exceptions [list $launch $capture]] ? [dict get $pair_exceptions [list $launch $capture]] : {}}]
    if {[llength $structural] == 0} {
      note "    no path from [label $launch] to [label $capture]"
      row pair $launch $capture none 0 0 - - - - - - [join $touching ,]
      continue
    }
    incr measured
    foreach side {max min} {
      set key [list $launch $capture $side]
      set what [expr {$side eq "max" ? "setup" : "hold"}]
      set cut {}
      foreach name $structural {
        if {![dict exists $timed $key $name]} {
          lappend cut $name
        }
      }
      set count [expr {[dict exists $endpoints $key] ? [dict get $endpoints $key] : 0}]
      set outside [expr {[dict exists $from_outside $key] ? [dict get $from_outside $key] : 0}]
      check {[llength $cut] == 0} [format "%s to %s %s: %d of %d reached registers and macros timed%s%s" \
        [label $launch] [label $capture] $what [expr {[llength $structural] - [llength $cut]}] \
        [llength $structural] [expr {$outside ? ", $outside whose worst path starts off the tree" : ""}] \
        [expr {[llength $cut] ? ", untimed [lrange $cut 0 2]" : ""}]]
      set marks [expr {[dict exists $marked $key] ? [dict get $marked $key] : {}}]
      check {[llength $marks] == 0} "[label $launch] to [label $capture] $what: [llength $marks] paths under an exception [lindex $marks 0]"
      set bound ""
      foreach name $structural {
        if {[dict exists $group_slack [list $name $side]] && ($bound eq "" || [dict get $group_slack [list $name $side]] < $bound)} {
          set bound [dict get $group_slack [list $name $side]]
        }
      }
      check {$bound ne "" && $bound >= 0} [format "%s to %s %s: worst slack of the %d reached endpoints %s ps" \
        [label $launch] [label $capture] $what [llength $structural] [expr {$bound eq "" ? "unknown" : [format %.1f $bound]}]]
      set bound [expr {$bound eq "" ? "-" : [format %.1f $bound]}]

      # Name the worst path that starts on the launch tree, which functional mode must have.
      if {![dict exists $worst $key]} {
        if {$mode eq "func"} {
          check 0 "[label $launch] to [label $capture] $what: no path from a register of the launch tree"
        } else {
          note "    [label $launch] to [label $capture] $what: no endpoint's worst path starts on the launch tree"
        }
        row pair $launch $capture $what $count [llength $structural] - - - - - $bound [join $touching ,]
        continue
      }
      lassign [dict get $worst $key] slack start end launch_time capture_time
      check {$slack >= 0} [format "%s to %s %s: %d endpoints, worst slack %.1f ps from %s to %s, clock arrivals %s and %s ps" \
        [label $launch] [label $capture] $what $count $slack $start $end $launch_time $capture_time]
      row pair $launch $capture $what $count [llength $structural] [format %.1f $slack] $start $end \
        $launch_time $capture_time $bound [join $touching ,]
    }
  }
}
check {$measured > 0} "$measured pairs of trees with paths between them"

# Tie each clk_reg crossing to its bound and to its synchronizer or handshake
# A synchronizer's first stage captures the crossing itself. Any other register
# that captures from the other clock must have a synchronizer's output in its
# input cone, which holds the crossing data still while it is taken. A scan
# input that links two chains across the clocks is read only in shift, where
# every tree runs on scan_clk.
proc sync_outputs {} {
  set outputs [dict create]
  foreach pattern $::cfg(sync_first) {
    foreach cell [get_cells -quiet -hierarchical $pattern] {
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach end [get_fanout -from $pin -endpoints_only -trace_arcs all] {
          if {![is_scan_input $end]} {
            dict set outputs [get_full_name [$end instance]] 1
          }
        }
      }
    }
  }
  return $outputs
}

# Tell whether a pin is the scan input of a scan flop, which only shift mode reads
proc is_scan_input {pin} {
  return [expr {[get_name [$pin port]] eq "SI"}]
}

proc is_sync_first {name} {
  foreach pattern $::cfg(sync_first) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

if {$mode eq "func"} {
  note "Crossings with clk_reg at the $corner corner"
  set qualifiers [sync_outputs]
  set register_clock [setting CHECK_REGISTER_CLOCK clk_reg]
  set directions {}
  foreach tree $trees {
    lappend directions $register_clock $tree
  }
  foreach tree $trees {
    lappend directions $tree $register_clock
  }
  foreach {from to} $directions {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000000 -endpoint_path_count 1]
    set found {}
    foreach end $ends {
      set cell [get_full_name [[$end pin] instance]]
      set start_cell [get_full_name [[[[$end path] start_path] pin] instance]]
      if {$cell eq "" || $start_cell eq "" || [get_cells -quiet $cell] eq "" || [get_cells -quiet $start_cell] eq ""} {
        continue
      }
      lappend found [list [$end pin] $cell [expr {[$end slack] * 1e12}] [$end is_path_delay]]
    }
    set groups [dict create]
    foreach item $found {
      lassign $item end_pin cell slack bounded
      set qualifier ""
      if {[is_scan_input $end_pin]} {
        set qualifier "scan chain link, read only in shift"
      } elseif {[is_sync_first $cell]} {
        set qualifier "synchronizer [join [lrange [split $cell .] 0 end-1] .]"
      } else {
        foreach start [get_fanin -to $end_pin -startpoints_only -trace_arcs all] {
          set start_name [get_full_name [$start instance]]
          if {[dict exists $qualifiers $start_name]} {
            set qualifier "handshake, qualified by $start_name"
            break
          }
        }
      }
      set bound [expr {$bounded ? "set_max_delay" : "none"}]
      dict lappend groups [list $bound $qualifier] [list $slack $cell]
    }
    if {[dict size $groups] == 0} {
      note "    no crossing from $from to $to"
      row register $from $to 0 - - - -
      continue
    }
    dict for {key items} $groups {
      lassign $key bound qualifier
      set items [lsort -real -index 0 $items]
      lassign [lindex $items 0] slack example
      check {$bound ne "none" && $qualifier ne "" && $slack >= 0} [format \
        "%s to %s: %d endpoints, bound %s, %s, worst slack %.1f ps at %s" $from $to \
        [llength $items] $bound [expr {$qualifier eq "" ? "no synchronizer or handshake" : $qualifier}] $slack $example]
      row register $from $to [llength $items] $bound \
        [expr {$qualifier eq "" ? "none" : $qualifier}] [format %.1f $slack] $example
    }
  }
}

# Write the results
foreach item $report {
  row check {*}$item
}
row summary $passed $failed
file mkdir [file dirname $result_file]
set handle [open $result_file w]
puts $handle [join $rows "\n"]
close $handle
puts "Results written to $result_file"
puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
