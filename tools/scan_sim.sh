# Simulator for the scan shift check
SCAN_SIM_COMPILE="verilator --binary --timing -O1 --build-jobs 8 --verilate-jobs 8 --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1 -MAKEFLAGS OPT_GLOBAL=-O1"
SCAN_SIM_FILES="-f"
SCAN_SIM_TOP="--top-module"
SCAN_SIM_DIR="--Mdir"
SCAN_SIM_OUTPUT="-o"
SCAN_SIM_RUN_OPTIONS="+verilator+rand+reset+2 +verilator+seed+1"
