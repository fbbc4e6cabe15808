# Timing session of fext for the clock and crossing checks

# Pick the mode, corner, layout and constraints
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set mode [setting CHECK_MODE func]
set corner [setting CHECK_CORNER slow]
set def [setting CHECK_DEF build/fext/final.def]
set sdc [setting CHECK_SDC constraints/fext_$mode.sdc]
set func_sdc [setting CHECK_FUNC_SDC constraints/fext_func.sdc]
set extra_sdc [setting CHECK_EXTRA_SDC ""]
# Take the clk_reg tree in as well in capture, where it runs on scan_clk with
# the others and its crossings are timed as ordinary paths.
set trees [setting CHECK_TREES [expr {$mode eq "capture" ? "clk_root clk_half clk_qtr clk_reg" : "clk_root clk_half clk_qtr"}]]
set gate_variant [setting CHECK_GATE_VARIANT 1]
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
  lappend ::report [list [expr {$good ? "PASS" : "FAIL"}] $text]
  return $good
}

proc note {text} {
  puts $text
  lappend ::report [list NOTE $text]
}

proc stop {text} {
  puts "FAIL $text"
  puts "$::passed passed, [expr {$::failed + 1}] failed"
  exit 1
}

if {$mode ni {func shift capture}} {
  stop "mode $mode is neither func, shift nor capture"
}
if {![dict exists {slow SS fast FF} $corner]} {
  stop "corner $corner is neither slow nor fast"
}
set tag [dict get {slow SS fast FF} $corner]
foreach file [concat $def $sdc $func_sdc $extra_sdc] {
  if {![file readable $file]} {
    stop "no file $file"
  }
}

# Take the corner's own parasitics where the extraction wrote them
set spef [setting CHECK_SPEF ""]
if {$spef eq ""} {
  set spef [file rootname $def]_$corner.spef
  if {![file exists $spef]} {
    set spef [file rootname $def].spef
  }
}
if {![file readable $spef]} {
  stop "no parasitics $spef beside $def"
}

