#!/bin/sh
# ----------------------------------------------------------------------------
# core_release.sh  Receive reset release cases in Icarus and Verilator
# ----------------------------------------------------------------------------
# Usage: core_release.sh [CASE...], cases release, release_route, stop, rxc_late
# and rxc_late_route.
# RGMII_RX may name another rgmii_rx.v to run in place of rtl/rgmii_rx.v.

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build}/mac/core_release
mkdir -p "$build"

receiver=${RGMII_RX:-$root/rtl/rgmii_rx.v}
files="$receiver"
for file in rtl/frame_buf.v rtl/ptp_parse.v rtl/crc32_byte.v rtl/event_cross.v sim/prims/DELAYF.v sim/prims/IDDRX1F.v; do
  [ -f "$root/$file" ] || { echo "core_release.sh: $file missing" >&2; exit 2; }
  files="$files $root/$file"
done
[ -f "$receiver" ] || { echo "core_release.sh: $receiver missing" >&2; exit 2; }

# ---- Builds -------------------------------------------------------------------

iverilog -g2012 -I "$root/tb/unit/mac" -o "$build/core_release.vvp" "$root/tb/unit/mac/core_release_tb.sv" $files \
  > "$build/core_release.icarus.build.log" 2>&1 \
  || { cat "$build/core_release.icarus.build.log"; echo "FAIL core_release icarus build"; exit 1; }

verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique \
  +1364-2005ext+v --timescale 1ps/1ps -j 2 -I"$root/rtl" -I"$root/tb/unit/mac" --top-module core_release_tb \
  -Mdir "$build/core_release.obj" "$root/tb/unit/mac/core_release_tb.sv" $files \
  > "$build/core_release.verilator.build.log" 2>&1 \
  || { tail -20 "$build/core_release.verilator.build.log"; echo "FAIL core_release verilator build"; exit 1; }

# ---- Cases --------------------------------------------------------------------

# release: no routed delay. release_route: the FIFO reset request reaches
# its synchronizer 3 ns after the receive request, and RXC rises 1 ns after
# core_clk, so the FIFO write side leaves reset one RXC cycle later. stop:
# core_clk stops for 2 us inside a core reset, as at a PLL lock loss.
# rxc_late: RXC starts 200 ns or 1 us after a core reset. rxc_late_route:
# the same with fifo_rst 15 ns late at its core_clk flops, inside their
# bound of one core_clk period, and the request 3 ns late as above.
status=0
for case in ${*:-release release_route stop rxc_late rxc_late_route}; do
  case $case in
    release)        args="+rxc_phase=5000" ;;
    release_route)  args="+rxc_phase=5000 +fifo_route=3000" ;;
    stop)           args="+stop" ;;
    rxc_late)       args="+rxc_late" ;;
    rxc_late_route) args="+rxc_late +fifo_route=3000 +seen_route=15000" ;;
    *)              echo "core_release.sh: unknown case $case" >&2; exit 2 ;;
  esac
  for simulator in icarus verilator; do
    log="$build/$case.$simulator.log"
    if [ $simulator = icarus ]; then
      vvp -n "$build/core_release.vvp" $args > "$log" 2>&1 || true
    else
      "$build/core_release.obj/Vcore_release_tb" $args > "$log" 2>&1 || true
    fi
    if grep -q "^PASS core_release_tb" "$log"; then
      echo "PASS $case $simulator: $(grep trials "$log")"
    else
      echo "FAIL $case $simulator: $(grep trials "$log" || echo no result)"
      grep -m 4 "^ERROR" "$log" || true
      status=1
    fi
  done
done

exit $status
