include = ["signoff/fext.limits.toml", "signoff/fext.feeds.toml"]
name = "fext-eco2"
design = "eco/eco2/design.json"

# The ECO's layout folder; a run on a saved copy passes -D layout=FOLDER
[vars]
layout = "build/eco2/layout"

# The synthesized ECO RTL
[files]
synth = "build/eco2/synth/1_synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/fext_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/fext_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/eco2/src/constraints/fext_capture.sdc"]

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
model = ["build/eco2/src/rtl/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco2/src/rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco2/src/rtl/models/fakeregfile_64x64.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous port, asserted directly and released through a two-stage synchronizer on each clock"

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
reason = "asynchronous port, asserted directly and released through the two-stage synchronizers, which run on scan_clk in capture"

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

# MUTE, which ECO 2 keeps in spare root flops and reads back on the clk_reg side
[[crossing]]
scheme = "qualified"
from = ["spare_ff_root_*"]
to = ["u_regs.reg_rdata*"]
reason = "MUTE changes only when the root side serves a CTRL write or resets. No write can be served while a read is in flight, so the clk_reg side captures MUTE still, after the synchronized acknowledge, as it does root_rdata"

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

# The base's routed layout, with the masks above M4 held
[frozen]
start = "build/fext/final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "ECO 2 is a metal-only change on spare cells: the base layers and the masks above M4 of release 1.3 stay as made"

# Size of the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# Hand-off views, committed and rebuilt by make eco2-layout
[[rebuilt]]
committed = "views/eco2/fext.lef"
built = "$layout/views/fext.lef"

[[rebuilt]]
committed = "views/eco2/fext_*.lib"
built = "$layout/views/fext_*.lib"

[[rebuilt]]
committed = "views/eco2/fext_*.sdc"
built = "$layout/views/fext_*.sdc"

[[rebuilt]]
committed = "views/eco2/fext_pins.csv"
built = "$layout/views/fext_pins.csv"

# Feed points of the assumed chip grid, generated from the final layout
[[rebuilt]]
committed = "signoff/fext.feeds.toml"
built = "$layout/feeds.toml"

# Power on the workload, release 1.2's bound
[[goal]]
figure = "power_mw"
max = 100.0
