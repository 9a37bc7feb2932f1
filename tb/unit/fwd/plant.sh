#!/bin/sh
# ----------------------------------------------------------------------------
# plant.sh  Planted faults that the forwarder tests must catch
# ----------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD:-$root/build/fwd}/plant

# name#sed expression on eth_fwd.v#test that must fail
faults='
parity_check#s/end_good <= !copy_bad \&\& !frame_bad;/end_good <= !copy_bad;/#parity
parity_late#s/frame_bad <= read_bad || rx_parity_error;/frame_bad <= read_bad;/#late
lowest_entry#s/first     <= match \& ~match_below;/first     <= match;/#lookup
admission#s/admit\[q\]         <= free_seen\[q\] >= need\[10:0\];/admit[q]         <= 1'"'"'b1;/#full
port_bit#s/PORT\[0\], rx_head\[12:0\]/1'"'"'b0, rx_head[12:0]/#basic
older_first#s/else if (acquire_request == 2'"'"'b01)/else if (1'"'"'b0)/#hammer
settle_time#s/settle\[q\] <= 2'"'"'d3;/settle[q] <= 2'"'"'d1;/#hammer
write_back_room#s/ready_seen\[q\] \&\& ready_held\[q\];/ready_seen[q];/#flood
reset_ready#s/assign rx_ready = ready \&\& !rst;/assign rx_ready = ready;/#reset
'

status=0
printf '%s\n' "$faults" | {
  while IFS='#' read -r name expr test; do
    [ -n "$name" ] || continue
    rm -rf "$work/$name"
    mkdir -p "$work/$name/rtl"
    cp "$root/rtl/eth_fwd.v" "$work/$name/rtl/"
    sed -i "$expr" "$work/$name/rtl/eth_fwd.v"
    if cmp -s "$root/rtl/eth_fwd.v" "$work/$name/rtl/eth_fwd.v"; then
      echo "FAIL $name: fault did not apply"
      status=1
      continue
    fi
    # Only a failing check counts, never a build that broke
    if RTL="$work/$name/rtl" BUILD="$work/$name/sim" "$root/tb/unit/fwd/run.sh" "$test" \
         > "$work/$name.log" 2>&1; then
      echo "FAIL $name: $test passed with the fault"
      status=1
    elif ! grep -q "^ERROR" "$work/$name.log"; then
      echo "FAIL $name: $test did not run"
      status=1
    else
      echo "caught $name by $test: $(grep -m1 ERROR "$work/$name.log")"
    fi
  done
  exit $status
}
