`timescale 1ps/1ps
// ----------------------------------------------------------------------------
// link_sink.v  Transmit line receiver, decoder and frame logger
// ----------------------------------------------------------------------------

// Testbench time arithmetic mixes 32-bit and 64-bit values on purpose
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module link_sink #(
  parameter integer PORT = 0
) (
  input  wire        pad,
  input  wire        hold,
  input  wire [63:0] epoch_ps,
  input  wire [31:0] slot_origin_ns,
  input  wire        slot_origin_valid,
  input  wire [31:0] log_fd,
  output reg  [31:0] error_count,
  output reg  [31:0] frame_count,
  output reg         checking
);

`include "tb_8b10b.vh"
`include "fhs_defs.vh"

  localparam integer BIT_PS     = 2000;
  localparam integer HALF_PS    = 1000;
  localparam integer MAX_BYTES  = 8 + 2048 + 4;
  localparam integer MAX_FAILS  = 20;
  localparam [9:0]   COMMA_NEG  = 10'b0101111100;
  localparam [9:0]   COMMA_POS  = 10'b1010000011;

  // ==========================================================================
  // Decode table
  // ==========================================================================

  // Entry {valid, k, rd_out, value} at {rd_in, code}, built from the encoder
  reg  [10:0] decode_table [0:2047];
  integer     table_index;
  reg  [10:0] table_code;

  task add_symbol;
    input [7:0] value;
    input       k;
    input       rd_in;
    begin
      table_code = encode(value, k, rd_in);
      decode_table[{rd_in, table_code[9:0]}] = {1'b1, k, table_code[10], value};
    end
  endtask

  initial begin
    for (table_index = 0; table_index < 2048; table_index = table_index + 1)
      decode_table[table_index] = 11'd0;
    for (table_index = 0; table_index < 512; table_index = table_index + 1)
      add_symbol(table_index[7:0], 1'b0, table_index[8]);
    for (table_index = 0; table_index < 2; table_index = table_index + 1) begin
      add_symbol(8'h1C, 1'b1, table_index[0]);
      add_symbol(8'h3C, 1'b1, table_index[0]);
      add_symbol(8'h5C, 1'b1, table_index[0]);
      add_symbol(8'h7C, 1'b1, table_index[0]);
      add_symbol(8'h9C, 1'b1, table_index[0]);
      add_symbol(8'hBC, 1'b1, table_index[0]);
      add_symbol(8'hDC, 1'b1, table_index[0]);
      add_symbol(8'hFC, 1'b1, table_index[0]);
      add_symbol(8'hF7, 1'b1, table_index[0]);
      add_symbol(8'hFB, 1'b1, table_index[0]);
      add_symbol(8'hFD, 1'b1, table_index[0]);
      add_symbol(8'hFE, 1'b1, table_index[0]);
    end
  end

  // ==========================================================================
  // Failure log
  // ==========================================================================

  real local_ns;

  task fail;
    input [63:0]    at_ps;
    input [8*40-1:0] reason;
    begin
      error_count = error_count + 1;
      if (error_count <= MAX_FAILS) begin
        local_ns = $signed(at_ps - epoch_ps) / 1000.0;
        $fdisplay(log_fd, "# fail tx %0d %.3f %0s", PORT, local_ns, reason);
      end
    end
  endtask

  // ==========================================================================
  // Frame parser
  // ==========================================================================

  localparam [1:0] BETWEEN = 2'd0, IQ = 2'd1, FRAGMENT = 2'd2;

  reg  [1:0]  parse_state;
  reg  [7:0]  frame_bytes [0:MAX_BYTES-1];
  integer     byte_count;
  integer     idles;
  reg         after_fragment;
  reg         fragment_first;
  reg         fragment_bad;
  reg  [63:0] start_ps;
  reg  [63:0] grid_offset;
  integer     print_index;

  task write_bytes;
    begin
      for (print_index = 0; print_index < byte_count; print_index = print_index + 1)
        $fwrite(log_fd, "%02x", frame_bytes[print_index]);
    end
  endtask

  task violation;
    input [63:0] at_ps;
    begin
      local_ns = $signed(at_ps - epoch_ps) / 1000.0;
      $fdisplay(log_fd, "viol %0d %.3f", PORT, local_ns);
      error_count = error_count + 1;
    end
  endtask

  // A fragment cut by another control symbol is logged with the end abort
  // and the symbol in a comment, because the record has no word for it.
  task close_frame;
    input [8*5-1:0] ending;
    input [7:0]     cut_by;
    begin
      local_ns = $signed(start_ps - epoch_ps) / 1000.0;
      if (parse_state == IQ) begin
        frame_count = frame_count + 1;
        $fwrite(log_fd, "tx %0d %.3f %0s ", PORT, local_ns, ending);
        write_bytes;
        $fwrite(log_fd, "\n");
      end else begin
        if (byte_count > `FHS_FRAGMENT_MAX && !fragment_bad)
          violation(start_ps);
        $fwrite(log_fd, "cftx %0d %.3f %0s %0d %0s ", PORT, local_ns,
                fragment_first ? "first" : "next", byte_count, ending);
        if (byte_count == 0)
          $fwrite(log_fd, "-");
        write_bytes;
        if (cut_by != 8'h00)
          $fwrite(log_fd, "  # cut by K symbol %02x", cut_by);
        $fwrite(log_fd, "\n");
      end
      after_fragment = (parse_state == FRAGMENT);
      parse_state = BETWEEN;
      idles = 0;
    end
  endtask

  task open_frame;
    input [1:0]  kind;
    input [63:0] at_ps;
    begin
      fragment_bad = 1'b0;
      if (idles == 0) begin
        if (after_fragment || kind == FRAGMENT) begin
          violation(at_ps);
          fragment_bad = (kind == FRAGMENT);
        end else
          fail(at_ps, "start without idle");
      end

      // Start symbols must sit on the transmit slot grid
      if (slot_origin_valid) begin
        // The pin lags its slot by the clock-tree and buffer delay, under 1 ns
        grid_offset = at_ps - epoch_ps - slot_origin_ns * 64'd1000;
        if (grid_offset % 20000 > 1000 && grid_offset % 20000 < 19000)
          fail(at_ps, "start off slot grid");
      end

      parse_state = kind;
      start_ps    = at_ps;
      byte_count  = 0;
    end
  endtask

  task take_symbol;
    input        k;
    input [7:0]  value;
    input [63:0] at_ps;
    begin
      case (parse_state)
        BETWEEN:
          if (k && value == 8'hBC)
            idles = idles + 1;
          else if (k && value == 8'hFB)
            open_frame(IQ, at_ps);
          else if (k && (value == 8'h5C || value == 8'h1C)) begin
            fragment_first = (value == 8'h5C);
            open_frame(FRAGMENT, at_ps);
          end else
            fail(at_ps, "symbol between frames");

        default:
          if (!k) begin
            if (byte_count < MAX_BYTES) begin
              frame_bytes[byte_count] = value;
              byte_count = byte_count + 1;
            end else begin
              fail(at_ps, "frame runaway");
              parse_state = BETWEEN;
            end
          end else if (value == 8'hFD)
            close_frame(parse_state == IQ ? "good" : "more", 8'h00);
          else if (value == 8'hFE)
            close_frame("abort", 8'h00);
          else if (value == 8'hF7 && parse_state == FRAGMENT)
            close_frame("last", 8'h00);
          else if (parse_state == FRAGMENT) begin
            if (!fragment_bad)
              violation(start_ps);
            close_frame("abort", value);
            idles = (value == 8'hBC) ? 1 : 0;
          end else begin
            fail(at_ps, "control symbol inside frame");
            parse_state = BETWEEN;
            idles = (value == 8'hBC) ? 1 : 0;
          end
      endcase
    end
  endtask

  // ==========================================================================
  // Symbol alignment and decode
  // ==========================================================================

  // Checking starts after three commas on one boundary, so a transmitter
  // coming out of reset is never judged on its first symbols.
  reg  [9:0]  shift;
  integer     bit_phase;
  integer     commas;
  reg         aligned;
  reg         rd;
  reg  [10:0] entry;

  task drop_alignment;
    begin
      aligned     = 1'b0;
      checking    = 1'b0;
      commas      = 0;
      parse_state = BETWEEN;
      idles       = 0;
    end
  endtask

  task take_bit;
    input        value;
    input [63:0] bit_ps;
    reg   [63:0] symbol_ps;
    begin
      shift = {value, shift[9:1]};
      bit_phase = bit_phase + 1;
      symbol_ps = bit_ps - 9 * BIT_PS;

      // A comma on the boundary is decoded like any symbol, a comma off it
      // realigns and sets the disparity that follows it
      if (shift == COMMA_NEG || shift == COMMA_POS) begin
        if (!aligned || bit_phase != 10) begin
          if (checking)
            fail(symbol_ps, "comma off symbol boundary");
          drop_alignment;
          aligned   = 1'b1;
          rd        = (shift == COMMA_NEG);
          bit_phase = 0;
        end else begin
          commas = commas + 1;
          if (commas >= 3)
            checking = 1'b1;
        end
      end

      if (aligned && bit_phase == 10) begin
        bit_phase = 0;
        entry = decode_table[{rd, shift}];
        if (entry[10]) begin
          rd = entry[8];
          if (checking)
            take_symbol(entry[9], entry[7:0], symbol_ps);
        end else begin
          if (checking)
            fail(symbol_ps, decode_table[{~rd, shift}] != 11'd0 ? "disparity error" : "code error");
          // Follow the received block and drop the byte, so one bad symbol
          // gives one failure and the frame around it is still logged
          rd = ($countones(shift) > 5) ? 1'b1 : ($countones(shift) < 5) ? 1'b0 : rd;
        end
      end
    end
  endtask

  // ==========================================================================
  // Bit recovery
  // ==========================================================================

  // The slice is frequency locked, so the first edge sets the bit grid and
  // every later edge must fall on it. Bits are read from the time between
  // edges rather than sampled one by one, which costs far less simulation
  // time and gives the same bits on a clean line. EDGE_SLACK_PS covers a
  // looped-back partner with its unknown window around each transition.
  localparam integer EDGE_SLACK_PS = 200;
  localparam integer MAX_RUN       = 5;

  reg  [63:0] grid_ps;
  reg  [63:0] last_edge_ps;
  reg  [63:0] unknown_ps;
  reg  [63:0] edge_ps;
  reg  [63:0] edge_offset;
  reg         locked;
  reg         level;
  reg         unknown;
  integer     run;
  integer     run_index;

  always @(posedge hold) begin
    locked = 1'b0;
    drop_alignment;
  end

  always @(pad) begin
    if (pad !== 1'b0 && pad !== 1'b1) begin
      if (!unknown)
        unknown_ps = $time;
      unknown = 1'b1;
    end else if (hold) begin
      locked  = 1'b0;
      unknown = 1'b0;
    end else if (!locked) begin
      locked       = 1'b1;
      grid_ps      = $time;
      last_edge_ps = $time;
      level        = pad;
      unknown      = 1'b0;
    end else begin
      edge_offset = ($time - grid_ps) % BIT_PS;
      edge_ps     = $time - edge_offset + ((edge_offset > HALF_PS) ? BIT_PS : 0);
      run         = (edge_ps - last_edge_ps) / BIT_PS;

      if (edge_offset > EDGE_SLACK_PS && edge_offset < BIT_PS - EDGE_SLACK_PS) begin
        if (checking)
          fail($time, "edge off bit grid");
        drop_alignment;
        grid_ps      = $time;
        last_edge_ps = $time;
      end else if (unknown && $time - unknown_ps > 2 * EDGE_SLACK_PS) begin
        if (checking)
          fail(unknown_ps, "unknown level on line");
        drop_alignment;
        last_edge_ps = edge_ps;
      end else if (run > MAX_RUN && checking) begin
        fail(last_edge_ps, "run longer than 8b/10b allows");
        drop_alignment;
        last_edge_ps = edge_ps;
      end else if (run > 0) begin
        for (run_index = 0; run_index < run; run_index = run_index + 1)
          take_bit(level, last_edge_ps + run_index * BIT_PS);
        last_edge_ps = edge_ps;
      end
      level   = pad;
      unknown = 1'b0;
    end
  end

  initial begin
    error_count    = 0;
    frame_count    = 0;
    locked         = 1'b0;
    unknown        = 1'b0;
    level          = 1'b0;
    shift          = 10'd0;
    bit_phase      = 0;
    rd             = 1'b0;
    after_fragment = 1'b0;
    fragment_first = 1'b0;
    fragment_bad   = 1'b0;
    last_edge_ps   = 0;
    drop_alignment;
  end

endmodule
