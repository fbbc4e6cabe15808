#!/usr/bin/env bash
# Excepted endpoints of fext in every mode and corner
# Usage: scripts/excepted_endpoints.sh LAYOUT_FOLDER RESULT_FOLDER ENDPOINTS EXCEPTIONS
set -u

layout=${1:-}
out=${2:-}
expected_endpoints=${3:-}
expected_exceptions=${4:-}
read -r -a timer <<< "${EXCEPTED_TIMER:-}"
sdcs=${EXCEPTED_SDCS:-func=constraints/fext_func.sdc shift=constraints/fext_shift.sdc capture=constraints/fext_capture.sdc}
corners=${EXCEPTED_CORNERS:-slow typical fast}
counted=${EXCEPTED_COUNTED_CORNER:-slow}
jobs=${EXCEPTED_JOBS:-2}
min_free=${EXCEPTED_MIN_FREE_GB:-15}
passed=0
failed=0

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

# Check the inputs
if [ -z "$layout" ] || [ -z "$out" ] || [ ${#timer[@]} -eq 0 ]; then
  fail "give the layout and result folders, and the timer command in EXCEPTED_TIMER"
  finish
fi
for file in "$layout/final.odb" "$layout/final.spef"; do
  [ -r "$file" ] || fail "no file $file"
done
for item in $sdcs; do
  [ -r "${item#*=}" ] || fail "no file ${item#*=}"
done
case " $corners " in
  *" $counted "*) ;;
  *) fail "the corner that sign-off counts, $counted, is not among the corners $corners" ;;
esac
[ "$failed" -eq 0 ] || finish
mkdir -p "$out"

# Wait until the machine has the memory for one more session
# The layout runs beside these sessions take most of the memory, and a
# session that the kernel stops would fail the check.
wait_for_memory() {
  local waited=0 free
  while free=$(awk '/^MemAvailable:/ {print int($2 / 1048576)}' /proc/meminfo); [ "$free" -lt "$min_free" ]; do
    if [ "$waited" -ge 3600 ]; then
      return 1
    fi
    [ "$waited" -eq 0 ] && echo "Waiting for $min_free GB of free memory, $free GB now"
    sleep 30
    waited=$((waited + 30))
  done
}

# Run one session, named after its mode and corner
session() {
  local mode=$1 corner=$2 sdc=$3 name=excepted_$1_$2
  CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_SDC=$sdc CHECK_DB=$layout/final.odb CHECK_SPEF=$layout/final.spef \
    CHECK_RESULT=$out/$name.tsv CHECK_COUNTS=$out/${name}_counts.tsv \
    "${timer[@]}" scripts/excepted_endpoints.tcl > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
  echo "Finished $name, exit $(cat "$out/$name.status")"
}

# Start the sessions, two at a time
names=()
for item in $sdcs; do
  mode=${item%%=*}
  for corner in $corners; do
    name=excepted_${mode}_$corner
    names+=("$name")
    rm -f "$out/$name.tsv" "$out/${name}_counts.tsv" "$out/$name.status" "$out/$name.log"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    if ! wait_for_memory; then
      echo "No memory for $name after an hour of waiting" > "$out/$name.log"
      echo 1 > "$out/$name.status"
      continue
    fi
    echo "Listing $mode mode at the $corner corner"
    session "$mode" "$corner" "${item#*=}" &
  done
done
wait

# Read each session's verdict
for name in "${names[@]}"; do
  log=$out/$name.log
  summary=$(grep -E '^Summary: ' "$log" 2>/dev/null)
  if [ "$(cat "$out/$name.status" 2>/dev/null)" = 0 ] && grep -qE '^[0-9]+ passed, 0 failed$' "$log" \
      && [ -n "$summary" ] && [ -s "$out/$name.tsv" ] && [ -s "$out/${name}_counts.tsv" ]; then
    pass "$name: ${summary#Summary: }"
  else
    fail "$name stopped or failed (exit $(cat "$out/$name.status" 2>/dev/null)), log in $log"
    grep -E '^FAIL ' "$log" 2>/dev/null | head -4 | sed 's/^/    /'
    grep -E '^\[ERROR|^Error' "$log" 2>/dev/null | head -2 | sed 's/^/    /'
  fi
