#!/usr/bin/env bash
# Bench runs, each judged on its own
# Usage: scripts/bench_runs.sh [--must-fail] SOURCE_TREE OUTPUT_FOLDER RUN...
set -euo pipefail
must_fail=0
if [ "${1:-}" = "--must-fail" ]; then
  must_fail=1
  shift
fi
src="$(realpath "$1")"
mkdir -p "$2"
out="$(realpath "$2")"
shift 2
kit="${KIT_STDCELL:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}"
. "$src/tools/simulator.sh"

# expand the run list, where the word design stands for the tree's sign-off runs
runs=()
for run in "$@"; do
  if [ "$run" = "design" ]; then
    while IFS= read -r line; do
      runs+=("$line")
    done < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$src/design.json")
  else
    runs+=("$run")
  fi
done
seconds="$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['bench']['seconds'])" "$src/design.json")"

# list the design and the bench
python3 - "$src" > "$out/bench.f" <<'PY'
import json, os, sys
src = sys.argv[1]
design = json.load(open(os.path.join(src, "design.json")))
print("\n".join(os.path.join(src, f) for f in design["files"] + design["bench"]["files"]))
PY
libraries=()
for cell_file in "$kit"/*.v; do
  libraries+=("$SIMULATOR_LIBRARY" "$cell_file")
done
echo "bench: ${#runs[@]} runs of $src, logs in $out"

# run each and judge it by its summary line and the simulator's status
passed=0
failed=0
for run in "${runs[@]}"; do
  name="$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')"
  log="$out/$name.log"
  read -r -a plusargs <<< "$run"
  sim_status=0
  start=$SECONDS
  timeout "$seconds" $SIMULATOR $SIMULATOR_FILES "$out/bench.f" "${libraries[@]}" $SIMULATOR_TOP fext_tb \
    $SIMULATOR_CACHE "$out/cache" "${plusargs[@]}" > "$log" 2>&1 || sim_status=$?
  grep -E '^(PASS|FAIL) ' "$log" | sed 's/^/  /' || true
  if [ "$sim_status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q '^BENCH FAIL$' "$log"; then
    verdict="BENCH PASS"
  else
    verdict="BENCH FAIL ($(grep -E '^errors [0-9]+$' "$log" | tail -1 || true), simulator status $sim_status)"
  fi
  echo "$name: $verdict, $((SECONDS - start)) s"

  # count the run against what it must show, BENCH FAIL with --must-fail
  if { [ "$must_fail" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; } || { [ "$must_fail" -eq 1 ] && [ "$verdict" != "BENCH PASS" ]; }; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

if [ "$must_fail" -eq 1 ]; then
  echo "$failed of ${#runs[@]} runs passed but must fail"
else
  echo "$passed passed, $failed failed"
fi
[ "$failed" -eq 0 ]
