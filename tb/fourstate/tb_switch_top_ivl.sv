// =============================================================================
// tb_switch_top_ivl.sv : four-state run of switch_top after reset
// =============================================================================

`timescale 1ns / 1ps

module tb_switch_top_ivl;

  // Reset and check window
  localparam realtime RESET_LOW   = 1000.0;
  localparam realtime SETTLE      = 2000.0;    // PLL lock at 50 reference edges, then the synchronizers
  localparam realtime CHECK_SPAN  = 50000.0;
  localparam realtime SPI_START   = 10000.0;   // after the check window opens
  localparam realtime SPI_HALF    = 40.0;      // 12.5 MHz
  localparam realtime SPI_GAP     = 80.0;      // chip select high between transfers
  localparam realtime SIM_LIMIT   = 200000.0;
  localparam realtime FRAME_SPAN  = 20000.0;   // window after the frame starts
  localparam realtime MDIO_DELAY  = 100.0;     // PHY clock to out
  localparam int      FRAME_PORT  = 0;
  localparam int      FRAME_BYTES = 64;        // FCS included
  localparam int      FRAME_MAX   = 128;

  localparam logic [31:0] DEVICE_ID          = 32'h4A45_5453;
  localparam logic [31:0] BW_PROFILES        = 32'h0100_0001;
  localparam logic [15:0] FREE_COUNT_ADDRESS = 16'h0204;
  localparam logic [15:0] FEATURES_ADDRESS   = 16'h0038;
  localparam logic [15:0] PROFILES_ADDRESS   = 16'h003C;
  localparam logic [15:0] TBL_ADDR_ADDRESS   = 16'h0300;
  localparam logic [15:0] TBL_CMD_ADDRESS    = 16'h0304;
  localparam logic [15:0] TBL_DATA_ADDRESS   = 16'h0310;
  localparam logic [47:0] SOURCE_MAC         = 48'h02_00_00_00_00_10;

  // Label frame: two tags and IPv4 to a flow entry with three labels. The
  // rules of both egress ports pop both tags and push two, edit the TTL and
  // push the three labels, so the new header is 46 bytes, the largest.
  localparam int          LABEL_BYTES     = 100;              // FCS included
  localparam int          LABEL_OUT_BYTES = LABEL_BYTES + 12;
  localparam logic [47:0] LABEL_DMAC      = 48'h02_00_00_00_00_05;
  localparam logic [15:0] LABEL_OUTER_TCI = 16'hA064;         // VID 100, the lookup VID
  localparam logic [15:0] LABEL_INNER_TCI = 16'h00C8;
  localparam logic [7:0]  LABEL_IP_TTL    = 8'd64;
  localparam logic [7:0]  LABEL_MASK      = 8'b0010_0010;
  localparam logic [6:0]  LABEL_GROUP     = 7'd9;
  localparam logic [7:0]  LABEL_TTL       = 8'd200;
  localparam logic [59:0] LABEL_VALUES    = {20'hFEDCB, 20'h12345, 20'hABCDE};  // label 0 in bits 19:0
  localparam logic [8:0]  LABEL_TCS       = {3'd7, 3'd2, 3'd5};
  localparam logic [15:0] RULE_TCI_A      = 16'h6ABC;
  localparam logic [15:0] RULE_TCI_B      = 16'h2123;

  // Meter frame: one tag with DEI = 0 to a flow entry on meter METER_INDEX.
  // With CIR = EIR = 0 and CBS = 0 the frame can only be yellow, whatever
  // the cycle of its update, and the rule of port 6 keeps the tag and marks it.
  localparam int          METER_BYTES  = 90;               // FCS included, B
  localparam int          METER_PORT   = 6;
  localparam logic [47:0] METER_DMAC   = 48'h02_00_00_00_00_06;
  localparam logic [15:0] METER_TCI    = 16'hA123;         // PCP 5, DEI 0, VID 0x123
  localparam logic [7:0]  METER_INDEX  = 8'd201;
  localparam logic [19:0] METER_EBS    = 20'd2000;
  localparam logic [6:0]  METER_GROUP  = 7'd12;
  localparam int          COUNT_WORDS  = 5;                // green and yellow counters

  // CCM frame: MEP CCM_MEP, a port MEP on untagged frames of port 0 at
  // 3.33 ms, is written last, after its MAID and its remote entry. Its first
  // CCM is due at its visit in tick 0, 16 x 1,220 cycles (208 us) after the
  // core reset, once the ports are up and the peer's CCM has been received.
  localparam int          CCM_MEP         = 16;
  localparam int          CCM_REMOTE      = 5;
  localparam logic [2:0]  CCM_MEL         = 3'd4;
  localparam logic [12:0] CCM_MEPID       = 13'h0123;
  localparam logic [12:0] CCM_PEER_MEPID  = 13'h0456;
  localparam logic [31:0] CCM_PEER_SEQ    = 32'h89AB_CDEF;
  localparam logic [47:0] CCM_SOURCE      = 48'h02_00_00_00_0A_00;   // OAM_MAC of port 0
  localparam logic [47:0] CCM_PEER_SOURCE = 48'h02_00_00_00_0F_00;
  localparam logic [103:0] CCM_ICC        = "JVLFOURSTATE1";          // ICC-based MEG ID, 13 characters
  localparam int          CCM_BYTES       = 101;                     // FCS included
  localparam realtime     CCM_WAIT        = 200000.0;
  localparam logic [15:0] STATUS_ADDRESS        = 16'h0010;
  localparam logic [15:0] OAM_MAC_LO_ADDRESS    = 16'h050C;
  localparam logic [15:0] OAM_MAC_HI_ADDRESS    = 16'h0510;
  localparam logic [15:0] MEP_STATUS_ADDRESS    = 16'h3000 + 16'(4 * CCM_MEP);
  localparam logic [15:0] OAM_TX_FRAMES_ADDRESS = 16'h1060;   // port 0, counter 24
  localparam logic [15:0] CCM_RX_ADDRESS        = 16'h106C;   // port 0, counter 27
  localparam realtime     CCM_SIM_LIMIT         = 400000.0;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------
  logic        clk_ref = 1'b0;
  logic        rst_n   = 1'b0;
  logic [7:0]  rgmii_rxc    = '0;
  logic [7:0]  rgmii_rx_ctl = '0;
  logic [31:0] rgmii_rxd    = '0;
  wire  [7:0]  rgmii_txc, rgmii_tx_ctl;
  wire  [31:0] rgmii_txd;
  wire  [7:0]  phy_rst_n;
  wire  [1:0]  mdc;
  wire  [1:0]  mdio;
  logic [1:0]  phy_int_n = 2'b11;
  logic        spi_sck  = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq_n;
  wire  [7:0]  led_link, led_act;

  // Board pull-ups on both MDIO lines
  pullup (mdio[0]);
  pullup (mdio[1]);

  // ---------------------------------------------------------------------------
  // Frame option
  // ---------------------------------------------------------------------------
  // +frame=unicast or +frame=broadcast sends one frame on FRAME_PORT once
  // every port is up, so the flow table and the rule RAMs are read.
  // +frame=label first writes a flow entry and two rules, and the frame must
  // leave ports 1 and 5 with the labels. +wrong_label writes label 2 with its
  // lowest value bit inverted and leaves the expected bytes as they are.
  // +frame=meter writes a meter, a rule with dei_mark and a flow entry on that
  // meter, and the frame must leave port 6 yellow, which +wrong_meter turns
  // into an expected green.
  // +frame=ccm writes a MEP with its MAID and remote entry, sends the CCM of
  // that remote MEP, and the MEP's first CCM must leave port 0 while the
  // remote entry holds the received sequence number. +wrong_sequence expects
  // the next sequence number in both.
  string frame_kind     = "";
  logic  traffic        = 1'b0;
  logic  labelled       = 1'b0;
  logic  metered        = 1'b0;
  logic  ccm_run        = 1'b0;
  logic  wrong_label    = 1'b0;
  logic  wrong_meter    = 1'b0;
  logic  wrong_sequence = 1'b0;

  initial begin
    if ($value$plusargs("frame=%s", frame_kind)) begin
      if (frame_kind != "unicast" && frame_kind != "broadcast" && frame_kind != "label" &&
          frame_kind != "meter" && frame_kind != "ccm")
        $fatal(1, "+frame=%s: unicast, broadcast, label, meter or ccm expected", frame_kind);
      traffic  = 1'b1;
      labelled = frame_kind == "label";
      metered  = frame_kind == "meter";
      ccm_run  = frame_kind == "ccm";
    end
    wrong_label    = $test$plusargs("wrong_label");
    wrong_meter    = $test$plusargs("wrong_meter");
    wrong_sequence = $test$plusargs("wrong_sequence");
  end

  switch_top dut (.*);

  // ---------------------------------------------------------------------------
  // MDIO PHYs, frame option only
  // ---------------------------------------------------------------------------
  // Any address answers a read, BMSR (register 1) with the link up and every
  // other register with 0. Writes are ignored.
  logic [1:0] phy_low = '0;

  for (genvar b = 0; b < 2; b++) begin : g_phy
    integer      ones = 0, count = 0;
    logic [13:0] header;
    logic [15:0] value;

    assign mdio[b] = phy_low[b] ? 1'b0 : 1'bz;

    always @(posedge mdc[b]) if (traffic) begin
      if (count == 0) begin
        if (mdio[b] === 1'b0 && ones >= 32) count = 1;
        ones = (mdio[b] === 1'b1) ? ones + 1 : 0;
      end else begin
        count  = count + 1;
        header = {header[12:0], mdio[b] === 1'b1};
        if (count == 14 && header[11:10] != 2'b10) count = 0;
        if (count == 14) value = (header[4:0] == 5'd1) ? 16'h796D : 16'h0000;
        if (count == 15) phy_low[b] <= #(MDIO_DELAY) 1'b1;
        if (count >= 16 && count <= 31) phy_low[b] <= #(MDIO_DELAY) !value[31 - count];
        if (count == 32) begin
          phy_low[b] <= #(MDIO_DELAY) 1'b0;
          count = 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  always #20.0 clk_ref = ~clk_ref;

  // Receive clocks at 125 MHz, each port with its own phase
  for (genvar i = 0; i < 8; i++) begin : g_rxc
    initial begin
      #(0.7 * i + 0.3);
      forever #4.0 rgmii_rxc[i] = ~rgmii_rxc[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  localparam int SIGNALS = 11;

  string  names [SIGNALS] = '{"rgmii_txc", "rgmii_tx_ctl", "rgmii_txd", "phy_rst_n", "mdc",
                              "mdio", "spi_miso released", "spi_miso driven", "irq_n",
                              "led_link", "led_act"};
  integer bad_samples [SIGNALS];
  integer samples = 0;
  integer txc_edges = 0;
  integer passed = 0, failed = 0;
  logic   checking = 1'b0;

  task automatic flag(input int index, input logic bad);
    if (bad) begin
      if (bad_samples[index] == 0)
        $display("FAIL %t: %s unknown (txd %h tx_ctl %b txc %b miso %b mdio %b)", $realtime,
                 names[index], rgmii_txd, rgmii_tx_ctl, rgmii_txc, spi_miso, mdio);
      $fflush();
      bad_samples[index] = bad_samples[index] + 1;
    end
  endtask

  // X on a vector shows as X in its reduction, Z as X too
  task automatic sample();
    samples = samples + 1;
    flag(0,  ^rgmii_txc    === 1'bx);
    flag(1,  ^rgmii_tx_ctl === 1'bx);
    flag(2,  ^rgmii_txd    === 1'bx);
    flag(3,  ^phy_rst_n    === 1'bx);
    flag(4,  ^mdc          === 1'bx);
    flag(5,  ^mdio         === 1'bx);
    flag(6,  spi_cs_n && spi_miso !== 1'bz);
    flag(7,  !spi_cs_n && ^spi_miso === 1'bx);
    flag(8,  ^irq_n        === 1'bx);
    flag(9,  ^led_link     === 1'bx);
    flag(10, ^led_act      === 1'bx);
  endtask

  // Sample on every edge of each pin clock, and on a 1 ns grid to catch the
  // core_clk and reg_clk edges, which have no pin.
  // The grid is offset by half a step, so it never meets a pin change of the
  // testbench in the same time step.
  always @(clk_ref or rgmii_rxc or rgmii_txc) if (checking) #0.01 sample();

  initial begin
    #0.5;
    forever #1.0 if (checking) sample();
  end

  always @(posedge rgmii_txc[0]) if (checking) txc_edges = txc_edges + 1;

  // Egress frames, counted at the rising TX_CTL of each port
  integer egress_frames [8];
  integer egress_total = 0;

  for (genvar p = 0; p < 8; p++) begin : g_egress
    logic last_ctl = 1'b0;

    initial egress_frames[p] = 0;

    always @(posedge rgmii_txc[p]) begin
      if (rgmii_tx_ctl[p] === 1'b1 && last_ctl === 1'b0) begin
        egress_frames[p] = egress_frames[p] + 1;
        egress_total     = egress_total + 1;
      end
      last_ctl = rgmii_tx_ctl[p];
    end
  end

  task automatic check(input logic ok, input string name);
    if (ok === 1'b1) passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("FAIL %t: %s", $realtime, name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // SPI host, mode 0, MISO taken at each rising SCK edge
  // ---------------------------------------------------------------------------
  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] out_bits;
    logic [63:0] in_bits;
    out_bits = {8'h03, address, 8'h00, 32'h0};
    spi_cs_n = 1'b0;
    for (int b = 63; b >= 0; b--) begin
      spi_mosi = out_bits[b];
      #(SPI_HALF);
      spi_sck    = 1'b1;
      in_bits[b] = spi_miso;
      #(SPI_HALF);
      spi_sck = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    data = in_bits[31:0];
    #(SPI_GAP);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [55:0] out_bits;
    out_bits = {8'h02, address, data};
    spi_cs_n = 1'b0;
    for (int b = 55; b >= 0; b--) begin
      spi_mosi = out_bits[b];
      #(SPI_HALF);
      spi_sck = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP);
  endtask

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------
  // The data words are written before the call, which writes TBL_ADDR and the
  // write command and reads TBL_CMD until BUSY clears. An OAM table operation
  // may wait several microseconds for a CCM in progress, so it gets 20 reads.
  int table_polls = 4;

  task automatic table_command(input logic [31:0] command, input string name);
    logic [31:0] status;
    int          polls = 0;
    spi_write(TBL_CMD_ADDRESS, command);
    do begin
      spi_read(TBL_CMD_ADDRESS, status);
      polls++;
    end while (status[31] !== 1'b0 && polls < table_polls);
    check(status[31:30] === 2'b00, $sformatf("%s (TBL_CMD 0x%h after %0d reads)", name, status, polls));
  endtask

  task automatic table_write(input logic [3:0] table_code, input logic [9:0] index, input string name);
    spi_write(TBL_ADDR_ADDRESS, {table_code, 18'd0, index});
    table_command(32'd2, {name, " written"});
  endtask

  // Set of a flow key: XOR of the eight bytes of {VID, DMAC}
  function automatic logic [7:0] flow_set(input logic [11:0] vid, input logic [47:0] dmac);
    logic [63:0] key = {4'd0, vid, dmac};
    logic [7:0]  set = '0;
    for (int i = 0; i < 8; i++) set ^= key[8*i +: 8];
    return set;
  endfunction

  // Rule of one egress port, TBL_DATA4 down to TBL_DATA0
  function automatic logic [159:0] label_rule(input logic ttl_copy, input logic multicast);
    logic [143:0] rule = '0;
    rule[127:112] = RULE_TCI_A;
    rule[111:96]  = RULE_TCI_B;
    rule[129:128] = 2'd3;          // label_count
    rule[130]     = 1'b1;          // tpid_a, 0x88A8
    rule[132:131] = 2'd2;          // push_count
    rule[136:135] = 2'd2;          // pop_count
    rule[137]     = 1'b1;          // ttl_dec
    rule[140]     = ttl_copy;
    rule[141]     = multicast;
    return {16'd0, rule};
  endfunction

  task automatic write_rule(input int port, input logic ttl_copy, input logic multicast);
    logic [159:0] words = label_rule(ttl_copy, multicast);
    for (int w = 0; w < 5; w++) spi_write(TBL_DATA_ADDRESS + 16'(4 * w), words[32*w +: 32]);
    table_write(4'd1, {LABEL_GROUP, 3'(port)}, $sformatf("rule of group %0d, port %0d", LABEL_GROUP, port));
  endtask

  task automatic write_label_flow();
    logic [19:0] last = LABEL_VALUES[59:40] ^ 20'(wrong_label);
    spi_write(TBL_DATA_ADDRESS + 16'h00, LABEL_DMAC[31:0]);
    spi_write(TBL_DATA_ADDRESS + 16'h04, {1'b1, 3'd0, LABEL_OUTER_TCI[11:0], LABEL_DMAC[47:32]});
    spi_write(TBL_DATA_ADDRESS + 16'h08, {17'd0, LABEL_GROUP, LABEL_MASK});
    spi_write(TBL_DATA_ADDRESS + 16'h14, {LABEL_TTL, 1'b0, LABEL_TCS[2:0], LABEL_VALUES[19:0]});
    spi_write(TBL_DATA_ADDRESS + 16'h18, {9'd0, LABEL_TCS[5:3], LABEL_VALUES[39:20]});
    spi_write(TBL_DATA_ADDRESS + 16'h1C, {9'd0, LABEL_TCS[8:6], last});
    table_write(4'd0, {flow_set(LABEL_OUTER_TCI[11:0], LABEL_DMAC), 2'd0}, "flow entry with three labels");
  endtask

  // Meter, rule and flow entry of the meter frame
  // TBL_DATA0 to TBL_DATA2 and TBL_DATA4 still hold their reset value 0 when
  // the meter is written (CIR_INC, EIR_INC, CBS, CF and CM), so only EBS is
  // written. This keeps the tables done before the ports come up.
  task automatic write_meter_tables();
    spi_write(TBL_DATA_ADDRESS + 16'h0C, 32'(METER_EBS));
    table_write(4'd3, 10'(METER_INDEX), $sformatf("meter %0d with CIR = EIR = 0, CBS = 0, EBS = %0d",
                                                  METER_INDEX, METER_EBS));

    spi_write(TBL_DATA_ADDRESS + 16'h0C, 32'd0);
    spi_write(TBL_DATA_ADDRESS + 16'h10, 32'h0000_8000);
    table_write(4'd1, {METER_GROUP, 3'(METER_PORT)},
                $sformatf("rule of group %0d, port %0d, dei_mark only", METER_GROUP, METER_PORT));

    spi_write(TBL_DATA_ADDRESS + 16'h00, METER_DMAC[31:0]);
    spi_write(TBL_DATA_ADDRESS + 16'h04, {1'b1, 3'd0, METER_TCI[11:0], METER_DMAC[47:32]});
    spi_write(TBL_DATA_ADDRESS + 16'h08, {17'd0, METER_GROUP, 8'(1 << METER_PORT)});
    spi_write(TBL_DATA_ADDRESS + 16'h0C, {22'd0, 1'b1, 1'b0, METER_INDEX});
    table_write(4'd2, {flow_set(METER_TCI[11:0], METER_DMAC), 2'd0},
                $sformatf("flow entry with meter %0d", METER_INDEX));

    // counter snapshot address, ready for the read after the frame
    spi_write(TBL_ADDR_ADDRESS, {4'd4, 18'd0, 2'd0, METER_INDEX});
  endtask

  // MAID byte i: ICC-based format 32, length 13, then zeros
  function automatic logic [7:0] maid_byte(input int i);
    if (i == 0) return 8'd1;
    if (i == 1) return 8'd32;
    if (i == 2) return 8'd13;
    if (i < 16) return CCM_ICC[8 * (15 - i) +: 8];
    return 8'd0;
  endfunction

  // OAM_MAC of port 0, both MAID halves and the remote entry, then the MEP
  // with automatic RDI. Accesses at 0x0100 and above end with BUS_ERROR until
  // STATUS.CORE_READY reads 1, so it is read first.
  task automatic write_ccm_tables();
    logic [31:0] status;
    int          polls = 0;
    do begin
      spi_read(STATUS_ADDRESS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 20);
    check(status[0] === 1'b1, $sformatf("STATUS.CORE_READY set (0x%h after %0d reads)", status, polls));
    table_polls = 20;
    spi_write(OAM_MAC_LO_ADDRESS, CCM_SOURCE[31:0]);
    spi_write(OAM_MAC_HI_ADDRESS, {16'd0, CCM_SOURCE[47:32]});
    for (int half = 0; half < 2; half++) begin
      for (int k = 0; k < 6; k++)
        spi_write(TBL_DATA_ADDRESS + 16'(4 * k), {maid_byte(24 * half + 4 * k), maid_byte(24 * half + 4 * k + 1),
                                                  maid_byte(24 * half + 4 * k + 2), maid_byte(24 * half + 4 * k + 3)});
      table_write(4'd7, 10'(2 * CCM_MEP + half), $sformatf("MAID half %0d of MEP %0d", half, CCM_MEP));
    end
    spi_write(TBL_DATA_ADDRESS, {1'b1, 9'd0, 6'(CCM_MEP), 3'd0, CCM_PEER_MEPID});
    table_write(4'd8, 10'(CCM_REMOTE), $sformatf("remote entry %0d", CCM_REMOTE));
    spi_write(TBL_DATA_ADDRESS, {1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 3'd0, 1'b0, 3'd1, 1'b0, CCM_MEL, 3'd0, CCM_MEPID});
    spi_write(TBL_DATA_ADDRESS + 16'h04, 32'd0);
    table_write(4'd6, 10'(CCM_MEP), $sformatf("MEP %0d on port 0 at 3.33 ms", CCM_MEP));
  endtask

  // ---------------------------------------------------------------------------
  // RGMII frame source
  // ---------------------------------------------------------------------------
  // Each nibble is set a quarter period ahead of the edge that takes it, low
  // nibble and DV for the rising edge, high nibble and DV for the falling one.
  logic [7:0] frame_byte [FRAME_MAX + 8];
  int         frame_length;

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int k = 0; k < 8; k++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [31:0] crc32(input int first, input int last);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = first; i <= last; i++) crc = crc_step(crc, frame_byte[i]);
    return ~crc;
  endfunction

  // Header checksum of the 20 bytes from first, taken with the checksum field zero
  function automatic logic [15:0] ip_checksum(input int first);
    logic [16:0] sum = '0;
    for (int i = 0; i < 20; i += 2)
      if (i != 10) begin
        sum = sum + {frame_byte[first + i], frame_byte[first + i + 1]};
        sum = sum[15:0] + 17'(sum[16]);
      end
    return ~sum[15:0];
  endfunction

  // CCM without FCS, untagged, with RDI 0 and interval code 1
  logic [7:0] ccm_byte [97];

  task automatic build_ccm(input logic [47:0] source, input logic [12:0] mepid,
                           input logic [31:0] sequence_number);
    for (int i = 0; i < 97; i++) ccm_byte[i] = 8'd0;
    for (int i = 0; i < 6; i++) begin
      ccm_byte[i]     = 48'h01_80_C2_00_00_30 >> (40 - 8 * i);
      ccm_byte[6 + i] = source[47 - 8*i -: 8];
    end
    ccm_byte[5] = {5'b00110, CCM_MEL};
    {ccm_byte[12], ccm_byte[13]} = 16'h8902;
    {ccm_byte[14], ccm_byte[15], ccm_byte[16], ccm_byte[17]} = {CCM_MEL, 5'd0, 8'd1, 8'd1, 8'd70};
    {ccm_byte[18], ccm_byte[19], ccm_byte[20], ccm_byte[21]} = sequence_number;
    {ccm_byte[22], ccm_byte[23]} = {3'd0, mepid};
    for (int i = 0; i < 48; i++) ccm_byte[24 + i] = maid_byte(i);
    {ccm_byte[88], ccm_byte[89], ccm_byte[90], ccm_byte[91]} = 32'h0200_0102;
    {ccm_byte[92], ccm_byte[93], ccm_byte[94], ccm_byte[95]} = 32'h0400_0101;
  endtask

  // The peer's CCM in frame_byte, behind the preamble
  task automatic build_peer_ccm();
    build_ccm(CCM_PEER_SOURCE, CCM_PEER_MEPID, CCM_PEER_SEQ);
    for (int i = 0; i < 7; i++) frame_byte[i] = 8'h55;
    frame_byte[7] = 8'hD5;
    for (int i = 0; i < 97; i++) frame_byte[8 + i] = ccm_byte[i];
  endtask

  // Frame bytes from index 8 on, behind the preamble. The label frame is
  // two-tagged IPv4 with a valid header checksum.
  task automatic build_frame(input logic [47:0] destination);
    logic [15:0] checksum;
    for (int i = 0; i < 7; i++) frame_byte[i] = 8'h55;
    frame_byte[7] = 8'hD5;
    for (int i = 0; i < 6; i++) begin
      frame_byte[8 + i]  = destination[47 - 8*i -: 8];
      frame_byte[14 + i] = SOURCE_MAC[47 - 8*i -: 8];
    end
    for (int i = 20; i < frame_length + 4; i++) frame_byte[i] = 8'(i);
    if (metered) begin
      {frame_byte[20], frame_byte[21], frame_byte[22], frame_byte[23]} = {16'h8100, METER_TCI};
      {frame_byte[24], frame_byte[25]} = 16'h88B5;
    end else if (!labelled) begin
      frame_byte[20] = 8'h88;
      frame_byte[21] = 8'hB5;
    end else begin
      {frame_byte[20], frame_byte[21], frame_byte[22], frame_byte[23]} = {16'h88A8, LABEL_OUTER_TCI};
      {frame_byte[24], frame_byte[25], frame_byte[26], frame_byte[27]} = {16'h8100, LABEL_INNER_TCI};
      {frame_byte[28], frame_byte[29]} = 16'h0800;
      {frame_byte[30], frame_byte[31], frame_byte[32], frame_byte[33]} = {8'h45, 8'h00, 16'(frame_length - 4 - 22)};
      {frame_byte[34], frame_byte[35], frame_byte[36], frame_byte[37]} = 32'h1234_4000;
      {frame_byte[38], frame_byte[39], frame_byte[40], frame_byte[41]} = {LABEL_IP_TTL, 8'd17, 16'h0000};
      {frame_byte[42], frame_byte[43], frame_byte[44], frame_byte[45]} = 32'h0A00_0001;
      {frame_byte[46], frame_byte[47], frame_byte[48], frame_byte[49]} = 32'h0A00_0005;
      checksum = ip_checksum(30);
      {frame_byte[40], frame_byte[41]} = checksum;
    end
  endtask

  task automatic send_frame();
    logic [31:0] fcs;
    fcs = crc32(8, frame_length + 3);
    for (int i = 0; i < 4; i++) frame_byte[frame_length + 4 + i] = fcs[8*i +: 8];

    for (int i = 0; i < frame_length + 8; i++) begin
      @(negedge rgmii_rxc[FRAME_PORT]) #2.0;
      rgmii_rxd[4*FRAME_PORT +: 4] = frame_byte[i][3:0];
      rgmii_rx_ctl[FRAME_PORT]     = 1'b1;
      @(posedge rgmii_rxc[FRAME_PORT]) #2.0;
      rgmii_rxd[4*FRAME_PORT +: 4] = frame_byte[i][7:4];
    end
    @(negedge rgmii_rxc[FRAME_PORT]) #2.0;
    rgmii_rxd[4*FRAME_PORT +: 4] = 4'h0;
    rgmii_rx_ctl[FRAME_PORT]     = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Egress capture
  // ---------------------------------------------------------------------------
  // The first frame of each port is kept with its preamble, taken 1 ns after
  // each TXC edge, low nibble on the rising edge.
  localparam int EGRESS_MAX = FRAME_MAX + 8 + 20;

  logic [7:0] egress_byte   [8 * EGRESS_MAX];
  integer     egress_length [8];

  for (genvar p = 0; p < 8; p++) begin : g_capture
    logic [3:0] low;
    logic       active = 1'b0;
    integer     count  = 0;

    initial egress_length[p] = -1;

    always @(posedge rgmii_txc[p]) begin
      #1.0;
      if (rgmii_tx_ctl[p] === 1'b1) begin
        low    = rgmii_txd[4*p +: 4];
        active = 1'b1;
      end else if (active) begin
        active = 1'b0;
        if (egress_length[p] < 0) egress_length[p] = count;
      end
    end

    always @(negedge rgmii_txc[p]) begin
      #1.0;
      if (active && egress_length[p] < 0) begin
        if (count < EGRESS_MAX) egress_byte[p * EGRESS_MAX + count] = {rgmii_txd[4*p +: 4], low};
        count = count + 1;
      end
    end
  end

  // Expected label copy with preamble and FCS: the new header of 46 bytes,
  // then the received bytes from 34 on. Port 1 copies the edited IPv4 TTL
  // into the labels under 0x8847, port 5 takes the flow's TTL under 0x8848.
  logic [7:0] expect_byte [EGRESS_MAX];

  task automatic build_expected(input int port);
    logic [7:0]   ip_ttl    = LABEL_IP_TTL - 8'd1;
    logic [7:0]   label_ttl = port == 5 ? LABEL_TTL : ip_ttl;
    logic [175:0] words;
    logic [31:0]  fcs = 32'hFFFF_FFFF;
    logic [15:0]  checksum;
    int           n;

    // MACs, tags, EtherType and labels
    words = {16'h88A8, RULE_TCI_A, 16'h8100, RULE_TCI_B, 16'h8800 | (port == 5 ? 16'h48 : 16'h47),
             LABEL_VALUES[19:0], LABEL_TCS[2:0], 1'b0, label_ttl,
             LABEL_VALUES[39:20], LABEL_TCS[5:3], 1'b0, label_ttl,
             LABEL_VALUES[59:40], LABEL_TCS[8:6], 1'b1, label_ttl};
    for (int i = 0; i < 20; i++) expect_byte[i] = frame_byte[i];
    for (int i = 0; i < 22; i++) expect_byte[20 + i] = words[175 - 8*i -: 8];
    n = 42;

    // IPv4 bytes 0 to 11, the checksum recomputed in full
    for (int i = 30; i < 50; i++) expect_byte[n + i - 30] = frame_byte[i];
    frame_byte[38] = ip_ttl;
    checksum = ip_checksum(30);
    frame_byte[38] = LABEL_IP_TTL;
    expect_byte[n + 8] = ip_ttl;
    {expect_byte[n + 10], expect_byte[n + 11]} = checksum;
    n = n + 12;

    // received bytes from H = 34 on, then the FCS
    for (int i = 42; i < frame_length + 4; i++) begin
      expect_byte[n] = frame_byte[i];
      n = n + 1;
    end
    for (int i = 8; i < n; i++) fcs = crc_step(fcs, expect_byte[i]);
    fcs = ~fcs;
    for (int i = 0; i < 4; i++) expect_byte[n + i] = fcs[8*i +: 8];
  endtask

  // Expected meter copy: the received frame with the DEI of its tag set when
  // yellow, and a new FCS
  task automatic build_meter_expected(input logic yellow);
    logic [31:0] fcs = 32'hFFFF_FFFF;
    for (int i = 0; i < frame_length + 4; i++) expect_byte[i] = frame_byte[i];
    expect_byte[22][4] = yellow;
    for (int i = 8; i < frame_length + 4; i++) fcs = crc_step(fcs, expect_byte[i]);
    fcs = ~fcs;
    for (int i = 0; i < 4; i++) expect_byte[frame_length + 4 + i] = fcs[8*i +: 8];
  endtask

  // Expected first CCM of the MEP, sequence number 0, with preamble and FCS
  task automatic build_ccm_expected();
    logic [31:0] fcs = 32'hFFFF_FFFF;
    build_ccm(CCM_SOURCE, CCM_MEPID, 32'(wrong_sequence));
    for (int i = 0; i < 7; i++) expect_byte[i] = 8'h55;
    expect_byte[7] = 8'hD5;
    for (int i = 0; i < 97; i++) expect_byte[8 + i] = ccm_byte[i];
    for (int i = 8; i < 105; i++) fcs = crc_step(fcs, expect_byte[i]);
    fcs = ~fcs;
    for (int i = 0; i < 4; i++) expect_byte[105 + i] = fcs[8*i +: 8];
  endtask

  // Byte compare of the first frame of a port, with the first difference
  task automatic compare_copy(input int port, input int out_bytes, input string name);
    int    first_bad = -1;
    string text      = "";
    for (int i = 0; i < egress_length[port] && i < EGRESS_MAX; i++)
      text = {text, $sformatf("%h", egress_byte[port * EGRESS_MAX + i])};
    $display("port %0d: %s", port, text);
    for (int i = 0; i < out_bytes + 8 && i < egress_length[port]; i++)
      if (first_bad < 0 && egress_byte[port * EGRESS_MAX + i] !== expect_byte[i]) first_bad = i;
    if (first_bad >= 0)
      $display("port %0d: byte %0d is 0x%h, 0x%h expected", port, first_bad,
               egress_byte[port * EGRESS_MAX + first_bad], expect_byte[first_bad]);
    check(egress_length[port] == out_bytes + 8 && first_bad < 0,
          $sformatf("port %0d sends the %0d bytes of the %s (%0d bytes with preamble, first difference at %0d)",
                    port, out_bytes, name, egress_length[port], first_bad));
  endtask

  task automatic check_label_copy(input int port);
    build_expected(port);
    compare_copy(port, LABEL_OUT_BYTES, "label copy");
  endtask

  // ---------------------------------------------------------------------------
  // Meter counters
  // ---------------------------------------------------------------------------
  // Snapshot through table code 4, whose address is already in TBL_ADDR. Only
  // the green and yellow counters (entry bits 159:0) are read.
  logic [32*COUNT_WORDS-1:0] counts;

  // Icarus leaves an indexed part-select unchanged as a task output, so each
  // word goes through a variable.
  task automatic read_meter_counters();
    logic [31:0] word;
    table_command(32'd1, $sformatf("counters of meter %0d read", METER_INDEX));
    for (int w = 0; w < COUNT_WORDS; w++) begin
      spi_read(TBL_DATA_ADDRESS + 16'(4 * w), word);
      counts[32*w +: 32] = word;
    end
  endtask

  // Remote entry through table code 8, TBL_DATA0 to TBL_DATA2
  logic [95:0] remote_words;

  task automatic read_remote();
    logic [31:0] word;
    spi_write(TBL_ADDR_ADDRESS, {4'd8, 18'd0, 10'(CCM_REMOTE)});
    table_command(32'd1, $sformatf("remote entry %0d read", CCM_REMOTE));
    for (int w = 0; w < 3; w++) begin
      spi_read(TBL_DATA_ADDRESS + 16'(4 * w), word);
      remote_words[32*w +: 32] = word;
    end
  endtask

  task automatic check_meter_counters(input logic yellow);
    logic [39:0] green_frames  = counts[39:0];
    logic [39:0] green_bytes   = counts[79:40];
    logic [39:0] yellow_frames = counts[119:80];
    logic [39:0] yellow_bytes  = counts[159:120];
    string       expected      = "green";
    string       other         = "yellow";
    if (yellow) begin
      expected = "yellow";
      other    = "green";
    end
    $display("meter %0d: green %0d frames %0d bytes, yellow %0d frames %0d bytes", METER_INDEX,
             green_frames, green_bytes, yellow_frames, yellow_bytes);
    check(yellow ? yellow_frames === 40'd1 && yellow_bytes === 40'(METER_BYTES)
                 : green_frames === 40'd1 && green_bytes === 40'(METER_BYTES),
          $sformatf("meter %0d counts one %s frame of %0d bytes", METER_INDEX, expected, METER_BYTES));
    check(yellow ? green_frames === 40'd0 && green_bytes === 40'd0
                 : yellow_frames === 40'd0 && yellow_bytes === 40'd0,
          $sformatf("meter %0d counts no %s frame", METER_INDEX, other));
  endtask

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------
  // +snapshot=FILE writes the value of every DUT signal to a VCD file at the
  // end of the check window, or at +snapshot_ns=N, for xsnapshot.py.
  string   snapshot_file = "";
  realtime snapshot_at;

  task automatic snapshot();
    $dumpfile(snapshot_file);
    $dumpvars(0, dut);
    #0.001 $dumpoff;
  endtask

  initial
    if ($value$plusargs("snapshot=%s", snapshot_file) &&
        $value$plusargs("snapshot_ns=%f", snapshot_at)) begin
      #(snapshot_at) snapshot();
      snapshot_file = "";
    end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic [31:0]  id, features, profiles;
  logic [31:0]  free_before, free_after;
  logic [159:0] rule_words;
  logic [31:0]  mep_status, oam_tx_frames, ccm_rx;
  integer       check_ns = int'(CHECK_SPAN);

  function automatic logic [12:0] free_cells(input logic [31:0] free_count);
    return 13'(free_count[11:0]) + 13'(free_count[27:16]);
  endfunction

  initial begin
    $timeformat(-9, 2, " ns", 0);
    for (int k = 0; k < SIGNALS; k++) bad_samples[k] = 0;

    // The netlist run takes a shorter window
    if ($value$plusargs("check_ns=%d", check_ns))
      $display("check window set to %0d ns", check_ns);

    #(RESET_LOW) rst_n = 1'b1;
    #(SETTLE) checking = 1'b1;
    $display("check window opens at %t", $realtime);

    #(SPI_START) spi_read(16'h0000, id);
    $display("DEVICE_ID read 0x%h", id);

    // The tables are written while the ports come up
    if (labelled) begin
      spi_read(FEATURES_ADDRESS, features);
      check(features[0] === 1'b1, $sformatf("FEATURES.MPLS_PUSH set (0x%h)", features));
      write_rule(1, 1'b1, 1'b0);
      rule_words = label_rule(1'b0, 1'b1);
      spi_write(TBL_DATA_ADDRESS + 16'h10, rule_words[159:128]);
      table_write(4'd1, {LABEL_GROUP, 3'd5}, $sformatf("rule of group %0d, port 5", LABEL_GROUP));
      write_label_flow();
      $display("tables written at %t%s", $realtime, wrong_label ? ", label 2 with a wrong bit" : "");
    end

    if (metered) begin
      spi_read(PROFILES_ADDRESS, profiles);
      check(profiles === BW_PROFILES, $sformatf("BW_PROFILES reads 0x%h", profiles));
      write_meter_tables();
      $display("tables written at %t", $realtime);
      if (wrong_meter) $display("green expected");
    end

    if (ccm_run) begin
      write_ccm_tables();
      $display("tables written at %t", $realtime);
      if (wrong_sequence) $display("sequence numbers one higher expected");
    end

    if (traffic) begin
      wait (led_link === 8'hFF);
      $display("every port up at %t", $realtime);
      spi_read(FREE_COUNT_ADDRESS, free_before);
      $display("FREE_COUNT 0x%h, %s frame on port %0d", free_before, frame_kind, FRAME_PORT);
      frame_length = ccm_run ? CCM_BYTES : labelled ? LABEL_BYTES : metered ? METER_BYTES : FRAME_BYTES;
      if (ccm_run)
        build_peer_ccm();
      else
        build_frame(frame_kind == "unicast"   ? 48'h02_00_00_00_00_01 :
                    frame_kind == "broadcast" ? 48'hFF_FF_FF_FF_FF_FF :
                    labelled                  ? LABEL_DMAC : METER_DMAC);
      send_frame();
      check_ns = int'($realtime + FRAME_SPAN - RESET_LOW - SETTLE);

      // No wait before the snapshot, because its command lands 4.6 us after
      // the frame ends, later than the longest update latency of a short
      // frame (2.5 us).
      if (metered) begin
        read_meter_counters();
        spi_read(FREE_COUNT_ADDRESS, free_after);
        check_ns = int'($realtime + 1000.0 - RESET_LOW - SETTLE);
      end else if (ccm_run) begin
        for (int t = 0; t < int'(CCM_WAIT / 1000.0) && egress_frames[0] == 0; t++) #(1000.0);
        $display("%0d frames on port 0 at %t", egress_frames[0], $realtime);
        #(2000.0);
        spi_read(MEP_STATUS_ADDRESS, mep_status);
        spi_read(OAM_TX_FRAMES_ADDRESS, oam_tx_frames);
        spi_read(CCM_RX_ADDRESS, ccm_rx);
        read_remote();
        spi_read(FREE_COUNT_ADDRESS, free_after);
        check_ns = int'($realtime + 1000.0 - RESET_LOW - SETTLE);
      end else
        #(FRAME_SPAN / 2) spi_read(FREE_COUNT_ADDRESS, free_after);
      $display("FREE_COUNT 0x%h after the frame", free_after);
    end

    #(RESET_LOW + SETTLE + check_ns - $realtime);
    if (snapshot_file != "") snapshot();
    checking = 1'b0;

    for (int k = 0; k < SIGNALS; k++)
      check(bad_samples[k] == 0, $sformatf("%s known after reset (%0d of %0d samples unknown)",
                                           names[k], bad_samples[k], samples));
    check(txc_edges > 1000, $sformatf("rgmii_txc running (%0d edges)", txc_edges));
    check(id === DEVICE_ID, $sformatf("DEVICE_ID reads 0x%h", id));

    // A miss floods to every other port, as every entry starts invalid.
    if (traffic) begin
      for (int p = 0; p < 8; p++)
        $display("port %0d: %0d egress frames", p, egress_frames[p]);
      if (metered) begin
        check(egress_total == 1 && egress_frames[METER_PORT] == 1,
              $sformatf("meter frame sent once on port %0d only (%0d egress frames)", METER_PORT, egress_total));
        build_meter_expected(!wrong_meter);
        if (wrong_meter) compare_copy(METER_PORT, METER_BYTES, "green copy");
        else compare_copy(METER_PORT, METER_BYTES, "yellow copy");
        check_meter_counters(!wrong_meter);
      end else if (ccm_run) begin
        check(egress_total == 1 && egress_frames[0] == 1,
              $sformatf("CCM of MEP %0d sent once on port 0 only (%0d egress frames)", CCM_MEP, egress_total));
        build_ccm_expected();
        compare_copy(0, CCM_BYTES, $sformatf("CCM of MEP %0d", CCM_MEP));
        check(mep_status === 32'd0, $sformatf("MEP_STATUS of MEP %0d reads 0x%h, no defect", CCM_MEP, mep_status));
        check(oam_tx_frames === 32'd1 && ccm_rx === 32'd1,
              $sformatf("port 0 counts one OAM frame sent and one CCM received (%0d and %0d)", oam_tx_frames,
                        ccm_rx));
        $display("remote entry %0d: 0x%h 0x%h 0x%h", CCM_REMOTE, remote_words[31:0], remote_words[63:32],
                 remote_words[95:64]);
        check(remote_words[63:0] === {32'h0000_0098, 1'b1, 9'd0, 6'(CCM_MEP), 3'd0, CCM_PEER_MEPID},
              $sformatf("remote entry %0d of MEP %0d has seen a valid CCM with psUp and isUp", CCM_REMOTE,
                        CCM_MEP));
        check(remote_words[95:64] === CCM_PEER_SEQ + 32'(wrong_sequence),
              $sformatf("remote entry %0d holds sequence number 0x%h", CCM_REMOTE,
                        CCM_PEER_SEQ + 32'(wrong_sequence)));
      end else if (!labelled)
        check(egress_total == 7 && egress_frames[FRAME_PORT] == 0,
              $sformatf("frame flooded to the seven other ports (%0d egress frames)", egress_total));
      else begin
        check(egress_total == 2 && egress_frames[1] == 1 && egress_frames[5] == 1,
              $sformatf("label frame sent once on ports 1 and 5 only (%0d egress frames)", egress_total));
        check_label_copy(1);
        check_label_copy(5);
      end
      // A freed chain goes to the list with fewer cells, so only the sum is kept.
      check(free_cells(free_after) === free_cells(free_before),
            $sformatf("FREE_COUNT back to %0d cells in both lists (0x%h before, 0x%h after)",
                      free_cells(free_before), free_before, free_after));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "four-state run failed");
    $finish;
  end

  // Progress lines, to measure the speed of slow runs
  initial
    if ($test$plusargs("progress"))
      forever begin
        #1000.0 $display("progress %t", $realtime);
        $fflush();
      end

  initial begin
    #1.0;
    #((ccm_run ? CCM_SIM_LIMIT : SIM_LIMIT) - 1.0);
    $display("FAIL %t: simulation time limit", $realtime);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "four-state run timed out");
  end

endmodule
