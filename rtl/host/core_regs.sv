// =============================================================================
// core_regs.sv : core registers, table access, statistics, IRQ
// =============================================================================

module core_regs
  import switch_pkg::*;
(
  input  logic clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst,                  // also disables the assertions
  /* verilator lint_on SYNCASYNCNET */
  input  logic stats_rst,
  // bridged bus from reg_bus
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_done,
  output logic [31:0] bus_rdata,
  output logic        regs_ready,
  // classifier configuration and flow table
  output logic [7:0][11:0] cfg_default_vid,
  output logic [7:0][1:0]  cfg_default_class,
  output logic [7:0][15:0] cfg_class_map,
  output logic [7:0][7:0]  cfg_flood_mask,
  output logic [7:0][6:0]  cfg_default_group,
  output logic             ft_host_we,
  output logic             ft_host_re,
  output logic [9:0]       ft_host_index,
  output flow_entry_t      ft_host_wdata,
  input  flow_entry_t      ft_host_rdata,
  output meter_field_t     ft_host_wmeter,
  input  meter_field_t     ft_host_rmeter = '0,
  output meter_field_t [7:0] cfg_port_meter,
  // admission configuration, state and rule bits
  output logic [7:0][11:0] cfg_cell_limit,
  output logic [7:0][8:0]  cfg_hr_quota,
  output logic [7:0][11:0] cfg_yellow_limit,
  input  logic [7:0][8:0]  hr_quota_eff,
  input  logic [7:0][8:0]  hr_held,
  input  logic [7:0][11:0] cells_held,
  output logic             adm_rule_we,
  output logic [9:0]       adm_rule_index,
  output logic             adm_rule_ttl_dec,
  output logic             adm_rule_refuse,
  // rule RAMs of the edit engines, index = group * 4 + local port
  output logic [1:0]       rule_we,
  output logic [1:0]       rule_re,
  output logic [8:0]       rule_index,
  output rule_t            rule_wdata,
  input  rule_t [1:0]      rule_rdata,
  // port state
  input  logic [7:0]       port_down,
  input  logic [7:0]       rx_alive,
  // cell manager status
  input  logic             init_done,
  input  logic [11:0]      free_count [2],
  input  logic [1:0]       list_retired,
  // error injection
  output logic             inj_double,
  output logic             inj_payload_arm,
  output logic [1:0]       inj_hr_arm,
  output logic             inj_link_arm,
  output logic             inj_ft_arm,
  input  logic             inj_payload_done,
  input  logic [1:0]       inj_hr_done,
  input  logic             inj_link_done,
  input  logic             inj_ft_done,
  // memory error events
  input  logic             ev_payload_sbe,
  input  logic             ev_payload_dbe,
  input  logic [1:0]       ev_hr_sbe,
  input  logic [1:0]       ev_hr_dbe,
  input  logic             ev_link_sbe,
  input  logic             ev_link_dbe,
  input  logic             ev_ft_sbe,
  input  logic             ev_ft_dbe,
  input  logic             ev_cells_lost,
  input  logic [NCELLS_W-1:0] ev_cells_lost_n,
  // cell writer events
  input  logic             ev_rx_frame,
  input  logic [PORT_W-1:0] ev_rx_port,
  input  logic [LEN_W-1:0] ev_rx_length,
  // admission events
  input  logic             adm_ev_valid,
  input  logic [PORT_W-1:0] adm_ev_in_port,
  input  logic             adm_ev_no_cell,
  input  logic             adm_ev_abort,
  input  logic             adm_ev_no_copy,
  input  logic [7:0]       adm_ev_drop_down,
  input  logic [7:0]       adm_ev_drop_ttl,
  input  logic [7:0]       adm_ev_drop_limit,
  input  logic [7:0]       adm_ev_drop_quota,
  input  logic [7:0]       adm_ev_drop_non_ip,
  input  logic [7:0]       adm_ev_drop_yellow = '0,
  // meter host port, one operation at a time
  input  logic             meter_init_done = 1'b1,
  output logic             meter_host_valid,
  output meter_op_t        meter_host_op,
  output logic [7:0]       meter_host_index,
  output meter_cfg_t       meter_host_cfg,
  input  logic             meter_host_ready = 1'b0,
  input  logic             meter_host_rsp_valid = 1'b0,
  input  meter_cfg_t       meter_host_rsp_cfg = '0,
  input  logic [31:0]      meter_host_rsp_c = '0,
  input  logic [31:0]      meter_host_rsp_e = '0,
  input  meter_counts_t    meter_host_rsp_counts = '0,
  // service OAM. oam_present is tied high where the OAM unit is connected,
  // and table codes 6 to 8 are refused without it.
  input  logic             oam_present = 1'b0,
  input  logic             oam_init_done = 1'b1,
  output logic [7:0]       cfg_trap_slow,
  output logic [7:0]       cfg_trap_lldp,
  output logic [7:0][47:0] cfg_oam_mac,
  output logic [11:0]      cfg_local_cell_limit,
  input  logic [5:0]       ccm_frames = '0,
  input  logic [5:0]       ccm_cells = '0,
  input  logic [6:0]       host_frames = '0,
  input  logic [11:0]      host_cells = '0,
  output logic             oam_tbl_valid,
  output logic             oam_tbl_write,
  output logic [3:0]       oam_tbl_code,
  output logic [7:0]       oam_tbl_index,
  output logic [255:0]     oam_tbl_wdata,
  input  logic             oam_tbl_ready = 1'b0,
  input  logic             oam_tbl_rsp_valid = 1'b0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]     oam_tbl_rsp_data = '0,   // DATA6 and DATA7 unused by the OAM tables
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             oam_reg_valid,
  output logic             oam_reg_write,
  output logic [15:0]      oam_reg_addr,
  output logic [31:0]      oam_reg_wdata,
  input  logic [31:0]      oam_reg_rdata = '0,
  input  logic [7:0]       ev_trap_ccm_drop = '0,
  input  logic [7:0]       ev_trap_host_drop = '0,
  input  logic [7:0]       ev_host_rx_drop = '0,
  input  logic [7:0]       ev_oam_frame = '0,
  input  logic [7:0]       ev_ccm_drop_insert = '0,
  input  logic [7:0]       ev_ccm_drop_down = '0,
  input  logic [7:0]       ev_host_skip = '0,
  input  logic [7:0]       ev_ccm_rx = '0,
  input  logic [7:0]       ev_cfm_filtered = '0,
  input  logic             irq_host_rx = 1'b0,
  input  logic             irq_host_tx = 1'b0,
  input  logic             irq_defect = 1'b0,
  // packer events
  input  logic [7:0]       ev_tx_frame,
  input  logic [7:0][LEN_W-1:0] ev_tx_length,
  input  logic [7:0]       ev_tx_bad,
  // retire bus
  input  logic             retire_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  retire_t          retire,           // only port and drained are counted
  /* verilator lint_on UNUSEDSIGNAL */
  // MAC Gray counters, synchronized into core_clk
  input  logic [7:0][7:0]  mac_fcs_err,
  input  logic [7:0][7:0]  mac_len_err,
  input  logic [7:0][7:0]  mac_overflow,
  input  logic [7:0][7:0]  mac_pause,
  input  logic [7:0][7:0]  mac_mac_ctrl,
  input  logic [7:0][5:0]  mac_tx_sent,      // frames sent whole
  // interrupt and LED activity
  output logic             core_irq,
  output logic [7:0]       rx_toggle
);

  localparam int PORT_COUNTERS   = 29;
  localparam int GLOBAL_COUNTERS = 10;
  localparam int GRAY_FIRST      = 2;            // RX_FCS_ERR .. RX_MAC_CTRL
  localparam int GRAY_COUNTERS   = 5;
  localparam int DELTA_W         = 12;

  // ---------------------------------------------------------------------------
  // Event inputs, registered
  // ---------------------------------------------------------------------------
  logic                   rx_frame_q;
  logic [PORT_W-1:0]      rx_port_q;
  logic [DELTA_W-1:0]     rx_octets_q;
  logic                   adm_valid_q;
  logic [PORT_W-1:0]      adm_port_q;
  logic                   adm_no_cell_q, adm_abort_q, adm_no_copy_q;
  logic [7:0]             drop_down_q, drop_ttl_q, drop_limit_q, drop_quota_q, drop_non_ip_q;
  logic [7:0]             drop_yellow_q;
  logic [7:0]             trap_ccm_drop_q, oam_frame_q, host_skip_q, ccm_rx_q, cfm_filtered_q;
  logic [7:0][1:0]        trap_host_drop_q, ccm_drop_q;
  logic [7:0]             tx_frame_q, tx_bad_q;
  logic [7:0][DELTA_W-1:0] tx_octets_q;
  logic [7:0]             retired_to_send_q;
  logic [8:0]             core_irq_set;
  logic                   drained_q;
  logic [PORT_W-1:0]      drained_port_q;
  logic [GLOBAL_COUNTERS-1:0][DELTA_W-1:0] global_inc;
  logic [1:0]             list_retired_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rx_frame_q        <= 1'b0;
      rx_port_q         <= '0;
      rx_octets_q       <= '0;
      adm_valid_q       <= 1'b0;
      adm_port_q        <= '0;
      adm_no_cell_q     <= 1'b0;
      adm_abort_q       <= 1'b0;
      adm_no_copy_q     <= 1'b0;
      drop_down_q       <= '0;
      drop_ttl_q        <= '0;
      drop_limit_q      <= '0;
      drop_quota_q      <= '0;
      drop_non_ip_q     <= '0;
      drop_yellow_q     <= '0;
      trap_ccm_drop_q   <= '0;
      trap_host_drop_q  <= '0;
      oam_frame_q       <= '0;
      ccm_drop_q        <= '0;
      host_skip_q       <= '0;
      ccm_rx_q          <= '0;
      cfm_filtered_q    <= '0;
      tx_frame_q        <= '0;
      tx_bad_q          <= '0;
      tx_octets_q       <= '0;
      retired_to_send_q <= '0;
      core_irq_set      <= '0;
      drained_q         <= 1'b0;
      drained_port_q    <= '0;
      global_inc        <= '0;
      list_retired_last <= '0;
      rx_toggle         <= '0;
    end else begin
      rx_frame_q     <= ev_rx_frame;
      rx_port_q      <= ev_rx_port;
      rx_octets_q    <= DELTA_W'(ev_rx_length) + DELTA_W'(4);
      adm_valid_q    <= adm_ev_valid;
      adm_port_q     <= adm_ev_in_port;
      adm_no_cell_q  <= adm_ev_no_cell;
      adm_abort_q    <= adm_ev_abort;
      adm_no_copy_q  <= adm_ev_no_copy;
      drop_down_q    <= adm_ev_valid ? adm_ev_drop_down  : 8'h00;
      drop_ttl_q     <= adm_ev_valid ? adm_ev_drop_ttl   : 8'h00;
      drop_limit_q   <= adm_ev_valid ? adm_ev_drop_limit : 8'h00;
      drop_quota_q   <= adm_ev_valid ? adm_ev_drop_quota : 8'h00;
      drop_non_ip_q  <= adm_ev_valid ? adm_ev_drop_non_ip : 8'h00;
      drop_yellow_q  <= adm_ev_valid ? adm_ev_drop_yellow : 8'h00;
      trap_ccm_drop_q <= ev_trap_ccm_drop;
      oam_frame_q     <= ev_oam_frame;
      host_skip_q     <= ev_host_skip;
      ccm_rx_q        <= ev_ccm_rx;
      cfm_filtered_q  <= ev_cfm_filtered;
      tx_frame_q     <= ev_tx_frame;
      tx_bad_q       <= ev_tx_frame & ev_tx_bad;
      for (int p = 0; p < 8; p++) begin
        tx_octets_q[p] <= (ev_tx_length[p] < LEN_W'(MIN_FRAME) ? DELTA_W'(MIN_FRAME)
                                                               : DELTA_W'(ev_tx_length[p])) + DELTA_W'(4);
        retired_to_send_q[p] <= retire_valid && !retire.drained && retire.port == PORT_W'(p);
        trap_host_drop_q[p]  <= 2'(ev_trap_host_drop[p]) + 2'(ev_host_rx_drop[p]);
        ccm_drop_q[p]        <= 2'(ev_ccm_drop_insert[p]) + 2'(ev_ccm_drop_down[p]);
      end
      core_irq_set   <= {irq_defect, irq_host_tx, irq_host_rx,
                         ev_cells_lost, ev_ft_dbe, ev_link_dbe, |ev_hr_dbe, ev_payload_dbe,
                         |(list_retired & ~list_retired_last)};
      drained_q      <= retire_valid & retire.drained;
      drained_port_q <= retire.port;
      list_retired_last <= list_retired;

      global_inc[0] <= DELTA_W'(ev_payload_sbe);
      global_inc[1] <= DELTA_W'(ev_payload_dbe);
      global_inc[2] <= DELTA_W'(ev_hr_sbe[0]) + DELTA_W'(ev_hr_sbe[1]);
      global_inc[3] <= DELTA_W'(ev_hr_dbe[0]) + DELTA_W'(ev_hr_dbe[1]);
      global_inc[4] <= DELTA_W'(ev_link_sbe);
      global_inc[5] <= DELTA_W'(ev_link_dbe);
      global_inc[6] <= DELTA_W'(ev_ft_sbe);
      global_inc[7] <= DELTA_W'(ev_ft_dbe);
      global_inc[8] <= ev_cells_lost ? DELTA_W'(ev_cells_lost_n) : '0;
      global_inc[9] <= DELTA_W'(list_retired[0] && !list_retired_last[0])
                     + DELTA_W'(list_retired[1] && !list_retired_last[1]);

      for (int p = 0; p < 8; p++)
        if (rx_frame_q && rx_port_q == PORT_W'(p))
          rx_toggle[p] <= ~rx_toggle[p];
    end

  // Status inputs registered
  logic [7:0][8:0]  hr_quota_eff_q, hr_held_q;
  logic [7:0][11:0] cells_held_q;
  logic [7:0]       port_down_q, rx_alive_q;
  logic [11:0]      free_count_q [2];
  logic             init_done_q;
  logic [5:0]       ccm_frames_q, ccm_cells_q;
  logic [6:0]       host_frames_q;
  logic [11:0]      host_cells_q;

  always_ff @(posedge clk) begin
    hr_quota_eff_q  <= hr_quota_eff;
    hr_held_q       <= hr_held;
    cells_held_q    <= cells_held;
    port_down_q     <= port_down;
    rx_alive_q      <= rx_alive;
    free_count_q[0] <= free_count[0];
    free_count_q[1] <= free_count[1];
    init_done_q     <= init_done;
    ccm_frames_q    <= ccm_frames;
    ccm_cells_q     <= ccm_cells;
    host_frames_q   <= host_frames;
    host_cells_q    <= host_cells;
  end

  // ---------------------------------------------------------------------------
  // Counter sweep
  // ---------------------------------------------------------------------------
  // Every counter has a short event count of its own. One counter a cycle is
  // visited in turn: its event count and the 32-bit count in RAM are read,
  // and the count is advanced by their difference and written back. A full
  // sweep is 242 cycles, well inside the time any event count needs to wrap.
  // RAM index = {global, port, k}. A count is read one cycle ahead of its
  // visit and written three cycles after the visit, long before the sweep
  // comes back to it.
  logic       sweep_global;
  logic [2:0] sweep_port;
  logic [4:0] sweep_k;
  logic       clearing;
  logic [8:0] sweep_index;

  assign sweep_index = {sweep_global, sweep_port, sweep_k};

  logic       next_global;
  logic [2:0] next_port;
  logic [4:0] next_k;

  always_comb begin
    next_global = sweep_global;
    next_port   = sweep_port;
    next_k      = sweep_k + 5'd1;
    if (sweep_global) begin
      if (sweep_k == 5'(GLOBAL_COUNTERS - 1)) begin
        next_global = 1'b0;
        next_k      = '0;
      end
    end else if (sweep_k == 5'(PORT_COUNTERS - 1)) begin
      next_k    = '0;
      next_port = sweep_port + 3'd1;
      if (sweep_port == 3'd7)
        next_global = 1'b1;
    end
  end

  // k is also kept one-hot, which selects the event counts by AND-OR
  logic [PORT_COUNTERS-1:0] visit_k;

  // The sweep, the bus inputs and their decodes load registers kept through
  // the core reset (gray_taken, TRAP_CFG, OAM_MAC_LO/HI), so they are cleared
  // on a clock edge. An asynchronous clear could reach those registers inside
  // their setup window and load part of a word.
  always_ff @(posedge clk)
    if (rst) begin
      sweep_global <= 1'b0;
      sweep_port   <= '0;
      sweep_k      <= '0;
      clearing     <= 1'b1;
      visit_k      <= PORT_COUNTERS'(1);
    end else begin
      sweep_global <= next_global;
      sweep_port   <= next_port;
      sweep_k      <= next_k;
      if (sweep_global && !next_global)
        clearing <= 1'b0;
      visit_k      <= PORT_COUNTERS'(1) << next_k;
    end

  // Copies retired for sending that the packer has not finished. A port reset
  // discards them with the packer's queues, so they are counted as flushed.
  // One adder serves both cases: while the port is up it adds the copy
  // retired and takes off the one finished, and while it is down it gives
  // the copies flushed, and the count restarts from the copy retired in that
  // cycle. flushed_total is the event count of TX_FLUSHED. All three inputs
  // are taken registered, so they keep their order.
  logic [7:0][8:0]         in_packer, packer_sum;
  logic [7:0][DELTA_W-1:0] flushed_total;

  always_comb
    for (int p = 0; p < 8; p++) begin
      logic up_step, down_step;
      up_step       = retired_to_send_q[p] && !port_down_q[p];
      down_step     = tx_frame_q[p] && !up_step;
      packer_sum[p] = in_packer[p] + {{8{down_step}}, up_step ^ tx_frame_q[p]};
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_packer     <= '0;
      flushed_total <= '0;
    end else
      for (int p = 0; p < 8; p++) begin
        in_packer[p] <= port_down_q[p] ? 9'(retired_to_send_q[p]) : packer_sum[p];
        if (port_down_q[p])
          flushed_total[p] <= flushed_total[p] + DELTA_W'(packer_sum[p]);
      end

  // Copies written whole into the TX FIFO and lost there by a port reset.
  // The TX MAC counts the frames it sent whole in a count that no port reset
  // clears. From a few cycles into a port-down period neither count moves
  // until the port reset ends, at least 33 cycles after it began, so their
  // difference, taken after 15 cycles down, is exact. The written count then
  // restarts from the sent one. After a core reset the first difference is
  // dropped, because the counters are cleared anyway.
  logic [7:0][5:0] sent_gray_q, sent_now, tx_written, fifo_flushed;
  logic [7:0][3:0] down_cycles;
  logic [7:0]      written_stale;

  always_ff @(posedge clk)
    for (int p = 0; p < 8; p++) begin
      sent_gray_q[p] <= mac_tx_sent[p];
      sent_now[p]    <= 6'(gray_to_binary(8'(sent_gray_q[p])));
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tx_written    <= '0;
      fifo_flushed  <= '0;
      down_cycles   <= '0;
      written_stale <= '1;
    end else
      for (int p = 0; p < 8; p++) begin
        if (!port_down_q[p])
          down_cycles[p] <= '0;
        else if (down_cycles[p] != 4'd15)
          down_cycles[p] <= down_cycles[p] + 4'd1;

        fifo_flushed[p] <= '0;
        if (port_down_q[p] && down_cycles[p] == 4'd14) begin
          fifo_flushed[p]  <= written_stale[p] ? 6'd0 : tx_written[p] - sent_now[p];
          tx_written[p]    <= sent_now[p];
          written_stale[p] <= 1'b0;
        end else
          tx_written[p] <= tx_written[p] + 6'(tx_frame_q[p]) + 6'(oam_frame_q[p]);
      end

  // Per-counter increments
  logic [7:0][PORT_COUNTERS-1:0][DELTA_W-1:0] port_inc;

  always_comb
    for (int p = 0; p < 8; p++) begin
      port_inc[p] = '0;
      if (rx_frame_q && rx_port_q == PORT_W'(p)) begin
        port_inc[p][0] = DELTA_W'(1);
        port_inc[p][1] = rx_octets_q;
      end
      if (adm_valid_q && adm_port_q == PORT_W'(p)) begin
        port_inc[p][7] = DELTA_W'(adm_no_cell_q);
        port_inc[p][8] = DELTA_W'(adm_abort_q);
        port_inc[p][9] = DELTA_W'(adm_no_copy_q);
      end
      if (tx_frame_q[p]) begin
        port_inc[p][10] = DELTA_W'(1);
        port_inc[p][11] = tx_octets_q[p];
      end
      port_inc[p][12] = DELTA_W'(tx_bad_q[p]);
      port_inc[p][13] = DELTA_W'(drop_down_q[p]);
      port_inc[p][14] = DELTA_W'(drop_ttl_q[p]);
      port_inc[p][15] = DELTA_W'(drop_limit_q[p]);
      port_inc[p][16] = DELTA_W'(drop_quota_q[p]);
      port_inc[p][17] = DELTA_W'(drained_q && drained_port_q == PORT_W'(p));
      port_inc[p][19] = DELTA_W'(fifo_flushed[p]);
      port_inc[p][20] = DELTA_W'(drop_non_ip_q[p]);
      port_inc[p][21] = DELTA_W'(drop_yellow_q[p]);
      port_inc[p][22] = DELTA_W'(trap_ccm_drop_q[p]);
      port_inc[p][23] = DELTA_W'(trap_host_drop_q[p]);
      port_inc[p][24] = DELTA_W'(oam_frame_q[p]);
      port_inc[p][25] = DELTA_W'(ccm_drop_q[p]);
      port_inc[p][26] = DELTA_W'(host_skip_q[p]);
      port_inc[p][27] = DELTA_W'(ccm_rx_q[p]);
      port_inc[p][28] = DELTA_W'(cfm_filtered_q[p]);
    end

  // Event counts. An event count runs free and is never cleared by the
  // sweep. The low bits of a count in RAM equal its event count as last
  // visited, because both start from zero with the clearing sweep after a
  // core reset, so the sweep adds their difference. This saves the clear of
  // every event count at its visit.
  //
  // Octet, flush and global event counts are 12 bits. Each port count is
  // sized for the most events that one sweep can bring (assertion
  // delta_room). Admission takes a frame at most every second cycle, 121 in
  // a sweep, and counts at most one event a frame in each of its counters.
  // A frame is at least 13 TX FIFO words even with two tags popped, so
  // TX_FRAMES, TX_BAD and OAM_TX_FRAMES count at most 19 in a sweep. The
  // local reader hands the receiver at most one CCM of 7 beats every 7
  // cycles, 35 in a sweep. CCM_TX_DROP sees one replaced CCM and one CCM due
  // on a down port a MEP slot of 1,220 cycles and one drop a port reset, and
  // HOST_TX_SKIP one skip a host command. TX_FIFO_FLUSHED takes at most 63
  // once a port reset, and port resets begin at least 34 cycles apart, so a
  // sweep brings at most 8 x 63 = 504. The others keep 8 bits.
  function automatic int delta_width(int k);
    case (k)
      1, 11, 18:                         return DELTA_W;
      19:                                return 9;
      7, 8, 9, 13, 14, 15, 16, 20, 21,
      22, 28:                            return 7;
      10, 12, 24:                        return 5;
      25, 26:                            return 3;
      27:                                return 6;
      default:                           return 8;
    endcase
  endfunction

  // Event counts add through plain gates. An adder would take a carry chain
  // of CCU2C cells for each, at more sites than this incrementer.
  // The carry into bits 7:2 is a prefix AND, formed in three steps.
  function automatic logic [7:0] add_small(logic [7:0] value, logic [1:0] increment);
    logic       carry_1, carry_2;
    logic [5:0] ones;
    carry_1 = value[0] & increment[0];
    carry_2 = value[1] & increment[1] | (value[1] ^ increment[1]) & carry_1;
    ones    = {value[6:2], 1'b1};
    ones    = ones & {ones[4:0], 1'b1};
    ones    = ones & {ones[3:0], 2'b11};
    ones    = ones & {ones[1:0], 4'b1111};
    return {value[7:2] ^ ({6{carry_2}} & ones), value[1] ^ increment[1] ^ carry_1, value[0] ^ increment[0]};
  endfunction

  logic [7:0][PORT_COUNTERS-1:0][DELTA_W-1:0] port_delta;
  logic [GLOBAL_COUNTERS-1:0][DELTA_W-1:0]    global_delta;

  for (genvar p = 0; p < 8; p++) begin : g_port_delta
    for (genvar k = 0; k < PORT_COUNTERS; k++) begin : g_k
      localparam int W = delta_width(k);
      logic [W-1:0] delta;

      if (k >= GRAY_FIRST && k < GRAY_FIRST + GRAY_COUNTERS) begin : g_gray
        assign delta = '0;
      end else if (k == 18) begin : g_flushed
        assign delta = flushed_total[p];
      end else begin : g_event
        if (k == 1 || k == 11 || k == 19) begin : g_wide
          always_ff @(posedge clk or posedge rst)
            if (rst)
              delta <= '0;
            else
              delta <= delta + W'(port_inc[p][k]);
        end else if (k == 23 || k == 25) begin : g_pair
          always_ff @(posedge clk or posedge rst)
            if (rst)
              delta <= '0;
            else
              delta <= W'(add_small(8'(delta), port_inc[p][k][1:0]));
        end else begin : g_single
          // one event a cycle at most, so the event is the clock enable
          always_ff @(posedge clk or posedge rst)
            if (rst)
              delta <= '0;
            else if (port_inc[p][k][0])
              delta <= W'(add_small(8'(delta), 2'b01));

`ifndef SYNTHESIS
          single_event: assert property (@(posedge clk) disable iff (rst) port_inc[p][k] <= DELTA_W'(1))
            else $error("core_regs: two events of port %0d counter %0d in one cycle", p, k);
`endif
        end

`ifndef SYNTHESIS
        // events since the last visit, for the check alone
        if (W < DELTA_W) begin : g_room
          logic        visit;
          logic [15:0] since_visit, start;
          assign visit = !sweep_global && sweep_port == 3'(p) && sweep_k == 5'(k);
          assign start = visit ? 16'd0 : since_visit;

          always_ff @(posedge clk or posedge rst)
            if (rst)
              since_visit <= '0;
            else
              since_visit <= start + 16'(port_inc[p][k]);

          delta_room: assert property (@(posedge clk) disable iff (rst)
            int'(start) + int'(port_inc[p][k]) < 2 ** W)
            else $error("core_regs: delta of port %0d counter %0d overflowed", p, k);
        end
`endif
      end

      assign port_delta[p][k] = DELTA_W'(delta);
    end
  end

  for (genvar g = 0; g < GLOBAL_COUNTERS; g++) begin : g_global_delta
    always_ff @(posedge clk or posedge rst)
      if (rst)
        global_delta[g] <= '0;
      else
        global_delta[g] <= global_delta[g] + global_inc[g];
  end

  // width of each event count, as a table indexed by k
  function automatic logic [31:0][DELTA_W-1:0] width_masks();
    for (int k = 0; k < 32; k++)
      width_masks[k] = k < PORT_COUNTERS ? DELTA_W'((1 << delta_width(k)) - 1) : '1;
  endfunction

  localparam logic [31:0][DELTA_W-1:0] WIDTH_MASK = width_masks();

  // MAC counters are 8-bit Gray counts. The last value taken is kept per
  // counter. During a core reset it follows the input every cycle, so after
  // the reset counting starts from the current value without a burst.
  logic [7:0][GRAY_COUNTERS-1:0][7:0] gray_now, gray_taken;

  always_ff @(posedge clk)
    for (int p = 0; p < 8; p++) begin
      gray_now[p][0] <= mac_fcs_err[p];
      gray_now[p][1] <= mac_len_err[p];
      gray_now[p][2] <= mac_overflow[p];
      gray_now[p][3] <= mac_pause[p];
      gray_now[p][4] <= mac_mac_ctrl[p];
    end

  logic in_reset;

  always_ff @(posedge clk)
    in_reset <= rst;

  always_ff @(posedge clk or posedge stats_rst)
    if (stats_rst)
      gray_taken <= '0;
    else
      for (int p = 0; p < 8; p++)
        for (int c = 0; c < GRAY_COUNTERS; c++)
          if (in_reset || (!sweep_global && sweep_port == 3'(p) && sweep_k == 5'(GRAY_FIRST + c)))
            gray_taken[p][c] <= gray_now[p][c];

  function automatic logic [7:0] gray_to_binary(logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // Stage A: select the visited event count, k for every port and then the
  // port. The port is chosen here rather than in stage B, because there its
  // fanout and the subtraction after it missed 125 MHz.
  logic [7:0][DELTA_W-1:0] visited;
  logic [DELTA_W-1:0]      visited_count;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      visited[p] = '0;
      for (int k = 0; k < PORT_COUNTERS; k++)
        visited[p] |= visit_k[k] ? port_delta[p][k] : '0;
    end
    visited_count = sweep_global ? global_delta[sweep_k[3:0]] : visited[sweep_port];
  end

  logic [DELTA_W-1:0]      a_events, a_mask;
  logic [7:0]              a_gray_now, a_gray_taken;
  logic [31:0]             ram_count, a_count;
  logic                    a_valid, a_is_gray, a_clearing;
  logic [8:0]              a_index;
  logic [2:0]              gray_sel;

  assign gray_sel = 3'(sweep_k - 5'(GRAY_FIRST));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      a_events     <= '0;
      a_gray_now   <= '0;
      a_gray_taken <= '0;
      a_mask       <= '0;
      a_count      <= '0;
      a_valid      <= 1'b0;
      a_is_gray    <= 1'b0;
      a_clearing   <= 1'b0;
      a_index      <= '0;
    end else begin
      a_events     <= visited_count;
      a_gray_now   <= gray_now[sweep_port][gray_sel];
      a_gray_taken <= gray_taken[sweep_port][gray_sel];
      a_mask       <= sweep_global ? '1 : WIDTH_MASK[sweep_k];
      a_count      <= ram_count;
      a_valid      <= 1'b1;
      a_is_gray    <= ~sweep_global && sweep_k >= 5'(GRAY_FIRST) && sweep_k < 5'(GRAY_FIRST + GRAY_COUNTERS);
      a_clearing   <= clearing;
      a_index      <= sweep_index;
    end

  // The RAM word of the visited counter, read in the cycle before
  logic [31:0] count_ram [512];

  always_ff @(posedge clk)
    ram_count <= count_ram[{next_global, next_port, next_k}];

  // Stage B: events since the last visit. While clearing, the old count is
  // taken as zero.
  logic [DELTA_W-1:0] a_new;
  logic [31:0]        b_count, b_add;
  logic               b_valid, b_clearing;
  logic [8:0]         b_index;
  logic [7:0]         b_gray_diff;

  assign a_new       = a_events - (a_clearing ? DELTA_W'(0) : a_count[DELTA_W-1:0]);
  assign b_gray_diff = gray_to_binary(a_gray_now) - gray_to_binary(a_gray_taken);

  // Stage C: add, then write back
  logic [31:0] c_count;
  logic [8:0]  c_index;
  logic        c_write;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      b_count    <= '0;
      b_add      <= '0;
      b_valid    <= 1'b0;
      b_clearing <= 1'b0;
      b_index    <= '0;
      c_count    <= '0;
      c_index    <= '0;
      c_write    <= 1'b0;
    end else begin
      b_count    <= a_count;
      b_valid    <= a_valid;
      b_clearing <= a_clearing;
      b_index    <= a_index;
      b_add      <= a_is_gray ? 32'(b_gray_diff) : 32'(a_new & a_mask);

      c_write <= b_valid;
      c_index <= b_index;
      c_count <= (b_clearing ? 32'd0 : b_count) + b_add;
    end

  always_ff @(posedge clk)
    if (c_write)
      count_ram[c_index] <= c_count;

  // ---------------------------------------------------------------------------
  // Host access
  // ---------------------------------------------------------------------------
  localparam logic [15:0] A_CORE_STATUS     = 16'h0200;
  localparam logic [15:0] A_FREE_COUNT      = 16'h0204;
  localparam logic [15:0] A_CORE_IRQ_STATUS = 16'h0210;
  localparam logic [15:0] A_CORE_IRQ_ENABLE = 16'h0214;
  localparam logic [15:0] A_ERR_INJECT      = 16'h0220;
  localparam logic [15:0] A_TBL_ADDR        = 16'h0300;
  localparam logic [15:0] A_TBL_CMD         = 16'h0304;
  localparam logic [15:0] A_LOCAL_LIMIT     = 16'h0600;
  localparam logic [15:0] A_LOCAL_CCM       = 16'h0604;
  localparam logic [15:0] A_LOCAL_HOST      = 16'h0608;

  // Bus inputs are registered. The bridge waits for bus_done, so the extra
  // cycles of latency are free.
  logic        bus_valid_q, bus_write_q;
  logic [15:0] bus_addr_q;
  logic [31:0] bus_wdata_q;

  always_ff @(posedge clk)
    if (rst) begin
      bus_valid_q <= 1'b0;
      bus_write_q <= 1'b0;
      bus_addr_q  <= '0;
      bus_wdata_q <= '0;
    end else begin
      bus_valid_q <= bus_valid;
      bus_write_q <= bus_write;
      bus_addr_q  <= bus_addr;
      bus_wdata_q <= bus_wdata;
    end

  logic        port_reg, profile_reg, tbl_data_reg, error_count_reg, port_count_reg;
  logic [2:0]  reg_port;
  logic [2:0]  tbl_word;

  // Address and command decodes are registered beside the address, from the
  // bridge's held address and data, so that a write strobe meets only its
  // own flag (assertion decode_current).
  logic        sel_tbl_addr, sel_tbl_cmd, sel_irq_status, sel_irq_enable, sel_err_inject;
  logic        sel_local_limit;
  logic        cmd_read_q, cmd_write_q;

  always_ff @(posedge clk)
    if (rst) begin
      port_reg        <= 1'b0;
      profile_reg     <= 1'b0;
      tbl_data_reg    <= 1'b0;
      tbl_word        <= 3'd4;
      error_count_reg <= 1'b0;
      port_count_reg  <= 1'b0;
      sel_tbl_addr    <= 1'b0;
      sel_tbl_cmd     <= 1'b0;
      sel_irq_status  <= 1'b0;
      sel_irq_enable  <= 1'b0;
      sel_err_inject  <= 1'b0;
      sel_local_limit <= 1'b0;
      cmd_read_q      <= 1'b0;
      cmd_write_q     <= 1'b0;
    end else begin
      port_reg        <= (bus_addr[15:8] == 8'h01) && (bus_addr[4:0] <= 5'h18) && (bus_addr[1:0] == 2'b00);
      profile_reg     <= (bus_addr[15:8] == 8'h05) && (bus_addr[4:0] <= 5'h10) && (bus_addr[1:0] == 2'b00);
      tbl_data_reg    <= (bus_addr >= 16'h0310) && (bus_addr <= 16'h032C) && (bus_addr[1:0] == 2'b00);
      tbl_word        <= 3'(bus_addr[5:2] - 4'h4);
      error_count_reg <= (bus_addr[15:6] == 10'h010) && (bus_addr[5:2] < 4'(GLOBAL_COUNTERS)) && (bus_addr[1:0] == 2'b00);
      port_count_reg  <= (bus_addr[15:10] == 6'b000100) && (bus_addr[6:2] < 5'(PORT_COUNTERS)) && (bus_addr[1:0] == 2'b00);
      sel_tbl_addr    <= bus_addr == A_TBL_ADDR;
      sel_tbl_cmd     <= bus_addr == A_TBL_CMD;
      sel_irq_status  <= bus_addr == A_CORE_IRQ_STATUS;
      sel_irq_enable  <= bus_addr == A_CORE_IRQ_ENABLE;
      sel_err_inject  <= bus_addr == A_ERR_INJECT;
      sel_local_limit <= bus_addr == A_LOCAL_LIMIT;
      cmd_read_q      <= bus_wdata == 32'd1;
      cmd_write_q     <= bus_wdata == 32'd2;
    end

  assign reg_port = bus_addr_q[7:5];

`ifndef SYNTHESIS
  decode_current: assert property (@(posedge clk) disable iff (rst)
    port_reg == ((bus_addr_q[15:8] == 8'h01) && (bus_addr_q[4:0] <= 5'h18) && (bus_addr_q[1:0] == 2'b00))
    && profile_reg == ((bus_addr_q[15:8] == 8'h05) && (bus_addr_q[4:0] <= 5'h10) && (bus_addr_q[1:0] == 2'b00))
    && tbl_data_reg == ((bus_addr_q >= 16'h0310) && (bus_addr_q <= 16'h032C) && (bus_addr_q[1:0] == 2'b00))
    && tbl_word == 3'(bus_addr_q[5:2] - 4'h4)
    && error_count_reg == ((bus_addr_q[15:6] == 10'h010) && (bus_addr_q[5:2] < 4'(GLOBAL_COUNTERS))
                           && (bus_addr_q[1:0] == 2'b00))
    && port_count_reg == ((bus_addr_q[15:10] == 6'b000100) && (bus_addr_q[6:2] < 5'(PORT_COUNTERS))
                          && (bus_addr_q[1:0] == 2'b00))
    && sel_tbl_addr == (bus_addr_q == A_TBL_ADDR) && sel_tbl_cmd == (bus_addr_q == A_TBL_CMD)
    && sel_irq_status == (bus_addr_q == A_CORE_IRQ_STATUS) && sel_irq_enable == (bus_addr_q == A_CORE_IRQ_ENABLE)
    && sel_err_inject == (bus_addr_q == A_ERR_INJECT) && sel_local_limit == (bus_addr_q == A_LOCAL_LIMIT)
    && oam_reg_valid == (bus_valid_q && oam_range(bus_addr_q))
    && cmd_read_q == (bus_wdata_q == 32'd1) && cmd_write_q == (bus_wdata_q == 32'd2))
    else $error("core_regs: a registered address decode differs from the address");
`endif

  logic bus_wr;
  assign bus_wr = bus_valid_q & bus_write_q;

  // OAM registers and windows, forwarded whole. The request is registered
  // beside the other decodes, and its read data is taken in the last stage
  // of the read pipeline, two cycles later, so these addresses answer in
  // four cycles like every other.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic oam_range(logic [15:0] address);
    return address[1:0] == 2'b00
        && (address[15:8] == 8'h06 && address[7:4] != 4'h0
            || address[15:12] == 4'h2 || address[15:8] == 8'h30);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or posedge rst)
    if (rst)
      oam_reg_valid <= 1'b0;
    else
      oam_reg_valid <= bus_valid && oam_range(bus_addr);

  assign oam_reg_write = bus_write_q;
  assign oam_reg_addr  = bus_addr_q;
  assign oam_reg_wdata = bus_wdata_q;

  // Port configuration
  logic [7:0][8:0] cfg_hr_quota_q;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      for (int p = 0; p < 8; p++) begin
        cfg_default_vid[p]   <= 12'd1;
        cfg_default_class[p] <= 2'd0;
        cfg_default_group[p] <= 7'd0;
        cfg_class_map[p]     <= 16'hFA50;
        cfg_flood_mask[p]    <= 8'hFF;
        cfg_cell_limit[p]    <= 12'h0C0;
        cfg_hr_quota_q[p]    <= 9'h040;
      end
    else if (bus_wr && port_reg)
      case (bus_addr_q[4:0])
        5'h00: begin
                 cfg_default_vid[reg_port]   <= bus_wdata_q[11:0];
                 cfg_default_class[reg_port] <= bus_wdata_q[13:12];
                 cfg_default_group[reg_port] <= bus_wdata_q[22:16];
               end
        5'h04: cfg_class_map[reg_port]  <= bus_wdata_q[15:0];
        5'h08: cfg_flood_mask[reg_port] <= bus_wdata_q[7:0];
        5'h0C: cfg_cell_limit[reg_port] <= bus_wdata_q[11:0];
        5'h10: cfg_hr_quota_q[reg_port] <= bus_wdata_q[8:0];
        default: ;
      endcase

  assign cfg_hr_quota = cfg_hr_quota_q;

  // The port configuration is read back from copies in LUT RAM, which cost
  // far less than a read mux over the flops. A copy that has not been written
  // since the last core reset reads as the reset value of its flops.
  logic [20:0]     copy_vid_map [16];            // {0, port}: group, class, VID; {1, port}: class map
  logic [11:0]     copy_limits [16];             // {0, port}: cell limit; {1, port}: headroom quota
  logic [7:0]      copy_flood [8];
  logic [4:0][7:0] copy_written;

  always_ff @(posedge clk)
    if (bus_wr && port_reg)
      case (bus_addr_q[4:0])
        5'h00, 5'h04: copy_vid_map[{bus_addr_q[2], reg_port}] <= bus_addr_q[2] ? 21'(bus_wdata_q[15:0])
                                                                : {bus_wdata_q[22:16], bus_wdata_q[13:0]};
        5'h08:        copy_flood[reg_port] <= bus_wdata_q[7:0];
        5'h0C, 5'h10: copy_limits[{bus_addr_q[4], reg_port}] <= bus_addr_q[4] ? 12'(bus_wdata_q[8:0])
                                                              : bus_wdata_q[11:0];
        default: ;
      endcase

  always_ff @(posedge clk or posedge rst)
    if (rst)
      copy_written <= '0;
    else if (bus_wr && port_reg && bus_addr_q[4:2] <= 3'd4)
      copy_written[bus_addr_q[4:2]][reg_port] <= 1'b1;

`ifndef SYNTHESIS
  // A copy read back for a read must equal its flops.
  logic [31:0] port_flops, port_flops_q;
  logic        port_check;

  always_comb
    case (bus_addr_q[4:0])
      5'h00:   port_flops = {9'd0, cfg_default_group[reg_port], 2'd0, cfg_default_class[reg_port],
                             cfg_default_vid[reg_port]};
      5'h04:   port_flops = {16'd0, cfg_class_map[reg_port]};
      5'h08:   port_flops = {24'd0, cfg_flood_mask[reg_port]};
      5'h0C:   port_flops = {20'd0, cfg_cell_limit[reg_port]};
      default: port_flops = {23'd0, cfg_hr_quota_q[reg_port]};
    endcase

  always_ff @(posedge clk) begin
    port_flops_q <= port_flops;
    port_check   <= !rst && bus_valid_q && !bus_write_q && port_reg && bus_addr_q[4:2] <= 3'd4;
  end

  copy_current: assert property (@(posedge clk) disable iff (rst) port_check |-> r_port_data == port_flops_q)
    else $error("core_regs: the read-back copy of port register 0x%02h differs from its flops", bus_addr_q[4:0]);
`endif

  // Bandwidth profiles of each port
  always_ff @(posedge clk or posedge rst)
    if (rst)
      for (int p = 0; p < 8; p++) begin
        cfg_port_meter[p]   <= '0;
        cfg_yellow_limit[p] <= 12'hFFF;
      end
    else if (bus_wr && profile_reg && bus_addr_q[4:3] == 2'b00) begin
      if (bus_addr_q[2])
        cfg_yellow_limit[reg_port] <= bus_wdata_q[11:0];
      else
        cfg_port_meter[reg_port] <= bus_wdata_q[9:0];
    end

  // Traps and OAM source address of each port, kept through a core reset
  // like the MEP table, so the CCMs sent after it carry the port's address
  always_ff @(posedge clk or posedge stats_rst)
    if (stats_rst)
      for (int p = 0; p < 8; p++) begin
        cfg_trap_slow[p] <= 1'b0;
        cfg_trap_lldp[p] <= 1'b0;
        cfg_oam_mac[p]   <= '0;
      end
    else if (bus_wr && profile_reg)
      case (bus_addr_q[4:2])
        3'd2:    {cfg_trap_lldp[reg_port], cfg_trap_slow[reg_port]} <= bus_wdata_q[1:0];
        3'd3:    cfg_oam_mac[reg_port][31:0]  <= bus_wdata_q;
        3'd4:    cfg_oam_mac[reg_port][47:32] <= bus_wdata_q[15:0];
        default: ;
      endcase

  // The source addresses are read back from a copy in LUT RAM, which costs
  // far less than a read mux over 384 flops. An entry reads 0 until it is
  // written after a board reset, as the flops do.
  logic [31:0] mac_copy [16];
  logic [15:0] mac_copy_valid;
  logic [3:0]  mac_entry;
  logic        mac_write;

  assign mac_entry = {bus_addr_q[4], reg_port};
  assign mac_write = bus_wr && profile_reg && (bus_addr_q[4] || bus_addr_q[3:2] == 2'b11);

  always_ff @(posedge clk)
    if (mac_write)
      mac_copy[mac_entry] <= bus_addr_q[4] ? {16'd0, bus_wdata_q[15:0]} : bus_wdata_q;

  always_ff @(posedge clk or posedge stats_rst)
    if (stats_rst)
      mac_copy_valid <= '0;
    else if (mac_write)
      mac_copy_valid[mac_entry] <= 1'b1;

  // Host queue limit of the local port
  always_ff @(posedge clk or posedge rst)
    if (rst)
      cfg_local_cell_limit <= 12'h040;
    else if (bus_wr && sel_local_limit)
      cfg_local_cell_limit <= bus_wdata_q[11:0];

  // Core interrupts
  logic [8:0] core_irq_status, core_irq_enable, core_irq_clear;

  assign core_irq_clear = (bus_wr && sel_irq_status) ? bus_wdata_q[8:0] : 9'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      core_irq_status <= '0;
      core_irq_enable <= '0;
      core_irq        <= 1'b0;
    end else begin
      core_irq_status <= (core_irq_status & ~core_irq_clear) | core_irq_set;
      if (bus_wr && sel_irq_enable)
        core_irq_enable <= bus_wdata_q[8:0];
      core_irq <= |(core_irq_status & core_irq_enable);
    end

  // Error injection
  logic [2:0] inj_target;
  logic       inj_arm;
  logic       inj_done_any;

  assign inj_payload_arm = inj_arm && inj_target == 3'd1;
  assign inj_hr_arm[0]   = inj_arm && inj_target == 3'd2;
  assign inj_hr_arm[1]   = inj_arm && inj_target == 3'd3;
  assign inj_link_arm    = inj_arm && inj_target == 3'd4;
  assign inj_ft_arm      = inj_arm && inj_target == 3'd5;
  assign inj_done_any    = (inj_payload_arm & inj_payload_done) | (inj_hr_arm[0] & inj_hr_done[0])
                         | (inj_hr_arm[1] & inj_hr_done[1]) | (inj_link_arm & inj_link_done)
                         | (inj_ft_arm & inj_ft_done)
                         | (inj_arm && (inj_target == 3'd0 || inj_target > 3'd5));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      inj_target <= '0;
      inj_double <= 1'b0;
      inj_arm    <= 1'b0;
    end else if (bus_wr && sel_err_inject) begin
      inj_target <= bus_wdata_q[2:0];
      inj_double <= bus_wdata_q[4];
      inj_arm    <= bus_wdata_q[8];
    end else if (inj_done_any)
      inj_arm <= 1'b0;

  // ---------------------------------------------------------------------------
  // Table access
  // ---------------------------------------------------------------------------
  localparam logic [3:0] TABLE_FLOW         = 4'd0;
  localparam logic [3:0] TABLE_RULE         = 4'd1;
  localparam logic [3:0] TABLE_FLOW_METER   = 4'd2;
  localparam logic [3:0] TABLE_METER        = 4'd3;
  localparam logic [3:0] TABLE_COUNTS       = 4'd4;
  localparam logic [3:0] TABLE_COUNTS_CLEAR = 4'd5;
  localparam logic [3:0] TABLE_MEP          = 4'd6;
  localparam logic [3:0] TABLE_MAID         = 4'd7;
  localparam logic [3:0] TABLE_REMOTE_MEP   = 4'd8;

  logic [3:0]        tbl_table;
  logic [9:0]        tbl_index;
  logic [7:0][31:0]  tbl_data;
  logic              tbl_error;
  logic [2:0]        tbl_wait;           // read in flight, one bit a cycle
  logic              tbl_side;
  logic              tbl_is_rule;
  logic              tbl_with_meter;
  logic              tbl_busy;
  logic              cmd_write_reg, cmd_read, cmd_write, cmd_good;
  logic              table_flow, table_meter, meter_index_ok;
  logic              meter_busy, meter_settle, meter_cfg_good;
  logic              table_oam, oam_index_ok, oam_busy, oam_settle;
  meter_op_t         meter_op;
  flow_entry_t       flow_wdata;
  rule_t             rule_wdata_q;
  meter_cfg_t        meter_wdata;

  assign cmd_write_reg  = bus_wr && sel_tbl_cmd;
  assign cmd_read       = cmd_read_q;
  assign cmd_write      = cmd_write_q;

  // The table kind and index checks are registered from TBL_ADDR, off the
  // command path. A command comes in its own bridged access, at least four
  // cycles after TBL_ADDR was written (assertion table_check_current).
  function automatic logic [4:0] table_checks();
    logic is_flow, is_meter, meter_ok, is_oam, oam_ok;
    is_flow  = tbl_table == TABLE_FLOW || tbl_table == TABLE_FLOW_METER;
    is_meter = tbl_table == TABLE_METER || tbl_table == TABLE_COUNTS || tbl_table == TABLE_COUNTS_CLEAR;
    meter_ok = tbl_index[9:8] == 2'd0;
    is_oam   = oam_present && (tbl_table == TABLE_MEP || tbl_table == TABLE_MAID
                               || tbl_table == TABLE_REMOTE_MEP);
    oam_ok   = tbl_table == TABLE_MEP ? tbl_index[9:6] == 4'd0
             : tbl_table == TABLE_MAID ? tbl_index[9:7] == 3'd0 : tbl_index[9:8] == 2'd0;
    return {is_flow, is_meter, meter_ok, is_oam, oam_ok};
  endfunction

  always_ff @(posedge clk)
    {table_flow, table_meter, meter_index_ok, table_oam, oam_index_ok} <= table_checks();

`ifndef SYNTHESIS
  table_check_current: assert property (@(posedge clk) disable iff (rst)
    !cmd_write_reg || {table_flow, table_meter, meter_index_ok, table_oam, oam_index_ok}
                      == table_checks())
    else $error("core_regs: a table command met a stale table check");
`endif

  assign tbl_busy       = tbl_wait != '0 || meter_busy || meter_settle || oam_busy || oam_settle;
  assign cmd_good       = (cmd_read || cmd_write) && (table_flow || tbl_table == TABLE_RULE)
                       || cmd_read && table_meter && meter_index_ok
                       || cmd_write && tbl_table == TABLE_METER && meter_index_ok && meter_cfg_good
                       || (cmd_read || cmd_write) && table_oam && oam_index_ok;

  always_comb
    case (tbl_table)
      TABLE_METER:  meter_op = cmd_write ? MOP_CFG_WRITE : MOP_CFG_READ;
      TABLE_COUNTS: meter_op = MOP_CNT_READ;
      default:      meter_op = MOP_CNT_CLEAR;
    endcase

  assign flow_wdata.valid          = tbl_data[1][31];
  assign flow_wdata.vid            = tbl_data[1][27:16];
  assign flow_wdata.dmac           = {tbl_data[1][15:0], tbl_data[0]};
  assign flow_wdata.mask           = tbl_data[2][7:0];
  assign flow_wdata.group          = tbl_data[2][14:8];
  assign flow_wdata.stack.ttl      = tbl_data[5][31:24];
  assign flow_wdata.stack.label[0] = tbl_data[5][22:0];
  assign flow_wdata.stack.label[1] = tbl_data[6][22:0];
  assign flow_wdata.stack.label[2] = tbl_data[7][22:0];
  assign rule_wdata_q              = {tbl_data[4][15:0], tbl_data[3], tbl_data[2], tbl_data[1], tbl_data[0]};
  assign meter_wdata.cir_inc       = tbl_data[0][RATE_W-1:0];
  assign meter_wdata.eir_inc       = tbl_data[1][RATE_W-1:0];
  assign meter_wdata.cbs           = tbl_data[2][BURST_W-1:0];
  assign meter_wdata.ebs           = tbl_data[3][BURST_W-1:0];
  assign meter_wdata.cf            = tbl_data[4][0];
  assign meter_wdata.cm            = tbl_data[4][1];

  // The minimum-size check is registered from the data words, off the
  // command path. A data word comes in its own bridged access, and a meter
  // answer, which can land in any cycle, keeps BUSY one cycle longer, so the
  // check is current when a meter write is taken (assertion cfg_check_current).
  always_ff @(posedge clk or posedge rst)
    if (rst)
      meter_cfg_good <= 1'b1;
    else
      meter_cfg_good <= meter_cfg_ok(meter_wdata);

`ifndef SYNTHESIS
  cfg_check_current: assert property (@(posedge clk) disable iff (rst)
    !(cmd_write_reg && !tbl_busy && tbl_table == TABLE_METER)
    || meter_cfg_good == meter_cfg_ok(meter_wdata))
    else $error("core_regs: a table command met a stale meter configuration check");
`endif

  // Read answers. Flow and rule data come two cycles after the read strobe.
  // Only one answer can be due at a time (assertion answer_single), so the
  // five are merged by AND-OR rather than a priority chain, to save LUTs
  // over the 256 bits. No OAM table uses DATA6 or DATA7, which an OAM read
  // clears without taking them from the answer.
  logic [7:0][31:0] flow_answer, rule_answer, cfg_answer, counts_answer, tbl_answer;
  logic             meter_answered, flow_load, rule_load, cfg_load, counts_load, answer_load;
  logic             oam_answered, oam_load;

  assign flow_answer    = {{9'd0, ft_host_rdata.stack.label[2]},
                           {9'd0, ft_host_rdata.stack.label[1]},
                           {ft_host_rdata.stack.ttl, 1'b0, ft_host_rdata.stack.label[0]},
                           32'd0,
                           tbl_with_meter ? {22'd0, ft_host_rmeter} : 32'd0,
                           {17'd0, ft_host_rdata.group, ft_host_rdata.mask},
                           {ft_host_rdata.valid, 3'd0, ft_host_rdata.vid, ft_host_rdata.dmac[47:32]},
                           ft_host_rdata.dmac[31:0]};
  assign rule_answer    = {112'd0, rule_rdata[tbl_side]};
  assign cfg_answer     = {32'd0, meter_host_rsp_e, meter_host_rsp_c,
                           {30'd0, meter_host_rsp_cfg.cm, meter_host_rsp_cfg.cf},
                           {(32 - BURST_W)'(0), meter_host_rsp_cfg.ebs},
                           {(32 - BURST_W)'(0), meter_host_rsp_cfg.cbs},
                           {(32 - RATE_W)'(0), meter_host_rsp_cfg.eir_inc},
                           {(32 - RATE_W)'(0), meter_host_rsp_cfg.cir_inc}};
  assign counts_answer  = {16'd0, meter_host_rsp_counts};
  assign meter_answered = meter_busy && !meter_host_valid && meter_host_rsp_valid;
  assign flow_load      = tbl_wait[2] && !tbl_is_rule;
  assign rule_load      = tbl_wait[2] && tbl_is_rule;
  assign cfg_load       = meter_answered && meter_host_op == MOP_CFG_READ;
  assign counts_load    = meter_answered && (meter_host_op == MOP_CNT_READ || meter_host_op == MOP_CNT_CLEAR);
  assign oam_answered   = oam_busy && oam_tbl_rsp_valid && (!oam_tbl_valid || oam_tbl_ready);
  assign oam_load       = oam_answered && !oam_tbl_write;
  assign answer_load    = flow_load || rule_load || cfg_load || counts_load || oam_load;
  assign tbl_answer     = ({256{flow_load}} & flow_answer) | ({256{rule_load}} & rule_answer)
                        | ({256{cfg_load}} & cfg_answer) | ({256{counts_load}} & counts_answer)
                        | ({256{oam_load}} & {64'd0, oam_tbl_rsp_data[191:0]});

`ifndef SYNTHESIS
  answer_single: assert property (@(posedge clk) disable iff (rst)
    $onehot0({flow_load, rule_load, cfg_load, counts_load, oam_load}))
    else $error("core_regs: two table answers in one cycle");
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tbl_table        <= '0;
      tbl_index        <= '0;
      tbl_data         <= '0;
      tbl_error        <= 1'b0;
      tbl_wait         <= '0;
      tbl_side         <= 1'b0;
      tbl_is_rule      <= 1'b0;
      tbl_with_meter   <= 1'b0;
      ft_host_we       <= 1'b0;
      ft_host_re       <= 1'b0;
      ft_host_index    <= '0;
      ft_host_wdata    <= '0;
      ft_host_wmeter   <= '0;
      rule_we          <= '0;
      rule_re          <= '0;
      rule_index       <= '0;
      rule_wdata       <= '0;
      adm_rule_we      <= 1'b0;
      adm_rule_index   <= '0;
      adm_rule_ttl_dec <= 1'b0;
      adm_rule_refuse  <= 1'b0;
      meter_busy       <= 1'b0;
      meter_settle     <= 1'b0;
      meter_host_valid <= 1'b0;
      meter_host_op    <= MOP_CFG_READ;
      meter_host_index <= '0;
      meter_host_cfg   <= '0;
      oam_busy         <= 1'b0;
      oam_settle       <= 1'b0;
      oam_tbl_valid    <= 1'b0;
      oam_tbl_write    <= 1'b0;
      oam_tbl_code     <= '0;
      oam_tbl_index    <= '0;
      oam_tbl_wdata    <= '0;
    end else begin
      ft_host_we  <= 1'b0;
      ft_host_re  <= 1'b0;
      rule_we     <= '0;
      rule_re     <= '0;
      adm_rule_we <= 1'b0;
      tbl_wait    <= {tbl_wait[1:0], 1'b0};

      if (bus_wr && sel_tbl_addr) begin
        tbl_table <= bus_wdata_q[31:28];
        tbl_index <= bus_wdata_q[9:0];
      end
      if (bus_wr && tbl_data_reg)
        tbl_data[tbl_word] <= bus_wdata_q;

      // Rule index group * 8 + port goes to side port / 4, entry group * 4 + port % 4
      if (cmd_write_reg && !tbl_busy) begin
        tbl_error      <= ~cmd_good;
        ft_host_index  <= tbl_index;
        ft_host_wdata  <= flow_wdata;
        ft_host_wmeter <= (tbl_table == TABLE_FLOW_METER) ? meter_field_t'(tbl_data[3][9:0]) : '0;
        rule_index     <= {tbl_index[9:3], tbl_index[1:0]};
        rule_wdata     <= rule_wdata_q;
        adm_rule_index <= tbl_index;
        adm_rule_ttl_dec <= rule_wdata_q.ttl_dec;
        adm_rule_refuse  <= rule_wdata_q.label_count != 2'd0 && rule_wdata_q.label_refuse;
        tbl_side       <= tbl_index[2];
        tbl_is_rule    <= (tbl_table == TABLE_RULE);
        tbl_with_meter <= (tbl_table == TABLE_FLOW_METER);
        if (cmd_good) begin
          if (table_meter) begin
            meter_busy       <= 1'b1;
            meter_host_valid <= 1'b1;
            meter_host_op    <= meter_op;
            meter_host_index <= tbl_index[7:0];
            meter_host_cfg   <= meter_wdata;
          end else if (table_oam) begin
            oam_busy      <= 1'b1;
            oam_tbl_valid <= 1'b1;
            oam_tbl_write <= cmd_write;
            oam_tbl_code  <= tbl_table;
            oam_tbl_index <= tbl_index[7:0];
            oam_tbl_wdata <= tbl_data;
          end else begin
            if (table_flow) begin
              ft_host_we <= cmd_write;
              ft_host_re <= cmd_read;
            end else begin
              rule_we[tbl_index[2]] <= cmd_write;
              rule_re[tbl_index[2]] <= cmd_read;
              adm_rule_we           <= cmd_write;
            end
            if (cmd_read)
              tbl_wait <= 3'b001;
          end
        end
      end else if (cmd_write_reg)
        tbl_error <= 1'b1;

      if (answer_load)
        tbl_data <= tbl_answer;

      // Meter operation and its answer
      if (meter_host_valid && meter_host_ready)
        meter_host_valid <= 1'b0;
      meter_settle <= 1'b0;
      if (meter_answered) begin
        meter_busy   <= 1'b0;
        meter_settle <= 1'b1;
      end

      // OAM table operation and its answer, also for a write
      if (oam_tbl_valid && oam_tbl_ready)
        oam_tbl_valid <= 1'b0;
      oam_settle <= 1'b0;
      if (oam_answered) begin
        oam_busy   <= 1'b0;
        oam_settle <= 1'b1;
      end
    end

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------
  // Stage 1: RAM read, register groups selected
  logic [31:0] host_count;
  logic [8:0]  host_index;
  logic        r_valid, r_write, r_port_reg, r_profile_reg, r_tbl_data, r_counter, r_oam;
  logic [31:0] r_port_data, r_profile_data, r_tbl_word, r_core_data;

  // The read-back copies are read from the bridge's held address beside the
  // decodes, so that stage 1 meets only registered words. A write lands at
  // least four cycles before the next request, so the word read is current.
  logic [20:0] vid_map_copy;
  logic [11:0] limit_copy;
  logic [7:0]  flood_copy;
  logic [4:0]  port_written;
  logic [31:0] mac_read;
  logic        mac_written;

  always_ff @(posedge clk) begin
    vid_map_copy <= copy_vid_map[{bus_addr[2], bus_addr[7:5]}];
    limit_copy   <= copy_limits[{bus_addr[4], bus_addr[7:5]}];
    flood_copy   <= copy_flood[bus_addr[7:5]];
    mac_read     <= mac_copy[{bus_addr[4], bus_addr[7:5]}];
    mac_written  <= mac_copy_valid[{bus_addr[4], bus_addr[7:5]}];
    for (int r = 0; r < 5; r++)
      port_written[r] <= copy_written[r][bus_addr[7:5]];
  end

  assign host_index = error_count_reg ? {1'b1, 3'd0, 1'b0, bus_addr_q[5:2]}
                                      : {1'b0, bus_addr_q[9:7], bus_addr_q[6:2]};

  always_ff @(posedge clk)
    host_count <= count_ram[host_index];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      r_valid        <= 1'b0;
      r_oam          <= 1'b0;
      r_write        <= 1'b0;
      r_port_reg     <= 1'b0;
      r_profile_reg  <= 1'b0;
      r_tbl_data     <= 1'b0;
      r_counter      <= 1'b0;
      r_port_data    <= '0;
      r_profile_data <= '0;
      r_tbl_word     <= '0;
      r_core_data    <= '0;
    end else begin
      r_valid       <= bus_valid_q;
      r_oam         <= oam_reg_valid;
      r_write       <= bus_write_q;
      r_port_reg    <= port_reg;
      r_profile_reg <= profile_reg;
      r_tbl_data    <= tbl_data_reg;
      r_counter     <= error_count_reg | port_count_reg;
      r_tbl_word    <= tbl_data[tbl_word];

      case (bus_addr_q[4:0])
        5'h00: r_port_data <= !port_written[0] ? 32'h0000_0001
                            : {9'd0, vid_map_copy[20:14], 2'd0, vid_map_copy[13:0]};
        5'h04: r_port_data <= !port_written[1] ? 32'h0000_FA50 : {16'd0, vid_map_copy[15:0]};
        5'h08: r_port_data <= !port_written[2] ? 32'h0000_00FF : {24'd0, flood_copy};
        5'h0C: r_port_data <= !port_written[3] ? 32'h0000_00C0 : {20'd0, limit_copy};
        5'h10: r_port_data <= !port_written[4] ? 32'h0000_0040 : {23'd0, limit_copy[8:0]};
        5'h14: r_port_data <= {7'd0, hr_held_q[reg_port], 7'd0, hr_quota_eff_q[reg_port]};
        5'h18: r_port_data <= {14'd0, ~rx_alive_q[reg_port], port_down_q[reg_port], 4'd0,
                               cells_held_q[reg_port]};
        default: r_port_data <= '0;
      endcase

      case (bus_addr_q[4:2])
        3'd0:    r_profile_data <= {22'd0, cfg_port_meter[reg_port]};
        3'd1:    r_profile_data <= {20'd0, cfg_yellow_limit[reg_port]};
        3'd2:    r_profile_data <= {30'd0, cfg_trap_lldp[reg_port], cfg_trap_slow[reg_port]};
        default: r_profile_data <= mac_written ? mac_read : 32'd0;
      endcase

      case (bus_addr_q)
        A_CORE_STATUS:     r_core_data <= {29'd0, list_retired_last, init_done_q};
        A_FREE_COUNT:      r_core_data <= {4'd0, free_count_q[1], 4'd0, free_count_q[0]};
        A_CORE_IRQ_STATUS: r_core_data <= {23'd0, core_irq_status};
        A_CORE_IRQ_ENABLE: r_core_data <= {23'd0, core_irq_enable};
        A_ERR_INJECT:      r_core_data <= {23'd0, inj_arm, 3'd0, inj_double, 1'b0, inj_target};
        A_TBL_ADDR:        r_core_data <= {tbl_table, 18'd0, tbl_index};
        A_TBL_CMD:         r_core_data <= {tbl_busy, tbl_error, 30'd0};
        A_LOCAL_LIMIT:     r_core_data <= {20'd0, cfg_local_cell_limit};
        A_LOCAL_CCM:       r_core_data <= {10'd0, ccm_cells_q, 10'd0, ccm_frames_q};
        A_LOCAL_HOST:      r_core_data <= {4'd0, host_cells_q, 9'd0, host_frames_q};
        default:           r_core_data <= '0;
      endcase
    end

  // Stage 2: one source kept
  logic        r2_valid, r2_write, r2_counter, r2_oam;
  logic [31:0] r2_count, r2_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      r2_valid   <= 1'b0;
      r2_write   <= 1'b0;
      r2_counter <= 1'b0;
      r2_oam     <= 1'b0;
      r2_count   <= '0;
      r2_data    <= '0;
    end else begin
      r2_valid   <= r_valid;
      r2_write   <= r_write;
      r2_counter <= r_counter;
      r2_oam     <= r_oam;
      r2_count   <= host_count;
      r2_data    <= r_tbl_data ? r_tbl_word : r_port_reg ? r_port_data
                  : r_profile_reg ? r_profile_data : r_core_data;
    end

  // Stage 3: response
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bus_done  <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_done  <= r2_valid;
      bus_rdata <= r2_write ? 32'd0 : r2_counter ? r2_count : r2_oam ? oam_reg_rdata : r2_data;
    end

  assign regs_ready = init_done & meter_init_done & oam_init_done & ~clearing;

endmodule
