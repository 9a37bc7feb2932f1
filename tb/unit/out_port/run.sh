#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh  Build and run the out_port unit tests
# ----------------------------------------------------------------------------
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/out_port/sim}
tests=${*:-"fixed linkcomp bounds full overfull sec ded ded_late trunc underrun catchup frag reset
  cfload90 cfgaps cfptp cfbad cfflush cffull cfreset xcheck
  bank_latency bank_mode bank_enable back_to_back mode1_unloaded lost_start"}
bank_tests="bank_latency bank_mode bank_enable back_to_back mode1_unloaded lost_start"
sources="out_port.v delay_writer.v delay_reader.v out_sched.v crc_adjust.v secded.v crc32_byte.v
  ctl_queue.v frame_buf.v ptp_fix.v"
mkdir -p "$(dirname "$build")"

verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique \
  --timescale 1ps/1ps -j 2 -I"$root/rtl" --top-module out_port_tb -Mdir "$build" \
  "$root/tb/unit/out_port/out_port_tb.sv" \
  $(for file in $sources; do echo "$root/rtl/$file"; done) > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }

# Banked settings across a swap, built when one of its tests is asked for
for test in $tests; do
  case " $bank_tests " in *" $test "*) bank_build=1 ;; esac
done
if [ -n "${bank_build:-}" ]; then
  verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique \
    --timescale 1ps/1ps -j 2 -I"$root/rtl" --top-module out_port_bank_tb -Mdir "$build.bank" \
    "$root/tb/unit/out_port/out_port_bank_tb.sv" \
    $(for file in $sources; do echo "$root/rtl/$file"; done) > "$build.bank.log" 2>&1 || { cat "$build.bank.log"; exit 1; }
fi

# Four-state run in Icarus
iverilog -g2012 -I"$root/rtl" -o "$build.xcheck.vvp" "$root/tb/unit/out_port/out_port_xcheck.v" \
  $(for file in $sources; do echo "$root/rtl/$file"; done)

status=0
for test in $tests; do
  if [ "$test" = xcheck ]; then
    vvp -n "$build.xcheck.vvp" > "$build.xcheck.log" 2>&1 && grep PASS "$build.xcheck.log" ||
      { cat "$build.xcheck.log"; status=1; }
    continue
  fi
  binary=$build/Vout_port_tb
  case " $bank_tests " in *" $test "*) binary=$build.bank/Vout_port_bank_tb ;; esac
  if "$binary" +test="$test" > "$build.$test.log" 2>&1; then
    grep -v "^- " "$build.$test.log"
  else
    tail -n 25 "$build.$test.log"
    status=1
  fi
done
exit $status
