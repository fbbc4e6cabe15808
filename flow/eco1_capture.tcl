# Capture-mode hold of fext at one corner

source $::env(FLOW_CFG)
source [file dirname [file normalize [info script]]]/eco1.cfg.tcl
set platform $cfg(platform)
set corner $::env(FLOW_CORNER)
set misses_file $::env(FLOW_CAPTURE_MISSES)
set margin [expr {[info exists ::env(FLOW_CAPTURE_MARGIN)] ? $::env(FLOW_CAPTURE_MARGIN) : $eco1(capture_hold_margin)}]

# Read the libraries of this corner only, as sign-off times one corner a session
define_corners $corner
set tag [dict get {slow SS fast FF} $corner]
foreach flavour $cfg(layout_flavours) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]] 0]
  }
}
foreach macro $cfg(macros) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout and the capture constraints
read_db $::env(FLOW_CAPTURE_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# Free the tree gates' test enable
# scan_mode holds the tree gates open through their test enable, and the timer
# passes no clock through a gate whose test enable is held at 1. scan_clk is the
# only clock, so the clock muxes pass it without case analysis. scan_en stays 0.
unset_case_analysis [get_ports scan_mode]
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_CAPTURE_SPEF)

# Report the mode
puts "Capture mode at the $corner corner"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1

# List the ends under the hold margin, worst first
set channel [open $misses_file w]
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin] {
  set slack [sta::time_sta_ui [$path_end slack]]
  puts $channel [format "%s\t%.2f" [get_full_name [$path_end pin]] $slack]
  incr count
}
close $channel
puts "Capture hold ends under $margin ps at the $corner corner: $count"
