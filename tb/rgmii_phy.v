`timescale 1ps/1ps
// ----------------------------------------------------------------------------
// rgmii_phy.v  RGMII PHY model with drifting receive clock
// ----------------------------------------------------------------------------

// Testbench time arithmetic mixes 32-bit and 64-bit values on purpose
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module rgmii_phy #(
  parameter integer PORT      = 0,
  parameter integer TXC_CHECK = 1
) (
  output reg         rxc,
  output reg  [3:0]  rxd,
  output reg         rx_ctl,
  input  wire        txc,
  input  wire [3:0]  txd,
  input  wire        tx_ctl,
  input  wire        phy_reset_n,
  input  wire        hold,
  input  wire        rx_reset,
  input  wire [63:0] epoch_ps,
  input  wire [31:0] log_fd,
  output reg  [31:0] last_line,
  output reg  [31:0] sent_count,
  output reg  [31:0] seen_count,
  output reg  [31:0] fault_count
);

`include "tb_vectors.vh"

  localparam [63:0] AS_PER_PS    = 64'd1000000;
  localparam [63:0] HALF_AS_NUM  = 64'd4000000000000000000;
  localparam [63:0] PPB          = 64'd1000000000;
  localparam integer MAX_BYTES   = 16384;
  localparam integer MAX_FAULTS  = 20;
  localparam integer SAMPLE_PS   = 2000;
  localparam integer TXC_PS      = 8000;
  localparam integer TXC_LOST_PS = 16000;
  localparam integer SETTLE_PS   = 1000000;

  real local_ns;

  // ==========================================================================
  // Byte records
  // ==========================================================================

  // Records of this port's byte file, in the order of its eth vectors
  reg  [7:0]      frame_bytes [0:MAX_BYTES-1];
  integer         byte_fd;
  reg [8*512-1:0] vector_path;
  reg [8*600-1:0] byte_path;

  task read_bytes;
    input  integer line;
    input  integer count;
    integer        total;
    integer        record_line;
    integer        index;
    integer        scanned;
    reg     [7:0]  value;
    begin
      if (byte_fd == 0) begin
        if (!$value$plusargs("vec=%s", vector_path)) ;
        $sformat(byte_path, "%0s.phy%0d", vector_path, PORT);
        byte_fd = $fopen(byte_path, "r");
        if (byte_fd == 0) begin
          $display("FATAL: cannot open byte file %0s", byte_path);
          $finish(2);
        end
      end
      scanned = $fscanf(byte_fd, "%d %d\n", record_line, total);
      if (scanned != 2 || record_line != line || total != count) begin
        $display("FATAL: PHY %0d byte file out of step at stimulus line %0d", PORT, line);
        $finish(2);
      end
      for (index = 0; index < total; index = index + 1) begin
        scanned = $fscanf(byte_fd, "%x", value);
        if (scanned != 1) begin
          $display("FATAL: PHY %0d byte file ends inside stimulus line %0d", PORT, line);
          $finish(2);
        end
        frame_bytes[index] = value;
      end
    end
  endtask

  // ==========================================================================
  // Receive clock
  // ==========================================================================

  // Edge times are kept in attoseconds, so a step of 0.001 ppm moves the
  // half period by 4 as and the rounding of the half period adds up to
  // under 3 ps over a 10 ms run.
  reg  [63:0] half_as;
  reg  [63:0] edge_as;
  reg  [63:0] last_edge_as;
  reg  [63:0] edge_ps;
  reg  [63:0] change_ps;
  reg         next_rising;
  integer     phase_ps;
  integer     clock_fd;
  reg         have_clock_event;
  reg  [63:0] clock_event_time;
  reg  [63:0] clock_event_kind;
  reg  [63:0] clock_event_a;
  reg  [63:0] stop_ps;
  reg  [63:0] restart_ps;
  integer     milli_ppm;

  task next_clock_event;
    begin
      have_clock_event = 1'b0;
      while (!have_clock_event && read_vector(clock_fd))
        if ((v_kind == `VEC_PHY_PPM || v_kind == `VEC_PHY_STOP) && v_a == PORT) begin
          have_clock_event = 1'b1;
          clock_event_time = v_time;
          clock_event_kind = v_kind;
          clock_event_a    = v_b;
        end
    end
  endtask

  // The offset is taken as a 32-bit magnitude first, because a negative
  // integer is zero-extended inside an unsigned 64-bit expression
  task set_ppm;
    input integer value;
    integer       magnitude;
    reg   [63:0]  divisor;
    begin
      milli_ppm = value;
      magnitude = (value < 0) ? -value : value;
      divisor   = (value < 0) ? PPB - magnitude : PPB + magnitude;
      half_as   = HALF_AS_NUM / divisor;
    end
  endtask

  // ==========================================================================
  // Frame queue
  // ==========================================================================

  integer     frame_fd;
  reg         have_frame;
  reg  [63:0] frame_due_ps;
  integer     frame_length;
  integer     frame_er;
  integer     frame_preamble;
  integer     frame_gap;
  integer     frame_line;
  reg         frame_after;
  reg         after_seen;

  task next_frame;
    begin
      have_frame = 1'b0;
      while (!have_frame && read_vector(frame_fd))
        if (v_kind == `VEC_ETH && v_a == PORT) begin
          have_frame     = 1'b1;
          frame_due_ps   = v_time;
          frame_length   = v_b;
          frame_er       = v_c;
          frame_preamble = v_d;
          frame_gap      = v_e;
          frame_line     = v_f;
          frame_after    = v_g[0];
          after_seen     = 1'b0;
          read_bytes(frame_line, frame_length);
        end
    end
  endtask

  // ==========================================================================
  // Receive pins
  // ==========================================================================

  // A frame on the wire is preamble, SFD and frame bytes, counted by
  // wire_index from the first preamble byte.
  reg         sending;
  integer     wire_index;
  integer     wire_total;
  integer     idle_cycles;
  reg  [7:0]  wire_byte;
  reg  [3:0]  next_rxd;
  reg         next_ctl;

  function [7:0] byte_at;
    input integer index;
    begin
      if (index < frame_preamble)
        byte_at = 8'h55;
      else if (index == frame_preamble)
        byte_at = 8'hD5;
      else
        byte_at = frame_bytes[index - frame_preamble - 1];
    end
  endfunction

  task finish_frame;
    begin
      sending     = 1'b0;
      last_line   = frame_line;
      idle_cycles = 0;
      next_frame;
    end
  endtask

  initial begin
    rxc          = 1'b0;
    rxd          = 4'd0;
    rx_ctl       = 1'b0;
    last_line    = 0;
    sent_count   = 0;
    byte_fd      = 0;
    sending      = 1'b0;
    frame_after  = 1'b0;
    after_seen   = 1'b0;
    wire_index   = 0;
    wire_total   = 0;
    idle_cycles  = 1 << 20;
    phase_ps     = 0;
    set_ppm(0);

    open_vectors(clock_fd);
    while (read_vector(clock_fd))
      if (v_kind == `VEC_PHY && v_a == PORT)
        phase_ps = v_b;
    $fclose(clock_fd);
    open_vectors(clock_fd);
    next_clock_event;
    open_vectors(frame_fd);
    next_frame;

    edge_as      = phase_ps * AS_PER_PS;
    last_edge_as = (edge_as > half_as) ? edge_as - half_as : 64'd0;
    next_rising  = 1'b1;

    forever begin
      edge_ps = edge_as / AS_PER_PS;

      // Clock stop before the next edge: pins low, frame cut, clean restart
      if (have_clock_event && clock_event_kind == `VEC_PHY_STOP && clock_event_time <= edge_ps) begin
        stop_ps    = (clock_event_time > $time) ? clock_event_time : $time;
        restart_ps = stop_ps + clock_event_a * 1000;
        next_clock_event;
        #(stop_ps - $time);
        rxc    = 1'b0;
        rxd    = 4'd0;
        rx_ctl = 1'b0;
        local_ns = $signed(stop_ps - epoch_ps) / 1000.0;
        if (sending) begin
          $fdisplay(log_fd, "# ethcut %0d %.3f %0d after %0d of %0d wire bytes",
                    PORT, local_ns, frame_line, wire_index, wire_total);
          finish_frame;
        end
        $fdisplay(log_fd, "# phystop %0d %.3f for %0d ns", PORT, local_ns, (restart_ps - stop_ps) / 1000);

        // The restarted PHY sends idle for a gap before any frame, as after
        // a frame, because frames that fell due while it was stopped wait
        idle_cycles  = 0;
        edge_as      = restart_ps * AS_PER_PS;
        last_edge_as = edge_as - half_as;
        next_rising  = 1'b1;
        edge_ps      = restart_ps;
      end

      // A frame marked for the first cycle after the port's receive reset
      // waits until the reset has been seen and has ended at the edge before
      if (next_rising && !sending && have_frame && frame_after && frame_due_ps <= edge_ps) begin
        if (rx_reset === 1'b1)
          after_seen = 1'b1;
        else if (after_seen) begin
          frame_after = 1'b0;
          local_ns = $signed(edge_ps - epoch_ps) / 1000.0;
          $fdisplay(log_fd, "# ethfirst %0d %.3f %0d first RXC edge after the receive reset", PORT, local_ns,
                    frame_line);
        end
      end

      // Pin levels for this edge, from the byte in flight
      if (next_rising) begin
        if (!sending && have_frame && !frame_after && frame_due_ps <= edge_ps && idle_cycles >= frame_gap) begin
          sending    = 1'b1;
          wire_index = 0;
          wire_total = frame_preamble + 1 + frame_length;
        end
        if (sending) begin
          wire_byte = byte_at(wire_index);
          next_rxd  = wire_byte[3:0];
          next_ctl  = 1'b1;
        end else begin
          next_rxd  = 4'd0;
          next_ctl  = 1'b0;
        end
      end else if (sending) begin
        next_rxd = wire_byte[7:4];
        next_ctl = 1'b1 ^ (frame_er >= 0 && wire_index == frame_preamble + 1 + frame_er);
      end else begin
        next_rxd = 4'd0;
        next_ctl = 1'b0;
      end

      // Data moves midway between edges, the PHY's own clock delay
      if (next_rxd !== rxd || next_ctl !== rx_ctl) begin
        change_ps = (last_edge_as + edge_as) / 2 / AS_PER_PS;
        if (change_ps > $time)
          #(change_ps - $time);
        rxd    = next_rxd;
        rx_ctl = next_ctl;
      end

      if (edge_ps > $time)
        #(edge_ps - $time);
      rxc = next_rising;

      if (next_rising) begin
        if (sending && wire_index == frame_preamble) begin
          local_ns   = $signed($time - epoch_ps) / 1000.0;
          sent_count = sent_count + 1;
          $fdisplay(log_fd, "ethin %0d %.3f %0d", PORT, local_ns, frame_line);
        end
        if (!sending)
          idle_cycles = idle_cycles + 1;
      end else if (sending) begin
        wire_index = wire_index + 1;
        if (wire_index == wire_total)
          finish_frame;
      end

      // Frequency steps take effect from the next half period
      while (have_clock_event && clock_event_kind == `VEC_PHY_PPM && clock_event_time <= $time) begin
        set_ppm(clock_event_a);
        local_ns = $signed($time - epoch_ps) / 1000.0;
        $fdisplay(log_fd, "# phyppm %0d %.3f %.3f", PORT, local_ns, milli_ppm / 1000.0);
        next_clock_event;
      end

      last_edge_as = edge_as;
      edge_as      = edge_as + half_as;
      next_rising  = !next_rising;
    end
  end

  // ==========================================================================
  // Transmit capture
  // ==========================================================================

  task fault;
    input [63:0]     at_ps;
    input [8*10-1:0] what;
    begin
      fault_count = fault_count + 1;
      if (fault_count <= MAX_FAULTS) begin
        local_ns = $signed(at_ps - epoch_ps) / 1000.0;
        $fdisplay(log_fd, "ethfault %0d %.3f %0s", PORT, local_ns, what);
      end
    end
  endtask

  // TXC is judged only while the PHY is out of reset and settled, because
  // mac_tx_clk may stop or restart with the core reset
  wire        checking = (phy_reset_n === 1'b1) && (hold === 1'b0) && TXC_CHECK != 0;
  reg  [63:0] check_from_ps;

  // An explicit wait, because a level-sensitive always without a timing
  // control is combinational logic to Verilator and may run at other times
  initial forever begin
    @(checking);
    check_from_ps = $time + SETTLE_PS;
  end

  // Both edges are sampled SAMPLE_PS after the edge, as a PHY that adds the
  // transmit clock delay does. The rising sample is held until the falling
  // one completes the byte.
  reg  [63:0] rise_ps;
  reg  [63:0] last_rise_ps;
  reg  [63:0] sample_rise_ps;
  reg         rise_en;
  reg  [3:0]  rise_low;
  reg         rise_valid;
  reg         txc_lost;

  always @(posedge txc) begin
    rise_ps = $time;
    if (checking && $time >= check_from_ps && last_rise_ps != 0 && $time - last_rise_ps != TXC_PS)
      fault(last_rise_ps, "txc");
    last_rise_ps = rise_ps;
    txc_lost     = 1'b0;
    #(SAMPLE_PS);
    sample_rise_ps = rise_ps;
    rise_en        = (tx_ctl === 1'b1);
    rise_low       = txd;
    rise_valid     = 1'b1;
  end

  always @(negedge txc) begin
    #(SAMPLE_PS);
    if (rise_valid) begin
      rise_valid = 1'b0;
      take_byte({txd, rise_low}, rise_en, rise_en ^ (tx_ctl === 1'b1), sample_rise_ps);
    end
  end

  // A stopped TXC gives no edge to judge, so it is looked for once a microsecond
  always begin
    #1000000;
    if (checking && $time >= check_from_ps + TXC_LOST_PS && !txc_lost &&
        $time - last_rise_ps > TXC_LOST_PS) begin
      txc_lost = 1'b1;
      fault(last_rise_ps + TXC_LOST_PS, "txc");
    end
  end

  // ==========================================================================
  // Transmit frames
  // ==========================================================================

  reg  [7:0]  seen_bytes [0:MAX_BYTES-1];
  reg         seen_active;
  reg         seen_ignore;
  reg         seen_sfd;
  reg  [7:0]  seen_sfd_value;
  integer     seen_preamble;
  integer     seen_length;
  integer     seen_index;
  integer     seen_er;
  reg  [63:0] seen_start_ps;
  reg  [63:0] seen_sfd_ps;
  integer     print_index;

  task close_seen;
    begin
      seen_active = 1'b0;
      if (!seen_ignore) begin
        seen_count = seen_count + 1;
        local_ns = $signed((seen_sfd ? seen_sfd_ps : seen_start_ps) - epoch_ps) / 1000.0;
        $fwrite(log_fd, "ethtx %0d %.3f %0d %02x %0d %0d ", PORT, local_ns, seen_preamble,
                seen_sfd ? seen_sfd_value : 8'h00, seen_length, seen_er);
        if (seen_length == 0)
          $fwrite(log_fd, "-");
        for (print_index = 0; print_index < seen_length && print_index < MAX_BYTES;
             print_index = print_index + 1)
          $fwrite(log_fd, "%02x", seen_bytes[print_index]);
        $fwrite(log_fd, "\n");
        if (seen_length > MAX_BYTES)
          $fdisplay(log_fd, "# ethtx %0d bytes past %0d not shown", PORT, MAX_BYTES);
      end
    end
  endtask

  task take_byte;
    input [7:0]  value;
    input        enable;
    input        error;
    input [63:0] at_ps;
    begin
      if (enable) begin
        if (!seen_active) begin
          seen_active   = 1'b1;
          seen_ignore   = (epoch_ps == 0);
          seen_sfd      = 1'b0;
          seen_preamble = 0;
          seen_length   = 0;
          seen_index    = 0;
          seen_er       = -1;
          seen_start_ps = at_ps;
        end
        if (error && seen_er < 0)
          seen_er = seen_index;
        if (seen_sfd) begin
          if (seen_length < MAX_BYTES)
            seen_bytes[seen_length] = value;
          seen_length = seen_length + 1;
        end else if (value == 8'h55)
          seen_preamble = seen_preamble + 1;
        else begin
          seen_sfd       = 1'b1;
          seen_sfd_value = value;
          seen_sfd_ps    = at_ps;
        end
        seen_index = seen_index + 1;
      end else begin
        if (seen_active)
          close_seen;
        if (error && epoch_ps != 0)
          fault(at_ps, "er_idle");
      end
    end
  endtask

  initial begin
    seen_count   = 0;
    fault_count  = 0;
    seen_active  = 1'b0;
    seen_ignore  = 1'b0;
    rise_valid   = 1'b0;
    rise_en      = 1'b0;
    rise_low     = 4'd0;
    last_rise_ps = 0;
    txc_lost     = 1'b0;
    check_from_ps = SETTLE_PS;
  end

endmodule
