// ----------------------------------------------------------------------------
// fwd_tb.sv  Unit testbench for the Ethernet forwarder
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module fwd_tb;

  localparam int MAX_WORDS = 761;       // data words of a 1522-byte frame
  localparam int BUDGET_64 = 42;        // core cycles per 64-byte frame at line rate

  // ==========================================================================
  // Clock, reset and random numbers
  // ==========================================================================

  bit     clk = 0;
  bit     rst = 1;
  longint cycle = 0;

  always #8000 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state = random_state * 1103515245 + 12345;
    return random_state >> 8;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [1:0]       rx_head_valid = '0;
  logic [95:0]      rx_head = '0;
  logic [1:0]       rx_valid = '0;
  logic [31:0]      rx_data = '0;
  logic [1:0]       rx_last = '0;
  logic [1:0]       rx_parity_error = '0;
  wire  [1:0]       rx_ready, rx_drop;
  logic [16*48-1:0] da_addr = '0;
  logic [16*12-1:0] da_mask = '0;
  logic [15:0]      da_valid = '0;
  logic [2*12-1:0]  flood_mask = '0;
  wire  [11:0]      q_wr_valid, q_wr_commit, q_wr_abort;
  wire  [12*16-1:0] q_wr_data;
  wire  [12*48-1:0] q_wr_head;
  logic [11:0]      q_wr_ready = '1;
  logic [12*11-1:0] q_free = '0;
  wire  [2*8-1:0]   port_events;
  wire  [11:0]      queue_drop;

  eth_fwd dut (
    .clk           (clk),
    .rst           (rst),
    .rx_head_valid (rx_head_valid),
    .rx_head       (rx_head),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_last       (rx_last),
    .rx_parity_error (rx_parity_error),
    .rx_ready      (rx_ready),
    .rx_drop       (rx_drop),
    .da_addr       (da_addr),
    .da_mask       (da_mask),
    .da_valid      (da_valid),
    .flood_mask    (flood_mask),
    .q_wr_valid    (q_wr_valid),
    .q_wr_data     (q_wr_data),
    .q_wr_commit   (q_wr_commit),
    .q_wr_head     (q_wr_head),
    .q_wr_abort    (q_wr_abort),
    .q_wr_ready    (q_wr_ready),
    .q_free        (q_free),
    .port_events   (port_events),
    .queue_drop    (queue_drop)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================

  int    errors = 0;
  string test_name;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c = crc;
    for (int i = 0; i < 8; i++)
      c = (c >> 1) ^ ((c[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return c;
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================

  class frame_t;
    int          port;
    int          number;
    int          length;
    logic [47:0] head;
    logic [15:0] words [$];
    logic [11:0] targets;
    bit          bad;           // a data word read with bad parity, aborted
    bit          fcs_bad;       // FCS broken, passed on unchanged
    int          parity_at;     // word reported by the parity pulse, -1 none
    bit          parity_seen;   // that word was read, so the pulse came
    bit          lost;          // in flight at a reset, outcome free
    logic [11:0] delivered;
    logic [11:0] aborted;
    logic [11:0] dropped;
    bit          read_whole;
    bit          rx_dropped;
    longint      ready_at;
  endclass

  frame_t frames [$];
  frame_t by_id [int];
  int     frame_number [2] = '{0, 0};

  // Destination model, written apart from the RTL's
  function automatic logic [11:0] destination(input int port, input logic [47:0] address);
    if (address[40])
      return flood_mask[12*port +: 12];
    for (int e = 0; e < 16; e++)
      if (da_valid[e] && da_addr[48*e +: 48] == address)
        return da_mask[12*e +: 12];
    return 12'd0;
  endfunction

  // Byte 14..17 carry port and number, so every queue write names its frame
  function automatic frame_t make_frame(input int port, input logic [47:0] address,
                                        input int length, input bit bad,
                                        input bit fcs_bad = 0);
    frame_t      f = new;
    logic [7:0]  bytes [$];
    logic [31:0] crc = 32'hFFFFFFFF;
    int          id;

    f.port   = port;
    f.number = frame_number[port]++;
    f.length = length;
    f.bad    = bad;
    f.fcs_bad = fcs_bad;
    f.parity_at = -1;
    id       = (port << 24) | f.number;
    for (int k = 0; k < 6; k++) bytes.push_back(address[47 - 8 * k -: 8]);
    bytes.push_back(8'h02); bytes.push_back(8'(port));
    for (int k = 0; k < 4; k++) bytes.push_back(8'(next_random()));
    bytes.push_back(8'h88); bytes.push_back(8'hB5);
    for (int k = 0; k < 4; k++) bytes.push_back(8'(id >> (24 - 8 * k)));
    while (bytes.size() < length - 4) bytes.push_back(8'(next_random()));
    foreach (bytes[k]) crc = crc_step(crc, bytes[k]);
    crc = ~crc;
    for (int k = 0; k < 4; k++) bytes.push_back(crc[8 * k +: 8]);
    if (fcs_bad) begin
      int at = pick(18, length - 1);
      bytes[at] = bytes[at] ^ (8'd1 << pick(0, 7));
    end
    for (int k = 0; k < length; k += 2)
      f.words.push_back({(k + 1 < length) ? bytes[k + 1] : 8'h00, bytes[k]});
    // The address words, the last word or any other
    if (bad)
      case (pick(0, 3))
        0:       f.parity_at = pick(0, 2);
        1:       f.parity_at = f.words.size() - 1;
        default: f.parity_at = pick(0, f.words.size() - 1);
      endcase
    f.head      = {32'(next_random()), 3'b000, 2'(next_random()), 11'(length)};
    f.targets   = destination(port, address);
    f.delivered = 0;
    f.aborted   = 0;
    f.dropped   = 0;
    frames.push_back(f);
    by_id[id] = f;
    return f;
  endfunction

  // ==========================================================================
  // Receive FIFO models
  // ==========================================================================

  frame_t rx_fifo [2][$];
  int     rx_word [2] = '{0, 0};
  int     rx_gap [2] = '{0, 0};
  int     rx_stall [2] = '{0, 0};
  int     header_gap = 3;               // cycles from a frame's end to the next header
  int     parity_delay = 0;             // 1 or 2 cycles after the take, 0: either at random
  bit     parity_line [2][4];           // pulses due in 1..3 cycles
  int     stall_percent = 0;            // chance per word of a gap in rx_valid
  int     stall_max = 0;

  task automatic offer(input frame_t f, input int delay);
    f.ready_at = cycle + longint'(delay);
    rx_fifo[f.port].push_back(f);
  endtask

  task automatic rx_model();
    for (int p = 0; p < 2; p++) begin
      frame_t f;
      bit     ended;
      ended = 0;
      f = (rx_fifo[p].size() != 0) ? rx_fifo[p][0] : null;

      // Take and drop
      if (rst) begin
        if (rx_valid[p] && rx_ready[p] || rx_drop[p])
          fail($sformatf("port %0d took or dropped a word in reset", p));
        parity_line[p] = '{0, 0, 0, 0};
      end else if (rx_valid[p] && rx_ready[p]) begin
        if (rx_drop[p])
          fail($sformatf("port %0d took a word and dropped in one cycle", p));
        // frame_buf pulses a cycle after the take, an event register one later
        if (rx_word[p] == f.parity_at) begin
          parity_line[p][(parity_delay != 0) ? parity_delay - 1 : (f.number % 2)] = 1;
          f.parity_seen = 1;
        end
        rx_word[p]++;
        if (rx_word[p] == f.words.size()) begin
          f.read_whole = 1;
          ended = 1;
        end
      end else if (rx_drop[p]) begin
        if (!rx_head_valid[p] || f == null)
          fail($sformatf("port %0d dropped with no frame at the head", p));
        else if (rx_word[p] == 0)
          fail($sformatf("port %0d dropped frame %0d before its address", p, f.number));
        else begin
          f.rx_dropped = 1;
          ended = 1;
        end
      end
      if (ended) begin
        void'(rx_fifo[p].pop_front());
        rx_word[p] = 0;
        rx_gap[p]  = header_gap;
      end

      // Next outputs
      rx_parity_error[p] <= parity_line[p][0] && !rst;
      for (int k = 0; k < 3; k++) parity_line[p][k] = parity_line[p][k + 1];
      parity_line[p][3] = 0;
      f = (rx_fifo[p].size() != 0) ? rx_fifo[p][0] : null;
      if (rx_gap[p] > 0)
        rx_gap[p]--;
      if (rx_stall[p] > 0)
        rx_stall[p]--;
      else if (stall_percent != 0 && rx_word[p] > 0 && chance(stall_percent))
        rx_stall[p] = pick(1, stall_max);
      if (f != null && rx_gap[p] == 0 && cycle >= f.ready_at) begin
        rx_head_valid[p]        <= 1'b1;
        rx_head[48*p +: 48]     <= f.head;
        rx_valid[p]             <= rx_stall[p] == 0;
        rx_data[16*p +: 16]     <= f.words[rx_word[p]];
        rx_last[p]              <= rx_word[p] == f.words.size() - 1;
      end else begin
        rx_head_valid[p] <= 1'b0;
        rx_valid[p]      <= 1'b0;
        rx_data[16*p +: 16] <= 16'hXXXX;
        rx_last[p]       <= 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Queue models
  // ==========================================================================

  // space counts the words a new frame and its header may use. A committed
  // frame is read out after a random delay, unless the space is held fixed.
  int          space [12];
  bit          space_fixed [12];
  int          capacity = 2047;
  int          read_delay_max = 40;
  logic [15:0] written [12][1024];
  int          written_count [12];
  int          busy [12];
  int          writeback_min = 1, writeback_max = 3;
  typedef struct {
    int     queue;
    longint at;
    int     words;
  } release_t;
  release_t    releases [$];
  int          free_history [12][4];
  int          drop_count [12];
  int          abort_count [12];
  int          commit_count [12];
  int          last_number [2][12];

  initial
    for (int q = 0; q < 12; q++) begin
      space[q]       = capacity;
      space_fixed[q] = 0;
      busy[q]        = 0;
    end

  function automatic frame_t identify(input int q);
    int id;
    if (written_count[q] < 9) begin
      fail($sformatf("queue %0d frame of %0d words", q, written_count[q]));
      return null;
    end
    id = {written[q][7][7:0], written[q][7][15:8], written[q][8][7:0], written[q][8][15:8]};
    if (!by_id.exists(id)) begin
      fail($sformatf("queue %0d frame with unknown number %h", q, id));
      return null;
    end
    return by_id[id];
  endfunction

  task automatic queue_commit(input int q, input logic [47:0] head);
    frame_t      f = identify(q);
    logic [47:0] expected;
    if (f == null) return;
    commit_count[q]++;
    expected = {f.head[47:16], 2'b00, 1'(f.port), f.head[12:0]};
    if (head != expected)
      fail($sformatf("queue %0d port %0d frame %0d head %h, expected %h", q, f.port, f.number,
                     head, expected));
    if (written_count[q] != f.words.size())
      fail($sformatf("queue %0d port %0d frame %0d has %0d words, expected %0d", q, f.port,
                     f.number, written_count[q], f.words.size()));
    else
      foreach (f.words[k])
        if (written[q][k] !== f.words[k]) begin
          fail($sformatf("queue %0d port %0d frame %0d word %0d is %h, expected %h", q, f.port,
                         f.number, k, written[q][k], f.words[k]));
          break;
        end
    if (!f.targets[q])
      fail($sformatf("port %0d frame %0d reached queue %0d outside mask %h", f.port, f.number,
                     q, f.targets));
    if (f.bad)
      fail($sformatf("port %0d frame %0d with a parity error committed to queue %0d", f.port,
                     f.number, q));
    if (f.delivered[q])
      fail($sformatf("port %0d frame %0d committed twice to queue %0d", f.port, f.number, q));
    if (f.number <= last_number[f.port][q])
      fail($sformatf("port %0d frame %0d reached queue %0d after frame %0d", f.port, f.number,
                     q, last_number[f.port][q]));
    last_number[f.port][q] = f.number;
    f.delivered[q] = 1;
  endtask

  task automatic queue_abort(input int q);
    frame_t f = identify(q);
    if (f == null) return;
    abort_count[q]++;
    if (!f.bad && !f.lost)
      fail($sformatf("port %0d frame %0d aborted in queue %0d without a parity error", f.port,
                     f.number, q));
    if (written_count[q] != f.words.size())
      fail($sformatf("queue %0d aborted after %0d of %0d words", q, written_count[q],
                     f.words.size()));
    f.aborted[q] = 1;
  endtask

  bit rst_seen = 1;

  task automatic queue_model();
    for (int q = 0; q < 12; q++) begin
      bit valid, commit, abort;
      valid  = q_wr_valid[q];
      commit = q_wr_commit[q];
      abort  = q_wr_abort[q];

      // Outputs of the cycle before reset may still be seen in its first cycle
      if (rst) begin
        if ((valid || commit || abort) && rst_seen)
          fail($sformatf("queue %0d written in reset", q));
        written_count[q] = 0;
        busy[q] = 0;
        q_wr_ready[q] <= 1'b0;
      end else begin
        if (busy[q] > 0) busy[q]--;
        if ((valid || commit || abort) && !q_wr_ready[q])
          fail($sformatf("queue %0d written while not ready", q));
        if (int'(valid) + int'(commit) + int'(abort) > 1)
          fail($sformatf("queue %0d valid %0d commit %0d abort %0d together", q, valid, commit,
                         abort));
        if (valid) begin
          if (written_count[q] < 1024) written[q][written_count[q]] = q_wr_data[16*q +: 16];
          written_count[q]++;
          if (written_count[q] + 3 > space[q])
            fail($sformatf("queue %0d overrun, %0d words with %0d free", q, written_count[q],
                           space[q]));
        end
        if (commit) begin
          queue_commit(q, q_wr_head[48*q +: 48]);
          space[q] -= written_count[q] + 3;
          releases.push_back('{q, cycle + longint'(pick(0, read_delay_max)), written_count[q] + 3});
          written_count[q] = 0;
          busy[q] = pick(writeback_min, writeback_max);
        end
        if (abort) begin
          queue_abort(q);
          written_count[q] = 0;
          busy[q] = pick(0, 1);
        end

        // Reader
        foreach (releases[i])
          if (releases[i].queue == q) begin
            if (cycle >= releases[i].at) begin
              if (!space_fixed[q])
                space[q] += releases[i].words;
              releases.delete(i);
            end
            break;
          end

        q_wr_ready[q] <= busy[q] == 0;
      end
      // No room is shown during a header write-back, as in frame_buf
      q_free[11*q +: 11] <= 11'((busy[q] == 0 && space[q] - int'(written_count[q]) > 0) ?
                                space[q] - int'(written_count[q]) : 0);
    end
  endtask

  // ==========================================================================
  // Drops, events and waits
  // ==========================================================================

  int          events [2][4];
  logic [1:0]  grant_seen = 0;
  logic [23:0] mask_seen = 0;
  int          wait_cycles [2] = '{0, 0};
  int          wait_max [2] = '{0, 0};
  int          wait_limit = 0;          // 0: wait not checked

  frame_t granted [2];

  task automatic monitor();
    for (int q = 0; q < 12; q++) begin
      for (int h = 3; h > 0; h--) free_history[q][h] = free_history[q][h - 1];
      free_history[q][0] = int'(q_free[11*q +: 11]);
    end
    if (!rst) begin
      for (int p = 0; p < 2; p++)
        for (int k = 0; k < 4; k++)
          if (port_events[8 * p + k]) events[p][k]++;

      // A queue drop strobe follows the grant by one cycle, and the admission
      // decision reads the queue's free count of two cycles before the grant
      for (int q = 0; q < 12; q++)
        if (queue_drop[q]) begin
          int     port = -1;
          frame_t f;
          drop_count[q]++;
          for (int p = 0; p < 2; p++)
            if (grant_seen[p] && mask_seen[12 * p + q]) port = p;
          if (port < 0 || granted[port] == null) begin
            fail($sformatf("queue %0d drop with no granted frame", q));
            continue;
          end
          f = granted[port];
          f.dropped[q] = 1;
          if (free_history[q][3] >= 3 + f.words.size())
            fail($sformatf("queue %0d dropped port %0d frame %0d with %0d free for %0d", q, port,
                           f.number, free_history[q][3], 3 + f.words.size()));
        end

      // Time from a port's acquisition request to its grant
      for (int p = 0; p < 2; p++) begin
        if (dut.acquire_request[p])
          wait_cycles[p]++;
        if (dut.acquire_grant[p]) begin
          if (wait_cycles[p] > wait_max[p]) wait_max[p] = wait_cycles[p];
          if (wait_limit != 0 && wait_cycles[p] > wait_limit)
            fail($sformatf("port %0d waited %0d cycles for its queues", p, wait_cycles[p]));
          wait_cycles[p] = 0;
        end
      end
    end else begin
      wait_cycles = '{0, 0};
    end
    for (int p = 0; p < 2; p++)
      granted[p] = (dut.acquire_grant[p] && rx_fifo[p].size() != 0) ? rx_fifo[p][0] : null;
    grant_seen = dut.acquire_grant;
    mask_seen  = dut.acquire_mask;
  endtask

  // Monitors read the cycle's values before the models move on
  always @(posedge clk) begin
    monitor();
    queue_model();
    rx_model();
    rst_seen = rst;
  end

  // ==========================================================================
  // Final account
  // ==========================================================================

  bit expect_all = 1;                   // every good frame reaches all of its queues

  task automatic account();
    int expected_events [2][4];
    int expected_drops [12];
    foreach (expected_drops[q]) expected_drops[q] = 0;
    foreach (expected_events[p, k]) expected_events[p][k] = 0;

    foreach (frames[i]) begin
      frame_t f = frames[i];
      logic [11:0] reached = f.delivered | f.aborted;
      if (f.lost) continue;
      if (!f.read_whole && !f.rx_dropped)
        fail($sformatf("port %0d frame %0d never left its receive FIFO", f.port, f.number));
      if ((reached != 0) != f.read_whole)
        fail($sformatf("port %0d frame %0d read %0d with queues %h", f.port, f.number,
                       f.read_whole, reached));
      if ((f.delivered & f.aborted) != 0)
        fail($sformatf("port %0d frame %0d committed and aborted", f.port, f.number));
      // A parity error seen before the decision may also end the frame
      // before any queue is taken
      if ((reached & f.dropped) != 0 ||
          ((reached | f.dropped) != f.targets && !(f.parity_seen && reached == 0 && f.dropped == 0)))
        fail($sformatf("port %0d frame %0d mask %h reached %h dropped %h", f.port, f.number,
                       f.targets, reached, f.dropped));
      if (f.bad && f.aborted != reached)
        fail($sformatf("port %0d frame %0d parity error not aborted everywhere", f.port, f.number));
      if (!f.bad && f.aborted != 0)
        fail($sformatf("port %0d frame %0d aborted without a parity error", f.port, f.number));
      if (expect_all && !f.bad && f.delivered != f.targets)
        fail($sformatf("port %0d frame %0d mask %h delivered %h", f.port, f.number, f.targets,
                       f.delivered));
      for (int q = 0; q < 12; q++)
        if (f.dropped[q]) expected_drops[q]++;
      // A frame read with bad parity counts as such, whatever else ended it
      if (f.parity_seen)
        expected_events[f.port][2]++;
      else if (f.targets == 0)
        expected_events[f.port][0]++;
      else if (reached == 0)
        expected_events[f.port][1]++;
      else
        expected_events[f.port][3]++;
    end

    for (int q = 0; q < 12; q++) begin
      if (drop_count[q] != expected_drops[q])
        fail($sformatf("queue %0d drops %0d, expected %0d", q, drop_count[q], expected_drops[q]));
      if (written_count[q] != 0)
        fail($sformatf("queue %0d left with an open frame", q));
    end
    foreach (events[p, k])
      if (events[p][k] != expected_events[p][k])
        fail($sformatf("port %0d event %0d counted %0d, expected %0d", p, k, events[p][k],
                       expected_events[p][k]));
  endtask

  // ==========================================================================
  // Table and traffic
  // ==========================================================================

  localparam logic [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;

  function automatic logic [47:0] unicast(input int n);
    return {8'h02, 8'h00, 8'h5E, 8'h10, 16'(n)};
  endfunction

  // Entries 2, 4 and 9 share one address and entry 2 is not valid, so entry
  // 4 must win. Entry 15 matches with an empty mask.
  task automatic load_table();
    logic [11:0] masks [16] = '{12'h001, 12'h003, 12'h800, 12'hF00, 12'h010, 12'h0C0,
                                12'h820, 12'h104, 12'hFFF, 12'h200, 12'h441, 12'h00E,
                                12'h300, 12'h088, 12'h410, 12'h000};
    for (int e = 0; e < 16; e++) begin
      da_addr[48*e +: 48] = unicast(e);
      da_mask[12*e +: 12] = masks[e];
      da_valid[e]         = e != 2;
    end
    da_addr[48*9 +: 48] = unicast(4);
    da_addr[48*2 +: 48] = unicast(4);
    flood_mask = {12'hA5A, 12'hFFF};
  endtask

  function automatic logic [47:0] any_address();
    int n = pick(0, 19);
    if (n < 14) return unicast(n);
    if (n == 14) return unicast(15);
    if (n == 15) return unicast(99);              // unknown
    if (n == 16) return BROADCAST;
    if (n == 17) return {8'h01, 8'h00, 8'h5E, 24'(next_random())};
    if (n == 18) return {8'h33, 8'h33, 32'(next_random())};
    return unicast(2);                            // no entry
  endfunction

  function automatic int any_length();
    int n = pick(0, 9);
    if (n < 3) return pick(64, 80);
    if (n < 5) return pick(64, 1522);
    if (n == 5) return 1522;
    if (n == 6) return 1521;
    if (n == 7) return 65;
    return pick(100, 400);
  endfunction

  task automatic traffic(input int count, input int gap_max, input int bad_percent,
                         input int fcs_percent = 0);
    for (int n = 0; n < count; n++)
      for (int p = 0; p < 2; p++)
        offer(make_frame(p, any_address(), any_length(), chance(bad_percent),
                         chance(fcs_percent)), pick(0, gap_max) * n);
  endtask

  // Wait until both FIFOs are empty and every queue is closed
  task automatic drain(input int limit);
    int quiet = 0;
    for (int t = 0; t < limit && quiet < 200; t++) begin
      @(posedge clk);
      if (rx_fifo[0].size() == 0 && rx_fifo[1].size() == 0 && q_wr_valid == 0)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 200) fail("traffic did not drain");
    repeat (100) @(posedge clk);
  endtask

  // Both FIFOs and all queues are cleared by the same reset as the forwarder.
  // The FIFOs come out of reset with the frames offered in it, so their first
  // word is seen in the first cycle after reset.
  task automatic reset_begin();
    rst <= 1'b1;
    @(posedge clk);
    foreach (frames[i])
      if (!frames[i].read_whole && !frames[i].rx_dropped ||
          (frames[i].read_whole && frames[i].delivered == 0 && frames[i].aborted == 0))
        frames[i].lost = 1;
    for (int q = 0; q < 12; q++) if (written_count[q] != 0) begin
      frame_t f = identify(q);
      if (f != null) f.lost = 1;
    end
    for (int p = 0; p < 2; p++) begin
      foreach (rx_fifo[p][i]) rx_fifo[p][i].lost = 1;
      rx_fifo[p].delete();
      rx_word[p] = 0;
      rx_gap[p]  = 0;
    end
  endtask

  task automatic reset_end(input int cycles);
    repeat (cycles) @(posedge clk);
    rst <= 1'b0;
  endtask

  // ==========================================================================
  // Parity errors in address words
  // ==========================================================================

  // Word w of a frame holds address bytes 2w (bits 7:0) and 2w + 1, and bits
  // 16 and 17 are the parity bits, which leave the address intact
  function automatic logic [47:0] flipped(input logic [47:0] address, input int word,
                                          input int bit_index);
    int at;
    if (bit_index >= 16) return address;
    at = 40 - 8 * (2 * word + bit_index / 8) + bit_index % 8;
    address[at] = !address[at];
    return address;
  endfunction

  int address_cases = 0, address_wrong = 0;

  function automatic string table_name(input int table_kind);
    return (table_kind == 0) ? "unmatched" : (table_kind == 1) ? "matched" : "no room";
  endfunction

  // One frame whose address word w is read with bad parity (bit b inverted
  // below 16), then a clean frame, back to back or after the first has
  // gone. The damaged address matches nothing (unmatched), its own entry or
  // the flood mask (matched), or only queues without room (no room). Either
  // way the frame must count as a parity error and nothing else.
  task automatic address_error(input int port, input int word, input int bit_index,
                               input int delay, input int table_kind, input bit back_to_back);
    frame_t      damaged_frame, clean_frame;
    logic [47:0] station, damaged, clean_address;
    int          counted [2][4];
    int          expected [4];
    string       case_name;

    station = unicast(0);
    damaged = flipped(station, word, bit_index);
    da_valid   = '0;
    flood_mask = '0;
    da_addr[0 +: 48] = station;
    da_mask[0 +: 12] = 12'h001;
    da_valid[0]      = 1'b1;
    clean_address    = station;
    if (table_kind != 0) begin
      da_addr[48 +: 48]         = damaged;
      da_mask[12 +: 12]         = 12'h002;
      da_valid[1]               = 1'b1;
      flood_mask[12*port +: 12] = 12'h004;
    end
    if (table_kind == 2) begin
      for (int q = 0; q < 3; q++) begin
        space[q]       = 0;
        space_fixed[q] = 1;
      end
      da_addr[48*3 +: 48] = unicast(3);
      da_mask[12*3 +: 12] = 12'h008;
      da_valid[3]         = 1'b1;
      clean_address       = unicast(3);
    end
    parity_delay = delay;
    counted = events;

    damaged_frame = make_frame(port, station, pick(64, 364), 1);
    damaged_frame.parity_at = word;
    if (bit_index < 16)
      damaged_frame.words[word][bit_index] = !damaged_frame.words[word][bit_index];
    damaged_frame.targets = destination(port, damaged);
    clean_frame = make_frame(port, clean_address, pick(64, 364), 0);
    offer(damaged_frame, 0);
    if (!back_to_back)
      drain(20000);
    offer(clean_frame, 0);
    drain(20000);

    expected = '{0, 0, 1, 1};
    address_cases++;
    case_name = $sformatf("%s, port %0d word %0d bit %0d delay %0d", table_name(table_kind), port,
                          word, bit_index, delay);
    if (back_to_back)
      case_name = {case_name, ", back to back"};
    for (int p = 0; p < 2; p++) begin
      bit wrong = 0;
      for (int k = 0; k < 4; k++)
        if (events[p][k] - counted[p][k] != ((p == port) ? expected[k] : 0))
          wrong = 1;
      if (wrong && p == port)
        address_wrong++;
      if (wrong)
        fail($sformatf("%s: port %0d counted no destination %0d, no queue %0d, parity %0d, forwarded %0d, expected %0d %0d %0d %0d",
                       case_name, p, events[p][0] - counted[p][0], events[p][1] - counted[p][1],
                       events[p][2] - counted[p][2], events[p][3] - counted[p][3],
                       (p == port) ? expected[0] : 0, (p == port) ? expected[1] : 0,
                       (p == port) ? expected[2] : 0, (p == port) ? expected[3] : 0));
    end
    if (!damaged_frame.parity_seen)
      fail({case_name, ": damaged word never read"});
    if (damaged_frame.delivered != 0)
      fail($sformatf("%s: damaged frame committed to %h", case_name, damaged_frame.delivered));
    if (clean_frame.delivered != clean_frame.targets)
      fail($sformatf("%s: clean frame delivered %h of %h", case_name, clean_frame.delivered,
                     clean_frame.targets));

    if (table_kind == 2)
      for (int q = 0; q < 3; q++) begin
        space[q]       = capacity;
        space_fixed[q] = 0;
      end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    automatic int seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    begin
      automatic logic [31:0] c = 32'hFFFFFFFF;
      automatic string s = "123456789";
      for (int i = 0; i < 9; i++) c = crc_step(c, s[i]);
      if (~c != 32'hCBF43926) fail("testbench CRC function");
    end
    for (int p = 0; p < 2; p++) for (int q = 0; q < 12; q++) last_number[p][q] = -1;
    load_table();

    repeat (10) @(posedge clk);
    rst <= 0;
    repeat (5) @(posedge clk);

    case (test_name)

      // Mixed unicast, multicast and unknown frames from both ports
      "basic": begin
        traffic(150, 60, 0);
        drain(400000);
      end

      // The table's rules, one frame each, then a check of the events
      "lookup": begin
        logic [47:0] addresses [9];
        automatic logic [11:0] targets [2][9] = '{
          '{12'h010, 12'h000, 12'h000, 12'h000, 12'h001, 12'hFFF, 12'hFFF, 12'hFFF, 12'h088},
          '{12'h010, 12'h000, 12'h000, 12'h000, 12'h001, 12'hA5A, 12'hA5A, 12'hA5A, 12'h088}};
        addresses = '{48'h0, 48'h0, 48'h0, 48'h0, 48'h0, BROADCAST, 48'h0100_5E00_0001,
                      48'h0300_0000_0000, 48'h0};
        addresses[0] = unicast(4);
        addresses[1] = unicast(2);
        addresses[2] = unicast(15);
        addresses[3] = unicast(99);
        addresses[4] = unicast(0);
        addresses[8] = unicast(13);
        for (int p = 0; p < 2; p++)
          for (int n = 0; n < 9; n++) begin
            frame_t f;
            f = make_frame(p, addresses[n], 64 + 11 * n, 0);
            if (f.targets != targets[p][n])
              fail($sformatf("testbench table model gives %h for address %h", f.targets,
                             addresses[n]));
            offer(f, 50 * n);
          end
        drain(100000);
        for (int p = 0; p < 2; p++)
          if (events[p][0] != 3) fail($sformatf("port %0d no-destination count %0d", p,
                                                events[p][0]));
      end

      // Broadcast from both ports in the same cycles, into every queue
      "flood": begin
        flood_mask = {12'hFFF, 12'hFFF};
        for (int n = 0; n < 60; n++)
          for (int p = 0; p < 2; p++)
            offer(make_frame(p, BROADCAST, (n % 3 == 0) ? 1522 : pick(64, 300), 0), 0);
        drain(400000);
      end

      // Both ports on overlapping queues with long frames
      "hammer": begin
        flood_mask = {12'h007, 12'h00E};
        for (int e = 0; e < 16; e++) da_mask[12*e +: 12] = 12'((e % 3 == 0) ? 12'h003 :
                                                                (e % 3 == 1) ? 12'h004 : 12'h006);
        // The other port's longest frame, its release, and a write-back that
        // an older request of the other port waited for
        wait_limit = MAX_WORDS + 14;
        for (int n = 0; n < 120; n++)
          for (int p = 0; p < 2; p++)
            offer(make_frame(p, chance(30) ? BROADCAST : unicast(pick(0, 14)),
                             chance(40) ? 1522 : pick(64, 1522), 0), 0);
        drain(800000);
        if (wait_max[0] < MAX_WORDS && wait_max[1] < MAX_WORDS)
          fail("no port waited for a whole frame of the other");
      end

      // Queues without room: 5 never, 9 never, 7 drains slowly
      "full": begin
        expect_all = 0;
        space[5] = 30; space_fixed[5] = 1;
        space[9] = 0;  space_fixed[9] = 1;
        space[7] = 900;
        da_mask[12*6 +: 12] = 12'h200;            // only queue 9
        da_mask[12*7 +: 12] = 12'h080;            // only queue 7
        da_mask[12*8 +: 12] = 12'h2A0;            // 5, 7 and 9
        for (int n = 0; n < 100; n++)
          for (int p = 0; p < 2; p++)
            offer(make_frame(p, chance(50) ? unicast(pick(6, 8)) : any_address(),
                             any_length(), 0), pick(0, 20) * n);
        fork
          begin
            // Queue 7's reader is slow
            repeat (200) begin
              repeat (100) @(posedge clk);
              if (space[7] < 900) space[7] += 64;
            end
          end
          begin
            space_fixed[7] = 1;
            drain(600000);
          end
        join
        for (int p = 0; p < 2; p++)
          if (events[p][1] == 0) fail($sformatf("port %0d never found every queue full", p));
        if (drop_count[5] == 0 || drop_count[7] == 0 || drop_count[9] == 0)
          fail("queues 5, 7 and 9 did not all drop");
        if (commit_count[5] != 0 || commit_count[9] != 0)
          fail("a queue without room took a frame");
      end

      // Long write-backs and long gaps in the receive FIFOs
      "stall": begin
        writeback_min = 1; writeback_max = 400;
        stall_percent = 3; stall_max = 80;
        header_gap = 9;
        traffic(80, 200, 0);
        drain(2000000);
      end

      // Parity errors on a third of the frames, a broken FCS on another
      // third, odd and even lengths, pulses one or two cycles after the word
      "parity": begin
        int fcs_passed;
        traffic(120, 40, 33, 33);
        drain(400000);
        for (int p = 0; p < 2; p++)
          if (events[p][2] == 0) fail($sformatf("port %0d aborted nothing", p));
        fcs_passed = 0;
        foreach (frames[i])
          if (frames[i].fcs_bad && !frames[i].bad && frames[i].delivered != 0) fcs_passed++;
        if (fcs_passed == 0) fail("no frame with a broken FCS was forwarded");
        $display("parity: %0d frames with a broken FCS forwarded unchanged", fcs_passed);
      end

      // Parity error in the last word, reported two cycles after its take
      "late": begin
        parity_delay = 2;
        for (int n = 0; n < 40; n++)
          for (int p = 0; p < 2; p++) begin
            frame_t f;
            f = make_frame(p, unicast(p), any_length(), n % 2 == 1);
            if (f.bad) f.parity_at = f.words.size() - 1;
            offer(f, 0);
          end
        drain(400000);
        for (int p = 0; p < 2; p++)
          if (events[p][2] != 20) fail($sformatf("port %0d aborted %0d of 20", p, events[p][2]));
      end

      // Back-to-back minimum frames, per port into queues of its own, then
      // into one queue per port
      "rate": begin
        longint start, span;
        da_mask[12*0 +: 12] = 12'h007;
        da_mask[12*1 +: 12] = 12'h1C0;
        for (int n = 0; n < 100; n++)
          for (int p = 0; p < 2; p++)
            offer(make_frame(p, unicast(p), 64, 0), 0);
        start = cycle;
        drain(100000);
        span = cycle - start - 300;
        $display("rate: %0d frames of 64 bytes per port in %0d cycles, %0.1f cycles each",
                 100, span, real'(span) / 100.0);
        if (span > 100 * BUDGET_64)
          fail($sformatf("%0d cycles for 100 frames, line rate allows %0d", span, 100 * BUDGET_64));
        da_mask[12*0 +: 12] = 12'h001;
        da_mask[12*1 +: 12] = 12'h040;
        for (int n = 0; n < 100; n++)
          for (int p = 0; p < 2; p++)
            offer(make_frame(p, unicast(p), 64, 0), 0);
        start = cycle;
        drain(100000);
        span = cycle - start - 300;
        $display("rate: one queue per port, %0.1f cycles per frame", real'(span) / 100.0);
        if (span > 100 * BUDGET_64)
          fail($sformatf("%0d cycles for 100 frames into one queue", span));
      end

      // Reset while copying and while deciding, each followed by a frame
      // offered in the first cycle after reset
      "reset": begin
        traffic(20, 30, 10);
        repeat (300) @(posedge clk);
        reset_begin();
        offer(make_frame(0, BROADCAST, 300, 0), 0);
        offer(make_frame(1, unicast(3), 64, 0), 0);
        reset_end(2);
        traffic(10, 30, 0);
        wait (dut.acquire_request[0] || dut.acquire_request[1]);
        @(posedge clk);
        reset_begin();
        offer(make_frame(1, unicast(1), 1522, 0), 0);
        offer(make_frame(0, unicast(7), 65, 0), 0);
        reset_end(0);
        traffic(20, 30, 10);
        drain(400000);
      end

      // Every bit of each address word, parity bits included, on both ports
      // and with the pulse one or two cycles after the word
      "address": begin
        for (int table_kind = 0; table_kind < 3; table_kind++)
          for (int port = 0; port < 2; port++)
            for (int word = 0; word < 3; word++)
              for (int bit_index = 0; bit_index < 18; bit_index++)
                for (int delay = 1; delay <= 2; delay++)
                  address_error(port, word, bit_index, delay, table_kind,
                                (bit_index + delay) % 3 == 0);
        $display("address: %0d of %0d damaged frames counted otherwise than as a parity error",
                 address_wrong, address_cases);
      end

      default: fail({"unknown test ", test_name});
    endcase

    account();
    $display("%s: frames %0d, forwarded %0d/%0d, no destination %0d/%0d, no queue %0d/%0d, parity %0d/%0d, wait max %0d/%0d cycles",
             test_name, frames.size(), events[0][3], events[1][3], events[0][0], events[1][0],
             events[0][1], events[1][1], events[0][2], events[1][2], wait_max[0], wait_max[1]);
    if (errors != 0)
      $fatal(1, "FAIL %s with %0d errors", test_name, errors);
    $display("PASS %s", test_name);
    $finish;
  end

  initial begin
    #(64'd200 * 1000 * 1000 * 1000);
    $fatal(1, "FAIL %s timeout", test_name);
  end

endmodule
