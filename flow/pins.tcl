# Port placement of fext

# Group the ports by interface
set line_in {line_dec[*] line_err[*] line_in_valid line_block_start}
set line_out {line_est[*] line_est_valid}
set clock_unit {clk_root clk_sync rst_n}
set register {clk_reg rst_reg_n reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
set test {scan_clk scan_mode scan_en scan_in[*] scan_out[*]}

# Place each group on its edge, the clock unit between the two line groups
set die [[ord::get_db_block] getDieArea]
set y_step [expr {[$die dy] / 20.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set x_step [expr {[$die dx] / 20.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set_io_pin_constraint -pin_names [get_ports $line_in] -region left:[expr {11 * $y_step}]-[expr {19 * $y_step}]
set_io_pin_constraint -pin_names [get_ports $clock_unit] -region left:[expr {9.5 * $y_step}]-[expr {10.5 * $y_step}]
set_io_pin_constraint -pin_names [get_ports $line_out] -region left:[expr {1 * $y_step}]-[expr {9 * $y_step}]
set_io_pin_constraint -pin_names [get_ports $register] -region top:[expr {4 * $x_step}]-[expr {16 * $x_step}]
set_io_pin_constraint -pin_names [get_ports $test] -region bottom:[expr {2 * $x_step}]-[expr {18 * $x_step}]

place_pins -hor_layers $cfg(pin_layer_h) -ver_layers $cfg(pin_layer_v)