# Read one corner's libraries
# Only one corner is loaded, because with several the latency of a generated
# clock takes its divider or gate delay from one corner and its tree from another.
source [setting FLOW_CFG flow/fext.cfg.tcl]
set platform $cfg(platform)
foreach flavour $cfg(layout_flavours) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]]
    if {[llength $libraries] == 0} {
      stop "no $tag library for $group $flavour"
    }
    read_liberty [lindex $libraries 0]
  }
}
# The memories have a typical view only, which serves both corners.
foreach macro $cfg(macros) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout and its parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cfg(layout_flavours) {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $cfg(macros) {
  read_lef $platform/lef/$macro.lef
}
puts "Reading $def in $mode mode at the $corner corner ($tag)"
read_def $def
puts "Reading $spef"
read_spef $spef

namespace eval ::session {
  variable gate_kinds [dict create]
  variable file ""
}

# Tell whether an instance pin is an enable of a clock gate
# A clock gate is a cell with a Liberty clock input that clocks no register of
# its own, and its other inputs are enables.
proc ::session::is_gate_enable {pin} {
  variable gate_kinds
  set cell [$pin instance]
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell eq ""} {
    return 0
  }
  set name [get_full_name $lib_cell]
  if {![dict exists $gate_kinds $name]} {
    set clock_inputs {}
    set gate 0
    foreach lib_pin [get_lib_pins -quiet $name/*] {
      if {[get_property $lib_pin direction] eq "input" && [get_property $lib_pin is_clock]} {
        lappend clock_inputs [get_name $lib_pin]
        if {![get_property $lib_pin is_register_clock]} {
          set gate 1
        }
      }
    }
    dict set gate_kinds $name [expr {$gate ? $clock_inputs : "none"}]
  }
  set clock_inputs [dict get $gate_kinds $name]
  if {$clock_inputs eq "none"} {
    return 0
  }
  return [expr {[get_name [$pin port]] ni $clock_inputs}]
}

# Find the net of a top-level port
proc ::session::port_net {port} {
  set net [[[sta::find_pin [get_name $port]] term] net]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# Follow a constant from a net through buffers and inverters to the pins that take it
proc ::session::constant_loads {net value} {
  set loads {}
  if {$net eq ""} {
    return {}
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [$load instance]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {$lib_cell ne "" && [llength $outputs] == 1 && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      set next [expr {[get_property $lib_cell is_inverter] ? 1 - $value : $value}]
      foreach output_net [get_nets -quiet -of_objects $outputs] {
        lappend loads {*}[constant_loads $output_net $next]
      }
    } else {
      lappend loads [list $load $value]
    }
  }
  return $loads
}

# Record every exception as the constraints give it, with its objects and line
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing}
set exceptions {}
set freed_enables [dict create]

proc ::session::line_of {file text} {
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
  rename ::$command ::session::$command
  proc ::$command {args} [format {
    set place [info frame -1]
    set text [expr {[dict exists $place cmd] ? [dict get $place cmd] : ""}]
    set file $::session::file
    lappend ::exceptions [list %1$s $args $file [::session::line_of $file $text]]
    eval [linsert $args 0 ::session::%1$s]
  } $command]
}

# Hold a test port's value everywhere but at clock gate enables
# The timer passes no rising edge through a clock gate whose enable or test
# enable is held at 1, and then leaves every register behind the gate
# unclocked. In shift both test ports are 1, so every such gate is open, and a
# gate whose enables are left free passes every edge just as an open one does.
# In capture scan_mode alone is 1, and it holds the three tree gates open the
# same way. The value is therefore set on every other load of the port, past
# its buffers and inverters, so the clock muxes still select scan_clk and the
# scan flops still follow scan_en.
rename ::set_case_analysis ::session::set_case_analysis
proc ::set_case_analysis {value objects} {
  set number [string map {one 1 zero 0 logic_1 1 logic_0 0} $value]
  if {!$::gate_variant || $number ni {0 1}} {
    return [::session::set_case_analysis $value $objects]
  }
  foreach object $objects {
    if {![string match *_p_Port $object]} {
      ::session::set_case_analysis $value $object
      continue
    }
    set loads [::session::constant_loads [::session::port_net $object] $number]
    set held {0 {} 1 {}}
    set freed {}
    foreach item $loads {
      lassign $item pin level
      if {$level == 1 && [::session::is_gate_enable $pin]} {
        lappend freed $pin
      } else {
        dict lappend held $level $pin
      }
    }
    if {[llength $freed] == 0} {
      ::session::set_case_analysis $value $object
      continue
    }
    foreach level {0 1} {
      if {[llength [dict get $held $level]] > 0} {
        ::session::set_case_analysis $level [dict get $held $level]
      }
    }
    foreach pin $freed {
      dict set ::freed_enables [get_full_name $pin] "[get_full_name $object] = $number"
    }
  }
}

# Read the constraints on the built trees
set ::clock_tree_built 1
foreach file [concat $sdc $extra_sdc] {
  puts "Reading $file"
  set ::session::file $file
  read_sdc $file
}
set_propagated_clock [all_clocks]
foreach command [concat $exception_commands set_case_analysis] {
  rename ::$command ""
  rename ::session::$command ::$command
}
if {[dict size $freed_enables] > 0} {
  puts "Clock gate enables left free of the test ports' values: [dict size $freed_enables]"
  dict for {name source} $freed_enables {
    puts "    $name ($source)"
  }
}

# Find the clocks that the functional constraints define, in either mode
# The functional file is read by a plain interpreter that only records the
# clock commands, so the timer keeps the constraints of this mode alone.
proc ::session::record_clock {kind args} {
  variable clocks
  set name ""
  set master ""
  set words [lrange $args 0 end-1]
  for {set index 0} {$index < [llength $words]} {incr index} {
    switch -- [lindex $words $index] {
      -name {set name [lindex $words [incr index]]}
      -master_clock {set master [lindex $words [incr index]]}
      -source - -period - -waveform - -divide_by - -multiply_by - -edges - -edge_shift {incr index}
    }
  }
  set sources [lmap object [lindex $args end] {get_full_name $object}]
  if {$name eq ""} {
    set name [lindex $sources 0]
  }
  dict set clocks $name [list kind $kind sources $sources master $master]
  return ""
}

proc ::session::clock_definitions {file} {
  variable clocks [dict create]
  set child [interp create]
  foreach command {get_ports get_pins get_cells get_nets all_inputs all_outputs} {
    interp alias $child $command {} $command
  }
  interp alias $child create_clock {} ::session::record_clock create_clock
  interp alias $child create_generated_clock {} ::session::record_clock generated
  $child eval {
    proc unknown {args} {return ""}
    proc source {args} {return ""}
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
      if {[regexp {^\s*(create_clock|create_generated_clock|set\s+\w+\s+\[get_(pins|ports))} $command]} {
        if {[catch {$child eval $command} message]} {
          interp delete $child
          stop "unread clock line of $file: [string trim $command] ($message)"
        }
      }
      set command ""
    }
  }
  interp delete $child
  return $clocks
}

set func_clocks [::session::clock_definitions $func_sdc]
set tree_sources [dict create]
foreach tree $trees {
  if {![dict exists $func_clocks $tree]} {
    stop "$func_sdc defines no clock $tree"
  }
  set sources [dict get $func_clocks $tree sources]
  if {[llength $sources] == 0} {
    stop "$func_sdc gives clock $tree no source"
  }
  dict set tree_sources $tree $sources
}
puts "Tree sources: $tree_sources"

puts "Updating timing"
report_worst_slack -max -digits 1

# Find the cells that drive a generated clock's source, and the registers ahead of them
# The registers that steer those cells (dividers, counters) and any register on
# the net that clocks them, or behind a buffer on that net, are clocked ahead of
# the trees. They count as the
# generated clocks' source latency, not as sinks.
set source_cells [dict create]
dict for {tree sources} $tree_sources {
  foreach name $sources {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      dict set source_cells [get_full_name [$pin instance]] $tree
    }
  }
}
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set generator_pins [dict create]
foreach name [dict keys $source_cells] {
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set candidates [get_fanin -to $inputs -startpoints_only -trace_arcs all]
  # take the registers on the clock net of the cell, and behind buffers on that net
  foreach pin $inputs {
    if {![sta::is_clock $pin]} {
      continue
    }
    set nets [get_nets -quiet -of_objects $pin]
    set seen [dict create]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [get_full_name $net]]} {
        continue
      }
      dict set seen [get_full_name $net] 1
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend candidates $load
        set cell [$load instance]
        set master [get_property $cell ref_name]
        if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
          lappend nets {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]]
        }
      }
    }
  }
  foreach pin $candidates {
    if {[dict exists $register_pins [get_full_name $pin]]} {
      dict set generator_pins [get_full_name $pin] $pin
    }
  }
}
puts "Registers ahead of the trees: [lsort [dict keys $generator_pins]]"

proc is_macro {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

# Trace a tree from its clock source to the first register or macro
# Buffers, inverters and cells whose output carries a clock are passed through,
# and the walk stops at the source of another tree. A clock port's own buffer
# carries no clock in the test modes, which is why buffers pass regardless.
proc tree_sinks {tree} {
  global tree_sources source_cells register_pins generator_pins
  set sinks [dict create registers {} macros {} others {}]
  set queue {}
  foreach name [dict get $tree_sources $tree] {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      lappend queue [::session::port_net $port]
    } else {
      lappend queue {*}[get_nets -quiet -of_objects [get_pins $name]]
    }
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [$load instance]
      set cell_name [get_full_name $cell]
      set name [get_full_name $load]
      if {([dict exists $source_cells $cell_name] && [dict get $source_cells $cell_name] ne $tree)
          || [dict exists $generator_pins $name]} {
        continue
      }
      if {[is_macro $cell]} {
        dict lappend sinks macros $load
        continue
      }
      set outputs {}
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      set repeater [expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {$repeater || [sta::is_clock $output]} {
          lappend outputs $output
        }
      }
      if {[dict exists $register_pins $name]} {
        dict lappend sinks registers $load
      } elseif {[llength $outputs] > 0} {
        lappend queue {*}[get_nets -quiet -of_objects $outputs]
      } else {
        dict lappend sinks others $load
      }
    }
  }
  return $sinks
}

# Name the clock that each tree carries in this mode
proc tree_clock {tree} {
  if {$::mode in {shift capture}} {
    return scan_clk
  }
  return $tree
}

proc label {tree} {
  if {$::mode in {shift capture}} {
    return "$tree tree (scan_clk)"
  }
  return $tree
}

# Read the clock arrival at a clock pin, in ps from the clock's rising edge
# Empty when the pin's clocks do not hold the expected one or it sees no rising edge.
proc clock_arrival {pin clock side} {
  set names [lmap item [get_property $pin clocks] {get_name $item}]
  if {$clock ni $names} {
    return ""
  }
  set time [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $time]} {
    return ""
  }
  return [expr {$time - [[sta::find_clock $clock] time rise]}]
}

# Count the registers and endpoints that the timer leaves unclocked or unconstrained
# The timer's own report is read line by line, and any line that is neither a
# count nor a listed object stops the check.
proc setup_findings {kind} {
  set file [file join [setting CHECK_WORK /tmp] check_setup_[pid]_$kind.rpt]
  check_setup -verbose -$kind > $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  file delete $file
  set count 0
  set objects {}
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:is|are) (\d+) (unconstrained endpoints?|unclocked register/latch pins?)\.$} $line -> number]} {
      incr count $number
    } elseif {[regexp {^\s+(\S+)$} $line -> object]} {
      lappend objects $object
    } else {
      stop "unparsed line of check_setup -$kind: $line"
    }
  }
  if {$count != [llength $objects]} {
    stop "check_setup -$kind counts $count but lists [llength $objects]"
  }
  return $objects
}

# Check that every register and macro is clocked and every endpoint constrained
# Unused input ports (no load) and the clock gate enables left free above are
# listed apart, since nothing is meant to be timed there.
proc check_all_timed {} {
  set unclocked [setup_findings no_clock]
  check {[llength $unclocked] == 0} "timer: [llength $unclocked] unclocked register and latch pins [lrange $unclocked 0 2]"
  set unconstrained {}
  set unused {}
  set freed {}
  foreach name [setup_findings unconstrained_endpoints] {
    if {[dict exists $::freed_enables $name]} {
      lappend freed $name
      continue
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [::session::port_net $port] -filter "direction == input"]] == 0} {
      lappend unused $name
    } else {
      lappend unconstrained $name
    }
  }
  if {[llength $unused] > 0} {
    note "    unused input ports, not timed: [lsort -dictionary $unused]"
  }
  if {[llength $freed] > 0} {
    note "    clock gate enables left free in this mode, not timed: [llength $freed]"
  }
  check {[llength $unconstrained] == 0} "timer: [llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 2]"

  # Count the register clock pins that see no rising edge of a clock
  set untimed {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set names [lmap item [get_property $pin clocks] {get_name $item}]
    if {[llength $names] == 0 || ![string is double -strict [get_property $pin arrival_max_rise]]} {
      lappend untimed [get_full_name $pin]
    }
  }
  check {[llength $untimed] == 0} "[llength $untimed] register clock pins without a rising clock edge [lrange $untimed 0 2]"
}
