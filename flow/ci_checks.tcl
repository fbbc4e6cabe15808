# Constraint, macro and supply checks of fext after global placement

# Record every query of the constraints that finds nothing
set sdc_misses {}
set reading_sdc 0
proc checked_query {command arguments} {
  global sdc_misses reading_sdc
  set found [uplevel 1 [list ::sta::unchecked_$command {*}$arguments]]
  if {$reading_sdc && [llength $found] == 0 && [lsearch -exact $arguments -quiet] < 0} {
    lappend sdc_misses "$command $arguments"
  }
  return $found
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$command ::sta::unchecked_$command
  catch {rename ::$command {}}
  proc ::sta::$command {args} "checked_query $command \$args"
  proc ::$command {args} "checked_query $command \$args"
}
rename ::read_sdc ::unchecked_read_sdc
proc ::read_sdc {args} {
  global reading_sdc
  set reading_sdc 1
  set result [uplevel 1 [list ::unchecked_read_sdc {*}$args]]
  set reading_sdc 0
  return $result
}

set setup_from $::env(FLOW_BUILD)/3_gplace.odb
source [file dirname [file normalize [info script]]]/setup.tcl
set mode $::env(FLOW_MODE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Constraints that match nothing
foreach miss $sdc_misses {
  puts "FAIL constraint matches nothing: $miss"
  incr failures
}
puts "Constraint queries that match nothing: [llength $sdc_misses]"

# Time the design once, so that the checks below print only their own findings
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Unconstrained endpoints, unclocked registers, loops and broken generated clocks
foreach check {unconstrained_endpoints no_clock loops generated_clocks} {
  set report $build/ci_${mode}_$check.rpt
  check_setup -verbose -$check > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts "FAIL check_setup -$check:"
    puts [join [lrange [split $text \n] 0 20] \n]
    incr failures
  } else {
    puts "check_setup -$check: clean"
  }
}
report_checks -unconstrained -path_delay max -group_path_count 1 -format end > $build/ci_${mode}_unconstrained.rpt

# Judge the layout once, in the functional mode
if {$mode ne "func"} {
  if {$failures > 0} {
    puts "CI checks of $mode: $failures failed"
    exit 1
  }
  puts "CI checks of $mode: all passed"
  exit
}

# Macros: placed, fixed, inside the core, on the grid, and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr failures
    }
  }
}
puts "Macros checked: [llength $macros]"

# Supply pins: every one on a supply net, and each net joined to the grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 20} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  puts "FAIL $open_pins supply pins unconnected"
  incr failures
}
# Legalize a copy in this session only, since the grid reaches a cell through its row.
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL power grid of $net: $message"
    incr failures
  }
}
puts "Supply pins unconnected: $open_pins"

if {$failures > 0} {
  puts "CI checks of $mode: $failures failed"
  exit 1
}
puts "CI checks of $mode: all passed"
