# Exception comparison of fext

proc early_stop {text} {
  puts "FAIL $text"
  puts "0 passed, 1 failed"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Pick the constraints and the exception line
set mode [env_or CHECK_MODE func]
set mode_sdc [env_or CHECK_SDC constraints/fext_$mode.sdc]
set case_sdc [env_or CHECK_EXTRA_SDC ""]
set work [env_or CHECK_WORK /tmp]
set pattern [env_or CHECK_EXCEPTION {^\s*set_max_delay\s.*-from\s+\[get_ports\s+rst_n\]\s+-to\s+\$line_outputs\s*$}]
set expected_lines [env_or CHECK_EXCEPTION_LINES [expr {$mode eq "func" ? 1 : 0}]]
foreach file [concat $mode_sdc $case_sdc] {
  if {![file readable $file]} {
    early_stop "no file $file"
  }
}
if {![file isdirectory $work]} {
  early_stop "no work folder $work"
}

# Split the exception line off the mode's constraints
# The timer can't take a constraint back, so the session reads the rest first
# and the exception is added once the first figures are taken.
set handle [open $mode_sdc]
set text [read $handle]
close $handle
set kept ""
set exception_lines {}
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  if {[regexp $pattern [string trimright $command]]} {
    lappend exception_lines [string trim $command]
  } else {
    append kept $command
  }
  set command ""
}
append kept $command

# Refuse an exception line in a sourced file, which both runs would read
foreach {match name} [regexp -all -inline -line {^\s*source\s+(\S+)} $text] {
  if {![file readable $name]} {
    early_stop "$mode_sdc sources $name, which can't be read"
  }
  set handle [open $name]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[regexp $pattern $line]} {
      early_stop "$name, which $mode_sdc sources, holds the exception: [string trim $line]"
    }
  }
}

set stripped_sdc [file join $work exception_compare_[pid]_[file tail $mode_sdc]]
set handle [open $stripped_sdc w]
puts -nonewline $handle $kept
close $handle
set ::env(CHECK_SDC) $stripped_sdc
set ::env(CHECK_EXTRA_SDC) ""

# Load the layout with the constraints less the exception
source [file join [file dirname [file normalize [info script]]] timing_session.tcl]
file delete $stripped_sdc
note "Exception comparison of fext, $mode mode, $corner corner"
note "Layout $def, parasitics $spef, constraints $mode_sdc $case_sdc"

set clamp_from [get_ports [setting CHECK_CLAMP_FROM rst_n]]
set from_name [get_full_name $clamp_from]
set clamp_to [get_ports [setting CHECK_CLAMP_TO {line_est[*] line_est_valid}]]
set clamp_names [lsort [lmap port $clamp_to {get_full_name $port}]]
set clamp_endpoints [setting CHECK_CLAMP_ENDPOINTS 41]
set clamp_bound [setting CHECK_CLAMP_BOUND_PS 888.9]
set tolerance [setting CHECK_TOLERANCE_PS 0.1]
check {[llength $clamp_names] == $clamp_endpoints} "the clamp drives [llength $clamp_names] line outputs, $clamp_endpoints expected"

note "Exception lines in $mode_sdc: [llength $exception_lines]"
foreach line $exception_lines {
  note "    $line"
}
check {[llength $exception_lines] == $expected_lines} \
  "$mode_sdc holds [llength $exception_lines] clamp exception lines, $expected_lines expected"

# Collect each endpoint's worst path in every path group
# With one path for each endpoint, a group's path count is its number of
# timed endpoints.
proc endpoint_paths {side} {
  set limit [expr {[sta::endpoint_count] + 1}]
  set found [dict create]
  foreach group [sta::path_group_names] {
    set ends [find_timing_paths -path_group [list $group] -path_delay $side \
      -group_path_count $limit -endpoint_path_count 1]
    if {[llength $ends] >= $limit} {
      stop "$group $side: $limit paths or more, more than the design has endpoints"
    }
    foreach end $ends {
      set endpoint [get_full_name [get_property $end endpoint]]
      if {[dict exists $found $group $endpoint]} {
        stop "$group $side: two paths end at $endpoint"
      }
      dict set found $group $endpoint [list [sta::time_sta_ui [$end slack]] \
        [get_full_name [get_property $end startpoint]] [sta::time_sta_ui [$end data_required_time]]]
    }
  }
  return $found
}

proc is_clamp {endpoint start} {
  return [expr {$start eq $::from_name && $endpoint in $::clamp_names}]
}

# Split one group's paths into the clamp paths and the rest
proc split_paths {run side group} {
  set clamp [dict create]
  set rest [dict create]
  if {[dict exists $run $side $group]} {
    dict for {endpoint path} [dict get $run $side $group] {
      if {[is_clamp $endpoint [lindex $path 1]]} {
        dict set clamp $endpoint $path
      } else {
        dict set rest $endpoint $path
      }
    }
  }
  return [list $clamp $rest]
}

