# Standalone constraints of fext

# Arguments: the SDC, the file to write, then the arrival files of each corner
lassign $argv source_sdc target_sdc
set arrival_files [lrange $argv 2 end]
set corners {}
foreach file $arrival_files {
  source $file
  regexp {_([A-Z]+)\.tcl$} $file -> corner
  lappend corners $corner
}
puts "Constraints $source_sdc at corners $corners"

# Split the SDC into commands, each with its continuation lines
set channel [open $source_sdc]
set commands {}
set pending ""
foreach line [split [string trimright [read $channel] "\n"] "\n"] {
  append pending $line
  if {[string index $line end] eq "\\"} {
    append pending "\n"
    continue
  }
  lappend commands $pending
  set pending ""
}
close $channel

# Rewrite the port budgets that count from the register nearest the mean clock arrival
# An input budget becomes the SDC's number plus that register's arrival at the
# corner that the reader names, the late one for -max and the early one for
# -min. An output budget keeps the number and names the register as its
# reference, as the block's own constraints do.
set used {}
set output {}
set helper_lines 0
foreach command $commands {
  set words [string trim $command]
  if {[regexp {^source\s+\S*sdc\.tcl$} $words]} {
    incr helper_lines
    lappend output "@ARRIVALS@"
    continue
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $words -> name clock]} {
    if {![info exists late($clock,[lindex $corners 0])]} {
      error "no arrival of $clock was measured"
    }
    if {$generated($clock)} {
      error "$clock is a generated clock, whose input delays already start after its source latency"
    }
    set reference($name) $clock
    lappend used $clock
    lappend output "set $name \[list -clock $clock\]"
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+([-0-9.]+)\s+(.*)$} $words -> verb name side delay rest]} {
    if {![info exists reference($name)]} {
      error "\$$name does not come from at_mean_arrival: $words"
    }
    if {$verb eq "set_output_delay"} {
      set pin "\$clock_reference($reference($name),\$::fext_corner)"
      lappend output "$verb {*}\$$name -reference_pin \[get_pins $pin\] $side $delay $rest"
      continue
    }
    set arrivals [expr {$side eq "-max" ? "clock_late" : "clock_early"}]
    lappend output "$verb {*}\$$name $side \[expr {$delay + \$${arrivals}($reference($name),\$::fext_corner)}\] $rest"
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$} $words]} {
    error "no rule for this command: $words"
  }
  lappend output $command
}
if {$helper_lines != 1} {
  error "$source_sdc sources the helper $helper_lines times, where once is expected"
}

# Write the arrivals at each corner in place of the helper
set table {}
lappend table "# Register that each clock's port budgets count from, and its clock arrivals,"
lappend table "# late and early, derated as the block's constraints derate them, in ps"
lappend table "# Set fext_corner to SS, TT or FF before reading this file; SS is the default."
lappend table "if {!\[info exists ::fext_corner\]} {"
lappend table "  set ::fext_corner SS"
lappend table "}"
lappend table "array set clock_reference {"
foreach clock [lsort -unique $used] {
  foreach corner $corners {
    lappend table "  [list $clock,$corner $reference_pin($clock,$corner)]"
  }
}
lappend table "}"
foreach {name values} {clock_late late clock_early early} {
  lappend table "array set $name {"
  foreach clock [lsort -unique $used] {
    set row "  "
    foreach corner $corners {
      append row [format "%-16s %6.1f  " "$clock,$corner" [set ${values}($clock,$corner)]]
    }
    lappend table [string trimright $row]
  }
  lappend table "}"
}
set text [join $output "\n"]
set text [string map [list "@ARRIVALS@" [join $table "\n"]] $text]

# Name the generator in the first line
set title [lindex $commands 0]
if {![string match "#*" $title]} {
  error "$source_sdc does not begin with a title"
}
set text [string range $text [string length $title] end]
set channel [open $target_sdc w]
puts $channel "$title, standalone, written by flow/views_sdc.tcl from the final layout$text"
close $channel
puts "Wrote $target_sdc with the arrivals of [lsort -unique $used]"
