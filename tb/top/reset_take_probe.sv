// =============================================================================
// reset_take_probe.sv : OAM table take and reset probe
// =============================================================================

`timescale 1ns / 1ps

// Bound into oam_tx, the transmit half that holds the MEP and MAID tables.
// It reads the internal net table_take and the reset of the unit, so it
// builds on the RTL alone.
module tb_take_probe (
  input logic       clk,
  input logic       rst,
  input logic       table_take,
  input logic       tbl_write,
  input logic [3:0] tbl_code,
  input logic [7:0] tbl_index
);

  import "DPI-C" function void tb_oam_take(input int code, input int index, input int write);
  import "DPI-C" function void tb_oam_reset();

  // The falling edge lies in the middle of the take cycle, so the harness
  // can still assert the board reset within that cycle.
  always @(negedge clk)
    if (!rst && table_take)
      tb_oam_take(int'(tbl_code), int'(tbl_index), int'(tbl_write));

  always @(posedge rst)
    tb_oam_reset();

endmodule

bind oam_tx tb_take_probe take_probe (
  .clk        (clk),
  .rst        (rst),
  .table_take (table_take),
  .tbl_write  (tbl_write),
  .tbl_code   (tbl_code),
  .tbl_index  (tbl_index)
);
