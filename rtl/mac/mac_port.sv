// =============================================================================
// mac_port.sv : one switch port, RGMII to RX and TX FIFOs
// =============================================================================

/* verilator lint_off DECLFILENAME */
module mac_port_core
  import switch_pkg::rx_word_t, switch_pkg::tx_word_t;
(
  // RGMII pins of this port
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,

  // clocks and resets
  input  logic        tx_clk,
  input  logic        core_clk,
  input  logic        port_rst,
  input  logic        stats_rst,
  output logic        rx_clk_out,

  // RX FIFO read side
  output rx_word_t    rx_word,
  output logic        rx_valid,
  input  logic        rx_ready_word,      // for a word that starts no frame
  input  logic        rx_ready_start,     // for a start mark

  // TX FIFO write side
  input  tx_word_t    tx_word,
  input  logic        tx_valid,
  output logic        tx_ready,
  output logic [9:0]  tx_free,            // free words less one

  // status in core_clk
  output logic        rx_alive,
  output logic [7:0]  cnt_fcs_err,
  output logic [7:0]  cnt_len_err,
  output logic [7:0]  cnt_overflow,
  output logic [7:0]  cnt_pause,
  output logic [7:0]  cnt_mac_ctrl,
  output logic [5:0]  cnt_tx_sent,        // Gray
  output logic        tx_active
);

  localparam int ALIVE_TIMEOUT = 188;

  // The MAC event flops take rx_rst and stats_rst_tx as synchronous clears,
  // because they drive counters that these resets do not clear.
  logic rx_clk;
  // verilator lint_off SYNCASYNCNET
  logic rx_rst, tx_rst, tx_core_rst;
  // verilator lint_on SYNCASYNCNET
  // verilator lint_off UNUSEDSIGNAL
  logic rx_core_rst;                  // used inside the RX FIFO alone
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off SYNCASYNCNET
  logic stats_rst_rx, stats_rst_tx, stats_rst_core;
  // verilator lint_on SYNCASYNCNET

  assign rx_clk     = rgmii_rxc;
  assign rx_clk_out = rgmii_rxc;

  mac_reset_sync u_stats_rst_rx   (.clk(rx_clk),   .rst_in(stats_rst), .rst_out(stats_rst_rx));
  mac_reset_sync u_stats_rst_tx   (.clk(tx_clk),   .rst_in(stats_rst), .rst_out(stats_rst_tx));
  mac_reset_sync u_stats_rst_core (.clk(core_clk), .rst_in(stats_rst), .rst_out(stats_rst_core));

  // ===========================================================================
  // Receive
  // ===========================================================================
  logic [7:0]  rx_data;
  logic        rx_dv, rx_er;
  logic        rx_fifo_valid, rx_fifo_last, rx_fifo_rewind;
  logic        rx_fifo_full, rx_fifo_almost_full;
  rx_word_t    rx_fifo_word;
  logic        rx_pause_valid;
  logic [15:0] rx_pause_quanta;
  logic [4:0][7:0] count_gray;

  rgmii_rx_io u_rx_io (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rx_data      (rx_data),
    .rx_dv        (rx_dv),
    .rx_er        (rx_er)
  );

  rx_mac u_rx_mac (
    .clk              (rx_clk),
    .rst              (rx_rst),
    .stats_rst        (stats_rst_rx),
    .rx_data          (rx_data),
    .rx_dv            (rx_dv),
    .rx_er            (rx_er),
    .fifo_valid       (rx_fifo_valid),
    .fifo_word        (rx_fifo_word),
    .fifo_last        (rx_fifo_last),
    .fifo_rewind      (rx_fifo_rewind),
    .fifo_full        (rx_fifo_full),
    .fifo_almost_full (rx_fifo_almost_full),
    .pause_valid      (rx_pause_valid),
    .pause_quanta     (rx_pause_quanta),
    .cnt_fcs_err      (count_gray[0]),
    .cnt_len_err      (count_gray[1]),
    .cnt_overflow     (count_gray[2]),
    .cnt_pause        (count_gray[3]),
    .cnt_mac_ctrl     (count_gray[4])
  );

  logic rx_fifo_ready;
  assign rx_fifo_ready = rx_word.sof ? rx_ready_start : rx_ready_word;

  /* verilator lint_off PINCONNECTEMPTY */
  frame_fifo u_rx_fifo (
    .rst            (port_rst),
    .wr_clk         (rx_clk),
    .wr_rst         (rx_rst),
    .wr_valid       (rx_fifo_valid),
    .wr_data        (rx_fifo_word),
    .wr_last        (rx_fifo_last),
    .wr_rewind      (rx_fifo_rewind),
    .wr_full        (rx_fifo_full),
    .wr_almost_full (rx_fifo_almost_full),
    .wr_free        (),
    .rd_clk         (core_clk),
    .rd_rst         (rx_core_rst),
    .rd_valid       (rx_valid),
    .rd_data        (rx_word),
    .rd_ready       (rx_fifo_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ===========================================================================
  // Transmit
  // ===========================================================================
  tx_word_t    tx_fifo_word;
  logic        tx_fifo_valid, tx_fifo_ready, tx_fifo_full;
  // verilator lint_off UNUSEDSIGNAL
  logic        tx_fifo_almost_full;   // the core side waits on full alone
  // verilator lint_on UNUSEDSIGNAL
  logic        tx_pause_load;
  logic [15:0] tx_pause_quanta;
  logic [7:0]  tx_data;
  logic        tx_en, tx_er, tx_toggle;
  logic [5:0]  tx_sent_gray;

  assign tx_ready = !tx_fifo_full;

  frame_fifo u_tx_fifo (
    .rst            (port_rst),
    .wr_clk         (core_clk),
    .wr_rst         (tx_core_rst),
    .wr_valid       (tx_valid),
    .wr_data        (tx_word),
    .wr_last        (tx_word.eof),
    .wr_rewind      (1'b0),
    .wr_full        (tx_fifo_full),
    .wr_almost_full (tx_fifo_almost_full),
    .wr_free        (tx_free),
    .rd_clk         (tx_clk),
    .rd_rst         (tx_rst),
    .rd_valid       (tx_fifo_valid),
    .rd_data        (tx_fifo_word),
    .rd_ready       (tx_fifo_ready)
  );

  tx_mac u_tx_mac (
    .clk          (tx_clk),
    .rst          (tx_rst),
    .count_rst    (stats_rst_tx),
    .fifo_word    (tx_fifo_word),
    .fifo_valid   (tx_fifo_valid),
    .fifo_ready   (tx_fifo_ready),
    .pause_load   (tx_pause_load),
    .pause_quanta (tx_pause_quanta),
    .tx_data      (tx_data),
    .tx_en        (tx_en),
    .tx_er        (tx_er),
    .tx_active    (tx_toggle),
    .sent_gray    (tx_sent_gray)
  );

  rgmii_tx_io u_tx_io (
    .tx_clk       (tx_clk),
    .tx_data      (tx_data),
    .tx_en        (tx_en),
    .tx_er        (tx_er),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  // ===========================================================================
  // PAUSE handshake, rx_clk to tx_clk
  // ===========================================================================
  logic        pause_req, pause_pending, pause_ack, pause_ack_sync, pause_req_sync;
  logic [15:0] pause_hold, pause_next;

  // held quanta change only while no request is outstanding
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      pause_req     <= 1'b0;
      pause_pending <= 1'b0;
      pause_hold    <= '0;
      pause_next    <= '0;
    end else if (rx_pause_valid) begin
      pause_next    <= rx_pause_quanta;
      pause_pending <= 1'b1;
    end else if (pause_pending && pause_req == pause_ack_sync) begin
      pause_hold    <= pause_next;
      pause_req     <= ~pause_req;
      pause_pending <= 1'b0;
    end
  end

  mac_sync u_pause_req_sync (.clk(tx_clk), .rst(tx_rst), .d(pause_req), .q(pause_req_sync));
  mac_sync u_pause_ack_sync (.clk(rx_clk), .rst(rx_rst), .d(pause_ack), .q(pause_ack_sync));

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) pause_ack <= 1'b0;
    else        pause_ack <= pause_req_sync;
  end

  assign tx_pause_load   = (pause_req_sync != pause_ack);
  assign tx_pause_quanta = pause_hold;

  // ===========================================================================
  // Status into core_clk
  // ===========================================================================
  mac_sync #(.WIDTH(40)) u_count_sync (
    .clk (core_clk),
    .rst (stats_rst_core),
    .d   (count_gray),
    .q   ({cnt_mac_ctrl, cnt_pause, cnt_overflow, cnt_len_err, cnt_fcs_err})
  );

  mac_sync #(.WIDTH(6)) u_sent_sync (
    .clk (core_clk),
    .rst (stats_rst_core),
    .d   (tx_sent_gray),
    .q   (cnt_tx_sent)
  );

  mac_sync u_tx_active_sync (.clk(core_clk), .rst(tx_core_rst), .d(tx_toggle), .q(tx_active));

  // receive clock alive
  logic [2:0] alive_divider;
  logic       alive_toggle, alive_sync, alive_seen;
  logic [7:0] alive_timer;

  always_ff @(posedge rx_clk or posedge stats_rst_rx) begin
    if (stats_rst_rx) begin
      alive_divider <= '0;
      alive_toggle  <= 1'b0;
    end else begin
      alive_divider <= alive_divider + 1'b1;
      if (alive_divider == 3'd7) alive_toggle <= ~alive_toggle;
    end
  end

  mac_sync u_alive_sync (.clk(core_clk), .rst(stats_rst_core), .d(alive_toggle), .q(alive_sync));

  always_ff @(posedge core_clk or posedge stats_rst_core) begin
    if (stats_rst_core) begin
      alive_seen  <= 1'b0;
      alive_timer <= 8'(ALIVE_TIMEOUT);
      rx_alive    <= 1'b0;
    end else begin
      alive_seen <= alive_sync;
      if (alive_sync != alive_seen)                alive_timer <= '0;
      else if (alive_timer != 8'(ALIVE_TIMEOUT))   alive_timer <= alive_timer + 1'b1;
      rx_alive <= (alive_timer != 8'(ALIVE_TIMEOUT));
    end
  end

endmodule
/* verilator lint_on DECLFILENAME */

// =============================================================================
// Release 3.0 port list
// =============================================================================

module mac_port
  import switch_pkg::rx_word_t, switch_pkg::tx_word_t;
(
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        tx_clk,
  input  logic        core_clk,
  input  logic        port_rst,
  input  logic        stats_rst,
  output logic        rx_clk_out,
  output rx_word_t    rx_word,
  output logic        rx_valid,
  input  logic        rx_ready,
  input  tx_word_t    tx_word,
  input  logic        tx_valid,
  output logic        tx_ready,
  output logic        rx_alive,
  output logic [7:0]  cnt_fcs_err,
  output logic [7:0]  cnt_len_err,
  output logic [7:0]  cnt_overflow,
  output logic [7:0]  cnt_pause,
  output logic [7:0]  cnt_mac_ctrl,
  output logic [5:0]  cnt_tx_sent,
  output logic        tx_active
);

  /* verilator lint_off PINCONNECTEMPTY */
  mac_port_core core (
    .tx_free        (),
    .rx_ready_word  (rx_ready),
    .rx_ready_start (rx_ready),
    .*
  );
  /* verilator lint_on PINCONNECTEMPTY */

`ifndef SYNTHESIS
  // FIFO pointers and pause state that the release 3.0 testbench reads by name
  /* verilator lint_off UNUSEDSIGNAL */
  if (1) begin : u_rx_fifo
    logic [9:0] wr_ptr, commit_ptr;
    assign wr_ptr     = core.u_rx_fifo.wr_ptr;
    assign commit_ptr = core.u_rx_fifo.commit_ptr;
  end

  if (1) begin : u_tx_mac
    logic paused;
    assign paused = core.u_tx_mac.paused;
  end
  /* verilator lint_on UNUSEDSIGNAL */
`endif

endmodule
