// ----------------------------------------------------------------------------
// ptp_fix.v  Correction field and FCS update in an 8-byte window
// ----------------------------------------------------------------------------

module ptp_fix (
  input  wire        clk,
  input  wire        rst,
  input  wire        start,
  input  wire [10:0] length,
  input  wire        ptp,
  input  wire        vlan,
  input  wire [31:0] residence,
  input  wire        push,
  input  wire [7:0]  in_byte,
  output wire [7:0]  out_byte
);

  // ==========================================================================
  // Frame position
  // ==========================================================================

  // The count runs three behind the push number, so the FCS test compares
  // against the length itself. A push with the start is byte 0.
  reg  [10:0] count;
  reg  [10:0] frame_length;
  reg         frame_ptp;
  reg         frame_vlan;
  reg         field_due;
  reg         fcs_phase;

  wire [10:0] field_count = frame_vlan ? 11'd29 : 11'd25;

  always @(posedge clk) begin
    if (rst || start) begin
      count     <= (start && push) ? 11'h7FE : 11'h7FD;
      field_due <= 1'b0;
      fcs_phase <= 1'b0;
    end else if (push) begin
      count     <= count + 11'd1;
      field_due <= frame_ptp && count == field_count;
      if (count == frame_length)
        fcs_phase <= 1'b1;
    end
  end

  always @(posedge clk)
    if (start) begin
      frame_length <= length;
      frame_ptp    <= ptp;
      frame_vlan   <= vlan;
    end

  // ==========================================================================
  // Window and correction
  // ==========================================================================

  // Stage 0 holds the newest byte and stage 7 the byte on out_byte. The bytes
  // shift unchanged, and the XOR difference of the new field rides beside
  // them in stages 7 to 2 and is applied as each byte leaves.
  reg  [7:0]  window [0:7];
  reg  [47:0] delta;
  reg  [31:0] crc;

  // Bytes 22 to 27 (26 to 31) take the residence x 2^16, and the last two
  // field bytes never change. The add is made while the last field byte is
  // pushed, when the six sit in stages 6 to 1.
  wire [47:0] field_old = {window[6], window[5], window[4], window[3], window[2], window[1]};
  wire [47:0] field_new = field_old + {16'd0, residence};

  // The difference CRC, zero start and no inversion, runs on the leaving
  // byte. In the FCS bytes the CRC's own low byte is fed back, which shifts
  // the register down by one byte, so its low byte always holds the next
  // FCS mask.
  wire [7:0]  change = delta[47:40] ^ (fcs_phase ? crc[7:0] : 8'h00);
  wire [31:0] crc_next;

  crc32_byte delta_crc (
    .crc  (crc),
    .data (change),
    .next (crc_next)
  );

  integer s;

  always @(posedge clk)
    if (push) begin
      window[0] <= in_byte;
      for (s = 1; s < 8; s = s + 1)
        window[s] <= window[s - 1];
    end

  always @(posedge clk) begin
    if (rst || start) begin
      delta <= 48'd0;
      crc   <= 32'd0;
    end else if (push) begin
      delta <= field_due ? field_new ^ field_old : {delta[39:0], 8'h00};
      crc   <= crc_next;
    end
  end

  assign out_byte = window[7] ^ change;

endmodule
