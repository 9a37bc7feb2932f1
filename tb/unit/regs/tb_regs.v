// ----------------------------------------------------------------------------
// tb_regs.v  Register port unit testbench with SPI host model
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_regs;

    localparam REG_PERIOD  = 20000;
    localparam CORE_PERIOD = 16000;
    localparam SCK_CYCLES  = 5;         // half period of SCK in reg_clk cycles, 5 MHz
    localparam MISO_MAX_PS = 60000;     // falling SCK edge to MISO, design limit
    localparam COUNTERS    = 1024;
    localparam ROUND       = 552;       // core_clk cycles between flushes of one counter
    localparam CLEAR_END   = 540;       // core_clk cycles from reset to the RAM cleared
    localparam SUM_LIMIT   = 1023;      // largest pending count a flush can carry
    localparam READ_LIMIT  = 31;        // register file waits this long for a counter

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    reg reg_clk  = 1'b0;
    reg core_clk = 1'b0;
    reg reg_rst  = 1'b1;
    reg core_rst = 1'b1;

    always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

    initial begin
        #3700;
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    integer errors = 0;
    integer offset_step, offset_wait;
    reg [31:0] offset_low, offset_high;

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            $display("FAIL %0t ps: %0s", $time, what);
        end
    endtask

    task check;
        input [8*64-1:0] what;
        input [31:0]     got;
        input [31:0]     expected;
        begin
            if (got !== expected) begin
                errors = errors + 1;
                $display("FAIL %0t ps: %0s got %h expected %h", $time, what, got, expected);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg         spi_sck  = 1'b0;
    reg         spi_cs_n = 1'b1;
    reg         spi_mosi = 1'b0;
    wire        spi_miso, spi_miso_oe;

    reg         bus_direct   = 1'b0;
    reg         direct_req   = 1'b0;
    reg         direct_write = 1'b0;
    reg  [15:0] direct_addr  = 16'd0;
    reg  [31:0] direct_wdata = 32'd0;

    wire        tb_arm, bank_swap, active_bank, side_reset_left, side_reset_right, mac_reset;
    wire [63:0] tb_prog;
    wire [31:0] sync_period;
    wire [1:0]  phase_offset_left, phase_offset_right;
    reg  [7:0]  phase_status_left = 8'hC5, phase_status_right = 8'h3A;
    reg         pll_lock = 1'b1, left_ready = 1'b0, right_ready = 1'b1, tb_loaded = 1'b1;
    reg         left_fail = 1'b0, right_fail = 1'b1, left_phase_error = 1'b1, right_phase_error = 1'b0;
    reg  [63:0] tb_offset   = 64'h0123_4567_89AB_CDEF;
    reg  [31:0] sync_last   = 32'h5A5A_0001;
    reg  [31:0] local_count = 32'd0;

    wire [11:0]      link_enable, link_relink, link_eth_port;
    reg  [11:0]      link_aligned;
    reg  [12*7-1:0]  link_tap;
    reg  [12*5-1:0]  link_phase;
    reg  [12*32-1:0] link_delay;
    reg  [11:0]      link_delay_valid;

    wire [12*2-1:0]  out_enable, out_mode;
    wire [12*8-1:0]  out_source;
    wire [12*64-1:0] out_latency;
    reg  [12*12-1:0] out_fill;
    reg  [12*11-1:0] out_queue_fill;

    wire [1:0]       eth_enable, eth_rx_reset;
    wire [2*12-1:0]  eth_flood;
    reg  [2*12-1:0]  eth_rx_fill  = {12'd321, 12'd123};
    reg  [2*12-1:0]  eth_tx_fill  = {12'd4001, 12'd77};
    reg  [1:0]       eth_rx_clock_ok = 2'b10;
    wire [1:0]       eth_delay_load, eth_delay_move, eth_delay_direction;
    wire [1:0]       eth_delay_limit;
    wire [16*48-1:0] da_addr;
    wire [16*12-1:0] da_mask;
    wire [15:0]      da_valid;

    wire [11:0]      pt_wr, pt_rd;
    wire             pt_bank;
    wire [7:0]       pt_addr;
    wire [12:0]      pt_wdata;
    reg  [11:0]      pt_rvalid = 12'd0;
    reg  [12*13-1:0] pt_rdata  = 0;

    wire [11:0]      router_inj_arm, out_inj_arm, queue_inj_arm, reasm_inj_arm;
    wire [1:0]       rxfifo_inj_arm, txfifo_inj_arm;
    reg  [11:0]      router_inj_done = 12'd0, out_inj_done = 12'd0;
    reg  [11:0]      queue_inj_done = 12'd0, reasm_inj_done = 12'd0;
    reg  [1:0]       rxfifo_inj_done = 2'd0, txfifo_inj_done = 2'd0;
    wire [6:0]       inj_bit;
    wire             inj_double, inj_header;

    reg  [12*16-1:0] link_events   = 0;
    reg  [12*16-1:0] out_events    = 0;
    reg  [15:0]      global_events = 0;
    reg  [12*16-1:0] lctl_events   = 0;
    reg  [2*32-1:0]  port_events   = 0;
    reg  [3:0]       add_valid     = 0;
    reg  [4*11-1:0]  add_value     = 0;

    wire             irq, bus_ack;
    wire [31:0]      bus_rdata;

    ooc_regs #(.DIRECT_BUS(1)) dut (
        .reg_clk(reg_clk), .reg_rst(reg_rst), .core_clk(core_clk), .core_rst(core_rst),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
        .spi_miso(spi_miso), .spi_miso_oe(spi_miso_oe),
        .bus_direct(bus_direct), .direct_req(direct_req), .direct_write(direct_write),
        .direct_addr(direct_addr), .direct_wdata(direct_wdata),
        .tb_arm(tb_arm), .bank_swap(bank_swap), .active_bank(active_bank),
        .side_reset_left(side_reset_left), .side_reset_right(side_reset_right),
        .mac_reset(mac_reset), .tb_prog(tb_prog), .sync_period(sync_period),
        .phase_offset_left(phase_offset_left), .phase_offset_right(phase_offset_right),
        .phase_status_left(phase_status_left), .phase_status_right(phase_status_right),
        .pll_lock(pll_lock), .left_ready(left_ready), .right_ready(right_ready),
        .left_fail(left_fail), .right_fail(right_fail),
        .left_phase_error(left_phase_error), .right_phase_error(right_phase_error),
        .tb_loaded(tb_loaded), .tb_offset(tb_offset), .sync_last(sync_last),
        .local_count(local_count),
        .link_enable(link_enable), .link_relink(link_relink), .link_eth_port(link_eth_port),
        .link_aligned(link_aligned), .link_tap(link_tap), .link_phase(link_phase),
        .link_delay(link_delay), .link_delay_valid(link_delay_valid),
        .out_enable(out_enable), .out_mode(out_mode), .out_source(out_source),
        .out_latency(out_latency), .out_fill(out_fill), .out_queue_fill(out_queue_fill),
        .eth_enable(eth_enable), .eth_rx_reset(eth_rx_reset), .eth_flood(eth_flood),
        .eth_rx_fill(eth_rx_fill), .eth_tx_fill(eth_tx_fill), .eth_rx_clock_ok(eth_rx_clock_ok),
        .eth_delay_load(eth_delay_load), .eth_delay_move(eth_delay_move),
        .eth_delay_direction(eth_delay_direction), .eth_delay_limit(eth_delay_limit),
        .da_addr(da_addr), .da_mask(da_mask), .da_valid(da_valid),
        .pt_wr(pt_wr), .pt_rd(pt_rd), .pt_bank(pt_bank), .pt_addr(pt_addr),
        .pt_wdata(pt_wdata), .pt_rvalid(pt_rvalid), .pt_rdata(pt_rdata),
        .router_inj_arm(router_inj_arm), .router_inj_done(router_inj_done),
        .out_inj_arm(out_inj_arm), .out_inj_done(out_inj_done),
        .queue_inj_arm(queue_inj_arm), .queue_inj_done(queue_inj_done),
        .reasm_inj_arm(reasm_inj_arm), .reasm_inj_done(reasm_inj_done),
        .rxfifo_inj_arm(rxfifo_inj_arm), .rxfifo_inj_done(rxfifo_inj_done),
        .txfifo_inj_arm(txfifo_inj_arm), .txfifo_inj_done(txfifo_inj_done),
        .inj_bit(inj_bit), .inj_double(inj_double), .inj_header(inj_header),
        .link_events(link_events), .out_events(out_events), .global_events(global_events),
        .lctl_events(lctl_events), .port_events(port_events), .remap_events(36'd0),
        .old_open(12'd0), .on_bank({12{active_bank}}),
        .add_valid(add_valid), .add_value(add_value),
        .irq(irq), .bus_ack(bus_ack), .bus_rdata(bus_rdata)
    );

    always @(posedge core_clk)
        local_count <= core_rst ? 32'd0 : local_count + 32'd16;

    // ------------------------------------------------------------------------
    // Stub routers
    // ------------------------------------------------------------------------

    // Each stub answers a read after 2 to 5 cycles, different per router.
    reg [12:0] path_table [0:12*512-1];
    integer    path_index;

    initial
        for (path_index = 0; path_index < 12*512; path_index = path_index + 1)
            path_table[path_index] = 13'd0;

    genvar g;

    generate
        for (g = 0; g < 12; g = g + 1) begin : stub_router
            reg [5:0]  read_pipe = 6'd0;
            reg [12:0] read_data;

            always @(posedge core_clk) begin
                if (pt_wr[g])
                    path_table[512*g + {pt_bank, pt_addr}] <= pt_wdata;
                read_pipe <= {read_pipe[4:0], pt_rd[g]};
                if (pt_rd[g])
                    read_data <= path_table[512*g + {pt_bank, pt_addr}];
                pt_rvalid[g] <= read_pipe[g % 4];
                pt_rdata[13*g +: 13] <= read_pipe[g % 4] ? read_data : 13'h1FFF;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stub injection targets
    // ------------------------------------------------------------------------

    // Every target reports done nine cycles after its arm rises
    reg inject_manual = 1'b0;

    wire [51:0] inject_arms = {txfifo_inj_arm, rxfifo_inj_arm, reasm_inj_arm, queue_inj_arm,
                               router_inj_arm, out_inj_arm};
    reg  [51:0] inject_arm_seen = 52'd0;
    wire [51:0] inject_done;

    always @(posedge core_clk) begin
        if (!core_rst)
            inject_arm_seen <= inject_arm_seen | inject_arms;
        if (!inject_manual)
            {txfifo_inj_done, rxfifo_inj_done, reasm_inj_done, queue_inj_done,
             router_inj_done, out_inj_done} <= inject_done;
    end

    generate
        for (g = 0; g < 52; g = g + 1) begin : stub_inject
            reg [3:0] wait_cycles = 4'd0;

            always @(posedge core_clk)
                wait_cycles <= inject_arms[g] ? wait_cycles + 4'd1 : 4'd0;

            assign inject_done[g] = (wait_cycles == 4'd9);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pulse monitors
    // ------------------------------------------------------------------------

    integer arm_pulses = 0, swap_pulses = 0, left_pulses = 0, right_pulses = 0, mac_pulses = 0;
    integer relink_pulses [0:11];
    integer rx_reset_pulses [0:1];
    integer wide_pulse = 0;
    reg [11:0] relink_last = 12'd0;
    reg [6:0]  control_last = 7'd0;
    integer    m;

    initial begin
        for (m = 0; m < 12; m = m + 1)
            relink_pulses[m] = 0;
        rx_reset_pulses[0] = 0;
        rx_reset_pulses[1] = 0;
    end

    always @(posedge core_clk) if (!core_rst) begin
        arm_pulses   = arm_pulses + tb_arm;
        swap_pulses  = swap_pulses + bank_swap;
        left_pulses  = left_pulses + side_reset_left;
        right_pulses = right_pulses + side_reset_right;
        mac_pulses   = mac_pulses + mac_reset;
        for (m = 0; m < 12; m = m + 1) begin
            relink_pulses[m] = relink_pulses[m] + link_relink[m];
            if (link_relink[m] && relink_last[m])
                wide_pulse = wide_pulse + 1;
        end
        for (m = 0; m < 2; m = m + 1)
            rx_reset_pulses[m] = rx_reset_pulses[m] + eth_rx_reset[m];
        if (|({tb_arm, bank_swap, side_reset_left, side_reset_right, mac_reset, eth_rx_reset} &
              control_last))
            wide_pulse = wide_pulse + 1;
        relink_last  <= link_relink;
        control_last <= {tb_arm, bank_swap, side_reset_left, side_reset_right, mac_reset, eth_rx_reset};
    end

    // ------------------------------------------------------------------------
    // Receive delay stubs
    // ------------------------------------------------------------------------

    // Each port's DELAYF as a tap count, with its limit flag taken back
    // through two flops. Port 0 loads tap 2 and port 1 tap 125, so both
    // limits are reached in a few steps.
    localparam [13:0] DELAY_LOAD_TAPS = {7'd125, 7'd2};

    reg [13:0] delay_tap;
    reg [1:0]  limit_meta, limit_sync;
    integer    delay_loads [0:1];
    integer    delay_moves [0:1];
    reg [1:0]  delay_last = 2'd0;
    integer    delay_wide = 0;

    initial begin
        delay_tap = 14'h3FFF;
        delay_loads[0] = 0;
        delay_loads[1] = 0;
        delay_moves[0] = 0;
        delay_moves[1] = 0;
    end

    wire [1:0] delay_at_end;

    genvar port;
    generate
        for (port = 0; port < 2; port = port + 1) begin : delay_stub
            assign delay_at_end[port] = eth_delay_direction[port] ? delay_tap[7*port +: 7] == 7'd0
                                                                  : delay_tap[7*port +: 7] == 7'd127;

            always @(posedge core_clk) begin
                if (eth_delay_load[port]) begin
                    delay_tap[7*port +: 7] <= DELAY_LOAD_TAPS[7*port +: 7];
                    delay_loads[port] = delay_loads[port] + 1;
                end else if (eth_delay_move[port]) begin
                    delay_moves[port] = delay_moves[port] + 1;
                    if (!delay_at_end[port])
                        delay_tap[7*port +: 7] <= eth_delay_direction[port] ? delay_tap[7*port +: 7] - 7'd1
                                                                            : delay_tap[7*port +: 7] + 7'd1;
                end
            end
        end
    endgenerate

    always @(posedge core_clk) begin
        limit_meta <= delay_at_end;
        limit_sync <= limit_meta;
        if (|((eth_delay_load | eth_delay_move) & delay_last))
            delay_wide = delay_wide + 1;
        delay_last <= eth_delay_load | eth_delay_move;
    end

    assign eth_delay_limit = limit_sync;

    integer oe_cycles = 0;
    integer host_requests = 0;

    always @(posedge reg_clk)
        if (dut.host_req === 1'b1)
            host_requests = host_requests + 1;

    always @(posedge reg_clk)
        if (spi_miso_oe === 1'b1)
            oe_cycles = oe_cycles + 1;

    // MISO is released whenever CS_N is high or the port is in reset
    always @(posedge reg_clk)
        if (spi_miso_oe && (spi_cs_n || reg_rst))
            fail("MISO driven with CS_N high or in reset");

    // ------------------------------------------------------------------------
    // Counter model
    // ------------------------------------------------------------------------

    // Counter of each strobe bit, in the order link, output, global, link
    // control, port, or -1 for a spare bit
    function integer counter_of;
        input integer source;
        integer k;
        begin
            counter_of = -1;
            if (source < 192) begin
                k = source % 16;
                if (k == 0 || (k >= 2 && k <= 13))
                    counter_of = source;
            end else if (source < 384) begin
                if (source % 16 != 1)
                    counter_of = source;
            end else if (source < 400) begin
                k = source - 384;
                if (k <= 3 || k == 9)
                    counter_of = source;
            end else if (source < 592) begin
                if ((source - 400) % 16 < 10)
                    counter_of = source;
            end else begin
                k = (source - 592) % 32;
                if (k == 0 || (k >= 4 && k <= 14) || k == 16 || (k >= 20 && k <= 23))
                    counter_of = source + 16;
            end
        end
    endfunction

    function wide_low;
        input integer n;
        integer k;
        begin
            k = (n - 608) % 32;
            wide_low = (n < 384 && n % 16 == 0) ||
                       (n >= 608 && n < 672 && (k == 0 || k == 2 || k == 16 || k == 18));
        end
    endfunction

    function wide_high;
        input integer n;
        begin
            wide_high = (n % 2 == 1) && wide_low(n - 1);
        end
    endfunction

    // Byte counter fed by add_valid bit b
    function integer byte_counter;
        input integer b;
        begin
            byte_counter = 610 + 32*(b % 2) + 16*(b / 2);
        end
    endfunction

    // Counter RAM word of a counter, {group, position}
    function integer ram_word;
        input integer n;
        integer k, unit, word;
        begin
            ram_word = -1;
            if (n < 192) begin
                k = n % 16;
                if (k < 14)
                    ram_word = 16*(n / 16) + k / 2;
            end else if (n < 384) begin
                unit = (n - 192) / 16;
                word = 24*(unit / 3) + 8*(unit % 3) + ((n - 192) % 16) / 2;
                ram_word = 16*(12 + word / 12) + word % 12;
            end else if (n < 400) begin
                word = (n - 384) / 2;
                if (word < 2)
                    ram_word = 16*22 + word;
                else if (word == 4)
                    ram_word = 16*22 + 2;
            end else if (n < 592) begin
                k = (n - 400) % 16;
                if (k < 10)
                    ram_word = 16*((n - 400) / 16) + 7 + k / 2;
            end else if (n >= 608 && n < 672) begin
                k = (n - 608) % 32;
                if (k < 24)
                    ram_word = 16*(20 + (n - 608) / 32) + k / 2;
            end
        end
    endfunction

    reg [63:0]  model [0:COUNTERS-1];   // wide counters in full at their low index
    integer     source_counter [0:655];
    reg [655:0] counted_bits;
    integer     n, b;

    initial
        for (b = 0; b < 656; b = b + 1) begin
            source_counter[b] = counter_of(b);
            counted_bits[b]   = (counter_of(b) >= 0);
        end

    // Events, each bit at most once every 2 cycles and code errors at most 4
    // in every 5, except in EV_EVERY, where every event bit fires in every
    // cycle. Byte adds come at most once every 2 cycles, except in
    // EV_BYTES_OVER, which adds 2047 in every cycle and must lose bytes.
    localparam EV_QUIET      = 0;
    localparam EV_SPARSE     = 1;
    localparam EV_BUSY       = 2;
    localparam EV_WORST      = 3;
    localparam EV_EVERY      = 4;
    localparam EV_BYTES_OVER = 5;

    localparam [655:0] ODD_BITS = {328{2'b10}};

    integer     event_mode  = EV_QUIET;
    integer     event_cycle = 0;
    reg [655:0] strobe_now  = 656'd0;
    reg [655:0] strobe_last = 656'd0;
    reg [655:0] code_mask   = 656'd0;
    reg [47:0]  code_history = 48'd0;
    reg [3:0]   add_last    = 4'd0;
    reg [655:0] random_bits;
    integer     r;

    initial
        for (r = 0; r < 12; r = r + 1)
            code_mask[16*r + 4] = 1'b1;

    function [655:0] random_vector;
        input integer density;      // 1 every cycle, 2 one in two, 16 one in sixteen
        integer w;
        reg [31:0] chunk;
        begin
            for (w = 0; w < 21; w = w + 1) begin
                chunk = $random;
                if (density == 16)
                    chunk = chunk & $random & $random & $random;
                else if (density == 1)
                    chunk = 32'hFFFF_FFFF;
                if (w < 20)
                    random_vector[32*w +: 32] = chunk;
                else
                    random_vector[640 +: 16] = chunk[15:0];
            end
        end
    endfunction

    // Events change just after the core_clk edge
    always @(posedge core_clk) begin
        #1;
        event_cycle = event_cycle + 1;
        if (!inject_manual) begin
            case (event_mode)
                EV_SPARSE: strobe_now = random_vector(16) & ~strobe_last;
                EV_BUSY:   strobe_now = random_vector(2) & ~strobe_last;
                EV_WORST:  strobe_now = event_cycle % 2 ? ODD_BITS : ~ODD_BITS;
                EV_EVERY, EV_BYTES_OVER:
                           strobe_now = ~656'd0;
                default:   strobe_now = 656'd0;
            endcase
            for (r = 0; r < 12; r = r + 1)
                if (event_mode == EV_WORST)
                    strobe_now[16*r + 4] = (event_cycle % 5 != 0);
                else if (event_mode == EV_SPARSE || event_mode == EV_BUSY)
                    strobe_now[16*r + 4] = $random & (code_history[4*r +: 4] != 4'hF);
            {port_events, lctl_events, global_events, out_events, link_events} = strobe_now;

            for (r = 0; r < 4; r = r + 1) begin
                case (event_mode)
                    EV_SPARSE: add_valid[r] = !add_last[r] && ($random % 8 == 0);
                    EV_BUSY:   add_valid[r] = !add_last[r] && $random;
                    EV_WORST, EV_EVERY:
                               add_valid[r] = (event_cycle + r) % 2 == 0;
                    EV_BYTES_OVER:
                               add_valid[r] = 1'b1;
                    default:   add_valid[r] = 1'b0;
                endcase
                add_value[11*r +: 11] = (event_mode >= EV_WORST) ? 11'd2047 : $random;
            end
        end
    end

    // The generator keeps to the rates of its mode
    always @(posedge core_clk)
        if (!inject_manual) begin
            if (event_mode != EV_EVERY && event_mode != EV_BYTES_OVER) begin
                if (|({port_events, lctl_events, global_events, out_events, link_events} &
                      strobe_last & ~code_mask))
                    fail("strobe faster than once every 2 cycles");
                for (r = 0; r < 12; r = r + 1)
                    if (link_events[16*r + 4] && code_history[4*r +: 4] == 4'hF)
                        fail("code errors more than 4 in 5 cycles");
            end
            if (event_mode != EV_BYTES_OVER && |(add_valid & add_last))
                fail("byte add faster than once every 2 cycles");
        end

    always @(posedge core_clk) begin
        strobe_last <= {port_events, lctl_events, global_events, out_events, link_events};
        add_last    <= add_valid;
        for (r = 0; r < 12; r = r + 1)
            code_history[4*r +: 4] <= {code_history[4*r +: 3], link_events[16*r + 4]};
    end

    // ------------------------------------------------------------------------
    // Counter reads
    // ------------------------------------------------------------------------

    // A read returns every event strobed before its cnt_rd cycle, and may
    // include events up to its answer.
    reg        read_open = 1'b0;
    integer    read_index, read_cycles;
    reg [63:0] read_from;
    reg [63:0] snapshot_value = 64'd0;  // value whose high word the snapshot holds
    reg [63:0] candidate, upto;
    reg [31:0] got;
    integer    counter_checks = 0, read_wait_max = 0;
    reg [655:0] strobes_seen;

    always @(posedge core_clk) begin
        if (core_rst) begin
            for (n = 0; n < COUNTERS; n = n + 1)
                model[n] = 64'd0;
            snapshot_value = 64'd0;
            read_open      = 1'b0;
        end else begin
            if (read_open) begin
                read_cycles = read_cycles + 1;
                if (read_cycles > READ_LIMIT) begin
                    errors = errors + 1;
                    $display("FAIL %0t ps: counter %0d not answered", $time, read_index);
                    read_open = 1'b0;
                end
            end

            if (read_open && dut.cnt_rvalid) begin
                read_open = 1'b0;
                counter_checks = counter_checks + 1;
                if (read_cycles > read_wait_max)
                    read_wait_max = read_cycles;
                got = dut.cnt_rdata;
                if (wide_high(read_index)) begin
                    if (got !== snapshot_value[63:32]) begin
                        errors = errors + 1;
                        $display("FAIL %0t ps: counter %0d got %h snapshot %h", $time, read_index,
                                 got, snapshot_value[63:32]);
                    end
                end else begin
                    upto = model[read_index];
                    candidate = {read_from[63:32], got};
                    if (candidate < read_from)
                        candidate = candidate + 64'h1_0000_0000;
                    if (candidate > upto) begin
                        errors = errors + 1;
                        $display("FAIL %0t ps: counter %0d got %h expected %h to %h", $time,
                                 read_index, got, read_from, upto);
                    end
                    if (wide_low(read_index))
                        snapshot_value = candidate;
                end
            end

            if (dut.cnt_rd) begin
                read_open   = 1'b1;
                read_index  = dut.cnt_index;
                read_cycles = 0;
                read_from   = wide_high(read_index) ? 64'd0 : model[read_index];
            end

            strobes_seen = {port_events, lctl_events, global_events, out_events, link_events} &
                           counted_bits;
            if (|strobes_seen)
                for (b = 0; b < 656; b = b + 1)
                    if (strobes_seen[b])
                        model[source_counter[b]] = model[source_counter[b]] + 64'd1;
            for (b = 0; b < 4; b = b + 1)
                if (add_valid[b])
                    model[byte_counter(b)] = model[byte_counter(b)] + add_value[11*b +: 11];
            if (dut.u_stats.parity_event)
                model[392] = model[392] + 64'd1;
        end
    end

    // Largest pending count carried by one flush, against SUM_LIMIT
    integer pending_max = 0;

    always @(posedge core_clk)
        if (!core_rst) begin
            if (dut.u_stats.even_gathered > pending_max)
                pending_max = dut.u_stats.even_gathered;
            if (dut.u_stats.odd_gathered > pending_max)
                pending_max = dut.u_stats.odd_gathered;
        end

    // ------------------------------------------------------------------------
    // SPI host model
    // ------------------------------------------------------------------------

    // SCK edges land just after a reg_clk edge by default, which is the
    // latest the port can see them.
    integer sck_phase = 1;
    reg     miso_check = 1'b1;
    time    fall_time = 0, change_time = 0;
    time    miso_delay_max = 0, miso_delay_min = 1000000;
    reg     measure = 1'b0;

    always @(spi_miso)
        change_time = $time;

    always @(spi_miso)
        if (measure && spi_miso_oe) begin
            if ($time - fall_time > miso_delay_max) miso_delay_max = $time - fall_time;
            if ($time - fall_time < miso_delay_min) miso_delay_min = $time - fall_time;
            if ($time - fall_time > MISO_MAX_PS)
                fail("MISO changed too late after the falling edge");
        end

    task sck_wait;
        input integer cycles;
        begin
            repeat (cycles) @(posedge reg_clk);
            #(sck_phase);
        end
    endtask

    // bits: number of SCK periods to run before CS_N rises
    task spi_transfer;
        input  [63:0] frame;
        input         read;
        input integer bits;
        output [31:0] data;
        integer b;
        begin
            data = 32'd0;
            sck_wait(1);
            spi_cs_n = 1'b0;
            spi_mosi = frame[63];
            sck_wait(SCK_CYCLES);
            for (b = 0; b < bits; b = b + 1) begin
                spi_sck = 1'b1;
                if (read && b >= 32) begin
                    if (!spi_miso_oe && miso_check)
                        fail("MISO not driven in the data phase");
                    if ($time - change_time < 100000 - MISO_MAX_PS)
                        fail("MISO setup time to the rising edge");
                    data = {data[30:0], spi_miso};
                end
                sck_wait(SCK_CYCLES);
                spi_sck   = 1'b0;
                fall_time = $time;
                measure   = read && b >= 31;
                if (b < 63)
                    spi_mosi = frame[62 - b];
                sck_wait(SCK_CYCLES);
            end
            measure  = 1'b0;
            spi_cs_n = 1'b1;
            sck_wait(2 * SCK_CYCLES);
        end
    endtask

    // SCK cycles on a transfer whose CS_N is already low
    task spi_clock_bits;
        input [63:0]  frame;
        input integer bits;
        integer b;
        begin
            spi_mosi = frame[63];
            sck_wait(SCK_CYCLES);
            for (b = 0; b < bits; b = b + 1) begin
                spi_sck = 1'b1;
                sck_wait(SCK_CYCLES);
                spi_sck = 1'b0;
                if (b < 63)
                    spi_mosi = frame[62 - b];
                sck_wait(SCK_CYCLES);
            end
        end
    endtask

    // reg_clk reset of ten cycles, with CS_N falling half a cycle after the
    // edge offset cycles from the last one in reset, then a whole write
    task write_across_reset;
        input integer offset;
        input [31:0]  value;
        reg   [31:0]  unused;
        begin
            @(posedge reg_clk);
            reg_rst <= 1'b1;
            fork
                begin
                    repeat (10) @(posedge reg_clk);
                    reg_rst <= 1'b0;
                end
                begin
                    repeat (9 + offset) @(posedge reg_clk);
                    spi_transfer({8'h02, 16'h0006, value, 8'h00}, 1'b0, 56, unused);
                end
            join
        end
    endtask

    // Four bits, a reg_clk reset while SCK waits, then a whole access on the
    // same CS_N. MISO cycles are counted from the end of the reset.
    task access_across_reset;
        input [63:0]  frame;
        input integer bits;
        begin
            fork
                begin
                    sck_wait(1);
                    spi_cs_n = 1'b0;
                    spi_clock_bits({8'hFF, 56'd0}, 4);
                    repeat (40) @(posedge reg_clk);
                    spi_clock_bits(frame, bits);
                    spi_cs_n = 1'b1;
                    sck_wait(2 * SCK_CYCLES);
                end
                begin
                    repeat (50) @(posedge reg_clk);
                    reg_rst <= 1'b1;
                    repeat (7) @(posedge reg_clk);
                    reg_rst <= 1'b0;
                    oe_cycles = 0;
                end
            join
        end
    endtask

    task spi_write;
        input [15:0] addr;
        input [31:0] data;
        reg   [31:0] unused;
        begin
            spi_transfer({8'h02, addr, data, 8'h00}, 1'b0, 56, unused);
        end
    endtask

    task spi_read;
        input  [15:0] addr;
        output [31:0] data;
        begin
            spi_transfer({8'h03, addr, 8'h00, 32'h0}, 1'b1, 64, data);
        end
    endtask

    task spi_expect;
        input [15:0] addr;
        input [31:0] expected;
        reg   [31:0] data;
        begin
            spi_read(addr, data);
            if (data !== expected) begin
                errors = errors + 1;
                $display("FAIL %0t ps: SPI read %h got %h expected %h", $time, addr, data, expected);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Direct bus
    // ------------------------------------------------------------------------

    // Presents a request now, just after a clock edge, and waits for its answer
    task direct_issue;
        input         write;
        input  [15:0] addr;
        input  [31:0] wdata;
        output [31:0] rdata;
        begin
            direct_req   = 1'b1;
            direct_write = write;
            direct_addr  = addr;
            direct_wdata = wdata;
            @(posedge core_clk);
            #1;
            direct_req = 1'b0;
            while (!bus_ack) begin
                @(posedge core_clk);
                #1;
            end
            rdata = bus_rdata;
        end
    endtask

    task direct_access;
        input         write;
        input  [15:0] addr;
        input  [31:0] wdata;
        output [31:0] rdata;
        begin
            @(posedge core_clk);
            #1;
            direct_issue(write, addr, wdata, rdata);
        end
    endtask

    // Core reset for some cycles, then a counter read in the first cycle after it
    task reset_then_read;
        input integer cycles;
        input integer index;
        reg   [31:0]  unused;
        begin
            @(posedge core_clk);
            core_rst <= 1'b1;
            repeat (cycles) @(posedge core_clk);
            core_rst <= 1'b0;
            #1;
            direct_issue(1'b0, 16'h4000 + index, 32'd0, unused);
        end
    endtask

    task direct_expect;
        input [15:0] addr;
        input [31:0] expected;
        reg   [31:0] data;
        begin
            direct_access(1'b0, addr, 32'd0, data);
            if (data !== expected) begin
                errors = errors + 1;
                $display("FAIL %0t ps: direct read %h got %h expected %h", $time, addr, data, expected);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Counter helpers
    // ------------------------------------------------------------------------

    function [3:0] byte_parity;
        input [31:0] data;
        begin
            byte_parity = {^data[31:24], ^data[23:16], ^data[15:8], ^data[7:0]};
        end
    endfunction

    task direct_read_counter;
        input  integer index;
        output [31:0]  result;
        begin
            direct_access(1'b0, 16'h4000 + index, 32'd0, result);
        end
    endtask

    // Waits for the scheduled flush to write a word back, so the RAM can be
    // changed before the next access to that word
    task wait_word_written;
        input integer word;
        begin
            @(posedge core_clk);
            while (!(dut.u_stats.write_enable && dut.u_stats.write_word == word))
                @(posedge core_clk);
            @(posedge core_clk);
            #2;
        end
    endtask

    // Adds to a 64-bit counter in the RAM, with fresh parity
    task ram_add_wide;
        input integer    index;
        input [63:0]     amount;
        reg   [71:0]     word_value;
        reg   [63:0]     wide_value;
        begin
            wait_word_written(ram_word(index));
            word_value = dut.u_stats.counter_ram[ram_word(index)];
            wide_value = {word_value[67:36], word_value[31:0]} + amount;
            dut.u_stats.counter_ram[ram_word(index)] = {byte_parity(wide_value[63:32]), wide_value[63:32],
                                                        byte_parity(wide_value[31:0]), wide_value[31:0]};
            model[index] = model[index] + amount;
        end
    endtask

    // Inverts one stored bit of a counter, 0 to 31 data, 32 to 35 parity
    task ram_flip;
        input integer index;
        input integer bit_index;
        reg   [71:0]  word_value;
        integer       position;
        begin
            wait_word_written(ram_word(index));
            position   = 36*(index % 2) + bit_index;
            word_value = dut.u_stats.counter_ram[ram_word(index)];
            if (bit_index < 32) begin
                if (word_value[position])
                    model[index] = model[index] - (64'd1 << bit_index);
                else
                    model[index] = model[index] + (64'd1 << bit_index);
            end
            word_value[position] = ~word_value[position];
            dut.u_stats.counter_ram[ram_word(index)] = word_value;
        end
    endtask

    // A stuck-at-one parity bit of the even counter's top byte in every word.
    // While counters stay below 2^24 it makes every flushed word fail parity.
    reg     parity_stuck = 1'b0;
    reg     stuck_write;
    integer stuck_word, stuck_cycles = 0;

    always @(posedge core_clk) begin
        stuck_write = dut.u_stats.write_enable;
        stuck_word  = dut.u_stats.write_word;
        if (parity_stuck) begin
            stuck_cycles = stuck_cycles + 1;
            #2;
            if (stuck_write)
                dut.u_stats.counter_ram[stuck_word][35] = 1'b1;
        end
    end

    task stick_parity;
        integer word;
        begin
            @(posedge core_clk);
            #2;
            for (word = 0; word < 512; word = word + 1)
                dut.u_stats.counter_ram[word][35] = 1'b1;
            parity_stuck = 1'b1;
        end
    endtask

    // Reads every counter once no event is pending; each must equal the model
    integer exact_checked = 0, exact_mismatches = 0;

    task check_counters_exact;
        integer    index;
        reg [31:0] result, expected;
        begin
            for (index = 0; index < COUNTERS; index = index + 1) begin
                direct_read_counter(index, result);
                if (wide_high(index))
                    expected = model[index - 1][63:32];
                else
                    expected = model[index][31:0];
                exact_checked = exact_checked + 1;
                if (result !== expected) begin
                    errors = errors + 1;
                    exact_mismatches = exact_mismatches + 1;
                    $display("FAIL %0t ps: counter %0d read %h expected exactly %h", $time, index,
                             result, expected);
                end
            end
            $display("exact check: %0d counters, %0d mismatches", exact_checked, exact_mismatches);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset helpers
    // ------------------------------------------------------------------------

    task core_reset;
        input integer cycles;
        begin
            @(posedge core_clk);
            core_rst <= 1'b1;
            repeat (cycles) @(posedge core_clk);
            core_rst <= 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    reg  [31:0] data, data_high;
    integer     i, pass_count, start;
    reg  [31:0] value;

    initial begin
        for (i = 0; i < 12; i = i + 1) begin
            link_aligned[i]              = i[0];
            link_tap[7*i +: 7]           = 7'd10 + i;
            link_phase[5*i +: 5]         = 2 * (i % 10);
            link_delay[32*i +: 32]       = 32'hFFFF_0000 + 1000 * i;
            link_delay_valid[i]          = (i % 3 == 0);
            out_fill[12*i +: 12]         = 12'd100 * i + 7;
            out_queue_fill[11*i +: 11]   = 11'd150 * i + 3;
        end

        repeat (20) @(posedge reg_clk);
        reg_rst <= 1'b0;
        repeat (4) @(posedge core_clk);
        core_rst <= 1'b0;
        repeat (400) @(posedge core_clk);

        // ---- Every event in every cycle -----------------------------------

        // Run only with +everycycle or +everycycle_bytes_over, which also
        // feeds the byte counters 2047 in every cycle and must fail.
        if ($test$plusargs("everycycle")) begin
            direct_mode(1'b1);
            event_mode = $test$plusargs("everycycle_bytes_over") ? EV_BYTES_OVER : EV_EVERY;
            start = event_cycle;
            while (event_cycle - start < 3 * ROUND)
                direct_read_counter($random & 32'h3FF, data);

            // One-cycle reset in mid-traffic, a counter read in the first
            // cycle after it
            reset_then_read(1, 405);

            // Reads through the RAM clearing pass, then a stuck parity bit
            start = event_cycle;
            while (event_cycle - start < CLEAR_END + ROUND)
                direct_read_counter($random & 32'h3FF, data);
            stick_parity;
            start = event_cycle;
            while (event_cycle - start < 2 * ROUND)
                direct_read_counter($random & 32'h3FF, data);
            parity_stuck = 1'b0;
            start = event_cycle;
            while (event_cycle - start < ROUND)
                direct_read_counter($random & 32'h3FF, data);

            // Quiet until every word has been flushed twice, then every
            // counter exact
            event_mode = EV_QUIET;
            repeat (2 * ROUND + 40) @(posedge core_clk);
            check_counters_exact;
            $display("parity events %0d in %0d cycles with a stuck bit", model[392], stuck_cycles);
            $display("largest pending count flushed %0d of %0d", pending_max, SUM_LIMIT);
            if (model[392] < stuck_cycles / 2)
                fail("stuck parity bit raised too few parity events");
            if (pending_max < 540)
                fail("every-cycle events did not approach 552 pending");
            finish_run;
        end

        // ---- Identity and reset values ------------------------------------

        spi_expect(16'h0000, 32'h4648_5331);
        spi_expect(16'h0001, 32'h0001_0001);
        spi_expect(16'h0002, 32'h0000_0000);
        spi_expect(16'h000D, 32'd1_000_000);
        spi_expect(16'h0201, 32'd2000);
        spi_expect(16'h0100, 32'd1);
        spi_expect(16'h0006, 32'd0);
        spi_expect(16'h0007, {phase_status_right, phase_status_left, 16'd0});
        spi_expect(16'h0300, 32'd0);
        spi_expect(16'h0303, 32'd0);
        spi_expect(16'h0313, 32'd0);
        check("delay loads after reset", delay_loads[0] * 10 + delay_loads[1], 11);
        check("delays loaded", delay_tap, DELAY_LOAD_TAPS);

        // ---- Read-write registers -----------------------------------------

        spi_write(16'h0005, 32'hFFFF_FFFF);
        spi_expect(16'h0005, 32'h0000_001F);
        spi_write(16'h0005, 32'h0000_0000);
        spi_write(16'h0006, 32'hA5C3_0F96);
        spi_expect(16'h0006, 32'hA5C3_0F96);
        spi_write(16'h0008, 32'h1122_3344);
        spi_write(16'h0009, 32'h5566_7788);
        spi_expect(16'h0008, 32'h1122_3344);
        spi_expect(16'h0009, 32'h5566_7788);
        check("tb_prog", tb_prog[63:32], 32'h5566_7788);
        check("tb_prog", tb_prog[31:0], 32'h1122_3344);
        spi_write(16'h000D, 32'd999_983);
        spi_expect(16'h000D, 32'd999_983);
        check("sync_period", sync_period, 32'd999_983);

        for (i = 0; i < 12; i = i + 1) begin
            spi_write(16'h0100 + 16*i, i[0] ? 32'h0 : 32'hFFFF_FFF8 | {i[1], 2'b01});
            spi_write(16'h0200 + 16*i, {20'd0, i[3:0], 6'd0, i[1], 1'b1});
            spi_write(16'h0201 + 16*i, 32'd1560 + 37 * i);
        end
        for (i = 0; i < 12; i = i + 1) begin
            spi_expect(16'h0100 + 16*i, i[0] ? 32'h0 : {29'd0, i[1], 2'b01});
            spi_expect(16'h0200 + 16*i, {20'd0, i[3:0], 6'd0, i[1], 1'b1});
            spi_expect(16'h0201 + 16*i, 32'd1560 + 37 * i);
            check("link_enable", link_enable[i], !i[0]);
            check("link_eth_port", link_eth_port[i], !i[0] && i[1]);
            check("out_enable", out_enable[2*i], 1'b1);
            check("out_mode", out_mode[2*i], i[1]);
            check("out_source", out_source[8*i +: 4], i[3:0]);
            check("out_latency", out_latency[64*i +: 32], 32'd1560 + 37 * i);
        end

        // Ethernet ports and the address table
        spi_write(16'h0301, 32'hFFFF_F5A5);
        spi_write(16'h0311, 32'h0000_0A5A);
        spi_write(16'h0300, 32'h0000_0001);
        spi_expect(16'h0300, 32'h1);
        spi_expect(16'h0310, 32'h0);
        spi_expect(16'h0301, 32'h0000_05A5);
        spi_expect(16'h0311, 32'h0000_0A5A);
        check("eth_flood", eth_flood, {12'hA5A, 12'h5A5});
        check("eth_enable", eth_enable, 2'b01);
        for (i = 0; i < 16; i = i + 2) begin
            spi_write(16'h0400 + 4*i, 32'hC0DE_0000 + i);
            spi_write(16'h0401 + 4*i, {i[1], 3'd7, 12'h100 + i[11:0], 16'hBE00 + i[15:0]});
        end
        spi_write(16'h0401 + 4*9, 32'hFFFF_FFFF);
        spi_write(16'h0400 + 4*15, 32'h0102_0304);
        for (i = 0; i < 16; i = i + 1) begin
            if (!i[0]) begin
                spi_expect(16'h0400 + 4*i, 32'hC0DE_0000 + i);
                spi_expect(16'h0401 + 4*i, {i[1], 3'd0, 12'h100 + i[11:0], 16'hBE00 + i[15:0]});
            end
            check("da_valid", da_valid[i], (!i[0] && i[1]) || i == 9);
        end
        spi_expect(16'h0400 + 4*9, 32'd0);
        spi_expect(16'h0401 + 4*9, 32'h8FFF_FFFF);
        spi_expect(16'h0400 + 4*15, 32'h0102_0304);
        spi_expect(16'h0401 + 4*15, 32'd0);
        check("da_addr", da_addr[48*6 +: 48], 48'hBE06_C0DE_0006);
        check("da_mask", da_mask[12*6 +: 12], 12'h106);
        spi_expect(16'h0402, 32'd0);
        spi_expect(16'h0403 + 4*15, 32'd0);

        // ---- Gearing phase ------------------------------------------------

        spi_write(16'h0007, 32'hFFFF_FFFF);
        spi_expect(16'h0007, {phase_status_right, phase_status_left, 16'h0303});
        check("phase offsets", {phase_offset_right, phase_offset_left}, 4'hF);
        spi_write(16'h0007, 32'h0000_0201);
        phase_status_left  = 8'h81;
        phase_status_right = 8'h7E;
        spi_expect(16'h0007, 32'h7E81_0201);
        check("phase offsets", {phase_offset_right, phase_offset_left}, 4'h9);

        // ---- RGMII receive delay ------------------------------------------

        // Port 0 down from tap 2 to its limit, the third move ignored
        for (i = 0; i < 3; i = i + 1)
            spi_write(16'h0303, 32'h0000_0006);
        spi_expect(16'h0303, 32'h00FE_0104);
        check("port 0 tap", delay_tap[6:0], 7'd0);

        // Direction turned in the same write as the move
        spi_write(16'h0303, 32'h0000_0002);
        spi_expect(16'h0303, 32'h00FF_0000);
        check("port 0 tap", delay_tap[6:0], 7'd1);

        // Port 1 up from tap 125 to its limit, then loaded
        for (i = 0; i < 3; i = i + 1)
            spi_write(16'h0313, 32'h0000_0002);
        spi_expect(16'h0313, 32'h0002_0100);
        check("port 1 tap", delay_tap[13:7], 7'd127);
        spi_write(16'h0313, 32'h0000_0005);
        spi_expect(16'h0313, 32'h0000_0004);
        check("port 1 tap", delay_tap[13:7], 7'd125);
        spi_write(16'h0313, 32'h0000_0000);
        check("delay loads", delay_loads[1], 2);
        check("delay moves", delay_moves[0] * 10 + delay_moves[1], 43);
        check("delay pulse width", delay_wide, 0);
        check("port 0 direction", eth_delay_direction[0], 1'b0);

        // ---- Read-only registers ------------------------------------------

        spi_expect(16'h0003, {4'd0, link_aligned, 6'd0, right_phase_error, left_phase_error,
                              right_fail, left_fail, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1});
        spi_expect(16'h000C, 32'h5A5A_0001);
        spi_read(16'h000F, data);
        if (data == 32'd0 || data[3:0] != 4'd0)
            fail("LOCAL_COUNT");
        for (i = 0; i < 12; i = i + 1) begin
            spi_expect(16'h0101 + 16*i, {11'd0, link_phase[5*i +: 5], 1'b0, link_tap[7*i +: 7], 7'd0, link_aligned[i]});
            spi_expect(16'h0102 + 16*i, link_delay[32*i +: 32]);
            spi_expect(16'h0103 + 16*i, {31'd0, link_delay_valid[i]});
            spi_expect(16'h0202 + 16*i, {5'd0, out_queue_fill[11*i +: 11], 4'd0, out_fill[12*i +: 12]});
        end
        spi_expect(16'h0302, {1'b0, 3'd0, eth_tx_fill[11:0], 4'd0, eth_rx_fill[11:0]});
        spi_expect(16'h0312, {1'b1, 3'd0, eth_tx_fill[23:12], 4'd0, eth_rx_fill[23:12]});
        spi_expect(16'h0104, 32'd0);
        spi_expect(16'h01C0, 32'd0);
        spi_expect(16'h0320, 32'd0);
        spi_write(16'h0003, 32'hFFFF_FFFF);
        spi_expect(16'h0003, {4'd0, link_aligned, 6'd0, right_phase_error, left_phase_error,
                              right_fail, left_fail, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1});

        // Offset snapshot: HI returns the value seen when LO was read
        spi_expect(16'h000A, 32'h89AB_CDEF);
        tb_offset = 64'hFEDC_BA98_7654_3210;
        spi_expect(16'h000B, 32'h0123_4567);
        spi_expect(16'h000A, 32'h7654_3210);
        spi_expect(16'h000B, 32'hFEDC_BA98);

        // ---- Self-clearing bits -------------------------------------------

        spi_write(16'h0002, 32'h0000_0073);
        spi_expect(16'h0002, 32'h0);
        check("tb_arm pulses", arm_pulses, 1);
        check("bank_swap pulses", swap_pulses, 1);
        check("side reset left", left_pulses, 1);
        check("side reset right", right_pulses, 1);
        check("mac reset pulses", mac_pulses, 1);
        check("active bank", active_bank, 1'b1);
        spi_expect(16'h0003, {4'd0, link_aligned, 4'd0, 1'b1, 1'b0, right_phase_error, left_phase_error,
                              right_fail, left_fail, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1});
        spi_write(16'h0002, 32'h0000_0002);
        check("active bank", active_bank, 1'b0);

        // The swaps turned on the bank protection, which only a core reset
        // clears, and the path table checks below write both banks
        core_reset(20);
        repeat (10) @(posedge core_clk);
        for (i = 0; i < 12; i = i + 3)
            spi_write(16'h0100 + 16*i, 32'h3);
        for (i = 0; i < 12; i = i + 1)
            check("relink pulses", relink_pulses[i], (i % 3 == 0) ? 1 : 0);
        spi_expect(16'h0100, 32'h1);
        spi_write(16'h0310, 32'h3);
        check("rx_reset pulses", rx_reset_pulses[1], 1);
        check("rx_reset pulses", rx_reset_pulses[0], 0);
        spi_expect(16'h0310, 32'h1);
        check("pulse width", wide_pulse, 0);

        // ---- Path tables --------------------------------------------------

        for (i = 0; i < 12; i = i + 1) begin
            spi_write(16'h1000 + 16'h200 * i + 16'h100 * i[0] + 3 * i, 32'h0000_1000 | (12'hABC ^ i));
            spi_write(16'h1000 + 16'h200 * i + 16'h0FF, 32'hFFFF_E001);
        end
        for (i = 0; i < 12; i = i + 1) begin
            spi_expect(16'h1000 + 16'h200 * i + 16'h100 * i[0] + 3 * i, 32'h0000_1000 | (12'hABC ^ i));
            spi_expect(16'h1000 + 16'h200 * i + 16'h100 * (1 - i[0]) + 3 * i, 32'h0);
            spi_expect(16'h1000 + 16'h200 * i + 16'h0FF, 32'h0000_0001);
            check("stub table", path_table[512*i + 256*i[0] + 3*i], 13'h1000 | (12'hABC ^ i));
        end
        spi_expect(16'h2800, 32'd0);

        // ---- Error injection ----------------------------------------------

        spi_write(16'h000E, 32'h8000_51A3);
        check("inject fields", {inj_header, inj_double, inj_bit}, {1'b1, 1'b1, 7'h23});
        spi_expect(16'h000E, 32'h0000_51A3);
        spi_write(16'h000E, 32'h8001_3005);
        spi_expect(16'h000E, 32'h0001_3005);
        spi_write(16'h000E, 32'h8002_B005);
        spi_expect(16'h000E, 32'h0002_B005);
        spi_write(16'h000E, 32'h8003_0005);
        spi_expect(16'h000E, 32'h0003_0005);
        spi_write(16'h000E, 32'h8004_1011);
        spi_expect(16'h000E, 32'h0004_1011);
        spi_write(16'h000E, 32'h8005_0011);
        spi_expect(16'h000E, 32'h0005_0011);
        check("arms seen", inject_arm_seen, {2'b01, 2'b10, 12'h001, 12'h800, 12'h008, 12'h020});

        // Units beyond each target's range arm nothing and stay armed
        spi_write(16'h000E, 32'h8000_D005);
        spi_write(16'h000E, 32'h8004_2005);
        repeat (20) @(posedge core_clk);
        check("no target armed", inject_arms, 52'd0);
        spi_expect(16'h000E, 32'h8004_2005);
        spi_write(16'h000E, 32'h8006_0005);
        repeat (20) @(posedge core_clk);
        check("no target armed", inject_arms, 52'd0);
        spi_write(16'h000E, 32'h0);
        check("arms seen", inject_arm_seen, {2'b01, 2'b10, 12'h001, 12'h800, 12'h008, 12'h020});

        // Arm held until the target reports done
        direct_mode(1'b1);
        direct_access(1'b1, 16'h000E, 32'h8000_5000, data);
        @(posedge core_clk);
        check("out arm", out_inj_arm, 12'h020);
        while (out_inj_arm[5]) @(posedge core_clk);

        // ---- Requests that meet -------------------------------------------

        // Done in the same cycle as a host write that arms again: arm stays
        inject_manual = 1'b1;
        direct_access(1'b1, 16'h000E, 32'h8000_5000, data);
        @(posedge core_clk);
        #1;
        direct_req = 1'b1; direct_write = 1'b1; direct_addr = 16'h000E; direct_wdata = 32'h8000_5001;
        out_inj_done[5] = 1'b1;
        @(posedge core_clk);
        #1;
        direct_req = 1'b0;
        out_inj_done[5] = 1'b0;
        direct_expect(16'h000E, 32'h8000_5001);
        @(posedge core_clk);
        #1;
        out_inj_done[5] = 1'b1;
        @(posedge core_clk);
        #1;
        out_inj_done[5] = 1'b0;
        direct_expect(16'h000E, 32'h0000_5001);

        // Alarm in the same cycle as its W1C: the bit stays set
        direct_access(1'b1, 16'h0005, 32'h1, data);
        out_events[16*4 + 3] = 1'b1;
        @(posedge core_clk);
        #1;
        out_events[16*4 + 3] = 1'b0;
        @(posedge core_clk);
        #1;
        check("alarm pending", dut.u_regfile.irq_status[0], 1'b1);
        out_events[16*4 + 3] = 1'b1;
        @(posedge core_clk);
        #1;
        out_events[16*4 + 3] = 1'b0;
        direct_req = 1'b1; direct_write = 1'b1; direct_addr = 16'h0004; direct_wdata = 32'h1;
        check("alarm meets W1C", dut.u_stats.alarm[0], 1'b1);
        @(posedge core_clk);
        #1;
        direct_req = 1'b0;
        direct_expect(16'h0004, 32'h1);
        repeat (2) @(posedge core_clk);
        check("irq", irq, 1'b1);
        direct_access(1'b1, 16'h0004, 32'h1, data);
        direct_expect(16'h0004, 32'h0);
        repeat (2) @(posedge core_clk);
        check("irq", irq, 1'b0);

        // Every alarm source
        direct_access(1'b1, 16'h0004, 32'h1F, data);
        link_events[16*7 + 13]    = 1'b1;
        global_events[1]          = 1'b1;
        link_events[16*11 + 6]    = 1'b1;
        @(posedge core_clk);
        #1;
        link_events[16*7 + 13]    = 1'b0;
        global_events[1]          = 1'b0;
        link_events[16*11 + 6]    = 1'b0;
        out_events[16*2 + 8]      = 1'b1;
        @(posedge core_clk);
        #1;
        out_events[16*2 + 8]      = 1'b0;
        direct_expect(16'h0004, 32'hE);
        direct_access(1'b1, 16'h0004, 32'h1F, data);
        inject_manual = 1'b0;

        // Offset changing while LO is read, from the request cycle to the
        // answer: LO and HI always come from one offset value
        for (offset_step = 0; offset_step < 5; offset_step = offset_step + 1) begin
            @(posedge core_clk);
            #1;
            tb_offset = 64'h1111_2222_3333_4444;
            direct_req = 1'b1; direct_write = 1'b0; direct_addr = 16'h000A;
            offset_wait = 0;
            while (offset_wait == 0 || !bus_ack) begin
                if (offset_wait == offset_step)
                    tb_offset = 64'h5555_6666_7777_8888;
                @(posedge core_clk);
                #1;
                direct_req  = 1'b0;
                offset_wait = offset_wait + 1;
            end
            if (offset_wait <= offset_step)
                tb_offset = 64'h5555_6666_7777_8888;
            offset_low = bus_rdata;
            direct_access(1'b0, 16'h000B, 32'd0, offset_high);
            check("LO and HI from one offset",
                  ({offset_high, offset_low} == 64'h1111_2222_3333_4444) ||
                  ({offset_high, offset_low} == 64'h5555_6666_7777_8888), 1'b1);
        end

        // ---- Counters under load ------------------------------------------

        event_mode = EV_BUSY;
        repeat (2 * ROUND) @(posedge core_clk);
        for (i = 0; i < COUNTERS; i = i + 1)
            direct_read_counter(i, data);
        event_mode = EV_SPARSE;
        for (i = 0; i < 64; i = i + 1)
            direct_read_counter($random & 32'h3FF, data);
        direct_mode(1'b0);
        spi_read(16'h4000 + 16*3 + 4, data);
        spi_read(16'h4000 + 192, data);
        spi_read(16'h4000 + 193, data);
        spi_read(16'h4000 + 610, data);
        spi_read(16'h4000 + 611, data);
        direct_mode(1'b1);

        // Quiet: every counter exact and every spare index zero
        event_mode = EV_QUIET;
        repeat (ROUND) @(posedge core_clk);
        for (i = 0; i < COUNTERS; i = i + 1) begin
            direct_read_counter(i, data);
            if (ram_word(i) < 0 && data !== 32'd0)
                fail("spare counter not zero");
        end

        // ---- Worst-case rates ---------------------------------------------

        // Every strobe once every 2 cycles, code errors 4 in every 5 and
        // byte adds of 2047 every 2 cycles, with back-to-back reads
        event_mode = EV_WORST;
        start = event_cycle;
        while (event_cycle - start < 3 * ROUND)
            direct_read_counter($random & 32'h3FF, data);
        event_mode = EV_QUIET;
        repeat (ROUND) @(posedge core_clk);
        for (i = 0; i < COUNTERS; i = i + 1)
            direct_read_counter(i, data);
        $display("largest pending count flushed %0d of %0d", pending_max, SUM_LIMIT);
        if (pending_max < 400)
            fail("worst-case rates did not approach the pending limit");

        // ---- 64-bit carry -------------------------------------------------

        // Link 1 frames received and port 0 bytes received, each moved to
        // just below 2^32
        ram_add_wide(16, 64'h0000_0000_FFFF_FF00);
        ram_add_wide(610, 64'h0000_0000_FFFF_0000);
        event_mode = EV_WORST;
        repeat (ROUND) @(posedge core_clk);
        event_mode = EV_QUIET;
        repeat (ROUND) @(posedge core_clk);
        direct_read_counter(16, data);
        direct_read_counter(17, data_high);
        check("link 1 frames high word", data_high, 32'd1);
        direct_read_counter(610, data);
        direct_read_counter(611, data_high);
        check("port 0 bytes high word", data_high, 32'd1);

        // ---- Shared high-word snapshot ------------------------------------

        direct_read_counter(16, data);
        direct_read_counter(192, data);
        direct_read_counter(17, data_high);
        check("snapshot shared with output 0", data_high, 32'd0);
        direct_read_counter(17, data_high);
        check("snapshot kept", data_high, 32'd0);
        direct_read_counter(16, data);
        direct_read_counter(17, data_high);
        check("snapshot of link 1", data_high, 32'd1);

        // ---- Parity errors ------------------------------------------------

        direct_access(1'b1, 16'h0005, 32'h10, data);
        direct_access(1'b1, 16'h0004, 32'h1F, data);
        direct_read_counter(392, value);

        // A data bit found by a host read, a parity bit by the schedule
        ram_flip(101, 4);
        direct_read_counter(101, data);
        ram_flip(120, 34);
        repeat (ROUND + 20) @(posedge core_clk);
        direct_read_counter(120, data);
        direct_read_counter(392, data);
        check("parity errors counted", data, value + 32'd2);
        direct_expect(16'h0004, 32'h10);
        check("irq on parity", irq, 1'b1);
        direct_access(1'b1, 16'h0004, 32'h1F, data);
        direct_access(1'b1, 16'h0005, 32'h0, data);
        repeat (ROUND + 20) @(posedge core_clk);
        direct_read_counter(392, data);
        check("parity counted once", data, value + 32'd2);
        direct_mode(1'b0);

        // ---- reg_clk reset in mid-transfer --------------------------------

        spi_write(16'h0006, 32'h1357_9BDF);
        fork
            spi_write(16'h0006, 32'hDEAD_BEEF);
            begin
                repeat (40 * 2 * SCK_CYCLES) @(posedge reg_clk);
                reg_rst <= 1'b1;
                repeat (7) @(posedge reg_clk);
                reg_rst <= 1'b0;
            end
        join
        spi_expect(16'h0006, 32'h1357_9BDF);

        miso_check = 1'b0;
        fork
            spi_read(16'h0006, data);
            begin
                repeat (28 * 2 * SCK_CYCLES) @(posedge reg_clk);
                reg_rst <= 1'b1;
                oe_cycles = 0;
                repeat (30 * 2 * SCK_CYCLES) @(posedge reg_clk);
                reg_rst <= 1'b0;
            end
        join
        miso_check = 1'b1;
        check("read cut by reg_rst", data, 32'd0);
        check("MISO released after reg_rst", oe_cycles, 0);
        spi_expect(16'h0006, 32'h1357_9BDF);

        // CS_N falls in the first cycle after reg_rst ends
        @(posedge reg_clk);
        reg_rst <= 1'b1;
        sck_phase = REG_PERIOD / 2;
        fork
            begin
                repeat (5) @(posedge reg_clk);
                reg_rst <= 1'b0;
            end
            begin
                repeat (4) @(posedge reg_clk);
                spi_transfer({8'h03, 16'h0006, 8'h00, 32'h0}, 1'b1, 64, data);
            end
        join
        check("first access after reg_rst", data, 32'h1357_9BDF);

        // CS_N around the end of the reset. A transfer is accepted when CS_N
        // was high at the edge one cycle before the last one in reset.
        for (i = -4; i <= 1; i = i + 1) begin
            spi_write(16'h0006, 32'h5C00_0000);
            write_across_reset(i, 32'h5C00_0100 + i[7:0]);
            spi_expect(16'h0006, (i >= -1) ? 32'h5C00_0100 + i[7:0] : 32'h5C00_0000);
        end
        sck_phase = 1;

        // A transfer under way when the reset ends is ignored until CS_N
        // rises, even when the bits after the reset form a whole access
        spi_write(16'h0006, 32'h600D_0000);
        value = host_requests;
        access_across_reset({8'h02, 16'h0006, 32'hBAD0_0001, 8'h00}, 56);
        check("requests from a write under way", host_requests - value, 0);
        spi_expect(16'h0006, 32'h600D_0000);
        value = host_requests;
        access_across_reset({8'h03, 16'h0006, 8'h00, 32'd0}, 64);
        check("requests from a read under way", host_requests - value, 0);
        check("MISO in a read under way", oe_cycles, 0);
        spi_expect(16'h0006, 32'h600D_0000);

        // ---- core_clk reset -----------------------------------------------

        // Writes during the reset are dropped and reads return all ones
        spi_write(16'h1000 + 16'h200 * 4 + 16'h10, 32'h0000_1111);
        fork
            core_reset(3000);
            begin
                repeat (20) @(posedge reg_clk);
                spi_read(16'h0006, data);
                check("read in core reset", data, 32'hFFFF_FFFF);
                spi_write(16'h1000 + 16'h200 * 4 + 16'h10, 32'h0000_0222);
                spi_write(16'h1000 + 16'h200 * 5 + 16'h10, 32'h0000_0333);
            end
        join
        check("write in core reset dropped", path_table[512*4 + 16'h10], 13'h1111);
        check("write in core reset dropped", path_table[512*5 + 16'h10], 13'h0);
        repeat (10) @(posedge core_clk);
        spi_expect(16'h0006, 32'h0);
        spi_expect(16'h0201, 32'd2000);
        check("config reset", out_enable, 24'd0);
        spi_expect(16'h0400 + 4*6, 32'd0);
        spi_expect(16'h0401 + 4*6, 32'd0);
        spi_expect(16'h0007, {phase_status_right, phase_status_left, 16'd0});
        spi_expect(16'h0303, 32'd0);
        check("delays loaded after core reset", delay_tap, DELAY_LOAD_TAPS);

        // Reads that straddle the end of the reset: all ones or the true value
        pass_count = 0;
        for (i = 0; i < 8; i = i + 1) begin
            spi_write(16'h0006, 32'h0000_0100 + i);
            fork
                begin
                    repeat (94 + 3 * i) @(posedge core_clk);
                    core_reset(200);
                end
                spi_read(16'h0006, data);
            join
            if (data !== 32'hFFFF_FFFF && data !== 32'h0)
                fail("read across the end of core reset");
            if (data == 32'h0)
                pass_count = pass_count + 1;
        end
        $display("reads across the end of core reset: %0d served, %0d refused", pass_count, 8 - pass_count);

        // First cycle after core_rst: a write and a read are served
        direct_mode(1'b1);
        @(posedge core_clk);
        core_rst <= 1'b1;
        repeat (8) @(posedge core_clk);
        core_rst <= 1'b0;
        #1;
        direct_req = 1'b1; direct_write = 1'b1; direct_addr = 16'h0006; direct_wdata = 32'hC001_D00D;
        @(posedge core_clk);
        #1;
        direct_req = 1'b0;
        direct_expect(16'h0006, 32'hC001_D00D);

        @(posedge core_clk);
        core_rst <= 1'b1;
        repeat (8) @(posedge core_clk);
        core_rst <= 1'b0;
        #1;
        direct_req = 1'b1; direct_write = 1'b0; direct_addr = 16'h0201;
        @(posedge core_clk);
        #1;
        direct_req = 1'b0;
        while (!bus_ack) begin
            @(posedge core_clk);
            #1;
        end
        check("first read after core_rst", bus_rdata, 32'd2000);

        // A one-cycle reset under load leaves no count from before it
        event_mode = EV_BUSY;
        repeat (ROUND) @(posedge core_clk);
        @(posedge core_clk);
        core_rst <= 1'b1;
        @(posedge core_clk);
        core_rst <= 1'b0;
        start = event_cycle;
        while (event_cycle - start < CLEAR_END + ROUND)
            direct_read_counter($random & 32'h3FF, data);

        // Counters under load are cleared by a reset and read through the
        // RAM clearing pass, the first in the first cycle after the reset
        repeat (ROUND) @(posedge core_clk);
        reset_then_read(8, 300);
        start = event_cycle;
        while (event_cycle - start < CLEAR_END)
            direct_read_counter($random & 32'h3FF, data);
        for (i = 0; i < 40; i = i + 1)
            direct_read_counter(2 + 17 * i, data);
        event_mode = EV_QUIET;
        repeat (ROUND) @(posedge core_clk);
        for (i = 0; i < 64; i = i + 1)
            direct_read_counter(10 * i + 3, data);
        direct_mode(1'b0);

        // SPI phase sweep
        for (i = 0; i < 20; i = i + 1) begin
            sck_phase = 1 + i * (REG_PERIOD / 20);
            spi_write(16'h0006, 32'h0F0F_0000 + i);
            spi_expect(16'h0006, 32'h0F0F_0000 + i);
        end
        sck_phase = 1;

        finish_run;
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    task finish_run;
        begin
            if (dut.u_stats.events_lost != 0) begin
                errors = errors + 1;
                $display("FAIL tb_regs: %0d cycles with events lost", dut.u_stats.events_lost);
            end
            $display("counter reads checked %0d, longest wait %0d cycles", counter_checks, read_wait_max);
            if (miso_delay_max > 0)
                $display("MISO after falling SCK: %0d to %0d ps", miso_delay_min, miso_delay_max);
            if (counter_checks < ($test$plusargs("everycycle") ? COUNTERS + 200 : 3000))
                fail("too few counter reads checked");
            if (errors == 0)
                $display("PASS tb_regs");
            else
                $display("FAIL tb_regs: %0d errors", errors);
            $finish;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence helpers
    // ------------------------------------------------------------------------

    task direct_mode;
        input on;
        begin
            repeat (200) @(posedge reg_clk);
            @(posedge core_clk);
            #1;
            bus_direct = on;
        end
    endtask

    initial begin
        #20_000_000_000;
        $display("FAIL tb_regs: timeout");
        $finish;
    end

endmodule
