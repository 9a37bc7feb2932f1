#!/bin/sh
# ----------------------------------------------------------------------------
# run_top.sh  Build tb_top on the stand-in slice and check its log
# ----------------------------------------------------------------------------
# Usage: run_top.sh [verilator|icarus]
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/phy
build=$root/build/tb-phy/top
simulator=${1:-verilator}
mkdir -p "$build"
export PYTHONPATH="$root/tests/model${PYTHONPATH:+:$PYTHONPATH}"

sources="$root/tb/tb_top.v $root/tb/link_partner.v $root/tb/link_sink.v $root/tb/spi_host.v $here/mock_top.v"
vectors=$build/mock_top.vec
python3 "$root/tb/stim2vec.py" "$root/tests/cases/unit/mock_top.stim" "$vectors"

# Build and run one variant, leaving its log in $build/$1.log
simulate() {
  variant=$1
  shift
  case $simulator in
    verilator)
      verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique \
        --timescale 1ps/1ps -I"$root/tb" -I"$root/rtl" --top-module tb_top "$@" \
        -Mdir "$build/obj_$variant" $sources > "$build/verilator_$variant.log" 2>&1 \
        || { tail -20 "$build/verilator_$variant.log"; exit 2; }
      "$build/obj_$variant/Vtb_top" +vec="$vectors" +log="$build/$variant.log" +no_auto_reads \
        > "$build/sim_$variant.txt"
      ;;
    icarus)
      iverilog -g2012 -I"$root/tb" -I"$root/rtl" -s tb_top "$@" -o "$build/$variant.vvp" $sources
      vvp -n "$build/$variant.vvp" +vec="$vectors" +log="$build/$variant.log" +no_auto_reads \
        > "$build/sim_$variant.txt"
      ;;
    *)
      echo "unknown simulator $simulator" >&2
      exit 2
      ;;
  esac
  grep '^tb_top: ' "$build/sim_$variant.txt" || { tail -5 "$build/sim_$variant.txt"; exit 2; }
}

simulate good
python3 "$here/check_top.py" "$root/tests/cases/unit/mock_top.stim" "$build/good.log"

# A receive FIFO whose fill does not grow for one frame must be reported
simulate miss -DMOCK_MISS
grep '^# fail rxcommit' "$build/miss.log" || { echo "FAIL missed crossing not reported"; exit 1; }
if python3 "$here/check_top.py" "$root/tests/cases/unit/mock_top.stim" "$build/miss.log" > "$build/check_miss.txt"; then
  echo "FAIL check passed the missed crossing"
  exit 1
fi
echo "PASS tb_top on the stand-in, $simulator"
