// ----------------------------------------------------------------------------
// tb_router.v  Routers and crossbar against a frame scoreboard
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_router;

  localparam LINKS   = 12;
  localparam FRAMES  = 256;
  localparam DEPTH   = 8192;
  localparam XBAR_CYCLES = 3;

  // --------------------------------------------------------------------------
  // Clock and device
  // --------------------------------------------------------------------------

  reg core_clk = 1'b0;
  reg core_rst = 1'b1;
  always #8000 core_clk = !core_clk;

  reg  [11:0]       fr_valid, fr_sop, fr_eop;
  reg  [12*8-1:0]   fr_data;
  reg  [12*3-1:0]   fr_status;
  reg  [12*32-1:0]  fr_t_rx;
  reg  [12*32-1:0]  delay_d;
  reg  [11:0]       delay_valid;
  reg               tb_loaded;
  reg  [31:0]       tb_offset_lo;
  reg               active_bank;
  reg  [11:0]       pt_wr, pt_rd;
  reg               pt_bank;
  reg  [7:0]        pt_addr;
  reg  [12:0]       pt_wdata;
  wire [11:0]       pt_rvalid;
  wire [12*13-1:0]  pt_rdata;
  reg  [11:0]       inj_arm;
  reg  [5:0]        inj_bit;
  reg               inj_double;
  wire [11:0]       inj_done;
  reg  [12*4-1:0]   out_src;
  wire [12*36-1:0]  lanes;
  wire [12*36-1:0]  lanes_out;
  wire [12*8-1:0]   events;

  router_slice dut (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .fr_valid     (fr_valid),
    .fr_sop       (fr_sop),
    .fr_eop       (fr_eop),
    .fr_data      (fr_data),
    .fr_status    (fr_status),
    .fr_t_rx      (fr_t_rx),
    .delay_d      (delay_d),
    .delay_valid  (delay_valid),
    .tb_loaded    (tb_loaded),
    .tb_offset_lo (tb_offset_lo),
    .active_bank  (active_bank),
    .pt_wr        (pt_wr),
    .pt_bank      (pt_bank),
    .pt_addr      (pt_addr),
    .pt_wdata     (pt_wdata),
    .pt_rd        (pt_rd),
    .pt_rvalid    (pt_rvalid),
    .pt_rdata     (pt_rdata),
    .inj_arm      (inj_arm),
    .inj_bit      (inj_bit),
    .inj_double   (inj_double),
    .inj_done     (inj_done),
    .out_src      (out_src),
    .lanes        (lanes),
    .lanes_out    (lanes_out),
    .events       (events)
  );

  integer errors = 0;
  integer cycle  = 0;

  task fail;
    input [8*64-1:0] message;
    input integer    a;
    input integer    b;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("%0t ERROR %0s (%0d, %0d)", $time, message, a, b);
    end
  endtask

  // --------------------------------------------------------------------------
  // Expected frames
  // --------------------------------------------------------------------------

  reg [3:0]  exp_link     [0:FRAMES-1];
  reg        exp_forward  [0:FRAMES-1];
  reg [11:0] exp_mask     [0:FRAMES-1];
  reg [11:0] exp_outputs  [0:FRAMES-1];
  reg [15:0] exp_path     [0:FRAMES-1];
  reg [31:0] exp_stamp    [0:FRAMES-1];
  reg [15:0] exp_length   [0:FRAMES-1];
  reg [31:0] exp_t_rx     [0:FRAMES-1];
  reg [31:0] exp_t_launch [0:FRAMES-1];
  reg        exp_tvalid   [0:FRAMES-1];
  reg [2:0]  exp_status   [0:FRAMES-1];
  integer    exp_beats    [0:FRAMES-1];
  integer    sent_cycle   [0:FRAMES-1];
  integer    seen_lane    [0:FRAMES-1];
  reg [11:0] seen_outputs [0:FRAMES-1];

  integer exp_events  [0:LINKS*8-1];
  integer seen_events [0:LINKS*8-1];

  // Mirror of path tables: {double, single, enable, mask}
  reg [14:0] mirror [0:LINKS*512-1];

  // Mirror of the time inputs
  reg [31:0] link_delay  [0:LINKS-1];
  reg        link_dvalid [0:LINKS-1];

  integer frame_count = 0;
  integer k;

  initial begin
    for (k = 0; k < LINKS*512; k = k + 1)
      mirror[k] = 15'd0;
    for (k = 0; k < LINKS*8; k = k + 1) begin
      exp_events[k]  = 0;
      seen_events[k] = 0;
    end
    for (k = 0; k < FRAMES; k = k + 1) begin
      seen_lane[k]    = 0;
      seen_outputs[k] = 12'd0;
      exp_forward[k]  = 1'b0;
      exp_outputs[k]  = 12'd0;
    end
    for (k = 0; k < LINKS; k = k + 1) begin
      link_delay[k]  = 32'd0;
      link_dvalid[k] = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Link drivers
  // --------------------------------------------------------------------------

  // Beat: {update delay, valid, sop, eop, data, status, id, t_rx}
  reg [54:0] queue [0:LINKS*DEPTH-1];
  integer    head  [0:LINKS-1];
  integer    tail  [0:LINKS-1];

  initial
    for (k = 0; k < LINKS; k = k + 1) begin
      head[k] = 0;
      tail[k] = 0;
    end

  task push;
    input integer link;
    input [54:0]  beat;
    begin
      queue[link*DEPTH + tail[link]] = beat;
      tail[link] = (tail[link] + 1) % DEPTH;
    end
  endtask

  integer    link_index;
  reg [54:0] beat;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    for (link_index = 0; link_index < LINKS; link_index = link_index + 1) begin
      fr_valid[link_index] <= 1'b0;
      fr_sop[link_index]   <= 1'b0;
      fr_eop[link_index]   <= 1'b0;

      // Four symbols in five cycles, each link at its own phase
      if ((cycle + link_index) % 5 != 4 && head[link_index] != tail[link_index]) begin
        beat = queue[link_index*DEPTH + head[link_index]];
        head[link_index] = (head[link_index] + 1) % DEPTH;
        fr_valid[link_index] <= beat[53];
        fr_sop[link_index]   <= beat[52];
        fr_eop[link_index]   <= beat[51];
        fr_data[8*link_index +: 8]     <= beat[50:43];
        fr_status[3*link_index +: 3]   <= beat[42:40];
        fr_t_rx[32*link_index +: 32]   <= beat[52] ? beat[31:0] : 32'hxxxxxxxx;
        if (beat[52])
          sent_cycle[beat[39:32]] = cycle + 1;

        // Receiver records D after a good frame
        if (beat[54]) begin
          delay_d[32*link_index +: 32] <= beat[31:0];
          delay_valid[link_index]      <= 1'b1;
        end
      end
    end
  end

  function idle;
    input integer link;
    begin
      idle = head[link] == tail[link];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Frame generator and reference model
  // --------------------------------------------------------------------------

  function [7:0] payload_byte;
    input integer id;
    input integer index;
    begin
      if (index == 0)
        payload_byte = id;
      else if (index == 1)
        payload_byte = ~id;
      else
        payload_byte = (id * 131 + index * 7) % 256;
    end
  endfunction

  // Sends a frame and records what every unit must do with it. cut ends the
  // frame after that many header bytes (0 for none), bytes is the payload
  // actually sent, outputs -1 means every output whose source is the link.
  // Like the receiver, a GOOD frame records D while the time base is loaded.
  task send;
    input integer link;
    input [15:0]  path;
    input integer length;
    input integer bytes;
    input [2:0]   status;
    input [31:0]  stamp;
    input [31:0]  t_rx;
    input integer cut;
    input         bank;
    input integer outputs;
    integer id, index, o;
    reg        record;
    reg [14:0] entry;
    reg [63:0] header;
    reg        path_bad, length_bad;
    reg [31:0] stamp_local, expected, difference;
    reg        time_error;
    begin
      id          = frame_count;
      frame_count = frame_count + 1;
      header      = {path, stamp, length[15:0]};
      stamp_local = stamp - tb_offset_lo;
      record      = tb_loaded && status == 3'd0 && cut == 0;

      // Beats
      push(link, {1'b0, 3'b110, header[63:56], 3'd0, id[7:0], t_rx});
      if (cut > 0) begin
        for (index = 1; index < cut; index = index + 1)
          push(link, {1'b0, 3'b100, header[63-8*index -: 8], 3'd0, id[7:0], 32'd0});
      end else begin
        for (index = 1; index < 8; index = index + 1)
          push(link, {1'b0, 3'b100, header[63-8*index -: 8], 3'd0, id[7:0], 32'd0});
        for (index = 0; index < bytes; index = index + 1)
          push(link, {1'b0, 3'b100, payload_byte(id, index), 3'd0, id[7:0], 32'd0});
        if (bytes == length)
          for (index = 0; index < 4; index = index + 1)
            push(link, {1'b0, 3'b100, 8'hC0 + index[7:0], 3'd0, id[7:0], 32'd0});
      end
      push(link, {record, 3'b101, 8'd0, status, id[7:0], t_rx - stamp_local});
      push(link, {1'b0, 3'b000, 8'd0, 3'd0, id[7:0], 32'd0});

      // Reference
      entry       = mirror[link*512 + {bank, path[7:0]}];
      path_bad    = path[15:8] != 0 || !entry[12] || entry[14];
      length_bad  = length < 64 || length > 2048 || length % 4 != 0;
      expected    = t_rx - link_delay[link];
      difference  = stamp_local - expected;
      time_error  = tb_loaded && link_dvalid[link] &&
                    ($signed(difference) > 20 || $signed(difference) < -20);

      exp_link[id]     = link;
      exp_path[id]     = path;
      exp_stamp[id]    = stamp;
      exp_length[id]   = length;
      exp_t_rx[id]     = t_rx;
      exp_status[id]   = status;
      exp_mask[id]     = entry[11:0];
      exp_tvalid[id]   = tb_loaded;
      exp_t_launch[id] = time_error ? expected : stamp_local;
      exp_beats[id]    = 8 + bytes + (bytes == length ? 4 : 0);
      exp_forward[id]  = 1'b0;

      if (cut > 0) begin
        exp_events[link*8 + 1] = exp_events[link*8 + 1] + 1;
      end else begin
        if (path[15:8] == 0 && entry[13])
          exp_events[link*8 + 3] = exp_events[link*8 + 3] + 1;
        if (path[15:8] == 0 && entry[14])
          exp_events[link*8 + 4] = exp_events[link*8 + 4] + 1;
        if (path_bad)
          exp_events[link*8 + 0] = exp_events[link*8 + 0] + 1;
        else if (length_bad)
          exp_events[link*8 + 1] = exp_events[link*8 + 1] + 1;
        else begin
          exp_forward[id] = 1'b1;
          if (time_error)
            exp_events[link*8 + 2] = exp_events[link*8 + 2] + 1;
        end
      end

      exp_outputs[id] = 12'd0;
      if (exp_forward[id]) begin
        if (outputs >= 0)
          exp_outputs[id] = outputs;
        else
          for (o = 0; o < LINKS; o = o + 1)
            if (out_src[4*o +: 4] == link && entry[o])
              exp_outputs[id][o] = 1'b1;
      end

      if (record) begin
        link_delay[link]  = t_rx - stamp_local;
        link_dvalid[link] = 1'b1;
      end
    end
  endtask

  // A well-formed frame on the active bank, every selected output
  task send_good;
    input integer link;
    input [7:0]   path;
    input integer length;
    input [31:0]  stamp;
    input [31:0]  t_rx;
    begin
      send(link, {8'd0, path}, length, length, 3'd0, stamp, t_rx, 0, active_bank, -1);
    end
  endtask

  // A frame whose stamp is off by delta from the link's recorded D
  task send_stamp;
    input integer link;
    input [31:0]  t_rx;
    input [31:0]  delta;
    input [2:0]   status;
    begin
      send(link, 16'd7, 64, 64, status, tb_offset_lo + t_rx - link_delay[link] + delta,
           t_rx, 0, active_bank, -1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Lane observers, routers 0..11 then outputs 0..11
  // --------------------------------------------------------------------------

  reg        obs_open    [0:23];
  integer    obs_count   [0:23];
  integer    obs_id      [0:23];
  integer    obs_start   [0:23];
  reg [63:0] obs_header  [0:23];
  reg [63:0] obs_aux     [0:23];
  reg [11:0] obs_mask    [0:23];
  reg        obs_tvalid  [0:23];
  integer    latency_lane = -1;

  initial
    for (k = 0; k < 24; k = k + 1) begin
      obs_open[k]  = 1'b0;
      obs_count[k] = 0;
      obs_id[k]    = -1;
    end

  task observe;
    input integer n;
    input [34:0]  lane;
    reg valid, sop, eop, tvalid;
    reg [7:0]  data, aux;
    reg [2:0]  status;
    reg [11:0] mask;
    integer index, id, o, delay;
    begin
      {valid, sop, eop, data, status, aux, mask, tvalid} = lane;
      o = n - 12;
      if (valid && sop) begin
        if (obs_open[n])
          fail("sop inside a frame", n, obs_count[n]);
        obs_open[n]   = 1'b1;
        obs_count[n]  = 1;
        obs_id[n]     = -1;
        obs_start[n]  = cycle;
        obs_header[n] = {data, 56'd0};
        obs_aux[n]    = {aux, 56'd0};
        obs_mask[n]   = mask;
        obs_tvalid[n] = tvalid;
      end else if (valid && !eop) begin
        if (!obs_open[n])
          fail("beat outside a frame", n, cycle);
        index        = obs_count[n];
        obs_count[n] = index + 1;
        id           = obs_id[n];
        if (index < 8) begin
          obs_header[n][63-8*index -: 8] = data;
          obs_aux[n][63-8*index -: 8]    = aux;
        end else if (index == 8) begin
          id        = data;
          obs_id[n] = id;
          if (!exp_forward[id])
            fail("frame forwarded against expectation", n, id);
          if (n < 12 && exp_link[id] != n)
            fail("frame on the wrong router lane", n, id);
          if (obs_header[n] != {exp_path[id], exp_stamp[id], exp_length[id]})
            fail("header changed", n, id);
          if (obs_aux[n][63:32] != exp_t_rx[id])
            fail("aux t_rx", n, id);
          if (obs_aux[n][31:0] != exp_t_launch[id])
            fail("aux t_launch", n, id);
          if (obs_tvalid[n] != exp_tvalid[id])
            fail("tvalid", n, id);
          if (n < 12 && obs_mask[n] != exp_mask[id])
            fail("router mask", n, id);
          if (n >= 12 && obs_mask[n] != (exp_mask[id] & (12'd1 << o)))
            fail("output mask", n, id);

          // Fixed latency
          delay = obs_start[n] - sent_cycle[id] - (n >= 12 ? XBAR_CYCLES : 0);
          if (latency_lane < 0)
            latency_lane = delay;
          if (delay != latency_lane)
            fail("latency moved", n, delay);
        end else if (id >= 0 && index < 8 + exp_beats[id] - 8) begin
          if (index < 8 + exp_length[id] && data != payload_byte(id, index - 8))
            fail("payload byte", n, index);
        end
      end else if (valid && eop) begin
        if (!obs_open[n])
          fail("eop outside a frame", n, cycle);
        obs_open[n] = 1'b0;
        id          = obs_id[n];
        if (id < 0) begin
          fail("frame without payload", n, obs_count[n]);
        end else begin
          if (obs_count[n] != exp_beats[id])
            fail("beat count", n, obs_count[n]);
          if (status != exp_status[id])
            fail("status", n, status);
          if (n >= 12 && data[2:0] != exp_status[id])
            fail("status byte", n, data);
          if (n < 12)
            seen_lane[id] = seen_lane[id] + 1;
          else if (obs_mask[n][o])
            seen_outputs[id][o] = 1'b1;
        end
      end
    end
  endtask

  integer n, b;
  always @(posedge core_clk)
    if (!core_rst) begin
      for (n = 0; n < 12; n = n + 1)
        observe(n, lanes[36*n +: 35]);
      for (n = 0; n < 12; n = n + 1)
        observe(12 + n, lanes_out[36*n +: 35]);
      for (n = 0; n < LINKS; n = n + 1)
        for (b = 0; b < 8; b = b + 1)
          if (events[8*n + b])
            seen_events[n*8 + b] = seen_events[n*8 + b] + 1;
    end

  // --------------------------------------------------------------------------
  // Host port
  // --------------------------------------------------------------------------

  task host_write;
    input integer link;
    input         bank;
    input [7:0]   path;
    input [12:0]  data;
    begin
      @(negedge core_clk);
      pt_wr[link] = 1'b1;
      pt_bank     = bank;
      pt_addr     = path;
      pt_wdata    = data;
      @(negedge core_clk);
      pt_wr       = 12'd0;
      mirror[link*512 + {bank, path}] = {2'b00, data};
    end
  endtask

  task host_read;
    input integer link;
    input         bank;
    input [7:0]   path;
    input [12:0]  data;
    integer wait_cycles;
    begin
      @(negedge core_clk);
      pt_rd[link] = 1'b1;
      pt_bank     = bank;
      pt_addr     = path;
      @(negedge core_clk);
      pt_rd       = 12'd0;
      wait_cycles = 0;
      while (!pt_rvalid[link] && wait_cycles < 20) begin
        @(negedge core_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (!pt_rvalid[link])
        fail("host read never completed", link, path);
      else if (pt_rdata[13*link +: 13] != data)
        fail("host read data", link, pt_rdata[13*link +: 13]);
    end
  endtask

  // Inverts bit (and bit+1) of the stored word on the next write
  task inject_write;
    input integer link;
    input         bank;
    input [7:0]   path;
    input [12:0]  data;
    input [5:0]   bit_index;
    input         two;
    integer wait_cycles;
    begin
      @(negedge core_clk);
      inj_arm[link] = 1'b1;
      inj_bit       = bit_index;
      inj_double    = two;
      host_write(link, bank, path, data);
      wait_cycles = 0;
      while (!inj_done[link] && wait_cycles < 10) begin
        @(negedge core_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (!inj_done[link])
        fail("inj_done missing", link, path);
      inj_arm[link] = 1'b0;
      mirror[link*512 + {bank, path}] = {two, !two, data};
    end
  endtask

  task wait_idle;
    input integer extra;
    integer link;
    reg busy;
    begin
      busy = 1'b1;
      while (busy) begin
        @(negedge core_clk);
        busy = 1'b0;
        for (link = 0; link < LINKS; link = link + 1)
          if (!idle(link))
            busy = 1'b1;
      end
      repeat (extra) @(negedge core_clk);
    end
  endtask

  task set_source;
    input integer o;
    input integer link;
    begin
      out_src[4*o +: 4] = link;
    end
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  integer o, id_mark, link;

  initial begin
    fr_valid     = 12'd0;
    fr_sop       = 12'd0;
    fr_eop       = 12'd0;
    fr_data      = 0;
    fr_status    = 0;
    fr_t_rx      = 0;
    delay_d      = 0;
    delay_valid  = 12'd0;
    tb_loaded    = 1'b0;
    tb_offset_lo = 32'd0;
    active_bank  = 1'b0;
    pt_wr        = 12'd0;
    pt_rd        = 12'd0;
    pt_bank      = 1'b0;
    pt_addr      = 8'd0;
    pt_wdata     = 13'd0;
    inj_arm      = 12'd0;
    inj_bit      = 6'd0;
    inj_double   = 1'b0;
    for (o = 0; o < LINKS; o = o + 1)
      out_src[4*o +: 4] = 4'd15;

    repeat (5) @(negedge core_clk);
    core_rst = 1'b0;
    repeat (5) @(negedge core_clk);

    // Routing to several outputs
    host_write(0, 0, 8'd7,  {1'b1, 12'b0010_0010_0010});
    host_write(3, 0, 8'd2,  {1'b1, 12'b1000_0000_0100});
    host_write(3, 0, 8'd9,  {1'b1, 12'b0000_0000_1000});
    host_write(6, 0, 8'd200, {1'b1, 12'b0100_0001_0000});
    host_read(0, 0, 8'd7, {1'b1, 12'b0010_0010_0010});
    host_read(3, 0, 8'd9, {1'b1, 12'b0000_0000_1000});
    set_source(1, 0);
    set_source(5, 0);
    set_source(9, 0);
    set_source(2, 3);
    set_source(11, 3);
    set_source(3, 3);
    set_source(4, 6);
    set_source(10, 6);
    repeat (10) @(negedge core_clk);

    send_good(0, 8'd7, 64,   32'h0000_1000, 32'h0001_0000);
    send_good(3, 8'd2, 2048, 32'h0000_2000, 32'h0002_0000);
    send_good(6, 8'd200, 128, 32'h0000_3000, 32'h0003_0000);
    send_good(0, 8'd7, 100,  32'h0000_1100, 32'h0001_1000);
    send_good(3, 8'd9, 68,   32'h0000_2100, 32'h0002_1000);
    send_good(0, 8'd7, 64,   32'h0000_1200, 32'h0001_2000);
    send(6, 16'd200, 256, 90, 3'd4, 32'h3100, 32'h31000, 0, 0, -1);
    send(3, 16'd2, 64, 64, 3'd1, 32'h2200, 32'h22000, 0, 0, -1);
    wait_idle(40);

    // Unknown and disabled paths
    host_write(0, 0, 8'd8, {1'b0, 12'hFFF});
    send_good(0, 8'd8, 64, 32'h10, 32'h100);
    send_good(0, 8'd99, 64, 32'h10, 32'h200);
    send(0, 16'h0107, 64, 64, 3'd0, 32'h10, 32'h300, 0, 0, -1);
    send(0, 16'h8007, 64, 64, 3'd0, 32'h10, 32'h400, 0, 0, -1);
    send_good(0, 8'd7, 64, 32'h10, 32'h500);
    wait_idle(40);

    // Bad lengths and frames ending inside the header
    send_good(3, 8'd2, 60,   32'h10, 32'h100);
    send_good(3, 8'd2, 2052, 32'h10, 32'h200);
    send_good(3, 8'd2, 66,   32'h10, 32'h300);
    send_good(3, 8'd2, 0,    32'h10, 32'h400);
    send_good(3, 8'd2, 2047, 32'h10, 32'h500);
    send(3, 16'd2, 64, 64, 3'd4, 32'h10, 32'h600, 1, 0, -1);
    send(3, 16'd2, 64, 64, 3'd4, 32'h10, 32'h700, 3, 0, -1);
    send(3, 16'd2, 64, 64, 3'd3, 32'h10, 32'h800, 7, 0, -1);
    send_good(3, 8'd2, 2048, 32'h10, 32'h900);
    send_good(3, 8'd9, 64, 32'h10, 32'hA00);
    wait_idle(40);

    // Stamp check. Stamps within one symbol of T_rx - D are kept, a single
    // corrupted stamp (CRC error, so D is not recorded) is replaced, and a
    // far end that steps its time by 5 us is replaced once, after which D
    // follows it.
    tb_offset_lo  = 32'h4000_0000;
    tb_loaded     = 1'b1;
    link_delay[0] = 32'd700;
    send_stamp(0, 32'h0010_0000, 32'd0, 3'd0);
    send_stamp(0, 32'h0011_0000, 32'd20, 3'd0);
    send_stamp(0, 32'h0012_0000, -32'd20, 3'd0);
    send_stamp(0, 32'h0013_0000, 32'd21, 3'd1);
    send_stamp(0, 32'h0014_0000, -32'd21, 3'd1);
    send_stamp(0, 32'h0015_0000, 32'h00F0_0000, 3'd1);
    send_stamp(0, 32'h0016_0000, 32'd0, 3'd0);
    send_stamp(0, 32'h0017_0000, 32'd5000, 3'd0);
    send_stamp(0, 32'h0018_0000, 32'd0, 3'd0);
    send_stamp(0, 32'h0019_0000, 32'd0, 3'd0);
    wait_idle(40);
    tb_loaded = 1'b0;
    send_good(0, 8'd7, 64, 32'h55, 32'h0020_0000);
    wait_idle(40);
    tb_loaded = 1'b1;

    // Bank swap between frames. The swap lands right after the sop of a
    // frame, which must still use the old bank.
    host_write(0, 1, 8'd7, {1'b1, 12'b0000_0000_0010});
    host_write(0, 1, 8'd5, {1'b1, 12'b0000_0010_0000});
    send(0, 16'd7, 128, 128, 3'd0, 32'h4000_1000, 32'h4000_1000, 0, 0, -1);
    while (!fr_sop[0]) @(negedge core_clk);
    @(negedge core_clk);
    active_bank = 1'b1;
    send(0, 16'd7, 64, 64, 3'd0, 32'h4000_2000, 32'h4000_2000, 0, 1, -1);
    send(0, 16'd5, 64, 64, 3'd0, 32'h4000_3000, 32'h4000_3000, 0, 1, -1);
    wait_idle(40);
    active_bank = 1'b0;
    send_good(0, 8'd7, 64, 32'h4000_4000, 32'h4000_4000);
    wait_idle(40);

    // Source change in mid-frame. Output 5 moves from link 0 to link 6
    // while both links are inside frames.
    host_write(6, 0, 8'd3, {1'b1, 12'b0000_0010_0000});
    send(0, 16'd7, 512, 512, 3'd0, 32'h4000_5000, 32'h4000_5000, 0, 0, 12'b0010_0010_0010);
    send(6, 16'd3, 512, 512, 3'd0, 32'h4000_6000, 32'h4000_6000, 0, 0, 12'd0);
    repeat (300) @(negedge core_clk);
    set_source(5, 6);
    repeat (30) @(negedge core_clk);
    send(0, 16'd7, 64, 64, 3'd0, 32'h4000_7000, 32'h4000_7000, 0, 0, 12'b0010_0000_0010);
    wait_idle(0);
    send(6, 16'd3, 64, 64, 3'd0, 32'h4000_8000, 32'h4000_8000, 0, 0, 12'b0000_0010_0000);
    wait_idle(40);

    // Source change between frames, back to link 0
    set_source(5, 0);
    repeat (10) @(negedge core_clk);
    send_good(0, 8'd7, 64, 32'h4000_9000, 32'h4000_9000);
    wait_idle(40);

    // Path entry errors: data bit, check bit and overall parity bit corrected,
    // two bits detected and the frame discarded
    inject_write(3, 0, 8'd2, {1'b1, 12'b1000_0000_0100}, 6'd2, 1'b0);
    host_read(3, 0, 8'd2, {1'b1, 12'b1000_0000_0100});
    send_good(3, 8'd2, 64, 32'h4000_A000, 32'h4000_A000);
    wait_idle(40);
    inject_write(3, 0, 8'd2, {1'b1, 12'b1000_0000_0100}, 6'd12, 1'b0);
    send_good(3, 8'd2, 64, 32'h4000_B000, 32'h4000_B000);
    wait_idle(40);
    inject_write(3, 0, 8'd2, {1'b1, 12'b1000_0000_0100}, 6'd31, 1'b0);
    send_good(3, 8'd2, 64, 32'h4000_C000, 32'h4000_C000);
    wait_idle(40);
    inject_write(3, 0, 8'd2, {1'b1, 12'b1000_0000_0100}, 6'd35, 1'b0);
    send_good(3, 8'd2, 64, 32'h4000_D000, 32'h4000_D000);
    wait_idle(40);
    inject_write(3, 0, 8'd2, {1'b1, 12'b1000_0000_0100}, 6'd3, 1'b1);
    send_good(3, 8'd2, 64, 32'h4000_E000, 32'h4000_E000);
    wait_idle(40);
    inject_write(3, 0, 8'd2, {1'b1, 12'b1000_0000_0100}, 6'd35, 1'b1);
    send_good(3, 8'd2, 64, 32'h4000_F000, 32'h4000_F000);
    wait_idle(40);
    host_write(3, 0, 8'd2, {1'b1, 12'b1000_0000_0100});
    send_good(3, 8'd2, 64, 32'h4001_0000, 32'h4001_0000);
    wait_idle(40);

    // Host writes and reads during traffic on the same entry
    send_good(0, 8'd7, 1024, 32'h4002_0000, 32'h4002_0000);
    repeat (3) @(negedge core_clk);
    host_read(0, 0, 8'd7, {1'b1, 12'b0010_0010_0010});
    host_write(0, 0, 8'd7, {1'b1, 12'b0010_0010_0010});
    host_read(0, 0, 8'd7, {1'b1, 12'b0010_0010_0010});
    wait_idle(40);

    // Every link at once
    for (link = 0; link < LINKS; link = link + 1) begin
      host_write(link, 0, 8'd40 + link, {1'b1, 12'd1 << link});
      set_source(link, link);
    end
    repeat (10) @(negedge core_clk);
    for (k = 0; k < 3; k = k + 1)
      for (link = 0; link < LINKS; link = link + 1)
        send_good(link, 8'd40 + link, 64 + 4 * (link + k), 32'h4003_0000 + link, 32'h4003_0000 + link);
    wait_idle(40);

    // Core reset in mid-frame. The receivers are reset with the router, so
    // the frame in flight is lost, D is cleared, and a host write lands in
    // the first cycle after the reset ends.
    send_good(0, 8'd40, 1024, 32'h4004_0000, 32'h4004_0000);
    id_mark = frame_count - 1;
    repeat (200) @(negedge core_clk);
    core_rst = 1'b1;
    for (link = 0; link < LINKS; link = link + 1) begin
      head[link]        = tail[link];
      link_dvalid[link] = 1'b0;
    end
    delay_valid = 12'd0;
    exp_forward[id_mark] = 1'b0;
    exp_outputs[id_mark] = 12'd0;
    repeat (3) @(negedge core_clk);
    for (k = 0; k < 24; k = k + 1)
      obs_open[k] = 1'b0;
    core_rst  = 1'b0;
    pt_wr[0]  = 1'b1;
    pt_bank   = 1'b0;
    pt_addr   = 8'd11;
    pt_wdata  = {1'b1, 12'b0000_0000_0001};
    mirror[11] = {2'b00, 1'b1, 12'b0000_0000_0001};
    @(negedge core_clk);
    pt_wr = 12'd0;
    host_read(0, 0, 8'd11, {1'b1, 12'b0000_0000_0001});
    send_good(0, 8'd11, 64, 32'h4005_0000, 32'h4005_0000);
    send_good(0, 8'd40, 64, 32'h4006_0000, 32'h4006_0000);
    wait_idle(40);

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    for (k = 0; k < frame_count; k = k + 1) begin
      if (seen_lane[k] != (exp_forward[k] ? 1 : 0))
        fail("router lane frame count", k, seen_lane[k]);
      if (seen_outputs[k] != exp_outputs[k])
        fail("output delivery", k, seen_outputs[k]);
    end
    for (k = 0; k < LINKS*8; k = k + 1)
      if (seen_events[k] != exp_events[k])
        fail("event count (link*8+bit, seen)", k, seen_events[k]);

    for (b = 0; b < 5; b = b + 1) begin
      n = 0;
      for (k = 0; k < LINKS; k = k + 1)
        n = n + exp_events[k*8 + b];
      $display("event %0d expected %0d times", b, n);
    end
    n = 0;
    for (k = 0; k < frame_count; k = k + 1)
      for (o = 0; o < LINKS; o = o + 1)
        n = n + exp_outputs[k][o];
    $display("%0d frames, %0d output deliveries, lane latency %0d cycles, %0d errors",
             frame_count, n, latency_lane, errors);
    if (errors == 0 && frame_count > 0 && latency_lane > 0)
      $display("PASS tb_router");
    else
      $display("FAIL tb_router");
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("FAIL tb_router timeout");
    $finish;
  end

endmodule
