#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh  Build and run the router unit testbenches
# ----------------------------------------------------------------------------
# Usage: tb/unit/router/run.sh [build folder [run ...]], runs tb_secded,
# tb_router, tb_router_resets, tb_router_bank and ram_valid by default. RTL
# may name another RTL folder. Exits non-zero unless every testbench prints its PASS line and
# ram_valid fails.
#
# ram_valid is tb_router_resets on a planted router.v whose tap valid bit is
# read from the beat RAM, which still holds beats from before a reset. It
# passes only when the testbench fails on the event counts.

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/router/sim}
[ $# -gt 0 ] && shift
rtl=${RTL:-$root/rtl}
mkdir -p "$build/ram_valid.rtl"
status=0

sed 's/wire       tap_valid  = valid_pipe\[DELAY-1\];/wire       tap_valid  = tap[13];/' \
  "$rtl/router.v" > "$build/ram_valid.rtl/router.v"
if cmp -s "$rtl/router.v" "$build/ram_valid.rtl/router.v"; then
  echo "FAIL ram_valid: the planted change did not apply to router.v"
  status=1
fi

for run in ${*:-tb_secded tb_router tb_router_resets tb_router_bank ram_valid}; do
  bench=$run
  router=$rtl/router.v
  if [ "$run" = ram_valid ]; then
    bench=tb_router_resets
    router=$build/ram_valid.rtl/router.v
  fi

  source=$root/tb/unit/router/$bench.v
  [ -f "$source" ] || source=$root/tb/unit/router/$bench.sv

  rm -rf "$build/$run"
  if ! verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique \
       --timescale 1ps/1ps -j 2 -I"$rtl" --top-module "$bench" -Mdir "$build/$run" \
       "$rtl/secded.v" "$router" "$rtl/xbar.v" \
       "$root/tb/unit/router/router_slice.v" "$source" \
       > "$build/$run.build.log" 2>&1; then
    echo "FAIL $run: build, see $build/$run.build.log"
    status=1
    continue
  fi
  "$build/$run/V$bench" > "$build/$run.log" 2>&1
  grep -E "ERROR|PASS|FAIL|errors|seed|frames|valid low" "$build/$run.log"

  if [ "$run" = ram_valid ]; then
    if grep -q "^FAIL .* event [0-9] seen" "$build/$run.log" && grep -q "^FAIL tb_router_resets" "$build/$run.log"; then
      echo "ram_valid: tb_router_resets failed on the planted router, as it must"
    else
      echo "FAIL ram_valid: tb_router_resets did not fail on the planted router"
      status=1
    fi
  else
    grep -q "^PASS $bench" "$build/$run.log" || status=1
  fi
done

exit $status
