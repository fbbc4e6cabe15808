# ECO 1 settings

# Line clamp
# The gates take the names that synthesis gives the clamp's instances, in the
# bit order of the clamp's input: line_est[0] to line_est[39], then line_est_valid.
set eco1(clamp_cell) AND2x2_ASAP7_75t_R
set eco1(clamp_name) {u_line_clamp.g_bit\[%d\].u_and}
set eco1(clamp_net) line_clamp_%d
# In the synthesis netlist the port keeps its net, and the gate's input gets this one.
set eco1(synth_data_net) line_data_%d
set eco1(outputs) {}
for {set bit 0} {$bit < 40} {incr bit} {
  lappend eco1(outputs) "line_est\[$bit\]"
}
lappend eco1(outputs) line_est_valid

# Clamp enable
# qtr_sync[1] has only a QN output, so qtr_open is made by an inverter beside it.
# The flop stands by rst_n on the west edge, about 75 um north of the line
# output buffers, and the inverter drives that wire to one buffer for each
# group of gates.
set eco1(open_register) {u_rstgen.qtr_sync\[1\]$_DFF_PN0_}
set eco1(open_inverter) INVx3_ASAP7_75t_R
set eco1(open_inverter_name) qtr_open_inverter
set eco1(open_net) qtr_open
set eco1(open_buffer) BUFx4f_ASAP7_75t_R
set eco1(open_groups) 4
# The group buffers stand this far east of their gates, clear of the port buffers.
set eco1(open_buffer_offset) 2.0

# Room for the new cells
# Fillers are taken out only in a window around each new cell's first place:
# this far in x on either side, and this many rows above and below.
set eco1(filler_window_x) 1.5
set eco1(filler_window_rows) 2
set eco1(filler_prefix) ECO1_FILLER_

# Detailed route
# A routed ASAP7 block can stop the router on pins of nets that the ECO did not
# touch (DRT-1231). Those nets lose their wires too, and the route runs again.
set eco1(route_attempts) 3

# Capture-mode hold
# Each capture hold miss gets delay cells in front of its capturing pin, at
# most this many, until its earliest arrival has grown by the miss and the margin.
set eco1(capture_hold_margin) 5
set eco1(capture_hold_cell) HB1xp67_ASAP7_75t_R
set eco1(capture_hold_cells) 4
