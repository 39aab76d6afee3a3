// =============================================================================
// payload_store.sv : 2,048-cell payload RAM with SECDED read pipeline
// =============================================================================

module payload_store
  import switch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   wr_valid,
  input  logic [BEAT_ADDR_W-1:0] wr_addr,
  input  logic [127:0]           wr_data,
  input  logic                   rd_valid,
  input  logic [BEAT_ADDR_W-1:0] rd_addr,
  input  logic [RD_TAG_W-1:0]    rd_tag,
  output logic                   rsp_valid,
  output logic [RD_TAG_W-1:0]    rsp_tag,
  output logic [127:0]           rsp_data,
  output logic                   rsp_err,
  output logic                   ev_sbe,
  output logic                   ev_dbe,
  input  logic                   inj_arm,
  input  logic                   inj_double,
  output logic                   inj_done
);

  localparam int ROWS      = 4;
  localparam int ROW_DEPTH = 2048;
  localparam int ROW_W     = 11;
  localparam int WORD_W    = 72;

  // ---------------------------------------------------------------------------
  // Write side: input register, encode, flip
  // ---------------------------------------------------------------------------
  // Injection hits one write and then waits for the arm to be dropped, so a
  // level held for a few cycles after inj_done cannot flip a second beat.
  logic inj_spent;
  logic inj_hit;

  assign inj_hit = inj_arm && !inj_spent && wr_valid;

  always_ff @(posedge clk) begin
    if (rst)
      inj_spent <= 1'b0;
    else if (inj_hit)
      inj_spent <= 1'b1;
    else if (!inj_arm)
      inj_spent <= 1'b0;
  end

  logic                   wr_valid_q;
  logic [BEAT_ADDR_W-1:0] wr_addr_q;
  logic [127:0]           wr_data_q;
  logic [1:0]             wr_flip_q;

  always_ff @(posedge clk) begin
    wr_valid_q <= wr_valid && !rst;
    wr_addr_q  <= wr_addr;
    wr_data_q  <= wr_data;
    wr_flip_q  <= {inj_hit && inj_double, inj_hit};
  end

  logic [2*WORD_W-1:0] wr_code;

  secded_enc #(.DATA_W(64)) u_enc_low  (.data(wr_data_q[63:0]),   .code(wr_code[WORD_W-1:0]));
  secded_enc #(.DATA_W(64)) u_enc_high (.data(wr_data_q[127:64]), .code(wr_code[2*WORD_W-1:WORD_W]));

  logic                   ram_we;
  logic [BEAT_ADDR_W-1:0] ram_waddr;
  logic [2*WORD_W-1:0]    ram_wdata;

  always_ff @(posedge clk) begin
    ram_we    <= wr_valid_q && !rst;
    ram_waddr <= wr_addr_q;
    ram_wdata <= wr_code ^ {{(2*WORD_W-2){1'b0}}, wr_flip_q};
    inj_done  <= wr_valid_q && wr_flip_q[0] && !rst;
  end

  // ---------------------------------------------------------------------------
  // RAM rows, each 2,048 x 144 in sixteen EBRs
  // ---------------------------------------------------------------------------
  logic [BEAT_ADDR_W-1:0] rd_addr_q;
  logic [1:0]             row_q1, row_q2;
  logic [2*WORD_W-1:0]    row_data [ROWS];
  logic [2*WORD_W-1:0]    row_data_q [ROWS];

  always_ff @(posedge clk)
    rd_addr_q <= rd_addr;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [2*WORD_W-1:0] bank [ROW_DEPTH];

    always_ff @(posedge clk)
      if (ram_we && ram_waddr[BEAT_ADDR_W-1 -: 2] == r[1:0])
        bank[ram_waddr[ROW_W-1:0]] <= ram_wdata;

    always_ff @(posedge clk)
      row_data[r] <= bank[rd_addr_q[ROW_W-1:0]];

    // EBR output register, kept in the fabric
    always_ff @(posedge clk)
      row_data_q[r] <= row_data[r];
  end

  // ---------------------------------------------------------------------------
  // Row select
  // ---------------------------------------------------------------------------
  logic [2*WORD_W-1:0] beat_code;

  always_ff @(posedge clk) begin
    row_q1    <= rd_addr_q[BEAT_ADDR_W-1 -: 2];
    row_q2    <= row_q1;
    beat_code <= row_data_q[row_q2];
  end

  // ---------------------------------------------------------------------------
  // Check and correct, two stages
  // ---------------------------------------------------------------------------
  logic [6:0]  syndrome [2];
  logic        parity [2];
  logic [6:0]  syndrome_q [2];
  logic        parity_q [2];
  logic [63:0] data_q [2];
  logic [63:0] fixed [2];
  logic        sbe [2];
  logic        dbe [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    secded_syndrome #(.DATA_W(64)) u_syndrome (
      .code     (beat_code[h*WORD_W +: WORD_W]),
      .syndrome (syndrome[h]),
      .parity   (parity[h])
    );

    always_ff @(posedge clk) begin
      syndrome_q[h] <= syndrome[h];
      parity_q[h]   <= parity[h];
      data_q[h]     <= beat_code[h*WORD_W +: 64];
    end

    secded_correct #(.DATA_W(64)) u_correct (
      .data_in  (data_q[h]),
      .syndrome (syndrome_q[h]),
      .parity   (parity_q[h]),
      .data     (fixed[h]),
      .sbe      (sbe[h]),
      .dbe      (dbe[h])
    );
  end

  logic [127:0] fixed_q;
  logic         sbe_q, dbe_q;

  always_ff @(posedge clk) begin
    fixed_q <= {fixed[1], fixed[0]};
    sbe_q   <= (sbe[0] || sbe[1]) && !(dbe[0] || dbe[1]);
    dbe_q   <= dbe[0] || dbe[1];
  end

  // ---------------------------------------------------------------------------
  // Valid and tag pipeline
  // ---------------------------------------------------------------------------
  logic [PAYLOAD_LATENCY-2:0] valid_pipe;
  logic [RD_TAG_W-1:0]        tag_pipe [PAYLOAD_LATENCY-1];

  always_ff @(posedge clk) begin
    if (rst)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[PAYLOAD_LATENCY-3:0], rd_valid};
    tag_pipe[0] <= rd_tag;
    for (int s = 1; s < PAYLOAD_LATENCY - 1; s++)
      tag_pipe[s] <= tag_pipe[s-1];
  end

  // ---------------------------------------------------------------------------
  // Fan-out register
  // ---------------------------------------------------------------------------
  logic stage_valid;
  assign stage_valid = valid_pipe[PAYLOAD_LATENCY-2];

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      ev_sbe    <= 1'b0;
      ev_dbe    <= 1'b0;
    end else begin
      rsp_valid <= stage_valid;
      ev_sbe    <= stage_valid && sbe_q;
      ev_dbe    <= stage_valid && dbe_q;
    end
    rsp_tag  <= tag_pipe[PAYLOAD_LATENCY-2];
    rsp_data <= fixed_q;
    rsp_err  <= dbe_q;
  end

endmodule
