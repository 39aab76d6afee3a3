// =============================================================================
// packer_mutant.sv : planted faults around a renamed packer copy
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

  pk_beat_t   beat_in;
  tx_word_t   word_out;
  logic       valid_out, ready_in, pay_credit_out;
  logic       offer_held, open_slot, skip_credit;
  logic [2:0] phase;
  logic [6:0] credit_count;

  // input faults
  always_comb begin
    beat_in = beat;
`ifdef MUTANT_LANE_SWAP
    beat_in.data[47:40] = beat.data[55:48];
    beat_in.data[55:48] = beat.data[47:40];
`endif
  end

  packer_original u_packer (
    .clk, .rst, .hdr_valid, .pay_valid,
    .beat         (beat_in),
    .hdr_credit,
    .pay_credit   (pay_credit_out),
    .tx_word      (word_out),
    .tx_valid     (valid_out),
    .tx_ready     (ready_in),
    .ev_tx_frame,
    .ev_tx_length,
    .ev_tx_bad
  );

  // output faults
  always_comb begin
    tx_word = word_out;
`ifdef MUTANT_NO_BAD
    tx_word.bad = 1'b0;
`endif
`ifdef MUTANT_LAST_LANE
    if (word_out.eof && word_out.last_lane == 2'd3) tx_word.last_lane = 2'd0;
`endif
  end

  // One offer in five is held back, but an offer already made stays up, so
  // the handshake remains legal and only the rate drops.
`ifdef MUTANT_BUBBLE
  assign open_slot = phase != 3'd0 || offer_held;
`else
  assign open_slot = 1'b1;
`endif
  assign tx_valid = valid_out && open_slot;
  assign ready_in = tx_ready && open_slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase      <= '0;
      offer_held <= 1'b0;
    end else begin
      phase      <= phase == 3'd4 ? 3'd0 : phase + 3'd1;
      offer_held <= tx_valid && !tx_ready;
    end
  end

  // one payload credit in a hundred lost
`ifdef MUTANT_LOST_CREDIT
  assign skip_credit = credit_count == 7'd99;
`else
  assign skip_credit = 1'b0;
`endif
  assign pay_credit = pay_credit_out && !skip_credit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      credit_count <= '0;
    else if (pay_credit_out)
      credit_count <= credit_count == 7'd99 ? 7'd0 : credit_count + 7'd1;
  end

endmodule
