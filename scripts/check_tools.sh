#!/usr/bin/env bash
# Tool check
set -u
missing=0

# find every tool that the checks run
for tool in signoff openroad yosys verilator iverilog klayout make python3 patch; do
  if path=$(command -v "$tool"); then
    echo "found $tool at $path"
  else
    echo "missing $tool"
    missing=1
  fi
done

# find the kit and the flow
for folder in "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2" "${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2"; do
  if [ -d "$folder" ]; then
    echo "found $folder"
  else
    echo "missing $folder"
    missing=1
  fi
done
exit $missing
