#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh  Link receiver unit tests, Verilator or Icarus
# ----------------------------------------------------------------------------
# Usage: tb/unit/link_rx/run.sh [verilator|icarus]
# Icarus is slower but keeps the X that the partner drives around each edge.

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/link_rx}
mkdir -p "$build"
cd "$root" || exit 1

rtl="rtl/link_rx.v rtl/link_rx_gear.v rtl/dec8b10b.v rtl/crc32_byte.v"
prims="sim/prims/DELAYF.v sim/prims/IDDRX2F.v sim/prims/ECLKSYNCB.v sim/prims/CLKDIVF.v"
tests=tb/unit/link_rx

check() {
  if ! grep -q "^PASS $2" "$1"; then
    echo "FAIL $2, see $1"
    exit 1
  fi
  echo "PASS $2"
}

# Decoder and CRC, every code group
iverilog -g2012 -I $tests -o "$build/line_code.vvp" $tests/tb_line_code.v rtl/dec8b10b.v rtl/crc32_byte.v || exit 1
vvp -n "$build/line_code.vvp" > "$build/line_code.log" 2>&1
check "$build/line_code.log" "line code"

# Receiver with link partners
case "${1:-verilator}" in
  verilator)
    TMPDIR=/tmp verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique \
      --timescale 1ps/1ps -I$tests -Irtl --top-module tb_link_rx -Mdir "$build/verilator" -j 2 \
      $tests/tb_link_rx.v $rtl $prims > "$build/verilator_build.log" 2>&1 || exit 1
    "$build/verilator/Vtb_link_rx" > "$build/link_rx.log" 2>&1
    ;;
  icarus)
    echo '`timescale 1ps/1ps' > "$build/timescale.v"
    iverilog -g2012 -I $tests -Irtl -o "$build/link_rx.vvp" "$build/timescale.v" \
      $tests/tb_link_rx.v $rtl $prims || exit 1
    vvp -n "$build/link_rx.vvp" > "$build/link_rx.log" 2>&1
    ;;
  *)
    echo "unknown simulator $1"
    exit 1
    ;;
esac
check "$build/link_rx.log" "link_rx"
