// =============================================================================
// meter.sv : two-rate three-colour meters with refill sweep
// =============================================================================

module meter
  import switch_pkg::*;
(
  /* verilator lint_off SYNCASYNCNET */
  input  logic          clk, rst,
  /* verilator lint_on SYNCASYNCNET */
  output logic          init_done,
  // cell writer
  input  logic          in_valid,
  input  commit_t       in_commit,
  output logic          in_ready,
  // admission
  output logic          out_valid,
  output commit_t       out_commit,
  output color_t        out_color,
  input  logic          out_ready,
  // host, one operation at a time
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

  localparam int TOKEN_W = BUCKET_W + 2;     // signed bucket sums
  localparam int HIGH_W  = TOKEN_W - TOKEN_SHIFT;

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  (* no_rw_check *) meter_cfg_t    cfg_mem    [METERS];
  (* no_rw_check *) logic [63:0]   bucket_mem [METERS];     // {E, C}
  (* no_rw_check *) meter_counts_t count_mem  [METERS];

  initial
    for (int m = 0; m < METERS; m++) begin
      cfg_mem[m]    = '0;
      bucket_mem[m] = '0;
      count_mem[m]  = '0;
    end

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------
  logic [SWEEP_W-1:0] sweep;
  logic               odd_cycle;

  assign odd_cycle = sweep[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sweep     <= '0;
      init_done <= 1'b0;
    end else begin
      sweep <= sweep + 1'b1;
      if (sweep == '1)
        init_done <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Held frames
  // ---------------------------------------------------------------------------
  commit_t [1:0] held_commit;
  color_t  [1:0] held_color;
  logic    [1:0] held, pending, known;
  logic          head, tail;
  logic          accept, leave, metered;

  logic          frame_ready, frame_slot;
  logic          color_valid, color_slot;
  color_t        color_value;

  assign tail       = held[head] ? ~head : head;
  assign in_ready   = init_done && !(&held);
  assign accept     = in_valid && in_ready;
  assign metered    = in_commit.reason == END_GOOD && in_commit.cls.meter.enable;

  assign out_valid  = held[head] && known[head];
  assign out_commit = held_commit[head];
  assign out_color  = color_t'(held_color[head]);
  assign leave      = out_valid && out_ready;

  // oldest frame still to issue
  assign frame_ready = |pending;
  assign frame_slot  = pending[head] ? head : ~head;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head    <= 1'b0;
      held    <= '0;
      pending <= '0;
      known   <= '0;
    end else begin
      if (leave) begin
        held[head] <= 1'b0;
        head       <= ~head;
      end
      if (accept) begin
        held[tail]    <= 1'b1;
        pending[tail] <= metered;
        known[tail]   <= !metered;
      end
      if (!odd_cycle && frame_ready)
        pending[frame_slot] <= 1'b0;
      if (color_valid)
        known[color_slot] <= 1'b1;
    end
  end

  // A free entry follows the offered commit, so the wide entry registers are
  // enabled by their own held flag and not by the handshake.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++)
      if (!held[k])
        held_commit[k] <= in_commit;
    if (accept)
      held_color[tail] <= GREEN;
    if (color_valid)
      held_color[color_slot] <= color_value;
  end

  // ---------------------------------------------------------------------------
  // Host handshake
  // ---------------------------------------------------------------------------
  logic                 host_take, host_busy;
  logic [BURST_W-1:0]   host_cbs, host_ebs;
  meter_op_t            host_kind;

  assign host_ready = init_done && !odd_cycle && !frame_ready && !host_busy;
  assign host_take  = host_valid && host_ready;

  // An unknown operation code is issued as a configuration read, so that it
  // still gets its response and never leaves the host waiting.
  always_comb
    case (host_op)
      MOP_CFG_WRITE, MOP_CFG_READ, MOP_CNT_READ, MOP_CNT_CLEAR: host_kind = host_op;
      default:                                                  host_kind = MOP_CFG_READ;
    endcase

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      host_busy <= 1'b0;
    else if (host_take)
      host_busy <= 1'b1;
    else if (host_rsp_valid)
      host_busy <= 1'b0;
  end

  always_ff @(posedge clk)
    if (host_take) begin
      host_cbs <= host_cfg.cbs;
      host_ebs <= host_cfg.ebs;
    end

  // The configuration is written in the cycle the operation is taken. Every
  // later operation reads it at least one edge after, and the write itself
  // takes its burst sizes from host_cbs and host_ebs.
  always_ff @(posedge clk)
    if (host_take && host_kind == MOP_CFG_WRITE && !rst)
      cfg_mem[host_index] <= host_cfg;

  // ---------------------------------------------------------------------------
  // Next operation
  // ---------------------------------------------------------------------------
  logic                     next_valid;
  meter_op_t                next_kind;
  logic [METER_W-1:0]       next_index;
  logic [FRAME_BYTES_W-1:0] next_bytes;
  logic                     next_dei;
  logic [PORT_W-1:0]        next_port;

  always_comb begin
    next_valid = 1'b0;
    next_kind  = host_kind;
    next_index = sweep[SWEEP_W-1:1];
    next_bytes = FRAME_BYTES_W'(held_commit[frame_slot].length) + FRAME_BYTES_W'(4);
    next_dei   = held_commit[frame_slot].cls.meter.dei;
    next_port  = held_commit[frame_slot].port;
    if (odd_cycle) begin
      next_valid = 1'b1;
      next_kind  = meter_op_t'(init_done || sweep == '1 ? MOP_REFILL : MOP_INIT);
      next_index = sweep[SWEEP_W-1:1] + 1'b1;
    end else if (frame_ready) begin
      next_valid = 1'b1;
      next_kind  = MOP_FRAME;
      next_index = held_commit[frame_slot].cls.meter.index;
    end else if (host_take) begin
      next_valid = 1'b1;
      next_index = host_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 0: issue
  // ---------------------------------------------------------------------------
  logic                     op_valid;
  meter_op_t                op_kind;
  logic [METER_W-1:0]       op_index;
  logic [FRAME_BYTES_W-1:0] op_bytes;
  logic                     op_dei;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PORT_W-1:0]        op_port;       // for the bound monitor
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     op_slot;
  logic [3:1]               op_hit;        // bit d: same meter as the operation d cycles older

  logic      [5:1]                    pipe_valid;
  meter_op_t [5:1]                    pipe_kind;
  logic      [5:1][METER_W-1:0]       pipe_index;
  logic      [4:1][FRAME_BYTES_W-1:0] pipe_bytes;
  logic      [4:1]                    pipe_slot;
  logic      [2:1][3:1]               pipe_hit;

  logic [3:1] next_hit;

  always_comb begin
    next_hit[1] = op_valid && op_index == next_index;
    for (int d = 2; d <= 3; d++)
      next_hit[d] = pipe_valid[d-1] && pipe_index[d-1] == next_index;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      op_valid <= 1'b1;
      op_kind  <= MOP_INIT;
      op_index <= '0;
      op_hit   <= '0;
    end else begin
      op_valid <= next_valid;
      op_kind  <= next_kind;
      op_index <= next_index;
      op_hit   <= next_hit;
    end
  end

  always_ff @(posedge clk) begin
    op_bytes <= next_bytes;
    op_dei   <= next_dei;
    op_port  <= next_port;
    op_slot  <= frame_slot;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      pipe_valid <= '0;
    else
      pipe_valid <= {pipe_valid[4:1], op_valid};
  end

  always_ff @(posedge clk) begin
    pipe_kind  <= {pipe_kind[4:1], op_kind};
    pipe_index <= {pipe_index[4:1], op_index};
    pipe_bytes <= {pipe_bytes[3:1], op_bytes};
    pipe_slot  <= {pipe_slot[3:1], op_slot};
    pipe_hit   <= {pipe_hit[1], op_hit};
  end

  // ---------------------------------------------------------------------------
  // RAM reads
  // ---------------------------------------------------------------------------
  // The configuration is read at the edge that loads stage 0 and registered
  // once more, because stage 1 puts carry chains behind it. The bucket RAM
  // output feeds a single mux level in stage 1 and is not registered.
  meter_cfg_t    cfg_read, cfg_q;
  logic [63:0]   bucket_read;
  meter_counts_t count_read, count_q;
  logic [3:1]    pipe_zero;

  always_ff @(posedge clk) begin
    cfg_read    <= cfg_mem[next_index];
    bucket_read <= bucket_mem[op_index];
    count_read  <= count_mem[pipe_index[2]];
    cfg_q       <= cfg_read;
    count_q     <= pipe_zero[3] ? '0 : count_read;
  end

  // ---------------------------------------------------------------------------
  // Bucket bypass
  // ---------------------------------------------------------------------------
  // Results are written to the bucket RAM at the end of stage 3 and the RAM
  // is read at the end of stage 0, so the three operations issued before one
  // are bypassed, each in the stage that meets its result.
  logic [4:3][BUCKET_W-1:0] c_result;
  logic [BUCKET_W-1:0]      e_result, e_next;
  logic [BUCKET_W-1:0]      near_c, older_c, older_e, e_in;

  assign near_c = pipe_hit[1][2] ? c_result[3] : c_result[4];

  always_ff @(posedge clk) begin
    older_c  <= pipe_hit[1][2] || pipe_hit[1][3] ? near_c : bucket_read[31:0];
    older_e  <= pipe_hit[1][3] ? e_result : bucket_read[63:32];
  end

  // The newest E is chosen as stage 3 is loaded rather than inside it, so
  // that the bucket RAM write data leaves stage 3 one LUT earlier.
  always_ff @(posedge clk)
    e_in <= pipe_hit[2][1] ? e_next : pipe_hit[2][2] ? e_result : older_e;

  // ---------------------------------------------------------------------------
  // Stage 1: configuration terms
  // ---------------------------------------------------------------------------
  // Refill terms in tokens, computed from the configuration alone:
  //   k_over   = CIR_INC - CBS                 C + k_over >= 0 when C overflows
  //   k_excess = CIR_INC + EIR_INC - CBS       C + k_excess = EIR_INC + overflow
  //   k_full   = k_excess - EBS                E + that sum - EBS >= 0 when E fills
  //   k_eir    = EIR_INC - EBS                 the same without overflow
  logic [RATE_W:0]     rate_sum;
  logic [BURST_W-1:0]  cbs2, ebs2;
  logic [RATE_W-1:0]   cir2, eir2;
  logic                cf2, cm_dei2;
  logic [TOKEN_W-1:0]  k_over2, k_full2, k_eir2;
  logic [RATE_W:0]     k_excess2;
  logic                pipe_dei1;

  // Bursts are whole bytes, so only the high parts need carry chains.
  assign rate_sum = (RATE_W+1)'(cfg_q.cir_inc) + (RATE_W+1)'(cfg_q.eir_inc);

  always_ff @(posedge clk) begin
    pipe_dei1 <= op_dei;
    cbs2      <= pipe_kind[1] == MOP_CFG_WRITE ? host_cbs : cfg_q.cbs;
    ebs2      <= pipe_kind[1] == MOP_CFG_WRITE ? host_ebs : cfg_q.ebs;
    cir2      <= cfg_q.cir_inc;
    eir2      <= cfg_q.eir_inc;
    cf2       <= cfg_q.cf;
    cm_dei2   <= cfg_q.cm && pipe_dei1;
    k_over2   <= {HIGH_W'(cfg_q.cir_inc[RATE_W-1:TOKEN_SHIFT]) - HIGH_W'(cfg_q.cbs),
                  cfg_q.cir_inc[TOKEN_SHIFT-1:0]};
    k_excess2 <= {rate_sum[RATE_W:TOKEN_SHIFT] - cfg_q.cbs[RATE_W-TOKEN_SHIFT:0],
                  rate_sum[TOKEN_SHIFT-1:0]};
    k_full2   <= {HIGH_W'(rate_sum[RATE_W:TOKEN_SHIFT]) - HIGH_W'(cfg_q.cbs) - HIGH_W'(cfg_q.ebs),
                  rate_sum[TOKEN_SHIFT-1:0]};
    k_eir2    <= {HIGH_W'(cfg_q.eir_inc[RATE_W-1:TOKEN_SHIFT]) - HIGH_W'(cfg_q.ebs),
                  cfg_q.eir_inc[TOKEN_SHIFT-1:0]};
  end

  // ---------------------------------------------------------------------------
  // Stage 2: committed bucket
  // ---------------------------------------------------------------------------
  logic [BUCKET_W-1:0]  c_in, c_sum, cbs_full;
  logic [TOKEN_W-1:0]   c_over, c_full;
  logic [RATE_W:0]      c_excess;
  logic [BURST_W:0]     c_take;
  logic                 overflow, green;

  logic [RATE_W:0]      excess3;
  logic [TOKEN_W-1:0]   full3;
  logic [BURST_W-1:0]   ebs3;
  logic                 green3;

  assign c_in     = pipe_hit[2][1] ? c_result[3] : older_c;
  assign cbs_full = {cbs2, {TOKEN_SHIFT{1'b0}}};

  // refill
  assign c_sum    = c_in + BUCKET_W'(cir2);
  assign c_over   = TOKEN_W'(c_in) + k_over2;
  assign c_excess = (RATE_W+1)'(c_in) + k_excess2;
  assign c_full   = TOKEN_W'(c_in) + k_full2;
  assign overflow = cf2 && !c_over[TOKEN_W-1];

  // frame
  assign c_take   = {1'b0, c_in[BUCKET_W-1:TOKEN_SHIFT]} - (BURST_W+1)'(pipe_bytes[2]);
  assign green    = pipe_kind[2] == MOP_FRAME && !cm_dei2 && !c_take[BURST_W];

  always_ff @(posedge clk) begin
    case (pipe_kind[2])
      MOP_INIT, MOP_CFG_WRITE: c_result[3] <= cbs_full;
      MOP_REFILL:              c_result[3] <= c_over[TOKEN_W-1] ? c_sum : cbs_full;
      MOP_FRAME:               c_result[3] <= green ? {c_take[BURST_W-1:0], c_in[TOKEN_SHIFT-1:0]} : c_in;
      default:                 c_result[3] <= c_in;
    endcase
    excess3 <= overflow ? c_excess : (RATE_W+1)'(eir2);
    full3   <= overflow ? c_full   : k_eir2;
    ebs3    <= ebs2;
    green3  <= green;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: excess bucket and colour
  // ---------------------------------------------------------------------------
  logic [BUCKET_W-1:0]  e_sum, ebs_full;
  logic [TOKEN_W-1:0]   e_full;
  logic [BURST_W:0]     e_take;
  logic                 is_frame3, yellow;
  color_t               color4;
  logic [2:0]           color_hot4;        // colour of this frame, one-hot

  assign ebs_full = {ebs3, {TOKEN_SHIFT{1'b0}}};

  // refill, E + EIR_INC + overflow against EBS
  assign e_sum    = e_in + BUCKET_W'(excess3);
  assign e_full   = TOKEN_W'(e_in) + full3;

  // frame
  assign e_take   = {1'b0, e_in[BUCKET_W-1:TOKEN_SHIFT]} - (BURST_W+1)'(pipe_bytes[3]);
  assign is_frame3 = pipe_kind[3] == MOP_FRAME;
  assign yellow    = is_frame3 && !green3 && !e_take[BURST_W];

  always_comb
    case (pipe_kind[3])
      MOP_INIT, MOP_CFG_WRITE: e_next = ebs_full;
      MOP_REFILL:              e_next = e_full[TOKEN_W-1] ? e_sum : ebs_full;
      MOP_FRAME:               e_next = yellow ? {e_take[BURST_W-1:0], e_in[TOKEN_SHIFT-1:0]} : e_in;
      default:                 e_next = e_in;
    endcase

  always_ff @(posedge clk) begin
    if (pipe_valid[3])
      bucket_mem[pipe_index[3]] <= {e_next, c_result[3]};
    e_result      <= e_next;
    c_result[4]   <= c_result[3];
    color4        <= color_t'(green3 ? GREEN : yellow ? YELLOW : RED);
    color_hot4[0] <= is_frame3 && green3;
    color_hot4[1] <= yellow;
    color_hot4[2] <= is_frame3 && !green3 && !yellow;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: counters and responses
  // ---------------------------------------------------------------------------
  assign color_valid = pipe_valid[4] && pipe_kind[4] == MOP_FRAME;
  assign color_slot  = pipe_slot[4];
  assign color_value = color4;

  // Counters are read two cycles after issue and written five cycles after,
  // so the read misses the frame or clear issued two cycles earlier and, at
  // the end of the start-up sweep, an init three cycles earlier. A missed
  // clear or init zeroes the registered read, and a missed frame adds its own
  // count to the sum.
  logic [3:1]                    pipe_prior;      // frame two cycles older, same meter
  color_t                        prior_color3;
  logic [FRAME_BYTES_W-1:0]      prior_bytes3, prior_bytes4;
  logic [FRAME_BYTES_W:0]        both_bytes4, add_bytes;
  logic [2:0]                    prior4;
  meter_counts_t                 count_sum, count_res;

  always_ff @(posedge clk) begin
    pipe_zero[1]    <= op_hit[1] && pipe_kind[1] == MOP_INIT
                    || op_hit[2] && pipe_kind[2] == MOP_CNT_CLEAR
                    || op_hit[3] && pipe_kind[3] == MOP_INIT;
    pipe_zero[3:2]  <= pipe_zero[2:1];
    pipe_prior[1]   <= op_hit[2] && pipe_kind[2] == MOP_FRAME;
    pipe_prior[3:2] <= pipe_prior[2:1];
  end

  always_ff @(posedge clk) begin
    prior_color3 <= color4;
    prior_bytes3 <= pipe_bytes[4];
    prior_bytes4 <= prior_bytes3;
    both_bytes4  <= (FRAME_BYTES_W+1)'(prior_bytes3) + (FRAME_BYTES_W+1)'(pipe_bytes[3]);
    for (int x = 0; x < 3; x++)
      prior4[x] <= pipe_prior[3] && prior_color3 == color_t'(x);
  end

  always_comb
    for (int x = 0; x < 3; x++) begin
      add_bytes = prior4[x] ? (color_hot4[x] ? both_bytes4 : (FRAME_BYTES_W+1)'(prior_bytes4))
                            : (color_hot4[x] ? (FRAME_BYTES_W+1)'(pipe_bytes[4]) : '0);
      count_sum[80*x +: 40]      = count_q[80*x +: 40] + 40'({color_hot4[x] & prior4[x], color_hot4[x] ^ prior4[x]});
      count_sum[80*x + 40 +: 40] = count_q[80*x + 40 +: 40] + 40'(add_bytes);
    end

  always_ff @(posedge clk) begin
    count_res <= pipe_kind[4] == MOP_CNT_CLEAR || pipe_kind[4] == MOP_INIT ? '0 : count_sum;
    if (pipe_valid[5] && (pipe_kind[5] == MOP_FRAME || pipe_kind[5] == MOP_CNT_CLEAR
                          || pipe_kind[5] == MOP_INIT))
      count_mem[pipe_index[5]] <= count_res;
  end

  // host responses
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      host_rsp_valid <= 1'b0;
    else
      host_rsp_valid <= pipe_valid[4] && pipe_kind[4] >= MOP_CFG_WRITE;
  end

  // Response fields are reset so that those an operation does not return
  // are never unknown.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      host_rsp_cfg    <= '0;
      host_rsp_c      <= '0;
      host_rsp_e      <= '0;
      host_rsp_counts <= '0;
    end else begin
      if (pipe_valid[1] && pipe_kind[1] == MOP_CFG_READ)
        host_rsp_cfg <= cfg_q;
      if (pipe_valid[4] && pipe_kind[4] == MOP_CFG_READ) begin
        host_rsp_c <= c_result[4];
        host_rsp_e <= e_result;
      end
      if (pipe_valid[4] && (pipe_kind[4] == MOP_CNT_READ || pipe_kind[4] == MOP_CNT_CLEAR))
        host_rsp_counts <= count_sum;
    end
  end

endmodule
