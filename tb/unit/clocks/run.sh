#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh  Clocking unit tests in Icarus and Verilator
# ----------------------------------------------------------------------------
# Usage: run.sh [test ...], tests tb_prims tb_bringup tb_bringup_review
# tb_timebase and tb_bringup_retry.
# OVERRIDE may name a folder whose files replace the sources of the same
# name, which is how a broken model or block is shown to fail.
# tb_jitter_rate runs only when named, with the plusargs in JITTER_ARGS.

set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/clocks/unit
mkdir -p "$OUT"

. "$ROOT/tb/unit/clocks/pick.sh"

sources() {
  for file in "$ROOT"/sim/prims/*.v; do pick "$file"; done
  case $1 in
    tb_bringup|tb_bringup_review|tb_bringup_retry|tb_jitter_rate) pick "$ROOT/rtl/bringup.v"; pick "$ROOT/rtl/fhs_clocks.v" ;;
    tb_timebase) pick "$ROOT/rtl/timebase.v" ;;
  esac
}

# A failing test does not stop the others, and the run fails at its end
status=0
for test in ${*:-tb_prims tb_bringup tb_bringup_review tb_timebase tb_bringup_retry}; do
  result=PASS
  bench=$(pick "$ROOT/tb/unit/clocks/$test.v")
  files=$(sources "$test")

  iverilog -g2012 -I "$ROOT/tb/unit/clocks" -o "$OUT/$test.vvp" "$bench" $files

  # The Verilator pad model drops pad changes closer together than the pad
  # delay, so the jitter statistics are taken in Icarus alone
  if [ "$test" = tb_jitter_rate ]; then
    vvp -n "$OUT/$test.vvp" $JITTER_ARGS > "$OUT/$test.icarus.log"
    grep -v "^\(left\|right\) side" "$OUT/$test.icarus.log"
    if grep -q "^PASS $test" "$OUT/$test.icarus.log"; then echo "PASS $test, Icarus only"
    else echo "FAIL $test icarus"; status=1; fi
    continue
  fi

  vvp -n "$OUT/$test.vvp" > "$OUT/$test.icarus.log"
  grep -q "^PASS $test" "$OUT/$test.icarus.log" \
    || { grep FAIL "$OUT/$test.icarus.log" | head -20; echo "FAIL $test icarus"; result=FAIL; }

  # The retry sweep takes about two minutes in either simulator
  settings=
  [ "$test" = tb_bringup_retry ] && settings=-GSTEP_PS=2

  verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique $settings \
    --timescale 1ps/1ps -I"$ROOT/tb/unit/clocks" --top-module "$test" -Mdir "$OUT/$test.obj" -j 2 \
    "$bench" $files > "$OUT/$test.build.log" 2>&1 \
    || { tail -20 "$OUT/$test.build.log"; echo "FAIL $test verilator build"; exit 1; }
  "$OUT/$test.obj/V$test" > "$OUT/$test.verilator.log"
  grep -q "^PASS $test" "$OUT/$test.verilator.log" \
    || { grep FAIL "$OUT/$test.verilator.log" | head -20; echo "FAIL $test verilator"; result=FAIL; }

  if [ $result = PASS ]; then echo "PASS $test"; else status=1; fi
done

exit $status
