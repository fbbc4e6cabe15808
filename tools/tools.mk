# Tool commands for the fext flow

# Versions, part of each stage's content key
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -1)

# Synthesis, and its line with the cell count
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_SUMMARY = grep -h 'FLOW-040\]'
# Layout, and the pictures, which the layout tool does not draw
LAYOUT = laypnr -no_init -no_splash -exit -threads $(THREADS)
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)

# Equivalence of a layout netlist with the RTL
EQUIVALENCE = tools/equiv.sh

# Timing sessions that read the layout database, which only the layout tool reads
DB_TIMER = laypnr -no_init -no_splash -exit -threads $(TIMER_THREADS)

# Synthesis of a small test unit, flat, every register kept at the polarity
# of the RTL. The caller sets UNIT_TOP, UNIT_RTL, UNIT_LIBS, UNIT_DONT_USE
# and UNIT_NETLIST in the environment and runs the line through eval.
UNIT_SYNTHESIZE = gatesyn -e 'set_thread_count 4' \
  'foreach lib $$::env(UNIT_LIBS) { read_liberty $$lib }' 'set_dont_use $$::env(UNIT_DONT_USE)' \
  'set_register_policy keep' 'set_keep_registers' 'set_design_rules -same_polarity' \
  'read_rtl -top $$::env(UNIT_TOP) {*}$$::env(UNIT_RTL)' 'link_design $$::env(UNIT_TOP)' \
  'synthesize' 'report_cell_usage' 'write_netlist $$::env(UNIT_NETLIST)'
