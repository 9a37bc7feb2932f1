// ----------------------------------------------------------------------------
// fhs_core.v  Links, router, delay lines, time base and host port
// ----------------------------------------------------------------------------

module fhs_core (
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        core_rst_stage,
    input  wire        core_rst_set,
    input  wire        mac_tx_clk,
    input  wire        mac_rst,
    input  wire        reg_clk,
    input  wire        reg_rst,
    input  wire        eclk_left,
    input  wire        eclk_right,
    input  wire        sclk_left,
    input  wire        sclk_right,
    input  wire        sclk_mid_left,
    input  wire        sclk_mid_right,
    input  wire        sclk_rst_left,
    input  wire        sclk_rst_right,
    input  wire        pll_lock,
    input  wire        side_ready_left,
    input  wire        side_ready_right,
    input  wire        side_fail_left,
    input  wire        side_fail_right,
    input  wire        phase_error_left,
    input  wire        phase_error_right,
    output wire        side_reset_left,
    output wire        side_reset_right,
    output wire [1:0]  phase_offset_left,
    output wire [1:0]  phase_offset_right,
    input  wire [7:0]  phase_status_left,
    input  wire [7:0]  phase_status_right,

    input  wire [11:0] link_rx,
    output wire [11:0] link_tx,
    input  wire        sync_in,

    input  wire [1:0]  rgmii_rxc,
    input  wire [7:0]  rgmii_rxd,
    input  wire [1:0]  rgmii_rx_ctl,
    output wire [1:0]  rgmii_txc,
    output wire [7:0]  rgmii_txd,
    output wire [1:0]  rgmii_tx_ctl,
    output wire [1:0]  rgmii_phy_reset_n,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        spi_miso_oe,
    output wire        irq,

    output wire [3:0]  status_led
);

    localparam LINKS = 12;
    localparam LANE  = 36;

    // ---- Core reset copies ---------------------------------------------

    // The last stage of the core reset synchronizer is repeated for every
    // unit, so no single net carries the reset to all flip-flops of the die.
    // Each copy has the input and the asynchronous set of core_rst itself, so
    // every copy equals core_rst in every cycle. flow/synth.ys keeps the
    // copies apart, because opt_merge would fold them back into one.
    localparam RESET_TIMEBASE = 0;
    localparam RESET_XBAR     = 1;
    localparam RESET_FORWARD  = 2;
    localparam RESET_BRIDGE   = 3;
    localparam RESET_REGS     = 4;
    localparam RESET_STATS    = 5;
    localparam RESET_RX       = 6;
    localparam RESET_ROUTE    = RESET_RX + LINKS;
    localparam RESET_REASM    = RESET_ROUTE + LINKS;
    localparam RESET_PORT     = RESET_REASM + LINKS;
    localparam RESET_GRID     = RESET_PORT + LINKS;
    localparam RESET_ETH      = RESET_GRID + LINKS;
    localparam RESET_COPIES   = RESET_ETH + 6;

    (* local_copy *) reg [RESET_COPIES-1:0] core_rst_copy;

    genvar copy;
    generate
        for (copy = 0; copy < RESET_COPIES; copy = copy + 1) begin : reset_copy
            always @(posedge core_clk or posedge core_rst_set)
                if (core_rst_set)
                    core_rst_copy[copy] <= 1'b1;
                else
                    core_rst_copy[copy] <= core_rst_stage;
        end
    endgenerate

    // ---- mac_tx_clk reset -----------------------------------------------

    // CTRL.mac_reset resets the mac_tx_clk logic alone. The pulse is held for
    // eight core_clk cycles and taken into mac_tx_clk through two flops.
    wire       mac_reset_req;
    reg  [2:0] mac_reset_hold;
    reg        mac_reset_level;
    reg        mac_reset_meta;
    reg        mac_reset_sync;

    always @(posedge core_clk)
        if (core_rst || mac_reset_req) begin
            mac_reset_hold  <= 3'd0;
            mac_reset_level <= mac_reset_req;
        end else if (mac_reset_level) begin
            mac_reset_hold  <= mac_reset_hold + 3'd1;
            mac_reset_level <= (mac_reset_hold != 3'd7);
        end

    always @(posedge mac_tx_clk) begin
        mac_reset_meta <= mac_reset_level;
        mac_reset_sync <= mac_reset_meta;
    end

    // One registered copy per user, because the OR of the two resets
    // otherwise reaches across the die to every mac_tx_clk unit
    localparam MAC_RESET_TIMEBASE = 0;
    localparam MAC_RESET_PORT     = 1;
    localparam MAC_RESET_COPIES   = 5;

    (* local_copy *) reg [MAC_RESET_COPIES-1:0] mac_rst_copy;

    generate
        for (copy = 0; copy < MAC_RESET_COPIES; copy = copy + 1) begin : mac_reset_copy
            always @(posedge mac_tx_clk)
                mac_rst_copy[copy] <= mac_rst || mac_reset_sync;
        end
    endgenerate

    // ---- Time base -----------------------------------------------------

    wire        tb_arm;
    wire [63:0] tb_prog;
    wire [31:0] sync_period;
    wire [31:0] local_count;
    wire [31:0] mac_time;
    wire [63:0] tb_offset;
    wire        tb_loaded;
    wire [31:0] sync_last;
    wire [7:0]  tb_events;

    timebase timebase (
        .core_clk    (core_clk),
        .core_rst    (core_rst_copy[RESET_TIMEBASE]),
        .mac_tx_clk  (mac_tx_clk),
        .mac_rst     (mac_rst_copy[MAC_RESET_TIMEBASE]),
        .mac_hold    (mac_reset_level),
        .sync_pad    (sync_in),
        .arm         (tb_arm),
        .prog        (tb_prog),
        .sync_period (sync_period),
        .local_count (local_count),
        .mac_time    (mac_time),
        .offset      (tb_offset),
        .tb_loaded   (tb_loaded),
        .sync_last   (sync_last),
        .events      (tb_events)
    );

    // ---- Configuration and status buses --------------------------------

    wire [LINKS-1:0]      link_enable;
    wire [LINKS-1:0]      link_relink;
    wire [LINKS-1:0]      link_eth_port;
    wire [LINKS-1:0]      link_aligned;
    wire [LINKS*7-1:0]    link_tap;
    wire [LINKS*5-1:0]    link_phase;
    wire [LINKS*32-1:0]   link_delay;
    wire [LINKS-1:0]      link_delay_valid;
    wire [LINKS*8-1:0]    link_events;

    wire [LINKS*2-1:0]    out_enable;
    wire [LINKS*2-1:0]    out_mode;
    wire [LINKS*8-1:0]    out_source;
    wire [LINKS*64-1:0]   out_latency;
    wire [LINKS-1:0]      out_lost_start;
    wire [LINKS-1:0]      out_held;
    wire [LINKS*12-1:0]   out_fill;
    wire [LINKS*11-1:0]   out_queue_fill;
    wire [LINKS*16-1:0]   out_events;
    wire [LINKS*4-1:0]    queue_events;
    wire [LINKS-1:0]      out_violation;

    wire                  active_bank;
    wire [LINKS-1:0]      old_open;
    wire [LINKS-1:0]      on_bank;
    wire [LINKS-1:0]      select_lost;
    wire                  refuse_event;
    wire [LINKS-1:0]      pt_wr;
    wire [LINKS-1:0]      pt_rd;
    wire                  pt_bank;
    wire [7:0]            pt_addr;
    wire [12:0]           pt_wdata;
    wire [LINKS-1:0]      pt_rvalid;
    wire [LINKS*13-1:0]   pt_rdata;
    wire [LINKS*8-1:0]    router_events;

    wire [LINKS-1:0]      router_inj_arm;
    wire [LINKS-1:0]      router_inj_done;
    wire [LINKS-1:0]      out_inj_arm;
    wire [LINKS-1:0]      out_inj_done;
    wire [LINKS-1:0]      queue_inj_arm;
    wire [LINKS-1:0]      queue_inj_done;
    wire [LINKS-1:0]      reasm_inj_arm;
    wire [LINKS-1:0]      reasm_inj_done;
    wire [1:0]            rxfifo_inj_arm;
    wire [1:0]            rxfifo_inj_done;
    wire [1:0]            txfifo_inj_arm;
    wire [1:0]            txfifo_inj_done;
    wire [6:0]            inj_bit;
    wire                  inj_double;
    wire                  inj_header;

    wire [LINKS*LANE-1:0] lanes_in;
    wire [LINKS*LANE-1:0] lanes_out;

    // ---- Bank swap distribution ----------------------------------------

    // The routers see STATUS.active_bank two cycles after the swap cycle.
    // The marker follows their bank input by the lane latency less one, so
    // it reaches the selection stage with the beats the routers took in the
    // cycle before they saw the swap.
    localparam SWAP_ROUTER  = 2;
    localparam MARKER_DELAY = 12;

    reg [SWAP_ROUTER-1:0]  route_bank_pipe;
    reg [MARKER_DELAY-1:0] marker_pipe;

    always @(posedge core_clk)
        if (core_rst) begin
            route_bank_pipe <= {SWAP_ROUTER{1'b0}};
            marker_pipe     <= {MARKER_DELAY{1'b0}};
        end else begin
            route_bank_pipe <= {route_bank_pipe[SWAP_ROUTER-2:0], active_bank};
            marker_pipe     <= {marker_pipe[MARKER_DELAY-2:0], route_bank_pipe[SWAP_ROUTER-1]};
        end

    wire route_bank = route_bank_pipe[SWAP_ROUTER-1];
    wire marker     = marker_pipe[MARKER_DELAY-1];

    // ---- Side of every link --------------------------------------------

    // Links 0 to 5 sit on the left edge and 6 to 11 on the right
    wire [LINKS-1:0] unit_eclk     = {{6{eclk_right}},     {6{eclk_left}}};
    wire [LINKS-1:0] unit_sclk     = {{6{sclk_right}},     {6{sclk_left}}};
    wire [LINKS-1:0] unit_sclk_rst = {{6{sclk_rst_right}}, {6{sclk_rst_left}}};
    wire [LINKS-1:0] unit_sclk_mid = {{6{sclk_mid_right}}, {6{sclk_mid_left}}};

    // ---- Control frames between links and MACs -------------------------

    wire [LINKS-1:0]      reasm_head_valid;
    wire [LINKS*48-1:0]   reasm_head;
    wire [LINKS-1:0]      reasm_valid;
    wire [LINKS*16-1:0]   reasm_data;
    wire [LINKS-1:0]      reasm_last;
    wire [LINKS-1:0]      reasm_ready;
    wire [LINKS-1:0]      reasm_drop;
    wire [LINKS*8-1:0]    reasm_events;
    wire [LINKS-1:0]      reasm_parity_error;

    wire [LINKS-1:0]      q_wr_valid;
    wire [LINKS*16-1:0]   q_wr_data;
    wire [LINKS-1:0]      q_wr_commit;
    wire [LINKS*48-1:0]   q_wr_head;
    wire [LINKS-1:0]      q_wr_abort;
    wire [LINKS-1:0]      q_wr_ready;
    wire [LINKS*11-1:0]   q_free;
    wire [LINKS-1:0]      queue_drop;

    // ---- Links, routers and transmitters -------------------------------

    genvar i;
    generate
        for (i = 0; i < LINKS; i = i + 1) begin : reasm_parity
            assign reasm_parity_error[i] = reasm_events[8*i + 7];
        end
    endgenerate

    generate
        for (i = 0; i < LINKS; i = i + 1) begin : link_rx_g
            wire        fr_valid, fr_sop, fr_eop;
            wire [7:0]  fr_data;
            wire [2:0]  fr_status;
            wire [31:0] fr_t_rx;
            wire        cf_valid, cf_sof, cf_eof;
            wire [7:0]  cf_data;
            wire [2:0]  cf_kind;
            wire [31:0] cf_t_rx;

            link_rx rx (
                .eclk         (unit_eclk[i]),
                .sclk         (unit_sclk[i]),
                .sclk_rst     (unit_sclk_rst[i]),
                .sclk_mid     (unit_sclk_mid[i]),
                .pad_in       (link_rx[i]),
                .core_clk     (core_clk),
                .core_rst     (core_rst_copy[RESET_RX + i]),
                .local_count  (local_count),
                .enable       (link_enable[i]),
                .relink_req   (link_relink[i]),
                .side_ready   ((i < 6) ? side_ready_left : side_ready_right),
                .tb_loaded    (tb_loaded),
                .tb_offset_lo (tb_offset[31:0]),
                .aligned      (link_aligned[i]),
                .rx_phase     (link_phase[i*5 +: 5]),
                .rx_tap       (link_tap[i*7 +: 7]),
                .delay_d      (link_delay[i*32 +: 32]),
                .delay_valid  (link_delay_valid[i]),
                .fr_valid     (fr_valid),
                .fr_sop       (fr_sop),
                .fr_eop       (fr_eop),
                .fr_data      (fr_data),
                .fr_status    (fr_status),
                .fr_t_rx      (fr_t_rx),
                .cf_valid     (cf_valid),
                .cf_sof       (cf_sof),
                .cf_eof       (cf_eof),
                .cf_data      (cf_data),
                .cf_kind      (cf_kind),
                .cf_t_rx      (cf_t_rx),
                .events       (link_events[i*8 +: 8])
            );

            router route (
                .core_clk     (core_clk),
                .core_rst     (core_rst_copy[RESET_ROUTE + i]),
                .fr_valid     (fr_valid),
                .fr_sop       (fr_sop),
                .fr_eop       (fr_eop),
                .fr_data      (fr_data),
                .fr_status    (fr_status),
                .fr_t_rx      (fr_t_rx),
                .delay_d      (link_delay[i*32 +: 32]),
                .delay_valid  (link_delay_valid[i]),
                .tb_loaded    (tb_loaded),
                .tb_offset_lo (tb_offset[31:0]),
                .active_bank  (route_bank),
                .pt_wr        (pt_wr[i]),
                .pt_bank      (pt_bank),
                .pt_addr      (pt_addr),
                .pt_wdata     (pt_wdata),
                .pt_rd        (pt_rd[i]),
                .pt_rvalid    (pt_rvalid[i]),
                .pt_rdata     (pt_rdata[i*13 +: 13]),
                .inj_arm      (router_inj_arm[i]),
                .inj_bit      (inj_bit[5:0]),
                .inj_double   (inj_double),
                .inj_done     (router_inj_done[i]),
                .lane         (lanes_in[i*LANE +: LANE]),
                .old_open     (old_open[i]),
                .events       (router_events[i*8 +: 8])
            );

            reasm reassembly (
                .clk           (core_clk),
                .rst           (core_rst_copy[RESET_REASM + i]),
                .cf_valid      (cf_valid),
                .cf_sof        (cf_sof),
                .cf_eof        (cf_eof),
                .cf_data       (cf_data),
                .cf_kind       (cf_kind),
                .cf_t_rx       (cf_t_rx),
                .rd_head_valid (reasm_head_valid[i]),
                .rd_head       (reasm_head[i*48 +: 48]),
                .rd_valid      (reasm_valid[i]),
                .rd_data       (reasm_data[i*16 +: 16]),
                .rd_last       (reasm_last[i]),
                .rd_ready      (reasm_ready[i]),
                .rd_drop       (reasm_drop[i]),
                .fill          (),
                .inj_arm       (reasm_inj_arm[i]),
                .inj_bit       (inj_bit[4:0]),
                .inj_double    (inj_double),
                .inj_header    (inj_header),
                .inj_done      (reasm_inj_done[i]),
                .events        (reasm_events[i*8 +: 8])
            );
        end
    endgenerate

    wire [LINKS*4-1:0] out_source0, out_source1;

    generate
        for (i = 0; i < LINKS; i = i + 1) begin : source_banks
            assign out_source0[4*i +: 4] = out_source[8*i +: 4];
            assign out_source1[4*i +: 4] = out_source[8*i + 4 +: 4];
        end
    endgenerate

    xbar xbar (
        .core_clk   (core_clk),
        .core_rst   (core_rst_copy[RESET_XBAR]),
        .lanes_in   (lanes_in),
        .out_src0   (out_source0),
        .out_src1   (out_source1),
        .marker     (marker),
        .lanes_out  (lanes_out),
        .on_bank    (on_bank),
        .lost_start (select_lost)
    );

    // ---- Outputs -------------------------------------------------------

    generate
        for (i = 0; i < LINKS; i = i + 1) begin : out_g
            wire       tx_valid, tx_k;
            wire [7:0] tx_data;

            // Every output keeps its own copy of the slot grid, because the
            // strobe and slot time of a shared grid reached all twelve
            // schedulers across the die. The copies are identical and are
            // kept apart by the synthesis script.
            wire        slot_strobe;
            wire [31:0] slot_time;

            slot_grid grid (
                .core_clk    (core_clk),
                .core_rst    (core_rst_copy[RESET_GRID + i]),
                .local_count (local_count),
                .slot_strobe (slot_strobe),
                .slot_time   (slot_time)
            );

            out_port #(.OUTPUT(i)) port (
                .core_clk       (core_clk),
                .core_rst       (core_rst_copy[RESET_PORT + i]),
                .lane           (lanes_out[i*LANE +: LANE]),
                .cfg_enable     (out_enable[i*2 +: 2]),
                .cfg_mode       (out_mode[i*2 +: 2]),
                .cfg_latency    (out_latency[i*64 +: 64]),
                .tb_loaded      (tb_loaded),
                .tb_offset_lo   (tb_offset[31:0]),
                .slot_strobe    (slot_strobe),
                .slot_time      (slot_time),
                .inj_arm        (out_inj_arm[i]),
                .inj_bit        (inj_bit),
                .inj_double     (inj_double),
                .inj_header     (inj_header),
                .inj_done       (out_inj_done[i]),
                .q_wr_valid     (q_wr_valid[i]),
                .q_wr_data      (q_wr_data[i*16 +: 16]),
                .q_wr_commit    (q_wr_commit[i]),
                .q_wr_head      (q_wr_head[i*48 +: 48]),
                .q_wr_abort     (q_wr_abort[i]),
                .q_wr_ready     (q_wr_ready[i]),
                .q_wr_free      (q_free[i*11 +: 11]),
                .q_fill         (out_queue_fill[i*11 +: 11]),
                .q_inj_arm      (queue_inj_arm[i]),
                .q_inj_done     (queue_inj_done[i]),
                .q_events       (queue_events[i*4 +: 4]),
                .tx_valid       (tx_valid),
                .tx_k           (tx_k),
                .tx_data        (tx_data),
                .fill_words     (out_fill[i*12 +: 12]),
                .rule_violation (out_violation[i]),
                .lost_start     (out_lost_start[i]),
                .held_frame     (out_held[i]),
                .events         (out_events[i*16 +: 16])
            );

            link_tx tx (
                .core_clk (core_clk),
                .core_rst (core_rst_copy[RESET_GRID + i]),
                .tx_valid (tx_valid),
                .tx_k     (tx_k),
                .tx_data  (tx_data),
                .eclk     (unit_eclk[i]),
                .sclk     (unit_sclk[i]),
                .sclk_rst (unit_sclk_rst[i]),
                .sclk_mid (unit_sclk_mid[i]),
                .pad_out  (link_tx[i])
            );
        end
    endgenerate

    // ---- Ethernet ports ------------------------------------------------

    wire [1:0]    eth_enable;
    wire [1:0]    eth_rx_reset;
    wire [2*12-1:0] eth_flood;
    wire [2*12-1:0] eth_rx_fill;
    wire [2*12-1:0] eth_tx_fill;
    wire [1:0]    eth_rx_clock_ok;
    wire [1:0]    eth_delay_load;
    wire [1:0]    eth_delay_move;
    wire [1:0]    eth_delay_direction;
    wire [1:0]    eth_delay_limit;
    wire [16*48-1:0] da_addr;
    wire [16*12-1:0] da_mask;
    wire [15:0]   da_valid;

    wire [1:0]    mac_rx_head_valid;
    wire [2*48-1:0] mac_rx_head;
    wire [1:0]    mac_rx_valid;
    wire [2*16-1:0] mac_rx_data;
    wire [1:0]    mac_rx_last;
    wire [1:0]    mac_rx_ready;
    wire [1:0]    mac_rx_drop;
    wire [2*8-1:0] mac_rx_events;
    wire [2*8-1:0] mac_tx_events;
    wire [2*8-1:0] fwd_events;
    wire [2*12-1:0] arb_fcs_drop;
    wire [LINKS-1:0] reasm_ready_port [0:1];
    wire [LINKS-1:0] reasm_drop_port [0:1];
    wire [3:0]    byte_add_valid;
    wire [4*11-1:0] byte_add_value;

    // A lock loss stops core_clk, so the PHY resets assert with the lock
    reg  [1:0]    phy_run;

    always @(posedge core_clk or negedge pll_lock)
        if (!pll_lock)
            phy_run <= 2'b00;
        else
            phy_run <= core_rst ? 2'b00 : eth_enable;

    assign rgmii_phy_reset_n = phy_run;

    generate
        for (i = 0; i < 2; i = i + 1) begin : eth_g
            wire        tx_wr_valid, tx_wr_commit, tx_wr_abort, tx_wr_ready;
            wire [15:0] tx_wr_data;
            wire [47:0] tx_wr_head;
            wire [11:0] tx_wr_free;

            rgmii_rx #(.PORT(i)) rx (
                .rxc           (rgmii_rxc[i]),
                .rxd           (rgmii_rxd[i*4 +: 4]),
                .rx_ctl        (rgmii_rx_ctl[i]),
                .mac_tx_clk    (mac_tx_clk),
                .mac_rst       (mac_rst_copy[MAC_RESET_PORT + 2 * i]),
                .mac_time      (mac_time),
                .core_clk      (core_clk),
                .core_rst      (core_rst_copy[RESET_ETH + 3 * i]),
                .enable        (eth_enable[i]),
                .port_reset    (eth_rx_reset[i]),
                .delay_load    (eth_delay_load[i]),
                .delay_move    (eth_delay_move[i]),
                .delay_direction (eth_delay_direction[i]),
                .delay_limit   (eth_delay_limit[i]),
                .rd_head_valid (mac_rx_head_valid[i]),
                .rd_head       (mac_rx_head[i*48 +: 48]),
                .rd_valid      (mac_rx_valid[i]),
                .rd_data       (mac_rx_data[i*16 +: 16]),
                .rd_last       (mac_rx_last[i]),
                .rd_ready      (mac_rx_ready[i]),
                .rd_drop       (mac_rx_drop[i]),
                .fill          (eth_rx_fill[i*12 +: 12]),
                .clock_ok      (eth_rx_clock_ok[i]),
                .inj_arm       (rxfifo_inj_arm[i]),
                .inj_bit       (inj_bit[4:0]),
                .inj_double    (inj_double),
                .inj_header    (inj_header),
                .inj_done      (rxfifo_inj_done[i]),
                .events        (mac_rx_events[i*8 +: 8]),
                .bytes_valid   (byte_add_valid[i]),
                .bytes         (byte_add_value[i*11 +: 11])
            );

            eth_tx_arb #(.PORT(i)) arb (
                .clk            (core_clk),
                .rst            (core_rst_copy[RESET_ETH + 3 * i + 1]),
                .link_port      (link_eth_port),
                .src_head_valid (reasm_head_valid),
                .src_head       (reasm_head),
                .src_valid      (reasm_valid),
                .src_data       (reasm_data),
                .src_last       (reasm_last),
                .src_parity_error (reasm_parity_error),
                .src_ready      (reasm_ready_port[i]),
                .src_drop       (reasm_drop_port[i]),
                .wr_valid       (tx_wr_valid),
                .wr_data        (tx_wr_data),
                .wr_commit      (tx_wr_commit),
                .wr_head        (tx_wr_head),
                .wr_abort       (tx_wr_abort),
                .wr_ready       (tx_wr_ready),
                .wr_free        (tx_wr_free),
                .fcs_drop       (arb_fcs_drop[i*12 +: 12])
            );

            rgmii_tx #(.PORT(i)) tx (
                .core_clk    (core_clk),
                .core_rst    (core_rst_copy[RESET_ETH + 3 * i + 2]),
                .wr_valid    (tx_wr_valid),
                .wr_data     (tx_wr_data),
                .wr_commit   (tx_wr_commit),
                .wr_head     (tx_wr_head),
                .wr_abort    (tx_wr_abort),
                .wr_ready    (tx_wr_ready),
                .wr_free     (tx_wr_free),
                .fill        (eth_tx_fill[i*12 +: 12]),
                .mac_tx_clk  (mac_tx_clk),
                .mac_rst     (mac_rst_copy[MAC_RESET_PORT + 2 * i + 1]),
                .mac_time    (mac_time),
                .enable      (eth_enable[i]),
                .txc         (rgmii_txc[i]),
                .txd         (rgmii_txd[i*4 +: 4]),
                .tx_ctl      (rgmii_tx_ctl[i]),
                .inj_arm     (txfifo_inj_arm[i]),
                .inj_bit     (inj_bit[4:0]),
                .inj_double  (inj_double),
                .inj_header  (inj_header),
                .inj_done    (txfifo_inj_done[i]),
                .events      (mac_tx_events[i*8 +: 8]),
                .bytes_valid (byte_add_valid[2 + i]),
                .bytes       (byte_add_value[(2 + i)*11 +: 11])
            );
        end
    endgenerate

    // A link belongs to one port, so only that port's arbiter reads its buffer
    assign reasm_ready = (reasm_ready_port[0] & ~link_eth_port) | (reasm_ready_port[1] & link_eth_port);
    assign reasm_drop  = (reasm_drop_port[0]  & ~link_eth_port) | (reasm_drop_port[1]  & link_eth_port);

    eth_fwd forward (
        .clk           (core_clk),
        .rst           (core_rst_copy[RESET_FORWARD]),
        .rx_head_valid (mac_rx_head_valid),
        .rx_head       (mac_rx_head),
        .rx_valid      (mac_rx_valid),
        .rx_data       (mac_rx_data),
        .rx_last       (mac_rx_last),
        .rx_parity_error ({mac_rx_events[15], mac_rx_events[7]}),
        .rx_ready      (mac_rx_ready),
        .rx_drop       (mac_rx_drop),
        .da_addr       (da_addr),
        .da_mask       (da_mask),
        .da_valid      (da_valid),
        .flood_mask    (eth_flood),
        .q_wr_valid    (q_wr_valid),
        .q_wr_data     (q_wr_data),
        .q_wr_commit   (q_wr_commit),
        .q_wr_head     (q_wr_head),
        .q_wr_abort    (q_wr_abort),
        .q_wr_ready    (q_wr_ready),
        .q_free        (q_free),
        .port_events   (fwd_events),
        .queue_drop    (queue_drop)
    );

    // ---- Host port -----------------------------------------------------

    wire        host_req, host_write, host_done;
    wire [15:0] host_addr;
    wire [31:0] host_wdata, host_rdata;
    wire        bus_req, bus_write, bus_ack;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata, bus_rdata;

    spi_port spi (
        .reg_clk     (reg_clk),
        .reg_rst     (reg_rst),
        .spi_sck     (spi_sck),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .spi_miso_oe (spi_miso_oe),
        .host_req    (host_req),
        .host_write  (host_write),
        .host_addr   (host_addr),
        .host_wdata  (host_wdata),
        .host_done   (host_done),
        .host_rdata  (host_rdata)
    );

    reg_bridge bridge (
        .reg_clk    (reg_clk),
        .reg_rst    (reg_rst),
        .host_req   (host_req),
        .host_write (host_write),
        .host_addr  (host_addr),
        .host_wdata (host_wdata),
        .host_done  (host_done),
        .host_rdata (host_rdata),
        .core_clk   (core_clk),
        .core_rst   (core_rst_copy[RESET_BRIDGE]),
        .bus_req    (bus_req),
        .bus_write  (bus_write),
        .bus_addr   (bus_addr),
        .bus_wdata  (bus_wdata),
        .bus_ack    (bus_ack),
        .bus_rdata  (bus_rdata)
    );

    wire        cnt_rd, cnt_rvalid;
    wire [9:0]  cnt_index;
    wire [31:0] cnt_rdata;
    wire [4:0]  alarm;
    wire        bank_swap;

    regfile regs (
        .core_clk          (core_clk),
        .core_rst          (core_rst_copy[RESET_REGS]),
        .bus_req           (bus_req),
        .bus_write         (bus_write),
        .bus_addr          (bus_addr),
        .bus_wdata         (bus_wdata),
        .bus_ack           (bus_ack),
        .bus_rdata         (bus_rdata),
        .tb_arm            (tb_arm),
        .bank_swap         (bank_swap),
        .active_bank       (active_bank),
        .side_reset_left   (side_reset_left),
        .side_reset_right  (side_reset_right),
        .mac_reset         (mac_reset_req),
        .tb_prog           (tb_prog),
        .sync_period       (sync_period),
        .phase_offset_left (phase_offset_left),
        .phase_offset_right(phase_offset_right),
        .phase_status_left (phase_status_left),
        .phase_status_right(phase_status_right),
        .pll_lock          (pll_lock),
        .left_ready        (side_ready_left),
        .right_ready       (side_ready_right),
        .left_fail         (side_fail_left),
        .right_fail        (side_fail_right),
        .left_phase_error  (phase_error_left),
        .right_phase_error (phase_error_right),
        .tb_loaded         (tb_loaded),
        .tb_offset         (tb_offset),
        .sync_last         (sync_last),
        .local_count       (local_count),
        .link_enable       (link_enable),
        .link_relink       (link_relink),
        .link_eth_port     (link_eth_port),
        .link_aligned      (link_aligned),
        .link_tap          (link_tap),
        .link_phase        (link_phase),
        .link_delay        (link_delay),
        .link_delay_valid  (link_delay_valid),
        .out_enable        (out_enable),
        .out_mode          (out_mode),
        .out_source        (out_source),
        .out_latency       (out_latency),
        .out_fill          (out_fill),
        .out_queue_fill    (out_queue_fill),
        .eth_enable        (eth_enable),
        .eth_rx_reset      (eth_rx_reset),
        .eth_flood         (eth_flood),
        .eth_rx_fill       (eth_rx_fill),
        .eth_tx_fill       (eth_tx_fill),
        .eth_rx_clock_ok   (eth_rx_clock_ok),
        .eth_delay_load    (eth_delay_load),
        .eth_delay_move    (eth_delay_move),
        .eth_delay_direction(eth_delay_direction),
        .eth_delay_limit   (eth_delay_limit),
        .da_addr           (da_addr),
        .da_mask           (da_mask),
        .da_valid          (da_valid),
        .pt_wr             (pt_wr),
        .pt_rd             (pt_rd),
        .pt_bank           (pt_bank),
        .pt_addr           (pt_addr),
        .pt_wdata          (pt_wdata),
        .pt_rvalid         (pt_rvalid),
        .pt_rdata          (pt_rdata),
        .router_inj_arm    (router_inj_arm),
        .router_inj_done   (router_inj_done),
        .out_inj_arm       (out_inj_arm),
        .out_inj_done      (out_inj_done),
        .queue_inj_arm     (queue_inj_arm),
        .queue_inj_done    (queue_inj_done),
        .reasm_inj_arm     (reasm_inj_arm),
        .reasm_inj_done    (reasm_inj_done),
        .rxfifo_inj_arm    (rxfifo_inj_arm),
        .rxfifo_inj_done   (rxfifo_inj_done),
        .txfifo_inj_arm    (txfifo_inj_arm),
        .txfifo_inj_done   (txfifo_inj_done),
        .inj_bit           (inj_bit),
        .inj_double        (inj_double),
        .inj_header        (inj_header),
        .cnt_rd            (cnt_rd),
        .cnt_index         (cnt_index),
        .cnt_rvalid        (cnt_rvalid),
        .cnt_rdata         (cnt_rdata),
        .old_open          (old_open),
        .on_bank           (on_bank),
        .refuse_event      (refuse_event),
        .alarm             (alarm),
        .irq               (irq)
    );

    // ---- Counters ------------------------------------------------------

    // Event strobes in counter order, n = base + k. Bit k1 of every unit is
    // the high word of the 64-bit counter at k0 and has no strobe.
    wire [LINKS*16-1:0] link_counter_events;
    wire [LINKS*16-1:0] out_counter_events;
    wire [LINKS*16-1:0] lctl_counter_events;
    wire [2*32-1:0]     port_counter_events;
    wire [15:0]         global_counter_events;
    wire [LINKS*3-1:0]  remap_counter_events;

    generate
        for (i = 0; i < LINKS; i = i + 1) begin : counter_map
            assign link_counter_events[16*i +: 16] = {router_events[8*i +: 7], link_events[8*i + 1 +: 7],
                                                      1'b0, link_events[8*i]};
            assign out_counter_events[16*i +: 16]  = {queue_events[4*i + 2], queue_drop[i],
                                                      queue_events[4*i +: 2],
                                                      out_events[16*i + 1 +: 10], 1'b0, out_events[16*i]};
            assign lctl_counter_events[16*i +: 16] = {6'd0, queue_events[4*i + 3],
                                                      arb_fcs_drop[i] | arb_fcs_drop[12 + i],
                                                      reasm_events[8*i + 7], reasm_events[8*i + 6],
                                                      reasm_events[8*i +: 6]};
        end
        for (i = 0; i < LINKS; i = i + 1) begin : remap_counter_map
            assign remap_counter_events[3*i +: 3] = {out_held[i], out_lost_start[i], select_lost[i]};
        end
        for (i = 0; i < 2; i = i + 1) begin : port_counter_map
            assign port_counter_events[32*i +: 32] = {
                8'd0,
                mac_tx_events[8*i + 4], mac_tx_events[8*i + 3], mac_tx_events[8*i + 2], mac_tx_events[8*i + 1],
                1'b0, 1'b0, 1'b0, mac_tx_events[8*i],
                1'b0, fwd_events[8*i + 3], mac_rx_events[8*i + 7], mac_rx_events[8*i + 6],
                fwd_events[8*i + 2], mac_rx_events[8*i + 5], fwd_events[8*i + 1], fwd_events[8*i],
                mac_rx_events[8*i + 4], mac_rx_events[8*i + 3], mac_rx_events[8*i + 2], mac_rx_events[8*i + 1],
                1'b0, 1'b0, 1'b0, mac_rx_events[8*i]};
        end
    endgenerate

    assign global_counter_events = {8'd0, tb_events[7:4], refuse_event, tb_events[2:0]};

    stats stats (
        .core_clk      (core_clk),
        .core_rst      (core_rst_copy[RESET_STATS]),
        .link_events   (link_counter_events),
        .out_events    (out_counter_events),
        .global_events (global_counter_events),
        .lctl_events   (lctl_counter_events),
        .port_events   (port_counter_events),
        .remap_events  (remap_counter_events),
        .add_valid     (byte_add_valid),
        .add_value     (byte_add_value),
        .cnt_rd        (cnt_rd),
        .cnt_index     (cnt_index),
        .cnt_rvalid    (cnt_rvalid),
        .cnt_rdata     (cnt_rdata),
        .alarm         (alarm)
    );

    // ---- Status LEDs ---------------------------------------------------

    // A lock loss stops core_clk, so the LEDs clear with the lock
    reg [3:0] led_q;

    always @(posedge core_clk or negedge pll_lock) begin
        if (!pll_lock) begin
            led_q <= 4'd0;
        end else begin
            led_q[0] <= pll_lock;
            led_q[1] <= side_ready_left & side_ready_right;
            led_q[2] <= &(link_aligned | ~link_enable);
            led_q[3] <= tb_loaded;
        end
    end

    assign status_led = led_q;

`ifndef SYNTHESIS
    /* verilator coverage_off */

    // ---- Swap checks ---------------------------------------------------

    // A beat on a router lane reaches the selection stage in the next cycle,
    // when the marker has moved on by one cycle. Every start and every idle
    // beat between frames must therefore carry the marker's present bank,
    // so no beat of the new bank reaches a selector ahead of the marker.
    reg [LINKS-1:0] lane_open;
    integer         lane;

    always @(posedge core_clk)
        if (core_rst) begin
            lane_open <= {LINKS{1'b0}};
        end else begin
            for (lane = 0; lane < LINKS; lane = lane + 1) begin
                if (((lanes_in[LANE*lane + 34] && lanes_in[LANE*lane + 33]) || !lane_open[lane]) &&
                    lanes_in[LANE*lane + 35] != marker) begin
                    $display("%0t fhs_core: lane %0d bank %0d ahead of the marker %0d", $time, lane,
                             lanes_in[LANE*lane + 35], marker);
                    $stop;
                end
                if (lanes_in[LANE*lane + 34] && (lanes_in[LANE*lane + 33] || lanes_in[LANE*lane + 32]))
                    lane_open[lane] <= lanes_in[LANE*lane + 33];
            end
        end

    // The selectors emit whole frames only, so no writer is ever offered a
    // start while it is still taking a frame
    always @(posedge core_clk)
        if (!core_rst && |out_lost_start) begin
            $display("%0t fhs_core: writer offered a start while taking a frame, outputs %h", $time,
                     out_lost_start);
            $stop;
        end

    /* verilator coverage_on */
`endif

endmodule
