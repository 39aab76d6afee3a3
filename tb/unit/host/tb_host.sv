// =============================================================================
// tb_host.sv : host side unit tests, SPI to core registers
// =============================================================================

`timescale 1ps/1ps

module tb_host;
  import switch_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic clk_ref = 1'b0;
  logic rst_n   = 1'b0;
  always #20000 clk_ref = ~clk_ref;

  logic       tx_clk, core_clk, reg_clk;
  logic       reg_rst, core_rst, stats_rst;
  logic       core_reset_req, bridge_idle, core_hold;
  logic [7:0] phy_reset, phy_rst_n, port_enable, phy_link, port_down, port_rst;
  logic [7:0] rx_alive = 8'hFF;

  clock_reset clocks (
    .clk_ref(clk_ref), .rst_n(rst_n), .tx_clk(tx_clk), .core_clk(core_clk), .reg_clk(reg_clk),
    .reg_rst(reg_rst), .core_rst(core_rst), .stats_rst(stats_rst),
    .core_reset_req(core_reset_req), .bridge_idle(bridge_idle), .core_hold(core_hold),
    .phy_reset(phy_reset), .phy_rst_n(phy_rst_n), .port_enable(port_enable), .phy_link(phy_link),
    .rx_alive(rx_alive), .port_down(port_down), .port_rst(port_rst));

  // ---------------------------------------------------------------------------
  // SPI slave, register bus, MDIO
  // ---------------------------------------------------------------------------
  logic spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0, spi_miso;
  logic        req_valid, req_write, rsp_valid, rsp_late;
  logic [15:0] req_addr;
  logic [31:0] req_wdata, rsp_rdata;

  spi_slave spi (
    .clk(reg_clk), .rst(reg_rst), .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
    .spi_miso(spi_miso), .req_valid(req_valid), .req_write(req_write), .req_addr(req_addr),
    .req_wdata(req_wdata), .rsp_valid(rsp_valid), .rsp_rdata(rsp_rdata), .rsp_late(rsp_late));

  logic        bus_valid, bus_write, bus_done, regs_ready, core_irq, irq;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic [7:0]  port_up, rx_toggle;
  logic        mdio_start, mdio_read, mdio_bus, mdio_busy, mdio_done, poll_enable;
  logic [4:0]  mdio_phy, mdio_reg, poll_base_left, poll_base_right;
  logic [15:0] mdio_wdata, mdio_rdata;

  reg_bus registers (
    .clk(reg_clk), .rst(reg_rst), .req_valid(req_valid), .req_write(req_write), .req_addr(req_addr),
    .req_wdata(req_wdata), .rsp_valid(rsp_valid), .rsp_rdata(rsp_rdata), .rsp_late(rsp_late),
    .core_clk(core_clk), .core_rst(core_rst), .core_bus_valid(bus_valid), .core_bus_write(bus_write),
    .core_bus_addr(bus_addr), .core_bus_wdata(bus_wdata), .core_bus_done(bus_done),
    .core_bus_rdata(bus_rdata), .core_reset_req(core_reset_req), .core_hold(core_hold),
    .bridge_idle(bridge_idle), .core_init_done(regs_ready), .core_irq(core_irq), .rx_alive(rx_alive),
    .port_down(port_down), .port_enable(port_enable), .phy_reset(phy_reset), .phy_link(phy_link),
    .port_up(port_up), .mdio_start(mdio_start), .mdio_read(mdio_read), .mdio_bus(mdio_bus),
    .mdio_phy(mdio_phy), .mdio_reg(mdio_reg), .mdio_wdata(mdio_wdata), .mdio_busy(mdio_busy),
    .mdio_done(mdio_done), .mdio_rdata(mdio_rdata), .poll_enable(poll_enable),
    .poll_base_left(poll_base_left), .poll_base_right(poll_base_right), .irq(irq));

  logic [1:0] mdc, mdio_drive_low, phy_drive_low;
  logic [1:0] mdio_line;
  assign mdio_line = ~(mdio_drive_low | phy_drive_low);

  mdio_master mdio_buses (
    .clk(reg_clk), .rst(reg_rst), .mdc(mdc), .mdio_drive_low(mdio_drive_low), .mdio_in(mdio_line),
    .cmd_start(mdio_start), .cmd_read(mdio_read), .cmd_bus(mdio_bus), .cmd_phy(mdio_phy),
    .cmd_reg(mdio_reg), .cmd_wdata(mdio_wdata), .cmd_busy(mdio_busy), .cmd_done(mdio_done),
    .cmd_rdata(mdio_rdata), .poll_enable(poll_enable), .poll_base_left(poll_base_left),
    .poll_base_right(poll_base_right), .phy_link(phy_link));

  // ---------------------------------------------------------------------------
  // Core registers with stand-in tables
  // ---------------------------------------------------------------------------
  logic             init_done = 1'b0;
  logic             ft_host_we, ft_host_re;
  logic [9:0]       ft_host_index;
  flow_entry_t      ft_host_wdata, ft_host_rdata;
  logic [1:0]       rule_we, rule_re;
  logic [8:0]       rule_index;
  rule_t            rule_wdata;
  rule_t [1:0]      rule_rdata;
  logic             adm_rule_we, adm_rule_ttl_dec;
  logic [9:0]       adm_rule_index;
  logic [7:0][7:0]  gray_fcs = '0;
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

  assign free_count[0] = 12'd1000;
  assign free_count[1] = 12'd1047;
  assign hr_quota_eff  = cfg_hr_quota;
  assign hr_held       = '0;
  assign cells_held    = '0;
  assign retire        = '0;

  core_regs core_registers (
    .clk(core_clk), .rst(core_rst), .stats_rst(stats_rst),
    .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_done(bus_done), .bus_rdata(bus_rdata), .regs_ready(regs_ready),
    .cfg_default_vid(cfg_default_vid), .cfg_default_class(cfg_default_class),
    .cfg_class_map(cfg_class_map), .cfg_flood_mask(cfg_flood_mask),
    .cfg_default_group(cfg_default_group), .ft_host_we(ft_host_we), .ft_host_re(ft_host_re),
    .ft_host_index(ft_host_index), .ft_host_wdata(ft_host_wdata), .ft_host_rdata(ft_host_rdata),
    .cfg_cell_limit(cfg_cell_limit), .cfg_hr_quota(cfg_hr_quota), .hr_quota_eff(hr_quota_eff),
    .hr_held(hr_held), .cells_held(cells_held), .adm_rule_we(adm_rule_we),
    .adm_rule_index(adm_rule_index), .adm_rule_ttl_dec(adm_rule_ttl_dec),
    .rule_we(rule_we), .rule_re(rule_re), .rule_index(rule_index), .rule_wdata(rule_wdata),
    .rule_rdata(rule_rdata), .port_down(port_down), .rx_alive(rx_alive), .init_done(init_done),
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
    .adm_ev_drop_quota('0), .ev_tx_frame('0), .ev_tx_length('0), .ev_tx_bad('0),
    .retire_valid(1'b0), .retire(retire),
    .mac_fcs_err(gray_fcs), .mac_len_err('0), .mac_overflow('0), .mac_pause('0), .mac_mac_ctrl('0),
    .mac_tx_sent('0),
    .core_irq(core_irq), .rx_toggle(rx_toggle));

  // Cell manager stand-in: lists are built 3,000 cycles after each core reset
  int init_count;
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      init_count <= 0;
      init_done  <= 1'b0;
    end else if (init_count < 3000)
      init_count <= init_count + 1;
    else
      init_done <= 1'b1;

  // Flow table and rule RAM stand-ins with two cycles of read latency
  flow_entry_t flow_ram [1024];
  rule_t       rule_ram [2][512];
  flow_entry_t flow_q;
  rule_t [1:0] rule_q;

  always_ff @(posedge core_clk) begin
    if (ft_host_we) flow_ram[ft_host_index] <= ft_host_wdata;
    if (ft_host_re) flow_q <= flow_ram[ft_host_index];
    ft_host_rdata <= flow_q;
    for (int s = 0; s < 2; s++) begin
      if (rule_we[s]) rule_ram[s][rule_index] <= rule_wdata;
      if (rule_re[s]) rule_q[s] <= rule_ram[s][rule_index];
    end
    rule_rdata <= rule_q;
  end

  // TTL-edit bits as admission would keep them
  logic [1023:0] ttl_bits = '0;
  always_ff @(posedge core_clk)
    if (adm_rule_we) ttl_bits[adm_rule_index] <= adm_rule_ttl_dec;

  // Core bus requests, for the replay check
  int bus_requests = 0;
  always_ff @(posedge core_clk)
    if (bus_valid) bus_requests <= bus_requests + 1;

  // Bridged read latency, request to answer
  time read_start, read_latency_max = 0;
  always @(posedge reg_clk) begin
    if (req_valid && !req_write && req_addr >= 16'h0100 && req_addr < 16'h8000)
      read_start = $time;
    if (rsp_valid && read_start != 0 && $time - read_start > read_latency_max)
      read_latency_max = $time - read_start;
    if (rsp_valid)
      read_start = 0;
  end

  // ---------------------------------------------------------------------------
  // PHY models, four PHYs a bus, link up on PHY addresses 0 and 2 of bus 0
  // and address 1 of bus 1
  // ---------------------------------------------------------------------------
  logic [15:0] phy_regs [2][32][32];
  int          phy_reads [2];

  for (genvar b = 0; b < 2; b++) begin : g_phy
    int          ones, state, count;
    logic [1:0]  op;
    logic [4:0]  phy, register;
    logic [15:0] data;
    logic        drive;
    logic [15:0] out;

    initial begin
      ones = 0; state = 0; count = 0; drive = 0; phy_drive_low[b] = 1'b0;
    end

    // A PHY changes its output 120 ns after the rising MDC edge.
    always @(posedge mdc[b]) begin
      logic bit_in;
      bit_in = mdio_line[b];
      case (state)
        0: begin
             if (bit_in) ones = ones + 1;
             else if (ones >= 32) begin state = 1; count = 0; end
             else ones = 0;
           end
        1: begin state = 2; count = 0; end      // second start bit
        2: begin op[1 - count] = bit_in; count++; if (count == 2) begin state = 3; count = 0; end end
        3: begin phy[4 - count] = bit_in; count++; if (count == 5) begin state = 4; count = 0; end end
        4: begin
             register[4 - count] = bit_in; count++;
             if (count == 5) begin
               count = 0;
               if (op == 2'b10) begin
                 state = 6;
                 out = phy_regs[b][phy][register];
                 phy_reads[b]++;
               end else state = 5;
             end
           end
        5: begin          // write: turnaround and data
             if (count >= 2) data[17 - count] = bit_in;
             count++;
             if (count == 18) begin phy_regs[b][phy][register] = data; state = 0; ones = 0; end
           end
        6: begin          // read: turnaround 0, then data
             if (count == 17) begin
               #120000 phy_drive_low[b] = 1'b0;
               state = 0; ones = 0;
             end else if (count == 0)
               #120000 phy_drive_low[b] = 1'b1;
             else
               #120000 phy_drive_low[b] = ~out[16 - count];
             count++;
           end
        default: state = 0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // SPI host at 12.5 MHz, MISO sampled at the rising edge less 10 ns setup
  // ---------------------------------------------------------------------------
  localparam int HALF_SCK = 40000;
  localparam int HOST_SETUP = 10000;

  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata);
    logic [63:0] out_bits;
    int          nbits;
    logic [63:0] in_bits;
    out_bits = (command == 8'h03) ? {command, address, 8'h00, 32'h0} : {command, address, wdata, 8'h00};
    nbits    = (command == 8'h03) ? 64 : 56;
    in_bits  = '0;
    #($urandom_range(0, 30000));
    spi_cs_n = 1'b0;
    #HALF_SCK;
    for (int i = 0; i < nbits; i++) begin
      spi_mosi = out_bits[63 - i];
      #(HALF_SCK - HOST_SETUP);
      in_bits[63 - i] = spi_miso;
      #HOST_SETUP;
      spi_sck = 1'b1;
      #HALF_SCK;
      spi_sck = 1'b0;
    end
    #HALF_SCK;
    spi_cs_n = 1'b1;
    #(2 * HALF_SCK);
    rdata = in_bits[31:0];
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_transfer(8'h02, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    spi_transfer(8'h03, address, 32'h0, data);
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int passed = 0, failed = 0;

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] expected);
    if (got === expected) passed++;
    else begin
      failed++;
      $display("FAIL %s: got %08h, expected %08h", name, got, expected);
    end
  endtask

  task automatic wait_ready;
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      reg_read(16'h0010, status);
      if (status[0]) return;
    end
    failed++;
    $display("FAIL core never became ready");
  endtask

  logic [31:0] value, reads_before;

  function automatic logic [7:0] gray8(int count);
    logic [7:0] binary;
    binary = 8'(count);
    return binary ^ (binary >> 1);
  endfunction
  int          requests;

  initial begin
    for (int b = 0; b < 2; b++)
      for (int a = 0; a < 32; a++)
        for (int r = 0; r < 32; r++)
          phy_regs[b][a][r] = 16'h7809;      // BMSR with link down
    phy_regs[0][0][1] = 16'h780D;
    phy_regs[0][2][1] = 16'h780D;
    phy_regs[1][1][1] = 16'h780D;
    phy_regs[0][3][9] = 16'h1234;

    #100000 rst_n = 1'b1;
    #3000000;

    // SPI reads and writes of local registers
    reg_read(16'h0000, value);  check("DEVICE_ID", value, 32'h4A455453);
    reg_read(16'h0004, value);  check("VERSION", value, 32'h00010000);
    for (int i = 0; i < 8; i++) begin
      logic [31:0] pattern;
      pattern = $urandom;
      reg_write(16'h0008, pattern);
      reg_read(16'h0008, value);
      check("SCRATCH", value, pattern);
    end
    reg_read(16'h0020, value);  check("PORT_ENABLE reset", value, 32'hFF);
    reg_read(16'h8000, value);  check("reserved reads 0", value, 0);
    reg_write(16'h9000, 32'hFFFF_FFFF);
    reg_read(16'h0034, value);  check("MDIO_POLL reset", value, 32'h1);

    // Bridge to core registers
    wait_ready();
    reg_read(16'h0160, value);  check("PORT_CFG(3) reset", value, 32'h1);
    reg_read(16'h0164, value);  check("CLASS_MAP(3) reset", value, 32'hFA50);
    reg_write(16'h0160, 32'h0055_3123);
    reg_read(16'h0160, value);  check("PORT_CFG(3)", value, 32'h0055_3123);
    check("cfg_default_vid[3]", 32'(cfg_default_vid[3]), 32'h123);
    reg_read(16'h0204, value);  check("FREE_COUNT", value, {4'd0, 12'd1047, 4'd0, 12'd1000});
    reg_read(16'h0014, value);  check("no bus error yet", value & 32'h1, 0);

    // Bridge during a core reset: error at once, no replay afterwards
    reg_write(16'h0168, 32'h0000_00F0);                // odd number of bridged accesses
    reg_write(16'h000C, 32'h1);
    reg_read(16'h0010, value);  check("STATUS during core reset", value, 0);
    requests = bus_requests;
    reg_read(16'h0160, value);  check("read in core reset", value, 0);
    reg_write(16'h0168, 32'h0000_000F);
    reg_read(16'h0014, value);  check("BUS_ERROR set", value & 32'h1, 1);
    check("no core request in reset", 32'(bus_requests - requests), 0);
    reg_write(16'h0014, 32'h1);
    reg_read(16'h0014, value);  check("BUS_ERROR cleared", value & 32'h1, 0);
    reg_write(16'h000C, 32'h0);
    #2000000;
    check("no replay after core reset", 32'(bus_requests - requests), 0);
    wait_ready();
    reg_read(16'h0168, value);  check("FLOOD_MASK(3) back to reset value", value, 32'hFF);

    // Gray counter accumulation across a core-only reset
    for (int i = 0; i < 37; i++) begin
      @(posedge core_clk) gray_fcs[5] <= gray8(i + 1);
      repeat (20) @(posedge core_clk);
    end
    #5000;
    reg_read(16'h1000 + 16'h80 * 5 + 16'h8, value);  check("RX_FCS_ERR(5)", value, 37);
    reg_write(16'h000C, 32'h1);
    for (int i = 37; i < 300; i++) begin
      @(posedge core_clk) gray_fcs[5] <= gray8(i + 1);
      repeat (3) @(posedge core_clk);
    end
    reg_write(16'h000C, 32'h0);
    wait_ready();
    reg_read(16'h1000 + 16'h80 * 5 + 16'h8, value);  check("RX_FCS_ERR(5) after core reset", value, 0);
    for (int i = 300; i < 310; i++) begin
      @(posedge core_clk) gray_fcs[5] <= gray8(i + 1);
      repeat (20) @(posedge core_clk);
    end
    #5000;
    reg_read(16'h1000 + 16'h80 * 5 + 16'h8, value);  check("RX_FCS_ERR(5) counts on", value, 10);
    reg_read(16'h1000 + 16'h80 * 4 + 16'h8, value);  check("RX_FCS_ERR(4) untouched", value, 0);

    // Table access mapping
    reg_write(16'h0300, {4'd1, 18'd0, 10'(13 * 8 + 6)});   // rule group 13, port 6
    reg_write(16'h0310, 32'h1111_1111);
    reg_write(16'h0314, 32'h2222_2222);
    reg_write(16'h0318, 32'h3333_3333);
    reg_write(16'h031C, 32'h4444_4444);
    reg_write(16'h0320, 32'h0000_0200);                   // rule bit 137 is ttl_dec
    reg_write(16'h0304, 32'd2);
    check("rule on side 1 at group*4+2", rule_ram[1][13 * 4 + 2][31:0], 32'h1111_1111);
    check("rule ttl bit at admission", 32'(ttl_bits[13 * 8 + 6]), 1);
    reg_write(16'h0300, {4'd1, 18'd0, 10'(13 * 8 + 2)});
    reg_write(16'h0320, 32'h0000_0000);
    reg_write(16'h0304, 32'd2);
    check("rule on side 0 at group*4+2", rule_ram[0][13 * 4 + 2][127:96], 32'h4444_4444);
    check("rule ttl bit clear", 32'(ttl_bits[13 * 8 + 2]), 0);
    reg_write(16'h0310, 32'h0);
    reg_write(16'h0300, {4'd1, 18'd0, 10'(13 * 8 + 6)});
    reg_write(16'h0304, 32'd1);
    reg_read(16'h0304, value);  check("TBL_CMD not busy, no error", value, 0);
    reg_read(16'h0310, value);  check("rule read DATA0", value, 32'h1111_1111);
    reg_read(16'h0320, value);  check("rule read DATA4", value, 32'h0000_0200);
    reg_write(16'h0300, {4'd0, 18'd0, 10'd517});
    reg_write(16'h0310, 32'hDEAD_BEEF);
    reg_write(16'h0314, 32'h8ABC_0123);
    reg_write(16'h0318, 32'h0000_3A5C);
    reg_write(16'h0304, 32'd2);
    check("flow entry written", {31'd0, flow_ram[517].valid}, 1);
    check("flow entry DMAC", 32'(flow_ram[517].dmac[47:16]), 32'h0123_DEAD);
    check("flow entry group", 32'(flow_ram[517].group), 32'h3A);
    reg_write(16'h0314, 32'h0);
    reg_write(16'h0304, 32'd1);
    reg_read(16'h0314, value);  check("flow read DATA1", value, 32'h8ABC_0123);
    reg_read(16'h0318, value);  check("flow read DATA2", value, 32'h0000_3A5C);
    reg_write(16'h0300, {4'd7, 18'd0, 10'd0});
    reg_write(16'h0304, 32'd1);
    reg_read(16'h0304, value);  check("bad table sets ERROR", value, 32'h4000_0000);

    // MDIO poll and host command
    #1500000;
    reg_read(16'h0024, value);  check("PHY link from poll", value & 32'hFF, 32'h25);
    reg_write(16'h0018, 32'h2);
    reg_write(16'h002C, {1'b0, 1'b1, 1'b0, 3'd0, 5'd3, 5'd9, 16'h0});
    reg_read(16'h002C, value);  check("MDIO busy", value[31], 1);
    #100000000;
    reg_read(16'h002C, value);  check("MDIO done", value[31], 0);
    reg_read(16'h0030, value);  check("MDIO read data", value, 32'h1234);
    reg_read(16'h0014, value);  check("MDIO_DONE interrupt", value & 32'h2, 32'h2);
    check("irq level", 32'(irq), 1);
    reg_write(16'h002C, {1'b0, 1'b0, 1'b1, 3'd0, 5'd6, 5'd4, 16'hBEEF});
    #100000000;
    check("MDIO write on bus 1", 32'(phy_regs[1][6][4]), 32'hBEEF);
    reads_before = 32'(phy_reads[0]);
    #1ms;
    check("poll keeps running", 32'(phy_reads[0] - reads_before > 30), 1);

    $display("longest bridged read %0d ns, deadline 640 ns", read_latency_max / 1000);
    check("bridged read inside the dummy byte", 32'(read_latency_max < 640000), 1);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "host unit tests failed");
    $finish;
  end

  initial begin
    #8ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "timeout");
  end

endmodule
