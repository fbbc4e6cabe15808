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
