#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh  Build and run the Ethernet forwarder unit tests
# ----------------------------------------------------------------------------
# Usage: tb/unit/fwd/run.sh [TEST...]. RTL names another RTL folder, BUILD
# another build folder and SEED the random seed.

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL:-$root/rtl}
build=${BUILD:-$root/build/fwd/sim}
seed=${SEED:-1}
tests=${*:-"basic lookup flood hammer full stall parity late address rate reset xcheck"}
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique \
  --timescale 1ps/1ps -j 2 -I"$rtl" --top-module fwd_tb -Mdir "$build/obj" \
  "$root/tb/unit/fwd/fwd_tb.sv" "$rtl/eth_fwd.v" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; echo "FAIL build"; exit 1; }

# Four-state run in Icarus
iverilog -g2012 -I"$rtl" -o "$build/xcheck.vvp" "$root/tb/unit/fwd/fwd_xcheck.v" \
  "$rtl/eth_fwd.v" > "$build/xcheck.build.log" 2>&1 ||
  { cat "$build/xcheck.build.log"; echo "FAIL xcheck build"; exit 1; }

status=0
for test in $tests; do
  if [ "$test" = xcheck ]; then
    vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1 && grep "^PASS xcheck" "$build/xcheck.log" ||
      { cat "$build/xcheck.log"; echo "FAIL xcheck"; status=1; }
    continue
  fi
  if "$build/obj/Vfwd_tb" +test="$test" +seed="$seed" > "$build/$test.log" 2>&1 &&
     grep -q "^PASS $test" "$build/$test.log"; then
    grep -v "^- " "$build/$test.log"
  else
    grep -v "^- " "$build/$test.log" | tail -n 25
    echo "FAIL $test"
    status=1
  fi
done
exit $status
