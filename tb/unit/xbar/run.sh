#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh  Build and run the crossbar unit testbench
# ----------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/xbar/sim}
rtl=${RTL:-$root/rtl}
mkdir -p "$build"

rm -rf "$build/tb_xbar"
if ! verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique \
     --timescale 1ps/1ps -j 2 -I"$rtl" -I"$root/rtl" --top-module tb_xbar -Mdir "$build/tb_xbar" \
     "$rtl/xbar.v" "$root/tb/unit/xbar/tb_xbar.sv" > "$build/tb_xbar.build.log" 2>&1; then
  echo "FAIL tb_xbar: build, see $build/tb_xbar.build.log"
  exit 1
fi

"$build/tb_xbar/Vtb_xbar" > "$build/tb_xbar.log" 2>&1
grep -E "ERROR|PASS|FAIL|frames|on_bank" "$build/tb_xbar.log"
grep -q "^PASS tb_xbar" "$build/tb_xbar.log"
