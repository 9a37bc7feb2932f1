// ----------------------------------------------------------------------------
// ooc_regs.v  SPI port, register bus and counters as one unit
// ----------------------------------------------------------------------------

// The register unit testbench sets DIRECT_BUS to drive the register bus
// itself for cycle-exact checks. Out-of-context runs leave it at 0, so the
// direct inputs are unused and the unit is timed as it is built in the slice.
module ooc_regs #(
    parameter DIRECT_BUS = 0
) (
    input  wire             reg_clk,
    input  wire             reg_rst,
    input  wire             core_clk,
    input  wire             core_rst,

    input  wire             spi_sck,
    input  wire             spi_cs_n,
    input  wire             spi_mosi,
    output wire             spi_miso,
    output wire             spi_miso_oe,

    input  wire             bus_direct,
    input  wire             direct_req,
    input  wire             direct_write,
    input  wire [15:0]      direct_addr,
    input  wire [31:0]      direct_wdata,

    output wire             tb_arm,
    output wire             bank_swap,
    output wire             active_bank,
    output wire             side_reset_left,
    output wire             side_reset_right,
    output wire             mac_reset,
    output wire [63:0]      tb_prog,
    output wire [31:0]      sync_period,
    output wire [1:0]       phase_offset_left,
    output wire [1:0]       phase_offset_right,
    input  wire [7:0]       phase_status_left,
    input  wire [7:0]       phase_status_right,
    input  wire             pll_lock,
    input  wire             left_ready,
    input  wire             right_ready,
    input  wire             left_fail,
    input  wire             right_fail,
    input  wire             left_phase_error,
    input  wire             right_phase_error,
    input  wire             tb_loaded,
    input  wire [63:0]      tb_offset,
    input  wire [31:0]      sync_last,
    input  wire [31:0]      local_count,

    output wire [11:0]      link_enable,
    output wire [11:0]      link_relink,
    output wire [11:0]      link_eth_port,
    input  wire [11:0]      link_aligned,
    input  wire [12*7-1:0]  link_tap,
    input  wire [12*5-1:0]  link_phase,
    input  wire [12*32-1:0] link_delay,
    input  wire [11:0]      link_delay_valid,

    output wire [12*2-1:0]  out_enable,
    output wire [12*2-1:0]  out_mode,
    output wire [12*8-1:0]  out_source,
    output wire [12*64-1:0] out_latency,
    input  wire [12*12-1:0] out_fill,
    input  wire [12*11-1:0] out_queue_fill,

    output wire [1:0]       eth_enable,
    output wire [1:0]       eth_rx_reset,
    output wire [2*12-1:0]  eth_flood,
    input  wire [2*12-1:0]  eth_rx_fill,
    input  wire [2*12-1:0]  eth_tx_fill,
    input  wire [1:0]       eth_rx_clock_ok,
    output wire [1:0]       eth_delay_load,
    output wire [1:0]       eth_delay_move,
    output wire [1:0]       eth_delay_direction,
    input  wire [1:0]       eth_delay_limit,
    output wire [16*48-1:0] da_addr,
    output wire [16*12-1:0] da_mask,
    output wire [15:0]      da_valid,

    output wire [11:0]      pt_wr,
    output wire [11:0]      pt_rd,
    output wire             pt_bank,
    output wire [7:0]       pt_addr,
    output wire [12:0]      pt_wdata,
    input  wire [11:0]      pt_rvalid,
    input  wire [12*13-1:0] pt_rdata,

    output wire [11:0]      router_inj_arm,
    input  wire [11:0]      router_inj_done,
    output wire [11:0]      out_inj_arm,
    input  wire [11:0]      out_inj_done,
    output wire [11:0]      queue_inj_arm,
    input  wire [11:0]      queue_inj_done,
    output wire [11:0]      reasm_inj_arm,
    input  wire [11:0]      reasm_inj_done,
    output wire [1:0]       rxfifo_inj_arm,
    input  wire [1:0]       rxfifo_inj_done,
    output wire [1:0]       txfifo_inj_arm,
    input  wire [1:0]       txfifo_inj_done,
    output wire [6:0]       inj_bit,
    output wire             inj_double,
    output wire             inj_header,

    input  wire [12*16-1:0] link_events,
    input  wire [12*16-1:0] out_events,
    input  wire [15:0]      global_events,
    input  wire [12*16-1:0] lctl_events,
    input  wire [2*32-1:0]  port_events,
    input  wire [12*3-1:0]  remap_events,
    input  wire [11:0]      old_open,
    input  wire [11:0]      on_bank,
    input  wire [3:0]       add_valid,
    input  wire [4*11-1:0]  add_value,

    output wire             irq,
    output wire             bus_ack,
    output wire [31:0]      bus_rdata
);

    wire        host_req, host_write, host_done;
    wire [15:0] host_addr;
    wire [31:0] host_wdata, host_rdata;

    wire        bridge_req, bridge_write;
    wire [15:0] bridge_addr;
    wire [31:0] bridge_wdata;

    wire        cnt_rd, cnt_rvalid;
    wire [9:0]  cnt_index;
    wire [31:0] cnt_rdata;
    wire [4:0]  alarm;
    wire        refuse_event;

    spi_port u_spi (
        .reg_clk(reg_clk), .reg_rst(reg_rst),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
        .spi_miso(spi_miso), .spi_miso_oe(spi_miso_oe),
        .host_req(host_req), .host_write(host_write), .host_addr(host_addr),
        .host_wdata(host_wdata), .host_done(host_done), .host_rdata(host_rdata)
    );

    reg_bridge u_bridge (
        .reg_clk(reg_clk), .reg_rst(reg_rst),
        .host_req(host_req), .host_write(host_write), .host_addr(host_addr),
        .host_wdata(host_wdata), .host_done(host_done), .host_rdata(host_rdata),
        .core_clk(core_clk), .core_rst(core_rst),
        .bus_req(bridge_req), .bus_write(bridge_write), .bus_addr(bridge_addr),
        .bus_wdata(bridge_wdata), .bus_ack(bus_ack), .bus_rdata(bus_rdata)
    );

    // ---- Register bus source ---------------------------------------------

    wire        bus_req, bus_write;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;

    generate
        if (DIRECT_BUS) begin : direct
            assign bus_req   = bus_direct ? direct_req   : bridge_req;
            assign bus_write = bus_direct ? direct_write : bridge_write;
            assign bus_addr  = bus_direct ? direct_addr  : bridge_addr;
            assign bus_wdata = bus_direct ? direct_wdata : bridge_wdata;
        end else begin : bridge
            assign bus_req   = bridge_req;
            assign bus_write = bridge_write;
            assign bus_addr  = bridge_addr;
            assign bus_wdata = bridge_wdata;
        end
    endgenerate

    regfile u_regfile (
        .core_clk(core_clk), .core_rst(core_rst),
        .bus_req(bus_req), .bus_write(bus_write), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_ack(bus_ack), .bus_rdata(bus_rdata),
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
        .cnt_rd(cnt_rd), .cnt_index(cnt_index), .cnt_rvalid(cnt_rvalid), .cnt_rdata(cnt_rdata),
        .old_open(old_open), .on_bank(on_bank), .refuse_event(refuse_event),
        .alarm(alarm), .irq(irq)
    );

    stats u_stats (
        .core_clk(core_clk), .core_rst(core_rst),
        .link_events(link_events), .out_events(out_events),
        .global_events(global_events | {12'd0, refuse_event, 3'd0}),
        .lctl_events(lctl_events), .port_events(port_events), .remap_events(remap_events),
        .add_valid(add_valid), .add_value(add_value),
        .cnt_rd(cnt_rd), .cnt_index(cnt_index), .cnt_rvalid(cnt_rvalid), .cnt_rdata(cnt_rdata),
        .alarm(alarm)
    );

endmodule
