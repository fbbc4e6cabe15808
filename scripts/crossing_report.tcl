# Crossing report of fext

# Pick the mode, layout, parasitics and report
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
set extra_sdc [setting CHECK_EXTRA_SDC ""]
set report_file [setting CHECK_REPORT [file dirname $def]/crossings_$mode.rpt]
set passed 0
set failed 0
set report {}

proc check {condition text} {
  set good [uplevel 1 [list expr $condition]]
  if {$good} {
    incr ::passed
    puts "PASS $text"
  } else {
    incr ::failed
    puts "FAIL $text"
  }
  lappend ::report "[expr {$good ? "PASS" : "FAIL"}] $text"
}

proc note {text} {
  puts $text
  lappend ::report $text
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
if {$spef ne "" && [file exists $spef]} {
  set parasitics "extracted, $spef at both corners"
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  set parasitics "estimated from the placement"
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $cfg(clock_wire_layer)
  estimate_parasitics -placement
}
puts "Parasitics: $parasitics"

# Record every exception as the constraints give it, with its objects and line
# Each command is wrapped for the read only, and then calls the timer's own.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing}
set exceptions {}
namespace eval ::crossing {}

# Find the line of the constraints that a command came from
# The timer evaluates a constraints file one command at a time, so the command's
# own text is matched against the file.
proc ::crossing::line_of {file text} {
  if {$file eq "" || ![file readable $file]} {
    return 0
  }
  set first [string trim [lindex [split $text "\n"] 0]]
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set index [lsearch -exact [lmap line $lines {string trim $line}] $first]
  return [expr {$index + 1}]
}

foreach command $exception_commands {
  rename ::$command ::crossing::$command
  proc ::$command {args} [format {
    set place [info frame -1]
    set text [expr {[dict exists $place cmd] ? [dict get $place cmd] : ""}]
    set file $::crossing::file
    lappend ::exceptions [list %1$s $args $file [::crossing::line_of $file $text]]
    eval [linsert $args 0 ::crossing::%1$s]
  } $command]
}

# Read the constraints on the built trees
set ::clock_tree_built 1
foreach file [concat $sdc $extra_sdc] {
  puts "Reading $file"
  set ::crossing::file $file
  read_sdc $file
}
set_propagated_clock [all_clocks]
foreach command $exception_commands {
  rename ::$command ""
  rename ::crossing::$command ::$command
}

# Find each tree's sinks, from its mux output to the first register or macro
# The divider flops are the source of clk_half and clk_qtr and are left out, and
# clock gates are passed through.
set tree_muxes {clk_root u_clkgen.u_root_mux.u_mux clk_half u_clkgen.u_half_mux.u_mux clk_qtr u_clkgen.u_qtr_mux.u_mux}
set trees [dict keys $tree_muxes]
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

proc tree_sinks {mux} {
  global mux_names register_pins generator_pins
  set sinks {}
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
      if {[get_property $cell is_macro]} {
        lappend sinks $load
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
        lappend sinks $load
      }
    }
  }
  return $sinks
}

