# Worst paths of fext by clock pair

source [file join [file dirname [file normalize [info script]]] timing_session.tcl]
set result_file [setting CHECK_RESULT [file dirname $def]/paths_${mode}_$corner.txt]
set related {clk_root clk_half clk_qtr}

# Check setup at the slow corner and hold at the fast one
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check_name [expr {$side eq "max" ? "setup" : "hold"}]
check_all_timed

# List each clock with itself, then each ordered pair of the related clocks
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set pairs {}
foreach clock $clocks {
  lappend pairs [list $clock $clock]
}
foreach from $related {
  foreach to $related {
    if {$from ne $to && $from in $clocks && $to in $clocks} {
      lappend pairs [list $from $to]
    }
  }
}

# Report the worst path of each pair, keeping its ends, slack and last steps
set output [open $result_file w]
puts $output "$mode mode, $corner corner, $check_name, layout $def"
foreach pair $pairs {
  lassign $pair from to
  set text ""
  with_output_to_variable text [list report_checks -from [get_clocks $from] -to [get_clocks $to] \
    -path_delay $side -format full -digits 1 -group_path_count 1 -sort_by_slack]
  set lines [split $text "\n"]
  set start [lsearch -inline -regexp $lines {^Startpoint:}]
  set end [lsearch -inline -regexp $lines {^Endpoint:}]
  set slack_line [lsearch -inline -regexp $lines {slack \((MET|VIOLATED)\)}]
  if {$start eq "" || $end eq "" || $slack_line eq ""} {
    if {[string match "*No paths found*" $text]} {
      puts $output "\n$from to $to: no path"
      puts "$from to $to: no path"
      continue
    }
    stop "$from to $to: the report could not be read"
  }
  set slack [lindex $slack_line 0]
  set arrival [lsearch -regexp $lines {data arrival time}]
  set first_arrival [lsearch -regexp -start [expr {$arrival + 1}] $lines {data arrival time}]
  set steps [lrange $lines [expr {$arrival - 4}] $arrival]
  puts $output "\n$from to $to: $check_name slack $slack ps"
  puts $output "  [string trim $start]"
  puts $output "  [string trim $end]"
  foreach step $steps {
    puts $output "  [string trimright $step]"
  }
  puts "$from to $to: $check_name slack $slack ps"
}
close $output
puts "Worst paths written to $result_file"
puts "$::passed passed, $::failed failed"
exit [expr {$::failed > 0}]
