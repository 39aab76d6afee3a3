// =============================================================================
// tx_mac.sv : transmit MAC, preamble, pad, FCS, gap, PAUSE
// =============================================================================

module tx_mac
  import switch_pkg::tx_word_t;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        count_rst,          // statistics reset, kept out of the port reset

  // TX FIFO read side
  input  tx_word_t    fifo_word,
  input  logic        fifo_valid,
  output logic        fifo_ready,

  // PAUSE quanta from the RX MAC of this port
  input  logic        pause_load,
  input  logic [15:0] pause_quanta,

  // bytes to the RGMII output cells
  output logic [7:0]  tx_data,
  output logic        tx_en,
  output logic        tx_er,
  output logic        tx_active,

  // frames sent whole, Gray count
  output logic [5:0]  sent_gray
);

  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {
    S_IDLE, S_PREAMBLE, S_DATA, S_PAD, S_FCS, S_GAP
  } state_t;

  state_t      state;
  logic [3:0]  step;                  // preamble, FCS and gap bytes
  logic [1:0]  lane;
  logic [5:0]  length;                // saturates at 60
  logic        bad;
  logic [31:0] crc, crc_next;
  logic [7:0]  data_byte;
  logic        word_end, start;
  logic [15:0] pause_count;
  logic [5:0]  pause_tick;
  logic        paused;

  // ---------------------------------------------------------------------------
  // PAUSE timer, 64 cycles a quantum
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pause_count <= '0;
      pause_tick  <= '0;
    end else if (pause_load) begin
      pause_count <= pause_quanta;
      pause_tick  <= '0;
    end else if (pause_count != 16'd0) begin
      pause_tick <= pause_tick + 1'b1;
      if (pause_tick == 6'd63) pause_count <= pause_count - 1'b1;
    end
  end

  assign paused = (pause_count != 16'd0);

  // A frame starts only once its first word is visible. The FIFO publishes a
  // frame only after its eof word, one word per core_clk cycle, which is far
  // ahead of the four tx_clk cycles this MAC spends on each word.
  assign start = fifo_valid && !paused && !(pause_load && pause_quanta != 16'd0);

  // ---------------------------------------------------------------------------
  // Byte select and FCS
  // ---------------------------------------------------------------------------
  always_comb begin
    case (lane)
      2'd0: data_byte = fifo_word.data[7:0];
      2'd1: data_byte = fifo_word.data[15:8];
      2'd2: data_byte = fifo_word.data[23:16];
      default: data_byte = fifo_word.data[31:24];
    endcase
  end

  mac_crc32 u_crc (
    .crc      (crc),
    .data     ((state == S_DATA) ? data_byte : 8'h00),
    .crc_next (crc_next)
  );

  assign word_end   = (lane == 2'd3) || (fifo_word.eof && lane == fifo_word.last_lane);
  assign fifo_ready = (state == S_DATA) && fifo_valid && word_end;

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state     <= S_IDLE;
      step      <= '0;
      lane      <= '0;
      length    <= '0;
      bad       <= 1'b0;
      crc       <= '1;
      tx_data   <= '0;
      tx_en     <= 1'b0;
      tx_er     <= 1'b0;
      tx_active <= 1'b0;
    end else begin
      tx_en   <= 1'b0;
      tx_er   <= 1'b0;
      tx_data <= 8'h00;

      case (state)
        S_IDLE: begin
          step <= '0;
          if (start) state <= S_PREAMBLE;
        end

        S_PREAMBLE: begin
          tx_en   <= 1'b1;
          tx_data <= (step == 4'd7) ? 8'hD5 : 8'h55;
          step    <= step + 1'b1;
          crc     <= '1;
          lane    <= '0;
          length  <= '0;
          if (step == 4'd7) state <= S_DATA;
        end

        S_DATA: begin
          tx_en <= 1'b1;
          if (fifo_valid) begin
            tx_data <= data_byte;
            crc     <= crc_next;
            lane    <= lane + 1'b1;
            if (length != 6'd60) length <= length + 1'b1;
            if (fifo_word.eof && lane == fifo_word.last_lane) begin
              bad   <= fifo_word.bad;
              step  <= '0;
              if (length < 6'd59) state <= S_PAD;
              else                state <= S_FCS;
            end
          end else begin
            // Underrun cannot happen with whole frames in the FIFO; should it
            // ever, the byte is sent as an error so the frame is not accepted.
            tx_er <= 1'b1;
          end
        end

        S_PAD: begin
          tx_en  <= 1'b1;
          crc    <= crc_next;
          length <= length + 1'b1;
          if (length == 6'd59) state <= S_FCS;
        end

        S_FCS: begin
          tx_en   <= 1'b1;
          tx_data <= bad ? crc[7:0] : ~crc[7:0];
          crc     <= {8'h00, crc[31:8]};
          step    <= step + 1'b1;
          if (step == 4'd3) begin
            step      <= '0;
            tx_active <= ~tx_active;
            state     <= S_GAP;
          end
        end

        S_GAP: begin
          step <= step + 1'b1;
          if (step == 4'(GAP_BYTES - 1)) begin
            step  <= '0;
            if (start) state <= S_PREAMBLE;
            else       state <= S_IDLE;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Frames sent
  // ---------------------------------------------------------------------------
  // A port reset can clear tx_en at any point of a cycle. A frame counts as
  // sent when tx_en is still high at the edge at which the output cells take
  // its last FCS byte, and that one sample alone steps the count a cycle
  // later, so a sample that resolves late can never split the count. The
  // sample flops are cleared on a clock edge, since both take the port reset
  // asynchronously through their inputs. Only the statistics reset clears
  // the count, because the core compares it with the frames written into the
  // FIFO across port resets.
  logic       fcs_last, frame_sent;
  logic [5:0] sent_count, sent_next;

  assign sent_next = sent_count + 6'd1;

  always_ff @(posedge clk) begin
    if (count_rst) begin
      fcs_last   <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      fcs_last   <= (state == S_FCS) && (step == 4'd3);
      frame_sent <= fcs_last && tx_en;
    end
  end

  always_ff @(posedge clk or posedge count_rst) begin
    if (count_rst) begin
      sent_count <= '0;
      sent_gray  <= '0;
    end else if (frame_sent) begin
      sent_count <= sent_next;
      sent_gray  <= sent_next ^ (sent_next >> 1);
    end
  end

endmodule
