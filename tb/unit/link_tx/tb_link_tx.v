// ----------------------------------------------------------------------------
// tb_link_tx.v  Transmit pin timing, symbols and disparity
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_link_tx;

  parameter SEED     = 1;
  parameter EPISODES = 8;

  // Edge-clock insertion and CLKDIVF output delay after the core edge
  localparam TREE_PS  = 300;
  localparam DIVIDE_PS = 10;

  localparam DEPTH = 4096;

  integer seed;
  integer errors;
  initial begin
    seed   = SEED;
    errors = 0;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // core_clk rises at 8 ns + 16 ns k, eclk and sclk follow the same PLL edge
  reg core_clk  = 1'b0;
  reg eclk_free = 1'b0;
  reg sclk_free = 1'b0;

  always #8000 core_clk = ~core_clk;

  initial begin
    #(TREE_PS);
    forever begin
      eclk_free = 1'b1; #2000;
      eclk_free = 1'b0; #2000;
    end
  end

  initial begin
    #(TREE_PS + DIVIDE_PS);
    forever begin
      sclk_free = 1'b1; #4000;
      sclk_free = 1'b0; #4000;
    end
  end

  // Side clocks stop with whole pulses during a side reset
  reg  side_run = 1'b1;
  reg  eclk_gate = 1'b1;
  reg  sclk_gate = 1'b1;
  always @(negedge eclk_free) eclk_gate <= side_run;
  always @(negedge sclk_free) sclk_gate <= side_run;
  wire eclk = eclk_free & eclk_gate;
  wire sclk = sclk_free & sclk_gate;

  // High in the sclk cycle that ends midway between core edges
  reg sclk_mid = 1'b0;
  always @(posedge sclk)
    sclk_mid <= ((($time - TREE_PS - DIVIDE_PS) / 8000) % 2) == 1;

  // ==========================================================================
  // Resets and local count
  // ==========================================================================

  // Resets leave registers on their own clock, as from the synchronizers
  reg core_reset_request = 1'b1;
  reg side_reset_request = 1'b1;
  reg core_rst = 1'b1;
  reg sclk_rst = 1'b1;
  always @(posedge core_clk)  core_rst <= core_reset_request;
  always @(posedge sclk_free) sclk_rst <= side_reset_request;

  reg [31:0] local_count = 32'd0;
  always @(posedge core_clk)
    local_count <= core_rst ? 32'd0 : local_count + 32'd16;

  time core_edge;
  time epoch;
  reg  epoch_known = 1'b0;
  always @(posedge core_clk) core_edge = $time;
  always @(negedge core_clk)
    if (!core_rst && local_count == 32'd0 && !epoch_known) begin
      epoch       = core_edge;
      epoch_known = 1'b1;
      $display("epoch %0t", epoch);
    end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  wire        slot_strobe;
  wire [31:0] slot_time;
  reg         tx_valid = 1'b0;
  reg         tx_k     = 1'b0;
  reg  [7:0]  tx_data  = 8'd0;
  wire        pad_out;

  slot_grid grid (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .local_count (local_count),
    .slot_strobe (slot_strobe),
    .slot_time   (slot_time)
  );

  link_tx dut (
    .core_clk (core_clk),
    .core_rst (core_rst),
    .tx_valid (tx_valid),
    .tx_k     (tx_k),
    .tx_data  (tx_data),
    .eclk     (eclk),
    .sclk     (sclk),
    .sclk_rst (sclk_rst),
    .sclk_mid (sclk_mid),
    .pad_out  (pad_out)
  );

  // ==========================================================================
  // Scheduler stand-in, one register like the real one
  // ==========================================================================

  // Expected symbols, oldest first
  time       expect_pin   [0:DEPTH-1];
  time       expect_cycle [0:DEPTH-1];
  reg  [8:0] expect_symbol[0:DEPTH-1];
  reg  [1:0] expect_phase [0:DEPTH-1];
  integer    expect_head = 0;
  integer    expect_tail = 0;

  reg  [7:0] k_codes [0:11];
  initial begin
    k_codes[0]  = 8'h1C; k_codes[1]  = 8'h3C; k_codes[2]  = 8'h5C; k_codes[3]  = 8'h7C;
    k_codes[4]  = 8'h9C; k_codes[5]  = 8'hBC; k_codes[6]  = 8'hDC; k_codes[7]  = 8'hFC;
    k_codes[8]  = 8'hF7; k_codes[9]  = 8'hFB; k_codes[10] = 8'hFD; k_codes[11] = 8'hFE;
  end

  integer since_reset = 0;
  integer draw;
  reg     skip_slot;
  reg [8:0] symbol;
  reg [2:0] grid_phase = 3'd0;
  reg [7:0] sweep = 8'd0;
  reg [7:0] random_byte;
  reg [31:0] random_word;

  always @(posedge core_clk) begin
    if (core_rst) begin
      tx_valid    <= 1'b0;
      since_reset = 0;
    end else if (slot_strobe) begin
      draw = $unsigned($random(seed)) % 100;
      if (since_reset < 6)
        symbol = {1'b1, 8'hBC};
      else if (draw < 50) begin
        symbol = {1'b0, sweep};
        sweep  = sweep + 8'd37;
      end else if (draw < 60) begin
        random_word = $random(seed);
        random_byte = random_word[7:0];
        symbol = {1'b0, random_byte};
      end else if (draw < 80)
        symbol = {1'b1, 8'hBC};
      else
        symbol = {1'b1, k_codes[$unsigned($random(seed)) % 12]};
      skip_slot = (since_reset >= 6) && (($unsigned($random(seed)) % 50) == 0);
      since_reset = since_reset + 1;

      tx_valid <= !skip_slot;
      tx_k     <= symbol[8];
      tx_data  <= symbol[7:0];

      // A slot left empty must go out as an idle
      expect_symbol[expect_tail % DEPTH] = skip_slot ? {1'b1, 8'hBC} : symbol;
      expect_pin   [expect_tail % DEPTH] = epoch + slot_time * 1000 + TREE_PS;
      expect_cycle [expect_tail % DEPTH] = $time - 16000;
      expect_phase [expect_tail % DEPTH] = grid_phase[1:0];
      expect_tail = expect_tail + 1;
    end else
      tx_valid <= 1'b0;

    grid_phase <= core_rst ? 3'd0 : (grid_phase == 3'd4 ? 3'd0 : grid_phase + 3'd1);
  end

  // Strobe pattern and slot time against the local count
  reg [31:0] last_slot_time;
  reg        last_slot_known = 1'b0;
  always @(posedge core_clk)
    if (!core_rst && epoch_known) begin
      if (local_count == 32'd0)
        $display("txslot %0d", slot_time);
      if (slot_strobe !== (grid_phase != 3'd4)) begin
        $display("ERROR %0t: strobe %b in grid phase %0d", $time, slot_strobe, grid_phase);
        errors = errors + 1;
      end
      if (slot_strobe && last_slot_known && slot_time !== last_slot_time + 32'd20) begin
        $display("ERROR %0t: slot_time %0d after %0d", $time, slot_time, last_slot_time);
        errors = errors + 1;
      end
      if (slot_strobe) begin
        last_slot_time  = slot_time;
        last_slot_known = 1'b1;
      end
    end else
      last_slot_known = 1'b0;

  // ==========================================================================
  // Line receiver at 500 Mb/s
  // ==========================================================================

  `include "tb_decode.vh"

  // Pad edges must fall on the 2 ns bit grid of the edge clock
  always @(pad_out)
    if ($time > 0 && (($time - TREE_PS) % 2000) != 0) begin
      $display("ERROR %0t: pad edge off the bit grid", $time);
      errors = errors + 1;
    end

  // Windows in which a reset may cut or drop symbols
  time stray_from  = 0;
  time stray_until = 0;
  time core_from   = 0;
  time core_until  = 0;
  time side_from   = 0;
  time side_until  = 0;
  reg  line_reset  = 1'b0;

  function may_miss(input time pin);
    may_miss = (pin >= core_from && pin <= core_until) || (pin >= side_from && pin <= side_until);
  endfunction

  function in_stray(input time pin);
    in_stray = (pin >= stray_from && pin <= stray_until);
  endfunction

  reg  [9:0] window = 10'd0;
  time       window_start [0:9];
  integer    claimed = 0;
  integer    bit_count = 0;
  integer    received = 0;
  integer    missed = 0;
  reg        disparity = 1'b0;
  reg [12:0] decoded;
  time       bit_start;
  time       lead;
  time       lead_by_phase [0:3];
  reg  [3:0] lead_known = 4'd0;
  integer    episode = 0;
  time       episode_lead [0:31];
  reg [31:0] episode_kind [0:31];
  integer    i;

  always @(posedge eclk_free or negedge eclk_free) begin
    bit_start = $time;
    #1000;
    if (line_reset) begin
      disparity = 1'b0;
      line_reset = 1'b0;
    end

    if (pad_out !== 1'b0 && pad_out !== 1'b1 && !in_stray(bit_start)) begin
      $display("ERROR %0t: pad is %b", $time, pad_out);
      errors = errors + 1;
    end

    // Bits leave in order a, b, c, ..., so the newest is window[9]
    window = {pad_out, window[9:1]};
    for (i = 0; i < 9; i = i + 1)
      window_start[i] = window_start[i + 1];
    window_start[9] = bit_start;
    bit_count = bit_count + 1;

    // Expected symbols whose time has passed
    while (expect_head < expect_tail && expect_pin[expect_head % DEPTH] < window_start[0]) begin
      if (!may_miss(expect_pin[expect_head % DEPTH])) begin
        $display("ERROR %0t: symbol %h for %0t never left the pin", $time,
                 expect_symbol[expect_head % DEPTH], expect_pin[expect_head % DEPTH]);
        errors = errors + 1;
      end
      missed = missed + 1;
      expect_head = expect_head + 1;
    end

    // Decode the symbol that starts at its slot time
    if (expect_head < expect_tail && expect_pin[expect_head % DEPTH] == window_start[0] &&
        may_miss(window_start[0]) && (window == 10'd0 || in_stray(window_start[0]))) begin
      missed = missed + 1;
      expect_head = expect_head + 1;
    end else if (expect_head < expect_tail && expect_pin[expect_head % DEPTH] == window_start[0]) begin
      decoded = decode_symbol(window, disparity);
      if (!decoded[12]) begin
        $display("ERROR %0t: code %b illegal at disparity %b for %h", $time, window, disparity,
                 expect_symbol[expect_head % DEPTH]);
        errors = errors + 1;
      end else if (decoded[8:0] !== expect_symbol[expect_head % DEPTH]) begin
        $display("ERROR %0t: symbol %h, expected %h", $time, decoded[8:0], expect_symbol[expect_head % DEPTH]);
        errors = errors + 1;
      end
      disparity = decoded[9];

      // Lead from the start of the strobe cycle to the first bit at the pin
      lead = window_start[0] - TREE_PS - expect_cycle[expect_head % DEPTH];
      if (!lead_known[expect_phase[expect_head % DEPTH]]) begin
        lead_by_phase[expect_phase[expect_head % DEPTH]] = lead;
        lead_known[expect_phase[expect_head % DEPTH]] = 1'b1;
      end else if (lead != lead_by_phase[expect_phase[expect_head % DEPTH]]) begin
        $display("ERROR %0t: lead %0t ps in phase %0d, before %0t ps", $time, lead,
                 expect_phase[expect_head % DEPTH], lead_by_phase[expect_phase[expect_head % DEPTH]]);
        errors = errors + 1;
      end
      if (episode_lead[episode] == 0 && expect_phase[expect_head % DEPTH] == 2'd0)
        episode_lead[episode] = lead;

      claimed = 10;
      received = received + 1;
      expect_head = expect_head + 1;
    end

    // A bit that leaves the window unclaimed must be low
    if (claimed > 0)
      claimed = claimed - 1;
    else if (window[0] && bit_count > 10 && !in_stray(window_start[0])) begin
      $display("ERROR %0t: stray bit at %0t, partial or broken symbol", $time, window_start[0]);
      errors = errors + 1;
    end
  end

  // ==========================================================================
  // Reset episodes
  // ==========================================================================

  task wait_core(input integer cycles);
    integer n;
    for (n = 0; n < cycles; n = n + 1) @(posedge core_clk);
  endtask

  task release_core;
    begin
      epoch_known = 1'b0;
      @(negedge core_clk);
      core_reset_request = 1'b0;
      @(posedge core_clk);
      core_until = $time + 59999;
    end
  endtask

  task reset_core(input integer cycles);
    begin
      @(negedge core_clk);
      core_reset_request = 1'b1;
      @(posedge core_clk);
      core_from  = $time;
      core_until = $time + 1000000000;
      wait_core(cycles);
      episode = episode + 1;
      episode_kind[episode] = "core";
      release_core;
    end
  endtask

  task reset_side(input integer stopped_ns);
    begin
      @(negedge sclk_free);
      side_reset_request = 1'b1;
      @(posedge sclk_free);
      stray_from  = $time - 20000;
      stray_until = $time + 1000000000;
      side_from   = $time - 20000;
      side_until  = $time + 1000000000;
      repeat (3) @(posedge sclk_free);
      side_run = 1'b0;
      #(stopped_ns * 1000);
      @(posedge sclk_free);
      side_run = 1'b1;
      repeat (4) @(posedge sclk_free);
      @(negedge sclk_free);
      side_reset_request = 1'b0;
      @(posedge sclk_free);
      line_reset = 1'b1;
      stray_until = $time;
      side_until  = $time + 60000;
      episode = episode + 1;
      episode_kind[episode] = "side";
    end
  endtask

  integer run;
  integer gap;

  initial begin
    for (run = 0; run < 32; run = run + 1) episode_lead[run] = 0;
    episode_kind[0] = "both";

    // Power-up, side first
    stray_from  = 0;
    stray_until = 1000000000;
    side_from   = 0;
    side_until  = 1000000000;
    wait_core(5);
    @(negedge sclk_free);
    side_reset_request = 1'b0;
    @(posedge sclk_free);
    line_reset  = 1'b1;
    stray_until = $time;
    side_until  = $time + 60000;
    wait_core(7);
    release_core;
    wait_core(200);

    // Each reset alone and both together, at random cycles
    for (run = 0; run < EPISODES; run = run + 1) begin
      gap = $unsigned($random(seed)) % 97;
      wait_core(150 + gap);
      case (run % 3)
        0: reset_core(1 + $unsigned($random(seed)) % 9);
        1: reset_side(40 + $unsigned($random(seed)) % 200);
        default: begin
          fork
            reset_side(60);
            reset_core(3 + $unsigned($random(seed)) % 11);
          join
          episode = episode - 1;
          episode_kind[episode] = "both";
        end
      endcase
      wait_core(200);
    end
    wait_core(20);

    $display("slot leads by phase: %0t %0t %0t %0t ps", lead_by_phase[0], lead_by_phase[1],
             lead_by_phase[2], lead_by_phase[3]);
    for (run = 0; run <= episode; run = run + 1)
      $display("episode %0d %s reset, slot phase 0 lead %0t ps", run, episode_kind[run], episode_lead[run]);
    $display("received %0d symbols, %0d dropped inside reset windows", received, missed);
    if (received < 1000) begin
      $display("ERROR: only %0d symbols checked", received);
      errors = errors + 1;
    end
    for (run = 0; run <= episode; run = run + 1)
      if (episode_lead[run] != lead_by_phase[0]) begin
        $display("ERROR: episode %0d has no phase 0 slot at the common lead", run);
        errors = errors + 1;
      end
    if (lead_known != 4'b1111) begin
      $display("ERROR: not every slot phase reached the pin");
      errors = errors + 1;
    end
    if (errors == 0)
      $display("PASS tb_link_tx");
    else
      $display("FAIL tb_link_tx: %0d errors", errors);
    $finish;
  end

endmodule
