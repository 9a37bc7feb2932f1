`timescale 1ps/1ps
// ----------------------------------------------------------------------------
// spi_host.v  Register host, SPI mode 0 at 5 MHz
// ----------------------------------------------------------------------------

// Testbench time arithmetic mixes 32-bit and 64-bit values on purpose
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module spi_host (
  output reg         sck,
  output reg         cs_n,
  output reg         mosi,
  input  wire        miso,
  input  wire [63:0] epoch_ps,
  input  wire [31:0] log_fd,
  input  wire        core_reset,
  input  wire        reg_reset,
  input  wire        probes_valid,
  input  wire [11:0] link_aligned,
  input  wire [59:0] link_phase,
  input  wire        tb_loaded,
  input  wire [63:0] tb_offset,
  output reg  [1:0]  side_reset,
  output reg  [31:0] error_count,
  output reg         busy
);

`include "tb_vectors.vh"

  localparam integer HALF_PS  = 100000;
  localparam integer GAP_PS   = 200000;

  localparam [15:0] CTRL         = 16'h0002;
  localparam [15:0] TB_OFFSET_LO = 16'h000A;
  localparam [15:0] TB_OFFSET_HI = 16'h000B;
  localparam [15:0] LINK_CTRL    = 16'h0100;
  localparam [15:0] LINK_STATUS  = 16'h0101;

  // Every SCK edge is placed spi_phase_ps after a 20 ns grid point. The
  // default puts the falling edge just after a reg_clk rising edge, so the
  // slice sees it one full reg_clk period late and MISO turns at its latest.
  integer spi_phase_ps;
  integer setup_ps;
  reg     auto_reads;

  initial begin
    spi_phase_ps = 100;
    setup_ps     = 15000;
    auto_reads   = 1'b1;
    if ($value$plusargs("spi_phase_ps=%d", spi_phase_ps)) ;
    if ($value$plusargs("spi_setup_ps=%d", setup_ps)) ;
    if ($test$plusargs("no_auto_reads"))
      auto_reads = 1'b0;
  end

  // ==========================================================================
  // Failure log
  // ==========================================================================

  real local_ns;

  task fail_line;
    input [8*40-1:0] reason;
    input [15:0]     address;
    input [31:0]     got;
    input [31:0]     wanted;
    begin
      error_count = error_count + 1;
      local_ns = $signed($time - epoch_ps) / 1000.0;
      $fdisplay(log_fd, "# fail spi %.3f %0s addr 0x%04x got 0x%08x want 0x%08x",
                local_ns, reason, address, got, wanted);
    end
  endtask

  // ==========================================================================
  // Transfers
  // ==========================================================================

  reg     [63:0] shift_out;
  reg     [31:0] shift_in;
  integer        bit_index;
  integer        bit_total;
  reg            miso_bad;
  reg            miso_early;
  reg     [1:0]  side_request;

  // A core reset during a read voids its comparison with the probes, which
  // the reset has already cleared
  reg reset_seen;

  always @(posedge core_reset)
    reset_seen = 1'b1;

  // A relink event writes back the link's last LINK_CTRL value with the
  // relink bit set, so it keeps the port select. A core reset returns the
  // copies to the reset value.
  reg     [31:0] link_ctrl [0:11];
  integer        link_number;

  initial
    for (link_number = 0; link_number < 12; link_number = link_number + 1)
      link_ctrl[link_number] = 32'h1;

  always @(posedge core_reset)
    for (link_number = 0; link_number < 12; link_number = link_number + 1)
      link_ctrl[link_number] = 32'h1;

  // A stimulus transfer that cannot start at its time, because the host was
  // still busy, is noted, so an access meant for the first cycle after a
  // reset is never taken for one that was
  reg [63:0] due_ps;

  task start_transfer;
    reg [63:0] phase;
    begin
      phase = ($time + 20000 - spi_phase_ps) % 20000;
      if (phase != 0)
        #(20000 - phase);
      if (due_ps != 0 && $time >= due_ps + 20000) begin
        local_ns = $signed($time - epoch_ps) / 1000.0;
        $fdisplay(log_fd, "# spi late start at %.3f, %0d ps after its stimulus time", local_ns, $time - due_ps);
      end
      due_ps = 0;
      busy  = 1'b1;
      cs_n  = 1'b0;
      mosi  = shift_out[63];
    end
  endtask

  task clock_bits;
    begin
      miso_bad = 1'b0;
      for (bit_index = 0; bit_index < bit_total; bit_index = bit_index + 1) begin
        mosi = shift_out[63 - bit_index];

        // The host may sample anywhere in its setup window before the rising
        // edge, so MISO must hold one known value from the window start on
        #(HALF_PS - setup_ps);
        miso_early = miso;
        #(setup_ps);
        sck = 1'b1;
        if (bit_index == bit_total - 1)
          side_reset = side_request;
        if (bit_index >= bit_total - 32 &&
            (miso !== miso_early || (miso !== 1'b0 && miso !== 1'b1)))
          miso_bad = 1'b1;
        shift_in = {shift_in[30:0], miso === 1'b1};
        #(HALF_PS);
        sck = 1'b0;
      end
      #(HALF_PS);
      cs_n = 1'b1;
      mosi = 1'b0;
      #(GAP_PS);
      busy = 1'b0;
    end
  endtask

  task spi_write;
    input [15:0] address;
    input [31:0] data;
    begin
      shift_out = {8'h02, address, data, 8'h00};
      bit_total = 56;
      if (address >= LINK_CTRL && address < LINK_CTRL + 16 * 12 && address[3:0] == 4'h0)
        link_ctrl[(address - LINK_CTRL) >> 4] = data & ~32'h2;

      // A side reset is flagged at the last rising SCK edge, because the
      // write can land and drop the ready LED before CS_N rises
      side_request = (address == CTRL) ? data[5:4] : 2'b00;
      start_transfer;
      clock_bits;
      side_request = 2'b00;
      side_reset   = 2'b00;
    end
  endtask

  // Reads of the stimulus are records, the others are comments, because the
  // model pairs every read record with a read of the stimulus.
  task spi_read;
    input  [15:0] address;
    input         own;
    output [31:0] data;
    begin
      shift_out = {8'h03, address, 8'h00, 32'h0};
      bit_total = 64;
      start_transfer;
      clock_bits;
      data = shift_in;
      local_ns = $signed($time - epoch_ps) / 1000.0;
      if (own)
        $fdisplay(log_fd, "# spi read 0x%04x 0x%08x at %.3f", address, data, local_ns);
      else
        $fdisplay(log_fd, "read 0x%04x 0x%08x  # at %.3f", address, data, local_ns);
      if (miso_bad)
        fail_line("miso not steady in setup window", address, data, data);
    end
  endtask

  // ==========================================================================
  // Reads that follow the probes
  // ==========================================================================

  reg  [11:0] link_pending;
  reg         offset_pending;
  reg  [11:0] aligned_before;
  reg         loaded_before;
  integer     link_index;
  reg  [31:0] read_data;
  reg  [31:0] read_high;
  reg  [15:0] address;

  always @(link_aligned) begin
    link_pending   = link_pending | (link_aligned & ~aligned_before);
    aligned_before = link_aligned;
  end

  always @(tb_loaded) begin
    if (tb_loaded && !loaded_before)
      offset_pending = 1'b1;
    loaded_before = tb_loaded;
  end

  task auto_read;
    begin
      reset_seen = core_reset;
      if (offset_pending) begin
        offset_pending = 1'b0;
        spi_read(TB_OFFSET_LO, 1'b1, read_data);
        spi_read(TB_OFFSET_HI, 1'b1, read_high);
        if (probes_valid && !reset_seen && {read_high, read_data} != tb_offset)
          fail_line("TB_OFFSET differs from probe", TB_OFFSET_LO, read_data, tb_offset[31:0]);
      end else begin
        link_index = 0;
        while (!link_pending[link_index])
          link_index = link_index + 1;
        link_pending[link_index] = 1'b0;
        address = LINK_STATUS + 16 * link_index;
        spi_read(address, 1'b1, read_data);
        if (probes_valid && !reset_seen && link_aligned[link_index] &&
            (read_data[0] != 1'b1 || read_data[20:16] != link_phase[5 * link_index +: 5]))
          fail_line("LINK_STATUS differs from probe", address, read_data,
                    {11'd0, link_phase[5 * link_index +: 5], 15'd0, 1'b1});
      end
    end
  endtask

  // ==========================================================================
  // Command stream
  // ==========================================================================

  // Reads that follow the probes go only where the next stimulus transfer
  // is more than 30 us away, so stimulus transfers keep their times.
  integer    stream_fd;
  reg        have_event;
  reg [31:0] mask;

  task next_event;
    begin
      have_event = 1'b0;
      while (!have_event && read_vector(stream_fd))
        if (v_kind == `VEC_HOST_WRITE || v_kind == `VEC_HOST_READ ||
            v_kind == `VEC_RELINK || v_kind == `VEC_RESET_SIDE)
          have_event = 1'b1;
    end
  endtask

  // A transfer marked for the first cycle after a reset waits for reg_rst
  // to rise and fall, then lowers CS_N 0.1 ns after the reg_clk edge that
  // ended the reset. Without probes it starts at its stimulus time.
  task wait_reset_end;
    begin
      if (reg_reset !== 1'b1)
        @(posedge reg_reset);
      @(negedge reg_reset);
      due_ps = $time;
      local_ns = $signed($time - epoch_ps) / 1000.0;
      $fdisplay(log_fd, "# spi reg_rst ended at %.3f, transfer starts in the next reg_clk cycle", local_ns);
    end
  endtask

  initial begin
    sck            = 1'b0;
    cs_n           = 1'b1;
    mosi           = 1'b0;
    busy           = 1'b0;
    reset_seen     = 1'b0;
    due_ps         = 0;
    side_reset     = 2'b00;
    side_request   = 2'b00;
    error_count    = 0;
    link_pending   = 12'd0;
    offset_pending = 1'b0;
    aligned_before = 12'd0;
    loaded_before  = 1'b0;
    #1;
    open_vectors(stream_fd);
    next_event;

    forever begin
      if (have_event && v_time <= $time) begin
        due_ps = (v_time != 0) ? v_time : 64'd1;
        if ((v_kind == `VEC_HOST_WRITE || v_kind == `VEC_HOST_READ) && v_e[0] && probes_valid)
          wait_reset_end;
        case (v_kind)
          `VEC_HOST_WRITE:
            spi_write(v_a[15:0], v_b[31:0]);
          `VEC_RELINK:
            spi_write(LINK_CTRL + 16 * v_a[3:0], link_ctrl[v_a[3:0]] | 32'h3);
          `VEC_RESET_SIDE:
            spi_write(CTRL, v_a[0] ? 32'h20 : 32'h10);
          default: begin
            address = v_a[15:0];
            spi_read(address, 1'b0, read_data);
            mask = v_d[31:0];
            if (v_b[0] && ((read_data ^ v_c[31:0]) & mask) != 0)
              fail_line("read differs from expected", address, read_data, v_c[31:0]);
          end
        endcase
        next_event;
      end else if (auto_reads && (link_pending != 0 || offset_pending) &&
                   (!have_event || v_time > $time + 30000000))
        auto_read;
      else if (have_event && v_time < $time + 1000000)
        #(v_time - $time);
      else
        #1000000;
    end
  end

endmodule
