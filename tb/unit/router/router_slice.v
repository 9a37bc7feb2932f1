// ----------------------------------------------------------------------------
// router_slice.v  Twelve routers and crossbar for unit test
// ----------------------------------------------------------------------------

module router_slice (
  input  wire              core_clk,
  input  wire              core_rst,

  input  wire [11:0]       fr_valid,
  input  wire [11:0]       fr_sop,
  input  wire [11:0]       fr_eop,
  input  wire [12*8-1:0]   fr_data,
  input  wire [12*3-1:0]   fr_status,
  input  wire [12*32-1:0]  fr_t_rx,

  input  wire [12*32-1:0]  delay_d,
  input  wire [11:0]       delay_valid,
  input  wire              tb_loaded,
  input  wire [31:0]       tb_offset_lo,
  input  wire              active_bank,

  input  wire [11:0]       pt_wr,
  input  wire              pt_bank,
  input  wire [7:0]        pt_addr,
  input  wire [12:0]       pt_wdata,
  input  wire [11:0]       pt_rd,
  output wire [11:0]       pt_rvalid,
  output wire [12*13-1:0]  pt_rdata,

  input  wire [11:0]       inj_arm,
  input  wire [5:0]        inj_bit,
  input  wire              inj_double,
  output wire [11:0]       inj_done,

  input  wire [12*4-1:0]   out_src,
  output wire [12*36-1:0]  lanes,
  output wire [12*36-1:0]  lanes_out,
  output wire [11:0]       old_open,
  output wire [11:0]       on_bank,
  output wire [11:0]       lost_start,
  output wire [12*8-1:0]   events
);

  // Both banks name the same source, and the marker follows the bank
  // input by twelve cycles as in the slice
  reg [11:0] marker_pipe;

  always @(posedge core_clk)
    marker_pipe <= core_rst ? 12'd0 : {marker_pipe[10:0], active_bank};


  genvar i;
  generate
    for (i = 0; i < 12; i = i + 1) begin : link
      router path_router (
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .fr_valid     (fr_valid[i]),
        .fr_sop       (fr_sop[i]),
        .fr_eop       (fr_eop[i]),
        .fr_data      (fr_data[8*i +: 8]),
        .fr_status    (fr_status[3*i +: 3]),
        .fr_t_rx      (fr_t_rx[32*i +: 32]),
        .delay_d      (delay_d[32*i +: 32]),
        .delay_valid  (delay_valid[i]),
        .tb_loaded    (tb_loaded),
        .tb_offset_lo (tb_offset_lo),
        .active_bank  (active_bank),
        .pt_wr        (pt_wr[i]),
        .pt_bank      (pt_bank),
        .pt_addr      (pt_addr),
        .pt_wdata     (pt_wdata),
        .pt_rd        (pt_rd[i]),
        .pt_rvalid    (pt_rvalid[i]),
        .pt_rdata     (pt_rdata[13*i +: 13]),
        .inj_arm      (inj_arm[i]),
        .inj_bit      (inj_bit),
        .inj_double   (inj_double),
        .inj_done     (inj_done[i]),
        .lane         (lanes[36*i +: 36]),
        .old_open     (old_open[i]),
        .events       (events[8*i +: 8])
      );
    end
  endgenerate

  xbar crossbar (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .lanes_in   (lanes),
    .out_src0   (out_src),
    .out_src1   (out_src),
    .marker     (marker_pipe[11]),
    .lanes_out  (lanes_out),
    .on_bank    (on_bank),
    .lost_start (lost_start)
  );

endmodule
