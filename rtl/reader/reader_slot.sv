// =============================================================================
// reader_slot.sv : two-entry read slot in front of an arbiter
// =============================================================================

module reader_slot #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         fill,
  input  logic [W-1:0] fill_data,
  input  logic         grant,
  output logic         valid,
  output logic [W-1:0] data,
  output logic         room,
  output logic [1:0]   held
);

  // The grant is registered and takes the head entry. The second entry
  // holds the next read while the grant is on its way, so a lone owner can
  // still issue a read every cycle.
  logic         spare_valid;
  logic [W-1:0] spare_data;

  assign room = !spare_valid || grant;
  assign held = 2'(valid) + 2'(spare_valid);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid       <= 1'b0;
      spare_valid <= 1'b0;
    end else if (clear) begin
      valid       <= 1'b0;
      spare_valid <= 1'b0;
    end else if (grant) begin
      valid       <= spare_valid || fill;
      spare_valid <= spare_valid && fill;
    end else if (!valid) begin
      valid       <= fill;
    end else if (fill) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (grant || !valid) data <= spare_valid ? spare_data : fill_data;
    if (spare_valid ? grant : (valid && !grant)) spare_data <= fill_data;
  end

endmodule
