#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh  Build and check the PHY, partner and sink models
# ----------------------------------------------------------------------------
# Usage: run.sh [verilator|icarus]
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/phy
build=$root/build/tb-phy
simulator=${1:-verilator}
mkdir -p "$build"
export PYTHONPATH="$root/tests/model${PYTHONPATH:+:$PYTHONPATH}"

sources="$here/tb_phy.v $root/tb/link_partner.v $root/tb/link_sink.v"
vectors=$build/phy_unit.vec
log=$build/phy_unit_$simulator.log

python3 "$root/tb/stim2vec.py" "$root/tests/cases/unit/phy_unit.stim" "$vectors"

# The partner drives clean edges here, so fragment times match to the ps
case $simulator in
  verilator)
    verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique \
      --timescale 1ps/1ps -I"$root/tb" -I"$root/rtl" --top-module tb_phy \
      -Mdir "$build/obj" $sources > "$build/verilator.log" 2>&1 \
      || { tail -20 "$build/verilator.log"; exit 2; }
    "$build/obj/Vtb_phy" +vec="$vectors" +log="$log" +edge_window_ps=0 > "$build/sim_$simulator.txt"
    ;;
  icarus)
    iverilog -g2012 -I"$root/tb" -I"$root/rtl" -s tb_phy -o "$build/tb_phy.vvp" $sources
    vvp -n "$build/tb_phy.vvp" +vec="$vectors" +log="$log" +edge_window_ps=0 > "$build/sim_$simulator.txt"
    ;;
  *)
    echo "unknown simulator $simulator" >&2
    exit 2
    ;;
esac
grep '^tb_phy: end' "$build/sim_$simulator.txt" || { tail -5 "$build/sim_$simulator.txt"; exit 2; }

python3 "$here/check.py" "$root/tests/cases/unit/phy_unit.stim" "$log"

# The check must refuse a log with one captured byte changed and one
# fragment record dropped
bad=$build/phy_unit_bad.log
awk '/^ethtx 0 / && !done { sub(/d5 64 -1 ../, "d5 64 -1 ff"); done = 1 } { print }' "$log" \
  | awk '/^cftx / && !dropped { dropped = 1; next } { print }' > "$bad"
if python3 "$here/check.py" "$root/tests/cases/unit/phy_unit.stim" "$bad" > "$build/check_bad.txt"; then
  echo "FAIL check passed a bad log"
  exit 1
fi
grep -c '^FAIL' "$build/check_bad.txt" | sed 's/^/bad log refused with /; s/$/ failures/'
echo "PASS tb_phy $simulator"
