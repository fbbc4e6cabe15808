#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
# Usage: tools/equiv.sh NETLIST [DESIGN_JSON [WORK]]
# EQUIV_STAGES names the synthesis stages to pass as hints, and EQUIV_THREADS the thread count.
set -euo pipefail
netlist="$(realpath "$1")"
design="${2:-design.json}"
root="$(pwd)"
work="$(realpath -m "${3:-build/equiv}")"
threads="${EQUIV_THREADS:-8}"
rm -rf "$work"
mkdir -p "$work/in"

# gather the slow-corner libraries of every flavour that the layout uses
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
libs=()
for flavour in R L SL; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls "$platform"/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib* | sort | head -1)")
  done
done
for macro in fakeram_32x46 fakeregfile_32x46 fakeregfile_64x64; do
  libs+=("$platform/$macro.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# write the RTL as the reference, without the scan outputs
echo "equiv: writing the reference"
rtl_files=$(python3 -c "import json,sys;print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
gatesyn ref --top fext "${lib_args[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/ref.findings" $rtl_files > "$work/ref.log" 2>&1

# take the scan outputs off a copy of the netlist
echo "equiv: preparing the netlist"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\)", ")", text, count=1)
text = re.sub(r"\n\s*output \[15:0\] scan_out;", "\n wire [15:0] scan_out_cut;", text, count=1)
text = re.sub(r"\n\s*assign scan_out\[\d+\] = [^;]*;", "", text)
# a layout netlist drives the scan outputs from port buffers, which now drive a cut wire
text = text.replace("(scan_out[", "(scan_out_cut[")
open(sys.argv[2], "w").write(text)
PY

# pass the synthesis stages as hints when they are there
hints=""
stages="${EQUIV_STAGES:-$(dirname "$netlist")/stages}"
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# write the job: functional mode, scan held off, both resets applied
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'fext'
verilog_design2_top: 'fext'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_root', 'clk_reg']
constants: {scan_en: 0, scan_mode: 0}
reset: {rst_n: 0, rst_reg_n: 0}
reset_cycles: 48
control_rule: off
threads: ${threads}
budget_wall_s: 2400
report_json: 'report.json'
log_file: 'equiv.log'
${hints}
JOB

echo "equiv: proving"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
cd "$root"
if [ "$status" -ne 0 ]; then
  echo "equiv: FAIL (exit $status)"
  exit 1
fi
echo "equiv: pass"
