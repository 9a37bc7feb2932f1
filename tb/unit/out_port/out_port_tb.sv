// ----------------------------------------------------------------------------
// out_port_tb.sv  Unit testbench for one output port
// ----------------------------------------------------------------------------

`timescale 1ps/1ps
`include "fhs_defs.vh"

module out_port_tb;

  localparam int OUTPUT     = 3;
  localparam int LANE_DELAY = 256;     // start symbol at the pin to sop beat
  localparam int TX_T0      = 144;     // pin time of slot 0
  localparam int LAT_MIN    = `FHS_LAT_MIN_NS;
  localparam int SPAN       = `FHS_SPAN_NS;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_BYTES  = 8 + 2048 + 4 + 600;

  // ==========================================================================
  // Clock, reset, local count and slot grid
  // ==========================================================================

  bit          clk = 0;
  bit          rst = 1;
  longint      cycle = 0;
  logic        slot_strobe = 0;
  logic [31:0] slot_time = 0;
  longint      slot_count = 0;

  always #8000 clk = !clk;

  // Local time restarts from zero when reset ends, as the local count does
  always @(posedge clk) begin
    cycle <= rst ? 0 : cycle + 1;
    if (rst) begin
      slot_strobe <= 1'b0;
      slot_count  <= 0;
    end else begin
      slot_strobe <= ((cycle + 1) % 5) != 4;
      if (((cycle + 1) % 5) != 4) begin
        slot_time  <= 32'(TX_T0 + 20 * slot_count);
        slot_count <= slot_count + 1;
      end
    end
  end

  function automatic longint now_ns();
    return 16 * cycle;
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [34:0] lane = '0;
  logic        cfg_enable = 1, cfg_mode = 0;
  logic [31:0] cfg_latency = 2000;
  logic        tb_loaded = 0;
  logic [31:0] tb_offset_lo = 0;
  logic        inj_arm = 0, inj_double = 0, inj_header = 0;
  logic [6:0]  inj_bit = 0;
  wire         inj_done;
  logic        q_wr_valid = 0, q_wr_commit = 0, q_wr_abort = 0;
  logic [15:0] q_wr_data = 0;
  logic [47:0] q_wr_head = 0;
  wire         q_wr_ready;
  wire [10:0]  q_wr_free, q_fill;
  logic        q_inj_arm = 0;
  wire         q_inj_done;
  wire [3:0]   q_events;
  wire         tx_valid, tx_k;
  wire [7:0]   tx_data;
  wire [11:0]  fill_words;
  wire         rule_violation;
  wire [15:0]  events;

  out_port #(.OUTPUT(OUTPUT)) dut (
    .core_clk       (clk),
    .core_rst       (rst),
    .lane           ({1'b0, lane}),
    .cfg_enable     ({2{cfg_enable}}),
    .cfg_mode       ({2{cfg_mode}}),
    .cfg_latency    ({2{cfg_latency}}),
    .tb_loaded      (tb_loaded),
    .tb_offset_lo   (tb_offset_lo),
    .slot_strobe    (slot_strobe),
    .slot_time      (slot_time),
    .inj_arm        (inj_arm),
    .inj_bit        (inj_bit),
    .inj_double     (inj_double),
    .inj_header     (inj_header),
    .inj_done       (inj_done),
    .q_wr_valid     (q_wr_valid),
    .q_wr_data      (q_wr_data),
    .q_wr_commit    (q_wr_commit),
    .q_wr_head      (q_wr_head),
    .q_wr_abort     (q_wr_abort),
    .q_wr_ready     (q_wr_ready),
    .q_wr_free      (q_wr_free),
    .q_fill         (q_fill),
    .q_inj_arm      (q_inj_arm),
    .q_inj_done     (q_inj_done),
    .q_events       (q_events),
    .tx_valid       (tx_valid),
    .tx_k           (tx_k),
    .tx_data        (tx_data),
    .fill_words     (fill_words),
    .rule_violation (rule_violation),
    .events         (events)
  );

  // ==========================================================================
  // Checking tasks
  // ==========================================================================

  int errors = 0;
  string test_name;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t ns: %s", $time / 1000, message);
  endtask

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c = crc;
    for (int i = 0; i < 8; i++)
      c = (c >> 1) ^ ((c[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return c;
  endfunction

  function automatic logic [7:0] payload_byte(input int seed, input int k);
    return 8'((seed * 131 + k * 7) % 256);
  endfunction

  function automatic longint ceil_slot(input longint t);
    longint n;
    if (t <= TX_T0) return TX_T0;
    n = (t - TX_T0 + 19) / 20;
    return TX_T0 + 20 * n;
  endfunction

  int event_count [16];
  int queue_count [4];

  always @(posedge clk)
    if (!rst) begin
      for (int b = 0; b < 16; b++)
        if (events[b]) event_count[b]++;
      for (int b = 0; b < 4; b++)
        if (q_events[b]) queue_count[b]++;
    end

  int violations = 0;
  always @(posedge clk)
    if (!rst && rule_violation) begin
      violations++;
      fail("scheduler rule violated");
    end

  int fill_max = 0;
  always @(posedge clk)
    if (fill_words > fill_max) fill_max = fill_words;

  // Header hand-over V after the sop beat, for headers that did not wait
  longint last_sop_ns = 0;
  int     v_delay_min = 1000000;
  always @(posedge clk)
    if (!rst && dut.next_load && now_ns() - last_sop_ns < v_delay_min)
      v_delay_min = int'(now_ns() - last_sop_ns);

  // ==========================================================================
  // Expected frames
  // ==========================================================================

  typedef struct {
    int     path;
    int     claimed;
    int     seed;
    longint release_at;
    longint t_rx;
    bit     abort;
    bit     optional;
    int     body_bytes;
  } expect_t;

  expect_t expected [MAX_FRAMES];
  int      expected_count = 0;
  int      checked_index  = 0;
  int      frames_seen    = 0;
  int      aborts_seen    = 0;
  int      fragments_seen = 0;

  // ==========================================================================
  // Lane driver
  // ==========================================================================

  // Per frame options, set before send_frame
  int     opt_claimed   = -1;      // header length if not the true one
  int     opt_trunc     = -1;      // body bytes sent before a TRUNC end
  int     opt_status    = 0;       // status on the end beat
  int     opt_stall_at  = -1;      // body byte after which the lane stalls
  int     opt_stall     = 0;       // stall length in cycles
  longint opt_launch    = 0;       // t_launch - T_rx in mode 1
  longint opt_release   = -1;      // absolute release time in mode 1
  bit     opt_expect_abort = 0;
  bit     opt_skip      = 0;       // frame must not appear at the output
  bit     opt_now       = 0;       // sop in this cycle, without waiting
  bit     opt_optional  = 0;       // frame may be dropped
  int     opt_body      = -1;
  int     opt_mask      = 1 << OUTPUT;

  logic [7:0] frame_bytes [MAX_BYTES];

  // Beats use four of every five cycles, and the lane is empty otherwise
  task automatic beat_wait();
    @(posedge clk);
    while ((cycle % 5) == 2) begin
      lane <= '0;
      @(posedge clk);
    end
  endtask

  task automatic idle_symbols(input int count);
    for (int i = 0; i < count; i++) begin
      beat_wait();
      lane <= '0;
    end
  endtask

  task automatic send_frame(input int path, input int length, input int seed);
    int          claimed = (opt_claimed >= 0) ? opt_claimed : length;
    int          total;
    logic [31:0] crc = 32'hFFFFFFFF;
    longint      t_rx, launch, r_prog, diff, release_time;
    logic [63:0] aux;
    bit          mine = (opt_mask >> OUTPUT) & 1;

    frame_bytes[0] = 8'h00;
    frame_bytes[1] = 8'(path);
    frame_bytes[6] = 8'(claimed >> 8);
    frame_bytes[7] = 8'(claimed);
    for (int k = 0; k < length; k++)
      frame_bytes[8 + k] = payload_byte(seed, k);
    total = 8 + length + 4;
    if (opt_trunc >= 0)
      total = 8 + opt_trunc;

    if (!opt_now) beat_wait();
    t_rx   = now_ns() - LANE_DELAY;
    launch = (opt_release >= 0) ? opt_release - cfg_latency : t_rx + opt_launch;
    aux    = {32'(t_rx), 32'(launch)};
    {frame_bytes[2], frame_bytes[3], frame_bytes[4], frame_bytes[5]} = 32'(launch);
    for (int k = 0; k < 8 + length; k++)
      crc = crc_step(crc, frame_bytes[k]);
    crc = ~crc;
    for (int k = 0; k < 4; k++)
      frame_bytes[8 + length + k] = crc[8 * k +: 8];

    // Release time by the rule of the writer
    r_prog = cfg_mode ? launch + cfg_latency : t_rx + cfg_latency;
    diff   = (r_prog - t_rx) & 64'hFFFFFFFF;
    release_time = (diff > SPAN || diff < LAT_MIN) ? t_rx + LAT_MIN : r_prog;

    if (mine && cfg_enable && !(cfg_mode && !tb_loaded) && !opt_skip) begin
      expected[expected_count] = '{path, claimed, seed, release_time, t_rx,
                                   opt_expect_abort, opt_optional, opt_body};
      expected_count++;
    end
    if (mine) last_sop_ns = now_ns();

    for (int i = 0; i < total; i++) begin
      if (i > 0) beat_wait();
      lane <= {1'b1, i == 0, 1'b0, frame_bytes[i], 3'd0,
               (i < 8) ? aux[63 - 8 * i -: 8] : 8'h00, 12'(opt_mask), tb_loaded};
      if (opt_stall_at >= 0 && i == 8 + opt_stall_at) begin
        @(posedge clk) lane <= '0;
        repeat (opt_stall) @(posedge clk);
      end
    end
    beat_wait();
    lane <= {1'b1, 1'b0, 1'b1, 8'h00,
             3'((opt_trunc >= 0) ? `FHS_ST_TRUNC : opt_status), 8'h00, 12'(opt_mask), 1'b0};

    opt_claimed = -1; opt_trunc = -1; opt_status = 0; opt_stall_at = -1;
    opt_expect_abort = 0; opt_skip = 0; opt_optional = 0; opt_body = -1; opt_now = 0;
    opt_mask = 1 << OUTPUT; opt_release = -1;
  endtask

  // ==========================================================================
  // Control-frame queue driver
  // ==========================================================================

  localparam int MAX_CF    = 256;
  localparam int FRAME_MIN = 64;
  localparam int FRAME_MAX = 1522;

  typedef struct {
    int          id;
    int          length;
    bit          ptp;          // head[11], an event message
    bit          vlan;         // head[12]
    int          field;        // first correctionField byte
    logic [31:0] stamp;
    bit          bad;          // parity error read in the queue, so K30.7
    bit          fcs_err;      // FCS wrong on entry, passed on still wrong
    bit          loose;        // a RAM error changed bytes, only the end is checked
    bit          optional;     // may be lost in a flush
  } cframe_t;

  cframe_t    cf_expect [MAX_CF];
  logic [7:0] cf_bytes [MAX_CF][FRAME_MAX];
  int         cf_written = 0;  // committed frames
  int         cf_checked = 0;
  int         cf_good_seen = 0;
  int         cf_bad_seen = 0;
  int         cf_refused = 0;  // left out for want of room, as the forwarder does

  // Options for the next frame, cleared after it
  bit          cq_ptp      = 0;
  int          cq_type     = 0;
  bit          cq_vlan     = 0;
  logic [63:0] cq_corr     = 0;
  bit          cq_fcs_err  = 0;
  bit          cq_bad      = 0;
  longint      cq_age      = 2000;   // ns between the ingress stamp and the commit
  bit          cq_stamp_set = 0;
  logic [31:0] cq_stamp    = 0;
  bit          cq_loose    = 0;
  bit          cq_optional = 0;
  bit          cq_garbage  = 0;      // ignore wr_ready, as a write during reset would

  logic [7:0] build [FRAME_MAX];

  function automatic logic [7:0] gen_byte(input int seed, input int k);
    return 8'((seed * 167 + k * 13 + (k >> 8) * 59) & 255);
  endfunction

  function automatic logic [31:0] fcs_of(input logic [7:0] bytes [FRAME_MAX], input int count);
    logic [31:0] c = 32'hFFFFFFFF;
    for (int k = 0; k < count; k++)
      c = crc_step(c, bytes[k]);
    return ~c;
  endfunction

  // Ethernet frame, FCS included, with the frame id in SA bytes 2 and 3
  task automatic build_cframe(input int id, input int length, input int seed, output int field);
    logic [31:0] fcs;
    int          e = cq_vlan ? 16 : 12;
    for (int k = 0; k < length - 4; k++)
      build[k] = gen_byte(seed, k);
    build[0][0] = 1'b0;
    build[6][0] = 1'b0;
    build[8] = 8'(id >> 8);
    build[9] = 8'(id);
    if (cq_vlan) begin
      build[12] = 8'h81; build[13] = 8'h00; build[14] = 8'(seed); build[15] = 8'h05;
    end
    field = e + 10;
    if (cq_ptp) begin
      build[e] = 8'h88; build[e + 1] = 8'hF7;
      build[e + 2] = 8'(cq_type); build[e + 3] = 8'h02;
      build[e + 4] = 8'h00; build[e + 5] = 8'h2C;
      for (int k = 6; k < 10; k++) build[e + k] = 8'h00;
      for (int k = 0; k < 8; k++) build[field + k] = cq_corr[63 - 8 * k -: 8];
    end else begin
      build[e] = 8'h88; build[e + 1] = 8'hB5;
    end
    fcs = fcs_of(build, length - 4);
    for (int k = 0; k < 4; k++)
      build[length - 4 + k] = fcs[8 * k +: 8];
    if (cq_fcs_err)
      build[length - 4][0] = !build[length - 4][0];
  endtask

  // Write one frame as the forwarder does, after checking the room for it
  task automatic queue_frame(input int length, input int seed, output bit accepted);
    int          id = cf_written;
    int          words = (length + 1) / 2;
    int          field;
    bit          event_ptp = cq_ptp && cq_type <= 3;
    logic [47:0] head;
    logic [31:0] stamp;

    build_cframe(id, length, seed, field);
    @(negedge clk);
    accepted = cq_garbage || q_wr_free >= 11'(3 + words);
    if (!accepted) begin
      cf_refused++;
    end else begin
      stamp = cq_stamp_set ? cq_stamp : 32'(now_ns() - cq_age);
      head  = {stamp, 2'b00, 1'b0, event_ptp && cq_vlan, event_ptp, 11'(length)};
      if (!cq_garbage) begin
        cf_expect[id % MAX_CF] = '{id, length, event_ptp, cq_vlan, field, stamp,
                                   cq_bad, cq_fcs_err, cq_loose, cq_optional};
        for (int k = 0; k < length; k++)
          cf_bytes[id % MAX_CF][k] = build[k];
      end
      for (int w = 0; w < words; w++) begin
        while (!q_wr_ready && !cq_garbage) begin
          q_wr_valid = 1'b0;
          @(negedge clk);
        end
        q_wr_valid = 1'b1;
        q_wr_data  = {(2 * w + 1 < length) ? build[2 * w + 1] : 8'h00, build[2 * w]};
        @(negedge clk);
      end
      q_wr_valid = 1'b0;
      while (!q_wr_ready && !cq_garbage) @(negedge clk);
      q_wr_commit = 1'b1;
      q_wr_head   = head;
      @(negedge clk);
      q_wr_commit = 1'b0;
      if (!cq_garbage) begin
        cf_written++;
        // The header is written back before the next access
        while (!q_wr_ready) @(negedge clk);
      end
    end
    cq_ptp = 0; cq_type = 0; cq_vlan = 0; cq_corr = 0; cq_fcs_err = 0; cq_bad = 0; cq_age = 2000;
    cq_stamp_set = 0; cq_loose = 0; cq_optional = 0; cq_garbage = 0;
  endtask

  // Background supply: keeps the queue stocked until cf_supply is cleared
  bit cf_supply = 0;
  bit cf_supply_busy = 0;
  int cf_supply_fixed = 0;       // length of every frame, 0 for a mix

  task automatic supply();
    int n = 0;
    bit accepted;
    int length;
    cf_supply_busy = 1;
    while (cf_supply) begin
      length = cf_supply_fixed != 0 ? cf_supply_fixed :
               (n % 5 == 0) ? FRAME_MIN : (n % 5 == 1) ? FRAME_MAX : 64 + (n * 97) % 700;
      if (q_wr_free < 11'(3 + (length + 1) / 2)) begin
        @(negedge clk);
        continue;
      end
      cq_ptp  = (n % 3) == 1;
      cq_type = n % 4;
      cq_vlan = (n % 6) == 4;
      cq_corr = {32'(n * 7919), 32'h0000_F000 + 32'(n)};
      cq_age  = 1000 + (n * 3331) % 400000;
      queue_frame(length, 1000 + n, accepted);
      n++;
    end
    cf_supply_busy = 0;
  endtask

  // Cycle of the first queue write after a reset, 1 being the first cycle.
  // Reset is sampled mid-cycle, because it changes on the same edge.
  int cycles_after_reset = 0;
  int first_write_cycle  = -1;
  bit rst_mid = 1;

  always @(negedge clk)
    rst_mid <= rst;

  always @(posedge clk)
    if (rst_mid) begin
      cycles_after_reset <= 0;
      first_write_cycle  <= -1;
    end else begin
      cycles_after_reset <= cycles_after_reset + 1;
      if (q_wr_valid && first_write_cycle < 0)
        first_write_cycle <= cycles_after_reset + 1;
    end

  // ==========================================================================
  // Fragment rule checker
  // ==========================================================================

  // The decision is taken in the cycle of cf_take and seen on the line in the
  // next. The expected length is found by search, apart from the RTL's division.
  logic [31:0] decide_time, decide_release;
  bit          decide_visible;
  int          decide_remaining;
  bit          chance;           // a fragment should start in this slot
  int          frags_ruled = 0;  // cut short by the next release
  int          frags_open  = 0;  // no header visible
  int          frags_last  = 0;  // the rest of a frame
  bit          ready_seen;       // the queue had a frame ready at that slot

  function automatic int rule_bytes(input bit visible, input logic [31:0] release_at,
                                    input logic [31:0] slot, input int remaining);
    int gap = int'(release_at - slot);
    for (int n = (remaining < 36) ? remaining : 36; n >= 1; n--)
      if (!visible || 20 * (n + 3) <= gap)
        return n;
    return 0;
  endfunction

  always @(posedge clk) begin
    if (!rst && dut.cf_take) begin
      decide_time      <= slot_time;
      decide_release   <= dut.next_release;
      decide_visible   <= dut.next_valid;
      decide_remaining <= int'(dut.cf_remaining);
      if (dut.next_valid && checked_index < expected_count && !expected[checked_index].optional &&
          32'(expected[checked_index].release_at) != dut.next_release)
        fail($sformatf("visible release %0d, next frame has %0d", dut.next_release,
                       expected[checked_index].release_at));
    end
    if (slot_strobe)
      ready_seen <= dut.cf_avail;
    if (slot_strobe)
      chance <= !rst && dut.cf_avail &&
                !(dut.next_valid && int'(slot_time - dut.next_release) >= 0) &&
                rule_bytes(dut.next_valid, dut.next_release, slot_time, int'(dut.cf_remaining)) > 0;
  end

  // ==========================================================================
  // Control-frame check
  // ==========================================================================

  logic [7:0]  cf_out [FRAME_MAX];
  bit          cf_seen_id [4096];
  int          cf_out_count;
  bit          cf_open = 0;
  logic [31:0] cf_egress;

  task automatic check_cframe(input bit aborted);
    cframe_t     e;
    logic [7:0]  want [FRAME_MAX];
    logic [63:0] field_in, field_out;
    logic [31:0] residence, fcs_in, fcs_out, fcs_want;
    int          id = {cf_out[8], cf_out[9]};

    cf_seen_id[id % 4096] = 1;

    while (cf_checked < cf_written && cf_expect[cf_checked % MAX_CF].optional &&
           cf_expect[cf_checked % MAX_CF].id != id)
      cf_checked++;
    if (cf_checked >= cf_written) begin
      fail($sformatf("unexpected control frame %0d", id));
      return;
    end
    e = cf_expect[cf_checked % MAX_CF];
    cf_checked++;
    if (aborted) cf_bad_seen++; else cf_good_seen++;

    if (aborted != e.bad)
      fail($sformatf("control frame %0d ended with %s", e.id, aborted ? "K30.7" : "K23.7"));
    if (cf_out_count != e.length) begin
      fail($sformatf("control frame %0d has %0d bytes, expected %0d", e.id, cf_out_count, e.length));
      return;
    end
    if (e.loose) return;

    // Correction by the residence, then the FCS recomputed over the result,
    // with any error the frame carried kept
    for (int k = 0; k < e.length; k++)
      want[k] = cf_bytes[e.id % MAX_CF][k];
    residence = cf_egress - e.stamp;
    if (e.ptp) begin
      for (int k = 0; k < 8; k++) field_in[63 - 8 * k -: 8] = want[e.field + k];
      field_out = field_in + {residence, 16'd0};
      for (int k = 0; k < 8; k++) want[e.field + k] = field_out[63 - 8 * k -: 8];
      for (int k = 0; k < 8; k++) field_in[63 - 8 * k -: 8] = cf_out[e.field + k];
      if (field_in != field_out)
        fail($sformatf("control frame %0d correction %h, expected %h", e.id, field_in, field_out));
    end
    fcs_in   = {cf_bytes[e.id % MAX_CF][e.length - 1], cf_bytes[e.id % MAX_CF][e.length - 2],
                cf_bytes[e.id % MAX_CF][e.length - 3], cf_bytes[e.id % MAX_CF][e.length - 4]};
    fcs_want = fcs_of(want, e.length - 4) ^ fcs_in ^ fcs_of(cf_bytes[e.id % MAX_CF], e.length - 4);
    for (int k = 0; k < 4; k++) want[e.length - 4 + k] = fcs_want[8 * k +: 8];
    fcs_out  = {cf_out[e.length - 1], cf_out[e.length - 2], cf_out[e.length - 3], cf_out[e.length - 4]};
    for (int k = 0; k < e.length - 4; k++)
      if (cf_out[k] != want[k]) begin
        fail($sformatf("control frame %0d byte %0d is %h, expected %h", e.id, k, cf_out[k], want[k]));
        break;
      end
    if (!e.bad && !e.fcs_err && fcs_out != fcs_of(cf_out, e.length - 4))
      fail($sformatf("control frame %0d FCS %h, recomputed %h", e.id, fcs_out, fcs_of(cf_out, e.length - 4)));
    if (fcs_out != fcs_want)
      fail($sformatf("control frame %0d FCS %h, expected %h", e.id, fcs_out, fcs_want));
  endtask

  // Control bytes in the current IQ gap, for the gap tests
  int gap_bytes = 0;
  bit gap_boundary = 0;
  int gap_checked = 0;
  int gap_skipped = 0;
  bit gap_check = 0;

  function automatic int gap_capacity(input int free);
    int room = free - 1;
    int total = 0;
    while (room >= 4) begin
      total += (room - 3 < 36) ? room - 3 : 36;
      room  -= ((room - 3 < 36) ? room - 3 : 36) + 3;
    end
    return total;
  endfunction

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  logic [31:0] tx_slot_time;
  always @(posedge clk)
    if (slot_strobe) tx_slot_time <= slot_time;

  typedef enum {LINE_IDLE, LINE_FRAME, LINE_FRAG} line_t;
  line_t       line = LINE_IDLE;
  logic [7:0]  out_bytes [MAX_BYTES];
  int          out_count;
  longint      start_slot;
  longint      last_end = -1000;
  longint      last_iq_end = -1000;
  logic [31:0] start_offset;
  bit          need_idle = 0;
  bit          forced;
  int          frag_count;
  int          frag_want;

  task automatic check_frame(input bit aborted);
    expect_t     e;
    longint      departure;
    logic [31:0] crc = 32'hFFFFFFFF;
    int          body;

    while (checked_index < expected_count && expected[checked_index].optional &&
           expected[checked_index].path != out_bytes[1])
      checked_index++;
    if (checked_index >= expected_count) begin
      fail($sformatf("unexpected frame path %0d", out_bytes[1]));
      return;
    end
    e = expected[checked_index];
    checked_index++;
    frames_seen++;
    if (aborted) aborts_seen++;

    if (out_bytes[1] != 8'(e.path))
      fail($sformatf("frame path %0d, expected %0d", out_bytes[1], e.path));
    // Only an earlier IQ frame may hold a frame back, never a fragment
    departure = ceil_slot((e.release_at > last_iq_end + 40) ? e.release_at : last_iq_end + 40);
    if (start_slot != departure)
      fail($sformatf("path %0d left at %0d, expected %0d (R %0d)", e.path, start_slot,
                     departure, e.release_at));
    if ({out_bytes[2], out_bytes[3], out_bytes[4], out_bytes[5]} != 32'(start_slot) + start_offset)
      fail($sformatf("path %0d stamp %h", e.path,
                     {out_bytes[2], out_bytes[3], out_bytes[4], out_bytes[5]}));
    if (aborted != e.abort)
      fail($sformatf("path %0d end %s, expected %s", e.path, aborted ? "K30.7" : "K29.7",
                     e.abort ? "K30.7" : "K29.7"));
    body = out_count - 8;
    if (e.body_bytes >= 0 && body != e.body_bytes)
      fail($sformatf("path %0d sent %0d body bytes, expected %0d", e.path, body, e.body_bytes));
    if (aborted) return;

    if ({out_bytes[6], out_bytes[7]} != 16'(e.claimed) || body != e.claimed + 4)
      fail($sformatf("path %0d length %0d with %0d body bytes", e.path,
                     {out_bytes[6], out_bytes[7]}, body));
    for (int k = 0; k < e.claimed && k < body; k++)
      if (out_bytes[8 + k] != payload_byte(e.seed, k)) begin
        fail($sformatf("path %0d payload byte %0d", e.path, k));
        break;
      end
    for (int k = 0; k < out_count - 4; k++)
      crc = crc_step(crc, out_bytes[k]);
    crc = ~crc;
    if ({out_bytes[out_count - 1], out_bytes[out_count - 2],
         out_bytes[out_count - 3], out_bytes[out_count - 4]} != crc)
      fail($sformatf("path %0d CRC wrong", e.path));
  endtask

  always @(posedge clk) begin
    if (rst) begin
      line        = LINE_IDLE;
      need_idle   = 0;
      last_end    = -1000;
      last_iq_end = -1000;
      cf_open     = 0;
      gap_bytes   = 0;
    end
    if (!rst && tx_valid) begin
      if (need_idle && !(tx_k && tx_data == `FHS_K_IDLE))
        fail("no idle after an end symbol");
      forced    = need_idle;
      need_idle = 0;
      case (line)
        LINE_IDLE:
          if (tx_k && tx_data == `FHS_K_IQ_START) begin
            line       = LINE_FRAME;
            out_count  = 0;
            start_slot = tx_slot_time;
            start_offset = tb_loaded ? tb_offset_lo : 32'd0;
            if (gap_check && last_iq_end > 0) begin
              if (gap_boundary) begin
                gap_skipped++;
              end else begin
                gap_checked++;
                if (gap_bytes != gap_capacity(int'((start_slot - last_iq_end) / 20) - 1))
                  fail($sformatf("%0d control bytes in a gap of %0d symbols, expected %0d", gap_bytes,
                                 (start_slot - last_iq_end) / 20 - 1,
                                 gap_capacity(int'((start_slot - last_iq_end) / 20) - 1)));
              end
            end
          end else if (tx_k && (tx_data == `FHS_K_CF_FIRST || tx_data == `FHS_K_CF_NEXT)) begin
            line       = LINE_FRAG;
            frag_count = 0;
            frag_want  = rule_bytes(decide_visible, decide_release, decide_time, decide_remaining);
            if (tx_slot_time != decide_time)
              fail("fragment start without a take");
            if (frag_want == 0)
              fail($sformatf("fragment started with R - t = %0d", int'(decide_release - decide_time)));
            if (tx_data == `FHS_K_CF_FIRST) begin
              if (cf_open)
                fail("first fragment inside an open control frame");
              cf_open      = 1;
              cf_out_count = 0;
              cf_egress    = tx_slot_time;
            end else if (!cf_open) begin
              fail("continuation without an open control frame");
            end
          end else if (!(tx_k && tx_data == `FHS_K_IDLE)) begin
            fail($sformatf("stray symbol %h k %0d", tx_data, tx_k));
          end else if (chance && !forced) begin
            fail($sformatf("slot %0d left idle with a fragment ready", tx_slot_time));
          end else if (!ready_seen) begin
            gap_boundary = 1;
          end
        LINE_FRAME:
          if (tx_k) begin
            if (tx_data == `FHS_K_END || tx_data == `FHS_K_ABORT)
              check_frame(tx_data == `FHS_K_ABORT);
            else
              fail($sformatf("K symbol %h inside a frame", tx_data));
            line         = LINE_IDLE;
            last_end     = tx_slot_time;
            last_iq_end  = tx_slot_time;
            need_idle    = 1;
            gap_bytes    = 0;
            gap_boundary = 0;
          end else if (out_count < MAX_BYTES) begin
            out_bytes[out_count] = tx_data;
            out_count++;
          end
        // Largest length by the rule, never into the next release
        LINE_FRAG:
          if (tx_k) begin
            if (frag_count != frag_want)
              fail($sformatf("fragment of %0d bytes, rule gives %0d (R - t %0d, %0d left, header %0d)",
                             frag_count, frag_want, int'(decide_release - decide_time),
                             decide_remaining, decide_visible));
            if (!decide_visible)
              frags_open++;
            else if (frag_want < 36 && frag_want < decide_remaining)
              frags_ruled++;
            if (frag_want == decide_remaining)
              frags_last++;
            if (decide_visible && int'(decide_release - decide_time) < 20 * (frag_count + 3))
              fail($sformatf("fragment of %0d bytes runs into R - t = %0d", frag_count,
                             int'(decide_release - decide_time)));
            if (frag_count == decide_remaining) begin
              if (tx_data == `FHS_K_END_LAST || tx_data == `FHS_K_ABORT) begin
                check_cframe(tx_data == `FHS_K_ABORT);
                gap_boundary = 1;
              end else begin
                fail($sformatf("last fragment ended with %h", tx_data));
              end
              cf_open = 0;
            end else if (tx_data != `FHS_K_END) begin
              fail($sformatf("fragment ended with %h", tx_data));
            end
            fragments_seen++;
            line      = LINE_IDLE;
            last_end  = tx_slot_time;
            need_idle = 1;
          end else begin
            if (cf_out_count < FRAME_MAX) cf_out[cf_out_count] = tx_data;
            cf_out_count++;
            frag_count++;
            gap_bytes++;
          end
      endcase
    end
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  task automatic inject(input int bit_index, input bit double_error, input bit header_only);
    inj_bit    <= 7'(bit_index);
    inj_double <= double_error;
    inj_header <= header_only;
    inj_arm    <= 1'b1;
    @(posedge clk iff inj_done);
    inj_arm <= 1'b0;
  endtask

  // Stream of frames, gap in idle symbols after each
  task automatic stream(input int count, input int first_path, input int length, input int gap);
    for (int n = 0; n < count; n++) begin
      send_frame((first_path + n) % 256, length, first_path + n);
      idle_symbols(gap);
    end
  endtask

  function automatic int pick_length(input int n);
    int lengths [8] = '{64, 2048, 68, 512, 1500 / 4 * 4, 96, 1024, 252};
    return lengths[n % 8];
  endfunction

  task automatic expect_events(input int index, input int count, input string name);
    if (event_count[index] != count)
      fail($sformatf("%s events %0d, expected %0d", name, event_count[index], count));
  endtask

  // Frames still queued when reset is asserted are lost
  task automatic reset_pulse(input int cycles);
    rst <= 1'b1;
    repeat (cycles) @(posedge clk);
    checked_index = expected_count;
    cf_checked    = cf_written;
    rst <= 1'b0;
  endtask

  // Frame whose sop leaves the lane 3 us ahead of its programmed release
  task automatic paced_frame(input int path, input int length, input longint release_at);
    while (now_ns() - LANE_DELAY < release_at - 3000)
      idle_symbols(1);
    opt_release = release_at;
    send_frame(path, length, path);
    idle_symbols(1);
  endtask

  task automatic queue_inject(input int bit_index, input bit double_error, input bit header_only);
    inj_bit    <= 7'(bit_index);
    inj_double <= double_error;
    inj_header <= header_only;
    q_inj_arm  <= 1'b1;
    repeat (2) @(posedge clk);
    fork
      begin
        @(posedge clk iff q_inj_done);
        q_inj_arm <= 1'b0;
      end
    join_none
  endtask

  function automatic bit queue_pending();
    for (int n = cf_checked; n < cf_written; n++)
      if (!cf_expect[n % MAX_CF].optional)
        return 1;
    return 0;
  endfunction

  // Every queued frame out, then the queue must read empty
  task automatic queue_drain(input int limit_ns);
    int waited = 0;
    while ((queue_pending() || cf_open || cf_supply_busy) && waited < limit_ns) begin
      @(posedge clk);
      waited += 16;
    end
    if (waited >= limit_ns)
      fail($sformatf("control frames still queued after %0d ns", limit_ns));
    repeat (50) @(posedge clk);
    if (q_wr_free != 11'd1024 || q_fill != 11'd0)
      fail($sformatf("drained queue shows %0d free and %0d held", q_wr_free, q_fill));
  endtask

  task automatic drain(input int wait_ns);
    idle_symbols(1);
    repeat (wait_ns / 16) @(posedge clk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "fixed";
    begin
      logic [31:0] c = 32'hFFFFFFFF;
      string s = "123456789";
      for (int i = 0; i < 9; i++) c = crc_step(c, s[i]);
      if (~c != 32'hCBF43926) fail("testbench CRC function");
    end

    repeat (10) @(posedge clk);
    rst <= 0;
    repeat (10) @(posedge clk);

    case (test_name)

      // Fixed latency in pin-to-pin mode, frame sizes mixed
      "fixed": begin
        cfg_mode = 0; cfg_latency = 2000;
        for (int n = 0; n < 24; n++) begin
          send_frame(n, pick_length(n), n);
          idle_symbols(2 + (n * 7) % 40);
        end
        opt_mask = 1 << (OUTPUT + 1);
        send_frame(99, 64, 99);
        idle_symbols(5);
        cfg_latency = 4321;
        for (int n = 24; n < 32; n++) begin
          send_frame(n, pick_length(n), n);
          idle_symbols(2);
        end
        drain(8000);
        expect_events(0, 32, "sent");
      end

      // Link-compensated latency with a loaded time base
      "linkcomp": begin
        cfg_mode = 1; cfg_latency = 6000; tb_loaded = 1; tb_offset_lo = 32'h89AB_CDEF;
        for (int n = 0; n < 20; n++) begin
          opt_launch = -4000 + (n % 5) * 6 - 12;
          send_frame(n, pick_length(n), n);
          idle_symbols(2 + (n * 5) % 30);
        end
        drain(3000);
        tb_loaded = 0;
        send_frame(50, 64, 50);
        idle_symbols(4);
        tb_loaded = 1;
        opt_launch = -4000;
        send_frame(51, 256, 51);
        drain(8000);
        expect_events(0, 21, "sent");
        expect_events(5, 1, "refused");
      end

      // Late frames and release times beyond the span
      "bounds": begin
        cfg_mode = 0; cfg_latency = 1000;
        stream(6, 0, 128, 3);
        cfg_mode = 1; tb_loaded = 1; cfg_latency = 3000;
        opt_launch = 400000;   send_frame(10, 64, 10); idle_symbols(3);
        opt_launch = -900000;  send_frame(11, 64, 11); idle_symbols(3);
        opt_launch = -1000;    send_frame(12, 64, 12); idle_symbols(3);
        opt_launch = 327680 - 3000 + 1; send_frame(13, 64, 13); idle_symbols(3);
        opt_launch = LAT_MIN - 3000;     send_frame(14, 64, 14); idle_symbols(3);
        opt_launch = LAT_MIN - 3000 - 1; send_frame(15, 64, 15); idle_symbols(3);
        drain(8000);
        expect_events(0, 12, "sent");
        expect_events(3, 7, "late");
        expect_events(4, 3, "time error");
      end

      // 300 us of minimum frames at full load, then well past the span
      "full": begin
        cfg_mode = 0; cfg_latency = 300000;
        stream(240, 0, 64, 2);
        drain(310000);
        expect_events(0, 240, "sent");
        expect_events(2, 0, "dropped");
        $display("fill maximum %0d words", fill_max);
      end

      // A latency longer than the line holds, so the room check must drop
      "overfull": begin
        cfg_mode = 0; cfg_latency = SPAN;
        opt_optional = 1;
        for (int n = 0; n < 250; n++) begin
          opt_optional = 1;
          send_frame(n % 256, 64, n);
          idle_symbols(2);
        end
        drain(340000);
        if (event_count[2] == 0) fail("no frame dropped");
        if (event_count[0] + event_count[2] != 250) fail("sent and dropped do not add up");
        $display("dropped %0d of 250, fill maximum %0d words", event_count[2], fill_max);
      end

      // Single-bit errors in a payload word and in a header word
      "sec": begin
        cfg_mode = 0; cfg_latency = 2000;
        stream(2, 0, 256, 4);
        fork
          send_frame(2, 256, 2);
          begin repeat (60) @(posedge clk); inject(17, 0, 0); end
        join
        idle_symbols(4);
        fork
          send_frame(3, 512, 3);
          inject(70, 0, 1);
        join
        idle_symbols(4);
        stream(2, 4, 128, 4);
        drain(8000);
        expect_events(0, 6, "sent");
        expect_events(6, 2, "corrected");
        expect_events(7, 0, "double");
      end

      // Double-bit errors in a payload word and in a header word
      "ded": begin
        cfg_mode = 0; cfg_latency = 2000;
        stream(2, 0, 256, 4);
        opt_expect_abort = 1; opt_body = 24;
        fork
          send_frame(2, 256, 2);
          begin
            // Armed after the header and two payload words are written
            repeat (50) @(posedge clk);
            inject(5, 1, 0);
          end
        join
        idle_symbols(4);
        stream(2, 3, 128, 4);
        opt_skip = 1;
        fork
          send_frame(5, 512, 5);
          inject(40, 1, 1);
        join
        idle_symbols(4);
        stream(3, 6, 96, 4);
        drain(8000);
        expect_events(0, 7, "sent");
        expect_events(1, 1, "aborted");
        expect_events(7, 2, "double");
        expect_events(8, 1, "flush");
      end

      // Header error armed inside a body lands on the write-back, which the
      // reader fetches from the RAM because it is several frames behind
      "ded_late": begin
        cfg_mode = 0; cfg_latency = 20000;
        stream(4, 0, 256, 4);
        opt_skip = 1;
        fork
          send_frame(4, 256, 4);
          begin repeat (60) @(posedge clk); inject(40, 1, 1); end
        join
        idle_symbols(4);
        for (int n = 5; n < 13; n++) begin
          opt_optional = 1;
          send_frame(n, 256, n);
          idle_symbols(4);
        end
        drain(25000);
        stream(3, 13, 256, 4);
        drain(25000);
        expect_events(7, 1, "double");
        expect_events(8, 1, "flush");
        expect_events(1, 0, "aborted");
        $display("sent %0d of 16 after the flush", event_count[0]);
      end

      // Reset with the output inside a frame, then inside an input frame,
      // each followed by a sop in the first cycle after reset
      "reset": begin
        cfg_mode = 0; cfg_latency = 2000;
        stream(3, 0, 512, 4);
        reset_pulse(5);
        opt_now = 1;
        send_frame(3, 256, 3);
        idle_symbols(4);
        stream(2, 4, 128, 4);
        fork
          begin opt_skip = 1; send_frame(6, 512, 6); end
          begin
            repeat (150) @(posedge clk);
            reset_pulse(3);
          end
        join
        idle_symbols(4);
        stream(3, 7, 96, 4);
        drain(8000);
        if (event_count[0] < 8) fail($sformatf("%0d frames sent", event_count[0]));
        if (event_count[1] != 0) fail("frame aborted");
      end

      // Frames whose end differs from the header at the minimum latency
      "trunc": begin
        cfg_mode = 0; cfg_latency = LAT_MIN;
        stream(2, 0, 128, 4);
        opt_trunc = 200; opt_claimed = 2048; opt_expect_abort = 1; opt_body = 200;
        send_frame(2, 2048, 2);
        idle_symbols(2);
        stream(2, 3, 64, 2);
        opt_claimed = 1024; opt_status = `FHS_ST_LEN; opt_expect_abort = 1; opt_body = 260;
        send_frame(5, 256, 5);
        idle_symbols(2);
        // Cut at its allocation, and still open when its header length is reached
        opt_claimed = 64; opt_status = `FHS_ST_LEN; opt_expect_abort = 1; opt_body = 68;
        send_frame(6, 512, 6);
        idle_symbols(2);
        stream(3, 7, 2048, 2);
        drain(8000);
        expect_events(0, 7, "sent");
        expect_events(1, 3, "aborted");
        expect_events(9, 1, "underrun");
      end

      // A lane that stops inside a frame makes the reader run dry
      "underrun": begin
        cfg_mode = 0; cfg_latency = LAT_MIN;
        stream(2, 0, 128, 4);
        // Words are whole at byte 95, so 96 bytes leave before K30.7
        opt_stall_at = 100; opt_stall = 200; opt_expect_abort = 1; opt_body = 96;
        send_frame(2, 512, 2);
        idle_symbols(2);
        stream(3, 3, 256, 2);
        drain(8000);
        expect_events(0, 5, "sent");
        expect_events(1, 1, "aborted");
        expect_events(9, 1, "underrun");
      end

      // Lane stalls inside frames that bring the writer to within a word or
      // two of the reader, which then takes each word as soon as it is
      // committed. A stall of 68 cycles or more runs the reader dry.
      "catchup": begin
        cfg_mode = 0; cfg_latency = LAT_MIN;
        for (int n = 0; n < 3; n++) begin
          opt_stall_at = 100; opt_stall = 62 + 2 * n;
          send_frame(4 + n, 512, 4 + n);
          idle_symbols(2);
        end
        drain(8000);
        expect_events(0, 3, "sent");
        expect_events(1, 0, "aborted");
      end

      // Fragments queued on an output whose frames sit just above the bound
      "frag": begin
        cfg_mode = 1; tb_loaded = 1; tb_offset_lo = 32'h0000_1000; cfg_latency = 5000;
        cf_supply = 1;
        fork supply(); join_none
        for (int n = 0; n < 40; n++) begin
          opt_launch = -5000 + LAT_MIN + 4 + (n % 4) * 3;
          send_frame(n, pick_length(n) > 512 ? 64 + 4 * n : pick_length(n), n);
          idle_symbols(2 + (n * 11) % 60);
        end
        drain(3000);
        cf_supply = 0;
        queue_drain(3000000);
        expect_events(0, 40, "sent");
        expect_events(3, 0, "late");
        if (fragments_seen < 30) fail($sformatf("only %0d fragments sent", fragments_seen));
        $display("fragments sent %0d", fragments_seen);
      end

      // 90 % IQ load with the queue kept full, gaps as in the load table
      "cfload90": begin
        longint release_at;
        int     payloads [5] = '{256, 512, 1024, 1536, 2048};
        cfg_mode = 1; tb_loaded = 1; tb_offset_lo = 32'h1357_9BDF; cfg_latency = 20000;
        cf_supply = 1;
        fork supply(); join_none
        gap_check = 1;
        release_at = ceil_slot(now_ns() + 6000);
        for (int n = 0; n < 30; n++) begin
          paced_frame(n, payloads[n % 5], release_at);
          release_at += 20 * ((payloads[n % 5] * 10 + 8) / 9);
        end
        drain(60000);
        gap_check = 0;
        cf_supply = 0;
        queue_drain(3000000);
        expect_events(0, 30, "sent");
        if (gap_checked < 20) fail($sformatf("only %0d gaps checked", gap_checked));
        $display("gaps checked %0d, skipped at a frame boundary %0d", gap_checked, gap_skipped);
      end

      // Every gap from 1 to 90 free symbols, long frames in the queue
      "cfgaps": begin
        longint release_at;
        int     gaps [100];
        for (int g = 0; g < 90; g++) gaps[g] = g + 1;
        for (int g = 90; g < 100; g++) gaps[g] = (g % 2) ? 15 + (g - 90) / 2 : 42 + (g - 90) / 4;
        cfg_mode = 1; tb_loaded = 1; tb_offset_lo = 32'h0; cfg_latency = 20000;
        cf_supply = 1; cf_supply_fixed = FRAME_MAX;
        fork supply(); join_none
        gap_check = 1;
        release_at = ceil_slot(now_ns() + 6000);
        for (int n = 0; n < 100; n++) begin
          paced_frame(n, 64, release_at);
          release_at += 20 * (64 + 14 + gaps[n]);
        end
        drain(8000);
        gap_check = 0;
        cf_supply = 0;
        queue_drain(3000000);
        expect_events(0, 100, "sent");
        if (gap_checked < 90) fail($sformatf("only %0d gaps checked", gap_checked));
        $display("gaps checked %0d, skipped at a frame boundary %0d", gap_checked, gap_skipped);
      end

      // 1588 messages with the output's IQ disabled, corrections and FCS recomputed
      "cfptp": begin
        bit          accepted;
        logic [63:0] fields [6] = '{64'h0, 64'h0000_0000_FFFF_0000, 64'hFFFF_FFFF_FFFF_0000,
                                    64'h7FFF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF,
                                    64'h0123_4567_89AB_CDEF};
        int          lengths [5] = '{64, 65, 90, 1522, 1521};
        cfg_enable = 0;
        send_frame(0, 256, 0);
        idle_symbols(4);
        for (int n = 0; n < 30; n++) begin
          cq_ptp  = (n % 7) != 6;
          cq_type = (n % 5 == 4) ? 8 + n % 4 : n % 4;
          cq_vlan = (n % 2) == 1;
          cq_corr = fields[n % 6];
          case (n % 4)
            0: cq_age = 100;
            1: cq_age = 300000;
            2: cq_age = 64'h8000_0123;
            3: begin cq_stamp_set = 1; cq_stamp = 32'hFFFF_FF00 - 32'(n); end
          endcase
          while (q_wr_free < 11'(3 + (lengths[n % 5] + 1) / 2)) @(negedge clk);
          queue_frame(lengths[n % 5], 3000 + n, accepted);
        end
        send_frame(1, 128, 1);
        queue_drain(3000000);
        expect_events(0, 0, "sent");
        if (cf_good_seen != 30) fail($sformatf("%0d control frames sent", cf_good_seen));
      end

      // Bad FCS passed on still bad, and RAM errors that parity sees or misses
      "cfbad": begin
        bit accepted;
        queue_frame(100, 1, accepted);
        cq_fcs_err = 1;
        queue_frame(200, 2, accepted);
        cq_fcs_err = 1; cq_ptp = 1; cq_corr = 64'h0000_0001_0000_0000;
        queue_frame(90, 3, accepted);
        queue_inject(5, 0, 0);
        cq_bad = 1; cq_loose = 1;
        queue_frame(150, 4, accepted);
        // Two bits of one byte keep its parity, so the frame leaves with K23.7
        // and only the far end's FCS check catches it
        queue_inject(0, 1, 0);
        cq_loose = 1;
        queue_frame(151, 5, accepted);
        queue_inject(12, 0, 0);
        cq_bad = 1; cq_loose = 1; cq_ptp = 1; cq_vlan = 1;
        queue_frame(77, 6, accepted);
        cq_ptp = 1; cq_vlan = 1;
        queue_frame(300, 7, accepted);
        queue_drain(3000000);
        if (cf_good_seen != 5 || cf_bad_seen != 2)
          fail($sformatf("%0d good and %0d bad control frames", cf_good_seen, cf_bad_seen));
        if (queue_count[3] != 2) fail($sformatf("%0d parity errors, expected 2", queue_count[3]));
      end

      // Header parity error flushes every committed frame behind the one in progress
      "cfflush": begin
        bit accepted;
        int lost;
        queue_frame(600, 1, accepted);
        queue_frame(300, 2, accepted);
        queue_inject(3, 0, 1);
        lost = cf_written;
        cq_optional = 1;
        queue_frame(200, 3, accepted);
        for (int n = 0; n < 100000 && queue_count[2] == 0; n++)
          @(posedge clk);
        if (queue_count[2] == 0) fail("no flush");
        queue_frame(120, 4, accepted);
        queue_frame(64, 5, accepted);
        queue_drain(3000000);
        if (cf_seen_id[lost]) fail("frame with the bad header was sent");
        if (cf_good_seen != 4) fail($sformatf("%0d control frames sent, expected 4", cf_good_seen));
        if (queue_count[2] != 1) fail($sformatf("%0d flushes, expected 1", queue_count[2]));
      end

      // Queue filled to the last word behind a busy line, then drained
      "cffull": begin
        longint release_at;
        bit     accepted;
        bit     lane_done = 0;
        int     free_words;
        cfg_mode = 1; tb_loaded = 1; cfg_latency = 20000;
        release_at = ceil_slot(now_ns() + 6000);
        fork
          begin
            for (int n = 0; n < 3; n++) begin
              paced_frame(n, 2048, release_at);
              release_at += 20 * (2048 + 14 + 3);
            end
            lane_done = 1;
          end
        join_none
        wait (line == LINE_FRAME);
        while (q_wr_free >= 11'(103 + 35)) queue_frame(200, cf_written, accepted);
        free_words = int'(q_wr_free);
        queue_frame(2 * (free_words - 3), 900, accepted);
        @(negedge clk);
        if (q_wr_free != 0 || q_fill != 11'd1024)
          fail($sformatf("full queue shows %0d free and %0d held", q_wr_free, q_fill));
        queue_frame(FRAME_MIN, 901, accepted);
        if (accepted || cf_refused != 1) fail("frame taken by a full queue");
        if (fragments_seen != 0) fail("fragment sent on a busy line");
        $display("queue full with %0d frames", cf_written);
        wait (lane_done);
        drain(50000);
        queue_drain(3000000);
        expect_events(0, 3, "sent");
      end

      // Reset inside a control frame, with writes during reset ignored and
      // a write in the first cycle after it
      "cfreset": begin
        bit accepted;
        queue_frame(700, 1, accepted);
        queue_frame(300, 2, accepted);
        wait (cf_open && cf_out_count > 40);
        fork
          reset_pulse(48);
          begin
            @(negedge clk);
            cq_garbage = 1;
            queue_frame(64, 3, accepted);
            @(negedge clk);
            if (q_wr_ready) fail("queue ready during reset");
          end
        join
        cf_checked = cf_written;
        queue_frame(90, 4, accepted);
        if (first_write_cycle != 1) fail($sformatf("first write in cycle %0d after reset", first_write_cycle));
        queue_drain(3000000);
        if (cf_good_seen != 1) fail($sformatf("%0d control frames after reset", cf_good_seen));
      end

      default: fail({"unknown test ", test_name});
    endcase

    for (int n = checked_index; n < expected_count; n++)
      if (!expected[n].optional)
        fail($sformatf("frame path %0d never left", expected[n].path));
    for (int n = cf_checked; n < cf_written; n++)
      if (!cf_expect[n % MAX_CF].optional)
        fail($sformatf("control frame %0d never left", cf_expect[n % MAX_CF].id));
    if (event_count[10] != fragments_seen)
      fail($sformatf("%0d fragment events for %0d fragments", event_count[10], fragments_seen));
    if (queue_count[0] != cf_good_seen || queue_count[1] != cf_bad_seen)
      fail($sformatf("queue events %0d good %0d bad, seen %0d and %0d", queue_count[0], queue_count[1],
                     cf_good_seen, cf_bad_seen));
    $display("%s: frames %0d aborted %0d fragments %0d V after sop %0d ns violations %0d",
             test_name, frames_seen, aborts_seen, fragments_seen, v_delay_min, violations);
    $display("%s: control frames %0d good %0d bad, %0d refused", test_name, cf_good_seen,
             cf_bad_seen, cf_refused);
    $display("%s: fragments cut by R %0d, without a header %0d, last of a frame %0d", test_name,
             frags_ruled, frags_open, frags_last);
    if (errors != 0)
      $fatal(1, "FAIL %s with %0d errors", test_name, errors);
    $display("PASS %s", test_name);
    $finish;
  end

  initial begin
    #(2000 * 1000 * 1000);
    $fatal(1, "FAIL %s timeout", test_name);
  end

endmodule
