// ----------------------------------------------------------------------------
// ooc_ethbuf.v  Registered wrappers for out-of-context timing
// ----------------------------------------------------------------------------

// Every port is registered, so the unit's own input and output logic is timed

module ooc_frame_buf_async (
  input  wire        wr_clk, input wire wr_rst,
  input  wire        wr_valid_in, input wire [15:0] wr_data_in, input wire wr_commit_in,
  input  wire [47:0] wr_head_in, input wire wr_abort_in,
  output reg         wr_ready_out, output reg [11:0] wr_free_out,
  input  wire        rd_clk, input wire rd_rst,
  output reg         rd_head_valid_out, output reg [47:0] rd_head_out, output reg rd_valid_out,
  output reg  [15:0] rd_data_out, output reg rd_last_out,
  input  wire        rd_ready_in, input wire rd_drop_in,
  output reg  [11:0] rd_fill_out, output reg rd_parity_error_out, output reg rd_flush_out,
  input  wire        inj_arm_in, input wire [4:0] inj_bit_in, input wire inj_double_in,
  input  wire        inj_header_in, output reg inj_done_out
);
  reg wr_valid, wr_commit, wr_abort, rd_ready, rd_drop, inj_arm, inj_double, inj_header;
  reg [15:0] wr_data; reg [47:0] wr_head; reg [4:0] inj_bit;
  wire wr_ready, rd_head_valid, rd_valid, rd_last, rd_parity_error, rd_flush, inj_done;
  wire [11:0] wr_free, rd_fill; wire [47:0] rd_head; wire [15:0] rd_data;

  always @(posedge wr_clk) begin
    {wr_valid, wr_data, wr_commit, wr_head, wr_abort} <= {wr_valid_in, wr_data_in, wr_commit_in, wr_head_in, wr_abort_in};
    {inj_arm, inj_bit, inj_double, inj_header} <= {inj_arm_in, inj_bit_in, inj_double_in, inj_header_in};
    {wr_ready_out, wr_free_out, inj_done_out} <= {wr_ready, wr_free, inj_done};
  end
  always @(posedge rd_clk) begin
    {rd_ready, rd_drop} <= {rd_ready_in, rd_drop_in};
    {rd_head_valid_out, rd_head_out, rd_valid_out, rd_data_out, rd_last_out} <= {rd_head_valid, rd_head, rd_valid, rd_data, rd_last};
    {rd_fill_out, rd_parity_error_out, rd_flush_out} <= {rd_fill, rd_parity_error, rd_flush};
  end

  frame_buf #(.DEPTH_LOG2(11), .ASYNC(1)) buffer (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_data(wr_data), .wr_commit(wr_commit),
    .wr_head(wr_head), .wr_abort(wr_abort), .wr_ready(wr_ready), .wr_free(wr_free),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_head_valid(rd_head_valid), .rd_head(rd_head), .rd_valid(rd_valid),
    .rd_data(rd_data), .rd_last(rd_last), .rd_ready(rd_ready), .rd_drop(rd_drop), .rd_fill(rd_fill),
    .rd_parity_error(rd_parity_error), .rd_flush(rd_flush), .inj_arm(inj_arm), .inj_bit(inj_bit),
    .inj_double(inj_double), .inj_header(inj_header), .inj_done(inj_done));
endmodule

module ooc_frame_buf_sync (
  input  wire        core_clk, input wire core_rst,
  input  wire        wr_valid_in, input wire [15:0] wr_data_in, input wire wr_commit_in,
  input  wire [47:0] wr_head_in, input wire wr_abort_in,
  output reg         wr_ready_out, output reg [10:0] wr_free_out,
  output reg         rd_head_valid_out, output reg [47:0] rd_head_out, output reg rd_valid_out,
  output reg  [15:0] rd_data_out, output reg rd_last_out,
  input  wire        rd_ready_in, input wire rd_drop_in,
  output reg  [10:0] rd_fill_out, output reg rd_parity_error_out, output reg rd_flush_out,
  input  wire        inj_arm_in, input wire [4:0] inj_bit_in, input wire inj_double_in,
  input  wire        inj_header_in, output reg inj_done_out
);
  reg wr_valid, wr_commit, wr_abort, rd_ready, rd_drop, inj_arm, inj_double, inj_header;
  reg [15:0] wr_data; reg [47:0] wr_head; reg [4:0] inj_bit;
  wire wr_ready, rd_head_valid, rd_valid, rd_last, rd_parity_error, rd_flush, inj_done;
  wire [10:0] wr_free, rd_fill; wire [47:0] rd_head; wire [15:0] rd_data;

  always @(posedge core_clk) begin
    {wr_valid, wr_data, wr_commit, wr_head, wr_abort} <= {wr_valid_in, wr_data_in, wr_commit_in, wr_head_in, wr_abort_in};
    {inj_arm, inj_bit, inj_double, inj_header} <= {inj_arm_in, inj_bit_in, inj_double_in, inj_header_in};
    {wr_ready_out, wr_free_out, inj_done_out} <= {wr_ready, wr_free, inj_done};
    {rd_ready, rd_drop} <= {rd_ready_in, rd_drop_in};
    {rd_head_valid_out, rd_head_out, rd_valid_out, rd_data_out, rd_last_out} <= {rd_head_valid, rd_head, rd_valid, rd_data, rd_last};
    {rd_fill_out, rd_parity_error_out, rd_flush_out} <= {rd_fill, rd_parity_error, rd_flush};
  end

  frame_buf #(.DEPTH_LOG2(10), .ASYNC(0)) buffer (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_valid(wr_valid), .wr_data(wr_data), .wr_commit(wr_commit),
    .wr_head(wr_head), .wr_abort(wr_abort), .wr_ready(wr_ready), .wr_free(wr_free),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_head_valid(rd_head_valid), .rd_head(rd_head), .rd_valid(rd_valid),
    .rd_data(rd_data), .rd_last(rd_last), .rd_ready(rd_ready), .rd_drop(rd_drop), .rd_fill(rd_fill),
    .rd_parity_error(rd_parity_error), .rd_flush(rd_flush), .inj_arm(inj_arm), .inj_bit(inj_bit),
    .inj_double(inj_double), .inj_header(inj_header), .inj_done(inj_done));
endmodule

module ooc_ptp_fix (
  input  wire        clk, input wire rst,
  input  wire        start_in, input wire [10:0] length_in, input wire ptp_in, input wire vlan_in,
  input  wire [31:0] residence_in, input wire push_in, input wire [7:0] in_byte_in,
  output reg  [7:0]  out_byte_out
);
  reg start, ptp, vlan, push; reg [10:0] length; reg [31:0] residence; reg [7:0] in_byte;
  wire [7:0] out_byte;
  always @(posedge clk) begin
    {start, length, ptp, vlan, residence, push, in_byte} <= {start_in, length_in, ptp_in, vlan_in, residence_in, push_in, in_byte_in};
    out_byte_out <= out_byte;
  end
  ptp_fix fix (.clk(clk), .rst(rst), .start(start), .length(length), .ptp(ptp), .vlan(vlan),
    .residence(residence), .push(push), .in_byte(in_byte), .out_byte(out_byte));
endmodule
