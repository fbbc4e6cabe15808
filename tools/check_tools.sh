#!/usr/bin/env bash
# Tool check
status=0
for tool in signoff gatesyn laypnr openroad eqcheck verilator yosys poppy klayout; do
  if command -v "$tool" >/dev/null 2>&1; then
    echo "found $tool: $(command -v "$tool")"
  else
    echo "missing tool: $tool"
    status=1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "${FLOW_HOME}/platforms/asap7" ]; then
  echo "missing ASAP7 platform under FLOW_HOME"
  status=1
fi
exit "$status"
