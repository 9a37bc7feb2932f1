// ----------------------------------------------------------------------------
// mac_tb.sv  Unit testbench for the RGMII receive and transmit halves
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module mac_tb;

  parameter int SEED = 1;

  // The PHY adds the RXC delay, so RXC sits in the middle of the data eye at
  // the pins. RXC reaches the IOLOGIC later by the clock-tree insertion, and
  // the DELAYF built-in value moves the data by the same amount. The stamp
  // takes that value rounded to whole ns, which biases its error.
  localparam int RX_TAPS = 39;
  localparam int TREE_PS = RX_TAPS * 25;
  localparam longint STAMP_BIAS_PS = TREE_PS - (TREE_PS + 500) / 1000 * 1000;

  // The PHY samples TXD 2 ns after each TXC edge (its own clock delay)
  localparam int PHY_TX_SKEW = 2000;

  // Receive stamp error bound: half of the 8 ns synchronizer window, the
  // two RXC periods of the flag path at 100 ppm (1.6 ps, taken as the 2.4 ps
  // of three) and 1 ps for the rounding of the PHY model's edges
  localparam longint STAMP_BOUND_PS = 4003;

  // Local count of the first mac_tx_clk edge at 4 ns; it wraps after 32.8 us
  localparam logic [31:0] BASE   = 32'hFFFF_8000;
  localparam longint      EDGE0  = 4000;

  localparam int MAXF  = 8192;
  localparam int MEM   = 1 << 23;

  localparam int O_GOOD = 0;
  localparam int O_ERR  = 1;
  localparam int O_RUNT = 2;
  localparam int O_LONG = 3;

  string  test;
  string  bad;
  int     first_reset_sweep = 0;
  int     first_loss_sweep = 0;
  int     tx_sent_before = 0;
  bit     started = 0;
  int     seed;
  int     errors = 0;
  int     checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // ==========================================================================
  // Clocks, resets and time
  // ==========================================================================

  bit mac_tx_clk = 0;
  bit core_clk   = 0;

  initial begin
    #(EDGE0);
    forever begin
      mac_tx_clk = 1; #4000;
      mac_tx_clk = 0; #4000;
    end
  end

  initial begin
    #(EDGE0);
    forever begin
      core_clk = 1; #8000;
      core_clk = 0; #8000;
    end
  end

  logic [31:0] mac_time    = BASE;
  logic [31:0] local_count = BASE;

  always @(posedge mac_tx_clk) mac_time    <= BASE + 32'(($time - EDGE0) / 1000);
  always @(posedge core_clk)   local_count <= BASE + 32'(($time - EDGE0) / 1000);

  bit core_rst = 1;
  bit mac_rst  = 1;

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Devices under test
  // ==========================================================================

  logic       rxc_pin = 0;
  logic [3:0] rxd     = 4'd0;
  logic       rx_ctl  = 0;
  wire        rxc_io;

  assign #(TREE_PS) rxc_io = rxc_pin;

  logic        rx_enable = 1;
  logic        port_reset = 0;
  logic        delay_load = 0, delay_move = 0, delay_direction = 0;
  wire         delay_limit;
  wire         rx_head_valid, rx_valid, rx_last, clock_ok;
  wire  [47:0] rx_head;
  wire  [15:0] rx_data;
  logic        rx_ready = 0;
  wire  [11:0] rx_fill;
  logic        rx_inj_arm = 0, rx_inj_double = 0, rx_inj_header = 0;
  logic [4:0]  rx_inj_bit = 0;
  wire         rx_inj_done;
  wire  [7:0]  rx_events;
  wire         rx_bytes_valid;
  wire  [10:0] rx_bytes;

  rgmii_rx #(.PORT(0)) rx (
    .rxc           (rxc_io),
    .rxd           (rxd),
    .rx_ctl        (rx_ctl),
    .mac_tx_clk    (mac_tx_clk),
    .mac_rst       (mac_rst),
    .mac_time      (mac_time),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .enable        (rx_enable),
    .port_reset    (port_reset),
    .delay_load    (delay_load),
    .delay_move    (delay_move),
    .delay_direction (delay_direction),
    .delay_limit   (delay_limit),
    .rd_head_valid (rx_head_valid),
    .rd_head       (rx_head),
    .rd_valid      (rx_valid),
    .rd_data       (rx_data),
    .rd_last       (rx_last),
    .rd_ready      (rx_ready),
    .rd_drop       (1'b0),
    .fill          (rx_fill),
    .clock_ok      (clock_ok),
    .inj_arm       (rx_inj_arm),
    .inj_bit       (rx_inj_bit),
    .inj_double    (rx_inj_double),
    .inj_header    (rx_inj_header),
    .inj_done      (rx_inj_done),
    .events        (rx_events),
    .bytes_valid   (rx_bytes_valid),
    .bytes         (rx_bytes)
  );

  logic        tx_enable = 1;
  logic        tx_want = 0;
  logic        tx_want_commit = 0;
  logic [15:0] tx_word = 0;
  logic [47:0] tx_head_out = 0;
  wire         tx_wr_ready;
  wire  [11:0] tx_wr_free;
  wire  [11:0] tx_fill;
  wire         txc, tx_ctl;
  wire  [3:0]  txd;
  logic        tx_inj_arm = 0, tx_inj_double = 0, tx_inj_header = 0;
  logic [4:0]  tx_inj_bit = 0;
  wire         tx_inj_done;
  wire  [7:0]  tx_events;
  wire         tx_bytes_valid;
  wire  [10:0] tx_bytes;

  // The writer checks wr_ready and wr_free in the cycle of every word. The
  // free count includes the frame's three header words.
  wire tx_wr_valid  = tx_want && tx_wr_ready && tx_wr_free >= 12'd4;
  wire tx_wr_commit = tx_want_commit && tx_wr_ready;

  rgmii_tx #(.PORT(0)) tx (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .wr_valid    (tx_wr_valid),
    .wr_data     (tx_word),
    .wr_commit   (tx_wr_commit),
    .wr_head     (tx_head_out),
    .wr_abort    (1'b0),
    .wr_ready    (tx_wr_ready),
    .wr_free     (tx_wr_free),
    .fill        (tx_fill),
    .mac_tx_clk  (mac_tx_clk),
    .mac_rst     (mac_rst),
    .mac_time    (mac_time),
    .enable      (tx_enable),
    .txc         (txc),
    .txd         (txd),
    .tx_ctl      (tx_ctl),
    .inj_arm     (tx_inj_arm),
    .inj_bit     (tx_inj_bit),
    .inj_double  (tx_inj_double),
    .inj_header  (tx_inj_header),
    .inj_done    (tx_inj_done),
    .events      (tx_events),
    .bytes_valid (tx_bytes_valid),
    .bytes       (tx_bytes)
  );

  // ==========================================================================
  // Frames
  // ==========================================================================

  logic [7:0] mem [0:MEM-1];
  int         mem_top = 0;
  int         nframes = 0;

  int     f_start   [MAXF];
  int     f_len     [MAXF];
  int     f_outcome [MAXF];
  bit     f_ptp     [MAXF];
  bit     f_tag     [MAXF];
  longint f_tsfd    [MAXF];     // pin time of the SFD's RXC rising edge, ps
  bit     f_sent    [MAXF];     // PHY has sent it
  bit     f_ignored [MAXF];     // first RX_DV seen while the receiver was in reset or disabled
  int     f_release [MAXF];     // RXC cycles from the end of the last reset to its first RX_DV
  bit     f_cut     [MAXF];
  bit     f_core    [MAXF];     // lost in a core reset
  bit     f_got     [MAXF];
  int     f_origin  [MAXF];     // transmit copy: the received frame it came from
  logic [31:0] f_stamp [MAXF];

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  function automatic logic [31:0] fcs_of(input int start, input int count);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++)
      crc = crc_step(crc, mem[start + i]);
    return ~crc;
  endfunction

  function automatic bit residue_ok(input int start, input int length);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < length; i++)
      crc = crc_step(crc, mem[start + i]);
    return crc == 32'hDEBB20E3;
  endfunction

  function automatic void put_fcs(input int start, input int length);
    logic [31:0] fcs;
    if (length < 4)
      return;
    fcs = fcs_of(start, length - 4);
    for (int i = 0; i < 4; i++)
      mem[start + length - 4 + i] = fcs[8 * i +: 8];
  endfunction

  // The 1588 rule of the frame record, applied to the bytes
  function automatic void parse_ptp(input int start, input int length, output bit ptp, output bit tag_bit);
    ptp    = 0;
    tag_bit = 0;
    if (length >= 19) begin
      if (mem[start + 12] == 8'h88 && mem[start + 13] == 8'hF7 && mem[start + 14][3:0] <= 4'd3)
        ptp = 1;
      else if (mem[start + 12] == 8'h81 && mem[start + 13] == 8'h00 &&
               mem[start + 16] == 8'h88 && mem[start + 17] == 8'hF7 && mem[start + 18][3:0] <= 4'd3) begin
        ptp    = 1;
        tag_bit = 1;
      end
    end
  endfunction

  function automatic int random_byte();
    return $unsigned($random(seed)) & 255;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + ($unsigned($random(seed)) % (high - low + 1));
  endfunction

  // kind: 0 plain, 1 1588 event, 2 1588 event behind a tag, 3 tagged plain,
  // 4 1588 general message (not an event)
  function automatic int new_frame(input int length, input int kind, input int outcome);
    int id = nframes;
    int start = mem_top;
    nframes++;
    mem_top += length + 8;
    if (mem_top >= MEM || nframes >= MAXF)
      $fatal(1, "testbench frame store full");

    for (int i = 0; i < length; i++)
      mem[start + i] = 8'(random_byte());
    if (length >= 12) begin
      mem[start + 0] = 8'h02;
      mem[start + 5] = 8'h01;
      mem[start + 6] = 8'h02;
      mem[start + 7] = 8'hEE;
      {mem[start + 8], mem[start + 9], mem[start + 10], mem[start + 11]} = 32'(id);
    end
    if (length >= 20) begin
      case (kind)
        0: {mem[start + 12], mem[start + 13]} = 16'h0800;
        1: begin
          {mem[start + 12], mem[start + 13]} = 16'h88F7;
          mem[start + 14] = {4'(random_byte()), 4'(random_range(0, 3))};
          mem[start + 15] = 8'h02;
        end
        2: begin
          {mem[start + 12], mem[start + 13]} = 16'h8100;
          {mem[start + 16], mem[start + 17]} = 16'h88F7;
          mem[start + 18] = {4'(random_byte()), 4'(random_range(0, 3))};
          mem[start + 19] = 8'h02;
        end
        3: begin
          {mem[start + 12], mem[start + 13]} = 16'h8100;
          {mem[start + 16], mem[start + 17]} = 16'h0800;
        end
        default: begin
          {mem[start + 12], mem[start + 13]} = 16'h88F7;
          mem[start + 14] = {4'(random_byte()), 4'(random_range(8, 13))};
        end
      endcase
    end
    put_fcs(start, length);
    if (outcome == O_ERR && length >= 4)
      mem[start + length - 1] ^= 8'h20;

    f_start[id]   = start;
    f_len[id]     = length;
    f_outcome[id] = outcome;
    parse_ptp(start, length, f_ptp[id], f_tag[id]);
    f_tsfd[id]    = 0;
    f_sent[id]    = 0;
    f_ignored[id] = 0;
    f_release[id] = -1;
    f_cut[id]     = 0;
    f_core[id]    = 0;
    f_got[id]     = 0;
    f_origin[id]  = -1;
    return id;
  endfunction

  // ==========================================================================
  // Receive PHY
  // ==========================================================================

  // Symbol: [47:16] frame id, [12] first symbol of a frame, [11] SFD,
  // [9] RX_DV, [8] RX_ER, [7:0] byte
  longint unsigned symbols[$];
  real             ppm     = 0.0;
  bit              rx_run  = 1;
  real             rx_next = 20000.0;
  real             rx_period;
  longint unsigned symbol;
  int              first_order[$];
  int              stamp_skew_id = -1;

  task automatic wait_to(input real when);
    longint target = longint'(when + 0.5);
    if (target > $time)
      #(target - $time);
  endtask

  initial begin
    forever begin
      if (!rx_run) begin
        #1000;
        rx_next = $realtime + 4000.0;
      end else begin
        rx_period = 8000.0 / (1.0 + ppm * 1.0e-6);
        symbol = (symbols.size() != 0) ? symbols.pop_front() : 64'd0;
        wait_to(rx_next - rx_period / 4.0);
        rxd    = symbol[3:0];
        rx_ctl = symbol[9];
        wait_to(rx_next);
        rxc_pin = 1;
        if (symbol[12])
          first_order.push_back(int'(symbol[47:16]));
        if (symbol[11]) begin
          f_tsfd[symbol[47:16]] = $time;
          // 9 ns is outside the stamp window whatever the frame's own error
          if (int'(symbol[47:16]) == stamp_skew_id)
            f_tsfd[symbol[47:16]] = $time + 9000;
        end
        wait_to(rx_next + rx_period / 4.0);
        rxd    = symbol[7:4];
        rx_ctl = symbol[9] ^ symbol[8];
        wait_to(rx_next + rx_period / 2.0);
        rxc_pin = 0;
        rx_next = rx_next + rx_period;
      end
    end
  end

  // Preamble, SFD, frame bytes with RX_ER at er_at, then gap idle bytes
  task automatic phy_send(input int id, input int gap = 12, input int er_at = -1, input int preamble = 7);
    longint unsigned tag = longint'(id) << 16;
    for (int i = 0; i < preamble; i++)
      symbols.push_back(tag | 64'h200 | 64'h55 | (i == 0 ? 64'h1000 : 64'h0));
    symbols.push_back(tag | 64'h200 | 64'h800 | 64'hD5 | (preamble == 0 ? 64'h1000 : 64'h0));
    for (int i = 0; i < f_len[id]; i++)
      symbols.push_back(tag | 64'h200 | (i == er_at ? 64'h100 : 64'h0) | longint'(mem[f_start[id] + i]));
    for (int i = 0; i < gap; i++)
      symbols.push_back(64'd0);
    f_sent[id] = 1;
  endtask

  task automatic phy_drain();
    while (symbols.size() != 0)
      @(posedge rxc_pin);
    repeat (4) @(posedge rxc_pin);
  endtask

  // Drift, changed every 20 us within +-100 ppm
  real ppm_low = 0.0, ppm_high = 0.0;
  int  ppm_changes = 0;
  initial begin
    #1000;
    forever begin
      #20000000;
      ppm = real'(random_range(-100, 100));
      if (random_range(0, 3) == 0)
        ppm = (random_range(0, 1) == 0) ? -100.0 : 100.0;
      ppm_low  = (ppm < ppm_low) ? ppm : ppm_low;
      ppm_high = (ppm > ppm_high) ? ppm : ppm_high;
      ppm_changes++;
    end
  end

  // ---- Probes on the receive line registers ----------------------------------

  // The receiver's line (the IDDRX1F outputs) shows a symbol one RXC period
  // after the pins. Each frame's first RX_DV there is tied to the reset state it met,
  // and a reset that finds the receiver inside a frame marks that frame cut.
  int  line_frame = -1;
  bit  line_dv_last = 0;
  int  since_release = 0;
  bit  disabled_window = 0;

  always @(posedge rxc_io) begin
    #1;
    if (rx.line_rise[4] === 1'b1 && !line_dv_last) begin
      if (first_order.size() == 0)
        fail("RX_DV at the receiver with no frame sent");
      else begin
        line_frame = first_order.pop_front();
        f_ignored[line_frame] = rx.rx_rst || disabled_window;
        f_release[line_frame] = rx.rx_rst ? -1 : since_release;
      end
    end
    line_dv_last = rx.line_rise[4] === 1'b1;
    if (rx.rx_rst && rx.state == 3'd3 && line_frame >= 0 && !f_cut[line_frame]) begin
      f_cut[line_frame] = 1;
      f_core[line_frame] = rx.fifo_reset_hold;
    end
    since_release = rx.rx_rst ? 0 : since_release + 1;
    if (rx.queue_count > 3'd4)
      fail("receive write queue overflow");
    if ((rx.fifo.wr_valid || rx.fifo.wr_commit || rx.fifo.wr_abort) && rx.fifo.wr_ready !== 1'b1)
      fail("receive FIFO written while not ready");
  end

  // ==========================================================================
  // Receive FIFO reader
  // ==========================================================================

  bit          reader_on = 1;
  int          stall_pct = 0;
  logic [7:0]  got [0:4095];
  int          got_words = 0;
  logic [47:0] got_head;
  int          rx_received = 0;
  int          flips_allowed = 0;
  int          flips_seen = 0;
  int          rx_last_id = -1;
  longint      stamp_min = 1000000, stamp_max = -1000000;
  int          stamp_count = 0;
  bit          loop_on = 0;
  int          tx_jobs[$];

  function automatic int bit_count(input logic [7:0] value);
    int n = 0;
    for (int i = 0; i < 8; i++)
      n += value[i];
    return n;
  endfunction

  task automatic check_rx_frame();
    int     length = int'(got_head[10:0]);
    int     id;
    int     diff = 0;
    bit     ptp, tag_bit;
    longint error_ps;
    logic [31:0] since;

    checks++;
    if (got_words != (length + 1) / 2) begin
      fail($sformatf("receive frame of %0d bytes has %0d words", length, got_words));
      return;
    end
    if (length < 12) begin
      fail($sformatf("receive frame of %0d bytes", length));
      return;
    end
    id = int'({got[8], got[9], got[10], got[11]});
    if (id < 0 || id >= nframes || !f_sent[id]) begin
      fail($sformatf("receive frame with unknown id %0d", id));
      return;
    end
    if (id <= rx_last_id)
      fail($sformatf("receive frame %0d out of order after %0d", id, rx_last_id));
    rx_last_id = id;
    if (f_got[id])
      fail($sformatf("receive frame %0d twice", id));
    f_got[id] = 1;
    rx_received++;

    if (length != f_len[id])
      fail($sformatf("receive frame %0d length %0d, sent %0d", id, length, f_len[id]));
    for (int i = 0; i < length && i < f_len[id]; i++)
      diff += bit_count(got[i] ^ mem[f_start[id] + i]);
    if (length[0] && got[length] != 8'h00)
      fail($sformatf("receive frame %0d pad byte %02x", id, got[length]));
    if (diff != 0) begin
      if (flips_allowed > 0 && diff <= 2) begin
        flips_allowed--;
        flips_seen++;
        $display("frame %0d read with %0d bit(s) inverted by injection", id, diff);
      end else
        fail($sformatf("receive frame %0d differs in %0d bits", id, diff));
    end

    parse_ptp(f_start[id], f_len[id], ptp, tag_bit);
    if (got_head[11] != ptp || got_head[12] != tag_bit || got_head[15:13] != 3'd0)
      fail($sformatf("receive frame %0d head flags %b, expected ptp %0d tag_bit %0d",
                     id, got_head[15:11], ptp, tag_bit));

    // Stamp against the pin time of the RXC edge that carried the SFD
    since    = got_head[47:16] - BASE;
    error_ps = longint'(since) * 1000 - (f_tsfd[id] - EDGE0) - STAMP_BIAS_PS;
    if (error_ps < -STAMP_BOUND_PS || error_ps > STAMP_BOUND_PS)
      fail($sformatf("receive frame %0d stamp error %0d ps outside +-%0d ps", id, error_ps, STAMP_BOUND_PS));
    stamp_min = (error_ps < stamp_min) ? error_ps : stamp_min;
    stamp_max = (error_ps > stamp_max) ? error_ps : stamp_max;
    stamp_count++;

    if (loop_on) begin
      int copy = new_frame(length, 0, O_GOOD);
      for (int i = 0; i < length; i++)
        mem[f_start[copy] + i] = got[i];
      f_ptp[copy]    = got_head[11];
      f_tag[copy]    = got_head[12];
      f_stamp[copy]  = got_head[47:16];
      f_origin[copy] = id;
      tx_jobs.push_back(copy);
    end
  endtask

  always @(posedge core_clk) begin
    if (rx_ready && rx_valid === 1'b1) begin
      if (got_words == 0) begin
        if (rx_head_valid !== 1'b1)
          fail("receive data word without a header");
        got_head = rx_head;
      end
      got[2 * got_words]     = rx_data[7:0];
      got[2 * got_words + 1] = rx_data[15:8];
      got_words++;
      if (got_words > 1024) begin
        fail("receive frame without rd_last");
        got_words = 0;
      end else if (rx_last === 1'b1) begin
        check_rx_frame();
        got_words = 0;
      end
    end
    if (!core_rst && (rx_valid === 1'bx || rx_head_valid === 1'bx))
      fail("receive FIFO read side unknown");
    if (rx.rd_rst && (rx_valid !== 1'b0 || rx_head_valid !== 1'b0))
      fail("receive FIFO read side offers a word in reset");
    if (rx.rd_rst && got_words != 0) begin
      $display("receive frame cut by reset after %0d words", got_words);
      got_words = 0;
    end
    rx_ready <= reader_on && random_range(0, 99) >= stall_pct;
  end

  // ==========================================================================
  // Transmit FIFO writer
  // ==========================================================================

  int  tx_current = -1;
  int  tx_position = 0;
  int  tx_expect[$];
  bit  writer_on = 1;
  int  writer_stall = 0;

  function automatic logic [47:0] head_of(input int id);
    return {f_stamp[id], 2'b00, 1'b0, f_tag[id], f_ptp[id], 11'(f_len[id])};
  endfunction

  always @(posedge core_clk) begin
    if (core_rst) begin
      // A frame cut by the reset is written again from its start
      tx_position = 0;
    end else begin
      if (tx_wr_valid)
        tx_position++;
      if (tx_wr_commit) begin
        tx_expect.push_back(tx_current);
        tx_current  = -1;
        tx_position = 0;
      end
    end
    if (tx_current < 0 && tx_jobs.size() != 0 && writer_on) begin
      tx_current  = tx_jobs.pop_front();
      tx_position = 0;
    end

    if (tx_current >= 0 && writer_on && random_range(0, 99) >= writer_stall) begin
      if (2 * tx_position < f_len[tx_current]) begin
        tx_want        <= 1;
        tx_want_commit <= 0;
        tx_word        <= {(2 * tx_position + 1 < f_len[tx_current]) ?
                           mem[f_start[tx_current] + 2 * tx_position + 1] : 8'h00,
                           mem[f_start[tx_current] + 2 * tx_position]};
      end else begin
        tx_want        <= 0;
        tx_want_commit <= 1;
        tx_head_out    <= head_of(tx_current);
      end
    end else begin
      tx_want        <= 0;
      tx_want_commit <= 0;
    end
  end

  always @(negedge core_clk)
    if (core_rst && (tx_wr_ready !== 1'b0))
      fail($sformatf("transmit FIFO ready %b in reset", tx_wr_ready));

  // ==========================================================================
  // Transmit PHY capture
  // ==========================================================================

  logic       cap_en;
  logic [3:0] cap_low;
  longint     cap_rise;
  longint     rise_time;
  bit         in_frame = 0;
  logic [7:0] cap_byte [0:4095];
  bit         cap_er   [0:4095];
  longint     cap_time [0:4095];
  int         cap_count = 0;
  int         idle_count = 100;
  int         gap_min = 1000;
  int         gap_max = 0;
  int         gap_frames = 0;
  int         tx_sent = 0;
  int         tx_cut = 0;
  int         tx_bursts = 0;
  int         tx_burst_bytes = -1;
  int         tx_with_er = 0;
  int         tx_bad_fcs = 0;   // frames that left with the bad FCS they were written with
  int         tx_ptp_sent = 0;
  longint     tx_bytes_sent = 0;
  int         tx_skipped = 0;
  bit         tx_skip_ok = 0;
  bit         tx_cut_ok = 0;
  longint     loop_min = 1000000, loop_max = -1000000;
  int         loop_count = 0;
  bit         gap_exact = 0;
  int         tx_flips_allowed = 0;

  always @(posedge txc) begin
    rise_time = $time;
    #(PHY_TX_SKEW);
    cap_en   = tx_ctl;
    cap_low  = txd;
    cap_rise = rise_time;
  end

  always @(negedge txc) begin
    #(PHY_TX_SKEW);
    if (cap_en === 1'b1) begin
      if (!in_frame) begin
        in_frame  = 1;
        cap_count = 0;
        if (gap_frames > 0) begin
          gap_min = (idle_count < gap_min) ? idle_count : gap_min;
          gap_max = (idle_count > gap_max) ? idle_count : gap_max;
          if (idle_count < 12)
            fail($sformatf("transmit gap of %0d bytes", idle_count));
        end
        if (!tx_enable_seen)
          fail("transmit frame started while disabled");
      end
      if (cap_count < 4096) begin
        cap_byte[cap_count] = {txd, cap_low};
        cap_er[cap_count]   = cap_en ^ tx_ctl;
        cap_time[cap_count] = cap_rise;
        cap_count++;
      end
    end else begin
      if (started && (cap_en !== 1'b0 || tx_ctl !== 1'b0 || txd !== 4'd0))
        fail("transmit pins not idle between frames");
      if (in_frame) begin
        in_frame = 0;
        finish_tx_frame();
        idle_count = 0;
        gap_frames++;
      end
      idle_count++;
    end
  end

  // Frames may start only while the enable has been high for a while
  bit tx_enable_seen = 1;
  int tx_enable_low = 0;
  always @(posedge core_clk) begin
    tx_enable_low  = tx_enable ? 0 : tx_enable_low + 1;
    tx_enable_seen = tx_enable_low < 4;
  end

  function automatic int id_on_wire(input int id);
    return f_origin[id] >= 0 ? f_origin[id] : id;
  endfunction

  task automatic finish_tx_frame();
    int          length = cap_count - 8;
    int          id;
    int          wire_id;
    int          start;
    int          offset;
    int          diff = 0;
    logic [63:0] correction;
    logic [31:0] residence;
    logic [31:0] egress;
    logic [31:0] good_old, good_new, fcs_in, fcs_expect;
    bit          expect_er;
    logic [7:0]  expect_byte [0:2047];

    checks++;

    // A frame cut before its id bytes is the head frame. Its bytes on the
    // pins are a prefix of preamble, SFD and frame, down to one preamble byte.
    if (tx_cut_ok && cap_count < 28 && tx_expect.size() != 0 && cap_count < 8 + f_len[tx_expect[0]]) begin
      id = tx_expect.pop_front();
      for (int i = 0; i < cap_count; i++) begin
        logic [7:0] want = (i < 7) ? 8'h55 : (i == 7) ? 8'hD5 : mem[f_start[id] + i - 8];
        if (cap_byte[i] != want)
          fail($sformatf("cut frame %0d byte %0d is %02x, expected %02x", id, i, cap_byte[i], want));
        if (cap_er[i])
          fail($sformatf("TX_ER on byte %0d of cut frame %0d", i, id));
      end
      $display("transmit frame %0d cut after %0d bytes on the pins by a reset", id, cap_count);
      tx_cut++;
      tx_bursts += cap_count <= 8;
      tx_burst_bytes = cap_count;
      tx_cut_ok = 0;
      return;
    end

    for (int i = 0; i < 7; i++)
      if (cap_byte[i] != 8'h55)
        fail($sformatf("transmit preamble byte %0d is %02x", i, cap_byte[i]));
    if (cap_byte[7] != 8'hD5)
      fail($sformatf("transmit SFD is %02x", cap_byte[7]));
    for (int i = 0; i < cap_count - 1; i++)
      if (cap_er[i])
        fail($sformatf("TX_ER on byte %0d of %0d", i - 8, length));

    // The id in the source address is that of the received frame for a copy.
    // A frame whose FCS covers the id is taken in order.
    if (tx_expect.size() != 0 && f_len[tx_expect[0]] < 16)
      wire_id = id_on_wire(tx_expect[0]);
    else if (length < 16) begin
      fail($sformatf("transmit frame of %0d bytes", length));
      return;
    end else
      wire_id = int'({cap_byte[16], cap_byte[17], cap_byte[18], cap_byte[19]});

    // Frames lost to a flush or reset are skipped over
    while (tx_expect.size() != 0 && id_on_wire(tx_expect[0]) != wire_id) begin
      if (!tx_skip_ok)
        fail($sformatf("transmit frame %0d missing before %0d", id_on_wire(tx_expect[0]), wire_id));
      void'(tx_expect.pop_front());
      tx_skipped++;
    end
    if (tx_expect.size() == 0) begin
      fail($sformatf("transmit frame %0d not expected", wire_id));
      return;
    end
    id = tx_expect.pop_front();

    start  = f_start[id];
    egress = BASE + 32'((cap_time[7] - EDGE0) / 1000);
    for (int i = 0; i < f_len[id]; i++)
      expect_byte[i] = mem[start + i];
    // A bad FCS passes unchanged, and only a parity error in the FIFO gives TX_ER
    expect_er = 0;

    if (length < f_len[id] && tx_cut_ok && !cap_er[cap_count - 1]) begin
      $display("transmit frame %0d cut after %0d of %0d bytes by a reset", id, length, f_len[id]);
      tx_cut++;
      tx_cut_ok = 0;
      return;
    end
    if (length != f_len[id]) begin
      fail($sformatf("transmit frame %0d length %0d, written %0d", id, length, f_len[id]));
      return;
    end

    // Expected correction field and FCS, from the true egress pin time
    if (f_ptp[id]) begin
      offset    = f_tag[id] ? 26 : 22;
      residence = egress - f_stamp[id];
      for (int i = 0; i < 8; i++)
        correction[63 - 8 * i -: 8] = expect_byte[offset + i];
      correction = correction + {16'd0, residence, 16'd0};
      for (int i = 0; i < 8; i++)
        expect_byte[offset + i] = correction[63 - 8 * i -: 8];
      good_old = fcs_of(start, f_len[id] - 4);
      for (int i = 0; i < f_len[id]; i++)
        mem[MEM - 4096 + i] = expect_byte[i];
      good_new = fcs_of(MEM - 4096, f_len[id] - 4);
      fcs_in = {expect_byte[f_len[id] - 1], expect_byte[f_len[id] - 2],
                expect_byte[f_len[id] - 3], expect_byte[f_len[id] - 4]};
      fcs_expect = fcs_in ^ good_old ^ good_new;
      for (int i = 0; i < 4; i++)
        expect_byte[f_len[id] - 4 + i] = fcs_expect[8 * i +: 8];
      tx_ptp_sent++;

      // Residence against the true pin times at both ends
      if (f_origin[id] >= 0) begin
        longint truth_ps = cap_time[7] - f_tsfd[f_origin[id]];
        longint error_ps = longint'(residence) * 1000 - truth_ps + STAMP_BIAS_PS;
        if (error_ps < -STAMP_BOUND_PS || error_ps > STAMP_BOUND_PS)
          fail($sformatf("frame %0d residence %0d ns against %0d ps at the pins", id, residence, truth_ps));
        loop_min = (error_ps < loop_min) ? error_ps : loop_min;
        loop_max = (error_ps > loop_max) ? error_ps : loop_max;
        loop_count++;
      end
    end

    for (int i = 0; i < length; i++)
      diff += bit_count(cap_byte[8 + i] ^ expect_byte[i]);
    if (diff != 0) begin
      if (tx_flips_allowed > 0 && diff <= 2) begin
        tx_flips_allowed--;
        // One inverted bit breaks its byte's parity, two in one byte do not
        expect_er = diff == 1;
        $display("transmit frame %0d sent with %0d bit(s) inverted by injection", id, diff);
      end else
        fail($sformatf("transmit frame %0d differs in %0d bits", id, diff));
    end
    if (cap_er[cap_count - 1] != expect_er)
      fail($sformatf("transmit frame %0d TX_ER %0d, expected %0d", id, cap_er[cap_count - 1], expect_er));
    if (diff == 0 && !residue_ok(start, f_len[id]))
      tx_bad_fcs++;
    tx_sent++;
    tx_with_er += cap_er[cap_count - 1];
    tx_bytes_sent += length;
  endtask

  // ==========================================================================
  // Event counters
  // ==========================================================================

  int     rx_count [8];
  int     tx_count [8];
  longint rx_byte_sum = 0;
  longint tx_byte_sum = 0;
  logic [7:0] rx_events_last = 0, tx_events_last = 0;
  int     rx_inj_count = 0, tx_inj_count = 0;

  always @(posedge core_clk) begin
    if (!core_rst) begin
      for (int i = 0; i < 8; i++) begin
        if (rx_events[i] === 1'b1) rx_count[i]++;
        if (tx_events[i] === 1'b1) tx_count[i]++;
      end
      if ((rx_events & rx_events_last) != 8'd0)
        fail($sformatf("receive event bits %b in two cycles running", rx_events & rx_events_last));
      if ((tx_events & tx_events_last) != 8'd0)
        fail($sformatf("transmit event bits %b in two cycles running", tx_events & tx_events_last));
      if (^rx_events === 1'bx || ^tx_events === 1'bx)
        fail("event strobes unknown");
      if (rx_bytes_valid === 1'b1) rx_byte_sum += rx_bytes;
      if (tx_bytes_valid === 1'b1) tx_byte_sum += tx_bytes;
      if (rx_inj_done === 1'b1) rx_inj_count++;
      if (tx_inj_done === 1'b1) tx_inj_count++;
    end
    rx_events_last = rx_events;
    tx_events_last = tx_events;
  end

  task automatic clear_counts();
    for (int i = 0; i < 8; i++) begin
      rx_count[i] = 0;
      tx_count[i] = 0;
    end
    rx_byte_sum  = 0;
    tx_byte_sum  = 0;
    rx_inj_count = 0;
    tx_inj_count = 0;
  endtask

  // ==========================================================================
  // Reconciliation
  // ==========================================================================

  // Every frame sent from first to nframes-1 is accounted for. A good frame
  // that was not read is allowed only where full_ok (counted as FIFO full)
  // or lost_ok (a flush or a core reset) says so.
  task automatic reconcile_rx(input int first, input bit full_ok, input bit lost_ok);
    int expect_count [8];
    int good = 0, missing = 0, ptp_good = 0;
    longint byte_sum = 0;
    for (int i = 0; i < 8; i++)
      expect_count[i] = 0;
    for (int id = first; id < nframes; id++) begin
      if (!f_sent[id] || f_origin[id] >= 0)
        continue;
      if (f_ignored[id] || f_core[id]) begin
        if (f_got[id])
          fail($sformatf("frame %0d read though it met a reset or a disabled receiver", id));
        continue;
      end
      if (f_cut[id]) begin
        expect_count[1]++;
        if (f_got[id])
          fail($sformatf("frame %0d read though a reset cut it", id));
        continue;
      end
      if (f_outcome[id] != O_GOOD) begin
        expect_count[f_outcome[id]]++;
        if (f_got[id])
          fail($sformatf("bad frame %0d (outcome %0d) was read", id, f_outcome[id]));
        continue;
      end
      good++;
      if (f_got[id]) begin
        byte_sum += f_len[id];
        ptp_good += f_ptp[id];
      end else begin
        missing++;
        if (missing <= 3)
          $display("good frame %0d of %0d bytes not read", id, f_len[id]);
      end
    end

    for (int k = 1; k <= 3; k++)
      if (rx_count[k] != expect_count[k])
        fail($sformatf("receive event %0d counted %0d, expected %0d", k, rx_count[k], expect_count[k]));
    if (rx_count[0] + rx_count[4] != good)
      fail($sformatf("receive good %0d and full %0d, expected %0d good frames", rx_count[0], rx_count[4], good));
    if (!full_ok && rx_count[4] != 0)
      fail($sformatf("receive FIFO full counted %0d times", rx_count[4]));
    if (!lost_ok) begin
      if (missing != rx_count[4])
        fail($sformatf("%0d good frames missing, %0d counted as FIFO full", missing, rx_count[4]));
      if (rx_byte_sum != byte_sum)
        fail($sformatf("receive byte count %0d, read %0d", rx_byte_sum, byte_sum));
      if (rx_count[6] != ptp_good)
        fail($sformatf("receive 1588 count %0d, read %0d", rx_count[6], ptp_good));
    end
    $display("receive: %0d good (%0d read, %0d missing), events good %0d error %0d runt %0d long %0d full %0d flush %0d ptp %0d parity %0d",
             good, good - missing, missing, rx_count[0], rx_count[1], rx_count[2], rx_count[3],
             rx_count[4], rx_count[5], rx_count[6], rx_count[7]);
  endtask

  task automatic reconcile_tx(input bit lost_ok);
    if (tx_jobs.size() != 0 || tx_current >= 0)
      fail($sformatf("%0d transmit frames never written", tx_jobs.size() + (tx_current >= 0)));
    if (tx_expect.size() != 0 && !lost_ok)
      fail($sformatf("%0d transmit frames never sent", tx_expect.size()));
    if (tx_count[0] != tx_sent)
      fail($sformatf("transmit frames counted %0d, seen %0d", tx_count[0], tx_sent));
    if (tx_count[1] != tx_with_er)
      fail($sformatf("transmit TX_ER counted %0d, seen %0d", tx_count[1], tx_with_er));
    if (tx_count[3] != tx_ptp_sent)
      fail($sformatf("transmit 1588 counted %0d, seen %0d", tx_count[3], tx_ptp_sent));
    if (tx_byte_sum != tx_bytes_sent)
      fail($sformatf("transmit bytes counted %0d, seen %0d", tx_byte_sum, tx_bytes_sent));
    $display("transmit: %0d sent, %0d with TX_ER, %0d cut, %0d skipped, gaps %0d to %0d bytes, events sent %0d er %0d flush %0d ptp %0d parity %0d",
             tx_sent, tx_with_er, tx_cut, tx_skipped, gap_min, gap_max,
             tx_count[0], tx_count[1], tx_count[2], tx_count[3], tx_count[4]);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic start_up();
    clear_counts();
    core_rst = 1;
    mac_rst  = 1;
    core_wait(20);
    @(posedge core_clk);
    core_rst <= 0;
    #1 mac_rst = 0;
    core_wait(20);
    started = 1;
  endtask

  function automatic int random_length();
    case (random_range(0, 5))
      0:       return 64;
      1:       return 1522;
      2:       return random_range(65, 200);
      default: return random_range(64, 1522);
    endcase
  endfunction

  function automatic int random_kind();
    int draw = random_range(0, 9);
    return draw < 5 ? 0 : draw < 7 ? 1 : draw < 8 ? 2 : draw < 9 ? 3 : 4;
  endfunction

  task automatic wait_rx_empty(input int limit_us = 2000);
    int waited = 0;
    int quiet = 0;
    phy_drain();
    while (quiet < 100 && waited < limit_us * 64) begin
      core_wait(1);
      waited++;
      if (got_words != 0 || rx_valid === 1'b1 || rx_head_valid === 1'b1 || rx_fill != 12'd0)
        quiet = 0;
      else
        quiet++;
    end
    if (quiet < 100)
      fail("receive FIFO not drained in time");
  endtask

  task automatic wait_tx_empty(input int limit_us = 4000);
    int waited = 0;
    int quiet = 0;
    while (quiet < 100 && waited < limit_us * 64) begin
      core_wait(1);
      waited++;
      if (tx_jobs.size() != 0 || tx_current >= 0 || tx_expect.size() != 0 || in_frame || tx_fill != 12'd0)
        quiet = 0;
      else
        quiet++;
    end
    if (quiet < 100)
      fail("transmit frames not all sent in time");
  endtask

  // ---- Receive: back-to-back at the minimum gap ------------------------------

  task automatic test_rx_gap();
    int count = 400;
    start_up();
    for (int n = 0; n < count; n++) begin
      int id = new_frame(random_length(), random_kind(), O_GOOD);
      if (bad == "data" && n == count / 2) begin
        // The PHY sends a frame that differs from the record but carries a good FCS
        mem[f_start[id] + 30] ^= 8'h01;
        put_fcs(f_start[id], f_len[id]);
        phy_send(id);
        mem[f_start[id] + 30] ^= 8'h01;
        put_fcs(f_start[id], f_len[id]);
      end else begin
        if (bad == "stamp" && n == count / 2)
          stamp_skew_id = id;
        phy_send(id);
      end
      if (symbols.size() > 20000)
        do @(posedge rxc_pin); while (!(symbols.size() < 10000));
    end
    wait_rx_empty();
    reconcile_rx(0, 0, 0);
  endtask

  // ---- Receive: reader stalls ------------------------------------------------

  task automatic test_rx_stall();
    start_up();
    for (int n = 0; n < 300; n++) begin
      int id = new_frame(random_range(0, 3) == 0 ? random_range(600, 1522) : random_range(64, 300),
                         random_kind(), O_GOOD);
      if (n % 50 == 0)
        stall_pct = random_range(0, 4) * 20;
      phy_send(id);
      if (symbols.size() > 20000)
        do @(posedge rxc_pin); while (!(symbols.size() < 10000));
    end
    phy_drain();
    stall_pct = 0;
    wait_rx_empty();
    reconcile_rx(0, 1, 0);
  endtask

  // ---- Receive: FCS errors, RX_ER, runts, oversize, odd preambles ------------

  task automatic test_rx_errors();
    start_up();
    for (int n = 0; n < 400; n++) begin
      int draw = random_range(0, 11);
      int id;
      int er_at = -1;
      int gap = random_range(0, 3) == 0 ? random_range(1, 11) : 12;
      int preamble = random_range(0, 3) == 0 ? random_range(0, 7) : 7;
      case (draw)
        0, 1: id = new_frame(random_length(), random_kind(), O_ERR);
        2: begin
          id = new_frame(random_length(), random_kind(), O_ERR);
          er_at = random_range(0, f_len[id] - 1);
        end
        3: id = new_frame(random_range(0, 63), random_kind(), O_RUNT);
        4: id = new_frame(random_range(1523, 1800), random_kind(), O_LONG);
        5: id = new_frame(random_range(0, 1) ? 1522 : 64, random_kind(), O_GOOD);
        6: id = new_frame(random_range(0, 1) ? 1523 : 63, random_kind(),
                          O_GOOD);
        default: id = new_frame(random_length(), random_kind(), O_GOOD);
      endcase
      if (draw == 6)
        f_outcome[id] = f_len[id] > 1522 ? O_LONG : O_RUNT;
      // An error in a runt or an oversize frame is counted as runt or oversize
      if (draw == 2 && f_len[id] < 64)
        f_outcome[id] = O_RUNT;
      phy_send(id, gap, er_at, preamble);
      if (symbols.size() > 20000)
        do @(posedge rxc_pin); while (!(symbols.size() < 10000));
    end
    // Gaps and preambles shorter than the standard's bring the line above
    // the core-side rate, so good frames may meet a full FIFO
    wait_rx_empty();
    reconcile_rx(0, 1, 0);
  endtask

  // ---- Receive: FIFO full ----------------------------------------------------

  task automatic test_rx_full();
    start_up();
    reader_on = 0;
    for (int n = 0; n < 40; n++)
      phy_send(new_frame(random_range(64, 700), random_kind(), O_GOOD));
    phy_drain();
    core_wait(100);
    $display("receive FIFO fill %0d words with the reader stopped", rx_fill);
    if (rx_count[4] == 0)
      fail("no frame met a full receive FIFO");
    reader_on = 1;
    for (int n = 0; n < 40; n++)
      phy_send(new_frame(random_length(), random_kind(), O_GOOD));
    wait_rx_empty();
    reconcile_rx(0, 1, 0);
  endtask

  // ---- Receive: port reset, RXC loss, enable and core reset ------------------

  task automatic wait_frame_middle(input int id, input int byte_index);
    // Waits until the PHY has put out the given byte of frame id
    longint unsigned tag = longint'(id) << 16;
    int left;
    forever begin
      @(posedge rxc_pin);
      left = 0;
      foreach (symbols[i])
        if ((symbols[i] >> 16) == longint'(id))
          left++;
      if (f_tsfd[id] != 0 && left <= f_len[id] - byte_index)
        break;
    end
  endtask

  task automatic pulse_port_reset();
    @(posedge core_clk);
    port_reset <= 1;
    @(posedge core_clk);
    port_reset <= 0;
  endtask

  task automatic test_rx_reset();
    int id;
    int first;
    int hits_first = 0;
    int hits_loss = 0;
    start_up();

    // Frames committed before a port reset stay and are read afterwards
    reader_on = 0;
    for (int n = 0; n < 5; n++)
      phy_send(new_frame(random_range(64, 300), random_kind(), O_GOOD));
    id = new_frame(1000, 1, O_GOOD);
    phy_send(id);
    wait_frame_middle(id, 300);
    pulse_port_reset();
    reader_on = 1;
    phy_drain();
    core_wait(50);
    if (!f_cut[id])
      fail("port reset in mid-frame did not cut the frame");

    // Frames starting at every RXC cycle around the end of a port reset
    first_reset_sweep = nframes;
    for (int k = 0; k < 12; k++) begin
      pulse_port_reset();
      core_wait(12);
      repeat (k) @(posedge rxc_pin);
      phy_send(new_frame(random_range(64, 128), random_kind(), O_GOOD));
      phy_drain();
      core_wait(30);
      $display("sweep %0d: frame %0d %0s", k, nframes - 1,
               f_ignored[nframes - 1] ? "began in reset" :
               $sformatf("began %0d cycles after the reset", f_release[nframes - 1]));
    end

    // RXC stops in mid-frame for 1.5 us, longer than 64 mac_tx_clk cycles
    id = new_frame(1200, 0, O_GOOD);
    phy_send(id);
    wait_frame_middle(id, 400);
    rx_run = 0;
    #1500000;
    if (clock_ok !== 1'b0)
      fail("RXC loss not seen");
    phy_send(new_frame(100, 0, O_GOOD), 12, -1, 7);
    rx_run = 1;
    phy_drain();
    core_wait(50);
    if (!f_cut[id])
      fail("RXC loss in mid-frame did not cut the frame");
    if (clock_ok !== 1'b1)
      fail("RXC present not seen again");
    for (int n = 0; n < 10; n++)
      phy_send(new_frame(random_length(), random_kind(), O_GOOD));
    phy_drain();

    // Frames starting around the end of the reset after RXC comes back. The
    // release moves by a cycle with the phase RXC resumes in, so each trial
    // aims from the last one until two frames have met the first cycle.
    first_loss_sweep = nframes;
    begin
      int idle = 0;
      int hits = 0;
      for (int k = 0; k < 30 && hits < 2; k++) begin
        rx_run = 0;
        #(1000000 + random_range(0, 8000));
        for (int n = 0; n < idle; n++)
          symbols.push_back(64'd0);
        phy_send(new_frame(random_range(64, 128), random_kind(), O_GOOD));
        rx_run = 1;
        phy_drain();
        core_wait(30);
        $display("loss sweep %0d: frame %0d after %0d idle bytes %0s", k, nframes - 1, idle,
                 f_ignored[nframes - 1] ? "began in reset" :
                 $sformatf("began %0d cycles after the reset", f_release[nframes - 1]));
        if (f_ignored[nframes - 1])
          idle++;
        else if (f_release[nframes - 1] == 0)
          hits++;
        else
          idle = (idle > f_release[nframes - 1]) ? idle - f_release[nframes - 1] : 0;
      end
    end

    // Enable low in mid-frame finishes that frame and takes no new one
    id = new_frame(1500, 0, O_GOOD);
    phy_send(id);
    wait_frame_middle(id, 200);
    @(posedge core_clk);
    rx_enable <= 0;
    phy_drain();
    disabled_window = 1;
    core_wait(10);
    for (int n = 0; n < 5; n++)
      phy_send(new_frame(random_range(64, 200), 0, O_GOOD));
    phy_drain();
    core_wait(10);
    disabled_window = 0;
    @(posedge core_clk);
    rx_enable <= 1;
    core_wait(10);
    for (int n = 0; n < 5; n++)
      phy_send(new_frame(random_range(64, 200), random_kind(), O_GOOD));
    wait_rx_empty();
    reconcile_rx(0, 0, 0);
    for (int n = first_reset_sweep; n < first_reset_sweep + 12; n++)
      if (f_release[n] == 0 && !f_ignored[n] && f_got[n])
        hits_first++;
    for (int n = first_loss_sweep; n < nframes && f_origin[n] < 0 && n < first_loss_sweep + 30; n++)
      if (f_release[n] == 0 && !f_ignored[n] && f_got[n])
        hits_loss++;
    $display("RXC loss sweep: %0d frame(s) whose first RX_DV came in the first cycle after the reset were received",
             hits_loss);
    if (hits_loss == 0)
      fail("no loss sweep frame met the first cycle after a reset");
    $display("port reset sweep: %0d frame(s) whose first RX_DV came in the first cycle after the reset were received",
             hits_first);
    if (hits_first == 0)
      fail("no sweep frame met the first cycle after a reset");

    // Core reset in mid-frame with frames waiting, reads from the first cycle
    first = nframes;
    reader_on = 0;
    for (int n = 0; n < 4; n++)
      phy_send(new_frame(random_range(64, 300), 0, O_GOOD));
    id = new_frame(900, 0, O_GOOD);
    phy_send(id);
    wait_frame_middle(id, 300);
    @(posedge core_clk);
    core_rst <= 1;
    reader_on = 1;
    core_wait(4);
    @(posedge core_clk);
    core_rst <= 0;
    clear_counts();
    for (int n = first; n <= id; n++)
      f_core[n] = 1;
    for (int n = 0; n < 20; n++)
      phy_send(new_frame(random_length(), random_kind(), O_GOOD));
    wait_rx_empty();
    reconcile_rx(first, 0, 0);
  endtask

  // ---- Receive: RAM error injection ------------------------------------------

  task automatic inject_rx(input int bit_index, input bit double, input bit header);
    @(posedge core_clk);
    rx_inj_bit    <= 5'(bit_index);
    rx_inj_double <= double;
    rx_inj_header <= header;
    rx_inj_arm    <= 1;
    do @(posedge core_clk); while (!(rx_inj_done === 1'b1));
    rx_inj_arm    <= 0;
  endtask

  task automatic test_rx_inject();
    int first_id;
    int id;
    start_up();

    // Data words: armed in the middle of long frames, so the next word
    // written is a data word. Bits 2 and 3 share a byte, so parity misses them.
    for (int n = 0; n < 30; n++) begin
      id = new_frame(random_range(64, 400), 0, O_GOOD);
      phy_send(id);
      if (n == 10 || n == 20) begin
        wait_frame_middle(id, 40);
        flips_allowed++;
        if (n == 10)
          inject_rx(5, 0, 0);
        else
          inject_rx(2, 1, 0);
      end
    end
    wait_rx_empty();
    if (flips_seen != 2 || flips_allowed != 0)
      fail($sformatf("%0d frames read with injected bits, expected 2", flips_seen));
    if (rx_count[7] != 1)
      fail($sformatf("receive parity errors counted %0d, expected 1", rx_count[7]));
    if (rx_inj_count != 2)
      fail($sformatf("receive injections done %0d, expected 2", rx_inj_count));
    reconcile_rx(0, 0, 0);

    // Header word: the FIFO is flushed, later frames are read normally
    clear_counts();
    first_id = nframes;
    reader_on = 0;
    fork
      begin
        for (int n = 0; n < 6; n++)
          phy_send(new_frame(random_range(64, 200), 0, O_GOOD));
      end
      inject_rx(16, 0, 1);
    join
    phy_drain();
    core_wait(50);
    reader_on = 1;
    core_wait(200);
    for (int n = 0; n < 10; n++)
      phy_send(new_frame(random_range(64, 400), random_kind(), O_GOOD));
    wait_rx_empty();
    if (rx_count[5] != 1)
      fail($sformatf("receive flushes counted %0d, expected 1", rx_count[5]));
    for (int n = nframes - 10; n < nframes; n++)
      if (!f_got[n])
        fail($sformatf("frame %0d after the flush not read", n));
    reconcile_rx(first_id, 0, 1);
  endtask

  // ---- Transmit: back-to-back at the minimum gap -----------------------------

  task automatic test_tx_gap();
    start_up();
    tx_enable = 0;
    for (int n = 0; n < 120; n++) begin
      int id = new_frame(random_length(), random_kind(), random_range(0, 9) == 0 ? O_ERR : O_GOOD);
      f_stamp[id] = mac_time - 32'(random_range(0, 100000));
      tx_jobs.push_back(id);
    end
    core_wait(2000);
    tx_enable = 1;
    writer_stall = 0;
    wait_tx_empty();
    if (gap_max != 12)
      fail($sformatf("back-to-back transmit gaps up to %0d bytes", gap_max));
    // A slow writer leaves longer gaps but never breaks a frame
    writer_stall = 60;
    for (int n = 0; n < 60; n++) begin
      int id = new_frame(random_length(), random_kind(), random_range(0, 9) == 0 ? O_ERR : O_GOOD);
      f_stamp[id] = mac_time - 32'(random_range(0, 2000000));
      tx_jobs.push_back(id);
    end
    wait_tx_empty();
    if (tx_bad_fcs == 0)
      fail("no frame with a bad FCS was sent");
    $display("transmit: %0d frames left with the bad FCS they were written with", tx_bad_fcs);
    reconcile_tx(0);
  endtask

  // ---- Transmit: FIFO full ---------------------------------------------------

  task automatic test_tx_full();
    int least = 4096;
    start_up();
    tx_enable = 0;
    for (int n = 0; n < 30; n++) begin
      int id = new_frame(random_range(300, 1000), random_kind(), O_GOOD);
      f_stamp[id] = mac_time;
      tx_jobs.push_back(id);
    end
    repeat (3000) begin
      @(posedge core_clk);
      least = (tx_wr_free < least) ? tx_wr_free : least;
    end
    $display("transmit FIFO disabled: free %0d words, fill %0d, %0d frames waiting to be written",
             tx_wr_free, tx_fill, tx_jobs.size());
    if (least > 3 || tx_jobs.size() == 0)
      fail("transmit writer was not held by a full FIFO");
    tx_enable = 1;
    wait_tx_empty();
    reconcile_tx(0);
  endtask

  // ---- Transmit: mac_tx_clk reset, core reset and enable ---------------------

  task automatic test_tx_reset();
    int id;
    start_up();
    tx_enable = 0;
    for (int n = 0; n < 6; n++) begin
      id = new_frame(random_range(600, 1000), random_kind(), O_GOOD);
      f_stamp[id] = mac_time;
      tx_jobs.push_back(id);
    end
    core_wait(1000);
    tx_enable = 1;

    // mac_tx_clk reset in the second frame
    do @(posedge txc); while (!(in_frame && cap_count > 300 && gap_frames == 1));
    tx_cut_ok = 1;
    // mac_rst changes just after a mac_tx_clk edge, as the synchronizer
    // register that drives it in the slice does
    @(posedge mac_tx_clk);
    #1 mac_rst = 1;
    $display("mac_tx_clk reset at %0t, frame byte %0d, %0d frames done", $time, cap_count, gap_frames);
    repeat (16) @(posedge mac_tx_clk);
    #1 mac_rst = 0;
    wait_tx_empty();
    if (tx_cut != 1)
      fail($sformatf("%0d transmit frames cut by the mac_tx_clk reset, expected 1", tx_cut));

    // Enable low in mid-frame: the frame finishes, nothing starts until enabled
    for (int n = 0; n < 4; n++) begin
      id = new_frame(random_range(600, 1000), random_kind(), O_GOOD);
      f_stamp[id] = mac_time;
      tx_jobs.push_back(id);
    end
    do @(posedge txc); while (!(in_frame && cap_count > 100));
    tx_enable = 0;
    core_wait(3000);
    tx_enable = 1;
    wait_tx_empty();

    // Core reset with frames queued; the writer starts again in the first cycle after
    for (int n = 0; n < 6; n++) begin
      id = new_frame(random_range(300, 600), random_kind(), O_GOOD);
      f_stamp[id] = mac_time;
      tx_jobs.push_back(id);
    end
    do @(posedge txc); while (!(in_frame && cap_count > 200));
    tx_cut_ok  = 1;
    tx_skip_ok = 1;
    @(posedge core_clk);
    core_rst <= 1;
    core_wait(3);
    @(posedge core_clk);
    core_rst <= 0;
    #1;
    if (!(tx_want && tx_wr_valid) && !(tx_want_commit && tx_wr_commit))
      fail("transmit writer not taken in the first cycle after the core reset");
    tx_sent_before = tx_sent;
    wait_tx_empty();
    $display("after the core reset %0d frames sent", tx_sent - tx_sent_before);
    if (tx_sent - tx_sent_before < 3)
      fail("too few frames sent after the core reset");
    reconcile_tx(0);
  endtask

  // ---- Transmit: mac_tx_clk reset at a start decision -------------------------

  // The reset lands in the start cycle of the second frame, before any of
  // its bytes is loaded for the pins. That frame has not begun, so it must
  // leave whole after the reset.
  task automatic test_tx_reset_start();
    int id;
    start_up();
    tx_enable = 0;
    for (int n = 0; n < 4; n++) begin
      id = new_frame(random_range(100, 300), random_kind(), O_GOOD);
      f_stamp[id] = mac_time;
      tx_jobs.push_back(id);
    end
    core_wait(1000);
    tx_enable = 1;

    do begin
      @(posedge mac_tx_clk);
      #1;
    end while (!(tx.state == 2'd1 && gap_frames == 1 && !in_frame));
    mac_rst = 1;
    $display("mac_tx_clk reset in the start cycle of the second frame at %0t", $time);
    repeat (16) @(posedge mac_tx_clk);
    #1 mac_rst = 0;
    wait_tx_empty();
    if (tx_cut != 0)
      fail($sformatf("%0d transmit frames cut by a reset before their first byte", tx_cut));
    reconcile_tx(0);
  endtask

  // ---- Transmit: mac_tx_clk reset in every preamble byte ----------------------

  function automatic void queue_tx(input int length, input int kind);
    int id = new_frame(length, kind, O_GOOD);
    f_stamp[id] = mac_time;
    tx_jobs.push_back(id);
  endfunction

  // The reset lands k cycles after the start cycle of the second of three
  // frames. A frame with no byte on the pins stays whole in the FIFO, and one
  // with any preamble byte out is cut and never sent again. The sweep must
  // cut after every count of preamble bytes, with and without the SFD.
  task automatic test_tx_reset_preamble();
    int base;
    int cut_before;
    bit seen [1:8];
    start_up();
    for (int i = 1; i <= 8; i++)
      seen[i] = 0;

    for (int k = 0; k <= 12; k++) begin
      tx_enable = 0;
      for (int n = 0; n < 3; n++)
        queue_tx(random_range(64, 200), random_kind());
      core_wait(400);
      base = gap_frames;
      tx_enable = 1;
      do begin
        @(posedge mac_tx_clk);
        #1;
      end while (!(tx.state == 2'd1 && gap_frames == base + 1 && !in_frame));
      repeat (k) @(posedge mac_tx_clk);
      #1;
      cut_before = tx_cut;
      tx_cut_ok  = 1;
      mac_rst    = 1;
      repeat (16) @(posedge mac_tx_clk);
      #1 mac_rst = 0;
      wait_tx_empty();
      if (tx_cut == cut_before) begin
        tx_cut_ok = 0;
        $display("reset %0d cycles after the start decision: no byte on the pins, frame sent whole", k);
      end else begin
        $display("reset %0d cycles after the start decision: %0d bytes on the pins", k, tx_burst_bytes);
        if (tx_burst_bytes >= 1 && tx_burst_bytes <= 8)
          seen[tx_burst_bytes] = 1;
      end
    end
    for (int i = 1; i <= 8; i++)
      if (!seen[i])
        fail($sformatf("no frame cut after exactly %0d bytes of preamble and SFD", i));
    $display("transmit: %0d preamble-only bursts", tx_bursts);
    reconcile_tx(0);
  endtask

  // ---- Transmit: frames under the minimum length ------------------------------

  // Frames of 1 to 63 bytes, each behind a frame of 64, leave exactly as
  // written, without padding.
  task automatic test_tx_short();
    start_up();
    tx_enable = 0;
    for (int length = 1; length < 64; length++) begin
      queue_tx(64, random_kind());
      queue_tx(length, 0);
    end
    core_wait(200);
    tx_enable = 1;
    wait_tx_empty();
    reconcile_tx(0);
  endtask

  // ---- Transmit: RAM error injection -----------------------------------------

  task automatic inject_tx(input int bit_index, input bit double, input bit header);
    @(posedge core_clk);
    tx_inj_bit    <= 5'(bit_index);
    tx_inj_double <= double;
    tx_inj_header <= header;
    tx_inj_arm    <= 1;
    do @(posedge core_clk); while (!(tx_inj_done === 1'b1));
    tx_inj_arm    <= 0;
  endtask

  task automatic test_tx_inject();
    int id;
    start_up();
    // Data words: armed in the middle of a frame, so the next word written
    // is a data word. Bits 4 and 5 share a byte, so parity misses them.
    for (int n = 0; n < 40; n++) begin
      id = new_frame(random_range(300, 400), 0, O_GOOD);
      f_stamp[id] = mac_time;
      tx_jobs.push_back(id);
    end
    do @(posedge core_clk); while (!(tx_current == 10 && tx_position == 50));
    tx_flips_allowed = 1;
    inject_tx(9, 0, 0);
    do @(posedge core_clk); while (!(tx_current == 20 && tx_position == 50));
    tx_flips_allowed += 1;
    inject_tx(4, 1, 0);
    wait_tx_empty();
    if (tx_flips_allowed != 0)
      fail("injected transmit words not seen");
    if (tx_count[4] != 1)
      fail($sformatf("transmit parity errors counted %0d, expected 1", tx_count[4]));
    if (tx_with_er != 1)
      fail($sformatf("transmit frames with TX_ER %0d, expected 1", tx_with_er));

    tx_enable = 0;
    tx_skip_ok = 1;
    for (int n = 0; n < 8; n++) begin
      id = new_frame(random_range(64, 200), 0, O_GOOD);
      f_stamp[id] = mac_time;
      tx_jobs.push_back(id);
    end
    core_wait(20);
    inject_tx(17, 0, 1);
    core_wait(2000);
    tx_enable = 1;
    core_wait(2000);
    for (int n = 0; n < 8; n++) begin
      id = new_frame(random_range(64, 400), random_kind(), O_GOOD);
      f_stamp[id] = mac_time;
      tx_jobs.push_back(id);
    end
    wait_tx_empty();
    if (tx_count[2] != 1)
      fail($sformatf("transmit flushes counted %0d, expected 1", tx_count[2]));
    if (tx_inj_count != 3)
      fail($sformatf("transmit injections done %0d, expected 3", tx_inj_count));
    reconcile_tx(0);
  endtask

  // ---- Receive: data delay control ------------------------------------------

  task automatic delay_pulse(input bit load, input bit down);
    @(posedge core_clk);
    delay_load      <= load;
    delay_move      <= !load;
    delay_direction <= down;
    @(posedge core_clk);
    delay_load <= 0;
    delay_move <= 0;
    core_wait(3);
  endtask

  task automatic delay_expect(input int tap, input bit limit, input string where);
    int taps [5];
    taps[0] = rx.pin[0].delay.tap;
    taps[1] = rx.pin[1].delay.tap;
    taps[2] = rx.pin[2].delay.tap;
    taps[3] = rx.pin[3].delay.tap;
    taps[4] = rx.pin[4].delay.tap;
    foreach (taps[i])
      if (taps[i] != tap)
        fail($sformatf("%s: pin %0d delay tap %0d, expected %0d", where, i, taps[i], tap));
    if (delay_limit !== limit)
      fail($sformatf("%s: delay limit %b, expected %b", where, delay_limit, limit));
  endtask

  task automatic delay_frames(input int count);
    for (int n = 0; n < count; n++)
      phy_send(new_frame(random_length(), random_kind(), O_GOOD));
    wait_rx_empty();
  endtask

  // The PHY's data is valid 2 ns either side of RXC, and the IDDRX1F model
  // has no setup or hold, so frames pass from tap 0 to tap 118 (39 + 80 less
  // one). Frames are sent at taps 0 and 100, and the top of the range is
  // checked for its limit only.
  task automatic test_rx_delay();
    start_up();
    delay_expect(39, 0, "after reset");
    delay_frames(20);

    for (int n = 0; n < 39; n++)
      delay_pulse(0, 1);
    delay_expect(0, 1, "39 steps down");
    delay_pulse(0, 1);
    delay_expect(0, 1, "step down at the limit");
    delay_frames(20);

    delay_pulse(1, 0);
    delay_expect(39, 0, "load");
    for (int n = 0; n < 61; n++)
      delay_pulse(0, 0);
    delay_expect(100, 0, "61 steps up");
    delay_frames(20);
    for (int n = 0; n < 27; n++)
      delay_pulse(0, 0);
    delay_expect(127, 1, "88 steps up");

    // Direction alone moves the limit, because CFLAG looks the set way
    @(posedge core_clk);
    delay_direction <= 1;
    core_wait(4);
    delay_expect(127, 0, "direction down at the top");
    delay_pulse(0, 1);
    delay_expect(126, 0, "one step down");
    reconcile_rx(0, 0, 0);

    for (int n = 0; n < 3; n++)
      delay_pulse(0, 0);
    core_rst = 1;
    core_wait(4);
    delay_expect(39, 0, "core reset");
    core_rst = 0;
  endtask

  // ---- Both halves: 1588 residence from pin to pin ---------------------------

  task automatic test_loop();
    start_up();
    loop_on = 1;
    for (int n = 0; n < 300; n++) begin
      phy_send(new_frame(random_range(0, 3) == 0 ? random_range(64, 1522) : random_range(64, 200),
                         1 + random_range(0, 1), O_GOOD));
      if (symbols.size() > 20000)
        do @(posedge rxc_pin); while (!(symbols.size() < 10000));
    end
    wait_rx_empty();
    wait_tx_empty();
    reconcile_rx(0, 0, 0);
    reconcile_tx(0);
    $display("pin-to-pin residence error %0d to %0d ps over %0d frames", loop_min, loop_max, loop_count);
    if (loop_count < 250)
      fail("too few frames looped");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "rx_gap";
    if (!$value$plusargs("bad=%s", bad))
      bad = "";
    seed = SEED;
    begin
      int plus_seed;
      if ($value$plusargs("seed=%d", plus_seed))
        seed = plus_seed;
    end
    for (int i = 0; i < 8; i++) begin
      rx_count[i] = 0;
      tx_count[i] = 0;
    end

    case (test)
      "rx_gap":    test_rx_gap();
      "rx_stall":  test_rx_stall();
      "rx_errors": test_rx_errors();
      "rx_full":   test_rx_full();
      "rx_reset":  test_rx_reset();
      "rx_inject": test_rx_inject();
      "rx_delay":  test_rx_delay();
      "tx_gap":    test_tx_gap();
      "tx_full":   test_tx_full();
      "tx_reset":  test_tx_reset();
      "tx_reset_start": test_tx_reset_start();
      "tx_reset_preamble": test_tx_reset_preamble();
      "tx_short":  test_tx_short();
      "tx_inject": test_tx_inject();
      "loop":      test_loop();
      default:     fail($sformatf("unknown test %s", test));
    endcase

    if (stamp_count != 0)
      $display("receive stamp error %0d to %0d ps over %0d frames, RXC %0.0f to %0.0f ppm in %0d steps",
               stamp_min, stamp_max, stamp_count, ppm_low, ppm_high, ppm_changes);
    if (checks == 0)
      fail("no frame was checked");
    if (errors == 0)
      $display("PASS mac_tb %s: %0d frames checked at %0t ps", test, checks, $time);
    else
      $display("FAIL mac_tb %s: %0d errors", test, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("FAIL mac_tb %s: time-out", test);
    $finish;
  end

endmodule
