// ----------------------------------------------------------------------------
// tb_vectors.vh  Stimulus vector kinds and reader
// ----------------------------------------------------------------------------

// After one title line, every line holds eleven decimal integers: kind,
// time in ps, fields a to i. Settings come first and timed lines follow in
// time order, so each reader can act on its own events in turn.
//
// Field e of VEC_HOST_WRITE and VEC_HOST_READ is 1 for a transfer that waits
// for the end of a reg_clk reset, and field a of VEC_PLL_LOSS is the time the
// reference stops, in ns.
//
// Fields of the Ethernet kinds, line being the stimulus line:
//   VEC_PHY       port, first RXC rising edge in ps
//   VEC_PHY_PPM   port, RXC offset in 0.001 ppm, line
//   VEC_PHY_STOP  port, duration in ns, line
//   VEC_ETH       port, length, RX_ER byte or -1, preamble bytes, gap, line,
//                 1 to start in the first RXC cycle after the port's reset
//   VEC_FRAG      link, start (0 K28.2, 1 K28.0), count, end (0 K29.7,
//                 1 K23.7, 2 K30.7), invalid code group byte or -1, line
// Frame bytes are in the byte files next to the vector file.

`ifndef TB_VECTOR_KINDS
`define TB_VECTOR_KINDS
`define VEC_END          0
`define VEC_LINK         1
`define VEC_SYNC         2
`define VEC_HOST_WRITE   3
`define VEC_HOST_READ    4
`define VEC_FRAME        5
`define VEC_RELINK       6
`define VEC_RESET_CORE   7
`define VEC_RESET_SIDE   8
`define VEC_LINK_DOWN    9
`define VEC_PHY          10
`define VEC_PHY_PPM      11
`define VEC_PHY_STOP     12
`define VEC_ETH          13
`define VEC_FRAG         14
`define VEC_PLL_LOSS     15
`endif

  reg [63:0] v_kind, v_time, v_a, v_b, v_c, v_d, v_e, v_f, v_g, v_h, v_i;

  // A missing file stops the run, because an empty stimulus would pass
  task open_vectors;
    output integer fd;
    reg [8*512-1:0] vector_path;
    reg [8*512-1:0] title;
    integer         title_length;
    begin
      if (!$value$plusargs("vec=%s", vector_path)) begin
        $display("FATAL: no +vec=<file> given");
        $finish(2);
      end
      fd = $fopen(vector_path, "r");
      if (fd == 0) begin
        $display("FATAL: cannot open vector file %0s", vector_path);
        $finish(2);
      end
      title_length = $fgets(title, fd);
      if (title_length == 0) begin
        $display("FATAL: vector file %0s is empty", vector_path);
        $finish(2);
      end
    end
  endtask

  function read_vector;
    input integer fd;
    integer count;
    begin
      count = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d\n",
                      v_kind, v_time, v_a, v_b, v_c, v_d, v_e, v_f, v_g, v_h, v_i);
      read_vector = (count == 11);
    end
  endfunction
