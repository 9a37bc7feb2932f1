// ----------------------------------------------------------------------------
// ptp_fix_tb.sv  Unit testbench for the 1588 parser and correction
// ----------------------------------------------------------------------------

`timescale 1ps/1fs

module ptp_fix_tb;

  localparam int FRAMES = 3000;

  string test = "fix";
  int    seed = 1;
  int    errors = 0;

  // ==========================================================================
  // Clock and devices under test
  // ==========================================================================

  bit clk = 0;
  always #4000 clk = !clk;

  logic        rst = 1;
  logic        start = 0, push = 0, ptp = 0, vlan = 0;
  logic [10:0] length = 0;
  logic [31:0] residence = 0;
  logic [7:0]  in_byte = 0;
  wire  [7:0]  out_byte;
  wire         parse_ptp, parse_vlan;

  ptp_fix fix (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .length    (length),
    .ptp       (ptp),
    .vlan      (vlan),
    .residence (residence),
    .push      (push),
    .in_byte   (in_byte),
    .out_byte  (out_byte)
  );

  // The parser takes its start a cycle ahead of the frame's first byte, as
  // in the receiver, so its bytes come one cycle late
  logic       parse_valid = 0;
  logic [7:0] parse_data  = 0;

  always @(posedge clk) begin
    parse_valid <= push;
    parse_data  <= in_byte;
  end

  ptp_parse parse (
    .clk   (clk),
    .rst   (rst),
    .start (start),
    .valid (parse_valid),
    .data  (parse_data),
    .ptp   (parse_ptp),
    .vlan  (parse_vlan)
  );

  // ==========================================================================
  // Reference
  // ==========================================================================

  int unsigned state;

  function automatic int unsigned next();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next() % (high - low + 1));
  endfunction

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] data);
    for (int i = 0; i < 8; i++)
      crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return crc;
  endfunction

  // FCS of bytes 0 to length - 5, as sent (bytes L-4 to L-1, low byte first)
  function automatic logic [31:0] fcs_of(input logic [7:0] bytes[$], input int length);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < length - 4; i++)
      crc = crc_update(crc, bytes[i]);
    return ~crc;
  endfunction

  function automatic logic [31:0] fcs_field(input logic [7:0] bytes[$], input int length);
    return {bytes[length - 1], bytes[length - 2], bytes[length - 3], bytes[length - 4]};
  endfunction

  function automatic bit fcs_good(input logic [7:0] bytes[$], input int length);
    return fcs_of(bytes, length) == fcs_field(bytes, length);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t %s: %s", $time, test, message);
  endtask

  // ==========================================================================
  // Frame generator
  // ==========================================================================

  typedef enum int {PLAIN, PTP, PTP_VLAN, GENERAL, GENERAL_VLAN, VLAN_OTHER, NEAR} kind_t;

  int counts[7];
  int bad_frames = 0, carry_frames = 0, wrap_frames = 0;

  task automatic make_frame(output logic [7:0] bytes[$], output int length, output bit is_ptp,
                            output bit is_vlan, output bit bad, output logic [31:0] res);
    kind_t kind = kind_t'(pick(0, 6));
    int    base;
    int    carry = pick(0, 7);
    length = (pick(0, 3) == 0) ? pick(64, 80) : pick(64, 1522);
    bytes.delete();
    for (int i = 0; i < length; i++)
      bytes.push_back(8'(next()));
    is_ptp  = 0;
    is_vlan = 0;
    counts[kind]++;
    case (kind)
      PTP, GENERAL, NEAR: begin
        bytes[12] = 8'h88;
        bytes[13] = 8'hF7;
        bytes[14] = {4'(next()), (kind == PTP) ? 4'(pick(0, 3)) : (kind == NEAR) ? 4'(pick(4, 7)) : 4'(pick(8, 15))};
        is_ptp = kind == PTP;
      end
      PTP_VLAN, GENERAL_VLAN: begin
        bytes[12] = 8'h81;
        bytes[13] = 8'h00;
        bytes[16] = 8'h88;
        bytes[17] = 8'hF7;
        bytes[18] = {4'(next()), (kind == PTP_VLAN) ? 4'(pick(0, 3)) : 4'(pick(4, 15))};
        is_ptp  = kind == PTP_VLAN;
        is_vlan = is_ptp;
      end
      VLAN_OTHER: begin
        bytes[12] = 8'h81;
        bytes[13] = 8'h00;
        bytes[16] = 8'h08;
        bytes[17] = 8'h00;
      end
      default: begin
        bytes[12] = 8'h08;
        bytes[13] = 8'h00;
      end
    endcase

    // Correction fields that carry through several bytes, and one that wraps
    res  = next();
    base = (kind == PTP_VLAN || kind == GENERAL_VLAN) ? 26 : 22;
    if (carry == 1) begin
      for (int i = 2; i < 6; i++)
        bytes[base + i] = 8'hFF;
      res = pick(1, 255);
      carry_frames++;
    end else if (carry == 2) begin
      for (int i = 0; i < 8; i++)
        bytes[base + i] = 8'hFF;
      wrap_frames++;
    end else if (carry == 3) begin
      bytes[base + 4] = 8'hFF;
      bytes[base + 5] = 8'hFF;
      res = 32'h0000_0001 | (next() & 32'hFFFF_0000);
      carry_frames++;
    end else if (carry == 4) begin
      res = 32'd0;
    end

    {bytes[length - 1], bytes[length - 2], bytes[length - 3], bytes[length - 4]} = fcs_of(bytes, length);
    bad = pick(0, 9) == 0;
    if (bad) begin
      // The error stays clear of the type fields, which the receiving port parsed
      int where = (pick(0, 3) == 0) ? pick(0, 11) : pick(20, length - 1);
      bytes[where] ^= 8'd1 << pick(0, 7);
      bad_frames++;
    end
  endtask

  // Output predicted from two full FCS computations over the original and
  // the corrected bytes, so an error in the input stays in the output
  function automatic void expect_frame(input logic [7:0] bytes[$], input int length, input bit is_ptp,
                                       input bit is_vlan, input logic [31:0] res,
                                       output logic [7:0] expected[$]);
    int          base = is_vlan ? 26 : 22;
    logic [63:0] field;
    logic [31:0] fcs_new;
    expected = bytes;
    if (!is_ptp)
      return;
    for (int i = 0; i < 8; i++)
      field = {field[55:0], bytes[base + i]};
    field = field + {16'd0, res, 16'd0};
    for (int i = 0; i < 8; i++)
      expected[base + i] = field[63 - 8 * i -: 8];
    fcs_new = fcs_field(bytes, length) ^ fcs_of(bytes, length) ^ fcs_of(expected, length);
    {expected[length - 1], expected[length - 2], expected[length - 3], expected[length - 4]} = fcs_new;
  endfunction

  // ==========================================================================
  // Stream
  // ==========================================================================

  logic [7:0] seen[$];
  int         pushes = 0;
  int         frame_length = 0;

  task automatic run_frame(input bit gaps);
    logic [7:0]  bytes[$], expected[$];
    int          frame_len;
    bit          is_ptp, is_vlan, bad;
    logic [31:0] res;
    int          field_last;
    bit          with_first = pick(0, 1) == 1;
    int          index = 0;

    make_frame(bytes, frame_len, is_ptp, is_vlan, bad, res);
    expect_frame(bytes, frame_len, is_ptp, is_vlan, res, expected);
    field_last = is_vlan ? 33 : 29;
    seen.delete();
    pushes = 0;
    frame_length = frame_len;

    @(negedge clk);
    start  = 1;
    length = 11'(frame_len);
    ptp    = is_ptp;
    vlan   = is_vlan;
    if (!with_first) begin
      push = 0;
      @(negedge clk);
      start  = 0;
      length = 11'(next());
      ptp    = 1'(next());
      vlan   = 1'(next());
    end

    // Frame bytes, then pads until the last byte is on out_byte
    while (index < frame_len + 7) begin
      if (gaps && pick(0, 3) == 0) begin
        push = 0;
        residence = next();
      end else begin
        push    = 1;
        in_byte = (index < frame_len) ? bytes[index] : 8'h00;
        // Residence is only good in the cycle of the last field byte
        residence = (index == field_last) ? res : next();
        index++;
      end
      @(negedge clk);
      start  = 0;
      length = 11'(next());
      ptp    = 1'(next());
      vlan   = 1'(next());
      if (push) begin
        pushes++;
        if (pushes >= 8)
          seen.push_back(out_byte);
      end
    end
    push = 0;

    // Checks
    if (parse_ptp != is_ptp || parse_vlan != is_vlan)
      fail($sformatf("parse gave ptp %0d vlan %0d, expected %0d %0d (bytes 12-18 %h)",
                     parse_ptp, parse_vlan, is_ptp, is_vlan, {bytes[12], bytes[13], bytes[14], bytes[15],
                     bytes[16], bytes[17], bytes[18]}));
    if (seen.size() != frame_len)
      fail($sformatf("%0d bytes out of %0d", seen.size(), frame_len));
    for (int i = 0; i < frame_len && i < seen.size(); i++)
      if (seen[i] !== expected[i]) begin
        fail($sformatf("%s frame of %0d bytes, byte %0d out %h, expected %h, in %h",
                       is_ptp ? "1588" : "other", frame_len, i, seen[i], expected[i], bytes[i]));
        break;
      end
    if (fcs_good(seen, frame_len) != !bad)
      fail($sformatf("output FCS %s", bad ? "passes for a bad frame" : "fails"));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    state = 32'h2545F491 ^ seed;
    repeat (3) @(negedge clk);
    rst = 0;
    for (int f = 0; f < FRAMES; f++) begin
      run_frame(test == "fix_gaps");
      // Back-to-back frames, or a few idle cycles
      repeat (pick(0, 2)) @(negedge clk);
    end
    if (errors == 0)
      $display("PASS %-13s %0d frames: %0d plain, %0d 1588, %0d 1588 tagged, %0d general, %0d general tagged, %0d tagged other, %0d type 4 to 7, %0d bad FCS, %0d carry, %0d wrap",
               test, FRAMES, counts[PLAIN], counts[PTP], counts[PTP_VLAN], counts[GENERAL], counts[GENERAL_VLAN],
               counts[VLAN_OTHER], counts[NEAR], bad_frames, carry_frames, wrap_frames);
    else
      $fatal(1, "FAIL %s with %0d errors", test, errors);
    $finish;
  end

  initial begin
    #(64'd100_000_000_000);
    $fatal(1, "FAIL %s: time-out", test);
  end

endmodule
