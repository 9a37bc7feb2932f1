// ----------------------------------------------------------------------------
// tb_counters.v  Counter block against an exact event count
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_counters;

    localparam COUNTERS   = 1024;
    localparam STROBES    = 656;
    localparam READ_LIMIT = 28;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------

    integer seed, first_seed, cycles, reset_gap;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        first_seed = seed;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 1000000;
        if (!$value$plusargs("reset_gap=%d", reset_gap))
            reset_gap = 0;
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg core_clk = 1'b0;
    reg core_rst = 1'b1;

    always #8 core_clk = !core_clk;

    reg  [12*16-1:0] link_events   = 0;
    reg  [12*16-1:0] out_events    = 0;
    reg  [15:0]      global_events = 0;
    reg  [12*16-1:0] lctl_events   = 0;
    reg  [2*32-1:0]  port_events   = 0;
    reg  [3:0]       add_valid     = 0;
    reg  [4*11-1:0]  add_value     = 0;
    reg              cnt_rd        = 1'b0;
    reg  [9:0]       cnt_index     = 10'd0;
    wire             cnt_rvalid;
    wire [31:0]      cnt_rdata;
    wire [4:0]       alarm;

    stats dut (
        .core_clk(core_clk), .core_rst(core_rst),
        .link_events(link_events), .out_events(out_events), .global_events(global_events),
        .lctl_events(lctl_events), .port_events(port_events), .remap_events(36'd0),
        .add_valid(add_valid), .add_value(add_value),
        .cnt_rd(cnt_rd), .cnt_index(cnt_index), .cnt_rvalid(cnt_rvalid), .cnt_rdata(cnt_rdata),
        .alarm(alarm)
    );

    // ------------------------------------------------------------------------
    // Index map
    // ------------------------------------------------------------------------

    // Strobes in the order link, output, global, link control, port. A strobe
    // with no named event is never driven, nor is the parity strobe (global
    // 8), which the block raises itself.
    integer    strobe_counter [0:STROBES-1];
    reg [STROBES-1:0] named;
    integer    strobe, unit, k;

    initial
        for (strobe = 0; strobe < STROBES; strobe = strobe + 1) begin
            strobe_counter[strobe] = -1;
            if (strobe < 192) begin
                k = strobe % 16;
                if (k == 0 || (k >= 2 && k <= 13))
                    strobe_counter[strobe] = strobe;
            end else if (strobe < 384) begin
                if (strobe % 16 != 1)
                    strobe_counter[strobe] = strobe;
            end else if (strobe < 400) begin
                if (strobe - 384 <= 2)
                    strobe_counter[strobe] = strobe;
            end else if (strobe < 592) begin
                if ((strobe - 400) % 16 <= 9)
                    strobe_counter[strobe] = strobe;
            end else begin
                unit = (strobe - 592) / 32;
                k    = (strobe - 592) % 32;
                if (k == 0 || (k >= 4 && k <= 14) || k == 16 || (k >= 20 && k <= 23))
                    strobe_counter[strobe] = 608 + 32*unit + k;
            end
            named[strobe] = strobe_counter[strobe] >= 0;
        end

    // Byte adder b belongs to port b mod 2, receive for b < 2
    function integer byte_counter;
        input integer b;
        begin
            byte_counter = 608 + 32*(b % 2) + (b < 2 ? 2 : 18);
        end
    endfunction

    // 64-bit counters, low word at k0 of links and outputs, k0, k2, k16 and
    // k18 of ports
    function wide_low;
        input integer n;
        begin
            wide_low = (n < 384 && n % 16 == 0) ||
                       (n >= 608 && n < 672 && ((n - 608) % 16 == 0 || (n - 608) % 16 == 2));
        end
    endfunction

    function wide_high;
        input integer n;
        begin
            wide_high = n % 2 == 1 && wide_low(n - 1);
        end
    endfunction

    // Strobe or byte adder that feeds counter n, as {kind, number}: kind 1
    // a strobe, 2 a byte adder, 0 none
    integer feed_kind [0:COUNTERS-1];
    integer feed      [0:COUNTERS-1];
    integer n, b;

    initial begin
        for (n = 0; n < COUNTERS; n = n + 1)
            feed_kind[n] = 0;
        #0;
        for (strobe = 0; strobe < STROBES; strobe = strobe + 1)
            if (named[strobe]) begin
                feed_kind[strobe_counter[strobe]] = 1;
                feed[strobe_counter[strobe]]      = strobe;
            end
        for (b = 0; b < 4; b = b + 1) begin
            feed_kind[byte_counter(b)] = 2;
            feed[byte_counter(b)]      = b;
        end
    end

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    reg [63:0] count [0:COUNTERS-1];    // a 64-bit counter in full at its low index
    reg [63:0] snapshot;
    integer    errors = 0;

    task fail_read;
        input integer    index;
        input [31:0]     got;
        input [63:0]     low;
        input [63:0]     high;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL %0t ns: counter %0d read %h, expected %h to %h", $time, index, got,
                         low[31:0], high[31:0]);
        end
    endtask

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL %0t ns: %0s", $time, what);
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // Event patterns, each held for a random stretch
    localparam PATTERN_EVERY     = 0;
    localparam PATTERN_ALTERNATE = 1;
    localparam PATTERN_HALF      = 2;
    localparam PATTERN_SPARSE    = 3;
    localparam PATTERN_BURSTS    = 4;

    integer pattern = PATTERN_EVERY, pattern_left = 0, burst_left = 0;
    integer cycle = 0;

    reg [STROBES-1:0] strobes;
    reg [STROBES-1:0] quiet;            // counters that a read in progress holds still
    reg [3:0]         add_quiet;
    reg [3:0]         add_last = 4'd0;
    reg [31:0]        chunk;
    reg [671:0]       random_words;
    integer           word;

    function [STROBES-1:0] random_strobes;
        input integer density;
        begin
            for (word = 0; word < 21; word = word + 1) begin
                chunk = $random(seed);
                if (density >= 4)
                    chunk = chunk & $random(seed);
                if (density >= 16)
                    chunk = chunk & $random(seed) & $random(seed);
                random_words[32*word +: 32] = chunk;
            end
            random_strobes = random_words[STROBES-1:0];
        end
    endfunction

    task next_events;
        input in_last_reset_cycle;
        begin
            if (pattern_left == 0) begin
                pattern      = {$random(seed)} % 5;
                pattern_left = 100 + {$random(seed)} % 3000;
            end
            pattern_left = pattern_left - 1;

            case (pattern)
                PATTERN_EVERY:     strobes = ~0;
                PATTERN_ALTERNATE: strobes = cycle[0] ? {STROBES/2{2'b10}} : {STROBES/2{2'b01}};
                PATTERN_HALF:      strobes = random_strobes(2);
                PATTERN_SPARSE:    strobes = random_strobes(16);
                default: begin
                    if (burst_left == 0)
                        burst_left = 1 + {$random(seed)} % 40;
                    burst_left = burst_left - 1;
                    strobes = burst_left[0] ? ~0 : 0;
                end
            endcase
            if (in_last_reset_cycle)
                strobes = ~0;
            {port_events, lctl_events, global_events, out_events, link_events} = strobes & named & ~quiet;

            // Frame lengths up to 2047 bytes, at most one every two cycles
            for (b = 0; b < 4; b = b + 1) begin
                add_valid[b] = !add_last[b] && !add_quiet[b] &&
                               (pattern == PATTERN_EVERY || pattern == PATTERN_ALTERNATE ||
                                in_last_reset_cycle || $random(seed) & 1);
                add_value[11*b +: 11] = pattern == PATTERN_SPARSE ? $random(seed) & 32'h7FF : 32'h7FF;
            end
            add_last = add_valid;
        end
    endtask

    // ------------------------------------------------------------------------
    // Counter reads
    // ------------------------------------------------------------------------

    // An exact read holds its counter's feed still from the request to the
    // answer, so the answer must equal the reference. A racing read lets
    // events go on, and its answer must hold every event strobed before the
    // request and none after the answer.
    reg        read_open = 1'b0;
    reg        read_exact;
    integer    read_index, read_wait, read_gap = 0;
    reg [63:0] read_from;
    reg [63:0] value;

    integer exact_reads = 0, racing_reads = 0, high_reads = 0, spare_reads = 0;
    integer wait_max = 0, reset_count = 0, reset_reads = 0;
    integer reset_length_count [1:20];
    integer since_reset = 0;

    function integer pick_index;
        input integer unused;
        integer choice;
        begin
            choice = {$random(seed)} % 16;
            if (choice == 0 && read_index >= 0 && wide_low(read_index))
                pick_index = read_index + 1;
            else if (choice < 12) begin
                pick_index = {$random(seed)} % COUNTERS;
                while (feed_kind[pick_index] == 0)
                    pick_index = {$random(seed)} % COUNTERS;
            end else
                pick_index = {$random(seed)} % COUNTERS;
        end
    endfunction

    task set_quiet;
        input integer index;
        input         on;
        begin
            if (feed_kind[index] == 1)
                quiet[feed[index]] = on;
            else if (feed_kind[index] == 2)
                add_quiet[feed[index]] = on;
        end
    endtask

    task next_read;
        begin
            cnt_rd = 1'b0;
            if (read_gap > 0)
                read_gap = read_gap - 1;
            else if (!read_open) begin
                read_index = pick_index(0);
                read_exact = {$random(seed)} % 4 != 0;
                read_open  = 1'b1;
                read_wait  = 0;
                read_from  = wide_high(read_index) ? 64'd0 : count[read_index];
                cnt_rd     = 1'b1;
                cnt_index  = read_index[9:0];
                if (read_exact)
                    set_quiet(read_index, 1'b1);
                if (since_reset < 20)
                    reset_reads = reset_reads + 1;
            end
        end
    endtask

    task check_answer;
        begin
            if (read_wait > wait_max)
                wait_max = read_wait;
            if (wide_high(read_index)) begin
                high_reads = high_reads + 1;
                if (cnt_rdata !== snapshot[63:32])
                    fail_read(read_index, cnt_rdata, snapshot >> 32, snapshot >> 32);
            end else if (feed_kind[read_index] == 0 && read_index != 392) begin
                spare_reads = spare_reads + 1;
                if (cnt_rdata !== 32'd0)
                    fail_read(read_index, cnt_rdata, 0, 0);
            end else if (read_exact) begin
                exact_reads = exact_reads + 1;
                value = count[read_index];
                if (cnt_rdata !== value[31:0])
                    fail_read(read_index, cnt_rdata, value, value);
                set_quiet(read_index, 1'b0);
            end else begin
                racing_reads = racing_reads + 1;
                value = {read_from[63:32], cnt_rdata};
                if (value < read_from)
                    value = value + 64'h1_0000_0000;
                if (value > count[read_index])
                    fail_read(read_index, cnt_rdata, read_from, count[read_index]);
            end
            if (wide_low(read_index))
                snapshot = read_exact ? count[read_index] : value;
            read_open = 1'b0;
            read_gap  = {$random(seed)} % 8 < 5 ? 0 : {$random(seed)} % 6;
        end
    endtask

    // ------------------------------------------------------------------------
    // Cycle
    // ------------------------------------------------------------------------

    // The reference takes each cycle's events at the clock edge that the
    // block samples them on, and the next cycle's stimulus follows half a
    // period later.
    integer reset_left = 0, next_reset = 0, reset_length = 0;
    reg [STROBES-1:0] applied;

    task reference_edge;
        begin
            if (core_rst) begin
                for (n = 0; n < COUNTERS; n = n + 1)
                    count[n] = 64'd0;
                snapshot = 64'd0;
                read_gap = 0;
                if (read_open && read_exact)
                    set_quiet(read_index, 1'b0);
                read_open = 1'b0;
            end else begin
                if (cnt_rvalid) begin
                    if (!read_open)
                        fail("answer with no read open");
                    else
                        check_answer;
                end else if (read_open) begin
                    read_wait = read_wait + 1;
                    if (read_wait > READ_LIMIT) begin
                        fail("read not answered within 28 cycles");
                        read_open = 1'b0;
                        set_quiet(read_index, 1'b0);
                    end
                end

                applied = {port_events, lctl_events, global_events, out_events, link_events};
                for (strobe = 0; strobe < STROBES; strobe = strobe + 1)
                    if (applied[strobe])
                        count[strobe_counter[strobe]] = count[strobe_counter[strobe]] + 64'd1;
                for (b = 0; b < 4; b = b + 1)
                    if (add_valid[b])
                        count[byte_counter(b)] = count[byte_counter(b)] + {53'd0, add_value[11*b +: 11]};
            end
        end
    endtask

    // Resets of 1 to 20 cycles at random points, every event strobed in the
    // last cycle of each
    task next_reset_state;
        begin
            if (reset_left > 0) begin
                reset_left = reset_left - 1;
                core_rst   = reset_left > 0;
                if (!core_rst)
                    since_reset = 0;
            end else if (reset_gap > 0 && cycle >= next_reset && cycle < cycles) begin
                reset_length = 1 + {$random(seed)} % 20;
                reset_left   = reset_length;
                reset_count  = reset_count + 1;
                reset_length_count[reset_length] = reset_length_count[reset_length] + 1;
                next_reset   = cycle + reset_length + {$random(seed)} % (2 * reset_gap);
                core_rst     = 1'b1;
            end
            since_reset = since_reset + 1;
        end
    endtask

    reg checking = 1'b1;

    always @(posedge core_clk)
        if (checking)
            reference_edge;

    initial begin
        quiet     = 0;
        add_quiet = 4'd0;
        strobes   = 0;
        snapshot  = 64'd0;
        read_index = -1;
        for (n = 1; n <= 20; n = n + 1)
            reset_length_count[n] = 0;

        repeat (4) @(negedge core_clk);
        core_rst = 1'b0;

        while (cycle < cycles || core_rst) begin
            @(negedge core_clk);
            cycle = cycle + 1;
            next_reset_state;
            next_events(core_rst && reset_left == 1);
            if (core_rst)
                cnt_rd = 1'b0;
            else
                next_read;
        end

        // Quiet, then every counter read exactly
        @(negedge core_clk);
        cnt_rd    = 1'b0;
        strobes   = 0;
        add_valid = 4'd0;
        {port_events, lctl_events, global_events, out_events, link_events} = 0;
        while (read_open)
            @(negedge core_clk);
        for (n = 0; n < COUNTERS; n = n + 1) begin
            read_index = n;
            read_exact = 1'b1;
            read_open  = 1'b1;
            read_wait  = 0;
            cnt_rd     = 1'b1;
            cnt_index  = n[9:0];
            @(negedge core_clk);
            cnt_rd = 1'b0;
            while (read_open)
                @(negedge core_clk);
        end

        $display("%0d cycles, seed %0d: %0d exact reads, %0d racing, %0d high words, %0d spare, longest wait %0d cycles",
                 cycle, first_seed, exact_reads, racing_reads, high_reads, spare_reads, wait_max);
        if (reset_gap > 0) begin
            $display("%0d resets, %0d reads in the 20 cycles after one", reset_count, reset_reads);
            for (n = 1; n <= 20; n = n + 1)
                $display("  %2d-cycle resets: %0d", n, reset_length_count[n]);
        end
        $display("byte counters 610 and 626 at %0d and %0d, link counter 2 at %0d", count[610], count[626], count[2]);
        if (errors == 0 && exact_reads > 0)
            $display("PASS tb_counters");
        else
            $display("FAIL tb_counters, %0d errors", errors);
        $finish;
    end

endmodule
