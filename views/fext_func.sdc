# Palomar-FEXT functional mode, standalone, written by flow/views_sdc.tcl from the final layout

# Hold the test controls low: in functional mode the clock muxes select
# clk_root and clk_reg, the clock gates follow their enables, and every scan
# flop takes its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# clk_root
create_clock -name clk_root -period 888.9 [get_ports clk_root]
set_clock_uncertainty -setup 27 [get_clocks clk_root]
set_clock_uncertainty -hold 8 [get_clocks clk_root]

# Define the divided clocks on the half and qtr gate outputs, which start
# their trees. Each gate passes one root high phase in every two or four root
# cycles, so the divided clocks rise with clk_root through the same cells.
set half_root [get_pins {u_clkgen.u_half_gate.u_icg/GCLK}]
create_generated_clock -name clk_half -source [get_ports clk_root] -master_clock clk_root \
  -edges {1 2 5} $half_root
set_clock_uncertainty -setup 53 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

set qtr_root [get_pins {u_clkgen.u_qtr_gate.u_icg/GCLK}]
create_generated_clock -name clk_qtr -source [get_ports clk_root] -master_clock clk_root \
  -edges {1 2 9} $qtr_root
set_clock_uncertainty -setup 107 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks clk_qtr]

# clk_reg
create_clock -name clk_reg -period 20000 [get_ports clk_reg]
set_clock_uncertainty -setup 500 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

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

# Line interface
set line_inputs [get_ports {line_dec[*] line_err[*] line_in_valid line_block_start}]
set_input_delay -clock clk_qtr -max 2310 $line_inputs
set_input_delay -clock clk_qtr -min 0 $line_inputs

set line_outputs [get_ports {line_est[*] line_est_valid}]
set_output_delay -clock clk_qtr -max 2310 $line_outputs
set_output_delay -clock clk_qtr -min 0 $line_outputs

# Clock unit
# Give clk_sync half a root period, since it comes from the port clock unit
# beside clk_root.
# Register that each clock's port budgets count from, and its clock arrivals,
# late and early, derated as the block's constraints derate them, in ps
# Set fext_corner to SS, TT or FF before reading this file; SS is the default.
if {![info exists ::fext_corner]} {
  set ::fext_corner SS
}
array set clock_reference {
  clk_reg,SS {u_regs.req_level$_DFFE_PP_/CLK}
  clk_reg,TT {u_regs.u_ack_sync.q$_SDFF_PP0_/CLK}
  clk_reg,FF {u_regs.u_ack_sync.q$_SDFF_PP0_/CLK}
  clk_root,SS {u_xbar.h_word[105]$_DFF_P_/CLK}
  clk_root,TT {u_bank[2].u_core.y_word[4]$_SDFFE_PP0P_/CLK}
  clk_root,FF {u_bank[3].u_core.e_buffer[7][16]$_SDFFE_PP0P_/CLK}
}
array set clock_late {
  clk_reg,SS        322.5  clk_reg,TT        240.8  clk_reg,FF        194.5
  clk_root,SS       325.0  clk_root,TT       247.1  clk_root,FF       204.4
}
array set clock_early {
  clk_reg,SS        278.7  clk_reg,TT        208.9  clk_reg,FF        169.4
  clk_root,SS       278.3  clk_root,TT       209.8  clk_root,FF       174.0
}
set root_outside [list -clock clk_root]
set_input_delay {*}$root_outside -max [expr {444 + $clock_late(clk_root,$::fext_corner)}] [get_ports clk_sync]
set_input_delay {*}$root_outside -min [expr {0 + $clock_early(clk_root,$::fext_corner)}] [get_ports clk_sync]

# Bound rst_n to one clk_root period and drop its hold check, because the
# port is asynchronous and reaches only the reset synchronizers and the line
# clamp.
set_max_delay -ignore_clock_latency 888.9 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound rst_n to the 41 line outputs by one clk_root period, port to pin,
# because the line clamp must close within it. The timer takes the -max output
# delay of an output port off a path delay that ends there, so the figure is
# 888.9 ps plus the 2310 ps of the line outputs. rst_n reaches the clamp through
# plain gates, so no clear arc is needed, and this line changes no other path.
set_max_delay -ignore_clock_latency 3198.9 -from [get_ports rst_n] -to $line_outputs

# Register port
set reg_outside [list -clock clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max [expr {8000 + $clock_late(clk_reg,$::fext_corner)}] $reg_inputs
set_input_delay {*}$reg_outside -min [expr {0 + $clock_early(clk_reg,$::fext_corner)}] $reg_inputs

set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -reference_pin [get_pins $clock_reference(clk_reg,$::fext_corner)] -max 8000 $reg_outputs
set_output_delay {*}$reg_outside -reference_pin [get_pins $clock_reference(clk_reg,$::fext_corner)] -min 0 $reg_outputs

# Bound rst_reg_n to one clk_reg period and drop its hold check, because the
# port is asynchronous and reaches only the clk_reg reset synchronizer.
set_max_delay -ignore_clock_latency 20000 -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# Bound the register port crossings to one period of the capturing clock and
# drop their hold checks. clk_reg is asynchronous to clk_root, and each path
# either enters a synchronizer or carries data that the handshake holds still.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks clk_reg] -to [get_clocks clk_root]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_root]

# Bound the way back to clk_reg like the way in, for the same reason.
set_max_delay -ignore_clock_latency 20000 -from [get_clocks clk_root] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_root] -to [get_clocks clk_reg]

# Scan ports
# Bound the scan ports by their shift budget and give them no clock. They carry
# data only in shift, and a chain can start or end on any clock tree, clk_reg
# included, so a functional clock on them would make a false crossing.
set_max_delay -ignore_clock_latency 5000 -from [get_ports {scan_in[*]}]
# Start the scan inputs on clk_root as well, so that the SI pin of each chain's
# first flop has a timed path in this mode; the bound above still governs.
set_input_delay -clock clk_root 0 [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 5000 -to [get_ports {scan_out[*]}]
