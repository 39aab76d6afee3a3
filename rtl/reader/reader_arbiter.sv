// =============================================================================
// reader_arbiter.sv : round-robin arbiter with registered one-hot grant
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

  // The grant is a register, so a requester sees it one cycle after its
  // request and must drop a request that the grant already covers.
  logic [N-1:0] pick;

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

  assign pick = !enable ? '0 : |upper ? first_upper : first_any;

  // Next pointer straight from the requests, not through the pick
  logic [N-1:0] above_next;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      above_next[i] = |upper ? |(upper & N'((1 << i) - 1)) : |(request & N'((1 << i) - 1));
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      above <= '0;
      grant <= '0;
    end else begin
      grant <= pick;
      if (enable && |request) above <= above_next;
    end
  end

endmodule
