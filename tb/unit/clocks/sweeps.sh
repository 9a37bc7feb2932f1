#!/bin/sh
# ----------------------------------------------------------------------------
# sweeps.sh  Bring-up sweeps in Icarus
# ----------------------------------------------------------------------------
# Usage: sweeps.sh [test ...], tests tb_insertion_sweep, tb_insertion_jitter and
# tb_lock_depth. Icarus only, because the Verilator pad model drops pad
# changes that come sooner after the last one than the pad delay. OVERRIDE
# may name a folder whose files replace the sources of the same name.
# tb_lock_depth reads the netlist of make synth, or NETLIST.

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/clocks/sweeps
mkdir -p "$out"

. "$root/tb/unit/clocks/pick.sh"

files=
for file in "$root"/sim/prims/*.v "$root/rtl/bringup.v" "$root/rtl/fhs_clocks.v"; do
  files="$files $(pick "$file")"
done

# tb_insertion_jitter is the sweep at the middle of the window with 1.5 ns of pad
# jitter, under the 2 ns that the clock plan allows with the aperture
status=0
for test in ${*:-tb_insertion_sweep tb_insertion_jitter tb_lock_depth}; do
  if [ "$test" = tb_lock_depth ]; then
    netlist=${NETLIST:-${BUILD:-$root/build}/synth/fhs_top.json}
    if python3 "$root/tb/unit/clocks/tb_lock_depth.py" "$netlist"; then
      echo "PASS $test"
    else
      echo "FAIL $test"
      status=1
    fi
    continue
  fi

  case $test in
    tb_insertion_sweep)  bench=tb_insertion_sweep; args= ;;
    tb_insertion_jitter) bench=tb_insertion_sweep; args="+insertion=990 +jitter=1500" ;;
    *)              echo "sweeps.sh: unknown test $test" >&2; exit 2 ;;
  esac
  iverilog -g2012 -I "$root/tb/unit/clocks" -o "$out/$bench.vvp" "$(pick "$root/tb/unit/clocks/$bench.v")" $files
  vvp -n "$out/$bench.vvp" $args > "$out/$test.log" 2>&1 || true
  if grep -q "^PASS $bench" "$out/$test.log"; then
    echo "PASS $test: $(tail -n 3 "$out/$test.log" | head -n 1)"
  else
    grep "^FAIL" "$out/$test.log" | head -n 10
    echo "FAIL $test"
    status=1
  fi
done

exit $status
