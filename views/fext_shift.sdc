# Palomar-FEXT scan shift mode, standalone, written by flow/views_sdc.tcl from the final layout

# Hold the test controls high: every clock mux selects scan_clk, every clock
# gate is held open, and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories by 10%, because the kit gives them a typical view only.
set typical_only [get_lib_cells {*/fakeram_32x46 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan and data ports
# Register that each clock's port budgets count from, and its clock arrivals,
# late and early, derated as the block's constraints derate them, in ps
# Set fext_corner to SS, TT or FF before reading this file; SS is the default.
if {![info exists ::fext_corner]} {
  set ::fext_corner SS
}
array set clock_reference {
  scan_clk,SS {u_bank[0].u_core.e_buffer[13][6]$_SDFFE_PP0P_/CLK}
  scan_clk,TT {u_bank[2].u_core.e_buffer[2][30]$_SDFFE_PP0P_/CLK}
  scan_clk,FF {u_bank[0].u_core.est_words[1][3]$_SDFFE_PP0P_/CLK}
}
array set clock_late {
  scan_clk,SS       414.5  scan_clk,TT       301.0  scan_clk,FF       240.1
}
array set clock_early {
  scan_clk,SS       353.3  scan_clk,TT       258.0  scan_clk,FF       206.6
}
set scan_outside [list -clock scan_clk]
set data_inputs [get_ports {scan_in[*] clk_sync line_dec[*] line_err[*] line_in_valid
  line_block_start reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$scan_outside -max [expr {5000 + $clock_late(scan_clk,$::fext_corner)}] $data_inputs
set_input_delay {*}$scan_outside -min [expr {0 + $clock_early(scan_clk,$::fext_corner)}] $data_inputs

set data_outputs [get_ports {scan_out[*] line_est[*] line_est_valid reg_ack reg_rdata[*]}]
set_output_delay {*}$scan_outside -reference_pin [get_pins $clock_reference(scan_clk,$::fext_corner)] -max 5000 $data_outputs
set_output_delay {*}$scan_outside -reference_pin [get_pins $clock_reference(scan_clk,$::fext_corner)] -min 0 $data_outputs

# Resets
# Bound both resets to one scan_clk period and drop their hold checks. As in
# functional mode the ports are asynchronous and reach only the asynchronous
# clears of the reset synchronizers, which run on scan_clk here, and rst_n
# reaches the 41 line outputs through the line clamp. The tester holds both
# still while it shifts.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]
