// ----------------------------------------------------------------------------
// out_port.v  One output: delay line, control queue and scheduler
// ----------------------------------------------------------------------------

`include "fhs_defs.vh"

module out_port #(
  parameter OUTPUT = 0
) (
  input  wire        core_clk,
  input  wire        core_rst,
  input  wire [35:0] lane,
  input  wire [1:0]  cfg_enable,
  input  wire [1:0]  cfg_mode,
  input  wire [63:0] cfg_latency,
  input  wire        tb_loaded,
  input  wire [31:0] tb_offset_lo,
  input  wire        slot_strobe,
  input  wire [31:0] slot_time,
  input  wire        inj_arm,
  input  wire [6:0]  inj_bit,
  input  wire        inj_double,
  input  wire        inj_header,
  output reg         inj_done,
  input  wire        q_wr_valid,
  input  wire [15:0] q_wr_data,
  input  wire        q_wr_commit,
  input  wire [47:0] q_wr_head,
  input  wire        q_wr_abort,
  output wire        q_wr_ready,
  output wire [10:0] q_wr_free,
  output wire [10:0] q_fill,
  input  wire        q_inj_arm,
  output wire        q_inj_done,
  output wire [3:0]  q_events,
  output wire        tx_valid,
  output wire        tx_k,
  output wire [7:0]  tx_data,
  output wire [11:0] fill_words,
  output wire        rule_violation,
  output wire        lost_start,
  output wire        held_frame,
  output wire [15:0] events
);

  // ==========================================================================
  // Lane fields
  // ==========================================================================

  wire       beat_valid  = lane[34];
  wire       beat_sop    = lane[33];
  wire       beat_eop    = lane[32];
  wire [7:0] beat_data   = lane[31:24];
  wire [2:0] beat_status = lane[23:21];
  wire [7:0] beat_aux    = lane[20:13];
  wire       beat_mask   = lane[1 + OUTPUT];
  wire       beat_tvalid = lane[0];
  wire       beat_bank   = lane[35];

  // ==========================================================================
  // Writer
  // ==========================================================================

  wire [11:0] release_ptr;
  wire [11:0] commit_ptr;
  wire        wr_en, wr_header, wr_fresh;
  wire [11:0] wr_addr;
  wire [63:0] wr_data;
  wire        end_valid, end_error;
  wire [11:0] end_hdr_addr, end_next_addr;
  wire [15:0] end_bytes;
  wire        drop_event, late_event, time_event, refuse_event;

  // Local copies of the output's configuration, registered next to the
  // writer so the register file's outputs need not reach it in one cycle.
  // Enable and mode at a start are taken by the start's own bank. Mode and
  // L for the release time are picked by the bank of the beat before the
  // last header byte, which belongs to the same frame.
  reg [1:0]  enable_local, mode_local;
  reg        mode_plan;
  reg [31:0] latency_local;

  always @(posedge core_clk) begin
    enable_local  <= cfg_enable;
    mode_local    <= cfg_mode;
    mode_plan     <= cfg_mode[beat_bank];
    latency_local <= beat_bank ? cfg_latency[63:32] : cfg_latency[31:0];
  end

  delay_writer writer (
    .clk           (core_clk),
    .rst           (core_rst),
    .beat_valid    (beat_valid),
    .beat_sop      (beat_sop),
    .beat_eop      (beat_eop),
    .beat_data     (beat_data),
    .beat_status   (beat_status),
    .beat_aux      (beat_aux),
    .beat_selected (beat_mask),
    .beat_tvalid   (beat_tvalid),
    .cfg_enable    (enable_local[beat_bank]),
    .cfg_mode      (mode_local[beat_bank]),
    .cfg_plan_mode (mode_plan),
    .cfg_latency   (latency_local),
    .release_ptr   (release_ptr),
    .fill_words    (fill_words),
    .commit_ptr    (commit_ptr),
    .wr_en         (wr_en),
    .wr_header     (wr_header),
    .wr_fresh      (wr_fresh),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .end_valid     (end_valid),
    .end_hdr_addr  (end_hdr_addr),
    .end_next_addr (end_next_addr),
    .end_bytes     (end_bytes),
    .end_error     (end_error),
    .drop_event    (drop_event),
    .late_event    (late_event),
    .time_event    (time_event),
    .refuse_event  (refuse_event),
    .lost_start    (lost_start)
  );

  // ==========================================================================
  // Check bits and error injection
  // ==========================================================================

  wire [7:0] check;

  secded_enc #(.DATA(64)) encode (
    .data  (wr_data),
    .check (check)
  );

  // The mask is decoded from the shared bit number without a register. It is
  // not kept as a net: the mapper folds each mask bit into that output's
  // write-data LUT, so the twelve outputs share only the group and place
  // decodes and not 72 mask nets that each reach every output.
  reg        inj_arm_q;
  reg        inj_pending;
  reg [71:0] inj_mask;

  wire       inj_apply = inj_pending && wr_en && (!inj_header || wr_header);

  // Bit number split in groups of eight. The second bit of a double error is
  // the next one, wrapping from 71 to 0, so its mask is the single mask
  // rotated by one place.
  reg [8:0] inj_group;
  reg [7:0] inj_place, inj_place_pair;

  integer i;

  always @(*) begin
    for (i = 0; i < 9; i = i + 1)
      inj_group[i] = inj_bit[6:3] == i[3:0];
    for (i = 0; i < 8; i = i + 1)
      inj_place[i] = inj_bit[2:0] == i[2:0];
    inj_place_pair = inj_place | ({8{inj_double}} & {inj_place[6:0], 1'b0});
    for (i = 0; i < 72; i = i + 1)
      inj_mask[i] = inj_group[i / 8] && inj_place_pair[i % 8] ||
                    (i % 8 == 0 && inj_double && inj_place[7] && inj_group[(i + 71) / 8 % 9]);
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      inj_arm_q <= 1'b0;
      inj_done  <= 1'b0;
    end else begin
      inj_arm_q <= inj_arm;
      inj_done  <= inj_apply;
    end
  end

  // Cleared through its data input, because with a reset of its own the
  // flag was placed up to 100 tiles from the delay line it arms
  always @(posedge core_clk)
    inj_pending <= !core_rst && !inj_apply && (inj_pending || (inj_arm && !inj_arm_q));

  // ==========================================================================
  // Delay line RAM, 2048 x 72
  // ==========================================================================

  // The reader never uses a word read on the cycle it is written, so Yosys
  // need not add bypass logic around the block RAM.
  (* no_rw_check *)
  reg  [71:0] ram [0:2047];
  reg  [71:0] ram_q;
  wire [10:0] read_addr;
  wire [71:0] ram_word = {check, wr_data} ^ (inj_apply ? inj_mask : 72'd0);

  always @(posedge core_clk) begin
    if (wr_en)
      ram[wr_addr[10:0]] <= ram_word;
    ram_q <= ram[read_addr];
  end

  // ==========================================================================
  // Reader
  // ==========================================================================

  wire        next_valid, next_load;
  wire [31:0] next_release;
  wire [7:0]  next_path;
  wire [15:0] next_length;
  wire        cur_end_known, cur_end_error;
  wire [15:0] cur_end_bytes;
  wire        word_valid, word_bad;
  wire [63:0] word_data;
  wire        take, pop, finish;
  wire        sec_event, ded_event, flush_event;

  delay_reader reader (
    .clk           (core_clk),
    .rst           (core_rst),
    .read_addr     (read_addr),
    .read_word     (ram_q),
    .commit_ptr    (commit_ptr),
    .write_en      (wr_en),
    .write_addr    (wr_addr),
    .fresh_valid   (wr_en && wr_fresh),
    .fresh_clean   (!inj_apply),
    .fresh_word    (wr_data),
    .end_valid     (end_valid),
    .end_hdr_addr  (end_hdr_addr),
    .end_next_addr (end_next_addr),
    .end_bytes     (end_bytes),
    .end_error     (end_error),
    .release_ptr   (release_ptr),
    .next_valid    (next_valid),
    .next_load     (next_load),
    .next_release  (next_release),
    .next_path     (next_path),
    .next_length   (next_length),
    .cur_end_known (cur_end_known),
    .cur_end_bytes (cur_end_bytes),
    .cur_end_error (cur_end_error),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_bad      (word_bad),
    .take          (take),
    .pop           (pop),
    .finish        (finish),
    .sec_event     (sec_event),
    .ded_event     (ded_event),
    .flush_event   (flush_event)
  );

  // ==========================================================================
  // Control-frame queue
  // ==========================================================================

  wire        cf_avail, cf_first, cf_bad, cf_take, cf_next;
  wire [10:0] cf_remaining;
  wire [7:0]  cf_data;

  ctl_queue queue (
    .clk          (core_clk),
    .rst          (core_rst),
    .wr_valid     (q_wr_valid),
    .wr_data      (q_wr_data),
    .wr_commit    (q_wr_commit),
    .wr_head      (q_wr_head),
    .wr_abort     (q_wr_abort),
    .wr_ready     (q_wr_ready),
    .wr_free      (q_wr_free),
    .fill         (q_fill),
    .slot_time    (slot_time),
    .cf_avail     (cf_avail),
    .cf_remaining (cf_remaining),
    .cf_first     (cf_first),
    .cf_data      (cf_data),
    .cf_bad       (cf_bad),
    .cf_take      (cf_take),
    .cf_next      (cf_next),
    .inj_arm      (q_inj_arm),
    .inj_bit      (inj_bit[4:0]),
    .inj_double   (inj_double),
    .inj_header   (inj_header),
    .inj_done     (q_inj_done),
    .events       (q_events)
  );

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  wire sent_event, abort_event, underrun_event, fragment_event;

  out_sched sched (
    .clk            (core_clk),
    .rst            (core_rst),
    .slot_strobe    (slot_strobe),
    .slot_time      (slot_time),
    .tb_loaded      (tb_loaded),
    .tb_offset_lo   (tb_offset_lo),
    .next_valid     (next_valid),
    .next_load      (next_load),
    .next_release   (next_release),
    .next_path      (next_path),
    .next_length    (next_length),
    .cur_end_known  (cur_end_known),
    .cur_end_bytes  (cur_end_bytes),
    .cur_end_error  (cur_end_error),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_bad       (word_bad),
    .take           (take),
    .pop            (pop),
    .finish         (finish),
    .cf_avail       (cf_avail),
    .cf_remaining   (cf_remaining),
    .cf_first       (cf_first),
    .cf_bad         (cf_bad),
    .cf_take        (cf_take),
    .cf_data        (cf_data),
    .cf_next        (cf_next),
    .tx_valid       (tx_valid),
    .tx_k           (tx_k),
    .tx_data        (tx_data),
    .rule_violation (rule_violation),
    .sent_event     (sent_event),
    .abort_event    (abort_event),
    .underrun_event (underrun_event),
    .fragment_event (fragment_event),
    .held_event     (held_frame)
  );

  // ==========================================================================
  // Events
  // ==========================================================================

  assign events = {5'd0, fragment_event, underrun_event, flush_event, ded_event,
                   sec_event, refuse_event, time_event, late_event, drop_event,
                   abort_event, sent_event};

endmodule
