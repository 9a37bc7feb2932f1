#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh  Build and run the RGMII MAC unit tests
# ----------------------------------------------------------------------------
# Usage: run.sh [TEST...]. A test named bad_data or bad_stamp feeds the
# testbench a wrong input and passes only if the check meant for it fails.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/mac/sim}
tests=${*:-"rx_gap rx_stall rx_errors rx_full rx_reset rx_inject rx_delay tx_gap tx_full tx_reset tx_reset_start tx_reset_preamble tx_short tx_inject loop bad_data bad_stamp"}
sources="rtl/rgmii_rx.v rtl/rgmii_tx.v rtl/frame_buf.v rtl/ptp_parse.v rtl/ptp_fix.v rtl/crc32_byte.v rtl/event_cross.v
  sim/prims/DELAYF.v sim/prims/DELAYG.v sim/prims/IDDRX1F.v sim/prims/ODDRX1F.v"
mkdir -p "$build"

files=""
for file in $sources; do
  [ -f "$root/$file" ] || { echo "run.sh: $file missing" >&2; exit 2; }
  files="$files $root/$file"
done

verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique \
  +1364-2005ext+v --timescale 1ps/1ps -j 2 -I"$root/rtl" --top-module mac_tb -Mdir "$build" \
  "$root/tb/unit/mac/mac_tb.sv" $files > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }

status=0
for test in $tests; do
  case $test in
    bad_*) args="+test=rx_gap +bad=${test#bad_}" ;;
    *)     args="+test=$test" ;;
  esac
  "$build/Vmac_tb" $args +verilator+seed+1 > "$build.$test.log" 2>&1 || true
  if grep -q "^PASS mac_tb" "$build.$test.log"; then
    result=pass
  else
    result=fail
  fi
  case $test in
    bad_data)  expect="receive frame [0-9]* differs" ;;
    bad_stamp) expect="stamp error" ;;
  esac
  case $test in
    bad_*)
      if [ $result = fail ] && grep -q "^FAIL mac_tb" "$build.$test.log" &&
         grep -q "^ERROR.*$expect" "$build.$test.log"; then
        echo "PASS $test: the testbench failed the bad input"
        grep -m 3 "^ERROR" "$build.$test.log"
      else
        echo "FAIL $test: the testbench passed a bad input"
        status=1
      fi ;;
    *)
      grep -v "^- " "$build.$test.log" | tail -n 12
      [ $result = pass ] || status=1 ;;
  esac
done

# ---- Nibble pairing ----------------------------------------------------------

# Run with no TEST named. The testbench brings its own IDDRX1F. The receiver
# must read every frame in both pairings, also with RXC starting only after
# the core reset, and with the late pairing shut off it must miss the frames
# sent in that pairing.
if [ -z "$*" ]; then
  pairing=$build-pairing
  mkdir -p "$pairing"
  verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique \
    +1364-2005ext+v --timescale 1ps/1ps -j 2 -I"$root/rtl" --top-module pairing_tb -Mdir "$pairing" \
    "$root/tb/unit/mac/pairing_tb.sv" $(echo "$files" | tr ' ' '\n' | grep -v '/IDDRX1F\.v$') \
    > "$pairing.log" 2>&1 || { cat "$pairing.log"; exit 1; }
  for test in early late early_only rxc_late rxc_late_late; do
    case $test in
      early)         args="" ;;
      late)          args="+late" ;;
      early_only)    args="+late +early_only" ;;
      rxc_late)      args="+rxc_late" ;;
      rxc_late_late) args="+rxc_late +late" ;;
    esac
    "$pairing/Vpairing_tb" $args > "$pairing.$test.log" 2>&1 || true
    if [ $test = early_only ]; then
      if grep -q "^FAIL pairing_tb" "$pairing.$test.log" && grep -q "good frames read" "$pairing.$test.log"; then
        echo "PASS pairing $test: the late frames were missed without the late pairing"
      else
        echo "FAIL pairing $test: frames in the late pairing were read with it shut off"
        status=1
      fi
    else
      grep -v "^- " "$pairing.$test.log" | tail -n 2
      grep -q "^PASS pairing_tb" "$pairing.$test.log" || status=1
    fi
  done

  # Receive reset released around a frame's first byte, in both pairings; with
  # the late pairing shut off the late sweep must fail
  edge=$build-edge
  mkdir -p "$edge"
  verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique \
    +1364-2005ext+v --timescale 1ps/1ps -j 2 -I"$root/rtl" -I"$root/tb/unit/mac" --top-module reset_edge_tb -Mdir "$edge" \
    "$root/tb/unit/mac/reset_edge_tb.sv" "$root/tb/unit/mac/pairing_tb.sv" \
    $(echo "$files" | tr ' ' '\n' | grep -v '/IDDRX1F\.v$') > "$edge.log" 2>&1 || { cat "$edge.log"; exit 1; }
  for test in edge_early edge_late edge_early_only; do
    case $test in
      edge_early)      args="" ;;
      edge_late)       args="+late" ;;
      edge_early_only) args="+late +early_only" ;;
    esac
    "$edge/Vreset_edge_tb" $args > "$edge.$test.log" 2>&1 || true
    if grep -q "^PASS reset_edge_tb" "$edge.$test.log"; then result=pass; else result=fail; fi
    if [ $test = edge_early_only ]; then
      if [ $result = fail ]; then
        echo "PASS $test: the sweep failed without the late pairing"
      else
        echo "FAIL $test: the sweep passed without the late pairing"
        status=1
      fi
    else
      echo "$(echo $result | tr a-z A-Z) $test"
      [ $result = pass ] || status=1
    fi
  done

  # Receive reset release around a core reset
  BUILD=$(dirname "$build") sh "$root/tb/unit/mac/core_release.sh" || status=1
fi

exit $status
