# Palomar-FEXT limits
kind = "block"
kit = "asap7"
cells = 134000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_32x46 = 1.0
macro_mw.fakeregfile_32x46 = 1.0
macro_mw.fakeregfile_64x64 = 1.5

# Clocks in functional mode
[[timing.clock]]
name = "clk_root"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.008, 0.107]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.5]

# Clock in scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Clock in scan capture, where that mode is timed
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
optional = true

# Line interface, pin timing against clk_qtr at the boundary
[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [0.0, 2.31]
output_ns = [0.0, 2.31]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Register port on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput and latency of the workload run
[[goal]]
figure = "bench_root_cycles_per_block"
max = 90

[[goal]]
figure = "bench_latency_qtr_cycles"
max = 56

# Outline from 53% starting utilization of the frozen netlist, 1.6:1
[[goal]]
figure = "die_area_um2"
max = 49575
