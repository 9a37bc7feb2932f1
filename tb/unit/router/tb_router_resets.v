// ----------------------------------------------------------------------------
// tb_router_resets.v  Routers and crossbar through random core resets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_router_resets;

  localparam LINKS      = 12;
  localparam MAX_FRAMES = 1 << 18;
  localparam SAFE       = 24;     // cycles from a frame's eop to the lanes, with margin

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  integer seed, first_seed, resets;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    first_seed = seed;
    if (!$value$plusargs("resets=%d", resets))
      resets = 1000;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  reg core_clk = 1'b0;
  reg core_rst = 1'b1;

  always #8 core_clk = !core_clk;

  reg  [11:0]       fr_valid = 12'd0, fr_sop = 12'd0, fr_eop = 12'd0;
  reg  [12*8-1:0]   fr_data   = 0;
  reg  [12*3-1:0]   fr_status = 0;
  reg  [12*32-1:0]  fr_t_rx   = 0;
  reg  [11:0]       pt_wr     = 12'd0;
  reg  [7:0]        pt_addr   = 8'd0;
  reg  [12:0]       pt_wdata  = 13'd0;
  reg  [12*4-1:0]   out_src   = {12{4'd15}};
  wire [11:0]       pt_rvalid, inj_done;
  wire [12*13-1:0]  pt_rdata;
  wire [12*36-1:0]  lanes, lanes_out;
  wire [12*8-1:0]   events;

  router_slice dut (
    .core_clk(core_clk), .core_rst(core_rst),
    .fr_valid(fr_valid), .fr_sop(fr_sop), .fr_eop(fr_eop), .fr_data(fr_data),
    .fr_status(fr_status), .fr_t_rx(fr_t_rx),
    .delay_d({12{32'd0}}), .delay_valid(12'd0), .tb_loaded(1'b0), .tb_offset_lo(32'd0),
    .active_bank(1'b0),
    .pt_wr(pt_wr), .pt_bank(1'b0), .pt_addr(pt_addr), .pt_wdata(pt_wdata),
    .pt_rd(12'd0), .pt_rvalid(pt_rvalid), .pt_rdata(pt_rdata),
    .inj_arm(12'd0), .inj_bit(6'd0), .inj_double(1'b0), .inj_done(inj_done),
    .out_src(out_src), .lanes(lanes), .lanes_out(lanes_out), .events(events)
  );

  // A second crossbar sees every lane with all but its valid bit replaced
  // by random bits while valid is low. Its outputs must match the slice's
  // wherever they are valid.
  reg  [12*35-1:0] poison;
  reg  [12*36-1:0] poisoned;
  wire [12*36-1:0] shadow_out;
  integer          lane;

  always @* begin
    poisoned = lanes;
    for (lane = 0; lane < LINKS; lane = lane + 1)
      if (!lanes[36*lane + 34]) begin
        poisoned[36*lane +: 34]  = poison[35*lane +: 34];
        poisoned[36*lane + 35]   = poison[35*lane + 34];
      end
  end

  xbar shadow (
    .core_clk(core_clk), .core_rst(core_rst),
    .lanes_in(poisoned), .out_src0(out_src), .out_src1(out_src), .marker(1'b0),
    .lanes_out(shadow_out), .on_bank(), .lost_start()
  );

  integer errors = 0;

  task fail;
    input [8*64-1:0] what;
    input integer    a;
    input integer    b;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("FAIL %0t ns: %0s (%0d, %0d)", $time, what, a, b);
    end
  endtask

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------

  // Path entries 0 to 11 are enabled on every router and 12 to 15 are
  // disabled. Every other entry is never written and reads as disabled.
  reg [11:0] entry_mask [0:15];

  reg [15:0] frame_path    [0:MAX_FRAMES-1];
  reg [15:0] frame_length  [0:MAX_FRAMES-1];
  reg [2:0]  frame_status  [0:MAX_FRAMES-1];
  reg [3:0]  frame_link    [0:MAX_FRAMES-1];
  integer    frame_last    [0:MAX_FRAMES-1];    // index of the eop beat
  integer    frame_cut     [0:MAX_FRAMES-1];    // header beats before the eop, 0 for a whole header
  integer    frame_epoch   [0:MAX_FRAMES-1];
  integer    frame_end     [0:MAX_FRAMES-1];    // cycle of the eop beat, -1 before
  integer    frame_lane    [0:MAX_FRAMES-1];
  reg [11:0] outputs_owed  [0:MAX_FRAMES-1];   // outputs that have not yet shown the frame
  reg        frame_forward [0:MAX_FRAMES-1];
  integer    frame_count = 0;

  function [31:0] t_rx_of;
    input integer id;
    begin
      t_rx_of = 32'h5000_0003 + 32'd977 * id;
    end
  endfunction

  // Beat of a frame at an index, {sop, eop, data, status}
  function [12:0] beat_of;
    input integer id;
    input integer index;
    reg [63:0] header;
    begin
      header = {frame_path[id], id[31:0], frame_length[id]};
      if (index == frame_last[id])
        beat_of = {2'b01, 8'd0, frame_status[id]};
      else if (index < 8)
        beat_of = {index == 0, 1'b0, header[63 - 8*index -: 8], 3'd0};
      else
        beat_of = {2'b00, id[7:0] ^ index[7:0] ^ 8'h5A, 3'd0};
    end
  endfunction

  // Random frame on a link, with the router's decision from its header
  integer kind, payload;
  reg     path_bad, length_bad;

  task new_frame;
    input integer link;
    input integer epoch;
    integer id;
    begin
      id   = frame_count;
      kind = {$random(seed)} % 100;
      if (id == MAX_FRAMES - 1) begin
        $display("FAIL tb_router_resets, more than %0d frames", MAX_FRAMES - 1);
        $finish;
      end

      frame_link[id]   = link;
      frame_epoch[id]  = epoch;
      frame_end[id]    = -1;
      frame_lane[id]   = 0;
      frame_status[id] = kind < 10 ? 3'd1 + {$random(seed)} % 7 : 3'd0;
      frame_path[id]   = {$random(seed)} % 12;
      frame_length[id] = 64 + 4 * ({$random(seed)} % 50);
      frame_cut[id]    = 0;
      payload          = frame_length[id];

      if (kind >= 60 && kind < 68)
        frame_path[id] = 12 + {$random(seed)} % 240;
      else if (kind >= 68 && kind < 74)
        frame_path[id][15:8] = 1 + {$random(seed)} % 255;
      else if (kind >= 74 && kind < 86) begin
        case ({$random(seed)} % 5)
          0: frame_length[id] = 60;
          1: frame_length[id] = 2052;
          2: frame_length[id] = 66;
          3: frame_length[id] = 0;
          default: frame_length[id] = 16'hF000 + {$random(seed)} % 4096;
        endcase
        payload = {$random(seed)} % 70;
      end else if (kind >= 86 && kind < 94)
        frame_cut[id] = 1 + {$random(seed)} % 7;

      frame_last[id] = frame_cut[id] > 0 ? frame_cut[id] : 8 + payload;

      path_bad   = frame_path[id][15:8] != 0 || frame_path[id][7:0] >= 12;
      length_bad = frame_length[id] < 64 || frame_length[id] > 2048 || frame_length[id] % 4 != 0;
      frame_forward[id] = frame_cut[id] == 0 && !path_bad && !length_bad;
      outputs_owed[id] = 12'd0;
      for (lane = 0; lane < LINKS; lane = lane + 1)
        if (frame_forward[id] && out_src[4*lane +: 4] == link)
          outputs_owed[id][lane] = 1'b1;

      frame_count = frame_count + 1;
    end
  endtask

  // Event bit that a frame's decision raises, -1 for none
  function integer event_of;
    input integer id;
    begin
      if (frame_cut[id] > 0)
        event_of = 1;
      else if (frame_path[id][15:8] != 0 || frame_path[id][7:0] >= 12)
        event_of = 0;
      else if (frame_forward[id])
        event_of = -1;
      else
        event_of = 1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Events, counted per reset interval
  // --------------------------------------------------------------------------

  // An event is sure when its decision beat left the link more than four
  // cycles before the next reset, and may be lost to the reset after that.
  integer seen_events  [0:LINKS*8-1];
  integer sure_events  [0:LINKS*8-1];
  integer maybe_events [0:LINKS*8-1];
  integer decided_cycle [0:LINKS*4-1];   // last four decisions per link
  integer decided_bit   [0:LINKS*4-1];
  integer decided_next  [0:LINKS-1];
  integer link, bit_index, entry;

  task clear_events;
    begin
      for (entry = 0; entry < LINKS*8; entry = entry + 1) begin
        seen_events[entry]  = 0;
        sure_events[entry]  = 0;
        maybe_events[entry] = 0;
      end
      for (entry = 0; entry < LINKS*4; entry = entry + 1)
        decided_cycle[entry] = -100;
    end
  endtask

  task decided;
    input integer link_number;
    input integer bit_number;
    input integer at;
    begin
      if (bit_number >= 0) begin
        sure_events[8*link_number + bit_number] = sure_events[8*link_number + bit_number] + 1;
        entry = 4*link_number + decided_next[link_number];
        decided_cycle[entry] = at;
        decided_bit[entry]   = bit_number;
        decided_next[link_number] = (decided_next[link_number] + 1) % 4;
      end
    end
  endtask

  task check_events;
    input integer reset_cycle;
    begin
      for (entry = 0; entry < LINKS*4; entry = entry + 1)
        if (decided_cycle[entry] >= reset_cycle - 4) begin
          link = entry / 4;
          sure_events[8*link + decided_bit[entry]]  = sure_events[8*link + decided_bit[entry]] - 1;
          maybe_events[8*link + decided_bit[entry]] = maybe_events[8*link + decided_bit[entry]] + 1;
        end
      for (entry = 0; entry < LINKS*8; entry = entry + 1)
        if (seen_events[entry] < sure_events[entry] ||
            seen_events[entry] > sure_events[entry] + maybe_events[entry]) begin
          errors = errors + 1;
          if (errors <= 20)
            $display("FAIL %0t ns: link %0d event %0d seen %0d times, expected %0d to %0d",
                     $time, entry / 8, entry % 8, seen_events[entry], sure_events[entry],
                     sure_events[entry] + maybe_events[entry]);
        end
      clear_events;
    end
  endtask

  // --------------------------------------------------------------------------
  // Lane observers, routers 0 to 11 then crossbar outputs 0 to 11
  // --------------------------------------------------------------------------

  reg        open_frame [0:23];
  integer    open_id    [0:23];
  integer    open_index [0:23];
  reg [63:0] open_bytes [0:23];
  reg [63:0] open_aux   [0:23];
  reg [11:0] open_mask  [0:23];
  integer    epoch = 0;
  integer    lane_beats = 0, output_beats = 0, frames_whole = 0;
  integer    marks_without_valid [0:1];

  task observe;
    input integer n;
    input [34:0]  beat;
    reg        valid, sop, eop, tvalid;
    reg [7:0]  data, aux;
    reg [2:0]  status;
    reg [11:0] mask;
    reg [12:0] expected;
    reg [63:0] aux_bytes;
    integer    index, id, o, source;
    begin
      {valid, sop, eop, data, status, aux, mask, tvalid} = beat;
      o      = n - 12;
      source = n < 12 ? n : out_src[4*o +: 4];

      if (!valid) begin
        if (sop || eop)
          marks_without_valid[n / 12] = marks_without_valid[n / 12] + 1;
      end else begin
        if (n < 12)
          lane_beats = lane_beats + 1;
        else
          output_beats = output_beats + 1;

        if (sop) begin
          if (open_frame[n])
            fail("sop inside a frame on lane", n, open_id[n]);
          open_frame[n] = 1'b1;
          open_id[n]    = -1;
          open_index[n] = 0;
          open_mask[n]  = mask;
        end else if (!open_frame[n])
          fail("beat outside a frame on lane", n, 0);

        if (open_frame[n]) begin
          index = open_index[n];
          if (index < 8) begin
            open_bytes[n][63 - 8*index -: 8] = data;
            open_aux[n][63 - 8*index -: 8]   = aux;
          end

          // The stamp carries the frame number
          if (index == 5) begin
            id = open_bytes[n][47:16];
            open_id[n] = id;
            if (id < 0 || id >= frame_count)
              fail("unknown frame on lane", n, id);
            else if (frame_epoch[id] != epoch)
              fail("frame from before the reset on lane", n, id);
            else if (!frame_forward[id])
              fail("frame not forwarded on lane", n, id);
            else if (frame_link[id] != source)
              fail("frame of another link on lane", n, id);
          end

          id = open_id[n];
          if (eop && id < 0)
            fail("frame ended inside its header on lane", n, index);
          if (id >= 0 && id < frame_count && frame_epoch[id] == epoch) begin
            aux_bytes = {t_rx_of(id), id[31:0]};
            if (index == 5)
              for (index = 0; index <= 5; index = index + 1) begin
                expected = beat_of(id, index);
                if (open_bytes[n][63 - 8*index -: 8] !== expected[10:3])
                  fail("header byte on lane", n, index);
                if (open_aux[n][63 - 8*index -: 8] !== aux_bytes[63 - 8*index -: 8])
                  fail("aux on lane", n, index);
              end
            index    = open_index[n];
            expected = beat_of(id, index);
            if (index > 5 && (data !== (n >= 12 && eop ? {5'd0, frame_status[id]} : expected[10:3])))
              fail("data on lane", n, index);
            if ({sop, eop} !== expected[12:11])
              fail("sop or eop on lane", n, index);
            if (eop && status !== frame_status[id])
              fail("status on lane", n, index);
            if (index > 5 && index < 8 && aux !== aux_bytes[63 - 8*index -: 8])
              fail("aux on lane", n, index);
            if (index == 5 && open_mask[n] !== (n < 12 ? entry_mask[frame_path[id][3:0]]
                                                        : entry_mask[frame_path[id][3:0]] & (12'd1 << o)))
              fail("mask on lane", n, index);
            if (tvalid !== 1'b0)
              fail("tvalid on lane", n, index);
            if (eop) begin
              frames_whole = frames_whole + 1;
              if (n < 12)
                frame_lane[id] = frame_lane[id] + 1;
              else
                outputs_owed[id][o] = 1'b0;
            end
          end
          open_index[n] = open_index[n] + 1;
          if (eop)
            open_frame[n] = 1'b0;
        end
      end
    end
  endtask

  integer shadow_mismatches = 0;

  always @(posedge core_clk)
    if (!core_rst) begin
      for (lane = 0; lane < LINKS; lane = lane + 1) begin
        observe(lane, lanes[36*lane +: 35]);
        observe(12 + lane, lanes_out[36*lane +: 35]);
        if (lanes_out[36*lane + 34] !== shadow_out[36*lane + 34] ||
            (lanes_out[36*lane + 34] && lanes_out[36*lane +: 36] !== shadow_out[36*lane +: 36])) begin
          shadow_mismatches = shadow_mismatches + 1;
          fail("output changed by lane data while valid was low", lane, 0);
        end
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
          if (events[8*lane + bit_index])
            seen_events[8*lane + bit_index] = seen_events[8*lane + bit_index] + 1;
      end
    end

  // --------------------------------------------------------------------------
  // Delivery, checked for each reset interval
  // --------------------------------------------------------------------------

  // A forwarded frame whose eop left the link SAFE cycles before the reset
  // reaches its router lane once and every output that takes its link.
  integer first_of_epoch = 0;
  integer frames_forwarded = 0, frames_delivered = 0, frames_cut_by_reset = 0;

  task check_delivery;
    input integer reset_cycle;
    integer id;
    begin
      for (id = first_of_epoch; id < frame_count; id = id + 1) begin
        if (frame_forward[id])
          frames_forwarded = frames_forwarded + 1;
        if (frame_end[id] >= 0 && frame_end[id] + SAFE < reset_cycle) begin
          if (frame_lane[id] != (frame_forward[id] ? 1 : 0))
            fail("frame reached its router lane (frame, times)", id, frame_lane[id]);
          if (outputs_owed[id] != 12'd0)
            fail("frame missed outputs (frame, outputs)", id, outputs_owed[id]);
          if (frame_forward[id])
            frames_delivered = frames_delivered + 1;
        end else begin
          frames_cut_by_reset = frames_cut_by_reset + 1;
          if (frame_lane[id] > (frame_forward[id] ? 1 : 0))
            fail("frame cut by a reset reached its lane (frame, times)", id, frame_lane[id]);
        end
      end
      first_of_epoch = frame_count;
    end
  endtask

  // --------------------------------------------------------------------------
  // Link drivers
  // --------------------------------------------------------------------------

  // Four beats in five cycles inside a frame, as the receivers send them,
  // and a random gap between frames
  integer sending [0:LINKS-1];
  integer index_of [0:LINKS-1];
  integer gap [0:LINKS-1];
  integer cycle = 0;
  reg     traffic = 1'b1;
  reg [12:0] beat;

  task drive_links;
    integer id;
    begin
      fr_valid = 12'd0;
      fr_sop   = 12'd0;
      fr_eop   = 12'd0;
      for (link = 0; link < LINKS; link = link + 1) begin
        fr_data[8*link +: 8]   = $random(seed);
        fr_status[3*link +: 3] = $random(seed);
        if (!core_rst && (cycle + link) % 5 != 4) begin
          if (sending[link] < 0 && traffic) begin
            if (gap[link] > 0)
              gap[link] = gap[link] - 1;
            else begin
              new_frame(link, epoch);
              sending[link]  = frame_count - 1;
              index_of[link] = 0;
              gap[link] = {$random(seed)} % 4 == 0 ? {$random(seed)} % 60 : {$random(seed)} % 3;
            end
          end
          if (sending[link] >= 0) begin
            id   = sending[link];
            beat = beat_of(id, index_of[link]);
            fr_valid[link] = 1'b1;
            {fr_sop[link], fr_eop[link], fr_data[8*link +: 8], fr_status[3*link +: 3]} = beat;
            if (index_of[link] == 0)
              fr_t_rx[32*link +: 32] = t_rx_of(id);
            if (index_of[link] == (frame_cut[id] > 0 ? frame_cut[id] : 7))
              decided(link, event_of(id), cycle);
            if (index_of[link] == frame_last[id]) begin
              frame_end[id] = cycle;
              sending[link] = -1;
            end else
              index_of[link] = index_of[link] + 1;
          end
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  integer reset_count = 0, reset_left = 0, next_reset = 0, reset_length;
  integer link_resets_in_frames = 0, link_resets_between = 0, final_cycle = -1;
  integer reset_length_count [1:20];
  integer busy, path;

  task start_reset;
    begin
      check_events(cycle);
      check_delivery(cycle);
      for (link = 0; link < LINKS; link = link + 1) begin
        if (sending[link] >= 0)
          link_resets_in_frames = link_resets_in_frames + 1;
        else
          link_resets_between = link_resets_between + 1;
        sending[link] = -1;
        gap[link] = {$random(seed)} % 3 == 0 ? 0 : {$random(seed)} % 40;
      end
      for (lane = 0; lane < 24; lane = lane + 1)
        open_frame[lane] = 1'b0;

      reset_length = 1 + {$random(seed)} % 20;
      reset_length_count[reset_length] = reset_length_count[reset_length] + 1;
      reset_left  = reset_length;
      reset_count = reset_count + 1;
      epoch       = epoch + 1;
      next_reset  = cycle + reset_length + 20 + {$random(seed)} % 3000;
      core_rst    = 1'b1;

      // A new source for each output, taken while the crossbar is in reset
      for (lane = 0; lane < LINKS; lane = lane + 1)
        out_src[4*lane +: 4] = {$random(seed)} % 14;
    end
  endtask

  initial begin
    clear_events;
    marks_without_valid[0] = 0;
    marks_without_valid[1] = 0;
    for (link = 0; link < LINKS; link = link + 1) begin
      sending[link]      = -1;
      gap[link]          = link;
      decided_next[link] = 0;
    end
    for (lane = 0; lane < 24; lane = lane + 1)
      open_frame[lane] = 1'b0;
    for (lane = 1; lane <= 20; lane = lane + 1)
      reset_length_count[lane] = 0;
    for (lane = 0; lane < LINKS; lane = lane + 1)
      out_src[4*lane +: 4] = lane;

    // Path table, the same on every router
    repeat (4) @(negedge core_clk);
    core_rst = 1'b0;
    for (path = 0; path < 16; path = path + 1) begin
      entry_mask[path] = 12'd1 + {$random(seed)} % 4095;
      pt_wr    = 12'hFFF;
      pt_addr  = path;
      pt_wdata = {path < 12, entry_mask[path]};
      @(negedge core_clk);
      pt_wr = 12'd0;
      @(negedge core_clk);
    end
    repeat (4) @(negedge core_clk);
    next_reset = cycle + 200;

    while (final_cycle < 0 || cycle < final_cycle) begin
      @(negedge core_clk);
      cycle = cycle + 1;
      for (lane = 0; lane < LINKS; lane = lane + 1)
        poison[35*lane +: 35] = {$random(seed), $random(seed)};
      if (reset_left > 0) begin
        reset_left = reset_left - 1;
        core_rst   = reset_left > 0;
      end else if (reset_count < resets && cycle >= next_reset) begin
        start_reset;
        if (reset_count == resets)
          final_cycle = cycle + reset_length + 2000;
      end
      drive_links;
    end

    // Every link idle, then the last interval checked without a reset
    traffic = 1'b0;
    busy    = 1;
    while (busy > 0) begin
      @(negedge core_clk);
      cycle = cycle + 1;
      drive_links;
      busy = 0;
      for (link = 0; link < LINKS; link = link + 1)
        if (sending[link] >= 0)
          busy = busy + 1;
    end
    repeat (SAFE + 10) begin
      @(negedge core_clk);
      cycle = cycle + 1;
      drive_links;
    end
    check_events(cycle + 100);
    check_delivery(cycle + 100);

    $display("%0d cycles, seed %0d, %0d resets, which found a link inside a frame %0d times and between frames %0d times",
             cycle, first_seed, reset_count, link_resets_in_frames, link_resets_between);
    for (lane = 1; lane <= 20; lane = lane + 1)
      $display("  %2d-cycle resets: %0d", lane, reset_length_count[lane]);
    $display("%0d frames, %0d forwarded, %0d delivered whole, %0d cut by a reset",
             frame_count, frames_forwarded, frames_delivered, frames_cut_by_reset);
    $display("%0d valid router lane beats, %0d valid output beats, %0d whole frames on lanes, %0d shadow mismatches",
             lane_beats, output_beats, frames_whole, shadow_mismatches);
    $display("sop or eop with valid low: %0d on router lanes, %0d on outputs",
             marks_without_valid[0], marks_without_valid[1]);
    if (errors == 0 && frames_delivered > 0 && reset_count >= resets)
      $display("PASS tb_router_resets");
    else
      $display("FAIL tb_router_resets, %0d errors", errors);
    $finish;
  end

endmodule
