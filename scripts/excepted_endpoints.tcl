# Excepted endpoints of fext

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set passed 0
set failed 0

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passed
    puts "PASS $text"
    return 1
  }
  incr ::failed
  puts "FAIL $text"
  return 0
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc stop {text} {
  check 0 $text
  finish
}

# Pick the mode, corner, layout and constraints
set mode [setting CHECK_MODE func]
set corner [setting CHECK_CORNER slow]
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  stop "corner $corner is none of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]
set db [setting CHECK_DB build/fext/final.odb]
set spef [setting CHECK_SPEF [file rootname $db].spef]
set sdc_file [setting CHECK_SDC constraints/fext_$mode.sdc]
set endpoint_file [setting CHECK_RESULT /tmp/excepted_${mode}_$corner.tsv]
set count_file [setting CHECK_COUNTS [file rootname $endpoint_file]_counts.tsv]
foreach file [list $sdc_file $db $spef] {
  if {![file readable $file]} {
    stop "no file $file"
  }
}
puts "Excepted endpoints of fext, $mode mode, $corner corner ($tag)"

# Exception commands
# Path exceptions change the check at the endpoints that they reach, and
# sign-off counts those endpoints. Case and disable settings remove paths
# instead, so they are listed as exceptions with no endpoint count.
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set setting_commands {set_case_analysis set_disable_timing set_logic_zero set_logic_one set_logic_dc}
set watched [concat $path_commands $setting_commands]
set watched_pattern "\\m([join $watched |])\\M"

# Keep the reason of a comment block, less a short heading line above it
proc reason_of {block} {
  if {[llength $block] > 1} {
    set head [lindex $block 0]
    if {[llength [split $head]] <= 3 && ![string match *. $head]} {
      set block [lrange $block 1 end]
    }
  }
  return [join $block " "]
}

