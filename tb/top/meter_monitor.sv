// =============================================================================
// meter_monitor.sv : meter issue and receive frame-end monitor
// =============================================================================

`timescale 1ns / 1ps

// -----------------------------------------------------------------------------
// Issue cycles of the meter pipeline
// -----------------------------------------------------------------------------
module meter_issue_monitor
  import switch_pkg::*;
(
  input logic                     clk,
  input logic                     rst,
  input logic [SWEEP_W-1:0]       sweep,
  input logic                     op_valid,
  input meter_op_t                op_kind,
  input logic [METER_W-1:0]       op_index,
  input logic [FRAME_BYTES_W-1:0] op_bytes,
  input logic                     op_dei,
  input logic [PORT_W-1:0]        op_port
);

  longint unsigned cycle = 0;
  longint unsigned releases = 0;
  longint unsigned issued = 0;
  logic            resetting = 1'b0;
  logic            slipped = 1'b0;
  string           name;

  always_comb
    case (op_kind)
      MOP_FRAME:     name = "frame";
      MOP_CFG_WRITE: name = "cfg_write";
      MOP_CFG_READ:  name = "cfg_read";
      MOP_CNT_READ:  name = "cnt_read";
      MOP_CNT_CLEAR: name = "cnt_clear";
      default:       name = "other";
    endcase

  // Each line is taken at the rising edge that ends its cycle, so its time is
  // that edge and never earlier than the operation.
  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
      resetting <= 1'b1;
    end else begin
      cycle <= cycle + 1;
      resetting <= 1'b0;
      if (resetting) begin
        releases <= releases + 1;
        $display("meter reset %0.3f", $realtime);
      end
      if (cycle == 64'd511)
        $display("meter ready %0.3f", $realtime);
      if (sweep != cycle[SWEEP_W-1:0] && !slipped) begin
        slipped <= 1'b1;
        $display("meter error sweep %0d in cycle %0d %0.3f", sweep, cycle, $realtime);
      end
      if (op_valid && op_kind != MOP_REFILL && op_kind != MOP_INIT) begin
        issued <= issued + 1;
        $display("meter op %0d %s %0d %0d %0d %0d %0.3f", cycle, name, op_port, op_index, op_bytes, op_dei,
                 $realtime);
      end
    end
  end

  final
    $display("meter final issue %0d %0d", releases, issued);

endmodule

// -----------------------------------------------------------------------------
// Frame ends at the RGMII receive pins
// -----------------------------------------------------------------------------
// A frame ends at the falling RXC edge that samples its last nibble. The end is
// known one rising edge later, when RX_CTL is seen low, so the falling edge time
// is kept until then.
module meter_rx_monitor (
  input logic [7:0] rgmii_rxc,
  input logic [7:0] rgmii_rx_ctl
);

  for (genvar p = 0; p < 8; p++) begin : g_port
    logic            active = 1'b0;
    realtime         fall = 0.0;
    longint unsigned ends = 0;

    always @(negedge rgmii_rxc[p])
      fall <= $realtime;

    always @(posedge rgmii_rxc[p]) begin
      if (active && !rgmii_rx_ctl[p]) begin
        ends <= ends + 1;
        $display("meter end %0d %0.3f", p, fall);
      end
      active <= rgmii_rx_ctl[p];
    end

    final
      $display("meter final rx %0d %0d", p, ends);
  end

endmodule

bind meter meter_issue_monitor issue_monitor (.*);

bind switch_top meter_rx_monitor rx_monitor (
  .rgmii_rxc    (rgmii_rxc),
  .rgmii_rx_ctl (rgmii_rx_ctl)
);
