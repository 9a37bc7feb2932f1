#!/bin/sh
# ----------------------------------------------------------------------------
# plant.sh  Planted faults that the unit tests must catch
# ----------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${PLANT:-$root/build/out_port/plant}

# name#file#sed expression#test that must fail
faults='
egress_crc#out_sched.v#s/? word_shift\[7:0\] ^ adjust_shift\[7:0\]/? word_shift[7:0]/#fixed
release_crc#delay_writer.v#s/crc_byte ? beat_data ^ adjust_shift\[7:0\] : beat_data/beat_data/#fixed
slot_late#out_sched.v#s/frame_due  = next_valid \&\& !start_gap\[31\]/frame_due  = next_valid \&\& !start_gap[31] \&\& start_gap != 0/#linkcomp
fragment_rule#out_sched.v#s/(!next_valid || room_start)/1'"'"'b1/#frag
end_record#delay_reader.v#s/wire record_for_cur  = record_valid/wire record_for_cur  = 1'"'"'b0 \&\& record_valid/#trunc
room_check#delay_writer.v#s/wire        room       = room_sum\[13:11\] == 3'"'"'d0 ||/wire        room       = 1'"'"'b1 ||/#overfull
late_bound#delay_writer.v#s/!above(span_check, LAT_MIN - 32'"'"'d1)/!above(span_check, LAT_MIN)/#bounds
header_flush#delay_reader.v#s/flushing    <= 1'"'"'b1;/flushing    <= 1'"'"'b0;/#ded
header_inject#out_port.v#s/(!inj_header || wr_header)/1'"'"'b1/#ded_late
first_cycle#out_port.v#s/  wire       beat_valid  = lane\[34\];/  reg rst_q; always @(posedge core_clk) rst_q <= core_rst;\n  wire       beat_valid  = lane[34] \&\& !rst_q;/#reset
fragment_bytes#out_sched.v#s/frag_room <= !next_valid || room_start;/frag_room <= 1'"'"'b1;/#cfgaps
fragment_ample#out_sched.v#s/frag_count != FRAGMENT_MAX/frag_count != FRAGMENT_MAX - 6'"'"'d1/#cfgaps
fragment_start#out_sched.v#s/start_gap\[6:0\] <= 7'"'"'h30/start_gap[6:0] <= 7'"'"'h44/#cfgaps
queue_residence#ctl_queue.v#s/residence <= slot_time - rd_head\[47:16\];/residence <= rd_head[47:16] - slot_time;/#cfptp
queue_bad_end#out_sched.v#s/frag_bad   <= cf_bad;/frag_bad   <= 1'"'"'b0;/#cfbad
queue_byte_order#ctl_queue.v#s/high_byte ? rd_data\[15:8\] : rd_data\[7:0\]/high_byte ? rd_data[7:0] : rd_data[15:8]/#cfptp
queue_prime#ctl_queue.v#s/wire primed     = prime_count\[3\];/wire primed     = prime_count[2];/#cfptp
queue_parity_mark#ctl_queue.v#s/        bad <= 1'"'"'b1;/        bad <= 1'"'"'b0;/#cfbad
fragment_last#out_sched.v#s/frag_last  <= cf_remaining == 11'"'"'d1;/frag_last  <= cf_remaining == 11'"'"'d2;/#cfgaps
ptp_field#ptp_fix.v#s/11'"'"'d29 : 11'"'"'d25/11'"'"'d29 : 11'"'"'d24/#cfptp
ptp_fcs_mask#ptp_fix.v#s/(fcs_phase ? crc\[7:0\] : 8'"'"'h00)/8'"'"'h00/#cfptp
'

printf '%s\n' "$faults" | while IFS='#' read -r name file expr test; do
  [ -n "$name" ] || continue
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r "$root/rtl" "$work/$name/"
  mkdir -p "$work/$name/tb/unit"
  cp -r "$root/tb/unit/out_port" "$work/$name/tb/unit/"
  sed -i "$expr" "$work/$name/rtl/$file"
  if cmp -s "$root/rtl/$file" "$work/$name/rtl/$file"; then
    echo "FAIL $name: fault did not apply"
    exit 1
  fi
  # Only a failing check counts, never a build that broke
  if BUILD="$work/$name/sim" "$work/$name/tb/unit/out_port/run.sh" "$test" > "$work/$name.log" 2>&1; then
    echo "FAIL $name: $test passed with the fault"
    exit 1
  fi
  if ! grep -q "FAIL $test" "$work/$name.log"; then
    echo "FAIL $name: $test did not run"
    exit 1
  fi
  echo "caught $name by $test: $(grep -m1 ERROR "$work/$name.log")"
done
