#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh  Build and run the frame buffer and 1588 unit tests
# ----------------------------------------------------------------------------
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/ethbuf
rtl=${RTL:-$root/rtl}
build=${BUILD:-$root/build/ethbuf/sim}
tests=${*:-"random stream full inject_single inject_header reset fix fix_gaps"}
mkdir -p "$build"

# ---- Builds ----------------------------------------------------------------

build() {
  name=$1 top=$2 parameters=$3
  shift 3
  verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique \
    --timescale 1ps/1fs -j 2 -I"$rtl" --top-module "$top" $parameters -Mdir "$build/$name" \
    "$@" > "$build/$name.log" 2>&1 || { cat "$build/$name.log"; exit 1; }
}

build sync10  frame_buf_tb "-GASYNC=0 -GDEPTH_LOG2=10" "$here/frame_buf_tb.sv" "$rtl/frame_buf.v"
build async11 frame_buf_tb "-GASYNC=1 -GDEPTH_LOG2=11" "$here/frame_buf_tb.sv" "$rtl/frame_buf.v"
build ptp     ptp_fix_tb   "" "$here/ptp_fix_tb.sv" "$rtl/ptp_fix.v" "$rtl/ptp_parse.v" "$rtl/crc32_byte.v"

# ---- Runs ------------------------------------------------------------------

# build test plusargs. Periods in ps, receive clocks 100 ppm off nominal.
runs='
sync10  random        +seed=1
sync10  random        +seed=2
sync10  stream        +seed=3
sync10  full          +seed=4
sync10  inject_single +seed=5
sync10  inject_header +seed=6
sync10  reset         +seed=7
async11 random        +seed=11 +wr_ps=8000  +rd_ps=16000 +wr_ppm=100
async11 random        +seed=12 +wr_ps=8000  +rd_ps=16000 +wr_ppm=-100
async11 random        +seed=13 +wr_ps=8000  +rd_ps=8000  +wr_ppm=100
async11 random        +seed=14 +wr_ps=8000  +rd_ps=8000  +wr_ppm=-100 +rd_ppm=100
async11 random        +seed=15 +wr_ps=16000 +rd_ps=8000
async11 stream        +seed=16 +wr_ps=8000  +rd_ps=16000 +wr_ppm=100
async11 stream        +seed=17 +wr_ps=8000  +rd_ps=8000  +wr_ppm=-100
async11 full          +seed=18 +wr_ps=8000  +rd_ps=16000 +wr_ppm=100
async11 full          +seed=19 +wr_ps=16000 +rd_ps=8000
async11 inject_single +seed=20 +wr_ps=8000  +rd_ps=16000 +wr_ppm=100
async11 inject_header +seed=21 +wr_ps=8000  +rd_ps=16000 +wr_ppm=-100
async11 inject_header +seed=22 +wr_ps=8000  +rd_ps=8000  +wr_ppm=100
async11 reset         +seed=23 +wr_ps=8000  +rd_ps=16000 +wr_ppm=100
async11 reset         +seed=24 +wr_ps=16000 +rd_ps=8000
ptp     fix           +seed=31
ptp     fix_gaps      +seed=32
'

status=0
count=0
printf '%s\n' "$runs" | {
  while read -r name test plusargs; do
    [ -n "$name" ] || continue
    echo " $tests " | grep -q " $test " || continue
    count=$((count + 1))
    top=frame_buf_tb
    [ "$name" = ptp ] && top=ptp_fix_tb
    log=$build/$name.$test.$count.log
    if "$build/$name/V$top" +test="$test" $plusargs > "$log" 2>&1; then
      grep -v "^- " "$log"
    else
      tail -n 25 "$log"
      echo "FAIL $test ($name $plusargs)"
      status=1
    fi
  done
  exit $status
}
