`timescale 1ps/1ps
// ----------------------------------------------------------------------------
// link_partner.v  Far-end link transmitter model at 500 Mb/s
// ----------------------------------------------------------------------------

// Testbench time arithmetic mixes 32-bit and 64-bit values on purpose
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module link_partner #(
  parameter integer LINK = 0
) (
  output reg         pad,
  input  wire [63:0] epoch_ps,
  input  wire [31:0] log_fd
);

`include "tb_vectors.vh"
`include "tb_8b10b.vh"

  localparam integer BIT_PS = 2000;

  // Invalid code group for code_err. Its six-bit block has disparity +4, so
  // every decoder rejects it, and its runs are short enough that no comma can
  // form across its edges with any neighbour.
  localparam [9:0] BAD_CODE = 10'b1010111101;

  // ==========================================================================
  // Frame content
  // ==========================================================================

  function [31:0] crc_byte;
    input [31:0] crc;
    input [7:0]  data;
    integer      bit_index;
    reg   [31:0] next;
    begin
      next = crc ^ {24'd0, data};
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
      crc_byte = next;
    end
  endfunction

  reg  [15:0] frame_path;
  reg  [31:0] frame_stamp;
  reg  [15:0] frame_length;
  reg  [31:0] frame_seed;
  reg  [31:0] frame_crc;
  integer     frame_total;
  integer     frame_sent;
  integer     frame_code_error;
  integer     frame_cut;
  reg         frame_crc_error;
  reg         frame_abort;

  // Byte j counts from header byte 0. The CRC register runs over the bytes
  // as they are produced, so CRC bytes must be asked for in order.
  function [7:0] frame_byte;
    input integer j;
    reg   [31:0] final_crc;
    begin
      if (j < 8)
        case (j)
          0: frame_byte = frame_path[15:8];
          1: frame_byte = frame_path[7:0];
          2: frame_byte = frame_stamp[31:24];
          3: frame_byte = frame_stamp[23:16];
          4: frame_byte = frame_stamp[15:8];
          5: frame_byte = frame_stamp[7:0];
          6: frame_byte = frame_length[15:8];
          default: frame_byte = frame_length[7:0];
        endcase
      else if (j < 8 + frame_length)
        frame_byte = frame_seed * 131 + (j - 8) * 7;
      else begin
        final_crc = ~frame_crc;
        case (j - 8 - frame_length)
          0: frame_byte = final_crc[7:0] ^ {7'd0, frame_crc_error};
          1: frame_byte = final_crc[15:8];
          2: frame_byte = final_crc[23:16];
          default: frame_byte = final_crc[31:24];
        endcase
      end
    end
  endfunction

  // ==========================================================================
  // Fragment content
  // ==========================================================================

  localparam integer FRAGMENT_MAX_BYTES = 64;

  reg  [7:0]      fragment_bytes [0:FRAGMENT_MAX_BYTES-1];
  reg             fragment;
  reg  [7:0]      fragment_end;
  integer         fragment_code_error;
  integer         fragment_line;
  integer         byte_fd;
  reg [8*512-1:0] vector_path;
  reg [8*600-1:0] byte_path;

  // Records of this link's byte file, in the order of its frag vectors
  task read_fragment_bytes;
    input integer line;
    input integer count;
    integer       record_line;
    integer       record_count;
    integer       index;
    integer       scanned;
    reg     [7:0] value;
    begin
      if (byte_fd == 0) begin
        if (!$value$plusargs("vec=%s", vector_path)) ;
        $sformat(byte_path, "%0s.link%0d", vector_path, LINK);
        byte_fd = $fopen(byte_path, "r");
        if (byte_fd == 0) begin
          $display("FATAL: cannot open byte file %0s", byte_path);
          $finish(2);
        end
      end
      scanned = $fscanf(byte_fd, "%d %d\n", record_line, record_count);
      if (scanned != 2 || record_line != line || record_count != count || count > FRAGMENT_MAX_BYTES) begin
        $display("FATAL: link %0d byte file out of step at stimulus line %0d", LINK, line);
        $finish(2);
      end
      for (index = 0; index < count; index = index + 1) begin
        scanned = $fscanf(byte_fd, "%x", value);
        if (scanned != 1) begin
          $display("FATAL: link %0d byte file ends inside stimulus line %0d", LINK, line);
          $finish(2);
        end
        fragment_bytes[index] = value;
      end
    end
  endtask

  // ==========================================================================
  // Link settings
  // ==========================================================================

  integer     phase_ps;
  integer     delay_ns;
  reg  [63:0] wander_step_as;
  integer     wander_span_ps;
  integer     window_ps;
  reg  [63:0] sync_first_ns;
  reg  [63:0] sync_prog;

  integer     vector_fd;
  integer     scan_count;
  reg         have_event;

  // The line is unknown for window_ps either side of every transition, so
  // a receiver that samples close to an edge picks up errors
  initial begin
    phase_ps       = 0;
    delay_ns       = 0;
    wander_step_as = 0;
    wander_span_ps = 1000;
    window_ps      = 100;
    sync_first_ns  = 0;
    sync_prog      = 0;
    if ($value$plusargs("edge_window_ps=%d", scan_count))
      window_ps = scan_count;
    if ($value$plusargs("wander_ps=%d", scan_count))
      wander_span_ps = scan_count;

    open_vectors(vector_fd);
    while (read_vector(vector_fd)) begin
      if (v_kind == `VEC_LINK && v_a == LINK) begin
        phase_ps       = v_b;
        delay_ns       = v_c;
        wander_step_as = v_d;
      end
      if (v_kind == `VEC_SYNC) begin
        sync_first_ns = v_time / 1000;
        sync_prog     = {v_c[31:0], v_d[31:0]};
      end
    end
    $fclose(vector_fd);
  end

  // ==========================================================================
  // Bit timing and drive
  // ==========================================================================

  // Bounded triangular wander: the phase moves away from phase_ps by up to
  // wander_span_ps and comes back, because a real backplane wanders but never
  // slips a bit against the common reference.
  reg  [63:0] bit_count;
  reg  [63:0] wander_as;
  reg         wander_up;
  reg  [63:0] edge_ps;
  reg  [31:0] noise;
  reg         level;

  task drive_bit;
    input value;
    begin
      edge_ps = phase_ps + bit_count * BIT_PS + wander_as / 64'd1000000;
      if (value !== level && window_ps != 0) begin
        if (edge_ps > $time + window_ps)
          #(edge_ps - window_ps - $time);
`ifdef VERILATOR
        // Two-state simulation has no X, so the window carries noise
        noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
        pad = noise[0];
`else
        pad = 1'bx;
`endif
        #(edge_ps + window_ps - $time);
        pad   = value;
        level = value;
      end else if (value !== level) begin
        if (edge_ps > $time)
          #(edge_ps - $time);
        pad   = value;
        level = value;
      end

      bit_count = bit_count + 1;
      if (wander_step_as != 0) begin
        if (wander_up) begin
          wander_as = wander_as + wander_step_as;
          if (wander_as >= wander_span_ps * 64'd1000000)
            wander_up = 1'b0;
        end else if (wander_as > wander_step_as)
          wander_as = wander_as - wander_step_as;
        else begin
          wander_as = 0;
          wander_up = 1'b1;
        end
      end
    end
  endtask

  // Pin time of the next bit, with wander
  function [63:0] next_edge;
    input dummy;
    next_edge = phase_ps + bit_count * BIT_PS + wander_as / 64'd1000000;
  endfunction

  reg         rd;
  reg  [10:0] coded;
  integer     bit_index;

  task send_symbol;
    input [7:0] value;
    input       k;
    begin
      coded = encode(value, k, rd);
      rd = coded[10];
      for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1)
        drive_bit(coded[bit_index]);
    end
  endtask

  task send_bad_symbol;
    begin
      // Six-bit block +4 leaves RD positive, four-bit block is balanced
      rd = 1'b1;
      for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1)
        drive_bit(BAD_CODE[bit_index]);
    end
  endtask

  task send_dead_symbol;
    begin
      for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1)
        drive_bit(1'b0);
    end
  endtask

  // ==========================================================================
  // Symbol stream
  // ==========================================================================

  reg  [63:0] slot_ps;
  reg  [63:0] down_until_ps;
  reg  [63:0] start_ps;
  reg         frame_pending;
  reg         in_frame;
  reg         down;
  integer     idles;
  integer     stream_fd;
  reg  [7:0]  next_value;
  real        local_ns;

  // Load the next event of this link, if any
  task next_event;
    begin
      have_event = 1'b0;
      while (!have_event && read_vector(stream_fd))
        if ((v_kind == `VEC_FRAME || v_kind == `VEC_FRAG || v_kind == `VEC_LINK_DOWN) && v_a == LINK)
          have_event = 1'b1;
    end
  endtask

  task begin_frame;
    begin
      fragment         = 1'b0;
      frame_path       = v_b[15:0];
      frame_length     = v_c[15:0];
      frame_seed       = v_d[31:0];
      frame_crc_error  = v_g[0];
      frame_abort      = v_g[1];
      frame_code_error = v_h;
      frame_cut        = v_i;
      frame_total      = 8 + v_c + 4;
      if (frame_cut >= 0 && frame_cut < frame_total)
        frame_total = frame_cut;
      frame_sent       = 0;
      frame_crc        = 32'hFFFFFFFF;

      // Stamp from the true pin time of the start symbol's first bit
      start_ps = next_edge(1'b0);
      if (v_e[0])
        frame_stamp = v_f[31:0];
      else
        frame_stamp = start_ps / 1000 - sync_first_ns + sync_prog - delay_ns;

      local_ns = $signed(start_ps - epoch_ps) / 1000.0;
      $fdisplay(log_fd, "rx %0d %.3f %0d", LINK, local_ns, frame_path);
    end
  endtask

  // Fragment vector: b start (0 K28.2, 1 K28.0), c count, d end (0 K29.7,
  // 1 K23.7, 2 K30.7), e byte sent as an invalid code group or -1, f line
  reg [7:0] fragment_start;

  task begin_fragment;
    begin
      fragment            = 1'b1;
      fragment_start      = v_b[0] ? 8'h1C : 8'h5C;
      fragment_end        = (v_d == 0) ? 8'hFD : (v_d == 1) ? 8'hF7 : 8'hFE;
      frame_total         = v_c;
      fragment_code_error = v_e;
      fragment_line       = v_f;
      frame_sent          = 0;
      read_fragment_bytes(fragment_line, frame_total);

      start_ps = next_edge(1'b0);
      local_ns = $signed(start_ps - epoch_ps) / 1000.0;
      $fdisplay(log_fd, "cfrx %0d %.3f %0d", LINK, local_ns, fragment_line);
    end
  endtask

  initial begin
    pad           = 1'b0;
    level         = 1'b0;
    rd            = 1'b0;
    bit_count     = 0;
    wander_as     = 0;
    wander_up     = 1'b1;
    noise         = 32'h1234567 + LINK;
    in_frame      = 1'b0;
    down          = 1'b0;
    down_until_ps = 0;
    frame_pending = 1'b0;
    fragment      = 1'b0;
    byte_fd       = 0;
    idles         = 0;
    #1;
    open_vectors(stream_fd);
    next_event;

    // Only level changes wait inside a symbol, so the stream waits here
    // once a symbol to keep its decisions in step with simulation time
    forever begin
      slot_ps = phase_ps + bit_count * BIT_PS;
      if (slot_ps > $time)
        #(slot_ps - $time);

      // Events due at this slot
      while (have_event && !frame_pending && v_time <= slot_ps) begin
        if (v_kind == `VEC_LINK_DOWN) begin
          down          = 1'b1;
          down_until_ps = slot_ps + v_b * 1000;
          in_frame      = 1'b0;
          next_event;
        end else if (down)
          next_event;
        else
          frame_pending = 1'b1;
      end

      if (down && slot_ps >= down_until_ps) begin
        // Restarted transmitter begins with negative disparity
        down  = 1'b0;
        rd    = 1'b0;
        idles = 0;
      end

      if (down)
        send_dead_symbol;
      else if (in_frame && fragment) begin
        if (frame_sent == frame_total) begin
          in_frame = 1'b0;
          idles    = 0;
          send_symbol(fragment_end, 1'b1);
        end else begin
          if (frame_sent == fragment_code_error)
            send_bad_symbol;
          else
            send_symbol(fragment_bytes[frame_sent], 1'b0);
          frame_sent = frame_sent + 1;
        end
      end else if (in_frame) begin
        if (frame_sent == frame_total) begin
          in_frame = 1'b0;
          idles    = 0;
          send_symbol(frame_abort ? 8'hFE : 8'hFD, 1'b1);
        end else begin
          next_value = frame_byte(frame_sent);
          if (frame_sent < 8 + frame_length)
            frame_crc = crc_byte(frame_crc, next_value);
          if (frame_sent == frame_code_error)
            send_bad_symbol;
          else
            send_symbol(next_value, 1'b0);
          frame_sent = frame_sent + 1;
        end
      end else if (frame_pending && idles >= 1) begin
        frame_pending = 1'b0;
        in_frame      = 1'b1;
        if (v_kind == `VEC_FRAG) begin
          begin_fragment;
          next_event;
          send_symbol(fragment_start, 1'b1);
        end else begin
          begin_frame;
          next_event;
          send_symbol(8'hFB, 1'b1);
        end
      end else begin
        idles = idles + 1;
        send_symbol(8'hBC, 1'b1);
      end
    end
  end

endmodule
