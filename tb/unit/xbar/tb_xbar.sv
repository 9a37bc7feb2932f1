// ----------------------------------------------------------------------------
// tb_xbar.sv  Crossbar selection across bank swaps
// ----------------------------------------------------------------------------

`timescale 1ps/1ps
`include "fhs_defs.vh"

module tb_xbar;

  localparam int LANES       = 12;
  localparam int WIDTH       = 36;
  localparam int XBAR_CYCLES = 3;
  localparam int MAX_FRAMES  = 256;
  localparam int HISTORY     = 1 << 15;
  localparam int LOST_WINDOW = 6;

  // ==========================================================================
  // Clock and device
  // ==========================================================================

  bit clk = 0;
  always #8000 clk = !clk;

  logic                   core_rst = 1;
  logic [LANES*WIDTH-1:0] lanes_in = '0;
  logic [LANES*4-1:0]     out_src0 = {LANES{4'd15}}, out_src1 = {LANES{4'd15}};
  logic                   marker = 0;
  wire  [LANES*WIDTH-1:0] lanes_out;
  wire  [LANES-1:0]       on_bank;
  wire  [LANES-1:0]       lost_start;

  xbar dut (
    .core_clk   (clk),
    .core_rst   (core_rst),
    .lanes_in   (lanes_in),
    .out_src0   (out_src0),
    .out_src1   (out_src1),
    .marker     (marker),
    .lanes_out  (lanes_out),
    .on_bank    (on_bank),
    .lost_start (lost_start)
  );

  // ==========================================================================
  // Edge count and errors
  // ==========================================================================

  // Inputs change on the falling edge. Read there, edge_count is the number
  // of the rising edge that takes them into the source register, which is
  // the port cycle of a beat. Read on a rising edge, it is that edge's
  // number, and the outputs seen are those of the edge before.
  int edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  int    errors = 0;
  string scenario = "";

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %s edge %0d: %s", scenario, edge_count, message);
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  // Frame times are port cycles, the cycle a beat is on lanes_in. The marker
  // cycle m of a scenario is the one whose beats the routers took in s - 1,
  // so old-bank starts come up to m and new-bank starts from m + 1. These
  // beats are at the selection stage in m + 1, with the marker. The core
  // delays the marker 12 cycles from the routers' bank input, so the marker
  // port changes in m + 1 and the crossbar uses it unregistered.
  // +marker_port=N moves it, to tell a one-cycle shift from other faults.
  typedef struct {
    int          lane;
    bit          bank;
    logic [11:0] mask;
    int          first;
    int          beats;       // sop and eop included
    logic [2:0]  status;
    string       name;
  } frame_t;

  frame_t frames [MAX_FRAMES];
  int     frame_count = 0;

  function automatic int beat_cycle(input int first, input int n);
    return first + n + n / 4;
  endfunction

  function automatic int frame_last(input int f);
    return beat_cycle(frames[f].first, frames[f].beats - 1);
  endfunction

  // Beat n of a frame, or -1 for its gap cycles and outside it
  function automatic int beat_index(input int f, input int cycle);
    automatic int offset = cycle - frames[f].first;
    if (offset < 0 || cycle > frame_last(f) || offset % 5 == 4)
      return -1;
    return offset - offset / 5;
  endfunction

  function automatic logic [WIDTH-1:0] beat_of(input int f, input int n);
    automatic bit          sop = n == 0;
    automatic bit          eop = n == frames[f].beats - 1;
    automatic logic [7:0]  data = 8'((f * 29 + n * 7 + 3) & 255);
    automatic logic [7:0]  aux = 8'((f * 13 + n * 5 + 1) & 255);
    return {frames[f].bank, 1'b1, sop, eop, data, eop ? frames[f].status : 3'd0, aux,
            frames[f].mask, 1'(f & 1)};
  endfunction

  function automatic int add_frame(input string name, input int lane, input bit bank,
                                   input logic [11:0] mask, input int first, input int payload,
                                   input logic [2:0] status = `FHS_ST_GOOD);
    automatic int f = frame_count;
    frames[f] = '{lane, bank, mask, first, 8 + payload + 4 + 1, status, name};
    frame_count++;
    for (int g = 0; g < f; g++)
      if (frames[g].lane == lane && frames[g].first <= frame_last(f) + 2 && frame_last(g) + 2 >= first)
        $display("ERROR bench: %s overlaps %s on lane %0d", name, frames[g].name, lane);
    return f;
  endfunction

  function automatic int end_of(input int f);
    return frame_last(f);
  endfunction

  // ==========================================================================
  // Lane driver
  // ==========================================================================

  int marker_port = 1;
  int marker_cycles [$];
  int marker_values [$];

  function automatic bit port_bank(input int k);
    automatic bit value = 0;
    for (int i = 0; i < marker_cycles.size(); i++)
      if (marker_cycles[i] + 1 <= k)
        value = 1'(marker_values[i]);
    return value;
  endfunction

  always @(negedge clk) begin
    automatic logic [LANES*WIDTH-1:0] next = '0;
    automatic int k = edge_count;
    for (int lane = 0; lane < LANES; lane++) begin
      next[WIDTH*lane + 35] = port_bank(k);
      for (int f = 0; f < frame_count; f++)
        if (frames[f].lane == lane && k >= frames[f].first && k <= frame_last(f)) begin
          if (beat_index(f, k) >= 0)
            next[WIDTH*lane +: WIDTH] = beat_of(f, beat_index(f, k));
          else
            next[WIDTH*lane + 35] = frames[f].bank;
        end
    end
    lanes_in <= next;
  end

  // ==========================================================================
  // Expected outputs
  // ==========================================================================

  // Fixed lists with head and tail, because queues in an unpacked array
  // lose entries in Verilator 5.046
  localparam int LIST = 64;
  int expected_frames [LANES][LIST];
  int frames_head     [LANES];
  int frames_tail     [LANES];
  int expected_lost   [LANES][LIST];
  bit lost_done       [LANES][LIST];
  int lost_tail       [LANES];
  int serve_at        [LANES];
  bit bank_unchecked  [LANES];
  bit order_unchecked [LANES];
  int lost_seen = 0, frames_seen = 0, beats_seen = 0, cut_seen = 0;

  task automatic expect_frame(input int o, input int f);
    expected_frames[o][frames_tail[o]] = f;
    frames_tail[o]++;
  endtask

  task automatic expect_lost(input int o, input int f);
    expected_lost[o][lost_tail[o]] = frames[f].first;
    lost_done[o][lost_tail[o]]     = 0;
    lost_tail[o]++;
  endtask

  function automatic int next_expected(input int o);
    return (frames_head[o] < frames_tail[o]) ? expected_frames[o][frames_head[o]] : -1;
  endfunction

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  int track [LANES];
  bit on_history [HISTORY][LANES];
  int last_reset = -100;

  function automatic bit addressed(input int f, input int o);
    return frames[f].mask[o];
  endfunction

  function automatic int find_start(input int o, input int cycle);
    automatic int found = -1;
    for (int f = 0; f < frame_count; f++)
      if (frames[f].first == cycle &&
          (frames[f].lane == int'(out_src0[4*o +: 4]) || frames[f].lane == int'(out_src1[4*o +: 4]))) begin
        if (next_expected(o) == f)
          return f;
        found = f;
      end
    return found;
  endfunction

  task automatic check_beat(input int o, input logic [WIDTH-1:0] seen, input int f, input int n);
    automatic logic [WIDTH-1:0] sent = beat_of(f, n);
    automatic bit               eop  = sent[32];
    beats_seen++;
    if (seen[35:32] !== sent[35:32])
      fail($sformatf("output %0d beat %0d of %s: bank, valid, sop, eop %b, expected %b", o, n,
                     frames[f].name, seen[35:32], sent[35:32]));
    if (eop ? (seen[26:24] !== sent[23:21] || seen[23:21] !== sent[23:21]) : seen[31:24] !== sent[31:24])
      fail($sformatf("output %0d beat %0d of %s: data %h status %0d", o, n, frames[f].name,
                     seen[31:24], seen[23:21]));
    if (seen[20:13] !== sent[20:13] || seen[0] !== sent[0])
      fail($sformatf("output %0d beat %0d of %s: aux or tvalid", o, n, frames[f].name));
    if (seen[12:1] !== (12'(sent[1 + o]) << o))
      fail($sformatf("output %0d beat %0d of %s: mask %h", o, n, frames[f].name, seen[12:1]));
  endtask

  always @(posedge clk) begin
    automatic int k = edge_count;
    for (int o = 0; o < LANES; o++)
      on_history[k % HISTORY][o] = on_bank[o];

    if (core_rst) begin
      last_reset = k;
      for (int o = 0; o < LANES; o++)
        track[o] = -1;
    end else if (k - last_reset > 1) begin
      for (int o = 0; o < LANES; o++) begin
        automatic logic [WIDTH-1:0] seen = lanes_out[WIDTH*o +: WIDTH];
        automatic int               cycle = k - XBAR_CYCLES;

        // Lost starts, each matched to one expected within its window
        if (lost_start[o]) begin
          automatic bit matched = 0;
          for (int n = 0; n < lost_tail[o]; n++)
            if (!lost_done[o][n] && k >= expected_lost[o][n] + 1 && k <= expected_lost[o][n] + LOST_WINDOW) begin
              lost_done[o][n] = 1;
              matched = 1;
              lost_seen++;
              break;
            end
          if (!matched)
            fail($sformatf("lost_start of output %0d that no lost start explains", o));
        end
        for (int n = 0; n < lost_tail[o]; n++)
          if (!lost_done[o][n] && k > expected_lost[o][n] + LOST_WINDOW) begin
            fail($sformatf("output %0d: no lost_start for the start at %0d", o, expected_lost[o][n]));
            lost_done[o][n] = 1;
          end

        // A frame not addressed to the output may stop at a move, or end
        // there with an end beat of its own
        if (track[o] >= 0 && !addressed(track[o], o) && beat_index(track[o], cycle) >= 0 &&
            (!seen[34] || (seen[32] && beat_index(track[o], cycle) != frames[track[o]].beats - 1))) begin
          track[o] = -1;
          cut_seen++;
          seen[34] = 1'b0;
        end

        if (seen[34] && seen[33]) begin
          automatic int f = find_start(o, cycle);
          if (track[o] >= 0 && addressed(track[o], o))
            fail($sformatf("output %0d: start inside %s", o, frames[track[o]].name));
          track[o] = f;
          if (f < 0) begin
            fail($sformatf("output %0d: start that no frame on its sources explains", o));
          end else if (addressed(f, o)) begin
            frames_seen++;
            if (next_expected(o) == f)
              frames_head[o]++;
            else if (!order_unchecked[o])
              fail($sformatf("output %0d took %s, expected %s", o, frames[f].name,
                             next_expected(o) >= 0 ? frames[next_expected(o)].name : "nothing"));
          end
        end

        if (track[o] >= 0) begin
          automatic int n = beat_index(track[o], cycle);
          if (n >= 0 && !seen[34]) begin
            fail($sformatf("output %0d: beat %0d of %s missing", o, n, frames[track[o]].name));
            track[o] = -1;
          end else if (n < 0 && seen[34]) begin
            fail($sformatf("output %0d: beat in a gap of %s", o, frames[track[o]].name));
          end else if (n < 0 && seen[35] !== frames[track[o]].bank) begin
            fail($sformatf("output %0d: gap in %s carries bank %b", o, frames[track[o]].name, seen[35]));
          end else if (n >= 0) begin
            check_beat(o, seen, track[o], n);
            if (n == frames[track[o]].beats - 1)
              track[o] = -1;
          end
        end else if (seen[34] && !seen[33]) begin
          fail($sformatf("output %0d: beat outside a frame", o));
        end
      end
    end
  end

  // ==========================================================================
  // Scenario control
  // ==========================================================================

  int bank_lag = -1;

  task automatic to_edge(input int target);
    if (edge_count > target)
      $display("ERROR bench: %s edge %0d already passed", scenario, target);
    while (edge_count < target) @(negedge clk);
  endtask

  task automatic marker_to(input int target, input bit value);
    marker_cycles.push_back(target);
    marker_values.push_back(value);
    fork
      begin
        to_edge(target + marker_port);
        marker = value;
      end
    join_none
  endtask

  task automatic source(input int o, input int bank0, input int bank1);
    out_src0[4*o +: 4] = 4'(bank0);
    out_src1[4*o +: 4] = 4'(bank1);
  endtask

  // Reset, sources, then frames relative to the marker cycle the caller
  // receives in base
  task automatic begin_scenario(input string name, output int base);
    scenario = name;
    @(negedge clk);
    core_rst = 1;
    marker = 0;
    frame_count = 0;
    marker_cycles.delete();
    marker_values.delete();
    for (int o = 0; o < LANES; o++) begin
      frames_head[o] = 0;
      frames_tail[o] = 0;
      lost_tail[o]   = 0;
      serve_at[o] = -1;
      bank_unchecked[o] = 0;
      order_unchecked[o] = 0;
      source(o, 15, 15);
    end
    repeat (3) @(negedge clk);
    core_rst = 0;
    base = edge_count + 600;
  endtask

  // Every output's on_bank changes once at each marker, an unchanged output
  // and one that moves at once after the same lag, a held one as many
  // cycles later as its move
  task automatic check_on_bank(input int stop);
    for (int i = 0; i < marker_cycles.size(); i++) begin
      automatic int m = marker_cycles[i];
      automatic int window_end = (i + 1 < marker_cycles.size()) ? marker_cycles[i + 1] : stop;
      automatic bit value = 1'(marker_values[i]);
      for (int o = 0; o < LANES; o++) begin
        automatic int serve = (serve_at[o] >= 0 && i == 0) ? serve_at[o] : m + 1;
        automatic int change = -1;
        if (bank_unchecked[o]) continue;
        for (int k = m; k < window_end; k++)
          if (on_history[k % HISTORY][o] == value) begin
            change = k;
            break;
          end
        if (change < 0) begin
          fail($sformatf("output %0d: on_bank never showed bank %0d after the marker at %0d", o, value, m));
          continue;
        end
        if (bank_lag < 0 && serve == m + 1) begin
          bank_lag = change - m;
          $display("on_bank follows the marker after %0d cycles", bank_lag);
        end
        if (bank_lag >= 0 && change != m + bank_lag + (serve - m - 1))
          fail($sformatf("output %0d: on_bank changed at %0d, expected %0d (serves the new lane from %0d)",
                         o, change, m + bank_lag + (serve - m - 1), serve));
        for (int k = change; k < window_end; k++)
          if (on_history[k % HISTORY][o] != value) begin
            fail($sformatf("output %0d: on_bank left bank %0d at %0d", o, value, k));
            break;
          end
      end
    end
  endtask

  task automatic end_scenario();
    automatic int stop = 0;
    for (int f = 0; f < frame_count; f++)
      if (frame_last(f) > stop) stop = frame_last(f);
    for (int i = 0; i < marker_cycles.size(); i++)
      if (marker_cycles[i] > stop) stop = marker_cycles[i];
    stop += 40;
    to_edge(stop);
    for (int o = 0; o < LANES; o++) begin
      for (int n = frames_head[o]; n < frames_tail[o]; n++)
        fail($sformatf("output %0d never took %s", o, frames[expected_frames[o][n]].name));
      for (int n = 0; n < lost_tail[o]; n++)
        if (!lost_done[o][n])
          fail($sformatf("output %0d: no lost_start for the start at %0d", o, expected_lost[o][n]));
    end
    check_on_bank(stop);
    $display("%s: frames %0d, taken by outputs %0d, beats %0d, lost starts %0d, errors %0d", scenario,
             frame_count, frames_seen, beats_seen, lost_seen, errors);
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  int m, m2, f, g, h, e;

  initial begin
    void'($value$plusargs("marker_port=%d", marker_port));
    repeat (5) @(negedge clk);

    // Unchanged outputs, each with a start in one of the twelve cycles up to
    // the marker, then a new-bank and an old-bank frame after it
    begin_scenario("unchanged", m);
    for (int o = 0; o < LANES; o++) begin
      source(o, o, o);
      g = add_frame($sformatf("early%0d", o), o, 0, 12'h001 << o, m - 300, 64);
      expect_frame(o, g);
      f = add_frame($sformatf("at_minus%0d", o), o, 0, 12'h001 << o, m - o, 64);
      g = add_frame($sformatf("new%0d", o), o, 1, 12'h001 << o, end_of(f) + 3, 64);
      h = add_frame($sformatf("late_old%0d", o), o, 0, 12'h001 << o, end_of(g) + 3, 68);
      expect_frame(o, f);
      expect_frame(o, g);
      expect_frame(o, h);
    end
    marker_to(m, 1);
    end_scenario();

    // A second marker before a changed output has moved. Output 11 is held
    // by its long frame, and its choice after the second marker is left open.
    begin_scenario("second_marker", m);
    m2 = m + 40;
    for (int o = 0; o < 11; o++) begin
      source(o, o, o);
      g = add_frame($sformatf("first%0d", o), o, 0, 12'h001 << o, m - o, 0);
      expect_frame(o, g);
      g = add_frame($sformatf("second%0d", o), o, 1, 12'h001 << o, m2 - o, 0);
      expect_frame(o, g);
      g = add_frame($sformatf("third%0d", o), o, 0, 12'h001 << o, m2 + 200, 64);
      expect_frame(o, g);
    end
    source(11, 11, 10);
    g = add_frame("held11", 11, 0, 12'h800, m - 100, 2048);
    expect_frame(11, g);
    order_unchecked[11] = 1;
    bank_unchecked[11] = 1;
    marker_to(m, 1);
    marker_to(m2, 0);
    end_scenario();

    // Changed outputs on even numbers, with an unchanged output on every
    // odd lane taking the frames addressed to it
    begin_scenario("changed", m);
    for (int o = 1; o < LANES; o += 2)
      source(o, o, o);

    // Output 0: the new start one cycle after the old end
    source(0, 0, 1);
    f = add_frame("old0", 0, 0, 12'h001, m - 60, 64);
    g = add_frame("new0", 1, 1, 12'h003, end_of(f) + 1, 64);
    h = add_frame("next0", 1, 1, 12'h003, end_of(g) + 3, 64);
    expect_frame(0, f); expect_frame(0, g); expect_frame(0, h);
    expect_frame(1, g); expect_frame(1, h);
    serve_at[0] = end_of(f) + 1;

    // Output 2: the old frame ends with TRUNC, the new start two cycles later
    source(2, 2, 3);
    f = add_frame("old2", 2, 0, 12'h004, m - 30, 128, `FHS_ST_TRUNC);
    g = add_frame("new2", 3, 1, 12'h00C, end_of(f) + 2, 64);
    expect_frame(2, f); expect_frame(2, g);
    expect_frame(3, g);
    serve_at[2] = end_of(f) + 1;

    // Output 4: a new start in the cycle of the old end is lost
    source(4, 4, 5);
    f = add_frame("old4", 4, 0, 12'h010, m - 10, 64);
    g = add_frame("same_cycle4", 5, 1, 12'h030, end_of(f), 64);
    h = add_frame("after4", 5, 1, 12'h030, end_of(g) + 3, 64);
    expect_frame(4, f); expect_frame(4, h);
    expect_lost(4, g);
    expect_frame(5, g); expect_frame(5, h);
    serve_at[4] = end_of(f) + 1;

    // Output 6: the marker inside a 2,048-byte frame. New-bank starts for
    // output 6 on the new lane are lost until it ends, one for output 7 only
    // is not.
    source(6, 6, 7);
    f = add_frame("long6", 6, 0, 12'h040, m - 500, 2048);
    expect_frame(6, f);
    serve_at[6] = end_of(f) + 1;
    e = m + 1;
    for (int n = 0; e <= end_of(f) + 200; n++) begin
      g = add_frame($sformatf("tap6_%0d", n), 7, 1, (n == 3) ? 12'h080 : 12'h0C0, e, 64);
      if (n != 3 && e <= end_of(f))
        expect_lost(6, g);
      if (n != 3 && e > end_of(f))
        expect_frame(6, g);
      expect_frame(7, g);
      e = end_of(g) + 3;
    end

    // Output 8: the old end in the marker cycle, the new start in the next
    source(8, 8, 9);
    f = add_frame("old8", 8, 0, 12'h100, m - beat_cycle(0, 8 + 64 + 4), 64);
    g = add_frame("new8", 9, 1, 12'h300, m + 1, 64);
    expect_frame(8, f); expect_frame(8, g);
    expect_frame(9, g);

    // Output 10: the old lane carries a long frame for output 11 only, which
    // never holds the selector, so a start two cycles after the marker is
    // taken
    source(10, 10, 11);
    f = add_frame("other10", 10, 0, 12'h800, m - 400, 2048);
    g = add_frame("new10", 11, 1, 12'hC00, m + 2, 64);
    expect_frame(10, g);
    expect_frame(11, g);
    marker_to(m, 1);
    end_scenario();

    // Hunting on the new lane, relink of the new source and sources without
    // a lane
    begin_scenario("hunting", m);
    source(0, 0, 1);
    g = add_frame("before0", 0, 0, 12'h001, m - 400, 64);
    expect_frame(0, g);
    f = add_frame("running1", 1, 0, 12'h001, m - 20, 128);
    g = add_frame("blanked1", 1, 0, 12'h001, end_of(f) + 3, 64);
    h = add_frame("new1", 1, 1, 12'h001, end_of(g) + 3, 64);
    expect_lost(0, g);
    expect_frame(0, h);
    source(2, 13, 13);
    void'(add_frame("lane2", 2, 0, 12'hFFF, m - 50, 64));
    source(3, 12, 4);
    void'(add_frame("old4", 4, 0, 12'h008, m - 200, 64));
    g = add_frame("new4", 4, 1, 12'h008, m + 1, 64);
    expect_frame(3, g);
    source(5, 5, 14);
    f = add_frame("held5", 5, 0, 12'h020, m - 100, 128);
    expect_frame(5, f);
    void'(add_frame("after5", 5, 1, 12'h020, end_of(f) + 3, 64));
    serve_at[5] = end_of(f) + 1;
    source(6, 15, 15);
    void'(add_frame("lane6", 6, 1, 12'h040, m + 30, 64));
    source(8, 8, 9);
    void'(add_frame("before9", 9, 0, 12'h100, m - 500, 64));
    g = add_frame("relinked9", 9, 1, 12'h100, m + 600, 64);
    expect_frame(8, g);

    // Output 10: the old end one cycle after the marker meets the first
    // new-bank start, which is lost, then an old-bank start for another
    // output on the new lane, which is not
    source(10, 10, 11);
    f = add_frame("old10", 10, 0, 12'h400, m + 1 - beat_cycle(0, 8 + 64 + 4), 64);
    g = add_frame("lost11", 11, 1, 12'h400, m + 1, 64);
    h = add_frame("other11", 11, 0, 12'h800, end_of(g) + 3, 64);
    expect_frame(10, f);
    expect_lost(10, g);
    g = add_frame("new11", 11, 1, 12'h400, end_of(h) + 3, 64);
    expect_frame(10, g);
    serve_at[10] = m + 2;
    marker_to(m, 1);
    end_scenario();

    // Core reset with a changed output held by its old frame. The reset
    // returns every output to its bank 0 source, which then waits for the
    // next start on that lane.
    begin_scenario("core_reset", m);
    source(0, 0, 1);
    source(1, 1, 1);
    f = add_frame("held0", 0, 0, 12'h001, m - 300, 2048);
    expect_frame(0, f);
    void'(add_frame("tap1", 1, 1, 12'h003, m + 5, 64));
    g = add_frame("running1", 1, 1, 12'h003, m + 200, 512);
    expect_lost(0, g - 1);
    expect_lost(0, g);
    expect_frame(1, g - 1);
    expect_frame(1, g);
    h = add_frame("after0", 0, 0, 12'h001, end_of(f) + 3, 64);
    expect_frame(0, h);
    g = add_frame("after1", 1, 0, 12'h002, end_of(g) + 3, 64);
    expect_frame(1, g);
    marker_to(m, 1);
    to_edge(m + 400);
    core_rst = 1;
    marker = 0;
    marker_cycles.delete();
    marker_values.delete();
    // Frames cut by the reset are not owed, and the reset state is bank 0
    frames_head[0] = frames_tail[0];
    frames_head[1] = frames_tail[1];
    expect_frame(0, h);
    expect_frame(1, frame_count - 1);
    repeat (3) @(negedge clk);
    core_rst = 0;
    for (int o = 0; o < LANES; o++)
      bank_unchecked[o] = 1;
    end_scenario();
    for (int o = 0; o < LANES; o++)
      if (on_bank[o] !== 1'b0)
        fail($sformatf("output %0d: on_bank %b after the core reset", o, on_bank[o]));

    $display("lost starts matched %0d, frames for other outputs cut at a move %0d, errors %0d", lost_seen,
             cut_seen, errors);
    if (errors == 0)
      $display("PASS tb_xbar");
    else
      $display("FAIL tb_xbar");
    $finish;
  end

  initial begin
    #(64'd5_000_000_000);
    $display("FAIL tb_xbar timeout");
    $finish;
  end

endmodule
