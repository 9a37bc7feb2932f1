// ----------------------------------------------------------------------------
// router.v  Header router with SECDED path table
// ----------------------------------------------------------------------------

`include "fhs_defs.vh"

module router (
  input  wire        core_clk,
  input  wire        core_rst,

  input  wire        fr_valid,
  input  wire        fr_sop,
  input  wire        fr_eop,
  input  wire [7:0]  fr_data,
  input  wire [2:0]  fr_status,
  input  wire [31:0] fr_t_rx,

  input  wire [31:0] delay_d,
  input  wire        delay_valid,
  input  wire        tb_loaded,
  input  wire [31:0] tb_offset_lo,

  input  wire        active_bank,

  input  wire        pt_wr,
  input  wire        pt_bank,
  input  wire [7:0]  pt_addr,
  input  wire [12:0] pt_wdata,
  input  wire        pt_rd,
  output reg         pt_rvalid,
  output reg  [12:0] pt_rdata,

  input  wire        inj_arm,
  input  wire [5:0]  inj_bit,
  input  wire        inj_double,
  output reg         inj_done,

  output wire [35:0] lane,
  output wire        old_open,
  output reg  [7:0]  events
);

  // The beat stream is delayed by DELAY cycles from the input register to
  // the tap. At four beats in five cycles byte 7 of a header reaches the
  // input register at most nine cycles after its sop, and its decision is
  // registered one cycle later, which is when the sop reaches the tap.
  localparam       DELAY      = 10;
  localparam       BEAT       = 17;
  localparam       READ_START = 16 - DELAY;
  localparam [3:0] LAST_FILL  = DELAY - 1;

  // --------------------------------------------------------------------------
  // Input register and beat delay
  // --------------------------------------------------------------------------

  reg        in_valid, in_sop, in_eop;
  reg [7:0]  in_data;
  reg [2:0]  in_status;
  reg [31:0] t_rx;
  reg [1:0]  tag;
  reg        frame_bank;
  reg        in_bank;

  always @(posedge core_clk) begin
    if (core_rst) begin
      in_valid <= 1'b0;
      in_sop   <= 1'b0;
      in_eop   <= 1'b0;
    end else begin
      in_valid <= fr_valid;
      in_sop   <= fr_valid && fr_sop;
      in_eop   <= fr_valid && fr_eop && !fr_sop;
    end
    in_data   <= fr_data;
    in_status <= fr_status;
    in_bank   <= active_bank;

    if (fr_valid && fr_sop) begin
      t_rx       <= fr_t_rx;
      frame_bank <= active_bank;
    end
  end

  wire       start    = in_valid && in_sop;
  wire [1:0] next_tag = tag + 2'd1;

  // Beat: {bank, tag, valid, sop, eop, data, status}. The beats wait in a
  // 16-word distributed RAM written every cycle and read DELAY words behind
  // the write, which saves the flip-flops of a shift register. Only the
  // valid bits, which a reset clears, stay in flip-flops. The bank of every
  // beat is the bank input of its cycle, which is the frame's bank at its sop.
  reg [BEAT-1:0]  beat_ram [0:15];
  reg [3:0]       write_slot, read_slot;
  reg [DELAY-1:0] valid_pipe;
  reg             primed;

  always @(posedge core_clk)
    beat_ram[write_slot] <= {in_bank, start ? next_tag : tag, in_valid, in_sop, in_eop, in_data, in_status};

  always @(posedge core_clk) begin
    if (core_rst) begin
      write_slot <= 4'd0;
      read_slot  <= READ_START[3:0];
      valid_pipe <= {DELAY{1'b0}};
      primed     <= 1'b0;
    end else begin
      write_slot <= write_slot + 4'd1;
      read_slot  <= read_slot + 4'd1;
      valid_pipe <= {valid_pipe[DELAY-2:0], in_valid};
      primed     <= primed || write_slot == LAST_FILL;
    end
  end

  // --------------------------------------------------------------------------
  // Header capture
  // --------------------------------------------------------------------------

  reg        header_open;
  reg [2:0]  header_count;
  reg [7:0]  path_high;
  reg [23:0] stamp;
  reg [7:0]  length_high;
  reg        lookup_request;
  reg [8:0]  lookup_addr;

  wire header_beat = in_valid && !in_sop && !in_eop && header_open;
  wire header_last = header_beat && header_count == 3'd7;
  wire cut_short   = header_open && ((in_valid && in_eop) || start);

  always @(posedge core_clk) begin
    if (core_rst) begin
      header_open  <= 1'b0;
      header_count <= 3'd0;
      tag          <= 2'd0;
    end else if (start) begin
      header_open  <= 1'b1;
      header_count <= 3'd1;
      tag          <= next_tag;
    end else if (header_beat) begin
      header_open  <= header_count != 3'd7;
      header_count <= header_count + 3'd1;
    end else if (in_valid && in_eop) begin
      header_open  <= 1'b0;
    end

    if (start)
      path_high <= in_data;

    if (header_beat && header_count == 3'd1)
      lookup_addr <= {frame_bank, in_data};

    if (header_beat && header_count >= 3'd2 && header_count <= 3'd4)
      stamp <= {stamp[15:0], in_data};

    if (header_beat && header_count == 3'd6)
      length_high <= in_data;
  end

  // --------------------------------------------------------------------------
  // Launch time check
  // --------------------------------------------------------------------------

  reg  [31:0] expected;
  reg  [31:0] stamp_local;
  reg  [31:0] difference;

  always @(posedge core_clk) begin
    expected <= t_rx - delay_d;
    if (header_beat && header_count == 3'd5)
      stamp_local <= {stamp[23:0], in_data} - tb_offset_lo;
    difference <= stamp_local - expected;
  end

  // Magnitude above one symbol, either sign. A negative difference is tested
  // through its complement, which is one less than its magnitude.
  wire [4:0] low_bits  = difference[4:0] ^ {5{difference[31]}};
  wire       high_bits = |(difference[30:5] ^ {26{difference[31]}});
  wire       stamp_off = high_bits || low_bits > `FHS_SYMBOL_NS ||
                         (difference[31] && low_bits == `FHS_SYMBOL_NS);

  // --------------------------------------------------------------------------
  // Path table
  // --------------------------------------------------------------------------

  // Read and write collisions are resolved in the arbiter below, so Yosys
  // need not add bypass logic around the block RAM.
  (* no_rw_check *)
  reg [35:0] table_ram [0:511];

  // An all-zero word is a valid codeword with enable clear, so a table that
  // was never written discards every path.
  integer entry;
  initial
    for (entry = 0; entry < 512; entry = entry + 1)
      table_ram[entry] = 36'd0;

  // Host write and injection
  reg        write_enable;
  reg [8:0]  write_addr;
  reg [12:0] write_data;
  reg [35:0] write_flip;
  reg        write_inject;
  reg        inject_spent;
  wire [6:0] write_check;
  wire       inject_now = pt_wr && inj_arm && !inject_spent;

  reg [35:0] flip_pattern;
  integer position, previous;
  always @* begin
    for (position = 0; position < 36; position = position + 1) begin
      previous = (position + 35) % 36;
      flip_pattern[position] = inj_bit == position[5:0] ||
                               (inj_double && inj_bit == previous[5:0]);
    end
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      write_enable <= 1'b0;
      write_inject <= 1'b0;
      inject_spent <= 1'b0;
      inj_done     <= 1'b0;
    end else begin
      write_enable <= pt_wr;
      write_inject <= inject_now;
      inject_spent <= inj_arm && (inject_spent || inject_now);
      inj_done     <= write_inject;
    end
    write_addr <= {pt_bank, pt_addr};
    write_data <= pt_wdata;
    write_flip <= inject_now ? flip_pattern : 36'd0;
  end

  secded_enc #(.DATA(29)) encoder (
    .data  ({16'd0, write_data}),
    .check (write_check)
  );

  always @(posedge core_clk)
    if (write_enable)
      table_ram[write_addr] <= {write_check, 16'd0, write_data} ^ write_flip;

  // Read arbitration, lookup first. A read waits one cycle when the write
  // port holds the same entry, so it always returns the new contents.
  reg        host_request;
  reg [8:0]  host_addr;
  wire [8:0] read_addr    = lookup_request ? lookup_addr : host_addr;
  wire       read_collide = write_enable && write_addr == read_addr;
  wire       read_lookup  = lookup_request && !read_collide;
  wire       read_host    = !lookup_request && host_request && !read_collide;

  reg [35:0] read_word;
  reg [35:0] read_hold;
  reg [1:0]  read_lookup_stage;
  reg [1:0]  read_host_stage;

  always @(posedge core_clk) begin
    if (core_rst) begin
      lookup_request    <= 1'b0;
      host_request      <= 1'b0;
      read_lookup_stage <= 2'b00;
      read_host_stage   <= 2'b00;
    end else begin
      lookup_request    <= (header_beat && header_count == 3'd1) || (lookup_request && !read_lookup);
      host_request      <= pt_rd || (host_request && !read_host);
      read_lookup_stage <= {read_lookup_stage[0], read_lookup};
      read_host_stage   <= {read_host_stage[0], read_host};
    end

    if (pt_rd)
      host_addr <= {pt_bank, pt_addr};

    if (read_lookup || read_host)
      read_word <= table_ram[read_addr];
    read_hold <= read_word;
  end

  wire [28:0] entry_data;
  wire        entry_single;
  wire        entry_double;

  secded_dec #(.DATA(29)) decoder (
    .data      (read_hold[28:0]),
    .check     (read_hold[35:29]),
    .corrected (entry_data),
    .single    (entry_single),
    .double    (entry_double)
  );

  reg [11:0] entry_mask;
  reg        entry_ready;
  reg        entry_enable;
  reg        entry_corrected;
  reg        entry_failed;

  always @(posedge core_clk) begin
    if (core_rst)
      pt_rvalid <= 1'b0;
    else
      pt_rvalid <= read_host_stage[1];
    if (read_host_stage[1])
      pt_rdata <= entry_data[12:0];

    if (core_rst || start)
      entry_ready <= 1'b0;
    else if (read_lookup_stage[1])
      entry_ready <= 1'b1;

    if (read_lookup_stage[1]) begin
      entry_mask      <= entry_data[11:0];
      entry_enable    <= entry_data[12] && !entry_double;
      entry_corrected <= entry_single;
      entry_failed    <= entry_double;
    end
  end

  // --------------------------------------------------------------------------
  // Frame decision
  // --------------------------------------------------------------------------

  wire [15:0] length = {length_high, in_data};
  // Limits as plain logic on the bits, which keeps two carry chains out
  wire length_short = length[15:6] == 10'd0;
  wire length_long  = length[15:12] != 4'd0 || (length[11] && length[10:0] != 11'd0);
  wire length_bad   = length_short || length_long || length[1:0] != 2'b00;
  wire path_bad   = path_high != 8'd0 || !entry_ready || !entry_enable;
  wire time_error = tb_loaded && delay_valid && stamp_off;

  reg [3:0]  slot_valid;
  reg [3:0]  slot_forward;
  reg [11:0] frame_mask;
  reg        frame_tvalid;
  reg [31:0] t_launch;
  reg        late_header;

  always @(posedge core_clk) begin
    if (core_rst) begin
      slot_valid <= 4'd0;
      events     <= 8'd0;
    end else begin
      if (start)
        slot_valid[next_tag] <= 1'b0;
      if (cut_short) begin
        slot_valid[tag]   <= 1'b1;
        slot_forward[tag] <= 1'b0;
      end
      if (header_last) begin
        slot_valid[tag]   <= 1'b1;
        slot_forward[tag] <= !path_bad && !length_bad;
      end

      events    <= 8'd0;
      events[0] <= header_last && path_bad;
      events[1] <= cut_short || (header_last && !path_bad && length_bad) || late_header;
      events[2] <= header_last && !path_bad && !length_bad && time_error;
      events[3] <= header_last && path_high == 8'd0 && entry_corrected;
      events[4] <= header_last && path_high == 8'd0 && entry_failed;
    end

    if (header_last) begin
      frame_mask   <= entry_mask;
      frame_tvalid <= tb_loaded;
      t_launch     <= time_error ? expected : stamp_local;
    end
  end

  // --------------------------------------------------------------------------
  // Lane output
  // --------------------------------------------------------------------------

  wire [BEAT-1:0] tap = beat_ram[read_slot];
  wire       tap_bank   = tap[16];
  wire [1:0] tap_tag    = tap[15:14];
  wire       tap_valid  = valid_pipe[DELAY-1];
  wire       tap_sop    = tap[12];
  wire       tap_eop    = tap[11];
  wire [7:0] tap_data   = tap[10:3];
  wire [2:0] tap_status = tap[2:0];

  reg        passing;
  wire       tap_start = tap_valid && tap_sop;
  wire       tap_pass  = tap_start ? slot_valid[tap_tag] && slot_forward[tap_tag] : passing;
  reg [3:0]  aux_index;
  reg        lane_valid, lane_sop, lane_eop;
  reg [7:0]  lane_data;
  reg [2:0]  lane_status;
  reg [7:0]  lane_aux;
  reg [11:0] lane_mask;
  reg        lane_tvalid;
  reg        lane_bank;

  always @(posedge core_clk) begin
    if (core_rst) begin
      passing     <= 1'b0;
      late_header <= 1'b0;
      lane_valid  <= 1'b0;
      lane_sop    <= 1'b0;
      lane_eop    <= 1'b0;
    end else begin
      if (tap_valid && (tap_sop || tap_eop))
        passing <= tap_start && tap_pass;
      late_header <= tap_start && !slot_valid[tap_tag];
      lane_valid  <= tap_valid && tap_pass;
      lane_sop    <= tap_valid && tap_pass && tap_sop;
      lane_eop    <= tap_valid && tap_pass && tap_eop;
    end

    if (tap_start)
      aux_index <= 4'd1;
    else if (tap_valid && !aux_index[3])
      aux_index <= aux_index + 4'd1;

    case (tap_start ? 4'd0 : aux_index)
      4'd0:    lane_aux <= t_rx[31:24];
      4'd1:    lane_aux <= t_rx[23:16];
      4'd2:    lane_aux <= t_rx[15:8];
      4'd3:    lane_aux <= t_rx[7:0];
      4'd4:    lane_aux <= t_launch[31:24];
      4'd5:    lane_aux <= t_launch[23:16];
      4'd6:    lane_aux <= t_launch[15:8];
      default: lane_aux <= t_launch[7:0];
    endcase

    lane_data   <= tap_data;
    lane_status <= tap_status;
    lane_mask   <= frame_mask;
    lane_tvalid <= frame_tvalid;

    // A passed frame keeps the bank of its sop up to its eop, and every
    // other beat carries the bank input of its own cycle. Until the RAM
    // holds beats from after a reset, the bank input is taken undelayed.
    if (tap_start || !passing)
      lane_bank <= primed ? tap_bank : in_bank;
  end

  assign lane = {lane_bank, lane_valid, lane_sop, lane_eop, lane_data, lane_status,
                 lane_aux, lane_mask, lane_tvalid};

  // --------------------------------------------------------------------------
  // Frames of the other bank
  // --------------------------------------------------------------------------

  // A frame is live from its sop in the input register until its end leaves
  // the tap. A frame cut by the next sop ends when that sop leaves the tap.
  reg [3:0] slot_live;
  reg [3:0] slot_bank;

  always @(posedge core_clk) begin
    if (core_rst) begin
      slot_live <= 4'd0;
    end else begin
      if (tap_valid && tap_eop)
        slot_live[tap_tag] <= 1'b0;
      if (tap_start)
        slot_live[tap_tag - 2'd1] <= 1'b0;
      if (start)
        slot_live[next_tag] <= 1'b1;
    end

    if (start)
      slot_bank[next_tag] <= frame_bank;
  end

  assign old_open = |(slot_live & (slot_bank ^ {4{active_bank}})) ||
                    (start && frame_bank != active_bank);

`ifndef SYNTHESIS
  /* verilator coverage_off */

  // The crossbar codes a beat in two bits, so sop and eop never come together
  always @(posedge core_clk)
    if (!core_rst && lane_sop && lane_eop) begin
      $display("%0t router %m: beat marked as both sop and eop", $time);
      $stop;
    end

  // The writer reads enable, mode and L by the bank of each beat, so a
  // frame's bank must hold from its sop to its eop
  reg lane_open;
  reg lane_open_bank;

  always @(posedge core_clk)
    if (core_rst) begin
      lane_open <= 1'b0;
    end else if (lane_valid) begin
      if (!lane_sop && lane_open && lane_bank != lane_open_bank) begin
        $display("%0t router %m: bank changed inside a frame", $time);
        $stop;
      end
      if (lane_sop || lane_eop)
        lane_open <= lane_sop;
      if (lane_sop)
        lane_open_bank <= lane_bank;
    end

  /* verilator coverage_on */
`endif

endmodule
