// =============================================================================
// rx_mac.sv : receive MAC, FCS and length check, PAUSE
// =============================================================================

module rx_mac
  import switch_pkg::rx_word_t, switch_pkg::MIN_FRAME, switch_pkg::MAX_FRAME;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        stats_rst,

  // bytes from the RGMII input cells
  input  logic [7:0]  rx_data,
  input  logic        rx_dv,
  input  logic        rx_er,

  // RX FIFO write side
  output logic        fifo_valid,
  output rx_word_t    fifo_word,
  output logic        fifo_last,
  output logic        fifo_rewind,
  input  logic        fifo_full,
  input  logic        fifo_almost_full,

  // PAUSE quanta for the TX MAC
  output logic        pause_valid,
  output logic [15:0] pause_quanta,

  // Gray +1 counters
  output logic [7:0]  cnt_fcs_err,
  output logic [7:0]  cnt_len_err,
  output logic [7:0]  cnt_overflow,
  output logic [7:0]  cnt_pause,
  output logic [7:0]  cnt_mac_ctrl
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam logic [47:0] PAUSE_DA    = 48'h0180_C200_0001;
  localparam int          MIN_WIRE    = MIN_FRAME + 4;
  localparam int          MAX_WIRE    = MAX_FRAME + 4;

  typedef enum logic [2:0] {
    S_IDLE, S_PREAMBLE, S_DATA, S_END, S_DISCARD
  } state_t;

  state_t      state;
  logic [2:0]  preamble_count;
  logic [10:0] count;                 // bytes after the SFD, FCS included
  logic [31:0] crc, crc_next;
  logic [31:0] delay;                 // last four bytes, oldest in 7:0
  logic [31:0] word;
  logic        word_full, sof_pending, overflow, error_seen;
  logic        da_match, type_high, type_ctrl, opcode_high, opcode_pause;
  logic [15:0] quanta;

  // end of frame status, registered for the S_END cycle
  logic        end_len_bad, end_fcs_bad, end_ctrl, end_pause;
  logic [1:0]  end_last_lane;

  logic        byte_in, lane_start, end_write;
  logic [4:0]  events;

  mac_crc32 u_crc (.crc(crc), .data(rx_data), .crc_next(crc_next));

  assign byte_in    = (state == S_DATA) && rx_dv;
  assign lane_start = byte_in && word_full && (count[1:0] == 2'd0);
  assign end_write  = (state == S_END) && !end_len_bad && !end_fcs_bad &&
                      !end_ctrl && !overflow && !fifo_full;

  // ---------------------------------------------------------------------------
  // FIFO writes
  // ---------------------------------------------------------------------------
  always_comb begin
    fifo_word           = '0;
    fifo_word.data      = word;
    fifo_word.sof       = sof_pending;
    fifo_word.eof       = (state == S_END);
    fifo_word.last_lane = (state == S_END) ? end_last_lane : 2'd0;
    fifo_valid  = (lane_start && !overflow && !fifo_almost_full) || end_write;
    fifo_last   = (state == S_END);
    fifo_rewind = (state == S_END) && !end_write;
  end

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= S_IDLE;
      preamble_count <= '0;
      count          <= '0;
      crc            <= '1;
      delay          <= '0;
      word           <= '0;
      word_full      <= 1'b0;
      sof_pending    <= 1'b0;
      overflow       <= 1'b0;
      error_seen     <= 1'b0;
      da_match       <= 1'b0;
      type_high      <= 1'b0;
      type_ctrl      <= 1'b0;
      opcode_high    <= 1'b0;
      opcode_pause   <= 1'b0;
      quanta         <= '0;
      end_len_bad    <= 1'b0;
      end_fcs_bad    <= 1'b0;
      end_ctrl       <= 1'b0;
      end_pause      <= 1'b0;
      end_last_lane  <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          preamble_count <= 3'd1;
          if (rx_dv) begin
            if (rx_er)                  state <= S_DISCARD;
            else if (rx_data == 8'h55)  state <= S_PREAMBLE;
            else if (rx_data == 8'hD5)  state <= S_DATA;
            else                        state <= S_DISCARD;
          end
        end

        S_PREAMBLE: begin
          preamble_count <= preamble_count + 1'b1;
          if (!rx_dv)                       state <= S_IDLE;
          else if (rx_er)                   state <= S_DISCARD;
          else if (rx_data == 8'hD5)        state <= S_DATA;
          else if (rx_data != 8'h55)        state <= S_DISCARD;
          else if (preamble_count == 3'd7)  state <= S_DISCARD;
        end

        S_DATA: begin
          if (rx_dv) begin
            count <= count + 1'b1;
            crc   <= crc_next;
            delay <= {rx_data, delay[31:8]};
            if (rx_er) error_seen <= 1'b1;

            // bytes leave the FCS delay once four are held
            if (count >= 11'd4) begin
              case (count[1:0])
                2'd0: word[7:0]   <= delay[7:0];
                2'd1: word[15:8]  <= delay[7:0];
                2'd2: word[23:16] <= delay[7:0];
                2'd3: word[31:24] <= delay[7:0];
              endcase
              if (count[1:0] == 2'd3) word_full <= 1'b1;
            end
            if (lane_start) begin
              word_full <= 1'b0;
              if (fifo_almost_full) overflow    <= 1'b1;
              else                  sof_pending <= 1'b0;
            end

            // MAC control fields
            case (count)
              11'd0:  da_match <= (rx_data == PAUSE_DA[47:40]);
              11'd1:  da_match <= da_match && (rx_data == PAUSE_DA[39:32]);
              11'd2:  da_match <= da_match && (rx_data == PAUSE_DA[31:24]);
              11'd3:  da_match <= da_match && (rx_data == PAUSE_DA[23:16]);
              11'd4:  da_match <= da_match && (rx_data == PAUSE_DA[15:8]);
              11'd5:  da_match <= da_match && (rx_data == PAUSE_DA[7:0]);
              11'd12: type_high   <= (rx_data == 8'h88);
              11'd13: type_ctrl   <= type_high && (rx_data == 8'h08);
              11'd14: opcode_high <= (rx_data == 8'h00);
              11'd15: opcode_pause <= opcode_high && (rx_data == 8'h01);
              11'd16: quanta[15:8] <= rx_data;
              11'd17: quanta[7:0]  <= rx_data;
              default: ;
            endcase

            // An oversize frame ends at its first byte past the limit, and the
            // rest is discarded, so a stuck RX_CTL cannot fill the FIFO.
            if (count == 11'(MAX_WIRE)) begin
              end_len_bad <= 1'b1;
              state       <= S_END;
            end
          end else begin
            end_len_bad   <= count < 11'(MIN_WIRE);
            end_fcs_bad   <= (crc != CRC_RESIDUE) || error_seen;
            end_ctrl      <= type_ctrl;
            end_pause     <= type_ctrl && da_match && opcode_pause;
            end_last_lane <= count[1:0] - 2'd1;
            state         <= S_END;
          end
        end

        S_END: begin
          end_len_bad <= 1'b0;
          if (rx_dv) state <= S_DISCARD;
          else       state <= S_IDLE;
        end

        S_DISCARD: begin
          if (!rx_dv) state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase

      // frame start
      if (state != S_DATA) begin
        count       <= '0;
        crc         <= '1;
        word_full   <= 1'b0;
        sof_pending <= 1'b1;
        overflow    <= 1'b0;
        error_seen  <= 1'b0;
        type_ctrl   <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Events and PAUSE
  // ---------------------------------------------------------------------------
  // The events enable counters kept through the port reset, so they are
  // cleared on an rx_clk edge. Cleared asynchronously, they could fall inside
  // the setup window of the counter bits and split a count.
  always_ff @(posedge clk) begin
    events <= '0;
    if (!rst && state == S_END) begin
      if (end_len_bad)       events[1] <= 1'b1;
      else if (end_fcs_bad)  events[0] <= 1'b1;
      else if (end_pause)    events[3] <= 1'b1;
      else if (end_ctrl)     events[4] <= 1'b1;
      else if (!end_write)   events[2] <= 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pause_valid  <= 1'b0;
      pause_quanta <= '0;
    end else begin
      pause_valid <= 1'b0;
      if (state == S_END) begin
        pause_valid  <= !end_len_bad && !end_fcs_bad && end_pause;
        pause_quanta <= quanta;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gray counters
  // ---------------------------------------------------------------------------
  logic [4:0][7:0] count_bin, count_gray;

  for (genvar k = 0; k < 5; k++) begin : g_counter
    always_ff @(posedge clk or posedge stats_rst) begin
      if (stats_rst) begin
        count_bin[k]  <= '0;
        count_gray[k] <= '0;
      end else if (events[k]) begin
        count_bin[k]  <= count_bin[k] + 1'b1;
        count_gray[k] <= (count_bin[k] + 1'b1) ^ ((count_bin[k] + 1'b1) >> 1);
      end
    end
  end

  assign cnt_fcs_err  = count_gray[0];
  assign cnt_len_err  = count_gray[1];
  assign cnt_overflow = count_gray[2];
  assign cnt_pause    = count_gray[3];
  assign cnt_mac_ctrl = count_gray[4];

endmodule
