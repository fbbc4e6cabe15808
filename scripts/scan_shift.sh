#!/usr/bin/env bash
# Scan shift check
# Usage: scripts/scan_shift.sh [--break CHAIN] [--pattern BITS] NETLIST
# --break CHAIN ties one scan input of CHAIN low in a copy of the netlist, a case that must fail.
set -euo pipefail
cd "$(dirname "$0")/.."
. tools/scan_sim.sh

# read the options
cut=""
pattern=64
netlist=""
while [ $# -gt 0 ]; do
  case "$1" in
    --break) cut="${2:-}"; shift $(( $# > 1 ? 2 : 1 )) ;;
    --pattern) pattern="${2:-}"; shift $(( $# > 1 ? 2 : 1 )) ;;
    -*) echo "usage: $0 [--break CHAIN] [--pattern BITS] NETLIST" >&2; exit 2 ;;
    *) netlist="$1"; shift ;;
  esac
done
if [ -z "$netlist" ] || [ ! -f "$netlist" ] || ! [[ "$cut" =~ ^[0-9]*$ ]] || ! [[ "$pattern" =~ ^[1-9][0-9]*$ ]]; then
  echo "usage: $0 [--break CHAIN] [--pattern BITS] NETLIST" >&2
  exit 2
fi

name="$(basename "$netlist" .v)${cut:+_break$cut}"
out="${SCAN_SHIFT_OUT:-build/scan}/$name"
kit="${KIT_STDCELL:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}"
mkdir -p "$out/cells"
start=$(date +%s)

# trace the chains, and cut one in a copy of the netlist if asked
trace=(python3 scripts/scan_chains.py "$netlist" --plusargs "$out/expect.txt")
simulated="$netlist"
if [ -n "$cut" ]; then
  simulated="$out/$name.v"
  trace+=(--cut "$cut" --cut-netlist "$simulated")
fi
trace_status=0
"${trace[@]}" | tee "$out/trace.log" || trace_status=$?
if [ ! -s "$out/expect.txt" ] || [ ! -s "$simulated" ]; then
  echo "scan shift check FAILED: no chain expectations or no netlist to simulate"
  exit 1
fi

# list the netlist, the kit's logic cells with LVT and SLVT copies, own sequential cells and memory models
files=("$simulated")
for model in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v "$kit/empty.v"; do
  files+=("$model")
  for flavour in L SL; do
    copy="$out/cells/$(basename "$model" .v)_$flavour.v"
    sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
    files+=("$copy")
  done
done
files+=(tests/scan_shift_cells.sv)
files+=(rtl/models/fakeram_32x46.sv rtl/models/fakeregfile_32x46.sv rtl/models/fakeregfile_64x64.sv)
files+=(tests/scan_shift_tb.sv)
printf '%s\n' "${files[@]}" > "$out/files.f"

# build the simulation
echo "scan shift: building $simulated, log in $out/build.log"
build_start=$(date +%s)
status=0
$SCAN_SIM_COMPILE $SCAN_SIM_FILES "$out/files.f" $SCAN_SIM_TOP scan_shift_tb \
  $SCAN_SIM_DIR "$out/obj" $SCAN_SIM_OUTPUT scan_shift > "$out/build.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || [ ! -x "$out/obj/scan_shift" ]; then
  grep -m 20 -E 'Error' "$out/build.log" || tail -20 "$out/build.log"
  echo "scan shift check FAILED: build stopped (status $status)"
  exit 1
fi
echo "scan shift: built in $(( $(date +%s) - build_start )) s"

# shift the pattern through every chain
run_start=$(date +%s)
status=0
mapfile -t expectations < "$out/expect.txt"
"$out/obj/scan_shift" $SCAN_SIM_RUN_OPTIONS "+pattern=$pattern" "${expectations[@]}" > "$out/shift.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL) |^scan shift:' "$out/shift.log" || true
echo "scan shift: simulated in $(( $(date +%s) - run_start )) s, $(( $(date +%s) - start )) s in all"

# judge the summary line
summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/shift.log" | tail -1 || true)"
if [ -z "$summary" ]; then
  echo "scan shift check FAILED: no summary line (simulator status $status)"
  exit 1
fi
echo "$summary"
failed="$(echo "$summary" | sed -E 's/.* ([0-9]+) failed/\1/')"
if [ "$status" -ne 0 ] || [ "$trace_status" -ne 0 ] || [ "$failed" -ne 0 ]; then
  echo "scan shift check FAILED"
  exit 1
fi
echo "scan shift check passed"
