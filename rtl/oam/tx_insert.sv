// =============================================================================
// tx_insert.sv : OAM frame insertion in front of one TX FIFO
// =============================================================================

module tx_insert
  import switch_pkg::*;
(
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst,                 // also disables the assertion
  /* verilator lint_on SYNCASYNCNET */
  // packer
  input  tx_word_t    pk_word,
  input  logic        pk_valid,
  output logic        pk_ready,
  // TX FIFO
  output tx_word_t    tx_word,
  output logic        tx_valid,
  input  logic        tx_ready,
  input  logic [9:0]  tx_free,
  // offers and grant
  input  logic        ccm_offer,
  input  logic        host_offer,
  input  logic [8:0]  host_words,
  output logic        ccm_ready,
  output logic        host_ready,
  input  logic        grant,
  // stream
  input  logic        stream_valid,
  input  tx_word_t    stream_word,
  // events
  output logic        ev_oam_frame
);

  localparam logic [9:0] CCM_WORDS = 10'd26;

  // ---------------------------------------------------------------------------
  // Inputs from the OAM unit
  // ---------------------------------------------------------------------------
  logic       ccm_offer_q, host_offer_q, grant_q, stream_valid_q;
  logic [8:0] host_words_q;
  tx_word_t   stream_word_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ccm_offer_q    <= 1'b0;
      host_offer_q   <= 1'b0;
      grant_q        <= 1'b0;
      stream_valid_q <= 1'b0;
    end else begin
      ccm_offer_q    <= ccm_offer;
      host_offer_q   <= host_offer;
      grant_q        <= grant;
      stream_valid_q <= stream_valid;
    end
  end

  always_ff @(posedge clk) begin
    host_words_q  <= host_words;
    stream_word_q <= stream_word;
  end

  // ---------------------------------------------------------------------------
  // FIFO input
  // ---------------------------------------------------------------------------
  logic hold, in_frame, taking, take, write_eof;

  assign take      = taking || (grant_q && hold);
  assign write_eof = take && stream_valid_q && stream_word_q.eof;

  assign pk_ready = tx_ready && !hold;
  assign tx_valid = hold ? take && stream_valid_q : pk_valid;
  assign tx_word  = hold ? stream_word_q : pk_word;

  // ---------------------------------------------------------------------------
  // Hold, room and stream
  // ---------------------------------------------------------------------------
  // The packer is held from the first boundary at which an offer is seen. While
  // it is held and no stream word is written the free count can only grow, so a
  // room check once passed stays true until the grant.
  logic boundary, want, room_ccm, room_host;

  assign boundary  = pk_valid && pk_ready ? pk_word.eof : !in_frame;
  assign want      = ccm_offer_q || host_offer_q;
  assign room_host = tx_free >= {1'b0, host_words_q};

  // The compare with the constant is split at bit 5, so that it maps to a few
  // gates rather than a carry chain.
  assign room_ccm = tx_free[9:5] > CCM_WORDS[9:5]
                 || tx_free[9:5] == CCM_WORDS[9:5] && tx_free[4:0] >= CCM_WORDS[4:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_frame     <= 1'b0;
      hold         <= 1'b0;
      taking       <= 1'b0;
      ccm_ready    <= 1'b0;
      host_ready   <= 1'b0;
      ev_oam_frame <= 1'b0;
    end else begin
      if (pk_valid && pk_ready)
        in_frame <= !pk_word.eof;

      if (!hold)
        hold <= want && boundary;
      else if (!take && !want)
        hold <= 1'b0;

      taking <= take && !write_eof;

      if (take) begin
        ccm_ready  <= 1'b0;
        host_ready <= 1'b0;
      end else begin
        ccm_ready  <= ccm_offer_q && hold && (ccm_ready || room_ccm);
        host_ready <= host_offer_q && hold && (host_ready || room_host);
      end

      ev_oam_frame <= write_eof;
    end
  end

`ifndef SYNTHESIS
  room_kept: assert property (@(posedge clk) disable iff (rst)
    take && stream_valid_q |-> tx_ready)
    else $error("tx_insert: OAM word offered to a full TX FIFO");
`endif

endmodule
