// ----------------------------------------------------------------------------
// regfile.v  Host register file on core_clk
// ----------------------------------------------------------------------------

module regfile #(
    parameter WAIT_CYCLES = 32
) (
    input  wire           core_clk,
    input  wire           core_rst,

    input  wire           bus_req,
    input  wire           bus_write,
    input  wire [15:0]    bus_addr,
    input  wire [31:0]    bus_wdata,
    output reg            bus_ack,
    output reg  [31:0]    bus_rdata,

    output reg            tb_arm,
    output reg            bank_swap,
    output reg            active_bank,
    output reg            side_reset_left,
    output reg            side_reset_right,
    output reg            mac_reset,
    output reg  [63:0]    tb_prog,
    output reg  [31:0]    sync_period,
    output reg  [1:0]     phase_offset_left,
    output reg  [1:0]     phase_offset_right,
    input  wire [7:0]     phase_status_left,
    input  wire [7:0]     phase_status_right,

    input  wire           pll_lock,
    input  wire           left_ready,
    input  wire           right_ready,
    input  wire           left_fail,
    input  wire           right_fail,
    input  wire           left_phase_error,
    input  wire           right_phase_error,
    input  wire           tb_loaded,
    input  wire [63:0]    tb_offset,
    input  wire [31:0]    sync_last,
    input  wire [31:0]    local_count,

    output reg  [11:0]    link_enable,
    output reg  [11:0]    link_relink,
    output reg  [11:0]    link_eth_port,
    input  wire [11:0]    link_aligned,
    input  wire [12*7-1:0]  link_tap,
    input  wire [12*5-1:0]  link_phase,
    input  wire [12*32-1:0] link_delay,
    input  wire [11:0]    link_delay_valid,

    output reg  [12*2-1:0]  out_enable,
    output reg  [12*2-1:0]  out_mode,
    output reg  [12*8-1:0]  out_source,
    output reg  [12*64-1:0] out_latency,
    input  wire [12*12-1:0] out_fill,
    input  wire [12*11-1:0] out_queue_fill,

    output reg  [1:0]     eth_enable,
    output reg  [1:0]     eth_rx_reset,
    output reg  [2*12-1:0]  eth_flood,
    input  wire [2*12-1:0]  eth_rx_fill,
    input  wire [2*12-1:0]  eth_tx_fill,
    input  wire [1:0]     eth_rx_clock_ok,
    output reg  [1:0]     eth_delay_load,
    output reg  [1:0]     eth_delay_move,
    output reg  [1:0]     eth_delay_direction,
    input  wire [1:0]     eth_delay_limit,
    output reg  [16*48-1:0] da_addr,
    output reg  [16*12-1:0] da_mask,
    output reg  [15:0]    da_valid,

    output reg  [11:0]    pt_wr,
    output reg  [11:0]    pt_rd,
    output reg            pt_bank,
    output reg  [7:0]     pt_addr,
    output reg  [12:0]    pt_wdata,
    input  wire [11:0]    pt_rvalid,
    input  wire [12*13-1:0] pt_rdata,

    output wire [11:0]    router_inj_arm,
    input  wire [11:0]    router_inj_done,
    output wire [11:0]    out_inj_arm,
    input  wire [11:0]    out_inj_done,
    output wire [11:0]    queue_inj_arm,
    input  wire [11:0]    queue_inj_done,
    output wire [11:0]    reasm_inj_arm,
    input  wire [11:0]    reasm_inj_done,
    output wire [1:0]     rxfifo_inj_arm,
    input  wire [1:0]     rxfifo_inj_done,
    output wire [1:0]     txfifo_inj_arm,
    input  wire [1:0]     txfifo_inj_done,
    output wire [6:0]     inj_bit,
    output wire           inj_double,
    output wire           inj_header,

    output reg            cnt_rd,
    output reg  [9:0]     cnt_index,
    input  wire           cnt_rvalid,
    input  wire [31:0]    cnt_rdata,

    input  wire [11:0]    old_open,
    input  wire [11:0]    on_bank,
    output reg            refuse_event,

    input  wire [4:0]     alarm,
    output reg            irq
);

    localparam [31:0] ID_VALUE      = 32'h4648_5331;
    localparam [31:0] VERSION_VALUE = 32'h0001_0001;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire [3:0] unit     = bus_addr[7:4];
    wire [3:0] register = bus_addr[3:0];
    wire       unit_ok  = (unit < 4'd12);

    // Path window 0x1000 to 0x2FFF, 512 words per router
    wire [6:0] path_block  = bus_addr[15:9] - 7'd8;
    wire [3:0] path_router = path_block[3:0];

    wire is_global  = (bus_addr[15:4] == 12'h000);
    wire is_swap    = (bus_addr[15:1] == 15'h0008);
    wire is_link    = (bus_addr[15:8] == 8'h01) && unit_ok;
    wire is_output  = (bus_addr[15:8] == 8'h02) && unit_ok;
    wire is_path    = (path_block < 7'd12);
    wire is_counter = (bus_addr[15:10] == 6'b0100_00);
    wire is_eth     = (bus_addr[15:8] == 8'h03) && (unit < 4'd2);
    wire is_da      = (bus_addr[15:6] == 10'b0000_0100_00) && !bus_addr[1];

    wire [3:0] da_entry = bus_addr[5:2];

    wire host_write_global = bus_req && bus_write && is_global;
    wire host_write_link   = bus_req && bus_write && is_link;
    wire host_write_output = bus_req && bus_write && is_output;
    wire host_write_eth    = bus_req && bus_write && is_eth;
    wire host_write_da     = bus_req && bus_write && is_da;

    // ------------------------------------------------------------------------
    // PLL lock synchronizer
    // ------------------------------------------------------------------------

    // The PLL's lock output is asynchronous to every clock it makes
    reg pll_lock_meta;
    reg pll_lock_sync;

    always @(posedge core_clk) begin
        pll_lock_meta <= pll_lock;
        pll_lock_sync <= pll_lock_meta;
    end

    // ------------------------------------------------------------------------
    // Bank swap
    // ------------------------------------------------------------------------

    reg        swap_armed;
    reg        swap_pending;
    reg        bank_protect;
    reg        swap_started;
    reg [31:0] swap_time;
    reg [31:0] swap_last;
    reg        old_any;
    reg [11:0] on_bank_seen;
    reg [1:0]  settle;

    wire ctrl_write      = host_write_global && register == 4'h2;
    wire swap_busy       = swap_armed || swap_pending;
    wire command_refused = bank_protect && swap_busy;
    wire swap_at_once    = ctrl_write && bus_wdata[1] && !command_refused;
    wire swap_arm        = ctrl_write && bus_wdata[2] && !bus_wdata[1] && !command_refused;
    wire swap_cancel     = ctrl_write && bus_wdata[3];

    // The count is compared with T in every cycle, so a T that has passed
    // when the arming write arrives is taken in that write's cycle
    wire [31:0] swap_offset = local_count - swap_time;
    wire        swap_timed  = (swap_armed || swap_arm) && !swap_offset[31] && !swap_cancel;
    wire        swap_take   = swap_at_once || swap_timed;

    // Writes to a bank the protection holds
    wire write_bank   = is_path ? bus_addr[8] : register[3];
    wire bank_refused = bank_protect && (swap_busy || write_bank == active_bank);
    wire output_write = host_write_output && register[2:1] == 2'b00;
    wire path_write   = bus_req && bus_write && is_path;
    wire time_write   = bus_req && bus_write && is_swap && !bus_addr[0];
    wire time_refused = bank_protect && swap_busy;

    // The old bank is released once the routers have ended their old
    // frames and every output serves the new bank, and four cycles more
    // bring the last old header byte to its writer
    wire all_moved    = on_bank_seen == {12{active_bank}};
    wire swap_settled = swap_pending && !old_any && all_moved;

    always @(posedge core_clk) begin
        old_any      <= |old_open;
        on_bank_seen <= on_bank;

        if (core_rst) begin
            active_bank  <= 1'b0;
            swap_armed   <= 1'b0;
            swap_pending <= 1'b0;
            bank_protect <= 1'b0;
            swap_started <= 1'b0;
            swap_time    <= 32'd0;
            swap_last    <= 32'd0;
            settle       <= 2'd0;
            refuse_event <= 1'b0;
        end else begin
            swap_started <= swap_take;
            refuse_event <= (ctrl_write && (bus_wdata[1] || bus_wdata[2]) && command_refused) ||
                            ((output_write || path_write) && bank_refused) ||
                            (time_write && time_refused);

            if (swap_take) begin
                active_bank  <= ~active_bank;
                swap_armed   <= 1'b0;
                swap_pending <= 1'b1;
                bank_protect <= 1'b1;
            end else if (swap_arm) begin
                swap_armed   <= 1'b1;
                bank_protect <= 1'b1;
            end else if (swap_cancel) begin
                swap_armed <= 1'b0;
            end

            if (swap_started)
                swap_last <= local_count;

            if (time_write && !time_refused)
                swap_time <= bus_wdata;

            if (!swap_settled)
                settle <= 2'd0;
            else
                settle <= settle + 2'd1;
            if (swap_settled && settle == 2'd3)
                swap_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Global registers
    // ------------------------------------------------------------------------

    reg [4:0]  irq_status;
    reg [4:0]  irq_enable;
    reg [31:0] scratch;
    reg [31:0] offset_snapshot;
    reg [31:0] inject;

    wire [3:0] inject_unit   = inject[15:12];
    wire [2:0] inject_target = inject[18:16];
    wire       inject_arm    = inject[31];

    localparam [2:0] TARGET_DELAY  = 3'd0,
                     TARGET_TABLE  = 3'd1,
                     TARGET_QUEUE  = 3'd2,
                     TARGET_REASM  = 3'd3,
                     TARGET_RXFIFO = 3'd4,
                     TARGET_TXFIFO = 3'd5;

    wire inject_port_ok = (inject_target == TARGET_RXFIFO || inject_target == TARGET_TXFIFO) ?
                          (inject_unit < 4'd2) : (inject_target <= TARGET_REASM && inject_unit < 4'd12);

    // A host write to INJECT wins over a done in the same cycle.
    reg inject_done;

    always @(*)
        case (inject_target)
            TARGET_DELAY:  inject_done = out_inj_done[inject_unit];
            TARGET_TABLE:  inject_done = router_inj_done[inject_unit];
            TARGET_QUEUE:  inject_done = queue_inj_done[inject_unit];
            TARGET_REASM:  inject_done = reasm_inj_done[inject_unit];
            TARGET_RXFIFO: inject_done = rxfifo_inj_done[inject_unit[0]];
            TARGET_TXFIFO: inject_done = txfifo_inj_done[inject_unit[0]];
            default:       inject_done = 1'b0;
        endcase

    always @(posedge core_clk) begin
        tb_arm           <= 1'b0;
        bank_swap        <= 1'b0;
        side_reset_left  <= 1'b0;
        side_reset_right <= 1'b0;
        mac_reset        <= 1'b0;

        if (core_rst) begin
            tb_prog            <= 64'd0;
            sync_period        <= 32'd1_000_000;
            irq_status         <= 5'd0;
            irq_enable         <= 5'd0;
            scratch            <= 32'd0;
            inject             <= 32'd0;
            phase_offset_left  <= 2'd0;
            phase_offset_right <= 2'd0;
        end else begin
            if (host_write_global) begin
                case (register)
                    4'h2: begin
                        tb_arm           <= bus_wdata[0];
                        bank_swap        <= bus_wdata[1];
                        side_reset_left  <= bus_wdata[4];
                        side_reset_right <= bus_wdata[5];
                        mac_reset        <= bus_wdata[6];
                    end
                    4'h5: irq_enable       <= bus_wdata[4:0];
                    4'h6: scratch          <= bus_wdata;
                    4'h7: begin
                        phase_offset_left  <= bus_wdata[1:0];
                        phase_offset_right <= bus_wdata[9:8];
                    end
                    4'h8: tb_prog[31:0]    <= bus_wdata;
                    4'h9: tb_prog[63:32]   <= bus_wdata;
                    4'hD: sync_period      <= bus_wdata;
                    default: ;
                endcase
            end

            // Alarm set wins over a W1C in the same cycle
            if (host_write_global && register == 4'h4)
                irq_status <= (irq_status & ~bus_wdata[4:0]) | alarm;
            else
                irq_status <= irq_status | alarm;

            if (host_write_global && register == 4'hE)
                inject <= {bus_wdata[31], 12'd0, bus_wdata[18:12], 3'd0, bus_wdata[8:0]};
            else if (inject_arm && inject_port_ok && inject_done)
                inject[31] <= 1'b0;
        end
    end

    // A lock loss stops core_clk, so the interrupt clears with the lock
    always @(posedge core_clk or negedge pll_lock) begin
        if (!pll_lock)
            irq <= 1'b0;
        else
            irq <= !core_rst && |(irq_status & irq_enable);
    end

    genvar i;

    // ------------------------------------------------------------------------
    // Injection targets
    // ------------------------------------------------------------------------

    generate
        for (i = 0; i < 12; i = i + 1) begin : inject_select
            assign out_inj_arm[i]    = inject_arm && inject_target == TARGET_DELAY && inject_unit == i;
            assign router_inj_arm[i] = inject_arm && inject_target == TARGET_TABLE && inject_unit == i;
            assign queue_inj_arm[i]  = inject_arm && inject_target == TARGET_QUEUE && inject_unit == i;
            assign reasm_inj_arm[i]  = inject_arm && inject_target == TARGET_REASM && inject_unit == i;
        end
        for (i = 0; i < 2; i = i + 1) begin : inject_port_select
            assign txfifo_inj_arm[i] = inject_arm && inject_target == TARGET_TXFIFO && inject_unit == i;
        end
    endgenerate

    // The receive FIFO arms are sampled on RXC, and a decode of INJECT bits
    // that change together can glitch, so each arm leaves its own flop.
    reg [1:0] rxfifo_arm;

    always @(posedge core_clk) begin
        if (core_rst) begin
            rxfifo_arm <= 2'b00;
        end else begin
            rxfifo_arm[0] <= inject_arm && inject_target == TARGET_RXFIFO && inject_unit == 4'd0;
            rxfifo_arm[1] <= inject_arm && inject_target == TARGET_RXFIFO && inject_unit == 4'd1;
        end
    end

    assign rxfifo_inj_arm = rxfifo_arm;

    assign inj_bit    = inject[6:0];
    assign inj_double = inject[7];
    assign inj_header = inject[8];

    // ------------------------------------------------------------------------
    // Link and output registers
    // ------------------------------------------------------------------------

    generate
        for (i = 0; i < 12; i = i + 1) begin : unit_registers
            always @(posedge core_clk) begin
                link_relink[i] <= 1'b0;

                if (core_rst) begin
                    link_enable[i]          <= 1'b1;
                    link_eth_port[i]        <= 1'b0;
                    out_enable[2*i +: 2]    <= 2'b00;
                    out_mode[2*i +: 2]      <= 2'b00;
                    out_source[8*i +: 8]    <= 8'd0;
                    out_latency[64*i +: 64] <= {2{32'd2000}};
                end else begin
                    if (host_write_link && unit == i && register == 4'h0) begin
                        link_enable[i] <= bus_wdata[0];
                        link_relink[i] <= bus_wdata[1];
                        link_eth_port[i] <= bus_wdata[2];
                    end
                    if (output_write && !bank_refused && unit == i && register == 4'h0) begin
                        out_enable[2*i]      <= bus_wdata[0];
                        out_mode[2*i]        <= bus_wdata[1];
                        out_source[8*i +: 4] <= bus_wdata[11:8];
                    end
                    if (output_write && !bank_refused && unit == i && register == 4'h8) begin
                        out_enable[2*i + 1]      <= bus_wdata[0];
                        out_mode[2*i + 1]        <= bus_wdata[1];
                        out_source[8*i + 4 +: 4] <= bus_wdata[11:8];
                    end
                    if (output_write && !bank_refused && unit == i && register == 4'h1)
                        out_latency[64*i +: 32] <= bus_wdata;
                    if (output_write && !bank_refused && unit == i && register == 4'h9)
                        out_latency[64*i + 32 +: 32] <= bus_wdata;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Ethernet ports and address table
    // ------------------------------------------------------------------------

    reg [2*8-1:0] eth_delay_steps;
    reg [2*3-1:0] eth_delay_wait;
    reg [1:0]     eth_delay_reload;

    generate
        for (i = 0; i < 2; i = i + 1) begin : port_registers
            always @(posedge core_clk) begin
                eth_rx_reset[i]   <= 1'b0;
                eth_delay_load[i] <= 1'b0;
                eth_delay_move[i] <= 1'b0;

                if (core_rst) begin
                    eth_enable[i]             <= 1'b0;
                    eth_flood[12*i +: 12]     <= 12'd0;
                    eth_delay_direction[i]    <= 1'b0;
                    eth_delay_steps[8*i +: 8] <= 8'd0;
                    eth_delay_wait[3*i +: 3]  <= 3'd0;
                    eth_delay_reload[i]       <= 1'b1;
                end else begin
                    eth_delay_reload[i] <= 1'b0;

                    // The delays are not reset with the core, so they are
                    // loaded in the first cycle after it to match the count.
                    if (eth_delay_reload[i])
                        eth_delay_load[i] <= 1'b1;

                    if (host_write_eth && unit == i) begin
                        if (register == 4'h0) begin
                            eth_enable[i]   <= bus_wdata[0];
                            eth_rx_reset[i] <= bus_wdata[1];
                        end
                        if (register == 4'h1)
                            eth_flood[12*i +: 12] <= bus_wdata[11:0];
                        if (register == 4'h3) begin
                            eth_delay_load[i]      <= bus_wdata[0];
                            eth_delay_direction[i] <= bus_wdata[2];
                            if (bus_wdata[1])
                                eth_delay_wait[3*i +: 3] <= 3'd7;
                        end
                    end

                    // The move leaves eight cycles after its write, so a
                    // direction written with it reaches the DELAYF and its
                    // limit flag first.
                    if (eth_delay_wait[3*i +: 3] != 3'd0) begin
                        eth_delay_wait[3*i +: 3] <= eth_delay_wait[3*i +: 3] - 3'd1;
                        if (eth_delay_wait[3*i +: 3] == 3'd1)
                            eth_delay_move[i] <= 1'b1;
                    end

                    // Step count, up when the direction is 0. A move that the
                    // DELAYF ignores at its limit is not counted.
                    if (eth_delay_load[i])
                        eth_delay_steps[8*i +: 8] <= 8'd0;
                    else if (eth_delay_move[i] && !eth_delay_limit[i])
                        eth_delay_steps[8*i +: 8] <= eth_delay_direction[i] ? eth_delay_steps[8*i +: 8] - 8'd1
                                                                            : eth_delay_steps[8*i +: 8] + 8'd1;
                end
            end
        end

        for (i = 0; i < 16; i = i + 1) begin : address_entries
            always @(posedge core_clk)
                if (core_rst) begin
                    da_addr[48*i +: 48] <= 48'd0;
                    da_mask[12*i +: 12] <= 12'd0;
                    da_valid[i]         <= 1'b0;
                end else if (host_write_da && da_entry == i) begin
                    if (!bus_addr[0])
                        da_addr[48*i +: 32] <= bus_wdata;
                    else begin
                        da_addr[48*i + 32 +: 16] <= bus_wdata[15:0];
                        da_mask[12*i +: 12]      <= bus_wdata[27:16];
                        da_valid[i]              <= bus_wdata[31];
                    end
                end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg [31:0] global_data;

    // A read is answered in three steps, because the status bits come from
    // every unit on the die. The address decode is registered first, then the
    // unit word and the global and Ethernet words, and the last step picks
    // the word beside the bus. The bridge holds the address until the answer.
    reg [3:0]  read_register;
    reg        read_global, read_link, read_output, read_eth, read_eth_unit;
    reg        read_swap;
    reg        read_da, read_da_high;
    reg [3:0]  read_da_entry;

    always @(posedge core_clk) begin
        read_register <= register;
        read_global   <= is_global;
        read_swap     <= is_swap;
        read_link     <= is_link;
        read_output   <= is_output;
        read_eth      <= is_eth;
        read_eth_unit <= unit[0];
        read_da       <= is_da;
        read_da_high  <= bus_addr[0];
        read_da_entry <= da_entry;
    end

    // Each link and output unit picks its register, and the twelve words are
    // ORed into the unit word. The select flops of a unit hold its hit in
    // their data, so the twelve sets are not merged. The mapper is free to mix
    // the units into the register select, because the unit words kept as nets
    // placed no shorter.
    reg  [11:0]      unit_link_hit, unit_output_hit;
    reg  [4*12-1:0]  unit_register;
    reg  [32*12-1:0] unit_words;
    reg  [31:0]      unit_any;
    reg  [31:0]      unit_word;
    reg  [31:0]      link_word_i, output_word_i;
    integer          u;

    generate
        for (i = 0; i < 12; i = i + 1) begin : unit_select
            always @(posedge core_clk) begin
                unit_link_hit[i]        <= is_link && unit == i;
                unit_output_hit[i]      <= is_output && unit == i;
                unit_register[4*i +: 4] <= (is_link || is_output) && unit == i ? register : 4'd0;
            end
        end
    endgenerate

    always @(*) begin
        unit_any = 32'd0;
        for (u = 0; u < 12; u = u + 1) begin
            case (unit_register[4*u +: 4])
                4'h0:    link_word_i = {29'd0, link_eth_port[u], 1'b0, link_enable[u]};
                4'h1:    link_word_i = {11'd0, link_phase[5*u +: 5], 1'b0, link_tap[7*u +: 7], 7'd0,
                                        link_aligned[u]};
                4'h2:    link_word_i = link_delay[32*u +: 32];
                4'h3:    link_word_i = {31'd0, link_delay_valid[u]};
                default: link_word_i = 32'd0;
            endcase
            case (unit_register[4*u +: 4])
                4'h0:    output_word_i = {20'd0, out_source[8*u +: 4], 6'd0, out_mode[2*u], out_enable[2*u]};
                4'h1:    output_word_i = out_latency[64*u +: 32];
                4'h2:    output_word_i = {5'd0, out_queue_fill[11*u +: 11], 4'd0, out_fill[12*u +: 12]};
                4'h8:    output_word_i = {20'd0, out_source[8*u + 4 +: 4], 6'd0, out_mode[2*u + 1],
                                          out_enable[2*u + 1]};
                4'h9:    output_word_i = out_latency[64*u + 32 +: 32];
                default: output_word_i = 32'd0;
            endcase
            unit_words[32*u +: 32] = (link_word_i & {32{unit_link_hit[u]}}) |
                                     (output_word_i & {32{unit_output_hit[u]}});
            unit_any = unit_any | unit_words[32*u +: 32];
        end
    end

    always @(posedge core_clk)
        unit_word <= unit_any;

    always @(*) begin
        case (read_register)
            4'h0: global_data = ID_VALUE;
            4'h1: global_data = VERSION_VALUE;
            4'h3: global_data = {4'd0, link_aligned, 4'd0, bank_protect, swap_armed,
                                 right_phase_error, left_phase_error, right_fail, left_fail,
                                 swap_pending, active_bank, tb_loaded,
                                 right_ready, left_ready, pll_lock_sync};
            4'h4: global_data = {27'd0, irq_status};
            4'h5: global_data = {27'd0, irq_enable};
            4'h6: global_data = scratch;
            4'h7: global_data = {phase_status_right, phase_status_left, 6'd0, phase_offset_right,
                                 6'd0, phase_offset_left};
            4'h8: global_data = tb_prog[31:0];
            4'h9: global_data = tb_prog[63:32];
            4'hA: global_data = tb_offset[31:0];
            4'hB: global_data = offset_snapshot;
            4'hC: global_data = sync_last;
            4'hD: global_data = sync_period;
            4'hE: global_data = inject;
            4'hF: global_data = local_count;
            default: global_data = 32'd0;
        endcase
    end

    reg [31:0] eth_data;

    always @(*) begin
        case (read_register)
            4'h0: eth_data = {31'd0, eth_enable[read_eth_unit]};
            4'h1: eth_data = {20'd0, eth_flood[12*read_eth_unit +: 12]};
            4'h2: eth_data = {eth_rx_clock_ok[read_eth_unit], 3'd0, eth_tx_fill[12*read_eth_unit +: 12],
                              4'd0, eth_rx_fill[12*read_eth_unit +: 12]};
            4'h3: eth_data = {8'd0, eth_delay_steps[8*read_eth_unit +: 8], 7'd0, eth_delay_limit[read_eth_unit],
                              5'd0, eth_delay_direction[read_eth_unit], 2'd0};
            default: eth_data = 32'd0;
        endcase
    end

    // The table is read from a distributed RAM copy written with the
    // entries, because a multiplexer over the 976 entry bits took about 900
    // LUTs. The copy is not reset, so a word reads 0 until it is written
    // after the core reset, as the entry registers do.
    reg [31:0] da_low_copy  [0:15];
    reg [28:0] da_high_copy [0:15];
    reg [15:0] da_low_written;
    reg [15:0] da_high_written;

    always @(posedge core_clk)
        if (host_write_da && !core_rst) begin
            if (!bus_addr[0])
                da_low_copy[da_entry] <= bus_wdata;
            else
                da_high_copy[da_entry] <= {bus_wdata[31], bus_wdata[27:0]};
        end

    always @(posedge core_clk)
        if (core_rst) begin
            da_low_written  <= 16'd0;
            da_high_written <= 16'd0;
        end else if (host_write_da) begin
            if (!bus_addr[0])
                da_low_written[da_entry] <= 1'b1;
            else
                da_high_written[da_entry] <= 1'b1;
        end

    wire [31:0] da_low_word  = da_low_copy[read_da_entry];
    wire [28:0] da_high_word = da_high_copy[read_da_entry];
    wire [31:0] da_data = read_da_high ? (da_high_written[read_da_entry] ?
                                          {da_high_word[28], 3'd0, da_high_word[27:0]} : 32'd0)
                                       : (da_low_written[read_da_entry] ? da_low_word : 32'd0);

    // Global, Ethernet and address words one step ahead of the answer
    reg [31:0] global_word;
    reg [31:0] eth_word;
    reg [31:0] da_word;

    always @(posedge core_clk) begin
        global_word <= read_swap ? (read_register[0] ? swap_last : swap_time) : global_data;
        eth_word    <= eth_data;
        da_word     <= da_data;
    end

    wire [31:0] read_word = read_global || read_swap ? global_word :
                            read_link   ? unit_word   :
                            read_output ? unit_word   :
                            read_eth    ? eth_word    :
                            read_da     ? da_word     : 32'd0;

    // ------------------------------------------------------------------------
    // Access sequencer
    // ------------------------------------------------------------------------

    localparam ACCESS_IDLE    = 2'd0;
    localparam ACCESS_PATH    = 2'd1;
    localparam ACCESS_COUNTER = 2'd2;
    localparam ACCESS_READ    = 2'd3;

    reg [1:0] access_state;
    reg [5:0] access_timer;
    reg [3:0] access_router;

    wire [9:0] counter_index = bus_addr[9:0];

    always @(posedge core_clk) begin
        bus_ack <= 1'b0;
        pt_wr   <= 12'd0;
        pt_rd   <= 12'd0;
        cnt_rd  <= 1'b0;

        if (core_rst) begin
            access_state    <= ACCESS_IDLE;
            offset_snapshot <= 32'd0;
        end else begin
            case (access_state)
                ACCESS_IDLE:
                    if (bus_req) begin
                        pt_bank  <= bus_addr[8];
                        pt_addr  <= bus_addr[7:0];
                        pt_wdata <= bus_wdata[12:0];
                        access_router <= path_router;
                        access_timer  <= 6'd0;

                        if (is_path && !bus_write) begin
                            pt_rd[path_router] <= 1'b1;
                            access_state <= ACCESS_PATH;
                        end else if (is_counter && !bus_write) begin
                            cnt_rd       <= 1'b1;
                            cnt_index    <= counter_index;
                            access_state <= ACCESS_COUNTER;
                        end else if (!bus_write) begin
                            access_state <= ACCESS_READ;
                        end else begin
                            if (is_path && !bank_refused)
                                pt_wr[path_router] <= 1'b1;
                            bus_ack   <= 1'b1;
                            bus_rdata <= 32'd0;
                        end
                    end

                // The answer leaves two cycles after the request, and the
                // high offset word is kept with the low one it belongs to
                ACCESS_READ: begin
                    access_timer <= access_timer + 6'd1;
                    if (access_timer == 6'd0 && read_global && read_register == 4'hA)
                        offset_snapshot <= tb_offset[63:32];
                    if (access_timer == 6'd1) begin
                        bus_ack      <= 1'b1;
                        bus_rdata    <= read_word;
                        access_state <= ACCESS_IDLE;
                    end
                end

                ACCESS_PATH: begin
                    access_timer <= access_timer + 6'd1;
                    if (pt_rvalid[access_router]) begin
                        bus_ack      <= 1'b1;
                        bus_rdata    <= {19'd0, pt_rdata[13*access_router +: 13]};
                        access_state <= ACCESS_IDLE;
                    end else if (access_timer == WAIT_CYCLES - 1) begin
                        bus_ack      <= 1'b1;
                        bus_rdata    <= 32'hFFFF_FFFF;
                        access_state <= ACCESS_IDLE;
                    end
                end

                default: begin
                    access_timer <= access_timer + 6'd1;
                    if (cnt_rvalid) begin
                        bus_ack      <= 1'b1;
                        bus_rdata    <= cnt_rdata;
                        access_state <= ACCESS_IDLE;
                    end else if (access_timer == WAIT_CYCLES - 1) begin
                        bus_ack      <= 1'b1;
                        bus_rdata    <= 32'hFFFF_FFFF;
                        access_state <= ACCESS_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
