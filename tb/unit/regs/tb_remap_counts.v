// ----------------------------------------------------------------------------
// tb_remap_counts.v  Remap counters and global counter 3 against exact counts
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_remap_counts;

    localparam CYCLES = 200000;
    localparam SPACING = 13;        // least cycles between two strobes of one kind

    reg core_clk = 1'b0;
    reg core_rst = 1'b1;

    always #8000 core_clk = ~core_clk;

    reg  [15:0]     global_events = 16'd0;
    reg  [12*3-1:0] remap_events  = 36'd0;
    reg             cnt_rd        = 1'b0;
    reg  [9:0]      cnt_index     = 10'd0;
    wire            cnt_rvalid;
    wire [31:0]     cnt_rdata;
    wire [4:0]      alarm;

    stats dut (
        .core_clk(core_clk), .core_rst(core_rst),
        .link_events(192'd0), .out_events(192'd0), .global_events(global_events),
        .lctl_events(192'd0), .port_events(64'd0), .remap_events(remap_events),
        .add_valid(4'd0), .add_value(44'd0),
        .cnt_rd(cnt_rd), .cnt_index(cnt_index), .cnt_rvalid(cnt_rvalid), .cnt_rdata(cnt_rdata),
        .alarm(alarm)
    );

    integer errors = 0;
    integer expected [0:12];
    integer last_strobe [0:35];
    integer cycle, output_index, kind, strobe, drops_seen, drops_wanted;

    task fail;
        input [8*64-1:0] what;
        input integer    seen;
        input integer    wanted;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL cycle %0d: %0s, %0d, expected %0d", cycle, what, seen, wanted);
        end
    endtask

    // Each kind of each output strobes at random, no closer than a frame
    // start allows, and all three kinds of one output often come together
    initial begin
        for (strobe = 0; strobe < 36; strobe = strobe + 1)
            last_strobe[strobe] = -100;
        for (output_index = 0; output_index < 13; output_index = output_index + 1)
            expected[output_index] = 0;
        drops_wanted = 0;
        drops_seen   = 0;

        repeat (20) @(posedge core_clk);
        core_rst = 1'b0;

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge core_clk);
            remap_events  = 36'd0;
            global_events = 16'd0;
            for (output_index = 0; output_index < 12; output_index = output_index + 1)
                if ({$random} % 4 == 0)
                    for (kind = 0; kind < 3; kind = kind + 1) begin
                        strobe = 3*output_index + kind;
                        if (cycle - last_strobe[strobe] >= SPACING && {$random} % 2 == 0) begin
                            remap_events[strobe] = 1'b1;
                            last_strobe[strobe]  = cycle;
                            expected[output_index] = expected[output_index] + 1;
                        end
                    end
            if (|{remap_events[33], remap_events[30], remap_events[27], remap_events[24],
                  remap_events[21], remap_events[18], remap_events[15], remap_events[12],
                  remap_events[9], remap_events[6], remap_events[3], remap_events[0],
                  remap_events[34], remap_events[31], remap_events[28], remap_events[25],
                  remap_events[22], remap_events[19], remap_events[16], remap_events[13],
                  remap_events[10], remap_events[7], remap_events[4], remap_events[1]})
                drops_wanted = drops_wanted + 1;
            if ({$random} % 3 == 0) begin
                global_events[3] = 1'b1;
                expected[12] = expected[12] + 1;
            end
        end

        @(negedge core_clk);
        remap_events  = 36'd0;
        global_events = 16'd0;
        repeat (1200) @(posedge core_clk);

        for (output_index = 0; output_index < 13; output_index = output_index + 1) begin
            @(negedge core_clk);
            cnt_rd    = 1'b1;
            cnt_index = output_index < 12 ? 10'd672 + output_index : 10'd387;
            @(negedge core_clk);
            cnt_rd = 1'b0;
            while (!cnt_rvalid)
                @(negedge core_clk);
            if (cnt_rdata != expected[output_index])
                fail(output_index < 12 ? "remap counter" : "global counter 3", cnt_rdata, expected[output_index]);
        end

        if (dut.events_lost != 0)
            fail("events lost in the block", dut.events_lost, 0);
        if (drops_seen != drops_wanted)
            fail("drop alarms", drops_seen, drops_wanted);

        $display("remap counts %0d %0d %0d ... %0d, global counter 3 %0d, drop alarm cycles %0d",
                 expected[0], expected[1], expected[2], expected[11], expected[12], drops_seen);
        if (errors == 0)
            $display("PASS tb_remap_counts");
        else
            $display("FAIL tb_remap_counts, %0d errors", errors);
        $finish;
    end

    // The drop alarm follows a lost start by one cycle
    always @(posedge core_clk)
        if (!core_rst && alarm[0])
            drops_seen = drops_seen + 1;

endmodule
