`timescale 1ps/1ps
// ----------------------------------------------------------------------------
// EHXPLLL.v  Behavioural PLL model, integer dividers only
// ----------------------------------------------------------------------------
// Follows the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide,
// section on the EHXPLLL primitive (dividers, phase, VCO 400 to 800 MHz).
// Latency: outputs start on a CLKI rising edge, LOCK follows LOCK_TIME_PS later.
// Outputs are phase-aligned to CLKI and to each other at the VCO, so every
// output rising edge coincides with a CLKI rising edge once per common period.

module EHXPLLL (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  parameter CLKI_DIV         = 1;
  parameter CLKFB_DIV        = 1;
  parameter CLKOP_DIV        = 8;
  parameter CLKOS_DIV        = 8;
  parameter CLKOS2_DIV       = 8;
  parameter CLKOS3_DIV       = 8;
  parameter CLKOP_ENABLE     = "ENABLED";
  parameter CLKOS_ENABLE     = "DISABLED";
  parameter CLKOS2_ENABLE    = "DISABLED";
  parameter CLKOS3_ENABLE    = "DISABLED";
  parameter CLKOP_CPHASE     = 0;
  parameter CLKOS_CPHASE     = 0;
  parameter CLKOS2_CPHASE    = 0;
  parameter CLKOS3_CPHASE    = 0;
  parameter CLKOP_FPHASE     = 0;
  parameter CLKOS_FPHASE     = 0;
  parameter CLKOS2_FPHASE    = 0;
  parameter CLKOS3_FPHASE    = 0;
  parameter FEEDBK_PATH      = "CLKOP";
  parameter CLKOP_TRIM_POL   = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL   = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA  = "DIVA";
  parameter OUTDIVIDER_MUXB  = "DIVB";
  parameter OUTDIVIDER_MUXC  = "DIVC";
  parameter OUTDIVIDER_MUXD  = "DIVD";
  parameter PLL_LOCK_MODE    = 0;
  parameter PLL_LOCK_DELAY   = 200;
  parameter STDBY_ENABLE     = "DISABLED";
  parameter REFIN_RESET      = "DISABLED";
  parameter SYNC_ENABLE      = "DISABLED";
  parameter INT_LOCK_STICKY  = "ENABLED";
  parameter DPHASE_SOURCE    = "DISABLED";
  parameter PLLRST_ENA       = "DISABLED";
  parameter INTFB_WAKE       = "DISABLED";

  // Model settings, not device parameters
  parameter CLKI_PERIOD_PS   = 40000;
  parameter LOCK_TIME_PS     = 5000000;

  // ==========================================================================
  // Periods from the dividers
  // ==========================================================================

  // Feedback from CLKOP only: f_vco = f_in / CLKI_DIV * CLKFB_DIV * CLKOP_DIV.
  localparam VCO_PERIOD_PS = (CLKI_PERIOD_PS * CLKI_DIV) / (CLKFB_DIV * CLKOP_DIV);
  localparam OP_HALF_PS    = VCO_PERIOD_PS * CLKOP_DIV / 2;
  localparam OS_HALF_PS    = VCO_PERIOD_PS * CLKOS_DIV / 2;
  localparam OS2_HALF_PS   = VCO_PERIOD_PS * CLKOS2_DIV / 2;
  localparam OS3_HALF_PS   = VCO_PERIOD_PS * CLKOS3_DIV / 2;

  // Phase offset in VCO cycles, CPHASE = DIV - 1 being zero phase
  localparam OP_SHIFT_PS   = (CLKOP_CPHASE  - (CLKOP_DIV  - 1)) * VCO_PERIOD_PS + CLKOP_FPHASE  * VCO_PERIOD_PS / 8;
  localparam OS_SHIFT_PS   = (CLKOS_CPHASE  - (CLKOS_DIV  - 1)) * VCO_PERIOD_PS + CLKOS_FPHASE  * VCO_PERIOD_PS / 8;
  localparam OS2_SHIFT_PS  = (CLKOS2_CPHASE - (CLKOS2_DIV - 1)) * VCO_PERIOD_PS + CLKOS2_FPHASE * VCO_PERIOD_PS / 8;
  localparam OS3_SHIFT_PS  = (CLKOS3_CPHASE - (CLKOS3_DIV - 1)) * VCO_PERIOD_PS + CLKOS3_FPHASE * VCO_PERIOD_PS / 8;

  initial begin
    if (FEEDBK_PATH != "CLKOP")
      $display("EHXPLLL %m: only FEEDBK_PATH \"CLKOP\" is modelled");
    if ((CLKI_PERIOD_PS * CLKI_DIV) % (CLKFB_DIV * CLKOP_DIV) != 0)
      $display("EHXPLLL %m: VCO period is not a whole number of ps");
    if (OP_SHIFT_PS < 0 || OS_SHIFT_PS < 0 || OS2_SHIFT_PS < 0 || OS3_SHIFT_PS < 0)
      $display("EHXPLLL %m: CPHASE below DIV-1 is not modelled");
  end

  // ==========================================================================
  // Start and lock
  // ==========================================================================

  reg        running = 1'b0;
  reg        locked  = 1'b0;
  integer    ref_edges = 0;
  integer    epoch = 0;
  integer    lock_epoch = 0;

  reg [63:0] last_ref_ps = 0;

  // Start on the fourth reference edge after reset, so the outputs begin
  // phase-aligned with CLKI.
  always @(posedge CLKI or posedge RST) begin
    last_ref_ps = $time;
    if (RST) begin
      ref_edges = 0;
      running   = 1'b0;
      locked    = 1'b0;
      epoch     = epoch + 1;
    end else if (!running) begin
      ref_edges = ref_edges + 1;
      if (ref_edges == 4) begin
        running    = 1'b1;
        epoch      = epoch + 1;
        lock_epoch = epoch;
        fork : lock_wait
          begin
            #(LOCK_TIME_PS);
            if (running && epoch == lock_epoch) locked = 1'b1;
          end
        join_none
      end
    end
  end

  // A reference that misses two edges stops the outputs and drops LOCK, and
  // the PLL starts again as after reset once the reference returns
  always @(posedge running) begin : ref_watch
    while (running) begin
      #(2 * CLKI_PERIOD_PS);
      if (running && $time - last_ref_ps > 2 * CLKI_PERIOD_PS) begin
        ref_edges = 0;
        running   = 1'b0;
        locked    = 1'b0;
        epoch     = epoch + 1;
      end
    end
  end

  // ==========================================================================
  // Output generators
  // ==========================================================================

  reg op_r = 1'b0, os_r = 1'b0, os2_r = 1'b0, os3_r = 1'b0;

  always @(posedge running) begin : op_gen
    integer my_epoch;
    my_epoch = epoch;
    #(OP_SHIFT_PS);
    while (running && epoch == my_epoch) begin
      op_r = 1'b1; #(OP_HALF_PS);
      op_r = 1'b0; #(OP_HALF_PS);
    end
  end

  always @(posedge running) begin : os_gen
    integer my_epoch;
    my_epoch = epoch;
    #(OS_SHIFT_PS);
    while (running && epoch == my_epoch) begin
      os_r = 1'b1; #(OS_HALF_PS);
      os_r = 1'b0; #(OS_HALF_PS);
    end
  end

  always @(posedge running) begin : os2_gen
    integer my_epoch;
    my_epoch = epoch;
    #(OS2_SHIFT_PS);
    while (running && epoch == my_epoch) begin
      os2_r = 1'b1; #(OS2_HALF_PS);
      os2_r = 1'b0; #(OS2_HALF_PS);
    end
  end

  always @(posedge running) begin : os3_gen
    integer my_epoch;
    my_epoch = epoch;
    #(OS3_SHIFT_PS);
    while (running && epoch == my_epoch) begin
      os3_r = 1'b1; #(OS3_HALF_PS);
      os3_r = 1'b0; #(OS3_HALF_PS);
    end
  end

  // Unconnected enables count as enabled
  assign CLKOP    = op_r  & (ENCLKOP  !== 1'b0) & (CLKOP_ENABLE  == "ENABLED");
  assign CLKOS    = os_r  & (ENCLKOS  !== 1'b0) & (CLKOS_ENABLE  == "ENABLED");
  assign CLKOS2   = os2_r & (ENCLKOS2 !== 1'b0) & (CLKOS2_ENABLE == "ENABLED");
  assign CLKOS3   = os3_r & (ENCLKOS3 !== 1'b0) & (CLKOS3_ENABLE == "ENABLED");
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = op_r;

endmodule
