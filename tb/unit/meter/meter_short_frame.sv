// =============================================================================
// meter_short_frame.sv : meter that counts B as L, for the mutant run
// =============================================================================

module meter_short_frame import switch_pkg::*; (
  input  logic          clk,
  input  logic          rst,
  output logic          init_done,
  input  logic          in_valid,
  input  commit_t       in_commit,
  output logic          in_ready,
  output logic          out_valid,
  output commit_t       out_commit,
  output color_t        out_color,
  input  logic          out_ready,
  input  logic          host_valid,
  input  meter_op_t     host_op,
  input  logic [7:0]    host_index,
  input  meter_cfg_t    host_cfg,
  output logic          host_ready,
  output logic          host_rsp_valid,
  output meter_cfg_t    host_rsp_cfg,
  output logic [31:0]   host_rsp_c,
  output logic [31:0]   host_rsp_e,
  output meter_counts_t host_rsp_counts
);

  commit_t shortened, passed;

  // the length goes in four bytes short and comes out restored
  always_comb begin
    shortened         = in_commit;
    shortened.length  = in_commit.length - 11'd4;
    out_commit        = passed;
    out_commit.length = passed.length + 11'd4;
  end

  meter core (
    .in_commit  (shortened),
    .out_commit (passed),
    .*
  );

endmodule
