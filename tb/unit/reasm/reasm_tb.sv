// ----------------------------------------------------------------------------
// reasm_tb.sv  Twelve reassembly buffers, both MAC arbiters and sinks
// ----------------------------------------------------------------------------

`timescale 1ps/1ps
`include "fhs_defs.vh"

module reasm_tb;

  localparam int LINKS      = 12;
  localparam int BUFFER     = 1024;
  localparam int LENGTH_MIN = 64;
  localparam int LENGTH_MAX = 1522;

  // Expected outcome of a frame at reassembly
  localparam int P_GOOD   = 0;
  localparam int P_FCS    = 1;
  localparam int P_LEN    = 2;
  localparam int P_ABORT  = 3;
  localparam int P_VICTIM = 4;    // given up when the next first fragment arrives
  localparam int P_STRAY  = 5;    // continuations without a first fragment

  // Result seen
  localparam int V_NONE   = -1;
  localparam int V_GOOD   = 0;
  localparam int V_FCS    = 1;
  localparam int V_LEN    = 2;
  localparam int V_ABORT  = 3;
  localparam int V_SEQ    = 4;
  localparam int V_ROOM   = 5;

  // Fragment endings
  localparam int E_NEXT   = 0;    // K29.7
  localparam int E_LAST   = 1;    // K23.7
  localparam int E_ABORT  = 2;    // K30.7
  localparam int E_IDLE   = 3;    // K28.5 inside the fragment
  localparam int E_DOWN   = 4;    // alignment lost after the bytes
  localparam int E_NONE   = 5;    // no end symbol, the next start follows

  // Symbol kinds on the line model
  localparam int S_DATA   = 0;
  localparam int S_K      = 1;
  localparam int S_ERR    = 2;
  localparam int S_DOWN   = 3;

  // ==========================================================================
  // Run control
  // ==========================================================================

  string  test;
  int     seed = 1;
  int     failures = 0;
  int     checks = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) $display("FAIL %0t ns: %s", $time / 1000, message);
  endtask

  // xorshift, so the run does not depend on the simulator's generator
  bit [31:0] rng = 32'h1234_5678;

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  bit     clk = 0;
  bit     rst = 1;
  longint cycle = 0;

  always #8000 clk = !clk;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Frames
  // ==========================================================================

  class Frame;
    int        id;
    int        link;
    int        length;
    byte       bytes[$];
    int        predict;
    int        verdict = V_NONE;
    bit [31:0] stamp;
    bit        stamped = 0;
    bit        ptp;
    bit        behind_tag;
    int        inject = 0;       // 1 data word broken, 2 parity bit only, 3 broken unseen by parity
    bit        delivered = 0;
    bit        dropped = 0;      // FCS drop at the copy
    bit        flushed = 0;
  endclass

  Frame frames [int];
  int   next_id = 1;

  function automatic bit [31:0] crc_step(input bit [31:0] crc, input byte value);
    bit [31:0] c = crc;
    for (int i = 0; i < 8; i++)
      c = (c >> 1) ^ ((c[0] ^ value[i]) ? 32'hEDB88320 : 32'h0);
    return c;
  endfunction

  // Event message rule, independent of the design's parser
  function automatic void classify(input Frame f);
    byte b[$];
    b = f.bytes;
    f.ptp = 0;
    f.behind_tag = 0;
    if (b.size() >= 19 && b[12] == 8'h88 && b[13] == 8'hF7 && b[14][3:0] <= 3)
      f.ptp = 1;
    else if (b.size() >= 19 && b[12] == 8'h81 && b[13] == 8'h00 && b[16] == 8'h88 &&
             b[17] == 8'hF7 && b[18][3:0] <= 3) begin
      f.ptp = 1;
      f.behind_tag = 1;
    end
  endfunction

  // Kinds: 0 plain, 1 event, 2 tagged event, 3 general 1588, 4 tagged plain,
  // 5 tagged general 1588
  function automatic Frame make_frame(input int link, input int length, input int kind,
                                      input bit fcs_bad);
    Frame      f = new;
    bit [31:0] crc = 32'hFFFFFFFF;
    int        body = (length > 4) ? length - 4 : length;
    byte       b;
    f.id     = next_id++;
    f.link   = link;
    f.length = length;
    for (int i = 0; i < body; i++) begin
      case (i)
        0:  b = byte'(rand32()) & 8'hFE | byte'(rand32() % 2);
        6:  b = 8'h02;
        7:  b = byte'(link);
        8:  b = byte'(f.id >> 8);
        9:  b = byte'(f.id);
        10: b = byte'(f.id >> 16);
        11: b = 8'h5A;
        12: b = (kind == 0) ? 8'h08 : (kind == 1 || kind == 3) ? 8'h88 : 8'h81;
        13: b = (kind == 0) ? 8'h00 : (kind == 1 || kind == 3) ? 8'hF7 : 8'h00;
        14: b = (kind == 1) ? {4'(rand32()), 4'(rand32() % 4)} :
                (kind == 3) ? {4'(rand32()), 4'(4 + rand32() % 12)} : byte'(rand32());
        16: b = (kind == 2 || kind == 5) ? 8'h88 : (kind == 4) ? 8'h08 : byte'(rand32());
        17: b = (kind == 2 || kind == 5) ? 8'hF7 : (kind == 4) ? 8'h00 : byte'(rand32());
        18: b = (kind == 2) ? {4'(rand32()), 4'(rand32() % 4)} :
                (kind == 5) ? {4'(rand32()), 4'(4 + rand32() % 12)} : byte'(rand32());
        default: b = byte'(rand32());
      endcase
      f.bytes.push_back(b);
      crc = crc_step(crc, b);
    end
    crc = ~crc;
    for (int i = 0; f.bytes.size() < length; i++) f.bytes.push_back(byte'(crc >> (8 * i)));
    if (fcs_bad) begin
      int at = pick(0, length - 1);
      f.bytes[at] ^= byte'(1 << pick(0, 7));
    end
    if (f.bytes.size() != length) $fatal(1, "frame %0d built with %0d bytes", f.id, f.bytes.size());
    classify(f);
    f.predict = (length < LENGTH_MIN || length > LENGTH_MAX) ? P_LEN : fcs_bad ? P_FCS : P_GOOD;
    frames[f.id] = f;
    return f;
  endfunction

  // ==========================================================================
  // Line model and framer
  // ==========================================================================

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  value;
    logic [23:0] frame;
    logic [15:0] count;
  } symbol_t;

  // Fixed rings, because this Verilator loses pushes to an indexed queue
  localparam int SYMBOL_DEPTH = 1 << 17;

  symbol_t symbol_ring [LINKS][SYMBOL_DEPTH];
  int      symbol_head [LINKS];
  int      symbol_tail [LINKS];

  function automatic int queued(input int link);
    return symbol_tail[link] - symbol_head[link];
  endfunction

  task automatic put(input int link, input int kind, input byte value, input int frame,
                     input int count = 0);
    symbol_t s;
    s.kind  = 2'(kind);
    s.value = value;
    s.frame = 24'(frame);
    s.count = 16'(count);
    if (queued(link) == SYMBOL_DEPTH) $fatal(1, "symbol ring of link %0d full", link);
    symbol_ring[link][symbol_tail[link] % SYMBOL_DEPTH] = s;
    symbol_tail[link]++;
  endtask

  task automatic idles(input int link, input int count);
    for (int i = 0; i < count; i++) put(link, S_K, `FHS_K_IDLE, 0);
  endtask

  // One fragment: start, bytes [offset, offset + count), end, idles
  task automatic fragment(input Frame f, input int offset, input int count, input bit first,
                          input int ending, input int error_at = -1, input int gap = 1,
                          input int down = 200);
    put(f.link, S_K, first ? `FHS_K_CF_FIRST : `FHS_K_CF_NEXT, f.id);
    for (int i = 0; i < count; i++)
      put(f.link, (i == error_at) ? S_ERR : S_DATA, f.bytes[offset + i], f.id);
    case (ending)
      E_NEXT:  put(f.link, S_K, `FHS_K_END, f.id);
      E_LAST:  put(f.link, S_K, `FHS_K_END_LAST, f.id);
      E_ABORT: put(f.link, S_K, `FHS_K_ABORT, f.id);
      E_IDLE:  put(f.link, S_K, `FHS_K_IDLE, f.id);
      E_DOWN:  put(f.link, S_DOWN, 8'd0, f.id, down);
      default: ;
    endcase
    if (ending != E_NONE) idles(f.link, gap);
  endtask

  // Whole frame cut into fragments of the given size (0: random 1..36)
  task automatic send(input Frame f, input int size, input int gap = 1);
    int offset = 0;
    int count;
    while (offset < f.length) begin
      count = (size == 0) ? pick(1, 36) : size;
      if (count > f.length - offset) count = f.length - offset;
      fragment(f, offset, count, offset == 0, (offset + count == f.length) ? E_LAST : E_NEXT,
               -1, gap);
      offset += count;
    end
  endtask

  logic [LINKS-1:0] cf_valid = '0, cf_sof = '0, cf_eof = '0;
  logic [7:0]       cf_data  [LINKS];
  logic [2:0]       cf_kind  [LINKS];
  logic [31:0]      cf_t_rx  [LINKS];
  int               cf_frame [LINKS];
  int               cf_frame_seen [LINKS];
  int               cf_bytes [LINKS];
  int               cf_bytes_seen [LINKS];
  bit               first_seen [LINKS];

  int          line_state [LINKS];     // 0 idle, 1 fragment, 2 skip
  int          line_count [LINKS];
  bit          line_first [LINKS];
  int          line_frame [LINKS];
  bit [31:0]   line_time  [LINKS];
  int          line_down  [LINKS];
  int          line_taken [LINKS];     // bytes of the fragment's frame so far

  // The framer follows link_rx: a start symbol opens a fragment, data bytes
  // are passed on, any K symbol ends it, and the 37th byte, a code error or
  // an alignment loss reports kind 4. Four symbols arrive in five cycles.
  always @(posedge clk) begin
    for (int l = 0; l < LINKS; l++) begin
      symbol_t s;
      bit      is_start;
      cf_valid[l] <= 1'b0;
      cf_sof[l]   <= 1'b0;
      cf_eof[l]   <= 1'b0;
      cf_frame_seen[l] <= cf_frame[l];
      cf_bytes_seen[l] <= cf_bytes[l];
      first_seen[l]    <= cf_valid[l] && cf_sof[l] && cf_kind[l] == 3'd0;
      if (rst) begin
        line_state[l] = 0;
        line_down[l]  = 0;
        line_time[l]  = 32'(l * 1000000 + 2 * l + 20);
        continue;
      end
      if (line_down[l] > 0) begin
        line_down[l]--;
        continue;
      end
      if ((cycle + l) % 5 == 4) continue;
      line_time[l] += 20;
      if (queued(l) == 0) begin
        s.kind  = 2'(S_K);
        s.value = `FHS_K_IDLE;
        s.frame = 0;
        s.count = 0;
      end else begin
        s = symbol_ring[l][symbol_head[l] % SYMBOL_DEPTH];
        symbol_head[l]++;
      end

      if (s.kind == 2'(S_DOWN)) begin
        if (line_state[l] == 1 && line_count[l] != 0) begin
          cf_eof[l]   <= 1'b1;
          cf_kind[l]  <= 3'd4;
          cf_frame[l] <= line_frame[l];
        end
        line_state[l] = 0;
        line_down[l]  = int'(s.count);
        continue;
      end

      is_start = s.kind == 2'(S_K) && (s.value == `FHS_K_CF_FIRST || s.value == `FHS_K_CF_NEXT);
      case (line_state[l])
        1:
          if (s.kind != 2'(S_K)) begin
            if (line_count[l] == `FHS_FRAGMENT_MAX || s.kind == 2'(S_ERR)) begin
              if (line_count[l] != 0) begin
                cf_eof[l]   <= 1'b1;
                cf_kind[l]  <= 3'd4;
                cf_frame[l] <= line_frame[l];
              end
              line_state[l] = 2;
            end else begin
              cf_valid[l] <= 1'b1;
              cf_sof[l]   <= line_count[l] == 0;
              cf_kind[l]  <= line_first[l] ? 3'd0 : 3'd1;
              cf_data[l]  <= s.value;
              cf_frame[l] <= line_frame[l];
              line_taken[l] = (line_count[l] == 0 && line_first[l]) ? 1 : line_taken[l] + 1;
              cf_bytes[l] <= line_taken[l];
              line_count[l]++;
            end
          end else begin
            if (line_count[l] != 0) begin
              cf_eof[l]   <= 1'b1;
              cf_kind[l]  <= (s.value == `FHS_K_END) ? 3'd2 :
                             (s.value == `FHS_K_END_LAST) ? 3'd3 : 3'd4;
              cf_frame[l] <= line_frame[l];
            end
            line_state[l] = 0;
          end
        2:
          if (s.kind == 2'(S_K)) line_state[l] = 0;
        default: ;
      endcase

      if (is_start) begin
        line_state[l] = 1;
        line_count[l] = 0;
        line_first[l] = s.value == `FHS_K_CF_FIRST;
        line_frame[l] = int'(s.frame);
        cf_t_rx[l]   <= line_time[l];
        if (line_first[l] && frames.exists(int'(s.frame))) begin
          frames[int'(s.frame)].stamp   = line_time[l];
          frames[int'(s.frame)].stamped = 1;
        end
      end
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  int                    trace_link = -1;
  logic [LINKS-1:0]      head_valid, valid, last, ready, drop;
  logic [LINKS*48-1:0]   head;
  logic [LINKS*16-1:0]   data;
  logic [10:0]           fill [LINKS];
  logic [7:0]            events [LINKS];
  logic [LINKS-1:0]      inj_arm = '0, inj_done;
  logic [4:0]            inj_bit = 0;
  logic                  inj_double = 0, inj_header = 0;

  logic [11:0]           link_port = '0;
  logic [LINKS-1:0]      port_ready [2], port_drop [2], fcs_drop [2];
  logic                  wr_valid [2], wr_commit [2], wr_abort [2], wr_ready [2];
  logic [15:0]           wr_data [2];
  logic [47:0]           wr_head [2];
  logic [11:0]           wr_free [2];

  // Data parity pulses through the reassembly events, a cycle later than
  // frame_buf gives them, so the arbiter's later bound is the one tested
  logic [LINKS-1:0]      parity_error;

  assign ready = port_ready[0] | port_ready[1];
  assign drop  = port_drop[0] | port_drop[1];

  for (genvar l = 0; l < LINKS; l++) begin : lanes
    reasm unit (
      .clk(clk), .rst(rst),
      .cf_valid(cf_valid[l]), .cf_sof(cf_sof[l]), .cf_eof(cf_eof[l]), .cf_data(cf_data[l]),
      .cf_kind(cf_kind[l]), .cf_t_rx(cf_t_rx[l]),
      .rd_head_valid(head_valid[l]), .rd_head(head[48*l +: 48]), .rd_valid(valid[l]),
      .rd_data(data[16*l +: 16]), .rd_last(last[l]), .rd_ready(ready[l]), .rd_drop(drop[l]),
      .fill(fill[l]),
      .inj_arm(inj_arm[l]), .inj_bit(inj_bit), .inj_double(inj_double), .inj_header(inj_header),
      .inj_done(inj_done[l]),
      .events(events[l])
    );

    assign parity_error[l] = events[l][7];

    // +trace=L prints what link L does
    always @(posedge clk)
      if (trace_link == l && !rst) begin
        if (cf_valid[l] && cf_sof[l])
          $display("T %0t sof kind %0d frame %0d", $time / 1000, cf_kind[l], cf_frame[l]);
        if (cf_eof[l])
          $display("T %0t eof kind %0d frame %0d", $time / 1000, cf_kind[l], cf_frame[l]);
        if (events[l] != 0)
          $display("T %0t events %b", $time / 1000, events[l]);
        if (unit.wr_commit || unit.wr_abort)
          $display("T %0t commit %b abort %b free %0d fill %0d", $time / 1000, unit.wr_commit,
                   unit.wr_abort, unit.wr_free, fill[l]);
        if (ready[l] && valid[l] && last[l])
          $display("T %0t last word read, head %h", $time / 1000, head[48*l +: 48]);
      end
  end

  // Sink side of each port, a transmit FIFO read at a chosen rate
  logic        sink_head_valid [2], sink_valid [2], sink_last [2], sink_parity [2], sink_flush [2];
  logic [47:0] sink_head [2];
  logic [15:0] sink_data [2];
  logic [11:0] sink_fill [2];
  logic        sink_ready [2] = '{1'b0, 1'b0};
  int          stall_percent [2] = '{0, 0};
  bit          stall_hold    [2] = '{0, 0};

  for (genvar p = 0; p < 2; p++) begin : ports
    eth_tx_arb #(.PORT(p)) arbiter (
      .clk(clk), .rst(rst), .link_port(link_port),
      .src_head_valid(head_valid), .src_head(head), .src_valid(valid), .src_data(data),
      .src_last(last), .src_parity_error(parity_error), .src_ready(port_ready[p]),
      .src_drop(port_drop[p]),
      .wr_valid(wr_valid[p]), .wr_data(wr_data[p]), .wr_commit(wr_commit[p]),
      .wr_head(wr_head[p]), .wr_abort(wr_abort[p]), .wr_ready(wr_ready[p]),
      .wr_free(wr_free[p]), .fcs_drop(fcs_drop[p])
    );

    frame_buf #(.DEPTH_LOG2(11), .ASYNC(0)) sink (
      .wr_clk(clk), .wr_rst(rst),
      .wr_valid(wr_valid[p]), .wr_data(wr_data[p]), .wr_commit(wr_commit[p]),
      .wr_head(wr_head[p]), .wr_abort(wr_abort[p]), .wr_ready(wr_ready[p]), .wr_free(wr_free[p]),
      .rd_clk(clk), .rd_rst(rst),
      .rd_head_valid(sink_head_valid[p]), .rd_head(sink_head[p]), .rd_valid(sink_valid[p]),
      .rd_data(sink_data[p]), .rd_last(sink_last[p]), .rd_ready(sink_ready[p]), .rd_drop(1'b0),
      .rd_fill(sink_fill[p]), .rd_parity_error(sink_parity[p]), .rd_flush(sink_flush[p]),
      .inj_arm(1'b0), .inj_bit(5'd0), .inj_double(1'b0), .inj_header(1'b0), .inj_done()
    );
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int        open_frame [LINKS];        // frame reassembly holds open, as the sender sees it
  int        commit_ring [LINKS][4096];  // good at reassembly, not yet copied
  int        commit_head [LINKS];
  int        commit_tail [LINKS];
  int        copy_ring   [2][4096];      // copy started, in port order
  int        copy_head   [2];
  int        copy_tail   [2];
  bit        in_copy    [2][LINKS];
  longint    port_change [LINKS];
  bit        port_before [LINKS];
  int        counts     [LINKS][8];
  int        parity_expected [LINKS];
  int        flushes_expected [LINKS];
  int        fcs_drops  [LINKS];
  int        delivered  [2];
  int        delivered_ptp = 0;
  int        delivered_tagged = 0;
  int        room_drops = 0;
  int        broken_passed = 0;
  logic [15:0] sink_words [2][1024];
  int        sink_count [2];
  longint    last_start [2][LINKS];
  longint    valid_since [LINKS];
  bit        check_fair = 0;

  function automatic int committed(input int l);
    return commit_tail[l] - commit_head[l];
  endfunction

  function automatic int commit_pop(input int l);
    commit_head[l]++;
    return commit_ring[l][(commit_head[l] - 1) % 4096];
  endfunction

  function automatic int copies(input int p);
    return copy_tail[p] - copy_head[p];
  endfunction

  function automatic int copy_pop(input int p);
    copy_head[p]++;
    return copy_ring[p][(copy_head[p] - 1) % 4096];
  endfunction

  function automatic int copy_pop_back(input int p);
    copy_tail[p]--;
    return copy_ring[p][copy_tail[p] % 4096];
  endfunction

  function automatic int result_of(input int predict);
    case (predict)
      P_GOOD:   return V_GOOD;
      P_FCS:    return V_FCS;
      P_LEN:    return V_LEN;
      P_ABORT:  return V_ABORT;
      P_VICTIM: return V_SEQ;
      P_STRAY:  return V_SEQ;
      default:  return V_NONE;
    endcase
  endfunction

  function automatic string name(input Frame f);
    return $sformatf("link %0d frame %0d (%0d bytes)", f.link, f.id, f.length);
  endfunction

  task automatic verdict(input int l, input int id, input int v);
    Frame f;
    if (!frames.exists(id)) begin
      fail($sformatf("link %0d: event %0d for unknown frame %0d", l, v, id));
      return;
    end
    f = frames[id];
    if (f.verdict != V_NONE)
      fail($sformatf("%s: second result %0d after %0d", name(f), v, f.verdict));
    f.verdict = v;
    checks++;
    if (v == V_ROOM) begin
      room_drops++;
      // no room only when the frame really does not fit beside what is held
      if (int'(fill[l]) + (cf_bytes_seen[l] + 1) / 2 + 3 + 8 < BUFFER)
        fail($sformatf("%s: no room at byte %0d with %0d words held", name(f),
                       cf_bytes_seen[l], fill[l]));
      return;
    end
    if (v != result_of(f.predict))
      fail($sformatf("%s: result %0d, expected %0d", name(f), v, f.predict));
    if (v == V_GOOD) begin
      commit_ring[l][commit_tail[l] % 4096] = id;
      commit_tail[l]++;
    end
  endtask

  // Reassembly results, each strobe a cycle after the fragment event that caused it
  always @(posedge clk) begin
    if (!rst)
      for (int l = 0; l < LINKS; l++) begin
        int id;
        id = cf_frame_seen[l];
        for (int k = 0; k < 8; k++)
          if (events[l][k]) counts[l][k]++;
        if ($countones(events[l][5:0]) > 1 && !(events[l][4] && $countones(events[l][5:0]) == 2))
          fail($sformatf("link %0d: results %b at once", l, events[l]));
        if (events[l][0]) verdict(l, id, V_GOOD);
        if (events[l][1]) verdict(l, id, V_FCS);
        if (events[l][2]) verdict(l, id, V_LEN);
        if (events[l][3]) verdict(l, id, V_ABORT);
        if (events[l][5]) verdict(l, id, V_ROOM);
        if (events[l][4]) begin
          if (frames.exists(id) && frames[id].predict == P_STRAY)
            verdict(l, id, V_SEQ);
          else if (frames.exists(open_frame[l]) && frames[open_frame[l]].verdict == V_NONE) begin
            if (frames[open_frame[l]].predict != P_VICTIM)
              fail($sformatf("%s: out of sequence, not expected", name(frames[open_frame[l]])));
            frames[open_frame[l]].verdict = V_SEQ;
            checks++;
          end else
            fail($sformatf("link %0d: out of sequence with no open frame", l));
        end
        if (first_seen[l]) open_frame[l] = id;
        if (events[l][6]) begin
          if (flushes_expected[l] == 0)
            fail($sformatf("link %0d: flush not expected", l));
          // every committed frame not yet being copied is gone
          while (committed(l) > 0) frames[commit_pop(l)].flushed = 1;
        end
      end
  end

  // Copies by the arbiters
  always @(posedge clk) begin
    if (!rst) begin
      if ((port_ready[0] & port_ready[1]) != 0)
        fail($sformatf("links %b read by both ports", port_ready[0] & port_ready[1]));
      for (int l = 0; l < LINKS; l++) begin
        if (!head_valid[l]) valid_since[l] = -1;
        else if (valid_since[l] < 0) valid_since[l] = cycle;
      end
      for (int p = 0; p < 2; p++) begin
        if (wr_valid[p] && !wr_ready[p]) fail($sformatf("port %0d: word while not ready", p));
        if (wr_valid[p] + wr_commit[p] + wr_abort[p] > 1)
          fail($sformatf("port %0d: write strobes together", p));
        if (sink_parity[p] || sink_flush[p]) fail($sformatf("port %0d: sink parity error", p));
        for (int l = 0; l < LINKS; l++) begin
          if (port_ready[p][l] && valid[l] && !in_copy[p][l]) begin
            Frame f;
            in_copy[p][l] = 1;
            if (committed(l) == 0) begin
              fail($sformatf("port %0d: copy from link %0d with nothing committed", p, l));
              continue;
            end
            f = frames[commit_pop(l)];
            copy_ring[p][copy_tail[p] % 4096] = f.id;
            copy_tail[p]++;
            // the link belonged to this port within the last few cycles
            if (link_port[l] != p[0] && !(port_before[l] == p[0] && cycle - port_change[l] < 8))
              fail($sformatf("%s copied by port %0d", name(f), p));
            if (check_fair)
              for (int m = 0; m < LINKS; m++)
                if (m != l && valid_since[m] >= 0 && valid_since[m] < last_start[p][l] &&
                    last_start[p][m] < last_start[p][l] && link_port[m] == p[0])
                  fail($sformatf("port %0d: link %0d served again while link %0d waited", p, l, m));
            last_start[p][l] = cycle;
          end
          if (port_ready[p][l] && valid[l] && last[l]) in_copy[p][l] = 0;
          if (fcs_drop[p][l]) begin
            Frame f;
            fcs_drops[l]++;
            if (copies(p) == 0) begin
              fail($sformatf("port %0d: FCS drop on link %0d with no copy", p, l));
              continue;
            end
            f = frames[copy_pop_back(p)];
            f.dropped = 1;
            if (f.link != l) fail($sformatf("port %0d: FCS drop on link %0d for %s", p, l, name(f)));
            if (f.inject != 1 && f.inject != 2) fail($sformatf("%s dropped at the copy", name(f)));
          end
        end
        if (wr_abort[p] && fcs_drop[p] == 0) fail($sformatf("port %0d: abort without an FCS drop", p));
      end
    end
  end

  // Frames read from the transmit FIFOs
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst) begin
        sink_ready[p] <= 1'b0;
        continue;
      end
      if (sink_ready[p] && sink_valid[p]) begin
        sink_words[p][sink_count[p] % 1024] = sink_data[p];
        sink_count[p]++;
        if (sink_last[p]) check_frame(p, sink_head[p]);
      end
      sink_ready[p] <= (pick(0, 99) >= stall_percent[p]) && !stall_hold[p];
    end
  end

  task automatic check_frame(input int p, input logic [47:0] h);
    int   length = int'(h[10:0]);
    int   id;
    Frame f;
    byte  got[$];
    for (int k = 0; k < sink_count[p]; k++) begin
      got.push_back(byte'(sink_words[p][k]));
      got.push_back(byte'(sink_words[p][k] >> 8));
    end
    sink_count[p] = 0;
    delivered[p]++;
    checks++;
    if (copies(p) == 0) begin
      fail($sformatf("port %0d: frame of %0d bytes not expected", p, length));
      return;
    end
    f = frames[copy_pop(p)];
    f.delivered = 1;
    delivered_ptp += f.ptp;
    delivered_tagged += f.behind_tag;
    if (got.size() != (f.length + 1) / 2 * 2) begin
      fail($sformatf("%s on port %0d: %0d words", name(f), p, got.size() / 2));
      return;
    end
    if (length != f.length) fail($sformatf("%s on port %0d: length %0d", name(f), p, length));
    if (f.length % 2 == 1 && got[f.length] != 0) fail($sformatf("%s: pad byte %h", name(f), got[f.length]));
    // A double error inside a byte passes with its broken FCS, for the far end to drop
    if (f.inject == 3) begin
      bit [31:0] crc = 32'hFFFFFFFF;
      for (int k = 0; k < f.length; k++) crc = crc_step(crc, got[k]);
      if (crc == 32'hDEBB20E3) fail($sformatf("%s: FCS still good after a double error", name(f)));
      broken_passed++;
    end else
    for (int k = 0; k < f.length; k++)
      if (got[k] != f.bytes[k]) begin
        fail($sformatf("%s on port %0d: byte %0d is %h, expected %h", name(f), p, k, got[k],
                       f.bytes[k]));
        break;
      end
    if (!f.stamped || h[47:16] != f.stamp)
      fail($sformatf("%s: stamp %0d, expected %0d", name(f), h[47:16], f.stamp));
    if (h[11] != f.ptp || (f.ptp && h[12] != f.behind_tag))
      fail($sformatf("%s: ptp %b tagged %b, expected %b %b", name(f), h[11], h[12], f.ptp, f.behind_tag));
    if (h[15:13] != 0) fail($sformatf("%s: header bits 15:13 are %b", name(f), h[15:13]));
  endtask

  // Port assignment history
  logic [11:0] link_port_seen = '0;

  always @(posedge clk) begin
    for (int l = 0; l < LINKS; l++)
      if (link_port[l] != link_port_seen[l]) begin
        port_change[l] = cycle;
        port_before[l] = link_port_seen[l];
      end
    link_port_seen <= link_port;
  end

  // ==========================================================================
  // Injection
  // ==========================================================================

  // Single bits 0..15 on links 0..7, a double inside a byte (not seen by
  // parity) on link 8, a double across the bytes on link 9 and the parity
  // bits alone on links 10 and 11. The next word written belongs to the frame.
  task automatic inject_data(input Frame target, input int link);
    int number = (link < 8) ? link * 2 : (link == 8) ? 2 : (link == 9) ? 7 :
                 (link == 10) ? 16 : 17;
    @(posedge clk);
    while (cf_frame[link] != target.id || cf_bytes[link] < 24) @(posedge clk);
    inj_bit    <= 5'(number);
    inj_double <= (link == 8 || link == 9);
    inj_header <= 1'b0;
    inj_arm[link] <= 1'b1;
    while (!inj_done[link]) @(posedge clk);
    inj_arm[link] <= 1'b0;
    if (link != 8) parity_expected[link]++;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  // Mostly good frames of mixed kinds, lengths and fragment sizes
  function automatic Frame any_frame(input int l, input int low = 64, input int high = 400);
    return make_frame(l, pick(low, high), pick(0, 5), 1'b0);
  endfunction

  task automatic scenario_single();
    for (int l = 0; l < LINKS; l++) begin
      for (int n = 1; n <= 36; n += (l % 3) + 1) begin
        Frame f = make_frame(l, n, 0, 1'b0);
        fragment(f, 0, n, 1'b1, E_LAST, -1, pick(1, 3));
      end
      // too long for one fragment, the framer cuts it
      for (int k = 0; k < 3; k++) begin
        Frame f = make_frame(l, pick(37, 120), 1, 1'b0);
        f.predict = P_ABORT;
        fragment(f, 0, f.length, 1'b1, E_LAST, -1, 2);
      end
      send(any_frame(l), 0);
    end
  endtask

  task automatic scenario_tiny();
    for (int l = 0; l < LINKS; l++) begin
      send(make_frame(l, 64, 1, 1'b0), 1);
      send(make_frame(l, 65, 2, 1'b0), 1);
      send(make_frame(l, pick(66, 200), 0, 1'b1), 1);
      send(make_frame(l, pick(66, 200), 5, 1'b0), 1);
      if (l < 2) send(make_frame(l, LENGTH_MAX, 1, 1'b0), 1, 2);
    end
  endtask

  task automatic scenario_big();
    for (int l = 0; l < LINKS; l++) begin
      int lengths[$] = '{63, 64, 65, 1521, 1522, 1523, 1600, 2047};
      lengths.shuffle();
      foreach (lengths[k]) begin
        Frame f = make_frame(l, lengths[k], pick(0, 5), 1'b0);
        send(f, 36, pick(1, 4));
      end
      for (int k = 0; k < 6; k++) send(make_frame(l, pick(64, 1522), k, k == 3), 36);
    end
  endtask

  task automatic scenario_sequence();
    for (int l = 0; l < LINKS; l++) begin
      Frame f;
      int   cut;

      // double first: the open frame is dropped, the new one is good
      f = any_frame(l);
      f.predict = P_VICTIM;
      cut = pick(1, f.length - 1);
      fragment(f, 0, cut < 36 ? cut : 36, 1'b1, E_NEXT);
      send(any_frame(l), 0);

      // first fragment missing, several continuations counted once
      f = any_frame(l, 100, 200);
      f.predict = P_STRAY;
      fragment(f, 36, 30, 1'b0, E_NEXT);
      fragment(f, 66, 20, 1'b0, E_NEXT);
      for (int at = 86; at < f.length; at += 36)
        fragment(f, at, (f.length - at < 36) ? f.length - at : 36, 1'b0,
                 (f.length - at <= 36) ? E_LAST : E_NEXT);
      send(any_frame(l), 0);

      // K30.7 ends a frame
      f = any_frame(l);
      f.predict = P_ABORT;
      fragment(f, 0, 36, 1'b1, E_NEXT);
      fragment(f, 36, 10, 1'b0, E_ABORT);
      send(any_frame(l), 0);

      // a fragment cut by the framer, the sender carries on
      f = any_frame(l, 120, 300);
      f.predict = P_ABORT;
      fragment(f, 0, 20, 1'b1, E_NEXT);
      fragment(f, 20, 30, 1'b0, E_NEXT, 12);
      fragment(f, 50, 36, 1'b0, E_NEXT);
      for (int at = 86; at < f.length; at += 36)
        fragment(f, at, (f.length - at < 36) ? f.length - at : 36, 1'b0,
                 (f.length - at <= 36) ? E_LAST : E_NEXT);
      send(any_frame(l), 0);

      // an idle inside a fragment
      f = any_frame(l);
      f.predict = P_ABORT;
      fragment(f, 0, 30, 1'b1, E_IDLE);
      send(any_frame(l), 0);

      // alignment lost inside a fragment
      f = any_frame(l);
      f.predict = P_ABORT;
      fragment(f, 0, 36, 1'b1, E_NEXT);
      fragment(f, 36, 20, 1'b0, E_DOWN, -1, 1, pick(50, 400));
      send(any_frame(l), 0);

      // alignment lost between fragments, the next frame starts afresh
      f = any_frame(l);
      f.predict = P_VICTIM;
      fragment(f, 0, 36, 1'b1, E_NEXT, -1, 0);
      put(l, S_DOWN, 8'd0, f.id, pick(50, 400));
      idles(l, 1);
      send(any_frame(l), 0);

      // alignment lost between fragments, the sender carries on without them
      f = any_frame(l, 150, 300);
      f.predict = P_FCS;
      fragment(f, 0, 36, 1'b1, E_NEXT, -1, 0);
      put(l, S_DOWN, 8'd0, f.id, pick(50, 400));
      idles(l, 1);
      for (int at = 72; at < f.length; at += 36)
        fragment(f, at, (f.length - at < 36) ? f.length - at : 36, 1'b0,
                 (f.length - at <= 36) ? E_LAST : E_NEXT);
      send(any_frame(l), 0);

      // first fragment without its end, the next start ends it as kind 4
      f = any_frame(l);
      f.predict = P_ABORT;
      fragment(f, 0, 10, 1'b1, E_NONE);
      send(any_frame(l), 0);

      // FCS and length errors
      send(make_frame(l, pick(64, 600), 0, 1'b1), 0);
      send(make_frame(l, pick(10, 63), 0, 1'b0), 0);
      send(make_frame(l, pick(1523, 1700), 0, 1'b0), 36);
      send(any_frame(l), 0);
    end
  endtask

  task automatic scenario_stream(input int frames_per_link, input int high, input int gap,
                                 input int idle_max);
    for (int k = 0; k < frames_per_link; k++)
      for (int l = 0; l < LINKS; l++) begin
        Frame f = any_frame(l, 64, high);
        send(f, pick(0, 1) ? 0 : 36, pick(1, gap));
        idles(l, pick(1, idle_max));
      end
  endtask

  task automatic scenario_random();
    for (int k = 0; k < 30; k++)
      for (int l = 0; l < LINKS; l++) begin
        int   what = pick(0, 19);
        Frame f;
        case (what)
          0: send(make_frame(l, pick(64, 800), pick(0, 5), 1'b1), 0);
          1: send(make_frame(l, pick(8, 63), 0, 1'b0), 0);
          2: begin
            f = any_frame(l);
            f.predict = P_VICTIM;
            fragment(f, 0, pick(1, 36), 1'b1, E_NEXT);
          end
          3: begin
            f = any_frame(l);
            f.predict = P_ABORT;
            fragment(f, 0, 36, 1'b1, E_NEXT);
            fragment(f, 36, pick(1, 20), 1'b0, E_ABORT);
          end
          4: begin
            // a whole frame first, so reassembly is idle when the stray arrives
            send(any_frame(l), 0);
            f = any_frame(l, 100, 300);
            f.predict = P_STRAY;
            fragment(f, 40, 30, 1'b0, E_NEXT);
            fragment(f, 70, f.length - 70 < 36 ? f.length - 70 : 36, 1'b0, E_LAST);
          end
          5: begin
            f = any_frame(l);
            f.predict = P_ABORT;
            fragment(f, 0, 30, 1'b1, E_NEXT);
            fragment(f, 30, 20, 1'b0, E_DOWN, -1, 1, pick(20, 200));
          end
          default: send(any_frame(l, 64, pick(0, 3) == 0 ? 1522 : 300), pick(0, 2) == 0 ? 36 : 0,
                        pick(1, 3));
        endcase
        idles(l, pick(1, 200));
      end
    // a last whole frame gives up any frame left open
    for (int l = 0; l < LINKS; l++) send(any_frame(l), 0);
  endtask

  // ==========================================================================
  // Final checks
  // ==========================================================================

  task automatic finish_checks();
    int unresolved = 0;
    int missing = 0;
    for (int l = 0; l < LINKS; l++) begin
      if (counts[l][7] != parity_expected[l])
        fail($sformatf("link %0d: %0d parity errors, expected %0d", l, counts[l][7],
                       parity_expected[l]));
      if (counts[l][6] != flushes_expected[l])
        fail($sformatf("link %0d: %0d flushes, expected %0d", l, counts[l][6], flushes_expected[l]));
      if (committed(l) != 0)
        fail($sformatf("link %0d: %0d committed frames never copied", l, committed(l)));
      if (fill[l] != 0) fail($sformatf("link %0d: fill %0d at the end", l, fill[l]));
    end
    for (int p = 0; p < 2; p++)
      if (copies(p) != 0)
        fail($sformatf("port %0d: %0d copied frames never read", p, copies(p)));
    foreach (frames[id]) begin
      Frame f = frames[id];
      if (f.verdict == V_NONE) begin
        unresolved++;
        if (unresolved <= 5) fail($sformatf("%s: no result, expected %0d", name(f), f.predict));
      end
      if (f.verdict == V_GOOD && !f.delivered && !f.dropped && !f.flushed) begin
        missing++;
        if (missing <= 5) fail($sformatf("%s: good but never delivered", name(f)));
      end
      if ((f.inject == 1 || f.inject == 2) && f.verdict == V_GOOD && !f.dropped && !f.flushed)
        fail($sformatf("%s: word with a parity error not dropped", name(f)));
      if (f.inject == 3 && f.verdict == V_GOOD && !f.delivered && !f.flushed)
        fail($sformatf("%s: broken FCS not passed on", name(f)));
    end
  endtask

  task automatic run_until_idle(input longint limit_cycles);
    longint quiet_since = cycle;
    longint start = cycle;
    while (cycle - start < limit_cycles) begin
      @(posedge clk);
      for (int l = 0; l < LINKS; l++)
        if (queued(l) != 0 || head_valid[l] || cf_valid[l]) quiet_since = cycle;
      for (int p = 0; p < 2; p++)
        if (sink_head_valid[p] || copies(p) != 0) quiet_since = cycle;
      if (cycle - quiet_since > 2000) return;
    end
    fail("run did not go idle");
  endtask

  task automatic summary();
    int totals[8] = '{default: 0};
    int frames_total = frames.num();
    for (int l = 0; l < LINKS; l++)
      for (int k = 0; k < 8; k++) totals[k] += counts[l][k];
    $display("- %0d frames, %0d checks, delivered %0d + %0d (%0d event messages, %0d tagged), events good %0d fcs %0d len %0d abort %0d seq %0d room %0d flush %0d parity %0d, FCS drops at copy %0d",
             frames_total, checks, delivered[0], delivered[1], delivered_ptp, delivered_tagged,
             totals[0], totals[1], totals[2],
             totals[3], totals[4], totals[5], totals[6], totals[7],
             fcs_drops.sum());
    if (test == "inject")
      $display("- %0d frames with a broken FCS passed on", broken_passed);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "random";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_link));
    rng = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    foreach (port_change[l]) begin
      port_change[l] = -100;
      port_before[l] = 0;
      open_frame[l]  = 0;
      valid_since[l] = -1;
      cf_frame[l]    = 0;
      cf_bytes[l]    = 0;
      for (int p = 0; p < 2; p++) last_start[p][l] = -1;
    end

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    case (test)
      "single":   begin scenario_single();   run_until_idle(400000); end
      "tiny":     begin scenario_tiny();     run_until_idle(800000); end
      "big":      begin link_port <= 12'hAAA; scenario_big(); run_until_idle(2000000); end
      "sequence": begin link_port <= 12'h0F0; scenario_sequence(); run_until_idle(1000000); end

      // every link into port 0, its FIFO stalled long enough to fill everything
      "full": begin
        check_fair = 1;
        stall_hold[0] = 1;
        scenario_stream(25, 1522, 1, 20);
        while (room_drops < 12 && cycle < 100000) @(posedge clk);
        if (wr_free[0] > 800) fail($sformatf("port 0 not full while stalled, %0d free", wr_free[0]));
        stall_hold[0] = 0;
        stall_percent[0] = 30;
        run_until_idle(3000000);
        if (room_drops == 0) fail("no frame met a full buffer");
      end

      // links move between the ports at random, both FIFOs stall at random
      "ports": begin
        stall_percent = '{20, 30};
        scenario_stream(30, 600, 3, 3000);
        fork
          begin
            repeat (40) begin
              repeat (pick(200, 3000)) @(posedge clk);
              link_port[pick(0, LINKS - 1)] <= pick(0, 1);
            end
          end
        join_none
        run_until_idle(3000000);
      end

      "inject": begin
        link_port <= 12'h555;
        stall_percent = '{20, 20};
        for (int l = 0; l < LINKS; l++) begin
          Frame f;
          send(any_frame(l), 0);
          f = any_frame(l, 100, 300);
          f.inject = (l == 10 || l == 11) ? 2 : (l == 8) ? 3 : 1;
          send(f, 0);
          send(any_frame(l), 0);
          idles(l, 2000);
          send(any_frame(l), 36);
          send(any_frame(l), 36);
          fork
            inject_data(f, l);
          join_none
          // one at a time, they share inj_bit
          while (inj_arm == 0) @(posedge clk);
          while (inj_arm != 0) @(posedge clk);
        end
        run_until_idle(1000000);
        if (broken_passed == 0) fail("the double error inside a byte was not passed on");

        // header: the frame and everything committed behind it are flushed.
        // Port 1 is filled and stalled first, so link 0 holds three frames.
        stall_hold[1] = 1;
        for (int k = 0; k < 3; k++) send(make_frame(2 + 2 * k, LENGTH_MAX, 0, 1'b0), 36);
        while (wr_free[1] > 600) @(posedge clk);
        begin
          Frame ahead, hit, behind, after;
          ahead  = any_frame(0, 1100, 1100);
          hit    = any_frame(0);
          behind = any_frame(0);
          after  = any_frame(0);
          send(ahead, 0);
          send(hit, 0);
          send(behind, 0);
          idles(0, 40000);
          send(after, 0);
          flushes_expected[0] = 1;
          while (cf_frame[0] != hit.id || cf_bytes[0] < 24) @(posedge clk);
          inj_bit    <= 5'd3;
          inj_double <= 1'b0;
          inj_header <= 1'b1;
          inj_arm[0] <= 1'b1;
          while (!inj_done[0]) @(posedge clk);
          inj_arm[0] <= 1'b0;
          while (behind.verdict == V_NONE) @(posedge clk);
          repeat (100) @(posedge clk);
          stall_hold[1] = 0;
          run_until_idle(1000000);
          if (!ahead.delivered || !hit.flushed || !behind.flushed || !after.delivered)
            fail($sformatf("header flush: delivered %b %b %b %b, flushed %b %b", ahead.delivered,
                           hit.delivered, behind.delivered, after.delivered, hit.flushed,
                           behind.flushed));
        end
      end

      "random": begin
        stall_percent = '{30, 10};
        link_port <= 12'(rand32());
        scenario_random();
        fork
          begin
            repeat (20) begin
              repeat (pick(1000, 20000)) @(posedge clk);
              link_port[pick(0, LINKS - 1)] <= pick(0, 1);
            end
          end
          begin
            repeat (6) begin
              repeat (pick(5000, 40000)) @(posedge clk);
              stall_hold[pick(0, 1)] = 1;
              repeat (pick(2000, 20000)) @(posedge clk);
              stall_hold = '{0, 0};
            end
          end
        join_none
        run_until_idle(6000000);
      end

      default: fail({"unknown test ", test});
    endcase

    finish_checks();
    summary();
    if (failures == 0 && checks > 0)
      $display("PASS %s seed %0d", test, seed);
    else
      $display("FAIL %s seed %0d, %0d failures", test, seed, failures);
    $finish;
  end

endmodule
