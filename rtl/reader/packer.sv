// =============================================================================
// packer.sv : splice packer from read beats to TX FIFO words
// =============================================================================

module packer
  import switch_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              hdr_valid,
  input  logic              pay_valid,
  input  pk_beat_t          beat,
  output logic              hdr_credit,
  output logic              pay_credit,
  output tx_word_t          tx_word,
  output logic              tx_valid,
  input  logic              tx_ready,
  output logic              ev_tx_frame,
  output logic [LEN_W-1:0]  ev_tx_length,
  output logic              ev_tx_bad
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int HQ_W    = $clog2(PK_HDR_DEPTH);
  localparam int PQ_W    = $clog2(PK_PAY_DEPTH);
  localparam int BUF     = 32;                     // splice buffer, bytes
  localparam int SLOTS   = BUF / 4;
  localparam int POS_W   = $clog2(BUF) + 1;

  typedef struct packed {
    logic [127:0]     data;
    logic [3:0]       first;
    logic [4:0]       count;
    logic [POS_W-2:0] span;
    logic [15:0]      lanes;                       // bit i set when i < count
    logic             err;
  } head_entry_t;

  typedef struct packed {
    logic [127:0]     data;
    logic [3:0]       first;
    logic [4:0]       count;
    logic [POS_W-2:0] span;
    logic [15:0]      lanes;
    logic             eoc;
    logic             err;
    logic [2:0]       headers;                     // header beats of the copy
  } pay_entry_t;

  // ---------------------------------------------------------------------------
  // Beat queues
  // ---------------------------------------------------------------------------
  // The header beats of a copy are those that arrive before its first
  // payload beat, so their count is written beside that beat.
  (* ram_style = "distributed" *) head_entry_t head_mem [PK_HDR_DEPTH];
  (* ram_style = "distributed" *) pay_entry_t  pay_mem  [PK_PAY_DEPTH];

  logic [HQ_W:0] head_wr, head_rd;
  logic [PQ_W:0] pay_wr,  pay_rd;
  logic [2:0]    head_run;
  logic          pay_starts;

  // Byte count of each beat, and that count less one, taken on entry
  logic [4:0]       beat_count;
  logic [POS_W-2:0] beat_span;

  assign beat_count = beat.empty ? 5'd0 : 5'(beat.last) - 5'(beat.first) + 5'd1;
  assign beat_span  = beat.empty ? '1 : (POS_W-1)'(beat.last) - (POS_W-1)'(beat.first);

  logic [15:0]      beat_lanes;

  always_comb begin
    for (int i = 0; i < 16; i++) beat_lanes[i] = 5'(i) < beat_count;
  end

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      head_mem[head_wr[HQ_W-1:0]] <= '{data: beat.data, first: beat.first, count: beat_count,
                                       span: beat_span, lanes: beat_lanes, err: beat.err};
    end
    if (pay_valid) begin
      pay_mem[pay_wr[PQ_W-1:0]] <= '{data: beat.data, first: beat.first, count: beat_count,
                                     span: beat_span, lanes: beat_lanes, eoc: beat.eoc, err: beat.err,
                                     headers: pay_starts ? head_run : 3'd0};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_wr    <= '0;
      pay_wr     <= '0;
      head_run   <= '0;
      pay_starts <= 1'b1;
    end else begin
      if (hdr_valid) begin
        head_wr  <= head_wr + 1'b1;
        head_run <= head_run + 3'd1;
      end
      if (pay_valid) begin
        pay_wr     <= pay_wr + 1'b1;
        pay_starts <= beat.eoc;
        if (pay_starts) head_run <= 3'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat selection
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {START, HEADER, PAYLOAD} phase_t;

  phase_t        phase;
  logic [2:0]    head_left;
  head_entry_t   head_out;
  pay_entry_t    pay_out;
  logic          head_any, pay_any;

  // splice stage beat
  logic          stage_valid;
  logic [127:0]  stage_data;
  logic [4:0]    stage_count;
  logic [3:0]    stage_first;
  logic [POS_W-2:0] stage_span;
  logic [15:0]   stage_lanes;
  logic          stage_eoc;
  logic          stage_err;

  logic [POS_W-1:0] wr_pos, rd_pos, fill;
  logic          stage_take;
  logic          stage_room;
  logic          take_head, take_pay;

  assign head_out   = head_mem[head_rd[HQ_W-1:0]];
  assign pay_out    = pay_mem[pay_rd[PQ_W-1:0]];
  assign head_any   = head_wr != head_rd;
  assign pay_any    = pay_wr  != pay_rd;

  assign fill       = wr_pos - rd_pos;
  assign stage_take = stage_valid && (fill <= POS_W'(BUF - 16));
  assign stage_room = !stage_valid || stage_take;
  assign take_head  = (phase == HEADER)  && stage_room && head_any;
  assign take_pay   = (phase == PAYLOAD) && stage_room && pay_any;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase       <= START;
      head_left   <= '0;
      head_rd     <= '0;
      pay_rd      <= '0;
      stage_valid <= 1'b0;
      hdr_credit  <= 1'b0;
      pay_credit  <= 1'b0;
    end else begin
      hdr_credit <= take_head;
      pay_credit <= take_pay;
      if (stage_take) stage_valid <= 1'b0;

      case (phase)
        START: begin
          if (pay_any) begin
            head_left <= pay_out.headers;
            phase     <= (pay_out.headers != 3'd0) ? HEADER : PAYLOAD;
          end
        end
        HEADER: begin
          if (take_head) begin
            head_rd     <= head_rd + 1'b1;
            head_left   <= head_left - 3'd1;
            stage_valid <= 1'b1;
            if (head_left == 3'd1) phase <= PAYLOAD;
          end
        end
        PAYLOAD: begin
          if (take_pay) begin
            pay_rd      <= pay_rd + 1'b1;
            stage_valid <= 1'b1;
            if (pay_out.eoc) phase <= START;
          end
        end
        default: phase <= START;
      endcase
    end
  end

  // The stage loads whenever it has room and is marked valid only on a
  // take, so the wide enable does not wait for the queue state.
  logic head_phase;

  assign head_phase = phase == HEADER;

  always_ff @(posedge clk) begin
    if (stage_room) begin
      stage_data  <= head_phase ? head_out.data  : pay_out.data;
      stage_first <= head_phase ? head_out.first : pay_out.first;
      stage_count <= head_phase ? head_out.count : pay_out.count;
      stage_span  <= head_phase ? head_out.span  : pay_out.span;
      stage_lanes <= head_phase ? head_out.lanes : pay_out.lanes;
      stage_eoc   <= !head_phase && pay_out.eoc;
      stage_err   <= head_phase ? head_out.err   : pay_out.err;
    end
  end

  // ---------------------------------------------------------------------------
  // Splice into the byte buffer
  // ---------------------------------------------------------------------------
  // The buffer is a ring of 32 bytes. A beat is written at wr_pos after one
  // rotation, and the copy's end is rounded up to a word so that every copy
  // starts in lane 0 of a word.
  logic [7:0]        buffer [BUF];
  logic [SLOTS-1:0]  slot_eof;
  logic [SLOTS-1:0]  slot_bad;
  logic [1:0]        slot_lane [SLOTS];
  logic              copy_err;

  logic [3:0]        shift;
  logic [7:0]        rotated [16];
  logic [POS_W-1:0]  end_pos;
  logic [POS_W-2:0]  last_pos;

  assign shift    = wr_pos[3:0] - stage_first;
  assign end_pos  = wr_pos + POS_W'(stage_count);
  assign last_pos = wr_pos[POS_W-2:0] + stage_span;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [3:0] lane;
      lane       = 4'(k) - shift;
      rotated[k] = stage_data[8*lane +: 8];
    end
  end

  // Buffer byte j is written when lane j mod 16 carries a byte of the beat
  // and the beat covers the half of the ring that holds j. Both tests come
  // from wr_pos and the beat's lane mask without an adder.
  logic [15:0] lane_on;
  logic [15:0] lane_upper;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      lane_on[k]    = stage_lanes[4'(k) - wr_pos[3:0]];
      lane_upper[k] = wr_pos[4] ^ (4'(k) < wr_pos[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < BUF; j++) begin
      if (stage_take && lane_on[j % 16] && (lane_upper[j % 16] == (j >= 16))) buffer[j] <= rotated[j % 16];
    end
  end

  // ---------------------------------------------------------------------------
  // Word output
  // ---------------------------------------------------------------------------
  logic [$clog2(SLOTS)-1:0] rd_slot;
  logic                     word_ready;
  logic                     out_free;
  logic [31:0]              word_data;
  logic [LEN_W-1:0]         sent;

  assign rd_slot    = rd_pos[4:2];
  assign word_ready = slot_eof[rd_slot] || (fill > POS_W'(4));
  assign out_free   = !tx_valid || tx_ready;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      word_data[8*b +: 8] = buffer[4*rd_slot + b];
      if (slot_eof[rd_slot] && 2'(b) > slot_lane[rd_slot]) word_data[8*b +: 8] = 8'd0;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wr_pos       <= '0;
      rd_pos       <= '0;
      slot_eof     <= '0;
      slot_bad     <= '0;
      copy_err     <= 1'b0;
      tx_valid     <= 1'b0;
      tx_word      <= '0;
      sent         <= '0;
      ev_tx_frame  <= 1'b0;
      ev_tx_length <= '0;
      ev_tx_bad    <= 1'b0;
      for (int i = 0; i < SLOTS; i++) slot_lane[i] <= '0;
    end else begin
      // word out
      // The word is loaded whenever the output is free, ready or not, so
      // its wide enable does not wait for word_ready. It matters only while
      // tx_valid is high.
      if (out_free) begin
        tx_valid <= word_ready;
        tx_word  <= '{bad:       slot_eof[rd_slot] && slot_bad[rd_slot],
                      eof:       slot_eof[rd_slot],
                      last_lane: slot_eof[rd_slot] ? slot_lane[rd_slot] : 2'd0,
                      data:      word_data};
        if (word_ready) begin
          rd_pos            <= rd_pos + POS_W'(4);
          slot_eof[rd_slot] <= 1'b0;
        end
      end

      // beat in
      if (stage_take) begin
        if (stage_eoc) begin
          wr_pos                     <= (end_pos + POS_W'(3)) & ~POS_W'(3);
          slot_eof[last_pos[4:2]]    <= 1'b1;
          slot_bad[last_pos[4:2]]    <= copy_err || stage_err;
          slot_lane[last_pos[4:2]]   <= last_pos[1:0];
          copy_err                   <= 1'b0;
        end else begin
          wr_pos   <= end_pos;
          copy_err <= copy_err || stage_err;
        end
      end

      // frame events
      ev_tx_frame <= 1'b0;
      if (tx_valid && tx_ready) begin
        if (tx_word.eof) begin
          ev_tx_frame  <= 1'b1;
          ev_tx_length <= sent + LEN_W'(tx_word.last_lane) + LEN_W'(1);
          ev_tx_bad    <= tx_word.bad;
          sent         <= '0;
        end else begin
          sent <= sent + LEN_W'(4);
        end
      end
    end
  end

endmodule
