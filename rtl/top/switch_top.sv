// =============================================================================
// switch_top.sv : pins, clocks, resets and unit wiring
// =============================================================================

module switch_top
  import switch_pkg::*;
(
  input  logic        clk_ref,
  input  logic        rst_n,
  // RGMII, port i on bits 4i+3:4i
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  // PHY management
  output logic [7:0]  phy_rst_n,
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio,
  input  logic [1:0]  phy_int_n,
  // host
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,
  // LEDs
  output logic [7:0]  led_link,
  output logic [7:0]  led_act
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic       tx_clk, core_clk, reg_clk;
  logic       reg_rst, core_rst, stats_rst;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] core_rst_unit;            // copy 0 is core_rst
  // verilator lint_on UNUSEDSIGNAL
  logic       core_reset_req, bridge_idle, core_hold;
  logic       core_write_busy, core_reset_pending;
  logic [7:0] phy_reset, port_enable, phy_link;
  logic [7:0] rx_alive, port_down, port_rst;

  clock_reset clocks (
    .clk_ref        (clk_ref),
    .rst_n          (rst_n),
    .tx_clk         (tx_clk),
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .core_rst       (core_rst),
    .core_rst_unit  (core_rst_unit),
    .stats_rst      (stats_rst),
    .core_reset_req (core_reset_req),
    .bridge_idle    (bridge_idle),
    .core_hold      (core_hold),
    .core_write_busy    (core_write_busy),
    .core_reset_pending (core_reset_pending),
    .phy_reset      (phy_reset),
    .phy_rst_n      (phy_rst_n),
    .port_enable    (port_enable),
    .phy_link       (phy_link),
    .rx_alive       (rx_alive),
    .port_down      (port_down),
    .port_rst       (port_rst)
  );

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  rx_word_t [7:0]  rx_word;
  logic [7:0]      rx_valid, rx_ready_word, rx_ready_start;
  tx_word_t [7:0]  tx_word;
  logic [7:0]      tx_valid, tx_ready;
  logic [7:0][7:0] cnt_fcs_err, cnt_len_err, cnt_overflow, cnt_pause, cnt_mac_ctrl;
  logic [7:0][5:0] cnt_tx_sent;
  logic [7:0]      tx_active;
  tx_word_t [7:0]  pk_word;
  logic [7:0]      pk_valid, pk_ready;
  logic [7:0][9:0] tx_free;

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_port
    /* verilator lint_off PINCONNECTEMPTY */
    mac_port_core port (
      .rgmii_rxc      (rgmii_rxc[i]),
      .rgmii_rx_ctl   (rgmii_rx_ctl[i]),
      .rgmii_rxd      (rgmii_rxd[4*i +: 4]),
      .rgmii_txc      (rgmii_txc[i]),
      .rgmii_tx_ctl   (rgmii_tx_ctl[i]),
      .rgmii_txd      (rgmii_txd[4*i +: 4]),
      .tx_clk         (tx_clk),
      .core_clk       (core_clk),
      .port_rst       (port_rst[i]),
      .stats_rst      (stats_rst),
      .rx_clk_out     (),
      .rx_word        (rx_word[i]),
      .rx_valid       (rx_valid[i]),
      .rx_ready_word  (rx_ready_word[i]),
      .rx_ready_start (rx_ready_start[i]),
      .tx_word        (tx_word[i]),
      .tx_valid       (tx_valid[i]),
      .tx_ready       (tx_ready[i]),
      .rx_alive       (rx_alive[i]),
      .cnt_fcs_err    (cnt_fcs_err[i]),
      .cnt_len_err    (cnt_len_err[i]),
      .cnt_overflow   (cnt_overflow[i]),
      .cnt_pause      (cnt_pause[i]),
      .cnt_mac_ctrl   (cnt_mac_ctrl[i]),
      .cnt_tx_sent    (cnt_tx_sent[i]),
      .tx_active      (tx_active[i]),
      .tx_free        (tx_free[i])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // ---------------------------------------------------------------------------
  // Receive and commit
  // ---------------------------------------------------------------------------
  logic                   alloc_valid, alloc_ready;
  logic [CELL_W-1:0]      alloc_cell;
  logic                   link_wr_valid;
  logic [CELL_W-1:0]      link_wr_cell, link_wr_next;
  logic                   pw_valid;
  logic [BEAT_ADDR_W-1:0] pw_addr;
  logic [127:0]           pw_data;
  logic                   cls_req_valid, cls_req_ready, cls_rsp_valid;
  logic [PORT_W-1:0]      cls_req_port, cls_rsp_port;
  logic [HDR_BYTES*8-1:0] cls_req_hdr;
  cls_result_t            cls_rsp;
  logic                   commit_valid, commit_ready;
  commit_t                commit;
  logic                   trap_out_valid, trap_out_ready;
  commit_t                trap_out_commit;
  logic                   ev_rx_frame;
  logic [PORT_W-1:0]      ev_rx_port;
  logic [LEN_W-1:0]       ev_rx_length;

  cell_writer #(.SPLIT_READY(1'b1)) writer (
    .clk           (core_clk),
    .rst           (core_rst_unit[5]),
    .port_rst      (port_rst),
    .rx_word       (rx_word),
    .rx_valid      (rx_valid),
    .rx_ready      ({rx_ready_start, rx_ready_word}),
    .alloc_valid   (alloc_valid),
    .alloc_cell    (alloc_cell),
    .alloc_ready   (alloc_ready),
    .link_wr_valid (link_wr_valid),
    .link_wr_cell  (link_wr_cell),
    .link_wr_next  (link_wr_next),
    .pw_valid      (pw_valid),
    .pw_addr       (pw_addr),
    .pw_data       (pw_data),
    .cls_req_valid (cls_req_valid),
    .cls_req_port  (cls_req_port),
    .cls_req_hdr   (cls_req_hdr),
    .cls_req_ready (cls_req_ready),
    .cls_rsp_valid (cls_rsp_valid),
    .cls_rsp_port  (cls_rsp_port),
    .cls_rsp       (cls_rsp),
    .commit_valid  (commit_valid),
    .commit        (commit),
    .commit_ready  (commit_ready),
    .ev_rx_frame   (ev_rx_frame),
    .ev_rx_port    (ev_rx_port),
    .ev_rx_length  (ev_rx_length)
  );

  logic [7:0][11:0] cfg_default_vid;
  logic [7:0][1:0]  cfg_default_class;
  logic [7:0][15:0] cfg_class_map;
  logic [7:0][7:0]  cfg_flood_mask;
  logic [7:0][6:0]  cfg_default_group;
  meter_field_t [7:0] cfg_port_meter;
  logic             ft_host_we, ft_host_re;
  logic [9:0]       ft_host_index;
  flow_entry_t      ft_host_wdata, ft_host_rdata;
  meter_field_t     ft_host_wmeter, ft_host_rmeter;

  classifier_core classify (
    .clk               (core_clk),
    .rst               (core_rst),
    .req_valid         (cls_req_valid),
    .req_port          (cls_req_port),
    .req_hdr           (cls_req_hdr),
    .req_ready         (cls_req_ready),
    .rsp_valid         (cls_rsp_valid),
    .rsp_port          (cls_rsp_port),
    .rsp               (cls_rsp),
    .cfg_default_vid   (cfg_default_vid),
    .cfg_default_class (cfg_default_class),
    .cfg_class_map     (cfg_class_map),
    .cfg_flood_mask    (cfg_flood_mask),
    .cfg_default_group (cfg_default_group),
    .cfg_port_meter    (cfg_port_meter),
    .ft_host_we        (ft_host_we),
    .ft_host_re        (ft_host_re),
    .ft_host_index     (ft_host_index),
    .ft_host_wdata     (ft_host_wdata),
    .ft_host_wmeter    (ft_host_wmeter),
    .ft_host_rdata     (ft_host_rdata),
    .ft_host_rmeter    (ft_host_rmeter)
  );

  // ---------------------------------------------------------------------------
  // Meter and admission
  // ---------------------------------------------------------------------------
  logic                  adm_commit_valid, adm_commit_ready;
  commit_t               adm_commit;
  color_t                adm_commit_color;
  logic                  meter_init_done;
  logic                  meter_host_valid, meter_host_ready, meter_host_rsp_valid;
  meter_op_t             meter_host_op;
  logic [7:0]            meter_host_index;
  meter_cfg_t            meter_host_cfg, meter_host_rsp_cfg;
  logic [31:0]           meter_host_rsp_c, meter_host_rsp_e;
  meter_counts_t         meter_host_rsp_counts;

  meter meters (
    .clk             (core_clk),
    .rst             (core_rst),
    .init_done       (meter_init_done),
    .in_valid        (trap_out_valid),
    .in_commit       (trap_out_commit),
    .in_ready        (trap_out_ready),
    .out_valid       (adm_commit_valid),
    .out_commit      (adm_commit),
    .out_color       (adm_commit_color),
    .out_ready       (adm_commit_ready),
    .host_valid      (meter_host_valid),
    .host_op         (meter_host_op),
    .host_index      (meter_host_index),
    .host_cfg        (meter_host_cfg),
    .host_ready      (meter_host_ready),
    .host_rsp_valid  (meter_host_rsp_valid),
    .host_rsp_cfg    (meter_host_rsp_cfg),
    .host_rsp_c      (meter_host_rsp_c),
    .host_rsp_e      (meter_host_rsp_e),
    .host_rsp_counts (meter_host_rsp_counts)
  );

  // ---------------------------------------------------------------------------
  // Trap stage, meter and admission
  // ---------------------------------------------------------------------------
  trap_t                 adm_trap;
  logic [7:0]            cfg_trap_slow, cfg_trap_lldp;
  logic                  mep_key_we;
  logic [MEP_W-1:0]      mep_key_index;
  mep_key_t              mep_key;

  classifier_trap trap (
    .clk           (core_clk),
    .rst           (core_rst),
    .in_valid      (commit_valid),
    .in_commit     (commit),
    .in_ready      (commit_ready),
    .out_valid     (trap_out_valid),
    .out_commit    (trap_out_commit),
    .out_ready     (trap_out_ready),
    .adm_take      (adm_commit_valid && adm_commit_ready),
    .adm_trap      (adm_trap),
    .cfg_trap_slow (cfg_trap_slow),
    .cfg_trap_lldp (cfg_trap_lldp),
    .mep_key_we    (mep_key_we),
    .mep_key_index (mep_key_index),
    .mep_key       (mep_key)
  );

  logic                  ftc_valid, ftc_ready, free_valid, free_ready;
  ft_commit_t            ftc;
  chain_free_t           free;
  logic [1:0]            copy_valid, copy_ready;
  copy_req_t [1:0]       copy;
  logic                  retire_valid;
  logic                  retire_hold;
  retire_t               retire;
  logic [7:0][11:0]      cfg_cell_limit, cfg_yellow_limit;
  logic [7:0][8:0]       cfg_hr_quota, hr_quota_eff, hr_held;
  logic [7:0][11:0]      cells_held;
  logic                  adm_rule_we, adm_rule_ttl_dec, adm_rule_refuse;
  logic [9:0]            adm_rule_index;
  logic                  adm_ev_valid, adm_ev_no_cell, adm_ev_abort, adm_ev_no_copy;
  logic [PORT_W-1:0]     adm_ev_in_port;
  logic [7:0]            adm_ev_drop_down, adm_ev_drop_ttl, adm_ev_drop_limit, adm_ev_drop_quota;
  logic [7:0]            adm_ev_drop_non_ip, adm_ev_drop_yellow;
  logic [7:0]            adm_ev_trap_ccm_drop, adm_ev_trap_host_drop, adm_ev_cfm_filtered;
  logic                  lq_valid, lq_ccm, lq_room_ccm, lq_room_host;
  local_desc_t           lq_desc;

  admission_core admission_unit (
    .clk              (core_clk),
    .rst              (core_rst_unit[4]),
    .commit_valid     (adm_commit_valid),
    .commit           (adm_commit),
    .commit_color     (adm_commit_color),
    .commit_ready     (adm_commit_ready),
    .ftc_valid        (ftc_valid),
    .ftc              (ftc),
    .ftc_ready        (ftc_ready),
    .free_valid       (free_valid),
    .free             (free),
    .free_ready       (free_ready),
    .copy_valid       (copy_valid),
    .copy             (copy),
    .copy_ready       (copy_ready),
    .retire_valid     (retire_valid),
    .retire           (retire),
    .port_down        (port_down),
    .cfg_cell_limit   (cfg_cell_limit),
    .cfg_yellow_limit (cfg_yellow_limit),
    .cfg_hr_quota     (cfg_hr_quota),
    .hr_quota_eff     (hr_quota_eff),
    .hr_held          (hr_held),
    .cells_held       (cells_held),
    .rule_we          (adm_rule_we),
    .rule_index       (adm_rule_index),
    .rule_ttl_dec     ({adm_rule_refuse, adm_rule_ttl_dec}),
    .ev_valid         (adm_ev_valid),
    .ev_in_port       (adm_ev_in_port),
    .ev_no_cell       (adm_ev_no_cell),
    .ev_abort         (adm_ev_abort),
    .ev_no_copy       (adm_ev_no_copy),
    .ev_drop_down     (adm_ev_drop_down),
    .ev_drop_ttl      ({adm_ev_drop_non_ip, adm_ev_drop_ttl}),
    .ev_drop_yellow   (adm_ev_drop_yellow),
    .ev_drop_limit    (adm_ev_drop_limit),
    .ev_drop_quota    (adm_ev_drop_quota),
    .commit_trap      (adm_trap),
    .lq_valid         (lq_valid),
    .lq_desc          (lq_desc),
    .lq_ccm           (lq_ccm),
    .lq_room_ccm      (lq_room_ccm),
    .lq_room_host     (lq_room_host),
    .ev_trap_ccm_drop (adm_ev_trap_ccm_drop),
    .ev_trap_host_drop(adm_ev_trap_host_drop),
    .ev_cfm_filtered  (adm_ev_cfm_filtered)
  );

  // ---------------------------------------------------------------------------
  // Cell manager and payload store
  // ---------------------------------------------------------------------------
  // The local port sits between the reader and both read ports
  logic                   rd_pr_valid, rd_pr_rsp_valid;
  logic [BEAT_ADDR_W-1:0] rd_pr_addr;
  logic [RD_TAG_W-1:0]    rd_pr_tag;
  logic                   rd_lk_req_valid, rd_lk_req_ready, rd_lk_rsp_valid;
  logic [CELL_W-1:0]      rd_lk_req_cell;
  logic [PORT_W-1:0]      rd_lk_req_tag;
  logic                   cm_retire_valid;
  retire_t                cm_retire;

  logic                  lk_req_valid, lk_req_ready, lk_rsp_valid, lk_rsp_err;
  logic [CELL_W-1:0]     lk_req_cell, lk_rsp_next;
  logic [PORT_W-1:0]     lk_req_tag, lk_rsp_tag;
  logic                  init_done;
  logic [11:0]           free_count [2];
  logic [1:0]            list_retired;
  logic                  ev_link_sbe, ev_link_dbe, ev_ft_sbe, ev_ft_dbe, ev_cells_lost;
  logic [NCELLS_W-1:0]   ev_cells_lost_n;
  logic                  inj_double, inj_link_arm, inj_ft_arm, inj_link_done, inj_ft_done;

  cell_manager cells (
    .clk             (core_clk),
    .rst             (core_rst_unit[4]),
    .init_done       (init_done),
    .alloc_valid     (alloc_valid),
    .alloc_cell      (alloc_cell),
    .alloc_ready     (alloc_ready),
    .link_wr_valid   (link_wr_valid),
    .link_wr_cell    (link_wr_cell),
    .link_wr_next    (link_wr_next),
    .lk_req_valid    (lk_req_valid),
    .lk_req_cell     (lk_req_cell),
    .lk_req_tag      (lk_req_tag),
    .lk_req_ready    (lk_req_ready),
    .lk_rsp_valid    (lk_rsp_valid),
    .lk_rsp_tag      (lk_rsp_tag),
    .lk_rsp_next     (lk_rsp_next),
    .lk_rsp_err      (lk_rsp_err),
    .ftc_valid       (ftc_valid),
    .ftc             (ftc),
    .ftc_ready       (ftc_ready),
    .free_valid      (free_valid),
    .free            (free),
    .free_ready      (free_ready),
    .retire_valid    (cm_retire_valid),
    .retire          (cm_retire),
    .retire_hold     (retire_hold),
    .free_count      (free_count),
    .list_retired    (list_retired),
    .ev_link_sbe     (ev_link_sbe),
    .ev_link_dbe     (ev_link_dbe),
    .ev_ft_sbe       (ev_ft_sbe),
    .ev_ft_dbe       (ev_ft_dbe),
    .ev_cells_lost   (ev_cells_lost),
    .ev_cells_lost_n (ev_cells_lost_n),
    .inj_link_arm    (inj_link_arm),
    .inj_ft_arm      (inj_ft_arm),
    .inj_double      (inj_double),
    .inj_link_done   (inj_link_done),
    .inj_ft_done     (inj_ft_done)
  );

  logic                   pr_valid, pr_rsp_valid, pr_rsp_err;
  logic [BEAT_ADDR_W-1:0] pr_addr;
  logic [RD_TAG_W-1:0]    pr_tag, pr_rsp_tag;
  logic [127:0]           pr_rsp_data;
  logic                   ev_payload_sbe, ev_payload_dbe;
  logic                   store_sbe, store_dbe, marker_rsp;
  logic                   inj_payload_arm, inj_payload_done;

  payload_store payload (
    .clk        (core_clk),
    .rst        (core_rst),
    .wr_valid   (pw_valid),
    .wr_addr    (pw_addr),
    .wr_data    (pw_data),
    .rd_valid   (pr_valid),
    .rd_addr    (pr_addr),
    .rd_tag     (pr_tag),
    .rsp_valid  (pr_rsp_valid),
    .rsp_tag    (pr_rsp_tag),
    .rsp_data   (pr_rsp_data),
    .rsp_err    (pr_rsp_err),
    .ev_sbe     (store_sbe),
    .ev_dbe     (store_dbe),
    .inj_arm    (inj_payload_arm),
    .inj_double (inj_double),
    .inj_done   (inj_payload_done)
  );

  // A port reader ends a copy after a failed link word with a marker read of
  // a stale cell, so the check result of that read is not counted.
  assign marker_rsp     = pr_rsp_tag[RD_TAG_EMPTY] && !pr_rsp_tag[RD_TAG_LOCAL];
  assign ev_payload_sbe = store_sbe && !marker_rsp;
  assign ev_payload_dbe = store_dbe && !marker_rsp;

  // ---------------------------------------------------------------------------
  // Edit engines and queues, side 0 = ports 0..3, side 1 = ports 4..7
  // ---------------------------------------------------------------------------
  logic [1:0]                      enq_valid;
  logic [1:0][1:0]                 enq_port;
  copy_desc_t [1:0]                enq_desc;
  logic [1:0]                      hr_valid, hr_rsp_valid, hr_rsp_err;
  logic [1:0][HR_BEAT_ADDR_W-1:0]  hr_addr;
  logic [1:0][RD_TAG_W-1:0]        hr_tag, hr_rsp_tag;
  logic [1:0][127:0]               hr_rsp_data;
  logic [1:0]                      hfree_valid;
  logic [1:0][HCELL_W-1:0]         hfree_cell;
  logic [1:0]                      rule_we, rule_re;
  logic [8:0]                      rule_index;
  rule_t                           rule_wdata;
  rule_t [1:0]                     rule_rdata;
  logic [1:0]                      ev_hr_sbe, ev_hr_dbe, inj_hr_arm, inj_hr_done;
  logic [1:0][3:0]                 q_nonempty, q_pop, q_desc_valid;
  copy_desc_t [1:0]                q_desc;

  for (genvar s = 0; s < 2; s++) begin : g_side
    edit_engine #(.SIDE(s)) edit (
      .clk          (core_clk),
      .rst          (core_rst_unit[6 + s]),
      .copy_valid   (copy_valid[s]),
      .copy         (copy[s]),
      .copy_ready   (copy_ready[s]),
      .enq_valid    (enq_valid[s]),
      .enq_port     (enq_port[s]),
      .enq_desc     (enq_desc[s]),
      .hr_rd_valid  (hr_valid[s]),
      .hr_rd_addr   (hr_addr[s]),
      .hr_rd_tag    (hr_tag[s]),
      .hr_rsp_valid (hr_rsp_valid[s]),
      .hr_rsp_tag   (hr_rsp_tag[s]),
      .hr_rsp_data  (hr_rsp_data[s]),
      .hr_rsp_err   (hr_rsp_err[s]),
      .hfree_valid  (hfree_valid[s]),
      .hfree_cell   (hfree_cell[s]),
      .rule_we      (rule_we[s]),
      .rule_re      (rule_re[s]),
      .rule_index   (rule_index),
      .rule_wdata   (rule_wdata),
      .rule_rdata   (rule_rdata[s]),
      .ev_hr_sbe    (ev_hr_sbe[s]),
      .ev_hr_dbe    (ev_hr_dbe[s]),
      .inj_arm      (inj_hr_arm[s]),
      .inj_double   (inj_double),
      .inj_done     (inj_hr_done[s])
    );

    egress_queues queues (
      .clk        (core_clk),
      .rst        (core_rst_unit[6 + s]),
      .enq_valid  (enq_valid[s]),
      .enq_port   (enq_port[s]),
      .enq_desc   (enq_desc[s]),
      .nonempty   (q_nonempty[s]),
      .pop        (q_pop[s]),
      .desc_valid (q_desc_valid[s]),
      .desc       (q_desc[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Reader and packers
  // ---------------------------------------------------------------------------
  logic [7:0]            pk_hdr_valid, pk_pay_valid, pk_hdr_credit, pk_pay_credit;
  pk_beat_t [7:0]        pk_beat;
  logic [7:0]            ev_tx_frame, ev_tx_bad;
  logic [7:0][LEN_W-1:0] ev_tx_length;

  reader read (
    .clk           (core_clk),
    .rst           (core_rst_unit[3]),
    .port_down     (port_down),
    .port_rst      (port_rst),
    .q_nonempty    (q_nonempty),
    .q_pop         (q_pop),
    .q_desc_valid  (q_desc_valid),
    .q_desc        (q_desc),
    .pr_valid      (rd_pr_valid),
    .pr_addr       (rd_pr_addr),
    .pr_tag        (rd_pr_tag),
    .pr_rsp_valid  (rd_pr_rsp_valid),
    .pr_rsp_tag    (pr_rsp_tag),
    .pr_rsp_data   (pr_rsp_data),
    .pr_rsp_err    (pr_rsp_err),
    .hr_valid      (hr_valid),
    .hr_addr       (hr_addr),
    .hr_tag        (hr_tag),
    .hr_rsp_valid  (hr_rsp_valid),
    .hr_rsp_tag    (hr_rsp_tag),
    .hr_rsp_data   (hr_rsp_data),
    .hr_rsp_err    (hr_rsp_err),
    .lk_req_valid  (rd_lk_req_valid),
    .lk_req_cell   (rd_lk_req_cell),
    .lk_req_tag    (rd_lk_req_tag),
    .lk_req_ready  (rd_lk_req_ready),
    .lk_rsp_valid  (rd_lk_rsp_valid),
    .lk_rsp_tag    (lk_rsp_tag),
    .lk_rsp_next   (lk_rsp_next),
    .lk_rsp_err    (lk_rsp_err),
    .pk_hdr_valid  (pk_hdr_valid),
    .pk_pay_valid  (pk_pay_valid),
    .pk_beat       (pk_beat),
    .pk_hdr_credit (pk_hdr_credit),
    .pk_pay_credit (pk_pay_credit),
    .retire_hold   (retire_hold),
    .retire_valid  (retire_valid),
    .retire        (retire),
    .hfree_valid   (hfree_valid),
    .hfree_cell    (hfree_cell)
  );

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_packer
    packer pack (
      .clk          (core_clk),
      .rst          (port_rst[i]),
      .hdr_valid    (pk_hdr_valid[i]),
      .pay_valid    (pk_pay_valid[i]),
      .beat         (pk_beat[i]),
      .hdr_credit   (pk_hdr_credit[i]),
      .pay_credit   (pk_pay_credit[i]),
      .tx_word      (pk_word[i]),
      .tx_valid     (pk_valid[i]),
      .tx_ready     (pk_ready[i]),
      .ev_tx_frame  (ev_tx_frame[i]),
      .ev_tx_length (ev_tx_length[i]),
      .ev_tx_bad    (ev_tx_bad[i])
    );
  end


  // ---------------------------------------------------------------------------
  // Local port, OAM unit and insertion points
  // ---------------------------------------------------------------------------
  logic                   lp_ccm_valid, lp_host_valid, lp_ccm_ready;
  local_beat_t            lp_beat;
  local_desc_t            lp_desc;
  logic [9:0]             lp_host_room;
  logic [5:0]             local_ccm_frames, local_ccm_cells;
  logic [6:0]             local_host_frames;
  logic [11:0]            local_host_cells, cfg_local_cell_limit;

  local_port local_unit (
    .clk                  (core_clk),
    .rst                  (core_rst_unit[5]),
    .cfg_local_cell_limit (cfg_local_cell_limit),
    .lq_valid             (lq_valid),
    .lq_desc              (lq_desc),
    .lq_ccm               (lq_ccm),
    .lq_room_ccm          (lq_room_ccm),
    .lq_room_host         (lq_room_host),
    .rd_pr_valid          (rd_pr_valid),
    .rd_pr_addr           (rd_pr_addr),
    .rd_pr_tag            (rd_pr_tag),
    .rd_pr_rsp_valid      (rd_pr_rsp_valid),
    .pr_valid             (pr_valid),
    .pr_addr              (pr_addr),
    .pr_tag               (pr_tag),
    .pr_rsp_valid         (pr_rsp_valid),
    .pr_rsp_tag           (pr_rsp_tag),
    .pr_rsp_data          (pr_rsp_data),
    .pr_rsp_err           (pr_rsp_err),
    .rd_lk_req_valid      (rd_lk_req_valid),
    .rd_lk_req_cell       (rd_lk_req_cell),
    .rd_lk_req_tag        (rd_lk_req_tag),
    .rd_lk_req_ready      (rd_lk_req_ready),
    .rd_lk_rsp_valid      (rd_lk_rsp_valid),
    .lk_req_valid         (lk_req_valid),
    .lk_req_cell          (lk_req_cell),
    .lk_req_tag           (lk_req_tag),
    .lk_req_ready         (lk_req_ready),
    .lk_rsp_valid         (lk_rsp_valid),
    .lk_rsp_next          (lk_rsp_next),
    .lk_rsp_err           (lk_rsp_err),
    .rd_retire_valid      (retire_valid),
    .rd_retire            (retire),
    .retire_hold          (retire_hold),
    .cm_retire_valid      (cm_retire_valid),
    .cm_retire            (cm_retire),
    .ccm_valid            (lp_ccm_valid),
    .host_valid           (lp_host_valid),
    .beat                 (lp_beat),
    .beat_desc            (lp_desc),
    .ccm_ready            (lp_ccm_ready),
    .host_room            (lp_host_room),
    .ccm_frames           (local_ccm_frames),
    .ccm_cells            (local_ccm_cells),
    .host_frames          (local_host_frames),
    .host_cells           (local_host_cells)
  );

  logic                   oam_init_done;
  logic [7:0][47:0]       cfg_oam_mac;
  logic                   oam_tbl_valid, oam_tbl_write, oam_tbl_ready, oam_tbl_rsp_valid;
  logic [3:0]             oam_tbl_code;
  logic [7:0]             oam_tbl_index;
  logic [255:0]           oam_tbl_wdata, oam_tbl_rsp_data;
  logic                   oam_reg_valid, oam_reg_write;
  logic [15:0]            oam_reg_addr;
  logic [31:0]            oam_reg_wdata, oam_reg_rdata;
  logic [7:0]             ccm_offer, host_offer, ccm_ready, host_ready, grant;
  logic [8:0]             host_words;
  logic                   stream_valid;
  tx_word_t               stream_word;
  logic [7:0]             ev_oam_frame;
  logic [7:0]             ev_ccm_rx, ev_host_rx_drop, ev_host_skip, ev_ccm_drop_down, ev_ccm_drop_insert;
  logic                   irq_host_rx, irq_host_tx, irq_defect;

  oam oam_unit (
    .clk             (core_clk),
    .rst             (core_rst_unit[2]),
    .reset_pending   (core_reset_pending),
    .write_busy      (core_write_busy),
    .init_done       (oam_init_done),
    .port_down       (port_down),
    .cfg_oam_mac     (cfg_oam_mac),
    .tbl_valid       (oam_tbl_valid),
    .tbl_write       (oam_tbl_write),
    .tbl_code        (oam_tbl_code),
    .tbl_index       (oam_tbl_index),
    .tbl_wdata       (oam_tbl_wdata),
    .tbl_ready       (oam_tbl_ready),
    .tbl_rsp_valid   (oam_tbl_rsp_valid),
    .tbl_rsp_data    (oam_tbl_rsp_data),
    .reg_valid       (oam_reg_valid),
    .reg_write       (oam_reg_write),
    .reg_addr        (oam_reg_addr),
    .reg_wdata       (oam_reg_wdata),
    .reg_rdata       (oam_reg_rdata),
    .mep_key_we      (mep_key_we),
    .mep_key_index   (mep_key_index),
    .mep_key         (mep_key),
    .lp_ccm_valid    (lp_ccm_valid),
    .lp_host_valid   (lp_host_valid),
    .lp_beat         (lp_beat),
    .lp_desc         (lp_desc),
    .lp_ccm_ready    (lp_ccm_ready),
    .lp_host_room    (lp_host_room),
    .ccm_offer       (ccm_offer),
    .host_offer      (host_offer),
    .host_words      (host_words),
    .ccm_ready       (ccm_ready),
    .host_ready      (host_ready),
    .grant           (grant),
    .stream_valid    (stream_valid),
    .stream_word     (stream_word),
    .frame_written   (ev_oam_frame),
    .ev_ccm_rx       (ev_ccm_rx),
    .ev_host_rx_drop (ev_host_rx_drop),
    .ev_host_skip    (ev_host_skip),
    .ev_ccm_drop     (ev_ccm_drop_down),
    .ev_ccm_replace  (ev_ccm_drop_insert),
    .irq_host_rx     (irq_host_rx),
    .irq_host_tx     (irq_host_tx),
    .irq_defect      (irq_defect)
  );

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_insert
    tx_insert insert (
      .clk          (core_clk),
      .rst          (port_rst[i]),
      .pk_word      (pk_word[i]),
      .pk_valid     (pk_valid[i]),
      .pk_ready     (pk_ready[i]),
      .tx_word      (tx_word[i]),
      .tx_valid     (tx_valid[i]),
      .tx_ready     (tx_ready[i]),
      .tx_free      (tx_free[i]),
      .ccm_offer    (ccm_offer[i]),
      .host_offer   (host_offer[i]),
      .host_words   (host_words),
      .ccm_ready    (ccm_ready[i]),
      .host_ready   (host_ready[i]),
      .grant        (grant[i]),
      .stream_valid (stream_valid),
      .stream_word  (stream_word),
      .ev_oam_frame (ev_oam_frame[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Host side
  // ---------------------------------------------------------------------------
  logic        spi_req_valid, spi_req_write, spi_rsp_valid, spi_rsp_late, spi_miso_bit;
  logic [15:0] spi_req_addr;
  logic [31:0] spi_req_wdata, spi_rsp_rdata;

  spi_slave spi (
    .clk       (reg_clk),
    .rst       (reg_rst),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso_bit),
    .req_valid (spi_req_valid),
    .req_write (spi_req_write),
    .req_addr  (spi_req_addr),
    .req_wdata (spi_req_wdata),
    .rsp_valid (spi_rsp_valid),
    .rsp_rdata (spi_rsp_rdata),
    .rsp_late  (spi_rsp_late)
  );

  // MISO is released whenever the chip select is high.
  assign spi_miso = spi_cs_n ? 1'bz : spi_miso_bit;

  logic        bus_valid, bus_write, bus_done, regs_ready;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic        core_irq, irq;
  logic [7:0]  port_up, rx_toggle;
  logic        mdio_start, mdio_read, mdio_bus, mdio_busy, mdio_done, poll_enable;
  logic [4:0]  mdio_phy, mdio_reg, poll_base_left, poll_base_right;
  logic [15:0] mdio_wdata, mdio_rdata;

  reg_bus registers (
    .clk             (reg_clk),
    .rst             (reg_rst),
    .req_valid       (spi_req_valid),
    .req_write       (spi_req_write),
    .req_addr        (spi_req_addr),
    .req_wdata       (spi_req_wdata),
    .rsp_valid       (spi_rsp_valid),
    .rsp_rdata       (spi_rsp_rdata),
    .rsp_late        (spi_rsp_late),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .core_bus_valid  (bus_valid),
    .core_bus_write  (bus_write),
    .core_bus_addr   (bus_addr),
    .core_bus_wdata  (bus_wdata),
    .core_bus_done   (bus_done),
    .core_bus_rdata  (bus_rdata),
    .core_reset_req  (core_reset_req),
    .core_hold       (core_hold),
    .bridge_idle     (bridge_idle),
    .core_init_done  (regs_ready),
    .core_irq        (core_irq),
    .rx_alive        (rx_alive),
    .port_down       (port_down),
    .port_enable     (port_enable),
    .phy_reset       (phy_reset),
    .phy_link        (phy_link),
    .port_up         (port_up),
    .mdio_start      (mdio_start),
    .mdio_read       (mdio_read),
    .mdio_bus        (mdio_bus),
    .mdio_phy        (mdio_phy),
    .mdio_reg        (mdio_reg),
    .mdio_wdata      (mdio_wdata),
    .mdio_busy       (mdio_busy),
    .mdio_done       (mdio_done),
    .mdio_rdata      (mdio_rdata),
    .poll_enable     (poll_enable),
    .poll_base_left  (poll_base_left),
    .poll_base_right (poll_base_right),
    .irq             (irq)
  );

  assign irq_n = ~irq;

  core_regs core_registers (
    .clk                   (core_clk),
    .rst                   (core_rst_unit[1]),
    .stats_rst             (stats_rst),
    .bus_valid             (bus_valid),
    .bus_write             (bus_write),
    .bus_addr              (bus_addr),
    .bus_wdata             (bus_wdata),
    .bus_done              (bus_done),
    .bus_rdata             (bus_rdata),
    .regs_ready            (regs_ready),
    .cfg_default_vid       (cfg_default_vid),
    .cfg_default_class     (cfg_default_class),
    .cfg_class_map         (cfg_class_map),
    .cfg_flood_mask        (cfg_flood_mask),
    .cfg_default_group     (cfg_default_group),
    .cfg_port_meter        (cfg_port_meter),
    .ft_host_we            (ft_host_we),
    .ft_host_re            (ft_host_re),
    .ft_host_index         (ft_host_index),
    .ft_host_wdata         (ft_host_wdata),
    .ft_host_wmeter        (ft_host_wmeter),
    .ft_host_rdata         (ft_host_rdata),
    .ft_host_rmeter        (ft_host_rmeter),
    .cfg_cell_limit        (cfg_cell_limit),
    .cfg_yellow_limit      (cfg_yellow_limit),
    .cfg_hr_quota          (cfg_hr_quota),
    .hr_quota_eff          (hr_quota_eff),
    .hr_held               (hr_held),
    .cells_held            (cells_held),
    .adm_rule_we           (adm_rule_we),
    .adm_rule_index        (adm_rule_index),
    .adm_rule_ttl_dec      (adm_rule_ttl_dec),
    .adm_rule_refuse       (adm_rule_refuse),
    .rule_we               (rule_we),
    .rule_re               (rule_re),
    .rule_index            (rule_index),
    .rule_wdata            (rule_wdata),
    .rule_rdata            (rule_rdata),
    .port_down             (port_down),
    .rx_alive              (rx_alive),
    .init_done             (init_done),
    .free_count            (free_count),
    .list_retired          (list_retired),
    .inj_double            (inj_double),
    .inj_payload_arm       (inj_payload_arm),
    .inj_hr_arm            (inj_hr_arm),
    .inj_link_arm          (inj_link_arm),
    .inj_ft_arm            (inj_ft_arm),
    .inj_payload_done      (inj_payload_done),
    .inj_hr_done           (inj_hr_done),
    .inj_link_done         (inj_link_done),
    .inj_ft_done           (inj_ft_done),
    .ev_payload_sbe        (ev_payload_sbe),
    .ev_payload_dbe        (ev_payload_dbe),
    .ev_hr_sbe             (ev_hr_sbe),
    .ev_hr_dbe             (ev_hr_dbe),
    .ev_link_sbe           (ev_link_sbe),
    .ev_link_dbe           (ev_link_dbe),
    .ev_ft_sbe             (ev_ft_sbe),
    .ev_ft_dbe             (ev_ft_dbe),
    .ev_cells_lost         (ev_cells_lost),
    .ev_cells_lost_n       (ev_cells_lost_n),
    .ev_rx_frame           (ev_rx_frame),
    .ev_rx_port            (ev_rx_port),
    .ev_rx_length          (ev_rx_length),
    .adm_ev_valid          (adm_ev_valid),
    .adm_ev_in_port        (adm_ev_in_port),
    .adm_ev_no_cell        (adm_ev_no_cell),
    .adm_ev_abort          (adm_ev_abort),
    .adm_ev_no_copy        (adm_ev_no_copy),
    .adm_ev_drop_down      (adm_ev_drop_down),
    .adm_ev_drop_ttl       (adm_ev_drop_ttl),
    .adm_ev_drop_limit     (adm_ev_drop_limit),
    .adm_ev_drop_quota     (adm_ev_drop_quota),
    .adm_ev_drop_non_ip    (adm_ev_drop_non_ip),
    .adm_ev_drop_yellow    (adm_ev_drop_yellow),
    .meter_init_done       (meter_init_done),
    .meter_host_valid      (meter_host_valid),
    .meter_host_op         (meter_host_op),
    .meter_host_index      (meter_host_index),
    .meter_host_cfg        (meter_host_cfg),
    .meter_host_ready      (meter_host_ready),
    .meter_host_rsp_valid  (meter_host_rsp_valid),
    .meter_host_rsp_cfg    (meter_host_rsp_cfg),
    .meter_host_rsp_c      (meter_host_rsp_c),
    .meter_host_rsp_e      (meter_host_rsp_e),
    .meter_host_rsp_counts (meter_host_rsp_counts),
    .ev_tx_frame           (ev_tx_frame),
    .ev_tx_length          (ev_tx_length),
    .ev_tx_bad             (ev_tx_bad),
    .retire_valid          (retire_valid),
    .retire                (retire),
    .mac_fcs_err           (cnt_fcs_err),
    .mac_len_err           (cnt_len_err),
    .mac_overflow          (cnt_overflow),
    .mac_pause             (cnt_pause),
    .mac_mac_ctrl          (cnt_mac_ctrl),
    .mac_tx_sent           (cnt_tx_sent),
    .core_irq              (core_irq),
    .rx_toggle             (rx_toggle),
    .oam_present           (1'b1),
    .cfg_trap_slow         (cfg_trap_slow),
    .cfg_trap_lldp         (cfg_trap_lldp),
    .cfg_oam_mac           (cfg_oam_mac),
    .cfg_local_cell_limit  (cfg_local_cell_limit),
    .ccm_frames            (local_ccm_frames),
    .ccm_cells             (local_ccm_cells),
    .host_frames           (local_host_frames),
    .host_cells            (local_host_cells),
    .oam_init_done         (oam_init_done),
    .oam_reg_valid         (oam_reg_valid),
    .oam_reg_write         (oam_reg_write),
    .oam_reg_addr          (oam_reg_addr),
    .oam_reg_wdata         (oam_reg_wdata),
    .oam_reg_rdata         (oam_reg_rdata),
    .oam_tbl_valid         (oam_tbl_valid),
    .oam_tbl_write         (oam_tbl_write),
    .oam_tbl_code          (oam_tbl_code),
    .oam_tbl_index         (oam_tbl_index),
    .oam_tbl_wdata         (oam_tbl_wdata),
    .oam_tbl_ready         (oam_tbl_ready),
    .oam_tbl_rsp_valid     (oam_tbl_rsp_valid),
    .oam_tbl_rsp_data      (oam_tbl_rsp_data),
    .ev_trap_ccm_drop      (adm_ev_trap_ccm_drop),
    .ev_trap_host_drop     (adm_ev_trap_host_drop),
    .ev_host_rx_drop       (ev_host_rx_drop),
    .ev_oam_frame          (ev_oam_frame),
    .ev_ccm_drop_insert    (ev_ccm_drop_insert),
    .ev_ccm_drop_down      (ev_ccm_drop_down),
    .ev_host_skip          (ev_host_skip),
    .ev_ccm_rx             (ev_ccm_rx),
    .ev_cfm_filtered       (adm_ev_cfm_filtered),
    .irq_host_rx           (irq_host_rx),
    .irq_host_tx           (irq_host_tx),
    .irq_defect            (irq_defect)
  );

  logic [1:0] mdio_drive_low;

  mdio_master mdio_buses (
    .clk             (reg_clk),
    .rst             (reg_rst),
    .mdc             (mdc),
    .mdio_drive_low  (mdio_drive_low),
    .mdio_in         (mdio),
    .cmd_start       (mdio_start),
    .cmd_read        (mdio_read),
    .cmd_bus         (mdio_bus),
    .cmd_phy         (mdio_phy),
    .cmd_reg         (mdio_reg),
    .cmd_wdata       (mdio_wdata),
    .cmd_busy        (mdio_busy),
    .cmd_done        (mdio_done),
    .cmd_rdata       (mdio_rdata),
    .poll_enable     (poll_enable),
    .poll_base_left  (poll_base_left),
    .poll_base_right (poll_base_right),
    .phy_link        (phy_link)
  );

  // Open drain, the board pulls MDIO up.
  assign mdio[0] = mdio_drive_low[0] ? 1'b0 : 1'bz;
  assign mdio[1] = mdio_drive_low[1] ? 1'b0 : 1'bz;

  led_driver leds (
    .clk       (reg_clk),
    .rst       (reg_rst),
    .port_up   (port_up),
    .rx_toggle (rx_toggle),
    .tx_toggle (tx_active),
    .led_link  (led_link),
    .led_act   (led_act)
  );

  // The PHY interrupts have no register, the link poll finds every change.
  logic unused_phy_int;
  assign unused_phy_int = &phy_int_n;

endmodule

`ifdef TB_RESET_PROBES
// The top-level testbench binds its held-count probe to the module admission,
// which is only the unit-test wrapper now, so the probe is bound to the core.
bind admission_core tb_held_probe held_probe (
  .clk        (clk),
  .port_down  (port_down),
  .cells_held (cells_held),
  .hr_held    (hr_held)
);
`endif