done
[ "$failed" -eq 0 ] || finish

# Merge the sessions' tables
endpoints=$out/excepted_endpoints.tsv
counts=$out/excepted_counts.tsv
head -1 "$out/${names[0]}.tsv" > "$endpoints"
head -1 "$out/${names[0]}_counts.tsv" > "$counts"
for name in "${names[@]}"; do
  tail -n +2 "$out/$name.tsv" >> "$endpoints"
  tail -n +2 "$out/${name}_counts.tsv" >> "$counts"
done

# Tabulate each exception's count by mode and corner
summary=$out/excepted_summary.txt
awk -F'\t' -v corners="$corners" '
  NR == 1 { next }
  {
    key = $1 "\t" $4 "\t" $5
    if (!(key in seen)) { seen[key] = 1; order[++rows] = key }
    count[key, $2] = $6
    note[key] = $7
  }
  END {
    columns = split(corners, corner, " ")
    printf "%-8s %5s  %-20s", "mode", "line", "exception"
    for (c = 1; c <= columns; c++) printf " %8s", corner[c]
    printf "\n"
    for (r = 1; r <= rows; r++) {
      split(order[r], part, "\t")
      printf "%-8s %5s  %-20s", part[1], part[2], part[3]
      for (c = 1; c <= columns; c++) {
        printf " %8s", ((order[r], corner[c]) in count) ? count[order[r], corner[c]] : "-"
        total[corner[c]] += count[order[r], corner[c]]
      }
      printf "%s\n", note[order[r]] == "" ? "" : "  " note[order[r]]
    }
    printf "%-8s %5s  %-20s", "total", "", ""
    for (c = 1; c <= columns; c++) printf " %8d", total[corner[c]]
    printf "\n"
  }' "$counts" > "$summary"
cat "$summary"

# Count the endpoints of each bus or instance group
# Bit indices are folded, so the 41 line outputs show as line_est[*] and
# line_est_valid.
awk -F'\t' 'BEGIN { OFS = "\t" }
  NR == 1 { print "mode", "corner", "line", "command", "group", "endpoints"; next }
  {
    group = $9
    gsub(/\[[0-9]+\]/, "[*]", group)
    key = $1 OFS $2 OFS $4 OFS $5 OFS group
    if (!(key in count)) order[++rows] = key
    count[key]++
  }
  END { for (r = 1; r <= rows; r++) print order[r], count[order[r]] }' "$endpoints" > "$out/excepted_groups.tsv"

# Compare the other corners' endpoints with the counted corner's
for item in $sdcs; do
  mode=${item%%=*}
  for corner in $corners; do
    [ "$corner" = "$counted" ] && continue
    differ=$(diff <(awk -F'\t' -v m="$mode" -v c="$counted" '$1 == m && $2 == c {print $4, $9}' "$endpoints" | sort) \
      <(awk -F'\t' -v m="$mode" -v c="$corner" '$1 == m && $2 == c {print $4, $9}' "$endpoints" | sort) | grep -c '^[<>]')
    echo "$mode at $corner: $differ exception endpoints differ from $counted"
  done
done

# Check the counted corner against sign-off's figures
total=$(awk -F'\t' -v c="$counted" 'NR > 1 && $2 == c {sum += $6} END {print sum + 0}' "$counts")
exceptions=$(awk -F'\t' -v c="$counted" 'NR > 1 && $2 == c' "$counts" | wc -l)
if [ "$total" = "$expected_endpoints" ]; then
  pass "$total excepted endpoints at $counted, as sign-off counts them: $expected_endpoints"
else
  fail "$total excepted endpoints at $counted, but sign-off counts ${expected_endpoints:-none}"
fi
if [ "$exceptions" = "$expected_exceptions" ]; then
  pass "$exceptions exceptions, as sign-off counts them: $expected_exceptions"
else
  fail "$exceptions exceptions, but sign-off counts ${expected_exceptions:-none}"
fi
echo "Endpoints in $endpoints, counts in $counts and $summary, groups in $out/excepted_groups.tsv"
finish
