#!/usr/bin/env bash
# Register port reset runs
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 SOURCE_RTL_DIR OUT_DIR [SEED...]" >&2
  exit 2
fi
src="$(realpath "$1")"
mkdir -p "$2"
out="$(realpath "$2")"
shift 2
if [ $# -gt 0 ]; then
  seeds=("$@")
else
  seeds=(1 2 3 4 5)
fi
cd "$(dirname "$0")/.."
. tools/simulator.sh
limit="${PORT_RESET_TIMEOUT:-300}"
start=$(date +%s)

stop() {
  echo "port reset FAILED: $1"
  echo "PORT RESET FAIL"
  exit 1
}

for name in fext_pkg fext_sync fext_rstgen fext_regs; do
  [ -f "$src/$name.sv" ] || stop "no $name.sv in $src"
done

# take the kit, corner and barred cells from the flow settings
settings="$(tclsh <<'TCL'
source flow/fext.cfg.tcl
puts $cfg(platform)
puts $cfg(corner)
puts $cfg(flavours)
puts $cfg(dont_use)
TCL
)" || stop "flow/fext.cfg.tcl could not be read"
{ read -r platform; read -r corner; read -r flavours; read -r dont_use; } <<< "$settings"
kit="${KIT_STDCELL:-$platform/verilog/stdcell}"

# list the Liberty files, first flavour first, as the flow's synthesis does
libs=()
for flavour in $flavours; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    lib="$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib* 2> /dev/null | sort | head -1)"
    [ -n "$lib" ] || stop "no $group library of flavour $flavour at corner $corner"
    libs+=("$lib")
  done
done

# synthesize the unit
# The synthesis command comes from tools/tools.mk, through make or read here.
if [ -z "${UNIT_SYNTHESIZE:-}" ]; then
  UNIT_SYNTHESIZE="$(make -s --no-print-directory -f tools/tools.mk --eval 'export UNIT_SYNTHESIZE' \
    --eval 'unit-synthesize: ; @printf "%s\n" "$$UNIT_SYNTHESIZE"' unit-synthesize)"
fi
[ -n "$UNIT_SYNTHESIZE" ] || stop "tools/tools.mk sets no UNIT_SYNTHESIZE"
echo "port reset: synthesizing the register port unit from $src, log in $out/synth.log"
synth_start=$(date +%s)
export UNIT_TOP=port_unit
export UNIT_RTL="$src/fext_pkg.sv $src/fext_sync.sv $src/fext_rstgen.sv $src/fext_regs.sv $PWD/tests/port_unit.sv"
export UNIT_LIBS="${libs[*]}"
export UNIT_DONT_USE="$dont_use"
export UNIT_NETLIST="$out/netlist.v"
rm -f "$UNIT_NETLIST"
eval "$UNIT_SYNTHESIZE" > "$out/synth.log" 2>&1 || stop "synthesis failed, log in $out/synth.log"
[ -s "$out/netlist.v" ] || stop "synthesis wrote no netlist"

# check that every flop of the netlist has a skewed model
cells="$(grep -oE '^\s+[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s' "$out/netlist.v" | sort | uniq -c)"
modelled="$(grep -oE '^module [A-Za-z0-9_]+' tests/port_flops.sv | cut -d' ' -f2)"
flops=0
while read -r count cell; do
  case "$cell" in
    DFF*|SDF*|DHL*|DLL*|ICG*)
      grep -qx "$cell" <<< "$modelled" || stop "$cell in the netlist has no model in tests/port_flops.sv"
      flops=$((flops + count))
      ;;
  esac
done <<< "$cells"
echo "port reset: $(grep -cE '^\s+[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s' "$out/netlist.v") cells, $flops flops, $(( $(date +%s) - synth_start )) s"

# give the kit's gate models LVT names
# The flops come from tests/port_flops.sv, so the kit's SEQ models are left out.
rm -rf "$out/cells"
mkdir -p "$out/cells"
models=()
for model in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v; do
  [ -f "$model" ] || stop "no cell models at $model"
  models+=("$SIMULATOR_LIBRARY" "$model")
  copy="$out/cells/$(basename "$model" .v)_L.v"
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$copy"
  models+=("$SIMULATOR_LIBRARY" "$copy")
done
printf '%s\n' "$PWD/tests/port_flops.sv" "$out/netlist.v" "$PWD/tests/port_reset_tb.sv" > "$out/bench.f"

# run the scenarios once for each seed
passed=0
failed=0
for seed in "${seeds[@]}"; do
  log="$out/seed_$seed.log"
  echo "port reset: seed $seed, log in $log"
  run_start=$(date +%s)
  sim_status=0
  timeout "$limit" $SIMULATOR $SIMULATOR_FILES "$out/bench.f" "${models[@]}" $SIMULATOR_TOP port_reset_tb \
    $SIMULATOR_CACHE "$out/cache" "+seed=$seed" > "$log" 2>&1 || sim_status=$?
  seconds=$(( $(date +%s) - run_start ))
  verdict="$(grep -E '^PORT RESET (PASS|FAIL)$' "$log" | tail -1 || true)"
  summary="$(grep -E '^port reset: [0-9]+ scenarios' "$log" | tail -1 | sed 's/^port reset: //' || true)"
  if [ "$sim_status" -eq 124 ]; then
    echo "port reset: seed $seed: stopped after $limit s"
    failed=$((failed + 1))
  elif [ "$verdict" = "PORT RESET PASS" ] && [ "$sim_status" -eq 0 ]; then
    echo "port reset: seed $seed: PASS, $summary, $seconds s"
    passed=$((passed + 1))
  elif [ "$verdict" = "PORT RESET FAIL" ]; then
    echo "port reset: seed $seed: FAIL, $summary, $seconds s"
    grep -E '^failure kinds:' "$log" | sed "s/^/port reset: seed $seed: /" || true
    grep -E '^FAIL ' "$log" | head -3 | sed 's/^/  /' || true
    failed=$((failed + 1))
  else
    echo "port reset: seed $seed: no verdict, simulator status $sim_status, $seconds s"
    tail -5 "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
  grep -E '^port reset: [0-9]+ (acknowledged|passed only)' "$log" | sed "s/^port reset: /port reset: seed $seed: /" || true
done

echo "port reset: ${#seeds[@]} seeds, $passed passed, $failed failed, $(( $(date +%s) - start )) s in all"
if [ "$failed" -ne 0 ]; then
  echo "PORT RESET FAIL"
  exit 1
fi
echo "PORT RESET PASS"
