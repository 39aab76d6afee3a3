// =============================================================================
// tb_spi_burst.sv : burst SPI commands through the register bus
// =============================================================================

`timescale 1ps/1ps

module tb_spi_burst;
  import switch_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic clk_ref = 1'b0;
  logic rst_n   = 1'b0;
  always #20000 clk_ref = ~clk_ref;

  localparam logic [7:0] PHY_LINK = 8'hA5;

  logic       tx_clk, core_clk, reg_clk;
  logic       reg_rst, core_rst, stats_rst;
  logic       core_reset_req, bridge_idle, core_hold;
  logic [7:0] phy_reset, phy_rst_n, port_enable, port_down, port_rst;
  logic [7:0] phy_link = PHY_LINK;
  logic [7:0] rx_alive = 8'hFF;

  clock_reset clocks (
    .clk_ref(clk_ref), .rst_n(rst_n), .tx_clk(tx_clk), .core_clk(core_clk), .reg_clk(reg_clk),
    .reg_rst(reg_rst), .core_rst(core_rst), .stats_rst(stats_rst),
    .core_reset_req(core_reset_req), .bridge_idle(bridge_idle), .core_hold(core_hold),
    .core_write_busy(1'b0), .core_reset_pending(),
    .phy_reset(phy_reset), .phy_rst_n(phy_rst_n), .port_enable(port_enable), .phy_link(phy_link),
    .rx_alive(rx_alive), .port_down(port_down), .port_rst(port_rst));

  // ---------------------------------------------------------------------------
  // SPI slave under test
  // ---------------------------------------------------------------------------
  logic        spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0, spi_miso;
  logic        req_valid, req_write, rsp_valid, rsp_late;
  logic [15:0] req_addr;
  logic [31:0] req_wdata, rsp_rdata;

`ifdef MUTANTS
  // Every planted copy runs beside the original on the same pins, and the
  // one named by +unit drives the register bus.
  localparam int UNITS = 7;
  string unit_names [UNITS] = '{"spi_slave", "read_ahead_late", "no_increment", "cut_word_written",
                                "single_read_ahead", "word_slip", "miso_late"};
  int                     unit_select = 0;
  logic [UNITS-1:0]       unit_miso, unit_req_valid, unit_req_write, unit_rsp_late;
  logic [UNITS-1:0][15:0] unit_req_addr;
  logic [UNITS-1:0][31:0] unit_req_wdata;

`define SPI_UNIT(K, NAME) \
  NAME unit_``NAME ( \
    .clk(reg_clk), .rst(reg_rst), .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), \
    .spi_miso(unit_miso[K]), .req_valid(unit_req_valid[K]), .req_write(unit_req_write[K]), \
    .req_addr(unit_req_addr[K]), .req_wdata(unit_req_wdata[K]), .rsp_valid(rsp_valid), \
    .rsp_rdata(rsp_rdata), .rsp_late(unit_rsp_late[K]));

  `SPI_UNIT(0, spi_slave)
  `SPI_UNIT(1, spi_slave_read_ahead_late)
  `SPI_UNIT(2, spi_slave_no_increment)
  `SPI_UNIT(3, spi_slave_cut_word_written)
  `SPI_UNIT(4, spi_slave_single_read_ahead)
  `SPI_UNIT(5, spi_slave_word_slip)
  `SPI_UNIT(6, spi_slave_miso_late)

  assign spi_miso  = unit_miso[unit_select];
  assign req_valid = unit_req_valid[unit_select];
  assign req_write = unit_req_write[unit_select];
  assign req_addr  = unit_req_addr[unit_select];
  assign req_wdata = unit_req_wdata[unit_select];
  assign rsp_late  = unit_rsp_late[unit_select];
