// ----------------------------------------------------------------------------
// cf_stamp_tb.sv  Fragment start stamps of the link receiver against the pin
// ----------------------------------------------------------------------------

`timescale 1ps/1ps
`include "fhs_defs.vh"

module cf_stamp_tb;

  localparam int LINKS     = 10;
  localparam int JITTER_PS = 300;
  localparam int TOLERANCE = 100;

  tb_link_rx bench ();

  int     checked   = 0;
  int     failures  = 0;
  longint pin_ps    [LINKS];
  bit     pin_valid [LINKS];
  longint worst_low  = 1000000;
  longint worst_high = -1000000;

  // The partner takes each symbol from its queue one jitter window ahead of
  // the symbol's first bit at the pin
  for (genvar g = 0; g < LINKS; g++) begin : watch
    int seen = 0;
    always @(bench.queue_head[g]) begin
      int   index;
      logic [10:0] entry;
      index = bench.queue_head[g] - 1;
      if (index >= 0) begin
        entry = bench.queue[g * bench.DEPTH + index % bench.DEPTH];
        if (entry[9:0] == {2'b01, `FHS_K_CF_FIRST} || entry[9:0] == {2'b01, `FHS_K_CF_NEXT}) begin
          pin_ps[g]    = $time + JITTER_PS + bench.wander_ps[g];
          pin_valid[g] = 1;
        end
      end
    end

    always @(posedge bench.core_clk)
      if (bench.cf_valid[g] && bench.cf_sof[g]) begin
        longint gap;
        gap = pin_ps[g] - longint'(bench.epoch_ps) - longint'(bench.lane[g].receiver.cf_t_rx) * 1000;
        if (!pin_valid[g] || bench.outage[g] || bench.drifted[g])
          ;
        else begin
          checked++;
          if (gap < worst_low)  worst_low  = gap;
          if (gap > worst_high) worst_high = gap;
          if (gap < -TOLERANCE || gap > 2000 + TOLERANCE) begin
            failures++;
            $display("FAIL link %0d: fragment stamp %0d ns, pin %0d ps", g,
                     bench.lane[g].receiver.cf_t_rx, pin_ps[g] - bench.epoch_ps);
          end
        end
        pin_valid[g] = 0;
      end
  end

  final begin
    $display("fragment stamps: %0d checked, pin less stamp %0d to %0d ps", checked, worst_low,
             worst_high);
    if (failures == 0 && checked >= 2 * LINKS)
      $display("PASS cf_t_rx");
    else
      $display("FAIL cf_t_rx");
  end

endmodule
