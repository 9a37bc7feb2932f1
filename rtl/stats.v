// ----------------------------------------------------------------------------
// stats.v  Event counters in a parity-protected counter RAM
// ----------------------------------------------------------------------------

module stats (
    input  wire             core_clk,
    input  wire             core_rst,

    input  wire [12*16-1:0] link_events,
    input  wire [12*16-1:0] out_events,
    input  wire [15:0]      global_events,
    input  wire [12*16-1:0] lctl_events,
    input  wire [2*32-1:0]  port_events,
    input  wire [12*3-1:0]  remap_events,
    input  wire [3:0]       add_valid,
    input  wire [4*11-1:0]  add_value,

    input  wire             cnt_rd,
    input  wire [9:0]       cnt_index,
    output reg              cnt_rvalid,
    output reg  [31:0]      cnt_rdata,

    output reg  [4:0]       alarm
);

    // Each RAM word holds the counter pair 2w, 2w + 1 of one group position.
    // The ring takes every position once in POSITIONS cycles, and its
    // revolutions alternate between flushing one whole group into the RAM and
    // serving host reads. Every counter therefore reaches the RAM once in 552
    // cycles. A strobe's LFSR holds at most 11 events between takes, so even
    // a strobe in every cycle leaves at most 552 events in its 10-bit sum.
    localparam POSITIONS = 12;
    localparam GROUPS    = 23;
    localparam SUM_BITS  = 10;
    localparam BYTE_BITS = 20;
    localparam STROBES   = 668;

    // ------------------------------------------------------------------------
    // Counter map
    // ------------------------------------------------------------------------

    // Groups 0 to 11 hold link i (positions 0 to 6) and link control block i
    // (positions 7 to 11), groups 12 to 19 three outputs per two groups,
    // groups 20 and 21 the ports and group 22 the global counters
    // (positions 0 to 2) and the remap counters (positions 3 to 8).
    function integer counter_at;
        input integer group;
        input integer position;
        input integer half;
        integer word;
        begin
            counter_at = -1;
            if (group < 12) begin
                if (position < 7)
                    counter_at = 16*group + 2*position + half;
                else
                    counter_at = 400 + 16*group + 2*(position - 7) + half;
            end else if (group < 20) begin
                word = 24*((group - 12) / 2) + 12*((group - 12) % 2) + position;
                counter_at = 192 + 16*(word / 8) + 2*(word % 8) + half;
            end else if (group < 22) begin
                counter_at = 608 + 32*(group - 20) + 2*position + half;
            end else if (position < 3) begin
                counter_at = 384 + 2*(position == 2 ? 4 : position) + half;
            end else if (position < 9) begin
                counter_at = 672 + 2*(position - 3) + half;
            end
        end
    endfunction

    // Strobe bit of a counter in the strobes vector, or -1
    function integer strobe_of;
        input integer n;
        integer k;
        begin
            strobe_of = -1;
            if (n < 0)
                strobe_of = -1;
            else if (n < 192) begin
                k = n % 16;
                if (k != 1 && k < 14)
                    strobe_of = n;
            end else if (n < 384) begin
                if (n % 16 != 1)
                    strobe_of = n;
            end else if (n < 400) begin
                k = n - 384;
                if (k <= 3 || k == 8 || k == 9)
                    strobe_of = n;
            end else if (n < 592) begin
                if ((n - 400) % 16 < 10)
                    strobe_of = n;
            end else if (n >= 608 && n < 672) begin
                k = (n - 608) % 32;
                if (k == 0 || (k >= 4 && k <= 14) || k == 16 || (k >= 20 && k <= 23))
                    strobe_of = n - 16;
            end else if (n >= 672 && n < 684) begin
                strobe_of = n - 16;
            end
        end
    endfunction

    function half_used;
        input integer group;
        input integer half;
        integer position;
        begin
            half_used = 1'b0;
            for (position = 0; position < POSITIONS; position = position + 1)
                if (strobe_of(counter_at(group, position, half)) >= 0)
                    half_used = 1'b1;
        end
    endfunction

    // RAM words, {group, position}, whose even counter is the low word of a
    // 64-bit counter
    function [511:0] wide_words;
        input integer unused;
        integer group, position, n, k;
        begin
            wide_words = 512'd0;
            for (group = 0; group < GROUPS; group = group + 1)
                for (position = 0; position < POSITIONS; position = position + 1) begin
                    n = counter_at(group, position, 0);
                    k = (n - 608) % 32;
                    wide_words[16*group + position] =
                        (n >= 0 && n < 384 && n % 16 == 0) ||
                        (n >= 608 && n < 672 && (k == 0 || k == 2 || k == 16 || k == 18));
                end
        end
    endfunction

    localparam [511:0] WIDE_WORDS = wide_words(0);

    // Byte counters sit at positions 1 (receive) and 9 (transmit) of the port
    // groups, and add_valid bit b belongs to port b[0], direction b[1].
    localparam [4:0] PORT_GROUP   = 5'd20;
    localparam [4:0] GLOBAL_GROUP = 5'd22;
    localparam [3:0] BYTE_RX_POS  = 4'd1;
    localparam [3:0] BYTE_TX_POS  = 4'd9;

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    reg [3:0]           position;
    reg                 host_turn;
    reg [4:0]           scheduled;
    reg [GROUPS-1:0]    scheduled_onehot;
    reg                 clearing;
    reg [POSITIONS-1:0] ring, ring_n;

    wire last_position = (position == POSITIONS - 1);
    wire last_group    = (scheduled == GROUPS - 1);
    wire [3:0] next_position = last_position ? 4'd0 : position + 4'd1;

    always @(posedge core_clk) begin
        if (core_rst) begin
            position         <= 4'd0;
            host_turn        <= 1'b0;
            scheduled        <= 5'd0;
            scheduled_onehot <= {{(GROUPS-1){1'b0}}, 1'b1};
            clearing         <= 1'b1;
        end else begin
            position <= next_position;
            if (last_position) begin
                host_turn <= ~host_turn;
                if (!host_turn) begin
                    scheduled        <= last_group ? 5'd0 : scheduled + 5'd1;
                    scheduled_onehot <= {scheduled_onehot[GROUPS-2:0], scheduled_onehot[GROUPS-1]};
                    if (last_group)
                        clearing <= 1'b0;
                end
            end
        end
    end

    // Take lines, one-hot on this cycle's position
    genvar j;

    generate
        for (j = 0; j < POSITIONS; j = j + 1) begin : ring_bits
            always @(posedge core_clk) begin
                ring[j]   <= (core_rst ? 4'd0 : next_position) == j;
                ring_n[j] <= (core_rst ? 4'd0 : next_position) != j;
            end
        end
    endgenerate

    // Pending counts are held clear through a reset
    wire [POSITIONS-1:0] take = ring | {POSITIONS{core_rst}};

    // ------------------------------------------------------------------------
    // Host requests
    // ------------------------------------------------------------------------

    reg        map_valid;
    reg [4:0]  map_group;
    reg [3:0]  map_position;
    reg        map_wide_low;
    reg        map_wide_high;

    reg [5:0]  unit;
    reg [3:0]  unit_k;
    reg [4:0]  word;
    reg [3:0]  out_unit;

    // Counter index to group and position, the inverse of counter_at
    always @(*) begin
        unit          = cnt_index[9:4];
        unit_k        = cnt_index[3:0];
        map_valid     = 1'b0;
        map_group     = 5'd0;
        map_position  = {1'b0, cnt_index[3:1]};
        map_wide_low  = 1'b0;
        map_wide_high = 1'b0;
        word          = 5'd0;
        out_unit      = 4'd0;

        if (unit < 6'd12) begin
            map_valid     = (unit_k < 4'd14);
            map_group     = unit[4:0];
            map_wide_low  = (unit_k == 4'd0);
            map_wide_high = (unit_k == 4'd1);
        end else if (unit < 6'd24) begin
            // Output o, word w at 8 (o mod 3) + w of its pair of groups
            out_unit = unit[3:0] - 4'd12;
            case (out_unit)
                4'd0, 4'd3, 4'd6, 4'd9:  word = {2'b00, cnt_index[3:1]};
                4'd1, 4'd4, 4'd7, 4'd10: word = 5'd8 + {2'b00, cnt_index[3:1]};
                default:                 word = 5'd16 + {2'b00, cnt_index[3:1]};
            endcase
            case (out_unit)
                4'd0, 4'd1, 4'd2:   map_group = 5'd12;
                4'd3, 4'd4, 4'd5:   map_group = 5'd14;
                4'd6, 4'd7, 4'd8:   map_group = 5'd16;
                default:            map_group = 5'd18;
            endcase
            if (word >= 5'd12) begin
                map_group    = map_group + 5'd1;
                map_position = word[3:0] - 4'd12;
            end else
                map_position = word[3:0];
            map_valid     = 1'b1;
            map_wide_low  = (unit_k == 4'd0);
            map_wide_high = (unit_k == 4'd1);
        end else if (unit == 6'd24) begin
            map_group = GLOBAL_GROUP;
            case (cnt_index[3:1])
                3'd0: begin map_valid = 1'b1; map_position = 4'd0; end
                3'd1: begin map_valid = 1'b1; map_position = 4'd1; end
                3'd4: begin map_valid = 1'b1; map_position = 4'd2; end
                default: map_valid = 1'b0;
            endcase
        end else if (unit >= 6'd25 && unit < 6'd37) begin
            map_valid    = (unit_k < 4'd10);
            map_group    = unit[4:0] - 5'd25;
            map_position = 4'd7 + cnt_index[3:1];
        end else if (unit == 6'd42) begin
            map_valid    = (unit_k < 4'd12);
            map_group    = GLOBAL_GROUP;
            map_position = 4'd3 + {1'b0, cnt_index[3:1]};
        end else if (unit >= 6'd38 && unit < 6'd42) begin
            // Port p spans units 38 + 2p and 39 + 2p, its k[4] is unit[0]
            word          = {1'b0, unit[0], cnt_index[3:1]};
            map_valid     = (word < 5'd12);
            map_group     = unit[1] ? PORT_GROUP : PORT_GROUP + 5'd1;
            map_position  = word[3:0];
            map_wide_low  = (unit_k == 4'd0 || unit_k == 4'd2);
            map_wide_high = (unit_k == 4'd1 || unit_k == 4'd3);
        end
    end

    reg               host_waiting;
    reg [4:0]         host_group;
    reg [GROUPS-1:0]  host_onehot;
    reg [3:0]         host_position;
    reg               host_half;
    reg               host_wide_low;
    reg [31:0]        high_snapshot;

    wire host_go   = host_turn && host_waiting && host_position == position;
    wire host_peek = clearing && host_group >= scheduled;

    // Spare indices and high words are answered at once
    wire answer_now = cnt_rd && (map_wide_high || !map_valid);

    always @(posedge core_clk) begin
        if (core_rst)
            host_waiting <= 1'b0;
        else if (cnt_rd && !answer_now)
            host_waiting <= 1'b1;
        else if (host_go)
            host_waiting <= 1'b0;

        if (cnt_rd) begin
            host_group    <= map_group;
            host_position <= map_position;
            host_half     <= cnt_index[0];
            host_wide_low <= map_wide_low;
        end
    end

    genvar g;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : host_select
            always @(posedge core_clk)
                if (cnt_rd)
                    host_onehot[g] <= (map_group == g);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Flush selection
    // ------------------------------------------------------------------------

    // A flush takes the pending counts of one group at this cycle's position
    // into the RAM pipeline. A host read in the RAM clearing pass of a group
    // not yet cleared is a peek, which leaves the counts pending and writes
    // nothing.
    wire flush_now = !host_turn || host_go;
    wire peek_now  = host_turn && host_peek;
    wire [4:0] flush_group = host_turn ? host_group : scheduled;

    reg  [GROUPS-1:0] select_n;     // flush copy of this group's sums held at zero
    wire [GROUPS-1:0] clear_next;   // group's pending sum cleared next cycle
    reg  [3:0]        byte_take;
    reg  [3:0]        byte_keep_n;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : flush_select
            wire chosen = host_turn ? host_go && host_onehot[g] : scheduled_onehot[g];

            assign clear_next[g] = core_rst || (chosen && !peek_now);

            always @(posedge core_clk)
                select_n[g] <= !chosen;
        end
    endgenerate

    wire byte_word  = flush_now && (flush_group == PORT_GROUP || flush_group == PORT_GROUP + 5'd1) &&
                      (position == BYTE_RX_POS || position == BYTE_TX_POS);

    genvar b;

    generate
        for (b = 0; b < 4; b = b + 1) begin : byte_select
            wire chosen = byte_word && flush_group[0] == (b % 2 == 1) &&
                          position == (b / 2 == 1 ? BYTE_TX_POS : BYTE_RX_POS);

            always @(posedge core_clk) begin
                byte_take[b]   <= chosen && !peek_now;
                byte_keep_n[b] <= !chosen;
            end
        end
    endgenerate

    // Flush pipeline control, stage 1 is the cycle after the take
    reg        flush_valid_1, flush_valid_2, flush_valid_3;
    reg        flush_host_1,  flush_host_2,  flush_host_3;
    reg        flush_zero_1,  flush_zero_2;
    reg        flush_write_1, flush_write_2, flush_write_3;
    reg        flush_wide_1,  flush_wide_2,  flush_wide_3;
    reg        flush_half_1,  flush_half_2,  flush_half_3;
    reg        flush_snap_1,  flush_snap_2,  flush_snap_3;
    reg [8:0]  flush_word_1,  flush_word_2,  flush_word_3;

    always @(posedge core_clk) begin
        flush_valid_1 <= flush_now && !core_rst;
        flush_host_1  <= host_go && !core_rst;
        flush_zero_1  <= clearing && (!host_turn || host_peek);
        flush_write_1 <= !peek_now;
        flush_wide_1  <= WIDE_WORDS[{flush_group, position}];
        flush_half_1  <= host_half;
        flush_snap_1  <= host_wide_low;
        flush_word_1  <= {flush_group, position};

        flush_valid_2 <= flush_valid_1 && !core_rst;
        flush_host_2  <= flush_host_1 && !core_rst;
        flush_zero_2  <= flush_zero_1;
        flush_write_2 <= flush_write_1;
        flush_wide_2  <= flush_wide_1;
        flush_half_2  <= flush_half_1;
        flush_snap_2  <= flush_snap_1;
        flush_word_2  <= flush_word_1;

        flush_valid_3 <= flush_valid_2 && !core_rst;
        flush_host_3  <= flush_host_2 && !core_rst;
        flush_write_3 <= flush_write_2;
        flush_wide_3  <= flush_wide_2;
        flush_half_3  <= flush_half_2;
        flush_snap_3  <= flush_snap_2;
        flush_word_3  <= flush_word_2;
    end

    // ------------------------------------------------------------------------
    // Event capture
    // ------------------------------------------------------------------------

    reg parity_event;

    // The lost starts of one output from its selector and its writer, and
    // its held frames, can come in one cycle. They pass one at a time from
    // a backlog of up to three to the output's one remap strobe. Each kind
    // comes at most once per frame start on the output, and starts are more
    // than twelve cycles apart, so the backlog is empty again long before
    // the next start.
    wire [11:0] remap_strobes;

`ifndef SYNTHESIS
    wire [11:0] backlog_overflow;
`endif

    genvar r_out;

    generate
        for (r_out = 0; r_out < 12; r_out = r_out + 1) begin : remap_backlog
            reg  [1:0] backlog;
            wire [2:0] total = {1'b0, backlog} + remap_events[3*r_out] +
                               remap_events[3*r_out + 1] + remap_events[3*r_out + 2];

            always @(posedge core_clk)
                if (core_rst)
                    backlog <= 2'd0;
                else
                    backlog <= total[1:0] - {1'b0, total != 3'd0};

            assign remap_strobes[r_out] = total != 3'd0;
`ifndef SYNTHESIS
            assign backlog_overflow[r_out] = !core_rst && total > 3'd4;
`endif
        end
    endgenerate

    wire [STROBES-1:0] strobes = {remap_strobes, port_events, lctl_events,
                                  global_events[15:9], parity_event, global_events[7:0],
                                  out_events, link_events};

    // Pending count of one revolution: a 4-bit LFSR stepped by the strobe,
    // which holds up to 14 events and a revolution brings at most 11.
    function [3:0] lfsr_step;
        input [3:0] state;
        begin
            lfsr_step = {state[2:0], ~(state[3] ^ state[2])};
        end
    endfunction

    // Events counted by each state, 4 bits per state
    function [63:0] lfsr_counts;
        input integer unused;
        integer count;
        reg [3:0] state;
        begin
            lfsr_counts = 64'd0;
            state = 4'd0;
            for (count = 0; count < 15; count = count + 1) begin
                lfsr_counts[4*state +: 4] = count[3:0];
                state = lfsr_step(state);
            end
        end
    endfunction

    localparam [63:0] LFSR_COUNTS = lfsr_counts(0);

    wire [GROUPS*2*SUM_BITS-1:0] flush_copies;

    // Each group keeps its pending sums in a 16-word distributed RAM, one word
    // per position. The word is read asynchronously and rewritten with its new
    // sum at the same clock edge, so it comes back after one revolution.
    //
    // A sum written while its group was cleared, or read in the 13 cycles
    // after a reset, must read as zero. Its read is moved to words 12 to 15
    // instead, which are never written and hold zero.

    // Clears of the last revolution, one bit per group
    reg [GROUPS-1:0] cleared_ring [0:15];
    reg              after_reset;
    integer          history_entry;

    initial
        for (history_entry = 0; history_entry < 16; history_entry = history_entry + 1)
            cleared_ring[history_entry] = {GROUPS{1'b0}};

    // Keeps words 12 to 15 zero if position starts above 11
    wire ring_write = !(position[3] && position[2]);

    // Upper read address bits, common part
    wire       after_reset_next = core_rst || after_reset && !(host_turn && ring[0]);
    wire [1:0] high_next        = next_position[3:2] | {2{after_reset_next}};

    always @(posedge core_clk) begin
        after_reset <= after_reset_next;
        if (ring_write)
            cleared_ring[position] <= clear_next;
    end

    wire [GROUPS-1:0] cleared = cleared_ring[position];

`ifndef SYNTHESIS
    wire [GROUPS*2*POSITIONS-1:0] state_overflow;
    wire [GROUPS*2-1:0]           sum_overflow;
`endif

    genvar half;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group

            // Sums of both halves, even counters low
            reg  [2*SUM_BITS-1:0] sum_ring [0:15];
            reg  [1:0]            read_high;
            wire [2*SUM_BITS-1:0] sums_in;
            wire [2*SUM_BITS-1:0] sums_out = sum_ring[{read_high, position[1:0]}];
            integer               entry;

            initial
                for (entry = 0; entry < 16; entry = entry + 1)
                    sum_ring[entry] = {(2*SUM_BITS){1'b0}};

            always @(posedge core_clk) begin
                read_high <= high_next | {2{cleared[g]}};
                if (ring_write)
                    sum_ring[position] <= sums_in;
            end

            for (half = 0; half < 2; half = half + 1) begin : side

                // Pending states, copied and cleared at their take
                wire [5*POSITIONS-1:0] copies;

                for (j = 0; j < POSITIONS; j = j + 1) begin : slot
                    if (strobe_of(counter_at(g, j, half)) >= 0) begin : counter
                        localparam SOURCE = strobe_of(counter_at(g, j, half));

                        wire       strobe = strobes[SOURCE];
                        reg  [3:0] state;
                        reg  [4:0] copy;

                        always @(posedge core_clk) begin
                            if (take[j])
                                state <= 4'd0;
                            else if (strobe)
                                state <= lfsr_step(state);

                            if (ring_n[j])
                                copy <= 5'd0;
                            else
                                copy <= {strobe, state};
                        end

                        assign copies[5*j +: 5] = copy;
`ifndef SYNTHESIS
                        assign state_overflow[(2*g + half)*POSITIONS + j] =
                            strobe && !take[j] && state == 4'b1000;
`endif
                    end else begin : empty
                        assign copies[5*j +: 5] = 5'd0;
`ifndef SYNTHESIS
                        assign state_overflow[(2*g + half)*POSITIONS + j] = 1'b0;
`endif
                    end
                end

                if (half_used(g, half)) begin : sums

                    // Gathered copy of the position taken last cycle
                    reg [4:0] gathered;
                    integer   k;

                    always @(*) begin
                        gathered = 5'd0;
                        for (k = 0; k < POSITIONS; k = k + 1)
                            gathered = gathered | copies[5*k +: 5];
                    end

                    reg  [SUM_BITS-1:0] flush_copy;
                    wire [SUM_BITS-1:0] oldest = sums_out[half*SUM_BITS +: SUM_BITS];
                    wire [SUM_BITS:0]   sum = {1'b0, oldest} +
                                              {{(SUM_BITS-3){1'b0}}, LFSR_COUNTS[4*gathered[3:0] +: 4]} +
                                              {{SUM_BITS{1'b0}}, gathered[4]};

                    always @(posedge core_clk)
                        if (select_n[g])
                            flush_copy <= {SUM_BITS{1'b0}};
                        else
                            flush_copy <= sum[SUM_BITS-1:0];

                    assign sums_in[half*SUM_BITS +: SUM_BITS] = sum[SUM_BITS-1:0];
                    assign flush_copies[(2*g + half)*SUM_BITS +: SUM_BITS] = flush_copy;
`ifndef SYNTHESIS
                    assign sum_overflow[2*g + half] = sum[SUM_BITS] && !core_rst;
`endif
                end else begin : unused
                    assign sums_in[half*SUM_BITS +: SUM_BITS] = {SUM_BITS{1'b0}};
                    assign flush_copies[(2*g + half)*SUM_BITS +: SUM_BITS] = {SUM_BITS{1'b0}};
`ifndef SYNTHESIS
                    assign sum_overflow[2*g + half] = 1'b0;
`endif
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Byte counters
    // ------------------------------------------------------------------------

    wire [4*BYTE_BITS-1:0] byte_copies;

`ifndef SYNTHESIS
    wire [3:0] byte_overflow;
`endif

    generate
        for (b = 0; b < 4; b = b + 1) begin : bytes
            reg  [BYTE_BITS-1:0] total;
            reg  [BYTE_BITS-1:0] copy;
            wire [10:0]          value = add_valid[b] ? add_value[11*b +: 11] : 11'd0;
            wire [BYTE_BITS:0]   next  = {1'b0, total} + {{(BYTE_BITS-10){1'b0}}, value};

            always @(posedge core_clk) begin
                if (core_rst || byte_take[b])
                    total <= {BYTE_BITS{1'b0}};
                else
                    total <= next[BYTE_BITS-1:0];

                if (byte_keep_n[b])
                    copy <= {BYTE_BITS{1'b0}};
                else
                    copy <= next[BYTE_BITS-1:0];
            end

            assign byte_copies[BYTE_BITS*b +: BYTE_BITS] = copy;
`ifndef SYNTHESIS
            assign byte_overflow[b] = next[BYTE_BITS] && !core_rst;
`endif
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Counter RAM
    // ------------------------------------------------------------------------

    // Word layout: {odd parity[3:0], odd[31:0], even parity[3:0], even[31:0]},
    // even parity per byte. The same word is never in the pipeline twice,
    // because its position comes round only every POSITIONS cycles.
    reg  [71:0] counter_ram [0:511];
    reg  [71:0] ram_read;
    reg  [71:0] ram_q;

    reg         write_enable;
    reg  [8:0]  write_word;
    reg  [31:0] write_even, write_odd;

    function [3:0] byte_parity;
        input [31:0] data;
        begin
            byte_parity = {^data[31:24], ^data[23:16], ^data[15:8], ^data[7:0]};
        end
    endfunction

    always @(posedge core_clk) begin
        if (write_enable)
            counter_ram[write_word] <= {byte_parity(write_odd), write_odd,
                                        byte_parity(write_even), write_even};
        ram_read <= counter_ram[flush_word_1];
    end

    // Words not yet cleared after a reset are taken as zero
    always @(posedge core_clk)
        if (flush_zero_2)
            ram_q <= 72'd0;
        else
            ram_q <= ram_read;

    // ------------------------------------------------------------------------
    // Read-modify-write
    // ------------------------------------------------------------------------

    reg [SUM_BITS-1:0]  even_gathered, odd_gathered;
    reg [BYTE_BITS-1:0] byte_gathered;
    reg [BYTE_BITS-1:0] delta_even;
    reg [SUM_BITS-1:0]  delta_odd;
    integer             r;

    always @(*) begin
        even_gathered = {SUM_BITS{1'b0}};
        odd_gathered  = {SUM_BITS{1'b0}};
        for (r = 0; r < GROUPS; r = r + 1) begin
            even_gathered = even_gathered | flush_copies[2*r*SUM_BITS +: SUM_BITS];
            odd_gathered  = odd_gathered  | flush_copies[(2*r + 1)*SUM_BITS +: SUM_BITS];
        end
        byte_gathered = byte_copies[0 +: BYTE_BITS] | byte_copies[BYTE_BITS +: BYTE_BITS] |
                        byte_copies[2*BYTE_BITS +: BYTE_BITS] | byte_copies[3*BYTE_BITS +: BYTE_BITS];
    end

    always @(posedge core_clk) begin
        delta_even <= byte_gathered | {{(BYTE_BITS-SUM_BITS){1'b0}}, even_gathered};
        delta_odd  <= odd_gathered;
    end

    // A parity error is counted and the counter continues from the value read
    wire [31:0] even_old = ram_q[31:0];
    wire [31:0] odd_old  = ram_q[67:36];
    wire        parity_bad = (byte_parity(even_old) != ram_q[35:32]) ||
                             (byte_parity(odd_old) != ram_q[71:68]);

    wire [32:0] even_new = {1'b0, even_old} + {{(33-BYTE_BITS){1'b0}}, delta_even};
    wire [31:0] odd_new  = odd_old + {{(32-SUM_BITS){1'b0}}, delta_odd} +
                           {31'd0, flush_wide_3 && even_new[32]};

    always @(posedge core_clk) begin
        write_enable <= flush_valid_3 && flush_write_3 && !core_rst;
        write_word   <= flush_word_3;
        write_even   <= even_new[31:0];
        write_odd    <= odd_new;
        parity_event <= flush_valid_3 && parity_bad && !core_rst;
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (core_rst) begin
            cnt_rvalid    <= 1'b0;
            high_snapshot <= 32'd0;
        end else begin
            cnt_rvalid <= answer_now || flush_host_3;
            if (answer_now)
                cnt_rdata <= map_wide_high ? high_snapshot : 32'd0;
            else if (flush_host_3) begin
                cnt_rdata <= flush_half_3 ? odd_new : even_new[31:0];
                if (flush_snap_3)
                    high_snapshot <= odd_new;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Alarms
    // ------------------------------------------------------------------------

    wire [11:0] drop_unit, ded_unit, link_down_unit;

    genvar u;

    generate
        for (u = 0; u < 12; u = u + 1) begin : alarm_units
            assign drop_unit[u]      = out_events[16*u + 3] | remap_events[3*u] | remap_events[3*u + 1];
            assign ded_unit[u]       = out_events[16*u + 8] | link_events[16*u + 13];
            assign link_down_unit[u] = link_events[16*u + 6];
        end
    endgenerate

    always @(posedge core_clk)
        if (core_rst)
            alarm <= 5'd0;
        else
            alarm <= {parity_event, |link_down_unit, global_events[1], |ded_unit, |drop_unit};

    // ------------------------------------------------------------------------
    // Loss check
    // ------------------------------------------------------------------------

`ifndef SYNTHESIS
    // No pending count may wrap, because a wrap loses events. Each cycle
    // with a wrap is counted in events_lost for the testbenches to check.
    integer events_lost;

    initial
        events_lost = 0;

    always @(posedge core_clk)
        if (|state_overflow || |sum_overflow || |byte_overflow || |backlog_overflow) begin
            events_lost <= events_lost + 1;
            $display("%0t stats: pending count wrapped, events lost (state %h sum %h byte %h remap %h)",
                     $time, state_overflow, sum_overflow, byte_overflow, backlog_overflow);
        end

    // The register file waits for each answer, so requests never overlap
    always @(posedge core_clk)
        if (!core_rst && cnt_rd && (host_waiting || flush_valid_1 && flush_host_1 ||
                                    flush_host_2 || flush_host_3))
            $display("%0t stats: counter read while another is in progress", $time);
`endif

endmodule
