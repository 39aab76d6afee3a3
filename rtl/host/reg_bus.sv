// =============================================================================
// reg_bus.sv : local registers and bridge to core_clk
// =============================================================================

module reg_bus (
  input  logic        clk,               // reg_clk
  input  logic        rst,
  // SPI slave
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  input  logic        rsp_late,
  // core side of the bridge
  input  logic        core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst,          // also sampled as a level in reg_clk
  /* verilator lint_on SYNCASYNCNET */
  output logic        core_bus_valid,
  output logic        core_bus_write,
  output logic [15:0] core_bus_addr,
  output logic [31:0] core_bus_wdata,
  input  logic        core_bus_done,
  input  logic [31:0] core_bus_rdata,
  // core reset handshake, reg_clk
  output logic        core_reset_req,
  input  logic        core_hold,
  output logic        bridge_idle,
  // core status, core_clk
  input  logic        core_init_done,
  input  logic        core_irq,
  input  logic [7:0]  rx_alive,
  input  logic [7:0]  port_down,
  // port and PHY control, reg_clk
  output logic [7:0]  port_enable,
  output logic [7:0]  phy_reset,
  input  logic [7:0]  phy_link,
  output logic [7:0]  port_up,
  // MDIO master
  output logic        mdio_start,
  output logic        mdio_read,
  output logic        mdio_bus,
  output logic [4:0]  mdio_phy,
  output logic [4:0]  mdio_reg,
  output logic [15:0] mdio_wdata,
  input  logic        mdio_busy,
  input  logic        mdio_done,
  input  logic [15:0] mdio_rdata,
  output logic        poll_enable,
  output logic [4:0]  poll_base_left,
  output logic [4:0]  poll_base_right,
  // host interrupt, active high
  output logic        irq
);

  localparam logic [31:0] DEVICE_ID    = 32'h4A455453;
  localparam logic [31:0] VERSION      = 32'h00010000;
  localparam logic [31:0] FEATURES     = 32'h00000001;   // [0] MPLS label push
  localparam logic [31:0] BW_PROFILES  = 32'h01000001;   // [0] profiles present, [31:16] meters
  localparam logic [31:0] OAM_FEATURES = 32'h01004001;   // [0] OAM present, [15:8] local, [31:16] remote MEPs

  localparam logic [15:0] A_DEVICE_ID    = 16'h0000;
  localparam logic [15:0] A_VERSION      = 16'h0004;
  localparam logic [15:0] A_SCRATCH      = 16'h0008;
  localparam logic [15:0] A_CONTROL      = 16'h000C;
  localparam logic [15:0] A_STATUS       = 16'h0010;
  localparam logic [15:0] A_IRQ_STATUS   = 16'h0014;
  localparam logic [15:0] A_IRQ_ENABLE   = 16'h0018;
  localparam logic [15:0] A_PORT_ENABLE  = 16'h0020;
  localparam logic [15:0] A_LINK_STATUS  = 16'h0024;
  localparam logic [15:0] A_PHY_RESET    = 16'h0028;
  localparam logic [15:0] A_MDIO_CMD     = 16'h002C;
  localparam logic [15:0] A_MDIO_DATA    = 16'h0030;
  localparam logic [15:0] A_MDIO_POLL    = 16'h0034;
  localparam logic [15:0] A_FEATURES     = 16'h0038;
  localparam logic [15:0] A_BW_PROFILES  = 16'h003C;
  localparam logic [15:0] A_OAM_FEATURES = 16'h0040;

  // ---------------------------------------------------------------------------
  // Core status into reg_clk
  // ---------------------------------------------------------------------------
  logic       core_rst_seen, init_done_seen, core_irq_seen;
  logic [7:0] rx_alive_seen, port_down_seen;

  host_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_core_rst (
    .clk(clk), .rst(rst), .d(core_rst), .q(core_rst_seen));
  host_sync #(.WIDTH(2)) sync_core_flags (
    .clk(clk), .rst(rst), .d({core_init_done, core_irq}), .q({init_done_seen, core_irq_seen}));
  host_sync #(.WIDTH(8)) sync_rx_alive (
    .clk(clk), .rst(rst), .d(rx_alive), .q(rx_alive_seen));
  host_sync #(.WIDTH(8), .RESET_VALUE(8'hFF)) sync_port_down (
    .clk(clk), .rst(rst), .d(port_down), .q(port_down_seen));

  logic core_down, core_ready;
  assign core_down  = core_hold | core_rst_seen;
  assign core_ready = ~core_down & init_done_seen;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  logic is_local, is_bridged;
  assign is_local   = (req_addr[15:8] == 8'h00);
  assign is_bridged = ~req_addr[15] & ~is_local;

  // ---------------------------------------------------------------------------
  // Bridge, reg_clk side
  // ---------------------------------------------------------------------------
  // The request toggle is forced to the acknowledge reset value while the
  // core is down, and the core reset is held until that has happened, so a
  // held request can never be seen again after a core-only reset.
  logic        req_toggle, busy;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_toggle, ack_seen;
  logic [31:0] ack_rdata;
  logic        bridge_done, bridge_error;

  host_sync #(.WIDTH(1)) sync_ack (
    .clk(clk), .rst(rst), .d(ack_toggle), .q(ack_seen));

  assign bridge_idle = ~busy & ~req_toggle;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      req_toggle   <= 1'b0;
      busy         <= 1'b0;
      held_write   <= 1'b0;
      held_addr    <= '0;
      held_wdata   <= '0;
      bridge_done  <= 1'b0;
      bridge_error <= 1'b0;
    end else begin
      bridge_done  <= 1'b0;
      bridge_error <= 1'b0;
      if (core_down) begin
        req_toggle <= 1'b0;
        busy       <= 1'b0;
        if (busy) begin
          bridge_done  <= 1'b1;
          bridge_error <= 1'b1;
        end
      end else if (busy) begin
        if (ack_seen == req_toggle) begin
          busy        <= 1'b0;
          bridge_done <= 1'b1;
        end
      end

      if (req_valid && is_bridged) begin
        if (core_ready && !busy) begin
          busy       <= 1'b1;
          req_toggle <= ~req_toggle;
          held_write <= req_write;
          held_addr  <= req_addr;
          held_wdata <= req_wdata;
        end else begin
          bridge_done  <= 1'b1;
          bridge_error <= 1'b1;
        end
      end
    end

  // ---------------------------------------------------------------------------
  // Bridge, core_clk side
  // ---------------------------------------------------------------------------
  logic req_seen, in_flight;

  host_sync #(.WIDTH(1)) sync_req (
    .clk(core_clk), .rst(core_rst), .d(req_toggle), .q(req_seen));

  // Address and data are held in reg_clk from before the toggle changed.
  assign core_bus_write = held_write;
  assign core_bus_addr  = held_addr;
  assign core_bus_wdata = held_wdata;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      core_bus_valid <= 1'b0;
      in_flight      <= 1'b0;
      ack_toggle     <= 1'b0;
    end else begin
      core_bus_valid <= 1'b0;
      if (!in_flight && req_seen != ack_toggle) begin
        core_bus_valid <= 1'b1;
        in_flight      <= 1'b1;
      end
      if (in_flight && core_bus_done) begin
        in_flight  <= 1'b0;
        ack_toggle <= ~ack_toggle;
      end
    end

  // The read data crosses under the acknowledge toggle and is not cleared by
  // core_rst, whose edges are not those of reg_clk.
  initial
    ack_rdata = '0;

  always_ff @(posedge core_clk)
    if (in_flight && core_bus_done)
      ack_rdata <= held_write ? 32'h0 : core_bus_rdata;

  // ---------------------------------------------------------------------------
  // Local registers
  // ---------------------------------------------------------------------------
  logic [31:0] scratch;
  logic        control_core_reset;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic        irq_enable_core;
  logic        cmd_read, cmd_bus;
  logic [4:0]  cmd_phy, cmd_reg;
  logic [15:0] cmd_wdata;
  logic [23:0] link_status, link_status_last;
  logic        local_write;

  assign core_reset_req = control_core_reset;
  assign port_up        = ~port_down_seen;
  assign link_status    = {port_up, rx_alive_seen, phy_link};
  assign local_write    = req_valid && req_write && is_local;

  assign mdio_read  = cmd_read;
  assign mdio_bus   = cmd_bus;
  assign mdio_phy   = cmd_phy;
  assign mdio_reg   = cmd_reg;
  assign mdio_wdata = cmd_wdata;

  // PHY_RESET drives phy_rst_n, which only the board reset clears, so it is
  // cleared on a reg_clk edge rather than at any phase of one
  always_ff @(posedge clk)
    if (rst)
      phy_reset <= '0;
    else if (local_write && req_addr == A_PHY_RESET)
      phy_reset <= req_wdata[7:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scratch            <= '0;
      control_core_reset <= 1'b0;
      irq_enable         <= '0;
      irq_enable_core    <= 1'b0;
      port_enable        <= 8'hFF;
      cmd_read           <= 1'b0;
      cmd_bus            <= 1'b0;
      cmd_phy            <= '0;
      cmd_reg            <= '0;
      cmd_wdata          <= '0;
      mdio_start         <= 1'b0;
      poll_enable        <= 1'b1;
      poll_base_left     <= '0;
      poll_base_right    <= '0;
    end else begin
      mdio_start <= 1'b0;
      if (local_write)
        case (req_addr)
          A_SCRATCH:     scratch <= req_wdata;
          A_CONTROL:     control_core_reset <= req_wdata[0];
          A_IRQ_ENABLE:  begin
                           irq_enable      <= req_wdata[2:0];
                           irq_enable_core <= req_wdata[8];
                         end
          A_PORT_ENABLE: port_enable <= req_wdata[7:0];
          A_MDIO_CMD:    if (!mdio_busy) begin
                           cmd_read   <= req_wdata[30];
                           cmd_bus    <= req_wdata[29];
                           cmd_phy    <= req_wdata[25:21];
                           cmd_reg    <= req_wdata[20:16];
                           cmd_wdata  <= req_wdata[15:0];
                           mdio_start <= 1'b1;
                         end
          A_MDIO_POLL:   begin
                           poll_enable     <= req_wdata[0];
                           poll_base_left  <= req_wdata[12:8];
                           poll_base_right <= req_wdata[20:16];
                         end
          default: ;
        endcase
    end

  // Interrupt status, a new event wins over a clear in the same cycle
  logic [2:0] irq_set, irq_clear;
  assign irq_set   = {link_status != link_status_last, mdio_done, bridge_error | rsp_late};
  assign irq_clear = (local_write && req_addr == A_IRQ_STATUS) ? req_wdata[2:0] : 3'b000;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      irq_status       <= '0;
      link_status_last <= '0;
      irq              <= 1'b0;
    end else begin
      link_status_last <= link_status;
      irq_status       <= (irq_status & ~irq_clear) | irq_set;
      irq              <= |(irq_status & irq_enable) | (core_irq_seen & irq_enable_core);
    end

  // ---------------------------------------------------------------------------
  // Answers
  // ---------------------------------------------------------------------------
  // Every local register lies below 0x0080. The read case sees any other or
  // unaligned address as 0xFFFF, where no register is, which lets synthesis
  // decode only the low address bits.
  logic [31:0] local_rdata;
  logic [15:0] local_addr;

  assign local_addr = (req_addr[15:7] == '0 && req_addr[1:0] == 2'b00) ? req_addr : 16'hFFFF;

  always_comb begin
    local_rdata = '0;
    case (local_addr)
      A_DEVICE_ID:     local_rdata = DEVICE_ID;
      A_VERSION:       local_rdata = VERSION;
      A_SCRATCH:       local_rdata = scratch;
      A_CONTROL:       local_rdata = {31'd0, control_core_reset};
      A_STATUS:        local_rdata = {31'd0, core_ready};
      A_IRQ_STATUS:    local_rdata = {23'd0, core_irq_seen, 5'd0, irq_status};
      A_IRQ_ENABLE:    local_rdata = {23'd0, irq_enable_core, 5'd0, irq_enable};
      A_PORT_ENABLE:   local_rdata = {24'd0, port_enable};
      A_LINK_STATUS:   local_rdata = {8'd0, link_status};
      A_PHY_RESET:     local_rdata = {24'd0, phy_reset};
      A_MDIO_CMD:      local_rdata = {mdio_busy, cmd_read, cmd_bus, 3'd0, cmd_phy, cmd_reg, cmd_wdata};
      A_MDIO_DATA:     local_rdata = {16'd0, mdio_rdata};
      A_MDIO_POLL:     local_rdata = {11'd0, poll_base_right, 3'd0, poll_base_left, 7'd0, poll_enable};
      A_FEATURES:      local_rdata = FEATURES;
      A_BW_PROFILES:   local_rdata = BW_PROFILES;
      A_OAM_FEATURES:  local_rdata = OAM_FEATURES;
      default:         local_rdata = '0;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_rdata <= '0;
    end else begin
      rsp_valid <= 1'b0;
      if (req_valid && !is_bridged) begin
        rsp_valid <= 1'b1;
        rsp_rdata <= (is_local && !req_write) ? local_rdata : 32'h0;
      end else if (bridge_done) begin
        rsp_valid <= 1'b1;
        rsp_rdata <= bridge_error ? 32'h0 : ack_rdata;
      end
    end

endmodule
