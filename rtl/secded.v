// ----------------------------------------------------------------------------
// secded.v  Extended Hamming SECDED encoder and decoder
// ----------------------------------------------------------------------------

// Data bit j sits at the (j+1)-th codeword position that is not a power of
// two. Check bit i covers the positions with bit i set, and the top check bit
// is the parity of the whole codeword. CHECK is derived from DATA and must not
// be overridden.

// Both sides first fold the data bits of each group of four positions. Check
// bits 2 and up cover whole groups, and the data parity is the parity of the
// groups, so the trees share their first level.

// ----------------------------------------------------------------------------
// Data parities shared by encoder and decoder
// ----------------------------------------------------------------------------

// CHECK is always given by the encoder or decoder that instantiates it.
module secded_fold #(
  parameter DATA  = 64,
  parameter CHECK = 8
) (
  input  wire [DATA-1:0]  data,
  output wire [CHECK-2:0] fold,
  output wire             data_parity
);

  localparam HAMMING = CHECK - 1;
  localparam GROUPS  = 1 << (HAMMING - 2);

  // Codeword position of data bit
  function integer code_position;
    input integer index;
    integer p, count;
    begin
      code_position = 0;
      count    = 0;
      for (p = 3; p < (1 << HAMMING); p = p + 1)
        if ((p & (p - 1)) != 0) begin
          if (count == index)
            code_position = p;
          count = count + 1;
        end
    end
  endfunction

  // Data bits covered by check bit
  function [DATA-1:0] coverage;
    input integer check_index;
    integer j, shifted;
    begin
      coverage = {DATA{1'b0}};
      for (j = 0; j < DATA; j = j + 1) begin
        shifted     = code_position(j) >> check_index;
        coverage[j] = shifted[0];
      end
    end
  endfunction

  // Data bits of one group of four positions
  function [DATA-1:0] members;
    input integer group_index;
    integer j;
    begin
      members = {DATA{1'b0}};
      for (j = 0; j < DATA; j = j + 1)
        members[j] = (code_position(j) >> 2) == group_index;
    end
  endfunction

  // Groups covered by check bit
  function [GROUPS-1:0] group_coverage;
    input integer check_index;
    integer g, shifted;
    begin
      for (g = 0; g < GROUPS; g = g + 1) begin
        shifted           = g >> (check_index - 2);
        group_coverage[g] = shifted[0];
      end
    end
  endfunction

  (* keep *) wire [GROUPS-1:0] group_parity;

  genvar i;
  generate
    for (i = 0; i < GROUPS; i = i + 1) begin : group
      localparam [DATA-1:0] MEMBERS = members(i);
      assign group_parity[i] = ^(data & MEMBERS);
    end

    for (i = 0; i < HAMMING; i = i + 1) begin : hamming
      if (i < 2) begin : bits
        localparam [DATA-1:0] COVERAGE = coverage(i);
        assign fold[i] = ^(data & COVERAGE);
      end else begin : groups
        localparam [GROUPS-1:0] COVERAGE = group_coverage(i);
        assign fold[i] = ^(group_parity & COVERAGE);
      end
    end
  endgenerate

  assign data_parity = ^group_parity;

endmodule

// ----------------------------------------------------------------------------
// Encoder
// ----------------------------------------------------------------------------

module secded_enc #(
  parameter DATA  = 64,
  parameter CHECK = 1 + (DATA <= 4   ? 3 :
                         DATA <= 11  ? 4 :
                         DATA <= 26  ? 5 :
                         DATA <= 57  ? 6 :
                         DATA <= 120 ? 7 :
                         DATA <= 247 ? 8 : 9)
) (
  input  wire [DATA-1:0]  data,
  output wire [CHECK-1:0] check
);

  localparam HAMMING = CHECK - 1;

  wire data_parity;

  generate
    if (CHECK != 1 + $clog2(DATA + CHECK)) begin : bad_check_width
      secded_check_parameter_is_derived_from_data never_override_it ();
    end
  endgenerate

  secded_fold #(.DATA(DATA), .CHECK(CHECK)) parities (
    .data        (data),
    .fold        (check[HAMMING-1:0]),
    .data_parity (data_parity)
  );

  assign check[HAMMING] = ^{data_parity, check[HAMMING-1:0]};

endmodule

// ----------------------------------------------------------------------------
// Decoder
// ----------------------------------------------------------------------------

// single is asserted for a corrected error in data or check bits. double is
// asserted for any even error count and for an odd count whose syndrome names
// no codeword position, and corrected then carries the data unchanged.

module secded_dec #(
  parameter DATA  = 64,
  parameter CHECK = 1 + (DATA <= 4   ? 3 :
                         DATA <= 11  ? 4 :
                         DATA <= 26  ? 5 :
                         DATA <= 57  ? 6 :
                         DATA <= 120 ? 7 :
                         DATA <= 247 ? 8 : 9)
) (
  input  wire [DATA-1:0]  data,
  input  wire [CHECK-1:0] check,
  output wire [DATA-1:0]  corrected,
  output wire             single,
  output wire             double
);

  localparam HAMMING = CHECK - 1;
  localparam LAST    = DATA + HAMMING;

  // Codeword position of data bit
  function integer code_position;
    input integer index;
    integer p, count;
    begin
      code_position = 0;
      count    = 0;
      for (p = 3; p < (1 << HAMMING); p = p + 1)
        if ((p & (p - 1)) != 0) begin
          if (count == index)
            code_position = p;
          count = count + 1;
        end
    end
  endfunction

  wire [HAMMING-1:0] fold;
  wire               data_parity;
  wire [HAMMING-1:0] syndrome;
  wire               parity;
  wire               odd_valid;

  // Syndrome and codeword parity
  secded_fold #(.DATA(DATA), .CHECK(CHECK)) parities (
    .data        (data),
    .fold        (fold),
    .data_parity (data_parity)
  );

  assign syndrome = fold ^ check[HAMMING-1:0];
  assign parity   = ^{data_parity, check};

  // Odd error count
  assign odd_valid = parity && (syndrome <= LAST);
  assign single    = odd_valid;
  assign double    = (!parity && syndrome != 0) || (parity && syndrome > LAST);

  // Correction, the syndrome decoded in two halves that every bit shares. A
  // syndrome that names a data position is never above LAST, so the parity
  // alone qualifies the low half.
  localparam LOW  = HAMMING / 2;
  localparam HIGH = HAMMING - LOW;

  wire [(1<<LOW)-1:0]  low_hit  = {{((1<<LOW)-1){1'b0}}, parity} << syndrome[LOW-1:0];
  wire [(1<<HIGH)-1:0] high_hit = {{((1<<HIGH)-1){1'b0}}, 1'b1} << syndrome[HAMMING-1:LOW];

  genvar j;
  generate
    for (j = 0; j < DATA; j = j + 1) begin : fix
      localparam integer POSITION = code_position(j);
      assign corrected[j] = data[j] ^ (high_hit[POSITION >> LOW] && low_hit[POSITION % (1 << LOW)]);
    end
  endgenerate

endmodule
