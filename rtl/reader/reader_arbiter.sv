// =============================================================================
// reader_arbiter.sv : round-robin arbiter with one-hot grant
// =============================================================================

module reader_arbiter #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [N-1:0] request,
  input  logic         enable,
  output logic [N-1:0] grant
);

  // Requesters above the last grant win first
  logic [N-1:0] above;
  logic [N-1:0] upper;
  logic [N-1:0] first_upper, first_any;

  assign upper = request & above;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      first_upper[i] = upper[i]   && !(|(upper   & N'((1 << i) - 1)));
      first_any[i]   = request[i] && !(|(request & N'((1 << i) - 1)));
    end
  end

  assign grant = !enable ? '0 : |upper ? first_upper : first_any;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      above <= '0;
    end else if (|grant) begin
      for (int i = 0; i < N; i++) begin
        above[i] <= |(grant & N'((1 << i) - 1));
      end
    end
  end

endmodule
