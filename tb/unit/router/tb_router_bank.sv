// ----------------------------------------------------------------------------
// tb_router_bank.sv  One router across bank swaps
// ----------------------------------------------------------------------------

`timescale 1ps/1ps
`include "fhs_defs.vh"

module tb_router_bank;

  localparam int LANE_CYCLES = 12;
  localparam int MAX_FRAMES  = 512;
  localparam int HISTORY     = 1 << 16;
  localparam int NEVER       = 1 << 30;

  // ==========================================================================
  // Clock and device
  // ==========================================================================

  bit clk = 0;
  always #8000 clk = !clk;

  logic        core_rst = 1;
  logic        fr_valid = 0, fr_sop = 0, fr_eop = 0;
  logic [7:0]  fr_data = 0;
  logic [2:0]  fr_status = 0;
  logic [31:0] fr_t_rx = 0;
  logic        active_bank = 0;
  logic        pt_wr = 0, pt_bank = 0, pt_rd = 0;
  logic [7:0]  pt_addr = 0;
  logic [12:0] pt_wdata = 0;
  wire         pt_rvalid;
  wire  [12:0] pt_rdata;
  logic        inj_arm = 0, inj_double = 0;
  logic [5:0]  inj_bit = 0;
  wire         inj_done;
  wire  [35:0] lane;
  wire         old_open;
  wire  [7:0]  events;

  router dut (
    .core_clk     (clk),
    .core_rst     (core_rst),
    .fr_valid     (fr_valid),
    .fr_sop       (fr_sop),
    .fr_eop       (fr_eop),
    .fr_data      (fr_data),
    .fr_status    (fr_status),
    .fr_t_rx      (fr_t_rx),
    .delay_d      (32'd0),
    .delay_valid  (1'b0),
    .tb_loaded    (1'b0),
    .tb_offset_lo (32'd0),
    .active_bank  (active_bank),
    .pt_wr        (pt_wr),
    .pt_bank      (pt_bank),
    .pt_addr      (pt_addr),
    .pt_wdata     (pt_wdata),
    .pt_rd        (pt_rd),
    .pt_rvalid    (pt_rvalid),
    .pt_rdata     (pt_rdata),
    .inj_arm      (inj_arm),
    .inj_bit      (inj_bit),
    .inj_double   (inj_double),
    .inj_done     (inj_done),
    .lane         (lane),
    .old_open     (old_open),
    .events       (events)
  );

  // ==========================================================================
  // Edge count and checks
  // ==========================================================================

  // Inputs change on the falling edge. Read there, edge_count is the number
  // of the rising edge that takes them. Read on a rising edge, it is the
  // number of that edge, and the outputs seen are those of the edge before.
  int edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  int    errors = 0;
  string test_name = "all";

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR edge %0d: %s", edge_count, message);
  endtask

  // ==========================================================================
  // Frames and path table mirror
  // ==========================================================================

  typedef struct {
    int         first;        // edge that takes the first header byte
    int         last;         // edge that takes the end, NEVER until then
    int         open_until;   // last edge at which old_open may count it
    bit         passed;       // reaches the lane
    logic [11:0] mask;
    bit         bank_known;
    bit         bank;
    int         path;
    bit         resolved;
    string      name;
  } frame_t;

  frame_t frames [MAX_FRAMES];
  int     frame_count = 0;

  logic [12:0] table_mirror [2][256];
  bit          active_at [HISTORY];
  bit          reset_at [HISTORY];
  int          corrected_expected = 0;
  int          discarded_expected = 0;
  int          corrected_seen = 0;
  int          discarded_seen = 0;

  initial
    for (int b = 0; b < 2; b++)
      for (int p = 0; p < 256; p++)
        table_mirror[b][p] = 13'd0;

  // ==========================================================================
  // Monitor
  // ==========================================================================

  int  lane_frame = -1;
  int  lane_beats = 0;
  int  last_reset = -100;
  int  old_checks = 0, old_high = 0, idle_checks = 0, beat_checks = 0, gap_checks = 0;

  function automatic bit old_expected(input int sample);
    for (int f = 0; f < frame_count; f++)
      if (frames[f].first <= sample - 1 && sample <= frames[f].open_until &&
          active_at[frames[f].first % HISTORY] != active_at[sample % HISTORY])
        return 1;
    return 0;
  endfunction

  function automatic int frame_at_lane(input int sample);
    for (int f = 0; f < frame_count; f++)
      if (frames[f].passed && frames[f].first + LANE_CYCLES == sample)
        return f;
    return -1;
  endfunction

  always @(posedge clk) begin
    automatic int k = edge_count;
    automatic bit expected;
    active_at[k % HISTORY] = active_bank;
    reset_at[k % HISTORY]  = core_rst;
    if (core_rst) last_reset = k;

    if (events[3]) corrected_seen++;
    if (events[0]) discarded_seen++;

    // old_open against every frame in progress
    if (!core_rst && k > 0) begin
      expected = old_expected(k);
      old_checks++;
      if (expected) old_high++;
      if (old_open !== expected)
        fail($sformatf("old_open %b, expected %b", old_open, expected));
    end

    // Lane beats and idle cycles. The first samples after a reset are left
    // out, because the lane's delayed bank then starts from the reset state.
    if (!core_rst && k - last_reset > LANE_CYCLES + 2) begin
      if (lane[34] && lane[33]) begin
        if (lane_frame >= 0)
          fail($sformatf("start inside frame %s", frames[lane_frame].name));
        lane_frame = frame_at_lane(k);
        lane_beats = 0;
        if (lane_frame < 0)
          fail($sformatf("start on the lane that no frame explains, last frame first %0d", frames[frame_count-1].first));
        else begin
          frames[lane_frame].bank_known = 1;
          frames[lane_frame].bank       = active_at[frames[lane_frame].first % HISTORY];
          if (lane[12:1] !== frames[lane_frame].mask)
            fail($sformatf("%s mask %h, expected %h", frames[lane_frame].name, lane[12:1],
                           frames[lane_frame].mask));
        end
      end
      if (lane[34] && lane_frame >= 0) begin
        lane_beats++;
        beat_checks++;
        if (lane[35] !== frames[lane_frame].bank)
          fail($sformatf("%s beat %0d carries bank %b, its bank is %b", frames[lane_frame].name,
                         lane_beats, lane[35], frames[lane_frame].bank));
        if (lane[32]) begin
          if (k != frames[lane_frame].last + LANE_CYCLES)
            fail($sformatf("%s end on the lane at edge %0d, expected %0d", frames[lane_frame].name,
                           k, frames[lane_frame].last + LANE_CYCLES));
          lane_frame = -1;
        end
      end else if (lane[34]) begin
        fail("beat on the lane outside a frame");
      end else if (lane_frame >= 0) begin
        // A gap inside a frame keeps the frame's bank, or the lane's bank
        // would change more than once per swap
        gap_checks++;
        if (lane[35] !== frames[lane_frame].bank)
          fail($sformatf("gap after beat %0d of %s carries bank %b, its bank is %b", lane_beats,
                         frames[lane_frame].name, lane[35], frames[lane_frame].bank));
      end else begin
        idle_checks++;
        if (lane[35] !== active_at[(k - LANE_CYCLES) % HISTORY])
          fail($sformatf("idle lane carries bank %b, bank input %0d edges before is %b", lane[35],
                         LANE_CYCLES, active_at[(k - LANE_CYCLES) % HISTORY]));
      end
    end else begin
      lane_frame = -1;
    end
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  task automatic to_edge(input int target);
    if (edge_count > target)
      fail($sformatf("stimulus for edge %0d came late", target));
    while (edge_count < target) @(negedge clk);
  endtask

  task automatic bank_at(input int target, input bit value);
    fork
      begin
        to_edge(target);
        active_bank = value;
      end
    join_none
  endtask

  // Frame whose first header byte the input register takes at edge first.
  // Four beats in five cycles. A frame cut inside its header ends after cut
  // header bytes with a TRUNC end.
  task automatic send(input string name, input int first, input int path, input int length,
                      input logic [2:0] status, input int cut = 0);
    automatic int          f = frame_count;
    automatic logic [7:0]  bytes [$];
    automatic int          position = 0;
    bytes = {8'h00, 8'(path), 8'h12, 8'h34, 8'h56, 8'(f), 8'(length >> 8), 8'(length)};
    if (cut > 0)
      bytes = bytes[0:cut - 1];
    else
      for (int n = 0; n < length + 4; n++)
        bytes.push_back(8'((f * 37 + n * 11) & 255));

    to_edge(first);
    frames[f] = '{first, NEVER, NEVER, 0, 12'd0, 0, 0, path, 0, name};
    frame_count++;

    while (1) begin
      if (!frames[f].resolved && edge_count > first)
        resolve(f, cut);
      if (core_rst) begin
        frames[f].open_until = edge_count - 1;
        frames[f].passed     = 0;
        break;
      end
      if ((edge_count - first) % 5 == 4) begin
        fr_valid = 0; fr_sop = 0; fr_eop = 0;
      end else if (position < bytes.size()) begin
        fr_valid  = 1;
        fr_sop    = position == 0;
        fr_eop    = 0;
        fr_data   = bytes[position];
        fr_status = 3'd0;
        fr_t_rx   = 32'(1000 * f);
        position++;
      end else begin
        fr_valid  = 1;
        fr_sop    = 0;
        fr_eop    = 1;
        fr_data   = 8'h00;
        fr_status = status;
        frames[f].last       = edge_count;
        frames[f].open_until = edge_count + LANE_CYCLES - 1;
        @(negedge clk);
        break;
      end
      @(negedge clk);
    end
    fr_valid = 0; fr_sop = 0; fr_eop = 0;
  endtask

  // The entry of the bank taken at the first header byte, once the monitor
  // has recorded that bank
  task automatic resolve(input int f, input int cut);
    automatic logic [12:0] entry = table_mirror[active_at[frames[f].first % HISTORY]][frames[f].path];
    frames[f].resolved = 1;
    frames[f].passed   = cut == 0 && entry[12];
    frames[f].mask     = entry[11:0];
    if (cut == 0 && !entry[12])
      discarded_expected++;
  endtask

  function automatic int frame_end(input int first, input int length);
    automatic int beats = 8 + length + 4 + 1;
    return first + beats - 1 + (beats - 1) / 4;
  endfunction

  task automatic host_write(input bit bank, input int path, input logic [12:0] data);
    @(negedge clk);
    pt_wr = 1; pt_bank = bank; pt_addr = 8'(path); pt_wdata = data;
    @(negedge clk);
    pt_wr = 0;
    table_mirror[bank][path] = data;
  endtask

  task automatic host_read(input bit bank, input int path, input logic [12:0] data);
    automatic int waited = 0;
    @(negedge clk);
    pt_rd = 1; pt_bank = bank; pt_addr = 8'(path);
    @(negedge clk);
    pt_rd = 0;
    while (!pt_rvalid && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (!pt_rvalid)
      fail($sformatf("read of bank %0d path %0d not answered", bank, path));
    else if (pt_rdata !== data)
      fail($sformatf("read of bank %0d path %0d gave %h, expected %h", bank, path, pt_rdata, data));
  endtask

  task automatic inject_write(input bit bank, input int path, input logic [12:0] data, input int bit_index);
    automatic int waited = 0;
    @(negedge clk);
    inj_arm = 1; inj_bit = 6'(bit_index); inj_double = 0;
    host_write(bank, path, data);
    while (!inj_done && waited < 10) begin
      @(negedge clk);
      waited++;
    end
    if (!inj_done)
      fail("injection not done");
    inj_arm = 0;
  endtask

  task automatic settle();
    repeat (40) @(negedge clk);
    if (lane_frame >= 0 || old_open)
      fail("router not idle between scenarios");
  endtask

  task automatic expect_bank(input string name, input bit bank);
    for (int f = 0; f < frame_count; f++)
      if (frames[f].name == name) begin
        if (frames[f].passed && !frames[f].bank_known)
          fail({name, " never reached the lane"});
        else if (frames[f].passed && frames[f].bank != bank)
          fail($sformatf("%s took bank %0d, expected %0d", name, frames[f].bank, bank));
        else if (!frames[f].passed && active_at[frames[f].first % HISTORY] != bank)
          fail($sformatf("%s sampled bank %0d, expected %0d", name, active_at[frames[f].first % HISTORY], bank));
        return;
      end
    fail({name, " never sent"});
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  localparam logic [12:0] PATH7_BANK0 = {1'b1, 12'h00F};
  localparam logic [12:0] PATH7_BANK1 = {1'b1, 12'hF00};
  localparam logic [12:0] PATH9_BANK0 = {1'b1, 12'h030};
  localparam logic [12:0] PATH9_BANK1 = {1'b1, 12'hA05};

  int swap_edge;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    repeat (5) @(negedge clk);
    core_rst = 0;
    repeat (5) @(negedge clk);

    host_write(0, 7, PATH7_BANK0);
    host_write(1, 7, PATH7_BANK1);
    host_write(0, 8, {1'b0, 12'hFFF});
    host_write(1, 8, {1'b1, 12'h0C0});
    host_write(0, 9, PATH9_BANK0);
    repeat (20) @(negedge clk);

    // First header byte one edge before, at and one edge after the edge
    // that first takes the new bank, in both directions
    for (int direction = 0; direction < 2; direction++)
      for (int offset = -1; offset <= 1; offset++) begin
        automatic string name = $sformatf("swap%0d_at%0d", direction, offset);
        bank_at(edge_count + 2, direction);
        settle();
        swap_edge = edge_count + 10;
        bank_at(swap_edge, !direction);
        send(name, swap_edge + offset, 7, 64, `FHS_ST_GOOD);
        settle();
        expect_bank(name, (offset < 0) ? direction : !direction);
      end
    bank_at(edge_count + 2, 0);
    settle();

    // A lookup in each bank, one of them a disabled entry
    send("bank0_path8", edge_count + 2, 8, 64, `FHS_ST_GOOD);
    settle();
    bank_at(edge_count + 2, 1);
    send("bank1_path8", edge_count + 10, 8, 64, `FHS_ST_GOOD);
    settle();
    bank_at(edge_count + 2, 0);
    settle();

    // Old frames ended by their end symbol, TRUNC, a forced LEN end, a cut
    // header and a discard, each in progress at the swap
    for (int kind = 0; kind < 5; kind++) begin
      automatic int          first = edge_count + 4;
      automatic int          path = (kind == 4) ? 8 : 7;
      automatic logic [2:0]  status = (kind == 1 || kind == 3) ? `FHS_ST_TRUNC :
                                      (kind == 2) ? `FHS_ST_LEN : `FHS_ST_GOOD;
      automatic string       name = $sformatf("old_end%0d", kind);
      bank_at(first + ((kind == 3) ? 3 : 30), 1);
      send(name, first, path, 128, status, (kind == 3) ? 5 : 0);
      settle();
      expect_bank(name, 0);
      bank_at(edge_count + 2, 0);
      settle();
    end

    // Old frame ended at the input just before the swap while its end is
    // still in the beat delay, then a new frame, then an old one followed
    // by another old one
    begin
      automatic int first = edge_count + 4;
      automatic int last  = frame_end(first, 64);
      bank_at(last + 3, 1);
      send("ended_before", first, 7, 64, `FHS_ST_GOOD);
      send("new_after", last + 4, 7, 64, `FHS_ST_GOOD);
      settle();
      expect_bank("ended_before", 0);
      expect_bank("new_after", 1);
      bank_at(edge_count + 2, 0);
      settle();
      first = edge_count + 4;
      last  = frame_end(first, 64);
      bank_at(last + 4, 1);
      send("old_first", first, 7, 64, `FHS_ST_GOOD);
      send("old_second", last + 3, 7, 64, `FHS_ST_GOOD);
      settle();
      expect_bank("old_second", 0);
      bank_at(edge_count + 2, 0);
      settle();
    end

    // Bank input away and back inside one frame, then a frame that starts
    // while bank 1 is active and becomes old when bank 0 returns
    begin
      automatic int first = edge_count + 4;
      bank_at(first + 20, 1);
      bank_at(first + 60, 0);
      bank_at(first + 300, 1);
      send("toggled", first, 7, 256, `FHS_ST_GOOD);
      bank_at(edge_count + 40, 0);
      send("bank1_then_old", edge_count + 20, 7, 128, `FHS_ST_GOOD);
      settle();
      expect_bank("toggled", 0);
      expect_bank("bank1_then_old", 1);
    end

    // Swaps with no frame in progress
    bank_at(edge_count + 5, 1);
    bank_at(edge_count + 9, 0);
    bank_at(edge_count + 30, 1);
    settle();
    bank_at(edge_count + 2, 0);
    settle();

    // Single-bit error written into the shadow entry, corrected on a host
    // read and at every lookup once the bank is active
    inject_write(1, 9, PATH9_BANK1, 4);
    host_read(1, 9, PATH9_BANK1);
    inject_write(1, 7, PATH7_BANK1, 33);
    host_read(1, 7, PATH7_BANK1);
    send("shadow_clean", edge_count + 4, 9, 64, `FHS_ST_GOOD);
    settle();
    if (corrected_seen != 0)
      fail($sformatf("%0d corrections counted before the swap", corrected_seen));
    bank_at(edge_count + 2, 1);
    send("shadow_error0", edge_count + 8, 9, 64, `FHS_ST_GOOD);
    send("shadow_error1", edge_count + 4, 9, 96, `FHS_ST_GOOD);
    send("shadow_error2", edge_count + 4, 7, 64, `FHS_ST_GOOD);
    corrected_expected += 3;
    settle();
    expect_bank("shadow_error0", 1);
    bank_at(edge_count + 2, 0);
    settle();

    // Core reset with an old frame in progress, then a lookup in each bank,
    // whose entries the reset keeps
    begin
      automatic int first = edge_count + 4;
      bank_at(first + 40, 1);
      fork
        send("reset_cut", first, 7, 512, `FHS_ST_GOOD);
        begin
          to_edge(first + 120);
          core_rst = 1;
          repeat (3) @(negedge clk);
          core_rst = 0;
        end
      join
      fr_valid = 0;
      settle();
      send("after_reset1", edge_count + 20, 7, 64, `FHS_ST_GOOD);
      corrected_expected++;
      settle();
      bank_at(edge_count + 2, 0);
      send("after_reset0", edge_count + 20, 7, 64, `FHS_ST_GOOD);
      settle();
      expect_bank("after_reset1", 1);
      expect_bank("after_reset0", 0);
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    repeat (20) @(negedge clk);
    for (int f = 0; f < frame_count; f++)
      if (frames[f].passed && !frames[f].bank_known)
        fail({frames[f].name, " never reached the lane"});
    if (corrected_seen != corrected_expected)
      fail($sformatf("%0d corrected lookups counted, expected %0d", corrected_seen, corrected_expected));
    if (discarded_seen != discarded_expected)
      fail($sformatf("%0d path discards counted, expected %0d", discarded_seen, discarded_expected));
    if ($test$plusargs("list"))
      for (int f = 0; f < frame_count; f++)
        $display("%s first %0d last %0d passed %0d", frames[f].name, frames[f].first, frames[f].last,
                 frames[f].passed);
    $display("frames %0d, beats checked %0d, gaps in frames %0d, idle cycles %0d, old_open checked %0d (high %0d)",
             frame_count, beat_checks, gap_checks, idle_checks, old_checks, old_high);
    $display("corrected lookups %0d, path discards %0d, errors %0d", corrected_seen, discarded_seen, errors);
    if (errors == 0)
      $display("PASS tb_router_bank");
    else
      $display("FAIL tb_router_bank");
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL tb_router_bank timeout");
    $finish;
  end

endmodule