proc worst {paths} {
  set worst ""
  dict for {endpoint path} $paths {
    set slack [lindex $path 0]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc same_time {first second} {
  if {$first eq "" || $second eq ""} {
    return [expr {$first eq $second}]
  }
  return [expr {abs($first - $second) < $::tolerance}]
}

proc show {time} {
  return [expr {$time eq "" ? "none" : [format %.1f $time]}]
}

proc groups_of {run} {
  return [lsort -unique [concat [dict keys [dict get $run max]] [dict keys [dict get $run min]]]]
}

# Gather the clamp paths of one run
proc clamp_paths {run} {
  set found [dict create]
  foreach group [dict keys [dict get $run max]] {
    set found [dict merge $found [lindex [split_paths $run max $group] 0]]
  }
  return $found
}

proc clamp_note {run} {
  set paths [clamp_paths $run]
  set requireds [lsort -real -unique [lmap {endpoint path} $paths {format %.1f [lindex $path 2]}]]
  note "    clamp paths from $::from_name: [dict size $paths] endpoints, worst slack\
    [show [worst $paths]] ps, required [join $requireds { to }] ps"
}

# Time every group and list its endpoints and worst slacks
proc measure {title} {
  puts "Timing every path group [string tolower $title]"
  set run [dict create]
  foreach side {max min} {
    dict set run $side [endpoint_paths $side]
  }
  note $title
  note [format "    %-16s %9s %11s %9s %11s" group setup worst hold worst]
  foreach group [groups_of $run] {
    set row [format "    %-16s" $group]
    foreach side {max min} {
      set rest [lindex [split_paths $run $side $group] 1]
      append row [format " %9d %11s" [dict size $rest] [show [worst $rest]]]
    }
    note $row
  }
  clamp_note $run
  return $run
}

set before [measure "Without the clamp exception"]

# Apply the exception line, and the case file on top of it
# Each exception command is recorded with its objects, so that its reach can
# be judged apart from its effect.
namespace eval ::compare {}
set applied {}
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
foreach command $exception_commands {
  rename ::$command ::compare::$command
  proc ::$command {args} [format {
    lappend ::applied [list %1$s $args]
    uplevel 1 [linsert $args 0 ::compare::%1$s]
  } $command]
}
foreach line $exception_lines {
  puts "Applying $line"
  uplevel #0 $line
}
if {$case_sdc ne ""} {
  puts "Reading $case_sdc"
  read_sdc $case_sdc
}
foreach command $exception_commands {
  rename ::$command ""
  rename ::compare::$command ::$command
}

set after [measure "With the clamp exception"]

# Name the objects that an exception's keys give, or * without the keys
proc key_objects {words keys} {
  set names {}
  set given 0
  for {set index 0} {$index < [llength $words]} {incr index} {
    if {[lindex $words $index] in $keys} {
      set given 1
      foreach object [lindex $words [incr index]] {
        lappend names [expr {[sta::is_object $object] ? [get_full_name $object] : $object}]
      }
    }
  }
  return [expr {$given ? [lsort -unique $names] : "*"}]
}

# Check that each exception applied runs from the reset port to the clamp pins alone
foreach item $applied {
  lassign $item command words
  set from [key_objects $words {-from -rise_from -fall_from}]
  set through [key_objects $words {-through -rise_through -fall_through}]
  set to [key_objects $words {-to -rise_to -fall_to}]
  set text "$command from [expr {$from eq "*" ? "every startpoint" : $from}]"
  if {$through ne "*"} {
    append text " through [llength $through] objects"
  }
  if {$to eq "*"} {
    append text " to every endpoint"
  } elseif {$to eq $clamp_names} {
    append text " to the [llength $to] clamp pins"
  } else {
    set others [lmap name $to {expr {$name in $clamp_names ? [continue] : $name}}]
    append text " to [llength $to] pins, [llength $others] of them outside the clamp [lrange $others 0 2]"
  }
  check {$from eq [list $from_name] && $through eq "*" && $to eq $clamp_names} $text
}
if {[llength $applied] == 0} {
  note "No exception applied, so both runs time the same constraints"
}

# Compare every group but its clamp paths, endpoint by endpoint
set groups [lsort -unique [concat [groups_of $before] [groups_of $after]]]
set changed_clamp [dict create]
set changed_other [dict create]
set ties [dict create]
set identical 1
foreach group $groups {
  set text "$group:"
  set good 1
  foreach side {max min} label {setup hold} {
    lassign [split_paths $before $side $group] clamp_before rest_before
    lassign [split_paths $after $side $group] clamp_after rest_after
    set worst_before [worst $rest_before]
    set worst_after [worst $rest_after]
    set moved 0
    foreach endpoint [lsort -unique [concat [dict keys $rest_before] [dict keys $rest_after] \
        [dict keys $clamp_before] [dict keys $clamp_after]]] {
      set first [expr {[dict exists $before $side $group $endpoint] ? [dict get $before $side $group $endpoint] : {}}]
      set second [expr {[dict exists $after $side $group $endpoint] ? [dict get $after $side $group $endpoint] : {}}]
      lassign $first slack_before start_before required_before
      lassign $second slack_after start_after required_after
      set same_slack [same_time $slack_before $slack_after]
      if {$same_slack && $start_before eq $start_after && [same_time $required_before $required_after]} {
        continue
      }
      if {[is_clamp $endpoint $start_before] || [is_clamp $endpoint $start_after]} {
        dict lappend changed_clamp $endpoint "$group $label"
      } elseif {$same_slack && $start_before ne $start_after} {
        # Two start points tie for the worst slack, and the timer named the
        # other one. The endpoint's slack is the same; the required times
        # may differ, since each path has its own clock reconvergence credit.
        dict lappend ties $endpoint "$group $label, [show $slack_before] ps from $start_before\
          (required [show $required_before] ps) and $start_after (required [show $required_after] ps)"
      } else {
        dict lappend changed_other $endpoint "$group $label, [show $slack_before] ps from $start_before,\
          [show $slack_after] ps from $start_after"
        incr moved
      }
    }
    append text " $label [dict size $rest_before] and [dict size $rest_after] endpoints,\
      worst [show $worst_before] and [show $worst_after] ps, $moved changed;"
    if {[dict size $rest_before] != [dict size $rest_after] || ![same_time $worst_before $worst_after] || $moved > 0} {
      set good 0
    }
  }
  set identical [expr {$identical && $good}]
  check {$good} [string trimright $text ";"]
}

# Count the endpoints that the exception changed
# An endpoint counts when its worst path from the reset port in some group
# takes another bound or slack once the exception is applied.
set expected_reach [setting CHECK_EXCEPTION_ENDPOINTS [expr {[llength $exception_lines] > 0 ? $clamp_endpoints : 0}]]
set reached [dict size $changed_clamp]
set strays [lsort -dictionary [dict keys $changed_other]]
note "Endpoints whose timing the exception changed: $reached clamp pins, [llength $strays] others"
foreach endpoint [lrange $strays 0 4] {
  note "    $endpoint ([join [dict get $changed_other $endpoint] {, }])"
}
note "Endpoints whose worst path starts elsewhere at the same slack\
  (a tie, not a change): [dict size $ties]"
foreach endpoint [lrange [lsort -dictionary [dict keys $ties]] 0 4] {
  note "    $endpoint ([join [dict get $ties $endpoint] {; }])"
}
check {[llength $strays] == 0} "the exception changed [llength $strays] endpoints outside the clamp"
check {$reached == $expected_reach} "the exception applies to $reached clamp endpoints, $expected_reach expected"

# Check the clamp paths against their bound
set paths [clamp_paths $after]
set clamp_worst [worst $paths]
check {[dict size $paths] == $clamp_endpoints} "the timer times [dict size $paths] clamp paths from $from_name, $clamp_endpoints expected"
if {[llength $exception_lines] > 0} {
  set loose [lmap {endpoint path} $paths {expr {[same_time [lindex $path 2] $clamp_bound] ? [continue] : $endpoint}}]
  check {[llength $loose] == 0} "clamp paths required at $clamp_bound ps: [expr {[dict size $paths] - [llength $loose]}] of [dict size $paths]"
}

# Take the falling reset apart, since it is the edge that closes the clamp
set falling [find_timing_paths -fall_from $clamp_from -to $clamp_to -path_delay max \
  -group_path_count [expr {2 * $clamp_endpoints}] -endpoint_path_count 1]
set falling_worst ""
foreach end $falling {
  set slack [sta::time_sta_ui [$end slack]]
  if {$falling_worst eq "" || $slack < $falling_worst} {
    set falling_worst $slack
  }
}
check {[llength $falling] == $clamp_endpoints} "a falling $from_name reaches [llength $falling] clamp pins, $clamp_endpoints expected"
note "Clamp worst slack: [show $clamp_worst] ps, [show $falling_worst] ps from a falling $from_name"
if {[dict size $paths] > 0} {
  report_checks -from $clamp_from -to $clamp_to -path_delay max -format full -digits 1
}

puts [format "Summary: %s %s, %d groups compared, identical %s, clamp worst slack %s ps, %d endpoints excepted" \
  $mode $tag [llength $groups] [expr {$identical ? "yes" : "no"}] [show $clamp_worst] $reached]
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
