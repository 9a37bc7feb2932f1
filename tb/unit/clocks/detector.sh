#!/bin/sh
# ----------------------------------------------------------------------------
# detector.sh  Phase detector cases in Icarus
# ----------------------------------------------------------------------------
# Usage: detector.sh [case ...]. Icarus only, because the Verilator pad model
# drops pad changes that come sooner after the last one than the pad delay,
# except the retry sweep, which runs through run.sh in both simulators to
# show what those drops cost the measurement. OVERRIDE may name a folder whose files replace the sources of the same
# name. Every case runs, and the script fails at its end if one failed.

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/clocks/detector
mkdir -p "$out"

. "$root/tb/unit/clocks/pick.sh"

# Case table: name, bench, sources (the detector alone, the clock block or
# run.sh), plusargs
cases() {
  cat <<EOF
detector_clean      tb_detector_stats  detector  +cases=3072 +seed=1
detector_one_break  tb_detector_stats  detector  +cases=3072 +seed=2 +breaks=1
detector_run_ends   tb_detector_stats  detector  +cases=256 +seed=4 +late_breaks=1
detector_status_k   tb_detector_stats  detector  +cases=1024 +seed=5 +status_strict=1
detector_lost_edges tb_detector_stats  detector  +cases=512 +seed=6 +lost_percent=40
sides_middle        tb_detector_sides     clocks    +insertion=300 +jitter=400
sides_upper_end     tb_detector_sides     clocks    +insertion=10 +jitter=1500
sides_lower_end     tb_detector_sides     clocks    +insertion=1890 +jitter=1500
retry_sweep         tb_bringup_retry  runsh
EOF
}

status=0
names=${*:-$(cases | awk '{print $1}')}
for name in $names; do
  line=$(cases | awk -v name="$name" '$1 == name')
  if [ -z "$line" ]; then
    echo "detector.sh: unknown case $name" >&2
    exit 2
  fi
  bench=$(echo "$line" | awk '{print $2}')
  sources=$(echo "$line" | awk '{print $3}')
  args=$(echo "$line" | awk '{$1 = $2 = $3 = ""; print}')

  if [ "$sources" = runsh ]; then
    if sh "$root/tb/unit/clocks/run.sh" "$bench" > "$out/$name.log" 2>&1; then
      echo "PASS $name"
    else
      grep -v "^FAIL at\|^retry:\|^- " "$out/$name.log" | tail -n 8
      echo "FAIL $name"
      status=1
    fi
    continue
  fi

  if [ "$sources" = detector ]; then
    files=$(pick "$root/rtl/bringup.v")
  else
    files=
    for file in "$root"/sim/prims/*.v "$root/rtl/bringup.v" "$root/rtl/fhs_clocks.v"; do
      files="$files $(pick "$file")"
    done
  fi

  if ! iverilog -g2012 -I "$root/tb/unit/clocks" -o "$out/$bench.vvp" \
       "$(pick "$root/tb/unit/clocks/$bench.v")" $files > "$out/$name.build.log" 2>&1; then
    tail -n 20 "$out/$name.build.log"
    echo "FAIL $name, build"
    status=1
    continue
  fi
  vvp -n "$out/$bench.vvp" $args > "$out/$name.log" 2>&1 || true
  if grep -q "^PASS $bench" "$out/$name.log"; then
    echo "PASS $name: $(grep -v '^PASS\|finish called' "$out/$name.log" | tail -n 2 | tr '\n' ' ')"
  else
    grep "^FAIL at" "$out/$name.log" | head -n 5
    grep -v "^FAIL at\|finish called" "$out/$name.log" | tail -n 3
    echo "FAIL $name"
    status=1
  fi
done

exit $status