set timed [dict create]
set endpoints [dict create]
set worst [dict create]
set marked [dict create]
set from_port [dict create]
set corners {slow fast}
puts "Updating timing"
report_worst_slack -max -digits 1
# Group the sinks by what captures data: a register, or one clock pin of a macro
# A macro with a read and a write clock can sit on two trees, so each of its data
# pins joins the clock pin that its timing checks refer to.
set sink_tree [dict create]
set cell_trees [dict create]
set group_tree [dict create]
set group_data [dict create]
set pin_group [dict create]
foreach tree $trees {
  set pins [tree_sinks [dict get $tree_muxes $tree]]
  dict set tree_pins $tree $pins
  dict set tree_groups $tree {}
  foreach pin $pins {
    set name [get_full_name $pin]
    dict set sink_tree $name $tree
    set cell [$pin instance]
    set cell_name [get_full_name $cell]
    dict lappend cell_trees $cell_name $tree
    set data {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {![sta::is_clock $input]} {
        lappend data $input
      }
    }
    set group $cell_name
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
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
  puts [format "%s tree: %d clock pins of registers and macros" $tree [llength $pins]]
}
foreach tree $trees {
  check {[llength [dict get $tree_pins $tree]] > 0} "$tree tree reaches [llength [dict get $tree_pins $tree]] registers and macros"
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

# Name the clock of a tree in this mode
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

# Check that no exception names two of the trees' clocks or registers
# An exception applies between the trees when both its start and its end can
# lie on them: no list given, one of their clocks, or a register or macro pin.
set clock_names [lsort -unique [lmap tree $trees {tree_clock $tree}]]
proc on_trees {objects} {
  foreach object $objects {
    if {[string match *_p_Clock $object]} {
      if {[get_name $object] in $::clock_names} {
        return 1
      }
    } elseif {[string match *_p_Pin $object]} {
      if {[dict exists $::cell_trees [get_full_name [$object instance]]]} {
        return 1
      }
    } elseif {[string match *_p_Instance $object]} {
      if {[dict exists $::cell_trees [get_full_name $object]]} {
        return 1
      }
    }
  }
  return 0
}

proc option_objects {words names} {
  set found {}
  set given 0
  for {set index 0} {$index < [llength $words]} {incr index} {
    if {[lindex $words $index] in $names} {
      incr index
      lappend found {*}[lindex $words $index]
      set given 1
    }
  }
  return [list $given $found]
}

# Take a named enable from the comment right above a multicycle path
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

note "Crossing report of fext, $mode mode"
note "Layout $def, parasitics $parasitics, constraints $sdc $extra_sdc"
note "Exceptions read: [llength $exceptions]"
set applying 0
foreach entry $exceptions {
  lassign $entry command words file line
  set where "[file tail $file]:$line"
  if {$command eq "set_clock_groups"} {
    set groups 0
    for {set index 0} {$index < [llength $words]} {incr index} {
      if {[lindex $words $index] eq "-group" && [on_trees [lindex $words [incr index]]]} {
        incr groups
      }
    }
    set applies [expr {$groups > 1}]
  } elseif {$command eq "set_disable_timing"} {
    set applies [on_trees [lindex $words end]]
  } else {
    lassign [option_objects $words {-from -rise_from -fall_from}] from_given from
    lassign [option_objects $words {-to -rise_to -fall_to}] to_given to
    set applies [expr {(!$from_given || [on_trees $from]) && (!$to_given || [on_trees $to])}]
  }
  if {!$applies} {
    note "  $where $command stays off the trees' paths"
    continue
  }
  incr applying
  if {$command eq "set_multicycle_path"} {
    set enable [enable_of $file $line]
    check {$enable ne ""} "$where multicycle path among the trees, made true by enable '$enable'"
  } else {
    check 0 "$where $command applies to paths among the trees"
  }
}
if {$applying == 0} {
  check 1 "no exception in $sdc $extra_sdc applies among the trees"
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

set table {}
# Find the timed paths from one tree, to one tree in func mode, and add them up
proc collect {launch from to corner side} {
  global cell_trees group_tree timed endpoints worst marked from_port
  set ends [find_timing_paths -from $from {*}[expr {$to eq "" ? {} : [list -to $to]}] -path_delay $side \
    -scenes $corner -group_path_count 100000000 -endpoint_path_count 1]
  foreach end $ends {
    set group [capture_group [$end pin]]
    if {$group eq ""} {
      continue
    }
    set capture [dict get $group_tree $group]
    set key [list $launch $capture $corner $side]
    dict set timed $key $group 1

    # Count apart the endpoints whose worst path starts at a port on the launch clock.
    set start [get_full_name [[[[$end path] start_path] pin] instance]]
    if {![dict exists $cell_trees $start] || $launch ni [dict get $cell_trees $start]} {
      dict incr from_port $key
      continue
    }
    set cell [get_full_name [[$end pin] instance]]
    if {[$end is_path_delay] || [applied_exception [[$end path] tag] $capture $cell]} {
      dict lappend marked $key "[get_full_name [$end pin]]: [[$end path] tag]"
    }
    dict incr endpoints $key
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
}

# Time the paths from each tree at both corners, setup and hold
# In shift every tree runs on scan_clk, so the launch is named by the tree's clock pins there.
foreach launch $trees {
  foreach corner $corners {
    foreach side {max min} {
      puts "Timing paths from [label $launch], $corner corner, [expr {$side eq "max" ? "setup" : "hold"}]"
      if {$mode eq "func"} {
        foreach capture $trees {
          collect $launch [get_clocks $launch] [get_clocks $capture] $corner $side
        }
      } else {
        collect $launch [dict get $tree_pins $launch] {} $corner $side
      }
    }
  }
}

# Check that every reached register and macro is timed, and under no exception
foreach launch $trees {
  foreach capture $trees {
    set structural [expr {[dict exists $reached [list $launch $capture]] ? [lsort -unique [dict get $reached [list $launch $capture]]] : {}}]
    if {[llength $structural] == 0} {
      note "  no path from [label $launch] to [label $capture]"
      continue
    }
    foreach corner $corners {
      set row [list $mode $corner $launch $capture]
      foreach side {max min} {
        set key [list $launch $capture $corner $side]
        set cut {}
        foreach name $structural {
          if {![dict exists $timed $key $name]} {
            lappend cut $name
          }
        }
        set count [expr {[dict exists $endpoints $key] ? [dict get $endpoints $key] : 0}]
        set ported [expr {[dict exists $from_port $key] ? [dict get $from_port $key] : 0}]
        set slack [expr {[dict exists $worst $key] ? [format %.1f [dict get $worst $key]] : "-"}]
        lappend row $count $slack
        set what [expr {$side eq "max" ? "setup" : "hold"}]
        check {[llength $cut] == 0} [format "%s %s to %s %s: %d of %d reached registers and macros timed, %d endpoints, worst slack %s ps%s%s" \
          $corner [label $launch] [label $capture] $what [expr {[llength $structural] - [llength $cut]}] \
          [llength $structural] $count $slack [expr {$ported ? ", $ported more whose worst path starts at a port" : ""}] \
          [expr {[llength $cut] ? ", untimed [lrange $cut 0 2]" : ""}]]
        set marks [expr {[dict exists $marked $key] ? [dict get $marked $key] : {}}]
        check {[llength $marks] == 0} "$corner [label $launch] to [label $capture] $what: [llength $marks] paths under an exception [lindex $marks 0]"
      }
      lappend table $row
    }
  }
}

# Write the report
note ""
note [format "%-6s %-5s %-9s %-9s %9s %12s %9s %12s" mode corner launch capture "setup ends" "setup ps" "hold ends" "hold ps"]
foreach row $table {
  note [format "%-6s %-5s %-9s %-9s %9s %12s %9s %12s" {*}$row]
}
note ""
note "$passed passed, $failed failed"
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $report "\n"]
close $handle
puts "Report written to $report_file"
if {$failed > 0} {
  exit 1
}