# Split the constraints into commands, with their first line and reason
# An exception with no comment right above it and no -comment takes the
# reason of the exception before it in the same paragraph, as a hold cut shares
# the comment of the bound above it.
set handle [open $sdc_file]
set source_lines [split [read $handle] "\n"]
close $handle
set exceptions [dict create]
set unparsed {}
set block {}
set paragraph_reason ""
set command ""
set number 0
foreach line $source_lines {
  incr number
  if {$command eq ""} {
    set trimmed [string trim $line]
    if {$trimmed eq ""} {
      set block {}
      set paragraph_reason ""
      continue
    }
    if {[string index $trimmed 0] eq "#"} {
      lappend block [string trim [string range $trimmed 1 end]]
      continue
    }
    set first $number
  }
  append command $line "\n"
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  set text [string trim [regsub -all {\s*\\?\n\s*} $command " "]]
  set word [lindex [regexp -inline {^\S+} $text] 0]
  if {$word in $watched} {
    set reason [reason_of $block]
    if {$reason eq "" && [regexp {\s-comment\s+(?:"([^"]*)"|\{([^\}]*)\}|(\S+))} $text -> quoted braced bare]} {
      set reason "$quoted$braced$bare"
    }
    if {$reason eq ""} {
      set reason $paragraph_reason
    }
    set paragraph_reason $reason
    dict set exceptions $first [dict create command $word text $text reason $reason calls 0]
  } elseif {[regexp $watched_pattern $text]} {
    lappend unparsed "$first: $text"
  }
  set block {}
  set command ""
}
if {[string trim $command] ne ""} {
  lappend unparsed "$first: unfinished command [string range [string trim $command] 0 60]"
}

# Refuse an exception that a sourced file would make, out of sight of the listing
foreach {match name} [regexp -all -inline -line {^\s*source\s+(\S+)} [join $source_lines "\n"]] {
  if {![file readable $name]} {
    stop "$sdc_file sources $name, which can't be read"
  }
  set handle [open $name]
  set sourced [read $handle]
  close $handle
  foreach line [split $sourced "\n"] {
    if {![regexp {^\s*#} $line] && [regexp $watched_pattern $line]} {
      lappend unparsed "in $name: [string trim $line]"
    }
  }
}

foreach item $unparsed {
  puts "FAIL unparsed exception line $item"
}
if {![check {[llength $unparsed] == 0} "$sdc_file: [dict size $exceptions] exception lines parsed, [llength $unparsed] left unparsed"]} {
  finish
}
set reasonless [lmap {first item} $exceptions {
  expr {[llength [dict get $item reason]] >= 3 ? [continue] : $first}
}]
check {[llength $reasonless] == 0} "[llength $reasonless] exceptions without a reason of three words or more [lrange $reasonless 0 4]"

# Read one corner's libraries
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
# The memories have a typical view only, which serves every corner.
foreach macro $cfg(macros) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout and its parasitics
puts "Reading $db"
read_db $db
puts "Reading $spef"
read_spef $spef

# Record each exception call with its line
# Path exceptions other than the delay bounds are held back until their
# endpoints are counted, because a cut path can no longer be found. The delay
# bounds cut nothing, so they are applied as read.
namespace eval ::held {}
set calls {}
foreach command $watched {
  rename ::$command ::held::$command
  proc ::$command {args} [format {
    set frame [info frame -1]
    set file [expr {[dict exists $frame file] ? [dict get $frame file] : ""}]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    lappend ::calls [list %1$s $args $file $line]
    if {"%1$s" in {set_false_path set_multicycle_path set_clock_groups}} {
      return
    }
    uplevel 1 [linsert $args 0 ::held::%1$s]
  } $command]
}

# Source the constraints in a namespace of their own
# They are sourced rather than read with read_sdc, so that each call carries
# its file and line, and their variables can't overwrite the session's.
set ::clock_tree_built 1
puts "Reading $sdc_file"
set sdc_path [file normalize $sdc_file]
if {[catch {namespace eval ::constraints [list source $sdc_path]} message]} {
  stop "$sdc_file does not read: $message"
}
foreach command $watched {
  rename ::$command ""
  rename ::held::$command ::$command
}

# Match every call to a parsed line
set strays {}
foreach call $calls {
  lassign $call command words file line
  if {[file normalize $file] ne $sdc_path || ![dict exists $exceptions $line]
      || [dict get $exceptions $line command] ne $command} {
    lappend strays "$command from [expr {$file eq "" ? "an unknown place" : "$file:$line"}]"
    continue
  }
  dict set exceptions $line calls [expr {[dict get $exceptions $line calls] + 1}]
  dict set exceptions $line words $words
}
set uncalled [lmap {first item} $exceptions {
  expr {[dict get $item calls] == 1 ? [continue] : "$first ([dict get $item calls] calls)"}
}]
check {[llength $strays] == 0} "[llength $strays] exception calls from no parsed line [lrange $strays 0 2]"
check {[llength $uncalled] == 0} "[llength $uncalled] parsed exception lines not called exactly once [lrange $uncalled 0 4]"
if {$failed > 0} {
  finish
}

# Time the mode as sign-off does
# Recovery and clock gating checks are turned on, because sign-off counts the
# endpoints of those checks too.
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Update timing before the first search
# Asked for paths before any arrival is known, the timer leaves out the clock
# gating checks that it infers.
report_worst_slack -max -digits 1

# Pick the path filter of an exception
# Only the -from, -through and -to objects select paths. The other options
# choose the check or the bound, and a delay or multiplier comes last.
set filter_options {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to}
set flag_options {-setup -hold -rise -fall -start -end -reset_path -ignore_clock_latency -probe
  -logically_exclusive -physically_exclusive -asynchronous -allow_paths}
proc path_filters {command words} {
  set filter {}
  set groups {}
  set values {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in $::filter_options} {
      lappend filter $word [lindex $words [incr index]]
    } elseif {$word eq "-group"} {
      lappend groups [lindex $words [incr index]]
    } elseif {$word in {-comment -name}} {
      incr index
    } elseif {$word in $::flag_options} {
      continue
    } elseif {[string index $word 0] eq "-" && ![string is double -strict $word]} {
      error "option $word"
    } else {
      lappend values $word
    }
  }
  set expected [expr {$command in {set_multicycle_path set_max_delay set_min_delay} ? 1 : 0}]
  if {[llength $values] != $expected} {
    error "[llength $values] values, $expected expected"
  }
  if {$command ne "set_clock_groups"} {
    return [list $filter]
  }

  # Pair each clock group with every other, or a lone group with all other clocks
  if {[llength $groups] == 1} {
    set named [lmap clock [lindex $groups 0] {get_name $clock}]
    lappend groups [lmap clock [all_clocks] {expr {[get_name $clock] in $named ? [continue] : $clock}}]
  }
  set filters {}
  foreach one $groups {
    foreach other $groups {
      if {$one ne $other} {
        lappend filters [list -from $one -to $other]
      }
    }
  }
  return $filters
}

# Collect the endpoints that each path exception reaches
# Each endpoint is counted once for each exception, as sign-off counts it,
# with both the late and the early paths searched.
set limit [expr {2 * [sta::endpoint_count] + 1}]
set rows {}
set counts {}
set total 0
set bad_lines {}
foreach first [lsort -integer [dict keys $exceptions]] {
  set item [dict get $exceptions $first]
  set command [dict get $item command]
  set found [dict create]
  set note ""
  if {$command in $path_commands} {
    if {[catch {path_filters $command [dict get $item words]} filters]} {
      lappend bad_lines "$first ($filters)"
      continue
    }
    foreach filter $filters {
      if {[catch {find_timing_paths -path_delay min_max -group_path_count $limit -endpoint_path_count 1 {*}$filter} ends]} {
        puts "Line $first: the timer finds no path ([string trim $ends])"
        continue
      }
      foreach end $ends {
        set endpoint [get_full_name [get_property $end endpoint]]
        dict lappend found $endpoint [list [$end min_max] [$end check_role] [get_full_name [get_property $end startpoint]]]
      }
    }
    set note [expr {[dict size $found] == 0 ? "excepts no endpoint" : ""}]
  } else {
    set note "case or disable setting, no endpoint count"
  }
  set count [dict size $found]
  incr total $count
  puts [format "Line %3d %-20s %5d endpoints %s" $first $command $count $note]

  # List the endpoints with their delay sides, checks and a start point each
  foreach endpoint [lsort -dictionary [dict keys $found]] {
    set paths [dict get $found $endpoint]
    set sides [lsort -unique [lmap path $paths {lindex $path 0}]]
    set checks [lsort -unique [lmap path $paths {lindex $path 1}]]
    set starts [lsort -unique [lmap path $paths {lindex $path 2}]]
    lappend rows [list $mode $corner $sdc_file $first $command [join $sides ,] [join $checks ,] \
      [lindex $starts 0] $endpoint [dict get $item text] [dict get $item reason]]
  }
  lappend counts [list $mode $corner $sdc_file $first $command $count $note [dict get $item text] [dict get $item reason]]
}
check {[llength $bad_lines] == 0} "[llength $bad_lines] exceptions with options not understood [lrange $bad_lines 0 2]"

# Apply the held-back exceptions, which the timer must take
set refused {}
foreach call $calls {
  lassign $call command words file line
  if {$command in {set_false_path set_multicycle_path set_clock_groups}} {
    if {[catch {$command {*}$words} message]} {
      lappend refused "$line ($message)"
    }
  }
}
check {[llength $refused] == 0} "[llength $refused] held-back exceptions refused by the timer [lrange $refused 0 2]"

# Write the endpoints and the counts
proc write_table {name header rows} {
  set handle [open $name w]
  puts $handle [join $header "\t"]
  foreach row $rows {
    puts $handle [join [lmap field $row {string map {"\t" " " "\n" " "} $field}] "\t"]
  }
  close $handle
}
write_table $endpoint_file {mode corner sdc line command paths check start endpoint exception reason} $rows
write_table $count_file {mode corner sdc line command endpoints note exception reason} $counts
puts "Endpoints in $endpoint_file, counts in $count_file"

puts "Summary: $mode $corner, [dict size $exceptions] exceptions, $total excepted endpoints"
finish
