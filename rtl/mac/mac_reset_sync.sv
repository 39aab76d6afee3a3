// =============================================================================
// mac_reset_sync.sv : asynchronous assert, synchronous release
// =============================================================================

module mac_reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  (* async_reg = "true" *) logic [1:0] stage;

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) stage <= 2'b11;
    else        stage <= {stage[0], 1'b0};
  end

  assign rst_out = stage[1];

endmodule
