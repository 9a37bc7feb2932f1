`timescale 1ps/1ps
// ----------------------------------------------------------------------------
// tb_link_rx.v  Link receiver testbench with behavioural link partners
// ----------------------------------------------------------------------------

module tb_link_rx;

  `include "line_code.vh"
  `include "fhs_defs.vh"

  localparam LINKS      = 10;
  localparam DEPTH      = 16384;           // partner symbol queue
  localparam JITTER_PS  = 300;             // X either side of a transition
  localparam TOLERANCE  = 100;             // ps beyond the 0..2 ns T_rx window
  localparam OFFSET_LO  = 32'h1234_5000;

  // Bit phase of each partner in ps, covering every bit of a symbol and the
  // whole of a bit period, with two phases next to a sampling edge
  function integer link_phase;
    input integer link;
    begin
      case (link)
        0: link_phase = 0     + 0;
        1: link_phase = 2000  + 290;
        2: link_phase = 4000  + 310;
        3: link_phase = 6000  + 555;
        4: link_phase = 8000  + 777;
        5: link_phase = 10000 + 1010;
        6: link_phase = 12000 + 1290;
        7: link_phase = 14000 + 1500;
        8: link_phase = 16000 + 1750;
        default: link_phase = 18000 + 1990;
      endcase
    end
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  reg core_clk = 1'b0;
  reg eclk_src = 1'b1;
  always #8000 core_clk = ~core_clk;
  always #2000 eclk_src = ~eclk_src;

  wire eclk, sclk;
  reg  divider_rst = 1'b1;
  reg  side_reset  = 1'b1;
  reg  sclk_rst    = 1'b1;
  reg  sclk_mid    = 1'b0;
  reg  core_rst    = 1'b1;
  reg  core_reset_request = 1'b1;

  ECLKSYNCB eclk_gate (.ECLKI(eclk_src), .STOP(1'b0), .ECLKO(eclk));

  CLKDIVF #(.ROUTE_SKEW_PS(3000)) divider (
    .CLKI(eclk), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(sclk)
  );

  always @(posedge core_clk) divider_rst <= side_reset;
  always @(posedge sclk) begin
    sclk_rst <= side_reset;
    sclk_mid <= core_clk;
  end

  // Gearing phase: sclk must rise 0.31 ns after a core_clk edge or midway
  integer wrong_phase = 0;
  always @(posedge sclk)
    if (!sclk_rst && (($time - 8310) % 8000) != 0) wrong_phase = wrong_phase + 1;

  // Local count and its epoch
  reg  [31:0] local_count = 32'd0;
  time        epoch_ps    = 0;
  reg         epoch_set   = 1'b0;

  always @(posedge core_clk) begin
    core_rst <= core_reset_request;
    if (core_rst)
      local_count <= 32'd0;
    else begin
      local_count <= local_count + 32'd16;
      // A count value v stands for epoch + v, so the edge that loads 16 is epoch + 16 ns
      if (!epoch_set) begin
        epoch_ps  = $time - 16000;
        epoch_set = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Link partners and receivers
  // ==========================================================================

  reg  [10:0] queue      [0:LINKS*DEPTH-1];    // {invalid, 1'b0, k, data[7:0]}
  reg  [7:0]  queue_tag  [0:LINKS*DEPTH-1];
  integer     queue_tail [0:LINKS-1];
  integer     queue_head [0:LINKS-1];
  integer     wander_ps  [0:LINKS-1];
  integer     wander_target [0:LINKS-1];

  time        start_true    [0:LINKS*256-1];   // start symbol first bit at the pin
  time        start_nominal [0:LINKS*256-1];   // same without wander

  reg         enable     [0:LINKS-1];
  reg         relink_req [0:LINKS-1];
  reg         tb_loaded = 1'b0;

  wire [LINKS-1:0] aligned;
  wire [4:0]  rx_phase    [0:LINKS-1];
  wire [6:0]  rx_tap      [0:LINKS-1];
  wire [31:0] delay_d     [0:LINKS-1];
  wire        delay_valid [0:LINKS-1];
  wire        fr_valid [0:LINKS-1], fr_sop [0:LINKS-1], fr_eop [0:LINKS-1];
  wire [7:0]  fr_data  [0:LINKS-1];
  wire [2:0]  fr_status[0:LINKS-1];
  wire [31:0] fr_t_rx  [0:LINKS-1];
  wire        cf_valid [0:LINKS-1], cf_sof [0:LINKS-1], cf_eof [0:LINKS-1];
  wire [7:0]  cf_data  [0:LINKS-1];
  wire [2:0]  cf_kind  [0:LINKS-1];
  wire [7:0]  events   [0:LINKS-1];

  genvar g;
  generate
    for (g = 0; g < LINKS; g = g + 1) begin : lane
      reg pad = 1'b0;

      // Partner: bit n starts at phase + 2 ns x n plus the wander
      initial begin : partner
        reg signed [63:0] nominal;       // signed, so a negative wander adds as such
        reg signed [63:0] edge_time;
        reg  [10:0] entry;
        reg  [7:0]  tag;
        reg  [10:0] coded;
        reg  [9:0]  bits;
        reg         rd;
        reg         level;
        integer     b;
        rd      = 1'b0;
        level   = 1'b0;
        nominal = link_phase(g);
        forever begin
          if (queue_head[g] != queue_tail[g]) begin
            entry = queue[g * DEPTH + queue_head[g] % DEPTH];
            tag   = queue_tag[g * DEPTH + queue_head[g] % DEPTH];
            queue_head[g] = queue_head[g] + 1;
          end else begin
            entry = {2'b01, `FHS_K_IDLE};
            tag   = 8'd0;
          end
          if (entry[10]) begin
            bits = 10'b0010111101;         // 101111 0100 on the line, no such 6b code
          end else begin
            coded = encode_8b10b(entry[7:0], entry[8], rd);
            rd    = coded[10];
            bits  = coded[9:0];
          end
          if (entry[9:0] == {2'b01, `FHS_K_IQ_START}) begin
            start_true[g * 256 + tag]    = nominal + wander_ps[g];
            start_nominal[g * 256 + tag] = nominal;
          end
          for (b = 0; b < 10; b = b + 1) begin
            if (wander_ps[g] < wander_target[g] && (nominal % 20000) < 2000)
              wander_ps[g] = wander_ps[g] + 1;
            else if (wander_ps[g] > wander_target[g] && (nominal % 20000) < 2000)
              wander_ps[g] = wander_ps[g] - 1;
            edge_time = nominal + wander_ps[g];
            if (bits[b] != level) begin
              if (edge_time - JITTER_PS > $signed($time)) #(edge_time - JITTER_PS - $signed($time));
`ifdef VERILATOR
              pad = $random;               // no X in this simulator, a random level instead
`else
              pad = 1'bx;
`endif
              #(2 * JITTER_PS);
              pad   = bits[b];
              level = bits[b];
            end
            nominal = nominal + 2000;
            if (nominal + wander_ps[g] - JITTER_PS > $signed($time))
              #(nominal + wander_ps[g] - JITTER_PS - $signed($time));
          end
        end
      end

      link_rx #(.TRAIN_SYMBOLS(128)) receiver (
        .eclk(eclk), .sclk(sclk), .sclk_rst(sclk_rst), .sclk_mid(sclk_mid),
        .pad_in(pad),
        .core_clk(core_clk), .core_rst(core_rst), .local_count(local_count),
        .enable(enable[g]), .relink_req(relink_req[g]), .side_ready(1'b1),
        .tb_loaded(tb_loaded), .tb_offset_lo(OFFSET_LO),
        .aligned(aligned[g]), .rx_phase(rx_phase[g]), .rx_tap(rx_tap[g]),
        .delay_d(delay_d[g]), .delay_valid(delay_valid[g]),
        .fr_valid(fr_valid[g]), .fr_sop(fr_sop[g]), .fr_eop(fr_eop[g]), .fr_data(fr_data[g]),
        .fr_status(fr_status[g]), .fr_t_rx(fr_t_rx[g]),
        .cf_valid(cf_valid[g]), .cf_sof(cf_sof[g]), .cf_eof(cf_eof[g]), .cf_data(cf_data[g]),
        .cf_kind(cf_kind[g]), .events(events[g])
      );
    end
  endgenerate

  // ==========================================================================
  // Frames
  // ==========================================================================

  localparam KIND_GOOD  = 0;
  localparam KIND_CRC   = 1;
  localparam KIND_LEN   = 2;
  localparam KIND_CODE  = 3;
  localparam KIND_ABORT = 4;
  localparam KIND_RUN   = 5;

  reg  [2:0]  expect_status [0:LINKS*256-1];
  integer     expect_length [0:LINKS*256-1];
  reg  [31:0] expect_stamp  [0:LINKS*256-1];
  reg         expect_sent   [0:LINKS*256-1];
  integer     sent_good     [0:LINKS-1];

  task push;
    input integer link;
    input [10:0]  entry;
    input [7:0]   tag;
    begin
      queue[link * DEPTH + queue_tail[link] % DEPTH]     = entry;
      queue_tag[link * DEPTH + queue_tail[link] % DEPTH] = tag;
      queue_tail[link] = queue_tail[link] + 1;
    end
  endtask

  function [7:0] frame_byte;
    input [7:0]   seq;
    input integer length;
    input integer index;
    reg   [31:0]  stamp;
    begin
      stamp = {seq, 8'hA5, seq ^ 8'h3C, 8'h17};
      case (index)
        0: frame_byte = 8'h00;
        1: frame_byte = seq;
        2: frame_byte = stamp[31:24];
        3: frame_byte = stamp[23:16];
        4: frame_byte = stamp[15:8];
        5: frame_byte = stamp[7:0];
        6: frame_byte = length[15:8];
        7: frame_byte = length[7:0];
        default: frame_byte = (seq * 131 + (index - 8) * 7) % 256;
      endcase
    end
  endfunction

  // One IQ frame of the given kind, tagged with its sequence number
  task send_frame;
    input integer link;
    input [7:0]   seq;
    input integer length;
    input integer kind;
    reg   [31:0]  crc;
    reg   [7:0]   value;
    integer       i, total;
    begin
      total = (kind == KIND_RUN) ? 2100 : 8 + length;
      push(link, {3'b001, `FHS_K_IQ_START}, seq);
      crc = 32'hFFFFFFFF;
      for (i = 0; i < total; i = i + 1) begin
        value = frame_byte(seq, (kind == KIND_LEN) ? length + 4 : length, i);
        crc = crc32_step(crc, value);
        if (kind == KIND_CRC && i == 20) value = value ^ 8'h10;
        push(link, (kind == KIND_CODE && i == 30) ? 11'h400 : {3'b000, value}, seq);
      end
      crc = ~crc;
      if (kind != KIND_RUN)
        for (i = 0; i < 4; i = i + 1)
          push(link, {3'b000, crc[8*i +: 8]}, seq);
      push(link, {3'b001, (kind == KIND_ABORT) ? `FHS_K_ABORT : `FHS_K_END}, seq);
      push(link, {3'b001, `FHS_K_IDLE}, seq);
      push(link, {3'b001, `FHS_K_IDLE}, seq);
      expect_status[link * 256 + seq] = (kind == KIND_RUN)  ? `FHS_ST_LEN  :
                                        (kind == KIND_ABORT)? `FHS_ST_TRUNC :
                                        (kind == KIND_CODE) ? `FHS_ST_CODE :
                                        (kind == KIND_LEN)  ? `FHS_ST_LEN  :
                                        (kind == KIND_CRC)  ? `FHS_ST_CRC  : `FHS_ST_GOOD;
      expect_length[link * 256 + seq] = length;
      expect_stamp[link * 256 + seq]  = {seq, 8'hA5, seq ^ 8'h3C, 8'h17};
      expect_sent[link * 256 + seq]   = 1'b1;
      if (kind == KIND_GOOD) sent_good[link] = sent_good[link] + 1;
    end
  endtask

  // Control fragment, bytes seq, seq+1, ...
  task send_fragment;
    input integer link;
    input [7:0]   seq;
    input integer length;
    input         first;
    input         last;
    integer       i;
    begin
      push(link, {3'b001, first ? `FHS_K_CF_FIRST : `FHS_K_CF_NEXT}, 8'd0);
      for (i = 0; i < length; i = i + 1)
        push(link, {3'b000, seq + i[7:0]}, 8'd0);
      push(link, {3'b001, last ? `FHS_K_END_LAST : `FHS_K_END}, 8'd0);
      push(link, {3'b001, `FHS_K_IDLE}, 8'd0);
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  integer failures = 0;
  integer frames_good [0:LINKS-1];
  integer frames_bad  [0:LINKS-1];
  integer frames_seen [0:LINKS-1];
  integer fragments   [0:LINKS-1];
  integer event_count [0:LINKS*8-1];
  integer latency_ps  [0:LINKS-1];     // nominal pin time less T_rx, fixed per link
  reg     latency_set [0:LINKS-1];
  reg     outage      [0:LINKS-1];     // truncation allowed while set
  reg     had_outage  [0:LINKS-1];
  reg     drifted     [0:LINKS-1];     // phase kept across a wander, pin time no longer exact
  integer pending;
  integer worst_low  = 1000000;
  integer worst_high = -1000000;

  generate
    for (g = 0; g < LINKS; g = g + 1) begin : check
      integer     index;
      reg  [7:0]  bytes [0:2199];
      reg  [31:0] t_rx;
      integer     true_gap, nominal_gap, k, cf_index;
      reg  [7:0]  cf_base;
      reg  [2:0]  cf_start;
      reg  [7:0]  seq;
      reg  [31:0] expected_d;
      reg         d_pending;

      always @(posedge core_clk) begin
        for (k = 0; k < 8; k = k + 1)
          if (events[g][k]) event_count[g * 8 + k] = event_count[g * 8 + k] + 1;

        if (d_pending) begin
          d_pending = 1'b0;
          if (!delay_valid[g] || delay_d[g] !== expected_d) begin
            $display("FAIL link %0d: D %0d valid %b, expected %0d", g, $signed(delay_d[g]),
                     delay_valid[g], $signed(expected_d));
            failures = failures + 1;
          end
        end

        if (fr_valid[g] && !fr_eop[g]) begin
          if (fr_sop[g]) begin
            index = 0;
            t_rx  = fr_t_rx[g];
          end
          bytes[index] = fr_data[g];
          index = index + 1;
        end

        if (fr_eop[g]) begin
          if (!fr_valid[g]) begin
            $display("FAIL link %0d end beat without valid", g);
            failures = failures + 1;
          end
          frames_seen[g] = frames_seen[g] + 1;
          seq = bytes[1];
          if (index < 2 || !expect_sent[g * 256 + seq]) begin
            if (!outage[g]) begin
              $display("FAIL link %0d: unknown frame, %0d bytes, status %0d", g, index, fr_status[g]);
              failures = failures + 1;
            end
          end else if (outage[g] && (fr_status[g] == `FHS_ST_TRUNC || fr_status[g] == `FHS_ST_CODE)) begin
            frames_bad[g] = frames_bad[g] + 1;
          end else begin
            expect_sent[g * 256 + seq] = 1'b0;
            if (fr_status[g] !== expect_status[g * 256 + seq]) begin
              $display("FAIL link %0d frame %0d: status %0d, expected %0d", g, seq, fr_status[g],
                       expect_status[g * 256 + seq]);
              failures = failures + 1;
            end
            if (fr_status[g] == `FHS_ST_GOOD) begin
              frames_good[g] = frames_good[g] + 1;
              if (index != 8 + expect_length[g * 256 + seq] + 4) begin
                $display("FAIL link %0d frame %0d: %0d bytes", g, seq, index);
                failures = failures + 1;
              end
              for (k = 0; k < 8 + expect_length[g * 256 + seq]; k = k + 1)
                if (bytes[k] !== frame_byte(seq, expect_length[g * 256 + seq], k)) begin
                  $display("FAIL link %0d frame %0d: byte %0d is %h", g, seq, k, bytes[k]);
                  failures = failures + 1;
                  k = 1 << 20;
                end
              if (tb_loaded) begin
                expected_d = t_rx - expect_stamp[g * 256 + seq] + OFFSET_LO;
                d_pending  = 1'b1;
              end
            end else
              frames_bad[g] = frames_bad[g] + 1;

            // Arrival time against the partner's own pin time
            true_gap    = start_true[g * 256 + seq]    - epoch_ps - {32'd0, t_rx} * 64'd1000;
            nominal_gap = start_nominal[g * 256 + seq] - epoch_ps - {32'd0, t_rx} * 64'd1000;
            if (!drifted[g]) begin
              if (true_gap < worst_low)  worst_low  = true_gap;
              if (true_gap > worst_high) worst_high = true_gap;
              if (true_gap < -TOLERANCE || true_gap > 2000 + TOLERANCE) begin
                $display("FAIL link %0d frame %0d: T_rx %0d ns, pin %0d ps", g, seq, t_rx,
                         start_true[g * 256 + seq] - epoch_ps);
                failures = failures + 1;
              end
            end
            if (!latency_set[g]) begin
              latency_ps[g]  = nominal_gap;
              latency_set[g] = 1'b1;
            end else if (nominal_gap != latency_ps[g]) begin
              $display("FAIL link %0d frame %0d: latency moved from %0d to %0d ps", g, seq,
                       latency_ps[g], nominal_gap);
              failures = failures + 1;
            end
          end
        end

        // Control fragments carry seq, seq+1, ...
        if (cf_valid[g]) begin
          if (cf_sof[g]) begin
            cf_index = 0;
            cf_base  = cf_data[g];
            cf_start = cf_kind[g];
          end
          if (cf_data[g] !== cf_base + cf_index[7:0] && !outage[g]) begin
            $display("FAIL link %0d: fragment byte %0d is %h", g, cf_index, cf_data[g]);
            failures = failures + 1;
          end
          cf_index = cf_index + 1;
        end
        if (cf_eof[g] && !(outage[g] && cf_kind[g] == 3'd4)) begin
          fragments[g] = fragments[g] + 1;
          if (!(cf_kind[g] == 3'd2 && cf_start == 3'd0 && cf_index == 20) &&
              !(cf_kind[g] == 3'd3 && cf_start == 3'd1 && cf_index == 36)) begin
            $display("FAIL link %0d: fragment of %0d bytes, kinds %0d and %0d", g, cf_index,
                     cf_start, cf_kind[g]);
            failures = failures + 1;
          end
        end
      end
    end
  endgenerate

  // Alignment log and worst realignment time
  time    down_ps [0:LINKS-1];
  time    worst_align = 0;
  reg     was_up  [0:LINKS-1];

  generate
    for (g = 0; g < LINKS; g = g + 1) begin : align_log
      initial begin
        down_ps[g] = 0;
        was_up[g]  = 1'b0;
      end
      always @(posedge core_clk) begin
        if (!was_up[g] && aligned[g]) begin
          if ($time - down_ps[g] > worst_align) worst_align = $time - down_ps[g];
          $display("%0t ns: link %0d aligned after %0d us, tap %0d, rx_phase %0d ns, new phase %0d ns off the old",
                   $time / 1000, g, ($time - down_ps[g]) / 1000000, rx_tap[g], rx_phase[g],
                   lane[g].receiver.gap_phase);
          $fflush;
        end
        if ((was_up[g] && !aligned[g]) || (!enable[g]) || relink_req[g])
          down_ps[g] = $time;
        if (events[g][6]) $display("%0t ns: link %0d phase changed", $time / 1000, g);
        was_up[g] = aligned[g];
      end
    end
  endgenerate

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer i, n;
  time    t_start;
  reg [4:0] phase_before [0:LINKS-1];

  task wait_aligned;
    input integer link;
    input time    limit;
    time          begin_ps;
    begin
      begin_ps = $time;
      while (!aligned[link] && $time - begin_ps < limit) @(posedge core_clk);
      if (!aligned[link]) begin
        $display("FAIL link %0d: no alignment in %0t ps", link, limit);
        failures = failures + 1;
      end
    end
  endtask

  task wait_sent;
    integer link;
    begin
      for (link = 0; link < LINKS; link = link + 1)
        while (queue_head[link] != queue_tail[link]) #100000;
      #2000000;
    end
  endtask

  initial begin
    for (i = 0; i < LINKS; i = i + 1) begin
      queue_head[i] = 0;
      queue_tail[i] = 0;
      wander_ps[i] = 0;
      wander_target[i] = 0;
      enable[i] = 1'b0;
      relink_req[i] = 1'b0;
      frames_good[i] = 0;
      frames_bad[i] = 0;
      frames_seen[i] = 0;
      fragments[i] = 0;
      latency_set[i] = 1'b0;
      outage[i] = 1'b0;
      had_outage[i] = 1'b0;
      drifted[i] = 1'b0;
      sent_good[i] = 0;
    end
    for (i = 0; i < LINKS * 8; i = i + 1) event_count[i] = 0;
    for (i = 0; i < LINKS * 256; i = i + 1) expect_sent[i] = 1'b0;

    // Bring-up
    #200000 side_reset = 1'b0;
    #300000 core_reset_request = 1'b0;
    #100000;
    for (i = 0; i < LINKS; i = i + 1) enable[i] = 1'b1;
    for (i = 0; i < LINKS; i = i + 1) wait_aligned(i, 3000000000);
    for (i = 0; i < LINKS; i = i + 1)
      $display("link %0d: partner phase %0d ps on the local count", i,
               ((link_phase(i) - $signed(epoch_ps % 20000)) % 20000 + 20000) % 20000);
    if (wrong_phase != 0) begin
      $display("FAIL gearing phase wrong on %0d sclk edges", wrong_phase);
      failures = failures + 1;
    end

    // Frames of every status on every link
    tb_loaded = 1'b1;
    for (i = 0; i < LINKS; i = i + 1) begin
      send_frame(i, 0, 64, KIND_GOOD);
      send_frame(i, 1, 128 + 4 * i, KIND_GOOD);
      send_frame(i, 2, 64, KIND_CRC);
      send_frame(i, 3, 96, KIND_CODE);
      send_frame(i, 4, 64, KIND_LEN);
      send_frame(i, 5, 80, KIND_ABORT);
      send_fragment(i, 8'h40, 20, 1'b1, 1'b0);
      send_fragment(i, 8'h60, 36, 1'b0, 1'b1);
      send_frame(i, 6, 2048, KIND_GOOD);
      send_frame(i, 7, 64, KIND_GOOD);
    end
    send_frame(2, 8, 64, KIND_RUN);
    send_frame(2, 9, 64, KIND_GOOD);
    wait_sent;

    // Relink in mid-frame on three links, the others keep receiving
    for (i = 0; i < LINKS; i = i + 1) begin
      phase_before[i] = rx_phase[i];
      send_frame(i, 20, 1024, KIND_GOOD);
      send_frame(i, 21, 256, KIND_GOOD);
    end
    #3000000;
    outage[1] = 1'b1; outage[4] = 1'b1; outage[8] = 1'b1;
    had_outage[1] = 1'b1; had_outage[4] = 1'b1; had_outage[8] = 1'b1;
    @(posedge core_clk);
    relink_req[1] <= 1'b1; relink_req[4] <= 1'b1; relink_req[8] <= 1'b1;
    @(posedge core_clk);
    relink_req[1] <= 1'b0; relink_req[4] <= 1'b0; relink_req[8] <= 1'b0;
    while (aligned[1] || aligned[4] || aligned[8]) @(posedge core_clk);
    t_start = $time;
    wait_aligned(1, 3000000000);
    wait_aligned(4, 3000000000);
    wait_aligned(8, 3000000000);
    $display("relink: links 1, 4, 8 aligned again after %0d us", ($time - t_start) / 1000000);
    wait_sent;
    outage[1] = 1'b0; outage[4] = 1'b0; outage[8] = 1'b0;
    for (i = 0; i < LINKS; i = i + 1) begin
      if (rx_phase[i] != phase_before[i]) begin
        $display("FAIL link %0d: rx_phase %0d after relink, was %0d", i, rx_phase[i], phase_before[i]);
        failures = failures + 1;
      end
      send_frame(i, 30, 64, KIND_GOOD);
      send_frame(i, 31, 300, KIND_GOOD);
    end
    wait_sent;

    // Wander across a bit boundary on two links, frames kept flowing
    wander_target[3] = 1500;
    wander_target[6] = -1500;
    outage[3] = 1'b1; outage[6] = 1'b1;
    had_outage[3] = 1'b1; had_outage[6] = 1'b1;
    drifted[3] = 1'b1; drifted[6] = 1'b1;
    for (n = 0; n < 24; n = n + 1)
      for (i = 0; i < LINKS; i = i + 1)
        send_frame(i, 40 + n, 200, KIND_GOOD);
    wait_sent;
    wait_aligned(3, 3000000000);
    wait_aligned(6, 3000000000);
    outage[3] = 1'b0; outage[6] = 1'b0;
    for (i = 0; i < LINKS; i = i + 1)
      send_frame(i, 70, 64, KIND_GOOD);
    wait_sent;
    $display("wander: links 3 and 6 at %0d and %0d ps, alignment lost %0d and %0d times",
             wander_ps[3], wander_ps[6], event_count[3 * 8 + 5], event_count[6 * 8 + 5]);

    // A step of three bits on link 5 takes a new phase and stays exact
    outage[5] = 1'b1;
    had_outage[5] = 1'b1;
    wander_ps[5] = 6000;
    wander_target[5] = 6000;
    send_frame(5, 80, 64, KIND_GOOD);
    #20000000;
    wait_aligned(5, 3000000000);
    outage[5] = 1'b0;
    latency_set[5] = 1'b0;
    send_frame(5, 81, 64, KIND_GOOD);
    send_frame(5, 82, 512, KIND_GOOD);
    wait_sent;
    if (event_count[5 * 8 + 6] != 1 || frames_good[5] < sent_good[5] - 1) begin
      $display("FAIL link 5: phase change not taken after a step");
      failures = failures + 1;
    end

    // Summary and event counts
    for (i = 0; i < LINKS; i = i + 1) begin
      pending = 0;
      for (n = 0; n < 256; n = n + 1)
        if (expect_sent[i * 256 + n] && expect_status[i * 256 + n] == `FHS_ST_GOOD) pending = pending + 1;
      $display("link %0d: %0d good of %0d, %0d other, %0d lost, %0d fragments, events good %0d crc %0d len %0d code %0d trunc %0d lost %0d phase %0d cf %0d",
               i, frames_good[i], sent_good[i], frames_bad[i], pending, fragments[i],
               event_count[i*8+0], event_count[i*8+1], event_count[i*8+2], event_count[i*8+3],
               event_count[i*8+4], event_count[i*8+5], event_count[i*8+6], event_count[i*8+7]);
      if (event_count[i*8+1] != 1 || event_count[i*8+7] != 2 || fragments[i] != 2 ||
          event_count[i*8+6] != ((i == 5) ? 1 : 0) || event_count[i*8+3] == 0 ||
          event_count[i*8+2] != ((i == 2) ? 2 : 1) || event_count[i*8+0] != frames_good[i]) begin
        $display("FAIL link %0d: event counts", i);
        failures = failures + 1;
      end
      if ((i == 1 || i == 4 || i == 8) && event_count[i*8+5] != 0) begin
        $display("FAIL link %0d: a requested relink counted as alignment lost", i);
        failures = failures + 1;
      end
      if ((i == 3 || i == 5 || i == 6) && event_count[i*8+5] == 0) begin
        $display("FAIL link %0d: no alignment loss counted", i);
        failures = failures + 1;
      end
      if (!had_outage[i] && (pending != 0 || frames_good[i] != sent_good[i] || event_count[i*8+5] != 0)) begin
        $display("FAIL link %0d: frames lost without an outage", i);
        failures = failures + 1;
      end
    end
    $display("alignment: longest %0d us from enable, relink or loss", worst_align / 1000000);
    if (worst_align > 64'd10_000_000_000) begin
      $display("FAIL alignment took longer than 10 ms");
      failures = failures + 1;
    end
    $display("T_rx: pin time less T_rx from %0d to %0d ps on links without wander", worst_low, worst_high);
    if (failures == 0) $display("PASS link_rx");
    else $display("FAIL link_rx: %0d failures", failures);
    $finish;
  end

endmodule
