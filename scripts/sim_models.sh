#!/usr/bin/env bash
# Writes simulation copies of the kit's SRAM models into a folder, with plain writes
set -euo pipefail
out=$1
mkdir -p "$out"
kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog"
for macro in fakeram_256x128 fakeram7_256x32; do
  model="$kit/$macro.v"
  [ -f "$model" ] || { echo "missing SRAM model $model" >&2; exit 1; }

  # The kit's models OR a write into the old word.
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$model" > "$out/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/$macro.v" || { echo "write of $model not recognised" >&2; exit 1; }
done
