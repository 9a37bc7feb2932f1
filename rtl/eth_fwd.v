// ----------------------------------------------------------------------------
// eth_fwd.v  Received Ethernet frames into the control-frame queues
// ----------------------------------------------------------------------------

module eth_fwd (
  input  wire             clk,
  input  wire             rst,
  input  wire [1:0]       rx_head_valid,
  input  wire [95:0]      rx_head,
  input  wire [1:0]       rx_valid,
  input  wire [31:0]      rx_data,
  input  wire [1:0]       rx_last,
  input  wire [1:0]       rx_parity_error,
  output wire [1:0]       rx_ready,
  output wire [1:0]       rx_drop,
  input  wire [16*48-1:0] da_addr,
  input  wire [16*12-1:0] da_mask,
  input  wire [15:0]      da_valid,
  input  wire [2*12-1:0]  flood_mask,
  output reg  [11:0]      q_wr_valid,
  output wire [12*16-1:0] q_wr_data,
  output reg  [11:0]      q_wr_commit,
  output wire [12*48-1:0] q_wr_head,
  output reg  [11:0]      q_wr_abort,
  input  wire [11:0]      q_wr_ready,
  input  wire [12*11-1:0] q_free,
  output wire [2*8-1:0]   port_events,
  output reg  [11:0]      queue_drop
);

  // ==========================================================================
  // Port forwarders
  // ==========================================================================

  wire [1:0]    lookup_request, lookup_accept;
  wire [95:0]   lookup_address;
  reg  [1:0]    lookup_done;
  reg  [11:0]   lookup_mask;
  reg           lookup_none;
  wire [1:0]    acquire_request, acquire_grant;
  wire [23:0]   acquire_mask;
  wire [21:0]   need;
  reg  [23:0]   admit;
  wire [23:0]   hold;
  wire [1:0]    copy_valid;
  wire [31:0]   copy_data;
  wire [1:0]    commit_request, commit_grant, end_commit, end_abort;
  wire [95:0]   copy_head;
  wire [7:0]    events;

  genvar p;
  generate
    for (p = 0; p < 2; p = p + 1) begin : port
      eth_fwd_port #(.PORT(p)) forwarder (
        .clk             (clk),
        .rst             (rst),
        .rx_head         (rx_head[48*p +: 48]),
        .rx_valid        (rx_valid[p]),
        .rx_data         (rx_data[16*p +: 16]),
        .rx_last         (rx_last[p]),
        .rx_parity_error (rx_parity_error[p]),
        .rx_ready        (rx_ready[p]),
        .rx_drop         (rx_drop[p]),
        .lookup_request  (lookup_request[p]),
        .lookup_address  (lookup_address[48*p +: 48]),
        .lookup_accept   (lookup_accept[p]),
        .lookup_done     (lookup_done[p]),
        .lookup_mask     (lookup_mask),
        .lookup_none     (lookup_none),
        .acquire_request (acquire_request[p]),
        .acquire_mask    (acquire_mask[12*p +: 12]),
        .need            (need[11*p +: 11]),
        .acquire_grant   (acquire_grant[p]),
        .admit           (admit[12*p +: 12]),
        .hold            (hold[12*p +: 12]),
        .copy_valid      (copy_valid[p]),
        .copy_data       (copy_data[16*p +: 16]),
        .commit_request  (commit_request[p]),
        .commit_grant    (commit_grant[p]),
        .end_commit      (end_commit[p]),
        .end_abort       (end_abort[p]),
        .copy_head       (copy_head[48*p +: 48]),
        .events          (events[4*p +: 4])
      );

      assign port_events[8*p +: 8] = {4'b0000, events[4*p +: 4]};
    end
  endgenerate

  // ==========================================================================
  // Address lookup, shared by both ports
  // ==========================================================================

  // A request is taken every cycle, so a port waits at most one cycle for
  // the other. The key is registered before the sixteen comparators, which
  // would otherwise each get their own copy of the port select.
  reg         lookup_turn;
  reg         key_valid, key_port;
  reg  [47:0] key;
  reg         hit_valid, hit_port, hit_group;
  reg  [15:0] first;

  wire        lookup_select = lookup_request[1] && (!lookup_request[0] || lookup_turn);

  assign lookup_accept = {lookup_select, lookup_request[0] && !lookup_select};

  always @(posedge clk) begin
    key      <= lookup_select ? lookup_address[95:48] : lookup_address[47:0];
    key_port <= lookup_select;
  end

  // Comparators, two address bits per LUT. The keep attributes hold that
  // split, which logic optimization would otherwise flatten into a larger
  // tree of single-bit compares.
  (* keep *) wire [16*24-1:0] pair_match;
  (* keep *) wire [16*6-1:0]  quad_match;
  wire [15:0] match;

  genvar e, b;
  generate
    for (e = 0; e < 16; e = e + 1) begin : entry
      for (b = 0; b < 24; b = b + 1) begin : pair
        assign pair_match[24*e + b] = da_addr[48*e + 2*b +: 2] == key[2*b +: 2];
      end
      for (b = 0; b < 6; b = b + 1) begin : quad
        assign quad_match[6*e + b] = &pair_match[24*e + 4*b +: 4];
      end
      assign match[e] = da_valid[e] && &quad_match[6*e +: 6];
    end
  endgenerate

  // Lowest matching entry, one-hot
  wire [15:0] match_below = {match[14:0] | match_below[14:0], 1'b0};

  always @(posedge clk) begin
    first     <= match & ~match_below;
    hit_port  <= key_port;
    hit_group <= key[40];
  end

  reg  [11:0] hit_mask;
  integer     k;

  always @(*) begin
    hit_mask = 12'd0;
    for (k = 0; k < 16; k = k + 1)
      hit_mask = hit_mask | (da_mask[12*k +: 12] & {12{first[k]}});
  end

  wire [11:0] result_mask = hit_group ? flood_mask[12*hit_port +: 12] : hit_mask;

  always @(posedge clk) begin
    if (rst) begin
      lookup_turn <= 1'b0;
      key_valid   <= 1'b0;
      hit_valid   <= 1'b0;
      lookup_done <= 2'b00;
    end else begin
      if (|lookup_request)
        lookup_turn <= !lookup_select;
      key_valid   <= |lookup_request;
      hit_valid   <= key_valid;
      lookup_done <= {hit_valid && hit_port, hit_valid && !hit_port};
    end
    lookup_mask <= result_mask;
    lookup_none <= result_mask == 12'd0;
  end

  // ==========================================================================
  // Queue state
  // ==========================================================================

  reg  [11:0] ready_seen, ready_held;
  reg  [10:0] free_seen [0:11];
  reg  [1:0]  settle [0:11];
  reg  [11:0] queue_free;

  wire [11:0] release_set = (hold[11:0]  & {12{end_commit[0] || end_abort[0]}}) |
                            (hold[23:12] & {12{end_commit[1] || end_abort[1]}});

  integer q;

  // A released queue waits three cycles, so wr_ready has fallen for its
  // header write-back. It is then taken only after wr_ready was high in two
  // cycles in a row, because the admission check reads the free count of two
  // cycles before the grant and a queue shows no room during a write-back.
  always @(posedge clk) begin
    ready_seen <= q_wr_ready;
    ready_held <= ready_seen;
    for (q = 0; q < 12; q = q + 1) begin
      free_seen[q]     <= q_free[11*q +: 11];
      admit[q]         <= free_seen[q] >= need[10:0];
      admit[12 + q]    <= free_seen[q] >= need[21:11];
      if (rst)
        settle[q] <= 2'd0;
      else if (release_set[q])
        settle[q] <= 2'd3;
      else if (settle[q] != 2'd0)
        settle[q] <= settle[q] - 2'd1;
    end
  end

  always @(*)
    for (q = 0; q < 12; q = q + 1)
      queue_free[q] = !hold[q] && !hold[12 + q] && settle[q] == 2'd0 &&
                      ready_seen[q] && ready_held[q];

  // ==========================================================================
  // Acquisition
  // ==========================================================================

  // A port takes every queue of its mask at once or none. While both ports
  // want a common queue, the port with priority reserves its queues and the
  // other waits. Priority goes to a port that asks alone, so the older
  // request wins, and passes to the other port at every single grant.
  reg  priority_port;

  wire [11:0] mask_0    = acquire_mask[11:0];
  wire [11:0] mask_1    = acquire_mask[23:12];
  wire        overlap   = |(mask_0 & mask_1);
  wire        ready_0   = &(queue_free | ~mask_0);
  wire        ready_1   = &(queue_free | ~mask_1);
  wire        reserve_0 = acquire_request[0] && overlap && !priority_port;
  wire        reserve_1 = acquire_request[1] && overlap && priority_port;

  assign acquire_grant = {acquire_request[1] && ready_1 && !reserve_0,
                          acquire_request[0] && ready_0 && !reserve_1};

  always @(posedge clk) begin
    if (rst) begin
      priority_port <= 1'b0;
      queue_drop    <= 12'd0;
    end else begin
      if (acquire_grant == 2'b01)
        priority_port <= 1'b1;
      else if (acquire_grant == 2'b10)
        priority_port <= 1'b0;
      else if (acquire_request == 2'b01)
        priority_port <= 1'b0;
      else if (acquire_request == 2'b10)
        priority_port <= 1'b1;
      queue_drop <= (mask_0 & ~admit[11:0]  & {12{acquire_grant[0]}}) |
                    (mask_1 & ~admit[23:12] & {12{acquire_grant[1]}});
    end
  end

  // ==========================================================================
  // Queue write registers
  // ==========================================================================

  // One header bus serves every queue. Port 1 defers its commit by a cycle
  // when both ports end a frame together.
  assign commit_grant = {commit_request[1] && !commit_request[0], commit_request[0]};

  reg [15:0] data_out [0:11];
  reg [47:0] head_out;

  always @(posedge clk) begin
    if (rst) begin
      q_wr_valid  <= 12'd0;
      q_wr_commit <= 12'd0;
      q_wr_abort  <= 12'd0;
    end else begin
      q_wr_valid  <= (hold[11:0] & {12{copy_valid[0]}}) | (hold[23:12] & {12{copy_valid[1]}});
      q_wr_commit <= (hold[11:0] & {12{end_commit[0]}}) | (hold[23:12] & {12{end_commit[1]}});
      q_wr_abort  <= (hold[11:0] & {12{end_abort[0]}})  | (hold[23:12] & {12{end_abort[1]}});
    end
    for (q = 0; q < 12; q = q + 1)
      data_out[q] <= hold[12 + q] ? copy_data[31:16] : copy_data[15:0];
    if (|end_commit)
      head_out <= end_commit[1] ? copy_head[95:48] : copy_head[47:0];
  end

  generate
    for (p = 0; p < 12; p = p + 1) begin : queue
      assign q_wr_data[16*p +: 16] = data_out[p];
      assign q_wr_head[48*p +: 48] = head_out;
    end
  endgenerate

endmodule

// ----------------------------------------------------------------------------
// Forwarder of one port
// ----------------------------------------------------------------------------

module eth_fwd_port #(
  parameter PORT = 0
) (
  input  wire        clk,
  input  wire        rst,
  input  wire [47:0] rx_head,
  input  wire        rx_valid,
  input  wire [15:0] rx_data,
  input  wire        rx_last,
  input  wire        rx_parity_error,
  output wire        rx_ready,
  output wire        rx_drop,
  output reg         lookup_request,
  output wire [47:0] lookup_address,
  input  wire        lookup_accept,
  input  wire        lookup_done,
  input  wire [11:0] lookup_mask,
  input  wire        lookup_none,
  output wire        acquire_request,
  output wire [11:0] acquire_mask,
  output wire [10:0] need,
  input  wire        acquire_grant,
  input  wire [11:0] admit,
  output reg  [11:0] hold,
  output reg         copy_valid,
  output reg  [15:0] copy_data,
  output wire        commit_request,
  input  wire        commit_grant,
  output wire        end_commit,
  output wire        end_abort,
  output reg  [47:0] copy_head,
  output reg  [3:0]  events
);

  localparam [1:0] IDLE    = 2'd0,
                   ADDRESS = 2'd1,
                   DECIDE  = 2'd2,
                   BODY    = 2'd3;

  // ==========================================================================
  // Receive side
  // ==========================================================================

  reg  [1:0]  phase;
  reg  [10:0] count;
  reg  [10:0] words;
  reg  [1:0]  rest;
  reg         read_done;
  reg  [47:0] head;
  reg  [15:0] address_word [0:2];
  reg  [2:0]  address_last;
  reg  [2:0]  address_bad;
  reg  [1:0]  address_count;
  reg         decided, decided_none;
  reg  [11:0] decided_mask;
  reg         copy_busy;

  // The receive FIFO sees neither strobe in reset, not even in its first
  // cycle, when the registers still hold their old values.
  reg         ready, drop;

  assign rx_ready = ready && !rst;
  assign rx_drop  = drop && !rst;

  // A frame ends at its header length or at rx_last, and a frame where the
  // two disagree is aborted in its queues.
  wire        take        = rx_valid && rx_ready;
  wire [11:0] rx_words    = {1'b0, rx_head[10:0]} + 12'd1;
  // In IDLE the frame's first word is its last for a length of 1 or 2
  wire        first_end   = rx_head[10:2] == 9'd0 && (rx_head[1] ^ rx_head[0]);
  wire        count_end   = (phase == IDLE) ? first_end : count + 11'd1 == words;
  wire        word_end    = count_end || rx_last;
  wire        word_bad    = count_end != rx_last;

  // Lookup result, straight from the lookup registers in its first cycle
  wire        result_valid = decided || lookup_done;
  wire        result_none  = decided ? decided_none : lookup_none;
  wire [11:0] result_mask  = decided ? decided_mask : lookup_mask;

  assign lookup_address  = {address_word[0][7:0], address_word[0][15:8],
                            address_word[1][7:0], address_word[1][15:8],
                            address_word[2][7:0], address_word[2][15:8]};
  assign acquire_request = phase == DECIDE && result_valid && !result_none && !copy_busy;
  assign acquire_mask    = result_mask;
  assign need            = words + 11'd3;

  wire [11:0] admitted   = result_mask & admit;
  wire        start      = acquire_grant && admitted != 12'd0;
  wire        no_queue   = acquire_grant && admitted == 12'd0;
  wire        no_address = phase == DECIDE && result_valid && result_none;
  wire        give_up    = no_queue || no_address;

  reg  [1:0]  phase_next;
  reg  [1:0]  rest_next;

  always @(*) begin
    phase_next = phase;
    case (phase)
      IDLE:    if (take) phase_next = word_end ? DECIDE : ADDRESS;
      ADDRESS: if (take && (word_end || count == 11'd2)) phase_next = DECIDE;
      DECIDE:  if (give_up) phase_next = IDLE;
               else if (start) phase_next = read_done ? IDLE : BODY;
      BODY:    if (take && word_end) phase_next = IDLE;
    endcase
  end

  // After a dropped frame the receive FIFO gets two quiet cycles, after a
  // frame read to its end one, so a word left over from it is never taken.
  always @(*) begin
    if (give_up)
      rest_next = 2'd2;
    else if (take && word_end && (phase == BODY || phase_next == DECIDE))
      rest_next = 2'd1;
    else
      rest_next = (rest == 2'd0) ? 2'd0 : rest - 2'd1;
  end

  always @(posedge clk) begin
    if (rst) begin
      phase          <= IDLE;
      rest           <= 2'd0;
      ready          <= 1'b0;
      drop           <= 1'b0;
      lookup_request <= 1'b0;
      decided        <= 1'b0;
    end else begin
      phase    <= phase_next;
      rest     <= rest_next;
      ready    <= phase_next == ADDRESS || phase_next == BODY ||
                  (phase_next == IDLE && rest_next == 2'd0);
      drop     <= give_up && !read_done;

      if (phase != DECIDE && phase_next == DECIDE)
        lookup_request <= 1'b1;
      else if (lookup_accept)
        lookup_request <= 1'b0;

      if (acquire_grant || no_address)
        decided <= 1'b0;
      else if (lookup_done)
        decided <= 1'b1;
    end

    if (lookup_done) begin
      decided_none <= lookup_none;
      decided_mask <= lookup_mask;
    end

    // Header and address words
    if (take && phase == IDLE) begin
      head          <= {rx_head[47:16], 2'b00, PORT[0], rx_head[12:0]};
      words         <= rx_words[11:1];
      count         <= 11'd1;
      address_count <= 2'd1;
      read_done     <= word_end;
      address_word[0] <= rx_data;
      address_word[1] <= 16'd0;
      address_word[2] <= 16'd0;
      address_last  <= {2'b00, word_end};
      address_bad   <= {2'b00, word_end && word_bad};
    end else if (take) begin
      count     <= count + 11'd1;
      read_done <= word_end;
      if (phase == ADDRESS) begin
        address_count <= address_count + 2'd1;
        address_word[count[1:0]] <= rx_data;
        address_last[count[1:0]] <= word_end;
        address_bad[count[1:0]]  <= word_end && word_bad;
      end
    end
  end

  // ==========================================================================
  // Body words
  // ==========================================================================

  // Two registers between the FIFO and the copy register, so the first body
  // word arrives just after the three address words have been copied.
  reg        body_valid, body_last, body_bad;
  reg [15:0] body_data;
  reg        late_valid, late_last, late_bad;
  reg [15:0] late_data;

  always @(posedge clk) begin
    if (rst) begin
      body_valid <= 1'b0;
      late_valid <= 1'b0;
    end else begin
      body_valid <= take && phase == BODY;
      late_valid <= body_valid;
    end
    body_data <= rx_data;
    body_last <= word_end;
    body_bad  <= word_end && word_bad;
    late_data <= body_data;
    late_last <= body_last;
    late_bad  <= body_bad;
  end

  // ==========================================================================
  // Receive FIFO parity
  // ==========================================================================

  // A parity pulse follows its word by one or two cycles, depending on
  // whether it is taken straight from the FIFO or through its event
  // register. The frame's flag is therefore closed two cycles after its last
  // word, which is still before the copy ends and before the next frame's
  // first word can report.
  reg [1:0] end_seen;
  reg       read_bad, frame_bad;

  always @(posedge clk) begin
    if (rst) begin
      end_seen <= 2'b00;
      read_bad <= 1'b0;
    end else begin
      end_seen <= {end_seen[0], take && word_end};
      if (end_seen[1] || give_up)
        read_bad <= 1'b0;
      else if (rx_parity_error)
        read_bad <= 1'b1;
    end
    if (end_seen[1])
      frame_bad <= read_bad || rx_parity_error;
  end

  // ==========================================================================
  // Copy
  // ==========================================================================

  reg        copy_active, copy_last, copy_bad, end_pending, end_good;
  reg [1:0]  copy_index;

  // A frame given up after a parity error in its address words is counted
  // as a parity drop, whatever the lookup gave. When the last frame's abort
  // takes the same cycle, the drop is counted in the next one.
  wire parity_drop = give_up && (read_bad || rx_parity_error);
  reg  parity_late;
  wire parity_count = parity_drop || parity_late;

  wire from_address = copy_index < address_count;

  assign commit_request = end_pending && end_good;
  assign end_commit     = commit_request && commit_grant;
  assign end_abort      = end_pending && !end_good;

  always @(posedge clk) begin
    if (rst) begin
      copy_active <= 1'b0;
      copy_valid  <= 1'b0;
      end_pending <= 1'b0;
      hold        <= 12'd0;
      events      <= 4'd0;
      parity_late <= 1'b0;
    end else begin
      events      <= {end_commit, end_abort || parity_count, no_queue && !parity_drop, no_address && !parity_drop};
      parity_late <= parity_count && end_abort;

      if (start) begin
        copy_active <= 1'b1;
        copy_valid  <= 1'b1;
        hold        <= admitted;
      end else if (copy_active && copy_valid && copy_last) begin
        copy_active <= 1'b0;
        copy_valid  <= 1'b0;
        end_pending <= 1'b1;
      end else if (copy_active) begin
        copy_valid <= from_address || late_valid;
      end else if (end_commit || end_abort) begin
        end_pending <= 1'b0;
        hold        <= 12'd0;
      end
    end

    // Copy register
    if (start) begin
      copy_head  <= head;
      copy_index <= 2'd1;
      copy_data  <= address_word[0];
      copy_last  <= address_last[0];
      copy_bad   <= address_bad[0];
    end else if (copy_active && from_address) begin
      copy_index <= copy_index + 2'd1;
      copy_data  <= address_word[copy_index];
      copy_last  <= address_last[copy_index];
      copy_bad   <= copy_bad || address_bad[copy_index];
    end else if (copy_active && late_valid) begin
      copy_data <= late_data;
      copy_last <= late_last;
      copy_bad  <= copy_bad || late_bad;
    end

    if (copy_valid && copy_last)
      end_good <= !copy_bad && !frame_bad;
  end

  always @(*) copy_busy = copy_active || end_pending;

endmodule
