// ----------------------------------------------------------------------------
// tb_swap.v  Bank swap, protection and completion in the register file
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_swap;

    localparam CORE_PERIOD = 16000;

    reg core_clk = 1'b0;
    reg core_rst = 1'b1;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    reg         bus_req   = 1'b0;
    reg         bus_write = 1'b0;
    reg  [15:0] bus_addr  = 16'd0;
    reg  [31:0] bus_wdata = 32'd0;
    wire        bus_ack;
    wire [31:0] bus_rdata;

    reg  [31:0] local_count = 32'd0;
    reg  [11:0] old_open    = 12'd0;
    reg  [11:0] on_bank     = 12'd0;

    wire             active_bank, refuse_event;
    wire [12*2-1:0]  out_enable, out_mode;
    wire [12*8-1:0]  out_source;
    wire [12*64-1:0] out_latency;
    wire [11:0]      pt_wr;

    regfile regs (
        .core_clk(core_clk), .core_rst(core_rst),
        .bus_req(bus_req), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_ack(bus_ack), .bus_rdata(bus_rdata),
        .tb_arm(), .bank_swap(), .active_bank(active_bank),
        .side_reset_left(), .side_reset_right(), .mac_reset(),
        .tb_prog(), .sync_period(), .phase_offset_left(), .phase_offset_right(),
        .phase_status_left(8'd0), .phase_status_right(8'd0),
        .pll_lock(1'b1), .left_ready(1'b1), .right_ready(1'b1), .left_fail(1'b0), .right_fail(1'b0),
        .left_phase_error(1'b0), .right_phase_error(1'b0),
        .tb_loaded(1'b0), .tb_offset(64'd0), .sync_last(32'd0), .local_count(local_count),
        .link_enable(), .link_relink(), .link_eth_port(),
        .link_aligned(12'd0), .link_tap(84'd0), .link_phase(60'd0), .link_delay(384'd0),
        .link_delay_valid(12'd0),
        .out_enable(out_enable), .out_mode(out_mode), .out_source(out_source), .out_latency(out_latency),
        .out_fill(144'd0), .out_queue_fill(132'd0),
        .eth_enable(), .eth_rx_reset(), .eth_flood(), .eth_rx_fill(24'd0), .eth_tx_fill(24'd0),
        .eth_rx_clock_ok(2'd0), .eth_delay_load(), .eth_delay_move(), .eth_delay_direction(),
        .eth_delay_limit(2'd0), .da_addr(), .da_mask(), .da_valid(),
        .pt_wr(pt_wr), .pt_rd(), .pt_bank(), .pt_addr(), .pt_wdata(),
        .pt_rvalid(12'd0), .pt_rdata(156'd0),
        .router_inj_arm(), .router_inj_done(12'd0), .out_inj_arm(), .out_inj_done(12'd0),
        .queue_inj_arm(), .queue_inj_done(12'd0), .reasm_inj_arm(), .reasm_inj_done(12'd0),
        .rxfifo_inj_arm(), .rxfifo_inj_done(2'd0), .txfifo_inj_arm(), .txfifo_inj_done(2'd0),
        .inj_bit(), .inj_double(), .inj_header(),
        .cnt_rd(), .cnt_index(), .cnt_rvalid(1'b0), .cnt_rdata(32'd0),
        .old_open(old_open), .on_bank(on_bank), .refuse_event(refuse_event),
        .alarm(5'd0), .irq()
    );

    always @(posedge core_clk)
        local_count <= core_rst ? 32'd0 : local_count + 32'd16;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer errors   = 0;
    integer refusals = 0;
    integer cycle    = 0;
    integer taken    = 0;

    always @(posedge core_clk) begin
        cycle = cycle + 1;
        if (!core_rst && refuse_event)
            refusals = refusals + 1;
        if (pt_wr[2])
            taken = taken + 1;
    end

    // Strobes of a write are counted two cycles after its answer
    task settle;
        repeat (2) @(posedge core_clk);
    endtask

    task fail;
        input [8*64-1:0] what;
        input [31:0]     seen;
        input [31:0]     wanted;
        begin
            errors = errors + 1;
            $display("FAIL cycle %0d: %0s, %h, expected %h", cycle, what, seen, wanted);
        end
    endtask

    task check;
        input [8*64-1:0] what;
        input [31:0]     seen;
        input [31:0]     wanted;
        begin
            if (seen !== wanted)
                fail(what, seen, wanted);
        end
    endtask

    // A request is driven for one cycle after a falling edge, so the
    // register file takes it at the next rising edge
    task access;
        input         write;
        input  [15:0] address;
        input  [31:0] data;
        output [31:0] answer;
        begin
            @(negedge core_clk);
            bus_req   = 1'b1;
            bus_write = write;
            bus_addr  = address;
            bus_wdata = data;
            @(negedge core_clk);
            bus_req = 1'b0;
            while (!bus_ack)
                @(negedge core_clk);
            answer = bus_rdata;
        end
    endtask

    reg [31:0] answer;

    task write;
        input [15:0] address;
        input [31:0] data;
        begin
            access(1'b1, address, data, answer);
        end
    endtask

    task expect_read;
        input [8*64-1:0] what;
        input [15:0]     address;
        input [31:0]     mask;
        input [31:0]     wanted;
        begin
            access(1'b0, address, 32'd0, answer);
            check(what, answer & mask, wanted);
        end
    endtask

    // STATUS fields of the swap: [4] active_bank, [5] swap_pending,
    // [10] swap_armed, [11] bank_protect
    localparam [31:0] SWAP_BITS = 32'h0000_0C30;

    function [31:0] swap_status;
        input bank, pending, armed, protect;
        begin
            swap_status = {20'd0, protect, armed, 4'd0, pending, bank, 4'd0};
        end
    endfunction

    // The outputs follow the bank after a marker delay, while old frames
    // are open on the routers for a given time
    integer marker_wait = 14;
    integer old_time    = 0;
    integer swap_cycle  = -1;
    reg     bank_seen   = 1'b0;
    reg [31:0] swap_count;

    always @(posedge core_clk) begin
        if (active_bank !== bank_seen) begin
            swap_cycle = cycle;
            swap_count = local_count;
            bank_seen  = active_bank;
        end
        old_open <= (swap_cycle >= 0 && cycle - swap_cycle < old_time) ? 12'h010 : 12'd0;
        if (swap_cycle >= 0 && cycle - swap_cycle >= marker_wait)
            on_bank <= {12{active_bank}};
    end

    integer start, count_before, pending_end;
    reg [31:0] when;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        repeat (10) @(posedge core_clk);
        core_rst = 1'b0;
        repeat (5) @(posedge core_clk);

        expect_read("VERSION", 16'h0001, 32'hFFFF_FFFF, 32'h0001_0001);
        expect_read("STATUS after reset", 16'h0003, SWAP_BITS, swap_status(0, 0, 0, 0));

        // Before the first swap both banks take writes
        write(16'h0200 + 16*3, 32'h0000_0501);
        write(16'h0208 + 16*3, 32'h0000_0703);
        write(16'h0209 + 16*3, 32'd5000);
        write(16'h1000 + 16'h200 * 2 + 16'h105, 32'h1001);
        settle;
        check("shadow path write before the first swap", taken, 1);
        check("bank 0 source", out_source[8*3 +: 4], 4'd5);
        check("bank 1 source", out_source[8*3 + 4 +: 4], 4'd7);
        check("bank 1 enable and mode", {out_mode[7], out_enable[7]}, 2'b11);
        check("bank 1 latency", out_latency[64*3 + 32 +: 32], 32'd5000);
        check("bank 0 latency", out_latency[64*3 +: 32], 32'd2000);
        expect_read("OUT_CTRL 3, 1", 16'h0208 + 16*3, 32'hFFFF_FFFF, 32'h0000_0703);
        expect_read("OUT_LATENCY 3, 1", 16'h0209 + 16*3, 32'hFFFF_FFFF, 32'd5000);
        expect_read("OUT_STATUS in bank 1 place", 16'h020A + 16*3, 32'hFFFF_FFFF, 32'd0);
        check("refusals before the first swap", refusals, 0);

        // ---- Swap at once ---------------------------------------------------

        old_time = 40;
        write(16'h0002, 32'h0000_0002);
        check("active bank after bank_swap", active_bank, 1'b1);
        settle;
        expect_read("SWAP_LAST at the swap cycle", 16'h0011, 32'hFFFF_FFFF, swap_count);
        expect_read("STATUS while pending", 16'h0003, SWAP_BITS, swap_status(1, 1, 0, 1));

        // Refused while pending: either bank, a second swap and SWAP_TIME
        count_before = refusals;
        write(16'h0200 + 16*3, 32'h0000_0001);
        write(16'h0209 + 16*3, 32'd9000);
        write(16'h1000 + 16'h200 * 2 + 16'h105, 32'h1002);
        write(16'h0002, 32'h0000_0002);
        write(16'h0010, 32'h1234_5678);
        settle;
        check("refusals while pending", refusals - count_before, 5);
        check("path writes while pending", taken, 1);
        check("bank 0 kept", out_source[8*3 +: 4], 4'd5);
        check("bank 1 kept", out_latency[64*3 + 32 +: 32], 32'd5000);
        check("active bank kept", active_bank, 1'b1);
        expect_read("SWAP_TIME kept", 16'h0010, 32'hFFFF_FFFF, 32'd0);

        // Completion waits for the old frames and the outputs
        while (swap_cycle + old_time > cycle)
            @(posedge core_clk);
        start = cycle;
        while (regs.swap_pending)
            @(posedge core_clk);
        pending_end = cycle;
        check("pending ends after the old frames", pending_end - swap_cycle >= old_time + 4, 1'b1);
        check("pending ends within six cycles of the last old frame", pending_end - start <= 6, 1'b1);
        expect_read("STATUS after completion", 16'h0003, SWAP_BITS, swap_status(1, 0, 0, 1));

        // Protected: the active bank refuses, the shadow takes
        count_before = refusals;
        write(16'h0208 + 16*3, 32'h0000_0001);
        write(16'h1000 + 16'h200 * 2 + 16'h105, 32'h1003);
        settle;
        check("path write to the active bank", taken, 1);
        check("refused active bank writes", refusals - count_before, 2);
        write(16'h0200 + 16*3, 32'h0000_0901);
        check("shadow write taken", out_source[8*3 +: 4], 4'd9);
        fork
            write(16'h1000 + 16'h200 * 2 + 16'h005, 32'h1004);
            begin
                @(posedge pt_wr[2]);
                check("shadow path write taken", regs.pt_bank, 1'b0);
            end
        join

        // ---- Timed swap ----------------------------------------------------

        old_time = 0;
        when = local_count + 32'd2000;
        write(16'h0010, when);
        expect_read("SWAP_TIME", 16'h0010, 32'hFFFF_FFFF, when);
        write(16'h0002, 32'h0000_0004);
        expect_read("STATUS while armed", 16'h0003, SWAP_BITS, swap_status(1, 0, 1, 1));
        count_before = refusals;
        write(16'h0010, when + 32'd160);
        write(16'h0208 + 16*3, 32'h0000_0001);
        write(16'h0002, 32'h0000_0002);
        settle;
        check("refusals while armed", refusals - count_before, 3);
        check("no swap before T", active_bank, 1'b1);
        while (active_bank)
            @(posedge core_clk);
        expect_read("SWAP_LAST of the timed swap", 16'h0011, 32'hFFFF_FFF0, when + 32'd16);
        while (regs.swap_pending)
            @(posedge core_clk);

        // ---- Cancel ---------------------------------------------------------

        when = local_count + 32'd1600;
        write(16'h0010, when);
        write(16'h0002, 32'h0000_0004);
        write(16'h0002, 32'h0000_0008);
        expect_read("STATUS after cancel", 16'h0003, SWAP_BITS, swap_status(0, 0, 0, 1));
        repeat (150) @(posedge core_clk);
        check("no swap after cancel", active_bank, 1'b0);

        // A cancel that reaches the register file in the cycle the count
        // passes T is taken, because the swap cycle would be the next one
        when = local_count + 32'd960;
        write(16'h0010, when);
        write(16'h0002, 32'h0000_0004);
        while (local_count != when)
            @(negedge core_clk);
        bus_req = 1'b1; bus_write = 1'b1; bus_addr = 16'h0002; bus_wdata = 32'h0000_0008;
        @(negedge core_clk);
        bus_req = 1'b0;
        repeat (4) @(posedge core_clk);
        check("cancel at T", active_bank, 1'b0);
        check("cancel at T disarms", regs.swap_armed, 1'b0);

        // A cancel one cycle later finds the swap taken
        when = local_count + 32'd960;
        write(16'h0010, when);
        write(16'h0002, 32'h0000_0004);
        while (local_count != when + 32'd16)
            @(negedge core_clk);
        bus_req = 1'b1; bus_write = 1'b1; bus_addr = 16'h0002; bus_wdata = 32'h0000_0008;
        @(negedge core_clk);
        bus_req = 1'b0;
        repeat (4) @(posedge core_clk);
        check("cancel after T", active_bank, 1'b1);
        check("pending after a late cancel", regs.swap_pending, 1'b1);
        while (regs.swap_pending)
            @(posedge core_clk);

        // A T that has passed is taken in the cycle of the arming write
        write(16'h0010, local_count - 32'd5000);
        write(16'h0002, 32'h0000_0004);
        check("past T taken at once", active_bank, 1'b0);
        while (regs.swap_pending)
            @(posedge core_clk);

        // ---- Core reset ----------------------------------------------------

        write(16'h0010, local_count + 32'd100000);
        write(16'h0002, 32'h0000_0004);
        @(negedge core_clk);
        core_rst = 1'b1;
        repeat (5) @(posedge core_clk);
        core_rst = 1'b0;
        repeat (3) @(posedge core_clk);
        expect_read("STATUS after core reset", 16'h0003, SWAP_BITS, swap_status(0, 0, 0, 0));
        check("bank 1 reset", {out_source[8*3 + 4 +: 4], out_latency[64*3 + 32 +: 32]}, {4'd0, 32'd2000});
        expect_read("SWAP_TIME after core reset", 16'h0010, 32'hFFFF_FFFF, 32'd0);

        if (errors == 0)
            $display("PASS tb_swap");
        else
            $display("FAIL tb_swap, %0d errors", errors);
        $finish;
    end

    initial begin
        #(CORE_PERIOD * 200000);
        $display("FAIL tb_swap, time-out");
        $finish;
    end

endmodule
