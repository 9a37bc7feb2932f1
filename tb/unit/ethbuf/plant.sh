#!/bin/sh
# ----------------------------------------------------------------------------
# plant.sh  Planted faults that the frame buffer and 1588 tests must catch
# ----------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
src=${RTL:-$root/rtl}
work=${BUILD:-$root/build/ethbuf/plant}

# name#file#sed expression#test that must fail
faults='
write_parity#frame_buf.v#s/\^store_data\[7:0\], store_data}/~^store_data[7:0], store_data}/#random
flush_target#frame_buf.v#s/end_ptr <= commit_seen;/end_ptr <= end_ptr;/#inject_header
release_early#frame_buf.v#s/release_hold <= fetch_ptr;/release_hold <= fetch_ptr + 12'"'"'d16;/#full
header_order#frame_buf.v#s/write_base + {{DEPTH_LOG2-2{1'"'"'b0}}, ~header_left}/write_base + {{DEPTH_LOG2-2{1'"'"'b0}}, header_left}/#random
fcs_order#ptp_fix.v#s/fcs_phase ? crc\[7:0\] : 8'"'"'h00/fcs_phase ? crc[15:8] : 8'"'"'h00/#fix
field_carry#ptp_fix.v#s/field_old + {16'"'"'d0, residence}/{field_old[47:32], field_old[31:0] + residence}/#fix
event_type#ptp_parse.v#s/data\[3:0\] <= 4'"'"'d3/data[3:0] <= 4'"'"'d4/#fix
delta_crc#crc32_byte.v#s/32'"'"'hEDB88320/32'"'"'hEDB88321/#fix
'

printf '%s\n' "$faults" | while IFS='#' read -r name file expr test; do
  [ -n "$name" ] || continue
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r "$src" "$work/$name/rtl"
  sed -i "$expr" "$work/$name/rtl/$file"
  if cmp -s "$src/$file" "$work/$name/rtl/$file"; then
    echo "FAIL $name: fault did not apply"
    exit 1
  fi
  # Only a failing check counts, never a build that broke
  if RTL="$work/$name/rtl" BUILD="$work/$name/sim" "$root/tb/unit/ethbuf/run.sh" "$test" > "$work/$name.log" 2>&1; then
    echo "FAIL $name: $test passed with the fault"
    exit 1
  fi
  if ! grep -q "^FAIL $test" "$work/$name.log"; then
    echo "FAIL $name: $test did not run"
    exit 1
  fi
  echo "caught $name by $test: $(grep -m1 ERROR "$work/$name.log")"
done
