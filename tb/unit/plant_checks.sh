#!/bin/sh
# ----------------------------------------------------------------------------
# plant_checks.sh  Planted violations that the simulation checks must stop
# ----------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${PLANT:-$root/build/plant_checks}
jobs=${PLANT_JOBS:-2}

# name#unit#file#sed expression#message the check must print
faults='
take_active#out_port#out_sched.v#s/take    = slot_strobe \&\& action == SEND_START;/take    = slot_strobe \&\& (action == SEND_START || action == SEND_HEADER);/#delay_reader: frame taken while one is active
pop_idle#out_port#out_sched.v#s/state == BODY \&\& position\[2:0\] == 3'"'"'d7;/(state == FRAG || position[2:0] == 3'"'"'d7);/#delay_reader: word popped with no active frame
read_written#out_port#out_port.v#/\.read_word/,/\.commit_ptr/s/(commit_ptr),/(fill_words + release_ptr),/#in the cycle that writes it
record_fields#out_port#delay_reader.v#s/^        record_valid <= 1'"'"'b0;/        record_valid <= record_valid;/#end-record fields changed
release_replaced#out_port#delay_reader.v#s/^        cur_valid     <= 1'"'"'b1;/        cur_valid     <= 1'"'"'b1;\n        next_release  <= 32'"'"'d0;/#held release time replaced
first_twice#link_rx#link_rx.v#s/^      seen <= 1'"'"'b1;/      seen <= 1'"'"'b0;/#first symbol marked in stages 1 and 2
stamp_late#link_rx#link_rx.v#s/index == at(5)) stamp\[7:0\]/index == length[11:0] - 12'"'"'d3) stamp[7:0]/#after its stamp changed
sop_and_eop#router#router.v#s/lane_eop    <= tap_valid \&\& tap_pass \&\& tap_eop;/lane_eop    <= tap_valid \&\& tap_pass \&\& (tap_eop || tap_sop);/#beat marked as both sop and eop
bank_in_frame#router#router.v#s/^    if (tap_start || !passing)$/    if (1'"'"'b1)/#bank changed inside a frame
close_overlap#out_port#delay_writer.v#s/^      reporting    <= closing;/      reporting    <= closing || reporting;/#header write while the last frame closes
'

# Unit tests that reach each check, run from a copy of the tree
unit_tests() {
  case $1 in
    out_port) echo "fixed linkcomp catchup cfgaps" ;;
    *)        echo "" ;;
  esac
}

plant() {
  name=$1 unit=$2 file=$3 expr=$4 message=$5
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy/tb/unit"
  cp -r "$root/rtl" "$root/sim" "$copy/"
  cp -r "$root/tb/unit/$unit" "$copy/tb/unit/"
  sed -i "$expr" "$copy/rtl/$file"
  if cmp -s "$root/rtl/$file" "$copy/rtl/$file"; then
    echo "FAIL $name: fault did not apply"
    return 1
  fi

  # Only the check's own message counts, never a build that broke
  # shellcheck disable=SC2046
  if BUILD="$copy/sim" sh "$copy/tb/unit/$unit/run.sh" $(unit_tests "$unit") > "$work/$name.log" 2>&1; then
    echo "FAIL $name: the $unit tests passed with the fault"
    return 1
  fi
  found=$(find "$copy" "$work/$name.log" -name '*.log' -exec grep -h -m1 -F "$message" {} + | head -1)
  if [ -z "$found" ]; then
    echo "FAIL $name: no '$message' from the $unit tests, see $work/$name.log"
    return 1
  fi
  echo "caught $name: $found"
}

mkdir -p "$work"
: > "$work/results"
printf '%s\n' "$faults" | grep '#' > "$work/faults"

count=0
while IFS='#' read -r name unit file expr message; do
  count=$((count + 1))
  ( plant "$name" "$unit" "$file" "$expr" "$message" >> "$work/results" ) &
  if [ $((count % jobs)) = 0 ]; then
    wait
  fi
done < "$work/faults"
wait

cat "$work/results"
caught=$(grep -c '^caught ' "$work/results")
echo "$caught of $count planted faults caught"
[ "$caught" = "$count" ] && ! grep -q '^FAIL ' "$work/results"
