#!/usr/bin/env bash
# File list of the four-state reset check: SRAM models, RTL of the top, bench
set -euo pipefail
out=$1
rtl_root=${2:-rtl}
design=${3:-lfs_top}
case $design in
  lfs_top) extra= ;;
  lfs_top8) extra="$rtl_root/top8/*.sv" ;;
  *) echo "unknown design $design" >&2; exit 1 ;;
esac
scripts/sim_models.sh "$out/models"
{
  echo "$out/models/fakeram_256x128.v"
  echo "$out/models/fakeram7_256x32.v"
  echo "tb/models/fakeram7_128x64.sv"
  ls "$rtl_root"/common/*.sv "$rtl_root"/lane/*.sv "$rtl_root"/top/*.sv $extra
  echo "tests/reset_x_tb.sv"
} > "$out/files.f"