`else
  spi_slave spi (
    .clk(reg_clk), .rst(reg_rst), .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
    .spi_miso(spi_miso), .req_valid(req_valid), .req_write(req_write), .req_addr(req_addr),
    .req_wdata(req_wdata), .rsp_valid(rsp_valid), .rsp_rdata(rsp_rdata), .rsp_late(rsp_late));
`endif

  // The release 3.0 slave on the same pins, compared cycle by cycle during
  // single transfers and unknown commands
  logic        reference_miso, reference_req_valid, reference_req_write, reference_rsp_late;
  logic [15:0] reference_req_addr;
  logic [31:0] reference_req_wdata;

  spi_slave_release3 reference (
    .clk(reg_clk), .rst(reg_rst), .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
    .spi_miso(reference_miso), .req_valid(reference_req_valid), .req_write(reference_req_write),
    .req_addr(reference_req_addr), .req_wdata(reference_req_wdata), .rsp_valid(rsp_valid),
    .rsp_rdata(rsp_rdata), .rsp_late(reference_rsp_late));

  // ---------------------------------------------------------------------------
  // Register bus, MDIO master left out
  // ---------------------------------------------------------------------------
  localparam logic [15:0] MDIO_RDATA = 16'h5A3C;

  logic        bus_valid, bus_write, bus_done, regs_ready, core_irq, irq;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic [7:0]  port_up, rx_toggle;
  logic        mdio_start, mdio_read, mdio_bus, poll_enable;
  logic [4:0]  mdio_phy, mdio_reg, poll_base_left, poll_base_right;
  logic [15:0] mdio_wdata;

  reg_bus registers (
    .clk(reg_clk), .rst(reg_rst), .req_valid(req_valid), .req_write(req_write), .req_addr(req_addr),
    .req_wdata(req_wdata), .rsp_valid(rsp_valid), .rsp_rdata(rsp_rdata), .rsp_late(rsp_late),
    .core_clk(core_clk), .core_rst(core_rst), .core_bus_valid(bus_valid), .core_bus_write(bus_write),
    .core_bus_addr(bus_addr), .core_bus_wdata(bus_wdata), .core_bus_done(bus_done),
    .core_bus_rdata(bus_rdata), .core_reset_req(core_reset_req), .core_hold(core_hold),
    .bridge_idle(bridge_idle), .core_init_done(regs_ready), .core_irq(core_irq), .rx_alive(rx_alive),
    .port_down(port_down), .port_enable(port_enable), .phy_reset(phy_reset), .phy_link(phy_link),
    .port_up(port_up), .mdio_start(mdio_start), .mdio_read(mdio_read), .mdio_bus(mdio_bus),
    .mdio_phy(mdio_phy), .mdio_reg(mdio_reg), .mdio_wdata(mdio_wdata), .mdio_busy(1'b0),
    .mdio_done(1'b0), .mdio_rdata(MDIO_RDATA), .poll_enable(poll_enable),
    .poll_base_left(poll_base_left), .poll_base_right(poll_base_right), .irq(irq));

  // ---------------------------------------------------------------------------
  // Core registers with stand-in inputs
  // ---------------------------------------------------------------------------
  logic             init_done = 1'b0;
  logic             ft_host_we, ft_host_re;
  logic [9:0]       ft_host_index;
  flow_entry_t      ft_host_wdata;
  logic [1:0]       rule_we, rule_re;
  logic [8:0]       rule_index;
  rule_t            rule_wdata;
  logic             adm_rule_we, adm_rule_ttl_dec;
  logic [9:0]       adm_rule_index;
  logic [11:0]      free_count [2];
  logic             inj_double, inj_payload_arm, inj_link_arm, inj_ft_arm;
  logic [1:0]       inj_hr_arm;
  logic [7:0][11:0] cfg_default_vid, cfg_cell_limit, cells_held;
  logic [7:0][1:0]  cfg_default_class;
  logic [7:0][15:0] cfg_class_map;
  logic [7:0][7:0]  cfg_flood_mask;
  logic [7:0][6:0]  cfg_default_group;
  logic [7:0][8:0]  cfg_hr_quota, hr_quota_eff, hr_held;
  retire_t          retire;

  localparam logic [11:0] FREE_0 = 12'd1000;
  localparam logic [11:0] FREE_1 = 12'd1047;

  function automatic logic [8:0] quota_effective(int p);
    return 9'(9'h030 + p);
  endfunction

  function automatic logic [8:0] quota_held(int p);
    return 9'(p + 1);
  endfunction

  function automatic logic [11:0] port_cells(int p);
    return 12'(12'h100 + 16 * p + 3);
  endfunction

  assign free_count[0] = FREE_0;
  assign free_count[1] = FREE_1;
  assign retire        = '0;

  for (genvar p = 0; p < 8; p++) begin : g_port_state
    assign hr_quota_eff[p] = quota_effective(p);
    assign hr_held[p]      = quota_held(p);
    assign cells_held[p]   = port_cells(p);
  end

  logic        oam_reg_valid, oam_reg_write;
  logic [15:0] oam_reg_addr;
  logic [31:0] oam_reg_wdata;
  logic [31:0] oam_reg_rdata = '0;

  core_regs core_registers (
    .clk(core_clk), .rst(core_rst), .stats_rst(stats_rst),
    .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_done(bus_done), .bus_rdata(bus_rdata), .regs_ready(regs_ready),
    .cfg_default_vid(cfg_default_vid), .cfg_default_class(cfg_default_class),
    .cfg_class_map(cfg_class_map), .cfg_flood_mask(cfg_flood_mask),
    .cfg_default_group(cfg_default_group), .ft_host_we(ft_host_we), .ft_host_re(ft_host_re),
    .ft_host_index(ft_host_index), .ft_host_wdata(ft_host_wdata), .ft_host_rdata('0),
    .cfg_cell_limit(cfg_cell_limit), .cfg_hr_quota(cfg_hr_quota), .hr_quota_eff(hr_quota_eff),
    .hr_held(hr_held), .cells_held(cells_held), .adm_rule_we(adm_rule_we),
    .adm_rule_index(adm_rule_index), .adm_rule_ttl_dec(adm_rule_ttl_dec),
    .rule_we(rule_we), .rule_re(rule_re), .rule_index(rule_index), .rule_wdata(rule_wdata),
    .rule_rdata('0), .port_down(port_down), .rx_alive(rx_alive), .init_done(init_done),
    .free_count(free_count), .list_retired(2'b00),
    .inj_double(inj_double), .inj_payload_arm(inj_payload_arm), .inj_hr_arm(inj_hr_arm),
    .inj_link_arm(inj_link_arm), .inj_ft_arm(inj_ft_arm), .inj_payload_done(1'b0),
    .inj_hr_done(2'b00), .inj_link_done(1'b0), .inj_ft_done(1'b0),
    .ev_payload_sbe(1'b0), .ev_payload_dbe(1'b0), .ev_hr_sbe(2'b00), .ev_hr_dbe(2'b00),
    .ev_link_sbe(1'b0), .ev_link_dbe(1'b0), .ev_ft_sbe(1'b0), .ev_ft_dbe(1'b0),
    .ev_cells_lost(1'b0), .ev_cells_lost_n('0),
    .ev_rx_frame(1'b0), .ev_rx_port('0), .ev_rx_length('0),
    .adm_ev_valid(1'b0), .adm_ev_in_port('0), .adm_ev_no_cell(1'b0), .adm_ev_abort(1'b0),
    .adm_ev_no_copy(1'b0), .adm_ev_drop_down('0), .adm_ev_drop_ttl('0), .adm_ev_drop_limit('0),
    .adm_ev_drop_quota('0), .adm_ev_drop_non_ip('0), .ev_tx_frame('0), .ev_tx_length('0),
    .ev_tx_bad('0), .retire_valid(1'b0), .retire(retire),
    .mac_fcs_err('0), .mac_len_err('0), .mac_overflow('0), .mac_pause('0), .mac_mac_ctrl('0),
    .mac_tx_sent('0),
    .oam_reg_valid(oam_reg_valid), .oam_reg_write(oam_reg_write), .oam_reg_addr(oam_reg_addr),
    .oam_reg_wdata(oam_reg_wdata), .oam_reg_rdata(oam_reg_rdata),
    .core_irq(core_irq), .rx_toggle(rx_toggle));

  // Cell manager stand-in: lists built 3,000 cycles after a core reset
  int init_count;
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      init_count <= 0;
      init_done  <= 1'b0;
    end else if (init_count < 3000)
      init_count <= init_count + 1;
    else
      init_done <= 1'b1;

  // ---------------------------------------------------------------------------
  // OAM register port stand-in
  // ---------------------------------------------------------------------------
  // 0x0610..0x06FC registers (RW), 0x2000..0x25FC receive window (RO),
  // 0x2800..0x2DFC transmit window (RW), 0x3000..0x30FC MEP status (RO).
  // Everything else that reaches it reads 0 and ignores writes.
  localparam int OAM_REGS  = 60;
  localparam int TX_WORDS  = 384;

  function automatic logic [31:0] pattern(logic [15:0] address);
    return {address, address ^ 16'hC35A};
  endfunction

  function automatic bit in_oam_regs(logic [15:0] address);
    return address >= 16'h0610 && address <= 16'h06FC;
  endfunction

  function automatic bit in_rx_window(logic [15:0] address);
    return address >= 16'h2000 && address <= 16'h25FC;
  endfunction

  function automatic bit in_tx_window(logic [15:0] address);
    return address >= 16'h2800 && address <= 16'h2DFC;
  endfunction

  function automatic bit in_mep_status(logic [15:0] address);
    return address >= 16'h3000 && address <= 16'h30FC;
  endfunction

  // Addresses that core_regs hands to the OAM unit
  function automatic bit forwarded(logic [15:0] address);
    return address[1:0] == 2'b00
        && (in_oam_regs(address) || address[15:12] == 4'h2 || address[15:8] == 8'h30);
  endfunction

  logic [31:0] standin_regs [OAM_REGS];
  logic [31:0] standin_tx [TX_WORDS];
  logic [31:0] standin_stage = '0;

  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [63:0] at;
  } oam_access_t;

  oam_access_t oam_seen [$];

  function automatic logic [31:0] standin_read(logic [15:0] address);
    if (in_oam_regs(address))  return standin_regs[(address - 16'h0610) >> 2];
    if (in_rx_window(address)) return pattern(address);
    if (in_tx_window(address)) return standin_tx[(address - 16'h2800) >> 2];
    if (in_mep_status(address)) return pattern(address);
    return 32'h0;
  endfunction

  // Read data two cycles after reg_valid, as the oam unit gives it
  always @(posedge core_clk) begin
    if (oam_reg_valid) begin
      oam_seen.push_back('{oam_reg_write, oam_reg_addr, oam_reg_write ? oam_reg_wdata : 32'h0, 64'($time)});
      if (oam_reg_write) begin
        if (in_oam_regs(oam_reg_addr)) standin_regs[(oam_reg_addr - 16'h0610) >> 2] = oam_reg_wdata;
        if (in_tx_window(oam_reg_addr)) standin_tx[(oam_reg_addr - 16'h2800) >> 2] = oam_reg_wdata;
      end else
        standin_stage <= standin_read(oam_reg_addr);
    end
    oam_reg_rdata <= standin_stage;
  end

  // ---------------------------------------------------------------------------
  // Random numbers, independent of the simulator
  // ---------------------------------------------------------------------------
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // ---------------------------------------------------------------------------
  // Expected register map
  // ---------------------------------------------------------------------------
  localparam logic [31:0] LINK_STATUS = {8'd0, PHY_LINK, 8'hFF, PHY_LINK};

  logic [31:0] m_scratch, m_irq_enable, m_port_enable, m_phy_reset, m_mdio_cmd, m_mdio_poll;
  logic [31:0] m_port [8][5];
  logic [31:0] m_core_irq_enable, m_err_inject, m_tbl_addr;
  logic        m_tbl_error;
  logic [31:0] m_tbl_data [8];
  logic [31:0] m_profile [8][5];
  logic [31:0] m_local_limit;
  logic [31:0] m_oam_regs [OAM_REGS];
  logic [31:0] m_tx [TX_WORDS];

  task automatic model_reset();
    m_scratch     = 32'h0;
    m_irq_enable  = 32'h0;
    m_port_enable = 32'hFF;
    m_phy_reset   = 32'h0;
    m_mdio_cmd    = 32'h0;
    m_mdio_poll   = 32'h1;
    for (int p = 0; p < 8; p++) begin
      m_port[p]    = '{32'h1, 32'hFA50, 32'hFF, 32'hC0, 32'h40};
      m_profile[p] = '{32'h0, 32'hFFF, 32'h0, 32'h0, 32'h0};
    end
    m_core_irq_enable = 32'h0;
    m_err_inject      = 32'h0;
    m_tbl_addr        = 32'h0;
    m_tbl_error       = 1'b0;
    for (int i = 0; i < 8; i++) m_tbl_data[i] = 32'h0;
    m_local_limit = 32'h40;
    for (int i = 0; i < OAM_REGS; i++) begin
      m_oam_regs[i]   = pattern(16'(16'h0610 + 4 * i));
      standin_regs[i] = pattern(16'(16'h0610 + 4 * i));
    end
    for (int i = 0; i < TX_WORDS; i++) begin
      m_tx[i]       = pattern(16'(16'h2800 + 4 * i));
      standin_tx[i] = pattern(16'(16'h2800 + 4 * i));
    end
  endtask

  function automatic logic [31:0] model_read(logic [15:0] a);
    int p;
    p = int'(a[7:5]);
    if (a[1:0] != 2'b00 || a[15]) return 32'h0;
    if (a[15:8] == 8'h00)
      case (a[7:0])
        8'h00:   return 32'h4A455453;
        8'h04:   return 32'h00010000;
        8'h08:   return m_scratch;
        8'h10:   return 32'h1;
        8'h18:   return m_irq_enable;
        8'h20:   return m_port_enable;
        8'h24:   return LINK_STATUS;
        8'h28:   return m_phy_reset;
        8'h2C:   return m_mdio_cmd;
        8'h30:   return {16'h0, MDIO_RDATA};
        8'h34:   return m_mdio_poll;
        8'h38:   return 32'h00000001;
        8'h3C:   return 32'h01000001;
        8'h40:   return 32'h01004001;
        default: return 32'h0;
      endcase
    if (a[15:8] == 8'h01)
      case (a[4:0])
        5'h00, 5'h04, 5'h08, 5'h0C, 5'h10: return m_port[p][a[4:2]];
        5'h14:   return {7'd0, quota_held(p), 7'd0, quota_effective(p)};
        5'h18:   return {14'd0, ~rx_alive[p], ~PHY_LINK[p], 4'd0, port_cells(p)};
        default: return 32'h0;
      endcase
    case (a)
      16'h0200: return 32'h1;
      16'h0204: return {4'd0, FREE_1, 4'd0, FREE_0};
      16'h0214: return m_core_irq_enable;
      16'h0220: return m_err_inject;
      16'h0300: return m_tbl_addr;
      16'h0304: return {1'b0, m_tbl_error, 30'd0};
      16'h0600: return m_local_limit;
      default: ;
    endcase
    if (a >= 16'h0310 && a <= 16'h032C) return m_tbl_data[(a - 16'h0310) >> 2];
    if (a[15:8] == 8'h05 && a[4:0] <= 5'h10) return m_profile[p][a[4:2]];
    if (in_oam_regs(a)) return m_oam_regs[(a - 16'h0610) >> 2];
    if (in_rx_window(a) || in_mep_status(a)) return pattern(a);
    if (in_tx_window(a)) return m_tx[(a - 16'h2800) >> 2];
    return 32'h0;
  endfunction

  // Write data that keeps the device in the state the map assumes: no core
  // reset, every port enabled, no table command.
  function automatic logic [31:0] safe_data(logic [15:0] a, logic [31:0] data);
    case (a)
      16'h000C: return data & ~32'h1;
      16'h0020: return data | 32'hFF;
      16'h0304: return data | 32'h100;
      default:  return data;
    endcase
  endfunction

  task automatic model_write(logic [15:0] a, logic [31:0] d);
    int p;
    p = int'(a[7:5]);
    if (a[1:0] != 2'b00 || a[15]) return;
    if (a[15:8] == 8'h00) begin
      case (a[7:0])
        8'h08: m_scratch     = d;
        8'h18: m_irq_enable  = d & 32'h0000_0107;
        8'h20: m_port_enable = d & 32'hFF;
        8'h28: m_phy_reset   = d & 32'hFF;
        8'h2C: m_mdio_cmd    = d & 32'h63FF_FFFF;
        8'h34: m_mdio_poll   = d & 32'h001F_1F01;
        default: ;
      endcase
      return;
    end
    if (a[15:8] == 8'h01) begin
      case (a[4:0])
        5'h00: m_port[p][0] = d & 32'h007F_3FFF;
        5'h04: m_port[p][1] = d & 32'hFFFF;
        5'h08: m_port[p][2] = d & 32'hFF;
        5'h0C: m_port[p][3] = d & 32'hFFF;
        5'h10: m_port[p][4] = d & 32'h1FF;
        default: ;
      endcase
      return;
    end
    if (a[15:8] == 8'h05) begin
      case (a[4:0])
        5'h00: m_profile[p][0] = d & 32'h3FF;
        5'h04: m_profile[p][1] = d & 32'hFFF;
        5'h08: m_profile[p][2] = d & 32'h3;
        5'h0C: m_profile[p][3] = d;
        5'h10: m_profile[p][4] = d & 32'hFFFF;
        default: ;
      endcase
      return;
    end
    case (a)
      16'h0214: m_core_irq_enable = d & 32'h1FF;
      16'h0220: m_err_inject = {23'd0, d[8] && d[2:0] >= 3'd1 && d[2:0] <= 3'd5, 3'd0, d[4], 1'b0, d[2:0]};
      16'h0300: m_tbl_addr = d & 32'hF000_03FF;
      16'h0304: m_tbl_error = 1'b1;
      16'h0600: m_local_limit = d & 32'hFFF;
      default: ;
    endcase
    if (a >= 16'h0310 && a <= 16'h032C) m_tbl_data[(a - 16'h0310) >> 2] = d;
    if (in_oam_regs(a)) m_oam_regs[(a - 16'h0610) >> 2] = d;
    if (in_tx_window(a)) m_tx[(a - 16'h2800) >> 2] = d;
  endtask

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  string group_name = "start";
  int    group_checks, group_failures;
  int    groups_passed = 0, groups_failed = 0;
  bit    quick = 1'b0;

  function automatic void fail(string text);
    group_failures++;
    if (group_failures <= 25)
      $display("  %s: %s", group_name, text);
    else if (group_failures == 26)
      $display("  %s: further failures not shown", group_name);
  endfunction

  function automatic void check(bit good, string text);
    group_checks++;
    if (!good) fail(text);
  endfunction

  task automatic group_start(string name);
    group_name     = name;
    group_checks   = 0;
    group_failures = 0;
    $display("tb_spi_burst: %s", name);
  endtask

  task automatic group_end(string detail);
    if (group_failures == 0 && group_checks > 0) begin
      groups_passed++;
      $display("PASS %s: %0d checks, %s", group_name, group_checks, detail);
    end else begin
      groups_failed++;
      $display("FAIL %s: %0d of %0d checks failed, %s", group_name, group_failures, group_checks, detail);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Pin monitors
  // ---------------------------------------------------------------------------
  int          transfer_id = 0;
  int          edge_count = 0;
  logic [63:0] last_rise = '0;
  string       transfer_label = "";

  always @(negedge spi_cs_n) begin
    transfer_id++;
    edge_count = 0;
  end

  always @(posedge spi_sck)
    if (!spi_cs_n) begin
      edge_count++;
      last_rise = 64'($time);
    end

  // MISO for the next bit is launched on the detected rising edge, 40 to
  // 60 ns after the pin edge. The pad adds 3 to 7 ns at the device pins,
  // which gives the hold of 43 ns and the valid time of 67 ns there.
  localparam int PAD_MIN = 3000;
  localparam int PAD_MAX = 7000;
  localparam int MISO_HOLD_MIN  = 43000;
  localparam int MISO_VALID_MAX = 67000;
  int miso_delay_min = 1_000_000, miso_delay_max = 0;

  always @(spi_miso)
    if (!spi_cs_n && edge_count > 0) begin
      int delay;
      delay = int'(64'($time) - last_rise);
      if (delay < miso_delay_min) miso_delay_min = delay;
      if (delay > miso_delay_max) miso_delay_max = delay;
      if (delay + PAD_MAX > MISO_VALID_MAX || delay + PAD_MIN < MISO_HOLD_MIN)
        fail($sformatf("MISO changed %0d ps after SCK rising edge %0d of transfer %0d (%s)", delay, edge_count,
                       transfer_id, transfer_label));
    end

  // Requests of the slave with the SCK edge they followed
  typedef struct packed {
    int          transfer;
    int          edge_number;
    logic        write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [63:0] edge_time;
  } request_t;

  request_t seen_requests [$];
  request_t expected_requests [$];

  always @(posedge reg_clk)
    if (req_valid)
      seen_requests.push_back('{transfer_id, edge_count, req_write, req_addr,
                                req_write ? req_wdata : 32'h0, last_rise});

  // A local write takes effect within 80 ns of the rising SCK edge of its
  // last bit, seen on SCRATCH
  logic        scratch_pending = 1'b0;
  logic [31:0] scratch_data;
  logic [63:0] scratch_due;
  int          scratch_writes = 0;

  always @(posedge reg_clk)
    if (req_valid && req_write && req_addr == 16'h0008) begin
      scratch_pending = 1'b1;
      scratch_data    = req_wdata;
      scratch_due     = last_rise + 80000;
    end

  always begin
    wait (scratch_pending);
    if (scratch_due > 64'($time))
      #(scratch_due - 64'($time));
    else
      fail($sformatf("SCRATCH write of %08h issued more than 80 ns after the SCK edge of its last bit",
                     scratch_data));
    scratch_writes++;
    if (registers.scratch !== scratch_data)
      fail($sformatf("SCRATCH holds %08h 80 ns after the SCK edge of its write, expected %08h",
                     registers.scratch, scratch_data));
    scratch_pending = 1'b0;
  end

  // A late read or a bridge error shows up as IRQ_STATUS.BUS_ERROR
  int bus_errors = 0;
  always @(posedge reg_clk)
    if (!reg_rst && registers.irq_set[0]) begin
      bus_errors++;
      fail($sformatf("BUS_ERROR raised in transfer %0d (%s)", transfer_id, transfer_label));
    end

  // Bridged read latency, request to answer
  logic [63:0] read_issued = '0;
  bit          read_first = 1'b0;
  int          latency_first_max = 0, latency_ahead_max = 0;

  always @(posedge reg_clk) begin
    if (rsp_valid && read_issued != 0) begin
      int latency;
      latency = int'(64'($time) - read_issued);
      if (read_first && latency > latency_first_max) latency_first_max = latency;
      if (!read_first && latency > latency_ahead_max) latency_ahead_max = latency;
      read_issued = '0;
    end
    if (req_valid && !req_write && req_addr >= 16'h0100 && req_addr < 16'h8000) begin
      read_issued = 64'($time);
      read_first  = edge_count == 24;
    end
  end

  // Release 3.0 slave in lockstep
  bit lockstep = 1'b0;
  int lockstep_cycles = 0;

  always @(posedge reg_clk)
    if (lockstep) begin
      lockstep_cycles++;
      if (reference_miso !== spi_miso || reference_req_valid !== req_valid || reference_rsp_late !== rsp_late
          || req_valid && (reference_req_write !== req_write || reference_req_addr !== req_addr
                           || req_write && reference_req_wdata !== req_wdata))
        fail($sformatf("differs from the release 3.0 slave in transfer %0d (%s) at %0t: MISO %b/%b, req_valid %b/%b, write %b/%b, address %04h/%04h, data %08h/%08h, rsp_late %b/%b (unit/release 3.0)",
                       transfer_id, transfer_label, $time, spi_miso, reference_miso, req_valid, reference_req_valid,
                       req_write, reference_req_write, req_addr, reference_req_addr, req_wdata, reference_req_wdata,
                       rsp_late, reference_rsp_late));
    end

  // ---------------------------------------------------------------------------
  // SPI host
  // ---------------------------------------------------------------------------
  // Relaxed timing changes MOSI at the falling edge. Tight timing holds MOSI
  // only from 21 ns before to 1 ns after each rising edge and drives the
  // wrong value outside that window.
  localparam int MAX_BITS   = 16384;
  localparam int MOSI_SETUP = 21000;
  localparam int MOSI_HOLD  = 1000;

  bit tx_bits [MAX_BITS];
  bit rx_bits [MAX_BITS];

  int t_high = 40000, t_low = 40000, t_cs_setup = 40000, t_cs_hold = 80000, t_gap = 100000;
  int t_phase = 500;
  bit t_tight = 1'b0;

  task automatic timing_relaxed();
    t_high     = 40000;
    t_low      = 40000;
    t_cs_setup = 40000 + 20000 * random_below(3);
    t_cs_hold  = 40000 + 20000 * random_below(3);
    t_gap      = 40000 + 20000 * random_below(4);
    t_phase    = 500 + 1000 * random_below(20);
    t_tight    = 1'b0;
  endtask

  task automatic shift(int nbits);
    @(posedge reg_clk);
    #(t_phase);
    spi_mosi = t_tight ? ~tx_bits[0] : tx_bits[0];
    spi_cs_n = 1'b0;
    for (int i = 0; i < nbits; i++) begin
      int lead;
      lead = (i == 0) ? t_cs_setup : t_low;
      if (t_tight) begin
        #(lead - MOSI_SETUP);
        spi_mosi = tx_bits[i];
        #(MOSI_SETUP);
      end else begin
        spi_mosi = tx_bits[i];
        #(lead);
      end
      rx_bits[i] = spi_miso;
      spi_sck = 1'b1;
      if (t_tight) begin
        #(MOSI_HOLD);
        spi_mosi = ~tx_bits[i];
        #((t_high - MOSI_HOLD) / 2);
        spi_mosi = (i + 1 < nbits) ? ~tx_bits[i + 1] : tx_bits[i];
        #(t_high - MOSI_HOLD - (t_high - MOSI_HOLD) / 2);
      end else
        #(t_high);
      spi_sck = 1'b0;
    end
    if (t_cs_hold > t_high) #(t_cs_hold - t_high);
    spi_cs_n = 1'b1;
    #(t_gap);
  endtask

  task automatic put_bits(int first, logic [31:0] value, int count);
    for (int i = 0; i < count; i++)
      tx_bits[first + i] = value[count - 1 - i];
  endtask

  function automatic logic [31:0] got_word(int first);
    logic [31:0] value;
    for (int i = 0; i < 32; i++)
      value[31 - i] = rx_bits[first + i];
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Request and OAM port bookkeeping
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [63:0] edge_time;
    int          transfer;
  } oam_expect_t;

  oam_expect_t oam_expected [$];
  string       transfer_labels [int];
  int          oam_writes_checked = 0;
  int          oam_write_delay_max = 0;

  function automatic void expect_request(int edge_number, bit write, logic [15:0] addr, logic [31:0] data);
    expected_requests.push_back('{transfer_id + 1, edge_number, write, addr, data, 64'd0});
  endfunction

  // Compares the requests of the last transfer. Bridged requests that reach
  // the OAM port are queued with the pin edge they followed.
  string previous_label = "";

  task automatic check_requests();
    int tid;
    tid = transfer_id;
    while (seen_requests.size() > 0 && seen_requests[0].transfer < tid) begin
      fail($sformatf("request of transfer %0d seen after it ended", seen_requests[0].transfer));
      void'(seen_requests.pop_front());
    end
    while (expected_requests.size() > 0 || seen_requests.size() > 0) begin
      request_t want, got;
      if (seen_requests.size() > 0 && seen_requests[0].edge_number == 0) begin
        got = seen_requests.pop_front();
        check(1'b0, $sformatf("%s: %s of 0x%04h data %08h after CS_N rose", previous_label,
                              got.write ? "write" : "read", got.addr, got.data));
        continue;
      end
      if (expected_requests.size() == 0) begin
        got = seen_requests.pop_front();
        check(1'b0, $sformatf("%s: extra %s of 0x%04h data %08h at SCK edge %0d", transfer_label,
                              got.write ? "write" : "read", got.addr, got.data, got.edge_number));
        continue;
      end
      want = expected_requests.pop_front();
      if (seen_requests.size() == 0) begin
        check(1'b0, $sformatf("%s: missing %s of 0x%04h at SCK edge %0d", transfer_label,
                              want.write ? "write" : "read", want.addr, want.edge_number));
        continue;
      end
      got = seen_requests.pop_front();
      check(got.write == want.write && got.addr == want.addr && got.data == want.data
            && got.edge_number == want.edge_number,
            $sformatf("%s: %s of 0x%04h data %08h at SCK edge %0d, expected %s of 0x%04h data %08h at edge %0d",
                      transfer_label, got.write ? "write" : "read", got.addr, got.data, got.edge_number,
                      want.write ? "write" : "read", want.addr, want.data, want.edge_number));
      if (got.addr[15] == 1'b0 && forwarded(got.addr))
        oam_expected.push_back('{got.write, got.addr, got.data, got.edge_time, tid});
    end
    transfer_labels[tid] = transfer_label;
    previous_label = transfer_label;
  endtask

  // Every access at the OAM port exactly once, in order. A write reaches it
  // within 300 ns of the rising SCK edge of its last data bit.
  task automatic check_oam_port();
    #2000000;
    while (oam_expected.size() > 0 || oam_seen.size() > 0) begin
      oam_expect_t want;
      oam_access_t got;
      if (oam_expected.size() == 0) begin
        got = oam_seen.pop_front();
        check(1'b0, $sformatf("OAM port: unexpected %s of 0x%04h data %08h", got.write ? "write" : "read",
                              got.addr, got.data));
        continue;
      end
      want = oam_expected.pop_front();
      if (oam_seen.size() == 0) begin
        check(1'b0, $sformatf("OAM port: missing %s of 0x%04h (%s)", want.write ? "write" : "read", want.addr,
                              transfer_labels[want.transfer]));
        continue;
      end
      got = oam_seen.pop_front();
      check(got.write == want.write && got.addr == want.addr && got.data == want.data,
            $sformatf("OAM port: %s of 0x%04h data %08h, expected %s of 0x%04h data %08h (%s)",
                      got.write ? "write" : "read", got.addr, got.data, want.write ? "write" : "read",
                      want.addr, want.data, transfer_labels[want.transfer]));
      if (want.write) begin
        int delay;
        delay = int'(got.at - want.edge_time);
        oam_writes_checked++;
        if (delay > oam_write_delay_max) oam_write_delay_max = delay;
        check(delay <= 300000, $sformatf("OAM port: write of 0x%04h arrived %0d ns after its last SCK edge (%s)",
                                         want.addr, delay / 1000, transfer_labels[want.transfer]));
      end
    end
    transfer_labels.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Transfers
  // ---------------------------------------------------------------------------
  // Burst read: word 0 is read on the last address bit (edge 24) and word
  // n + 1 on the edge that launches the first bit of word n onto MISO, the
  // edge of the bit before it (edge 32 + 32n). data_bits counts the data
  // bits the host clocks, so the transfer has 32 + data_bits edges.
  task automatic burst_read(logic [15:0] base, int data_bits, string label);
    int edges, first_word_bits;
    edges = 32 + data_bits;
    transfer_label = label;
    put_bits(0, 32'h0B, 8);
    put_bits(8, 32'(base), 16);
    put_bits(24, random32(), 8);
    for (int i = 32; i < edges; i++) tx_bits[i] = random32() & 1;
    if (edges >= 24) expect_request(24, 1'b0, base, 32'h0);
    for (int n = 0; 32 + 32 * n <= edges; n++)
      expect_request(32 + 32 * n, 1'b0, 16'(base + 4 * (n + 1)), 32'h0);
    shift(edges);
    check_requests();

    for (int i = 0; i < 32 && i < edges; i++)
      check(rx_bits[i] == 1'b0, $sformatf("%s: MISO high at header bit %0d", label, i));
    for (int n = 0; 32 * n < data_bits; n++) begin
      logic [31:0] expected, got;
      int          bits;
      bits     = (data_bits - 32 * n >= 32) ? 32 : data_bits - 32 * n;
      expected = model_read(16'(base + 4 * n));
      got      = got_word(32 + 32 * n);
      if (bits < 32) begin
        expected = expected >> (32 - bits);
        got      = got >> (32 - bits);
      end
      check(got == expected, $sformatf("%s: word %0d at 0x%04h read %08h, expected %08h%s", label, n,
                                       16'(base + 4 * n), got, expected,
                                       bits < 32 ? $sformatf(" (first %0d bits)", bits) : ""));
    end
  endtask

  // Burst write: word n is written on its last bit (edge 56 + 32n). A word
  // cut by CS_N is not written.
  task automatic burst_write(logic [15:0] base, int data_bits, string label, output int whole_words);
    int          edges;
    logic [31:0] words [$];
    edges = 24 + data_bits;
    transfer_label = label;
    whole_words = data_bits / 32;
    put_bits(0, 32'h0A, 8);
    put_bits(8, 32'(base), 16);
    for (int n = 0; 32 * n < data_bits; n++) begin
      logic [31:0] data;
      data = safe_data(16'(base + 4 * n), random32());
      words.push_back(data);
      put_bits(24 + 32 * n, data, 32);
    end
    for (int n = 0; n < whole_words; n++)
      expect_request(56 + 32 * n, 1'b1, 16'(base + 4 * n), words[n]);
    shift(edges);
    check_requests();
    for (int i = 0; i < edges; i++)
      check(rx_bits[i] == 1'b0, $sformatf("%s: MISO high at bit %0d of a write", label, i));
    for (int n = 0; n < whole_words; n++)
      model_write(16'(base + 4 * n), words[n]);
  endtask

  // Single read (0x03) of 64 + extra bits, or cut short
  bit check_data = 1'b1;

  task automatic single_read(logic [15:0] address, int edges, string label);
    transfer_label = label;
    put_bits(0, 32'h03, 8);
    put_bits(8, 32'(address), 16);
    for (int i = 24; i < edges; i++) tx_bits[i] = random32() & 1;
    if (edges >= 24) expect_request(24, 1'b0, address, 32'h0);
    shift(edges);
    check_requests();
    for (int i = 0; i < 32 && i < edges; i++)
      check(rx_bits[i] == 1'b0, $sformatf("%s: MISO high at header bit %0d", label, i));
    if (edges >= 33 && check_data) begin
      logic [31:0] expected, got;
      int          bits;
      bits     = edges >= 64 ? 32 : edges - 32;
      expected = model_read(address) >> (32 - bits);
      got      = got_word(32) >> (32 - bits);
      check(got == expected, $sformatf("%s: read %08h, expected %08h", label, got, expected));
    end
  endtask

  // Single write (0x02) of 56 + extra bits, or cut short
  task automatic single_write(logic [15:0] address, logic [31:0] data, int edges, string label);
    transfer_label = label;
    put_bits(0, 32'h02, 8);
    put_bits(8, 32'(address), 16);
    put_bits(24, data, 32);
    for (int i = 56; i < edges; i++) tx_bits[i] = random32() & 1;
    if (edges >= 56) expect_request(56, 1'b1, address, data);
    shift(edges);
    check_requests();
    for (int i = 0; i < edges; i++)
      check(rx_bits[i] == 1'b0, $sformatf("%s: MISO high at bit %0d of a write", label, i));
    if (edges >= 56) model_write(address, data);
  endtask

  task automatic read_word(logic [15:0] address, string label);
    single_read(address, 64, label);
  endtask

  // Single reads of every modelled register, the OAM stand-in compared
  // directly, IRQ_STATUS included
  localparam int SPAN_COUNT = 8;
  logic [15:0] span_first [SPAN_COUNT] = '{16'h0000, 16'h0100, 16'h0200, 16'h0300, 16'h0400, 16'h0500,
                                           16'h0600, 16'h0FF8};
  logic [15:0] span_last  [SPAN_COUNT] = '{16'h00FC, 16'h01FC, 16'h022C, 16'h033C, 16'h042C, 16'h05FC,
                                           16'h061C, 16'h1004};

  task automatic check_whole_map();
    timing_relaxed();
    for (int s = 0; s < SPAN_COUNT; s++)
      for (int a = int'(span_first[s]); a <= int'(span_last[s]); a += 4)
        read_word(16'(a), $sformatf("map read of 0x%04h", a));
    check_oam_port();
    for (int i = 0; i < OAM_REGS; i++)
      check(standin_regs[i] == m_oam_regs[i], $sformatf("OAM register 0x%04h holds %08h, expected %08h",
                                                        16'(16'h0610 + 4 * i), standin_regs[i], m_oam_regs[i]));
    for (int i = 0; i < TX_WORDS; i++)
      check(standin_tx[i] == m_tx[i], $sformatf("transmit window word 0x%04h holds %08h, expected %08h",
                                                16'(16'h2800 + 4 * i), standin_tx[i], m_tx[i]));
  endtask

  // ---------------------------------------------------------------------------
  // Start addresses
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] read_base(int choice);
    case (choice % 14)
      0:       return 16'h0000;
      1:       return 16'h0040;
      2:       return 16'h00C0;
      3:       return 16'(16'h0100 + 16'h20 * random_below(8));
      4:       return 16'h0200;
      5:       return 16'(16'h0300 + 4 * random_below(8));
      6:       return 16'h0400;
      7:       return 16'(16'h0500 + 16'h20 * random_below(8));
      8:       return 16'(16'h0600 + 4 * random_below(8));
      9:       return 16'(16'h1000 + 16'h80 * random_below(8));
      10:      return 16'(16'h2000 + 4 * random_below(300));
      11:      return 16'(16'h2800 + 4 * random_below(300));
      12:      return 16'(16'h3000 + 4 * random_below(40));
      default: return 16'(16'h8000 + 4 * random_below(1000));
    endcase
  endfunction

  function automatic logic [15:0] write_base(int choice);
    case (choice % 10)
      0:       return 16'h0008;
      1:       return 16'(16'h0100 + 16'h20 * random_below(8));
      2:       return 16'h0200;
      3:       return 16'h0300;
      4:       return 16'(16'h0500 + 16'h20 * random_below(8));
      5:       return 16'h0600;
      6:       return 16'(16'h0610 + 4 * random_below(30));
      7:       return 16'(16'h2800 + 4 * random_below(360));
      8:       return 16'(16'h2000 + 4 * random_below(300));
      default: return 16'(16'h0310 + 4 * random_below(8));
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Groups
  // ---------------------------------------------------------------------------
  // Burst reads of 1 to 24 words, CS_N rising after every bit of the last
  // word, each followed by a single read
  task automatic group_burst_read();
    int last_words, transfers = 0;
    group_start("burst_end_every_word");
    last_words = quick ? 4 : 24;
    for (int header = 1; header < 32; header += quick ? 5 : 1) begin
      logic [15:0] base;
      timing_relaxed();
      base = read_base(header);
      burst_read(base, header - 32, $sformatf("burst read at 0x%04h cut at header bit %0d", base, header));
      transfers++;
    end
    for (int words = 1; words <= last_words; words++)
      for (int bits = 1; bits <= 32; bits++) begin
        logic [15:0] base, probe;
        timing_relaxed();
        base = read_base(words * 32 + bits);
        burst_read(base, 32 * (words - 1) + bits,
                   $sformatf("burst read of %0d words at 0x%04h, %0d bits of the last", words, base, bits));
        probe = read_base(random_below(14));
        timing_relaxed();
        read_word(probe, $sformatf("single read of 0x%04h after a burst", probe));
        transfers += 2;
      end
    check_whole_map();
    group_end($sformatf("%0d transfers, no write request, map unchanged", transfers));
  endtask

  // Burst writes of 1 to 24 words, CS_N rising after every bit of the word
  // after the last whole one, each followed by a single read of a word
  task automatic group_burst_write();
    int last_words, transfers = 0, written = 0;
    group_start("burst_write_every_word");
    last_words = quick ? 4 : 24;
    for (int header = 1; header <= 24; header += quick ? 5 : 1) begin
      logic [15:0] base;
      int          whole;
      timing_relaxed();
      base = write_base(header);
      burst_write(base, header - 24, $sformatf("burst write at 0x%04h cut at header bit %0d", base, header),
                  whole);
      transfers++;
    end
    for (int words = 1; words <= last_words; words++)
      for (int bits = 1; bits <= 32; bits++) begin
        logic [15:0] base;
        int          whole;
        timing_relaxed();
        base = write_base(words * 32 + bits);
        burst_write(base, 32 * (words - 1) + bits,
                    $sformatf("burst write of %0d words at 0x%04h, %0d bits of the last", words, base, bits),
                    whole);
        written += whole;
        timing_relaxed();
        read_word(16'(base + 4 * random_below(words)), $sformatf("single read after a burst write at 0x%04h", base));
        transfers += 2;
      end
    check_whole_map();
    group_end($sformatf("%0d transfers, %0d words written, %0d OAM port writes at most %0d ns after their last SCK edge",
                        transfers, written, oam_writes_checked, oam_write_delay_max / 1000));
  endtask

  // Single transfers of release 1.0 beside bursts, in lockstep with the
  // release 3.0 slave, and every other command code
  task automatic group_single();
    int transfers = 0, codes = 0, steps;
    group_start("single_and_other_commands");
    steps = quick ? 60 : 400;
    for (int step = 0; step < steps; step++) begin
      logic [15:0] address;
      int          kind, whole;
      kind    = random_below(8);
      address = (kind < 4) ? write_base(random_below(10)) : read_base(random_below(14));
      address = 16'(address + 4 * random_below(4));
      timing_relaxed();

      // A burst can leave its last bit on MISO until the slave sees CS_N
      // high, which at the minimum CS_N high time is after the next CS_N
      // falling edge. The release 3.0 slave, which ignores bursts, does not,
      // so the comparison starts from an idle slave.
      if (kind < 6) #100000;
      lockstep = kind < 6;
      case (kind)
        0, 1: single_write(address, safe_data(address, random32()), 56 + (kind == 1 ? random_below(80) : 0),
                           $sformatf("single write of 0x%04h", address));
        2:    single_write(address, safe_data(address, random32()), 1 + random_below(55),
                           $sformatf("single write of 0x%04h cut short", address));
        3, 4: single_read(address, 64 + (kind == 4 ? random_below(80) : 0),
                          $sformatf("single read of 0x%04h", address));
        5:    single_read(address, 1 + random_below(63), $sformatf("single read of 0x%04h cut short", address));
        6:    burst_write(address, 32 * (1 + random_below(4)) + random_below(32) - 16,
                          $sformatf("burst write at 0x%04h between single transfers", address), whole);
        default:
              burst_read(address, 32 * (1 + random_below(4)) + random_below(32) - 16,
                         $sformatf("burst read at 0x%04h between single transfers", address));
      endcase
      lockstep = 1'b0;
      transfers++;
    end

    // Every other command code, with address and data bits after it
    for (int code = 0; code < 256; code++) begin
      int edges;
      if (code == 8'h02 || code == 8'h03 || code == 8'h0A || code == 8'h0B) continue;
      if (quick && code % 16 != 0 && (code & 8'hF0) != 0 && code != 8'h8B && code != 8'h1A) continue;
      timing_relaxed();
      edges = 8 + random_below(120);
      transfer_label = $sformatf("command 0x%02h, %0d bits", code, edges);
      put_bits(0, 32'(code), 8);
      for (int i = 8; i < edges; i++) tx_bits[i] = random32() & 1;
      lockstep = 1'b1;
      shift(edges);
      lockstep = 1'b0;
      check_requests();
      for (int i = 0; i < edges; i++)
        check(rx_bits[i] == 1'b0, $sformatf("%s: MISO high at bit %0d", transfer_label, i));
      codes++;
    end
    check_whole_map();
    group_end($sformatf("%0d transfers, %0d other command codes, %0d cycles in lockstep", transfers, codes,
                        lockstep_cycles));
  endtask

  // Minimum times at the pins, every phase of SCK against reg_clk in 1 ns
  // steps, both duty extremes and MOSI held only in its window
  task automatic group_pin_timing();
    int transfers = 0, whole;
    int highs [3] = '{36000, 44000, 40000};
    group_start("pin_timing_worst_phase");
    latency_first_max = 0;
    latency_ahead_max = 0;
    miso_delay_min = 1_000_000;
    miso_delay_max = 0;
    for (int duty = 0; duty < 3; duty++)
      for (int phase = 0; phase < 20; phase += quick ? 3 : 1) begin
        logic [15:0] port_base, window_base;
        t_high     = highs[duty];
        t_low      = 80000 - t_high;
        t_cs_setup = 40000;
        t_cs_hold  = t_high > 40000 ? t_high : 40000;
        t_gap      = 40000;
        t_phase    = 500 + 1000 * phase;
        t_tight    = 1'b1;
        port_base   = 16'(16'h0100 + 16'h20 * random_below(8));
        window_base = 16'(16'h2000 + 4 * random_below(300));
        single_read(port_base, 64, $sformatf("single read of 0x%04h, phase %0d ns, high %0d ns", port_base,
                                             phase, t_high / 1000));
        burst_read(16'h0310, 32 * 6, $sformatf("burst read of TBL_DATA, phase %0d ns, high %0d ns", phase,
                                                t_high / 1000));
        burst_read(window_base, 32 * 6 + phase, $sformatf("burst read at 0x%04h, phase %0d ns, high %0d ns",
                                                           window_base, phase, t_high / 1000));
        burst_read(port_base, 32 * 8, $sformatf("burst read at 0x%04h, phase %0d ns, high %0d ns", port_base,
                                                phase, t_high / 1000));
        burst_write(16'(16'h0310 + 4 * (phase % 4)), 32 * 3,
                    $sformatf("burst write of TBL_DATA, phase %0d ns, high %0d ns", phase, t_high / 1000), whole);
        burst_write(16'(16'h2800 + 4 * random_below(380)), 32 * 2 + phase,
                    $sformatf("burst write of the window, phase %0d ns, high %0d ns", phase, t_high / 1000), whole);
        single_write(16'h0008, random32(), 56, $sformatf("single write of SCRATCH, phase %0d ns", phase));
        burst_read(16'h0000, 32 * 4, $sformatf("burst read of local registers, phase %0d ns, high %0d ns",
                                               phase, t_high / 1000));
        transfers += 8;
      end
    check(bus_errors == 0, "BUS_ERROR count");
    $display("  longest bridged read: word 0 %0d ns (8 SCK periods, 640 ns, to answer), read ahead %0d ns",
             latency_first_max / 1000, latency_ahead_max / 1000);
    $display("  MISO changed %0d to %0d ns after the SCK rising edge, %0d to %0d ns at the pins", miso_delay_min / 1000,
             miso_delay_max / 1000, (miso_delay_min + PAD_MIN) / 1000, (miso_delay_max + PAD_MAX) / 1000);
    check(latency_first_max > 0 && latency_ahead_max > 0, "bridged reads were measured");
    check(scratch_writes > 0, "SCRATCH write times were measured");
    check_whole_map();
    group_end($sformatf("%0d transfers, longest bridged read %0d ns", transfers, latency_first_max / 1000));
  endtask

  // Bursts across the end of the local space, the OAM registers and windows,
  // the bridged space and reserved addresses. Word n is at the address plus
  // 4n whatever lies there.
  localparam int CROSSINGS = 11;
  logic [15:0] crossing [CROSSINGS] = '{16'h0100, 16'h0610, 16'h0700, 16'h1000, 16'h2600, 16'h2800, 16'h2E00,
                                        16'h3000, 16'h3100, 16'h8000, 16'h0040};

  task automatic group_boundaries();
    int transfers = 0, whole;
    group_start("burst_across_boundaries");
    for (int c = 0; c < CROSSINGS; c++) begin
      logic [15:0] base;
      base = 16'(crossing[c] - 16);
      timing_relaxed();
      burst_read(base, 32 * 8, $sformatf("burst read of 8 words at 0x%04h across 0x%04h", base, crossing[c]));
      for (int bits = 1; bits <= 32; bits += quick ? 7 : 1) begin
        timing_relaxed();
        burst_read(base, 32 * 4 + bits, $sformatf("burst read at 0x%04h cut %0d bits into 0x%04h", base, bits,
                                                  crossing[c]));
      end
      timing_relaxed();
      burst_write(base, 32 * 8, $sformatf("burst write of 8 words at 0x%04h across 0x%04h", base, crossing[c]),
                  whole);
      timing_relaxed();
      burst_write(base, 32 * 5 + 1 + random_below(31),
                  $sformatf("burst write at 0x%04h cut inside 0x%04h", base, 16'(crossing[c] + 4)), whole);
      for (int n = 0; n < 8; n++) begin
        timing_relaxed();
        read_word(16'(base + 4 * n), $sformatf("single read of 0x%04h after a write across 0x%04h",
                                               16'(base + 4 * n), crossing[c]));
      end
      transfers += 11 + (quick ? 5 : 32);
    end

    // A whole window in one burst each way
    timing_relaxed();
    burst_read(16'h2000, 32 * 384, "burst read of the whole receive window");
    timing_relaxed();
    burst_write(16'h2800, 32 * 384, "burst write of the whole transmit window", whole);
    timing_relaxed();
    burst_read(16'h2800, 32 * 384, "burst read of the whole transmit window");
    transfers += 3;
    check_whole_map();
    group_end($sformatf("%0d transfers over %0d crossings", transfers, CROSSINGS));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int seed = 1;

  initial begin
    logic [31:0] status;
    if ($value$plusargs("seed=%d", seed)) ;
    quick = $test$plusargs("quick");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
`ifdef MUTANTS
    begin
      string name;
      bit    found;
      name  = "spi_slave";
      found = 1'b0;
      if ($value$plusargs("unit=%s", name)) ;
      for (int k = 0; k < UNITS; k++)
        if (unit_names[k] == name) begin
          unit_select = k;
          found       = 1'b1;
        end
      if (!found) begin
        $display("FAIL unit %s not in this build", name);
        $display("0 passed, 1 failed");
        $fatal(1, "unknown unit");
      end
      if (quick) $display("tb_spi_burst: unit %s, seed %0d, quick", name, seed);
      else       $display("tb_spi_burst: unit %s, seed %0d", name, seed);
    end
`else
    if (quick) $display("tb_spi_burst: seed %0d, quick", seed);
    else       $display("tb_spi_burst: seed %0d", seed);
`endif
    model_reset();

    #100000 rst_n = 1'b1;
    #3000000;

    // Core ready, start-up LINK_CHANGE cleared
    group_start("start");
    timing_relaxed();
    check_data = 1'b0;
    for (int i = 0; i < 200; i++) begin
      single_read(16'h0010, 64, "STATUS");
      if (got_word(32) == 32'h1) break;
    end
    check_data = 1'b1;
    check(got_word(32) == 32'h1, "core never became ready");
    single_write(16'h0014, 32'h7, 56, "IRQ_STATUS clear");
    check_whole_map();
    if (group_failures != 0) group_end("device did not start as the map expects");

    group_burst_read();
    group_burst_write();
    group_single();
    group_pin_timing();
    group_boundaries();

    $display("%0d passed, %0d failed", groups_passed, groups_failed);
    if (groups_failed != 0)
      $fatal(1, "burst SPI tests failed");
    $finish;
  end

  initial begin
    #2s;
    $display("FAIL %s: time-out", group_name);
    $display("%0d passed, %0d failed", groups_passed, groups_failed + 1);
    $fatal(1, "time-out");
  end

endmodule
