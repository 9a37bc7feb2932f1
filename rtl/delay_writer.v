// ----------------------------------------------------------------------------
// delay_writer.v  Delay line writer with release time and packing
// ----------------------------------------------------------------------------

`include "fhs_defs.vh"

module delay_writer (
  input  wire        clk,
  input  wire        rst,

  input  wire        beat_valid,
  input  wire        beat_sop,
  input  wire        beat_eop,
  input  wire [7:0]  beat_data,
  input  wire [2:0]  beat_status,
  input  wire [7:0]  beat_aux,
  input  wire        beat_selected,
  input  wire        beat_tvalid,

  input  wire        cfg_enable,
  input  wire        cfg_mode,
  input  wire        cfg_plan_mode,
  input  wire [31:0] cfg_latency,

  input  wire [11:0] release_ptr,
  output wire [11:0] fill_words,
  output reg  [11:0] commit_ptr,

  output reg         wr_en,
  output reg         wr_header,
  output reg         wr_fresh,
  output wire [11:0] wr_addr,
  output wire [63:0] wr_data,

  output reg         end_valid,
  output reg  [11:0] end_hdr_addr,
  output reg  [11:0] end_next_addr,
  output reg  [15:0] end_bytes,
  output reg         end_error,

  output reg         drop_event,
  output reg         late_event,
  output reg         time_event,
  output reg         refuse_event,
  output reg         lost_start
);

  localparam [2:0] IDLE   = 3'd0,
                   HEAD   = 3'd1,
                   PLAN   = 3'd2,
                   BODY   = 3'd3,
                   DROP   = 3'd4;

  localparam [31:0] LAT_MIN = `FHS_LAT_MIN_NS;
  localparam [31:0] SPAN    = `FHS_SPAN_NS;

  reg  [2:0]  state;
  reg  [2:0]  head_count;

  // The header write-back and the end record of a frame run beside the
  // next frame's header, so a start is taken in the cycle after an end
  reg         closing;
  reg         reporting;

  reg  [7:0]  path;
  reg  [31:0] stamp;
  reg  [15:0] length;
  reg  [31:0] rx_time;
  reg  [23:0] launch_high;
  reg  [31:0] planned;
  reg  [31:0] release_time;
  reg         late;
  reg         time_error;

  reg  [11:0] write_ptr;
  reg  [11:0] frame_start;
  reg  [15:0] received;
  reg  [63:0] lanes;
  reg  [2:0]  lane_index;
  reg  [2:0]  crc_count;
  reg         cut;
  reg  [2:0]  ingress_status;
  integer     lane;

  // ==========================================================================
  // Release time and room
  // ==========================================================================

  wire [31:0] span_check   = planned - rx_time;
  wire        plan_timeerr = span_check > SPAN;
  wire        plan_late    = !plan_timeerr && span_check < LAT_MIN;
  wire [27:0] floor_high   = rx_time[31:4] + LAT_MIN[31:4];
  wire [31:0] plan_release = (plan_timeerr || plan_late) ? {floor_high, rx_time[3:0]} : planned;

  // Room for the header and (length + 11) / 8 words. A fill above 2048
  // words wraps the free count high, so such a fill always finds room.
  wire [11:0] write_next = write_ptr + 12'd1;
  wire [15:0] data_sum   = length + 16'd11;
  wire [13:0] data_words = {1'b0, data_sum[15:3]};
  wire [13:0] room_sum   = data_words + {2'd0, fill_words};
  wire        room       = room_sum[13:11] == 3'd0 ||
                           (fill_words[11] && fill_words[10:0] != 11'd0);

  assign fill_words = write_ptr - release_ptr;

  // ==========================================================================
  // CRC correction for stamp to release time
  // ==========================================================================

  wire [31:0] adjust;

  crc_adjust stamp_fix (
    .clk    (clk),
    .rst    (rst),
    .start  (state == PLAN),
    .delta  (stamp ^ plan_release),
    .length (length),
    .adjust (adjust),
    .done   ()
  );

  // The correction lands on the four bytes after the header length. For a
  // frame whose true length differs, those are not its CRC bytes, but such a
  // frame is closed with error and leaves with K30.7, so the CRC is moot.
  wire        crc_first    = received == length;
  wire [1:0]  crc_index    = crc_first ? 2'd0 : crc_count[1:0];
  wire        crc_byte     = crc_first || (crc_count != 3'd0 && crc_count < 3'd4);
  wire [31:0] adjust_shift = adjust >> {crc_index, 3'd0};
  wire [7:0]  body_byte    = crc_byte ? beat_data ^ adjust_shift[7:0] : beat_data;

  // Exactly four bytes after the header length
  wire end_flag = (ingress_status != `FHS_ST_GOOD) || cut || crc_count != 3'd4;

  // The address is only used with wr_en. The header goes back to the frame
  // start in the cycle after closing, and every other write goes to the word
  // the write pointer held one cycle earlier.
  assign wr_addr = reporting ? frame_start : commit_ptr;

  // ==========================================================================
  // RAM write data
  // ==========================================================================

  wire [7:0]  close_status = {1'b1, end_flag, late, time_error, 1'b0, ingress_status};
  wire [63:0] header_word  = {wr_fresh ? 8'h00 : close_status, path, release_time,
                              wr_fresh ? length : received};

  // The first byte of a word clears the rest, so a short last word is padded
  assign wr_data = wr_header ? header_word : lanes;

  // Until a frame is cut every byte is stored, and the word count is the
  // received count over eight, so the allocation is checked against it
  wire body_beat = beat_valid && !beat_eop && (state == PLAN || state == BODY);
  wire body_fits = !cut && (state == PLAN || received[14:3] != data_words[11:0]);
  wire body_word = body_beat && body_fits && lane_index == 3'd7;
  wire last_word = state == BODY && beat_valid && beat_eop && lane_index != 3'd0;
  wire advance   = body_word || last_word || (state == PLAN && room);
  wire accept    = beat_valid && beat_sop && beat_selected && cfg_enable &&
                   (!cfg_mode || beat_tvalid);

  // ==========================================================================
  // Writer state machine
  // ==========================================================================

  always @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      head_count   <= 3'd0;
      write_ptr    <= 12'd0;
      commit_ptr   <= 12'd0;
      wr_en        <= 1'b0;
      wr_header    <= 1'b0;
      wr_fresh     <= 1'b0;
      end_valid    <= 1'b0;
      drop_event   <= 1'b0;
      late_event   <= 1'b0;
      time_event   <= 1'b0;
      refuse_event <= 1'b0;
      lost_start   <= 1'b0;
      closing      <= 1'b0;
      reporting    <= 1'b0;
      cut          <= 1'b0;
      lane_index   <= 3'd0;
      crc_count    <= 3'd0;
      received     <= 16'd0;
    end else begin
      wr_en        <= 1'b0;
      wr_header    <= 1'b0;
      wr_fresh     <= 1'b0;
      end_valid    <= 1'b0;
      drop_event   <= 1'b0;
      late_event   <= 1'b0;
      time_event   <= 1'b0;
      refuse_event <= 1'b0;
      lost_start   <= beat_valid && beat_sop && beat_selected && state != IDLE;
      closing      <= 1'b0;
      reporting    <= closing;

      // RAM holds the word one cycle after the request
      commit_ptr <= write_ptr;
      if (advance)
        write_ptr <= write_next;

      // The received count stops with the cut, after which it is never
      // used, and it drops by the four CRC bytes while closing, so for the
      // end record it holds the bytes stored less four for the header.
      if ((body_beat && body_fits) || closing)
        received <= received + (closing ? 16'hFFFC : 16'd1);

      // Body bytes and packing
      if (body_beat) begin
        if (crc_first)
          crc_count <= 3'd1;
        else if (crc_count != 3'd0 && crc_count != 3'd7)
          crc_count <= crc_count + 3'd1;
        if (body_fits) begin
          for (lane = 0; lane < 8; lane = lane + 1)
            if (lane_index == lane[2:0])
              lanes[8*(7-lane) +: 8] <= body_byte;
            else if (lane_index == 3'd0)
              lanes[8*(7-lane) +: 8] <= 8'h00;
          lane_index <= lane_index + 3'd1;
          if (lane_index == 3'd7)
            wr_en <= 1'b1;
        end else begin
          cut <= 1'b1;
        end
      end

      case (state)
        IDLE: begin
          if (beat_valid && beat_sop && beat_selected && cfg_enable && cfg_mode && !beat_tvalid)
            refuse_event <= 1'b1;
          if (accept) begin
            rx_time[31:24] <= beat_aux;
            head_count     <= 3'd1;
            state          <= HEAD;
          end
        end

        HEAD: begin
          if (beat_valid && beat_eop) begin
            state <= IDLE;
          end else if (beat_valid) begin
            head_count <= head_count + 3'd1;
            case (head_count)
              3'd1: begin path         <= beat_data;  rx_time[23:16]     <= beat_aux; end
              3'd2: begin stamp[31:24] <= beat_data;  rx_time[15:8]      <= beat_aux; end
              3'd3: begin stamp[23:16] <= beat_data;  rx_time[7:0]       <= beat_aux; end
              3'd4: begin stamp[15:8]  <= beat_data;  launch_high[23:16] <= beat_aux; end
              3'd5: begin stamp[7:0]   <= beat_data;  launch_high[15:8]  <= beat_aux; end
              3'd6: begin length[15:8] <= beat_data;  launch_high[7:0]   <= beat_aux; end
              default: begin
                length[7:0] <= beat_data;
                planned     <= (cfg_plan_mode ? {launch_high, beat_aux} : rx_time) + cfg_latency;
                received    <= 16'd0;
                lane_index  <= 3'd0;
                crc_count   <= 3'd0;
                cut         <= 1'b0;
                state       <= PLAN;
              end
            endcase
          end
        end

        PLAN: begin
          release_time <= plan_release;
          late         <= plan_late;
          time_error   <= plan_timeerr;
          if (room) begin
            wr_en       <= 1'b1;
            wr_header   <= 1'b1;
            wr_fresh    <= 1'b1;
            frame_start <= write_ptr;
            late_event  <= plan_late;
            time_event  <= plan_timeerr;
            if (beat_valid && beat_eop) begin
              ingress_status <= beat_status;
              closing        <= 1'b1;
              state          <= IDLE;
            end else begin
              state <= BODY;
            end
          end else begin
            drop_event <= 1'b1;
            state      <= (beat_valid && beat_eop) ? IDLE : DROP;
          end
        end

        BODY: begin
          if (beat_valid && beat_eop) begin
            ingress_status <= beat_status;
            if (lane_index != 3'd0)
              wr_en <= 1'b1;
            closing <= 1'b1;
            state   <= IDLE;
          end
        end

        DROP: begin
          if (beat_valid && beat_eop)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      // Write the header back with the true length and status
      if (closing) begin
        wr_en     <= 1'b1;
        wr_header <= 1'b1;
      end

      // End record, the cycle after the write-back reaches the RAM
      if (reporting) begin
        end_valid     <= 1'b1;
        end_hdr_addr  <= frame_start;
        end_next_addr <= write_ptr;
        end_bytes     <= received;
        end_error     <= end_flag;
      end
    end
  end

`ifndef SYNTHESIS
  /* verilator coverage_off */

  // A header takes at least eight beats, so the next frame's first header
  // write comes long after the write-back and end record of the one before
  always @(posedge clk)
    if (!rst && state == PLAN && (closing || reporting)) begin
      $display("%0t delay_writer %m: header write while the last frame closes", $time);
      $stop;
    end

  /* verilator coverage_on */
`endif

endmodule
