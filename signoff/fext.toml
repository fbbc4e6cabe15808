include = ["signoff/fext.limits.toml", "signoff/fext.feeds.toml"]
design = "design.json"

# The layout folder; a run on a saved copy passes -D layout=FOLDER
[vars]
layout = "build/fext"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fext_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fext_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fext_capture.sdc"]

# Ports that the specification gives no budget
[[timing.port]]
name = "clk_sync"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Memories, with the project's own behavioural models
[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous port, asserted directly and released through a two-stage synchronizer on each clock. On clk_reg one more flop samples its synchronizer, and the register port takes the root reset from that flop alone"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func"]
reason = "asynchronous port, asserted directly and released through a two-stage synchronizer on clk_reg"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift every domain runs on scan_clk, and the tester holds both resets still while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["capture"]
reason = "asynchronous port, asserted directly and released through the two-stage synchronizers, which run on scan_clk in capture. The register port takes the root reset from one flop that samples its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["capture"]
reason = "asynchronous port, asserted directly and released through the two-stage synchronizer of the register port, which runs on scan_clk in capture"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_level", "u_regs.ack_level", "u_regs.ready"]
reason = "four-phase handshake levels and the root side's ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.req_write", "u_regs.req_addr", "u_regs.req_wdata"]
reason = "request fields that the clk_reg side holds from before req_level rises until the acknowledge returns. The root side reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.root_rdata"]
to = ["u_regs.reg_rdata"]
reason = "read data that the root side holds while ack_level is high. The clk_reg side captures it only after the synchronized acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan, and the 16 chains are stitched by location after global placement"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, placed where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "no register is wider than 12 bits, so writes ignore the top four data bits"

# Hand-off views, committed and rebuilt by make views
[[rebuilt]]
committed = "views/fext.lef"
built = "$layout/views/fext.lef"

[[rebuilt]]
committed = "views/fext_*.lib"
built = "$layout/views/fext_*.lib"

[[rebuilt]]
committed = "views/fext_*.sdc"
built = "$layout/views/fext_*.sdc"

[[rebuilt]]
committed = "views/fext_pins.csv"
built = "$layout/views/fext_pins.csv"

# Feed points of the assumed chip grid, generated from the final layout
[[rebuilt]]
committed = "signoff/fext.feeds.toml"
built = "$layout/feeds.toml"

# Power on the workload, release 1.2's bound
[[goal]]
figure = "power_mw"
max = 100.0
