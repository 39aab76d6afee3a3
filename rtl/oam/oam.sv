// =============================================================================
// oam.sv : service OAM unit, transmit and receive halves
// =============================================================================

module oam
  import switch_pkg::*;
(
  input  logic                 clk, rst,
  input  logic                 reset_pending,
  output logic                 write_busy,
  output logic                 init_done,
  input  logic [7:0]           port_down,
  input  logic [7:0][47:0]     cfg_oam_mac,
  // tables, codes 6 to 8
  input  logic                 tbl_valid,
  input  logic                 tbl_write,
  input  logic [3:0]           tbl_code,
  input  logic [7:0]           tbl_index,
  input  logic [255:0]         tbl_wdata,
  output logic                 tbl_ready,
  output logic                 tbl_rsp_valid,
  output logic [255:0]         tbl_rsp_data,
  // registers at 0x0600..0x06FF and 0x2000..0x30FF
  input  logic                 reg_valid,
  input  logic                 reg_write,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic [31:0]          reg_rdata,
  // MEP keys to the trap stage
  output logic                 mep_key_we,
  output logic [MEP_W-1:0]     mep_key_index,
  output mep_key_t             mep_key,
  // local port
  input  logic                 lp_ccm_valid,
  input  logic                 lp_host_valid,
  input  local_beat_t          lp_beat,
  input  local_desc_t          lp_desc,
  output logic                 lp_ccm_ready,
  output logic [9:0]           lp_host_room,
  // insertion points
  output logic [7:0]           ccm_offer,
  output logic [7:0]           host_offer,
  output logic [8:0]           host_words,
  input  logic [7:0]           ccm_ready,
  input  logic [7:0]           host_ready,
  output logic [7:0]           grant,
  output logic                 stream_valid,
  output tx_word_t             stream_word,
  input  logic [7:0]           frame_written,
  // events
  output logic [7:0]           ev_ccm_rx,
  output logic [7:0]           ev_host_rx_drop,
  output logic [7:0]           ev_host_skip,
  output logic [7:0]           ev_ccm_drop,
  output logic [7:0]           ev_ccm_replace,
  output logic                 irq_host_rx,
  output logic                 irq_host_tx,
  output logic                 irq_defect
);

  // ---------------------------------------------------------------------------
  // Split by table code
  // ---------------------------------------------------------------------------
  // The transmit half clears its answer words outside its answer cycle, and
  // the receive half's are taken only with its own answer.
  logic         rx_table;
  logic         tx_tbl_ready, rx_tbl_ready, tx_rsp_valid, rx_rsp_valid;
  logic [255:0] tx_rsp_data, rx_rsp_data;
  logic [31:0]  tx_rdata, rx_rdata;
  logic         tx_busy, rx_busy;

  assign write_busy = tx_busy || rx_busy;

  assign rx_table      = tbl_code == 4'd8;
  assign tbl_ready     = rx_table ? rx_tbl_ready : tx_tbl_ready;
  assign tbl_rsp_valid = tx_rsp_valid || rx_rsp_valid;
  assign tbl_rsp_data  = tx_rsp_data | (rx_rsp_valid ? rx_rsp_data : '0);
  assign reg_rdata     = tx_rdata | rx_rdata;

  // ---------------------------------------------------------------------------
  // Between the halves
  // ---------------------------------------------------------------------------
  logic              tick;
  logic [7:1]        quarter_end;
  logic              mep_we;
  logic [MEP_W-1:0]  mep_index;
  mep_cfg_t          mep_cfg;
  logic [63:0]       present_rdi;
  logic              maid_rd_valid, maid_rd_ready;
  logic [9:0]        maid_rd_addr;
  logic [31:0]       maid_rd_data;

  assign mep_key_we    = mep_we;
  assign mep_key_index = mep_index;
  assign mep_key       = '{enable: mep_cfg.enable, port: mep_cfg.port, vid: mep_cfg.vid, mel: mep_cfg.mel};

  oam_tx tx (
    .clk             (clk),
    .rst             (rst),
    .reset_pending   (reset_pending),
    .table_busy      (tx_busy),
    .port_down       (port_down),
    .cfg_oam_mac     (cfg_oam_mac),
    .tbl_valid       (tbl_valid && !rx_table),
    .tbl_write       (tbl_write),
    .tbl_code        (tbl_code),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .tbl_ready       (tx_tbl_ready),
    .tbl_rsp_valid   (tx_rsp_valid),
    .tbl_rsp_data    (tx_rsp_data),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (tx_rdata),
    .tick            (tick),
    .quarter_end     (quarter_end),
    .mep_we          (mep_we),
    .mep_index       (mep_index),
    .mep_cfg         (mep_cfg),
    .present_rdi     (present_rdi),
    .maid_rd_valid   (maid_rd_valid),
    .maid_rd_addr    (maid_rd_addr),
    .maid_rd_ready   (maid_rd_ready),
    .maid_rd_data    (maid_rd_data),
    .ccm_offer       (ccm_offer),
    .host_offer      (host_offer),
    .host_words      (host_words),
    .ccm_ready       (ccm_ready),
    .host_ready      (host_ready),
    .grant           (grant),
    .stream_valid    (stream_valid),
    .stream_word     (stream_word),
    .frame_written   (frame_written),
    .ev_host_skip    (ev_host_skip),
    .ev_ccm_drop     (ev_ccm_drop),
    .ev_ccm_replace  (ev_ccm_replace),
    .irq_host_tx     (irq_host_tx)
  );

  oam_rx rx (
    .clk             (clk),
    .rst             (rst),
    .reset_pending   (reset_pending),
    .cfg_busy        (rx_busy),
    .init_done       (init_done),
    .tbl_valid       (tbl_valid && rx_table),
    .tbl_write       (tbl_write),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .tbl_ready       (rx_tbl_ready),
    .tbl_rsp_valid   (rx_rsp_valid),
    .tbl_rsp_data    (rx_rsp_data),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (rx_rdata),
    .tick            (tick),
    .quarter_end     (quarter_end),
    .mep_we          (mep_we),
    .mep_index       (mep_index),
    .mep_cfg         (mep_cfg),
    .present_rdi     (present_rdi),
    .maid_rd_valid   (maid_rd_valid),
    .maid_rd_addr    (maid_rd_addr),
    .maid_rd_ready   (maid_rd_ready),
    .maid_rd_data    (maid_rd_data),
    .lp_ccm_valid    (lp_ccm_valid),
    .lp_host_valid   (lp_host_valid),
    .lp_beat         (lp_beat),
    .lp_desc         (lp_desc),
    .lp_ccm_ready    (lp_ccm_ready),
    .lp_host_room    (lp_host_room),
    .ev_ccm_rx       (ev_ccm_rx),
    .ev_host_rx_drop (ev_host_rx_drop),
    .irq_host_rx     (irq_host_rx),
    .irq_defect      (irq_defect)
  );

endmodule
