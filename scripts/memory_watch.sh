#!/usr/bin/env bash
# Peak memory of a command and all it starts
# Usage: scripts/memory_watch.sh LOG COMMAND [ARGUMENTS...]
# Samples the machine's memory in use every two seconds while the command
# runs, and appends the peak, in GB, to LOG with the command's exit status.
set -u
log="$1"
shift
mkdir -p "$(dirname "$log")"

used_kb() {
  awk '/^MemTotal:/ {total = $2} /^MemAvailable:/ {available = $2} END {print total - available}' /proc/meminfo
}

# Record the memory in use before the command starts
start=$(used_kb)
peak=$start
peak_at=0
began=$SECONDS
"$@" &
child=$!
while kill -0 "$child" 2>/dev/null; do
  now=$(used_kb)
  if [ "$now" -gt "$peak" ]; then
    peak=$now
    peak_at=$((SECONDS - began))
  fi
  sleep 2
done
wait "$child"
status=$?
awk -v peak="$peak" -v start="$start" -v at="$peak_at" -v status="$status" -v command="$*" '/^MemTotal:/ {
  printf "memory: peak %.1f GB in use of %.1f GB (%.1f GB before the start) at %d min, exit %d: %s\n",
    peak / 1048576, $2 / 1048576, start / 1048576, at / 60, status, command }' /proc/meminfo >> "$log"
exit $status
