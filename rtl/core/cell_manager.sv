// =============================================================================
// cell_manager.sv : free lists, link RAM and frame table
// =============================================================================

module cell_manager
  import switch_pkg::*;
#(
  parameter int APPEND_HOLD = 6
) (
  input  logic                clk,
  input  logic                rst,
  output logic                init_done,
  output logic                alloc_valid,
  output logic [CELL_W-1:0]   alloc_cell,
  input  logic                alloc_ready,
  input  logic                link_wr_valid,
  input  logic [CELL_W-1:0]   link_wr_cell,
  input  logic [CELL_W-1:0]   link_wr_next,
  input  logic                lk_req_valid,
  input  logic [CELL_W-1:0]   lk_req_cell,
  input  logic [PORT_W-1:0]   lk_req_tag,
  output logic                lk_req_ready,
  output logic                lk_rsp_valid,
  output logic [PORT_W-1:0]   lk_rsp_tag,
  output logic [CELL_W-1:0]   lk_rsp_next,
  output logic                lk_rsp_err,
  input  logic                ftc_valid,
  input  ft_commit_t          ftc,
  output logic                ftc_ready,
  input  logic                free_valid,
  input  chain_free_t         free,
  output logic                free_ready,
  input  logic                retire_valid,
  // port, headroom cell and drain mark of a retire are for admission
  /* verilator lint_off UNUSEDSIGNAL */
  input  retire_t             retire,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                retire_hold,
  output logic [11:0]         free_count [2],
  output logic [1:0]          list_retired,
  output logic                ev_link_sbe,
  output logic                ev_link_dbe,
  output logic                ev_ft_sbe,
  output logic                ev_ft_dbe,
  output logic                ev_cells_lost,
  output logic [NCELLS_W-1:0] ev_cells_lost_n,
  input  logic                inj_link_arm,
  input  logic                inj_ft_arm,
  input  logic                inj_double,
  output logic                inj_link_done,
  output logic                inj_ft_done
);

  localparam int LINK_CODE_W  = secded_pkg::secded_code_w(CELL_W);       // 16
  localparam int FT_DATA_W    = 1 + 3 + CELL_W;                          // 15
  localparam int FT_CODE_W    = secded_pkg::secded_code_w(FT_DATA_W);    // 21
  localparam int PREFETCH     = 8;
  localparam int APPEND_DEPTH = 16;
  localparam int APPEND_ROOM  = 8;
  localparam int HALF         = NUM_CELLS / 2;

  // ===========================================================================
  // Init: both lists built with one link write a cell
  // ===========================================================================
  logic [CELL_W:0] init_count;
  logic            init_busy;

  assign init_busy = !init_count[CELL_W];

  always_ff @(posedge clk)
    if (rst)
      init_count <= '0;
    else if (init_busy)
      init_count <= init_count + 1'b1;

  always_ff @(posedge clk)
    init_done <= !rst && !init_busy;

  // ===========================================================================
  // Link RAM write port: init, writer link, append
  // ===========================================================================
  typedef struct packed {
    logic [CELL_W-1:0]   head;
    logic [CELL_W-1:0]   tail;
    logic [NCELLS_W-1:0] ncells;
  } chain_t;

  chain_t                 append_q [APPEND_DEPTH];
  logic [3:0]             append_rd, append_wr;
  logic [4:0]             append_count;
  logic                   append_push;
  chain_t                 append_in;
  logic                   append_go;
  logic                   append_to;          // list taking the chain
  logic                   append_lost;
  chain_t                 append_head;        // registered front entry
  logic                   append_head_valid;
  logic [NCELLS_W-1:0]    append_head_less_one;
  logic [4:0]             append_stored;      // entries behind the front

  logic [CELL_W-1:0]      list_head [2];
  logic [CELL_W-1:0]      list_tail [2];
  logic [11:0]            list_count [2];
  logic [1:0]             retired;

  assign append_go = !init_busy && !link_wr_valid && append_head_valid;

  // list with fewer cells, counts taken before this cycle's pops
  always_comb begin
    append_lost = 1'b0;
    if (retired[0] && retired[1])
      append_lost = 1'b1;
    if (retired[0])
      append_to = 1'b1;
    else if (retired[1])
      append_to = 1'b0;
    else
      append_to = list_count[1] < list_count[0];
  end

  logic                   lw_en;
  logic [CELL_W-1:0]      lw_addr;
  logic [CELL_W-1:0]      lw_data;

  always_comb begin
    lw_en   = 1'b0;
    lw_addr = '0;
    lw_data = '0;
    if (init_busy && !rst) begin
      lw_en   = 1'b1;
      lw_addr = init_count[CELL_W-1:0];
      lw_data = init_count[CELL_W-1:0] + 1'b1;
    end else if (link_wr_valid) begin
      lw_en   = 1'b1;
      lw_addr = link_wr_cell;
      lw_data = link_wr_next;
    end else if (append_go && !append_lost) begin
      lw_en   = 1'b1;
      lw_addr = list_tail[append_to];
      lw_data = append_head.head;
    end
  end

  // injection hits one write, then waits for the arm to drop
  logic link_inj_spent, link_inj_hit;
  assign link_inj_hit = inj_link_arm && !link_inj_spent && lw_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_inj_spent <= 1'b0;
      inj_link_done  <= 1'b0;
    end else begin
      inj_link_done <= link_inj_hit;
      if (link_inj_hit)
        link_inj_spent <= 1'b1;
      else if (!inj_link_arm)
        link_inj_spent <= 1'b0;
    end
  end

  logic [LINK_CODE_W-1:0] lw_code;
  secded_enc #(.DATA_W(CELL_W)) u_link_enc (.data(lw_data), .code(lw_code));

  logic [LINK_CODE_W-1:0] link_ram [NUM_CELLS];

  always_ff @(posedge clk)
    if (lw_en)
      link_ram[lw_addr] <= lw_code ^ LINK_CODE_W'({link_inj_hit && inj_double, link_inj_hit});

  // ===========================================================================
  // Link RAM read pipeline, shared by pops and lookups
  // ===========================================================================
  // Four stages: address, EBR, EBR data register, corrected data. A list has
  // at most one pop in flight and a walker one lookup, so nothing depends on
  // a read before it returns.
  typedef enum logic [1:0] { RD_NONE, RD_LOOKUP, RD_POP } rd_kind_t;


  logic [CELL_W-1:0] prefetch [PREFETCH];
  logic              prefetch_list [PREFETCH];
  logic [2:0]        prefetch_rd, prefetch_wr;
  logic [3:0]        prefetch_count;

  logic [1:0]        pop_busy;
  logic              turn;
  logic              pop_go, pop_list;
  logic [1:0]        can_pop;
  logic              pop_first;

  // returning pops update their list head in the same cycle as a new issue
  logic              ret_valid;
  rd_kind_t          ret_kind;
  logic [CELL_W-1:0] ret_data;
  logic              ret_sbe, ret_dbe;
  logic [1:0]        ret_pop;            // pop returning, one bit a list
  logic [CELL_W-1:0] head_now [2];
  logic [1:0]        retire_now;

  for (genvar j = 0; j < 2; j++) begin : g_head
    logic returning;
    assign returning     = ret_pop[j];
    assign head_now[j]   = returning ? ret_data : list_head[j];
    assign retire_now[j] = retired[j] || (returning && ret_dbe);
    assign can_pop[j]    = !init_busy && !retire_now[j] && list_count[j][11:1] != '0
                           && !(pop_busy[j] && !returning);
  end

  always_comb begin
    pop_go   = 1'b0;
    pop_list = turn;
    if (prefetch_count < 4'(PREFETCH)) begin
      if (can_pop[turn]) begin
        pop_go   = 1'b1;
        pop_list = turn;
      end else if (can_pop[!turn]) begin
        pop_go   = 1'b1;
        pop_list = !turn;
      end
    end
  end

  // pops go first while the prefetch FIFO is below half
  assign pop_first    = prefetch_count < 4'(PREFETCH / 2);
  assign lk_req_ready = !rst && !init_busy && !(pop_go && pop_first);

  // pop_issue is written without lk_req_ready, which it would otherwise
  // pass through twice
  logic              pop_issue, lk_issue;
  assign lk_issue  = lk_req_valid && lk_req_ready;
  assign pop_issue = pop_go && (pop_first || !lk_req_valid);

  // stage 1: address
  logic              r1_valid;
  rd_kind_t          r1_kind;
  logic [PORT_W-1:0] r1_tag;
  logic              r1_list;
  logic [CELL_W-1:0] r1_addr;

  always_ff @(posedge clk) begin
    r1_valid <= !rst && (lk_issue || pop_issue);
    r1_kind  <= lk_issue ? RD_LOOKUP : RD_POP;
    r1_tag   <= lk_req_tag;
    r1_list  <= pop_list;
    r1_addr  <= lk_issue ? lk_req_cell : head_now[pop_list];
  end

  // stage 2: EBR
  logic                   r2_valid;
  rd_kind_t               r2_kind;
  logic [PORT_W-1:0]      r2_tag;
  logic                   r2_list;
  logic [LINK_CODE_W-1:0] r2_code;

  always_ff @(posedge clk) begin
    r2_valid <= !rst && r1_valid;
    r2_kind  <= r1_kind;
    r2_tag   <= r1_tag;
    r2_list  <= r1_list;
    r2_code  <= link_ram[r1_addr];
  end

  // stage 3: EBR data register
  logic                   r3_valid;
  rd_kind_t               r3_kind;
  logic [PORT_W-1:0]      r3_tag;
  logic                   r3_list;
  logic [LINK_CODE_W-1:0] r3_code;

  always_ff @(posedge clk) begin
    r3_valid <= !rst && r2_valid;
    r3_kind  <= r2_kind;
    r3_tag   <= r2_tag;
    r3_list  <= r2_list;
    r3_code  <= r2_code;
  end

  // stage 4: corrected data
  logic [CELL_W-1:0] r3_fixed;
  logic              r3_sbe, r3_dbe;

  secded_dec #(.DATA_W(CELL_W)) u_link_dec (
    .code (r3_code),
    .data (r3_fixed),
    .sbe  (r3_sbe),
    .dbe  (r3_dbe)
  );

  always_ff @(posedge clk) begin
    ret_valid <= !rst && r3_valid;
    ret_pop   <= {2{!rst && r3_valid && r3_kind == RD_POP}} & {r3_list, !r3_list};
    ret_kind  <= r3_kind;
    ret_data  <= r3_fixed;
    ret_sbe   <= r3_sbe;
    ret_dbe   <= r3_dbe;
    lk_rsp_tag <= r3_tag;
  end

  assign lk_rsp_valid = ret_valid && ret_kind == RD_LOOKUP;
  assign lk_rsp_next  = ret_data;
  assign lk_rsp_err   = ret_dbe;
  assign ev_link_sbe  = ret_valid && ret_sbe;
  assign ev_link_dbe  = ret_valid && ret_dbe;
  assign list_retired = retired;

  // ===========================================================================
  // Free lists and prefetch FIFO
  // ===========================================================================
  logic alloc_take;
  assign alloc_valid = prefetch_count != '0;
  assign alloc_cell  = prefetch[prefetch_rd];
  assign alloc_take  = alloc_valid && alloc_ready;

  logic [3:0] prefetch_from [2];

  // Both count results are formed before the pop decision arrives, so the
  // pop only selects one of them.
  logic [1:0]          append_here;
  logic [11:0]         count_keep [2];
  logic [11:0]         count_pop  [2];

  for (genvar j = 0; j < 2; j++) begin : g_count_next
    logic [11:0] count_added;
    logic [11:0] count_added_less_one;
    logic [11:0] count_less_one;
    assign append_here[j]       = append_go && !append_lost && append_to == j[0];
    assign count_added          = list_count[j] + 12'(append_head.ncells);
    assign count_added_less_one = list_count[j] + 12'(append_head_less_one);
    assign count_less_one       = list_count[j] - 12'd1;
    assign count_keep[j]        = append_here[j] ? count_added : list_count[j];
    assign count_pop[j]         = append_here[j] ? count_added_less_one : count_less_one;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_head[0]  <= '0;
      list_tail[0]  <= CELL_W'(HALF - 1);
      list_count[0] <= 12'(HALF);
      list_head[1]  <= CELL_W'(HALF);
      list_tail[1]  <= CELL_W'(NUM_CELLS - 1);
      list_count[1] <= 12'(HALF);
      retired       <= '0;
      pop_busy      <= '0;
      turn          <= 1'b0;
      prefetch_rd   <= '0;
      prefetch_wr   <= '0;
      prefetch_count <= '0;
      prefetch_from[0] <= '0;
      prefetch_from[1] <= '0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        list_head[j] <= head_now[j];
        if (ret_pop[j])
          pop_busy[j] <= 1'b0;
        if (pop_issue && pop_list == j[0])
          pop_busy[j] <= 1'b1;
        if (append_here[j])
          list_tail[j] <= append_head.tail;
        if (retire_now[j]) begin
          retired[j]    <= 1'b1;
          list_count[j] <= '0;
        end else
          list_count[j] <= (pop_issue && pop_list == j[0]) ? count_pop[j] : count_keep[j];
        prefetch_from[j] <= prefetch_from[j]
                            + 4'(pop_issue && pop_list == j[0])
                            - 4'(alloc_take && prefetch_list[prefetch_rd] == j[0]);
      end
      if (pop_issue)
        turn <= !pop_list;
      if (pop_issue)
        prefetch_wr <= prefetch_wr + 1'b1;
      if (alloc_take)
        prefetch_rd <= prefetch_rd + 1'b1;
      prefetch_count <= prefetch_count + 4'(pop_issue) - 4'(alloc_take);
    end
    if (pop_issue) begin
      prefetch[prefetch_wr]      <= head_now[pop_list];
      prefetch_list[prefetch_wr] <= pop_list;
    end
  end

  // status for the host, a cycle late
  always_ff @(posedge clk)
    for (int j = 0; j < 2; j++)
      free_count[j] <= retired[j] ? 12'd0 : list_count[j] + 12'(prefetch_from[j]);

  // ===========================================================================
  // Frame table read-modify-write pipeline
  // ===========================================================================
  typedef struct packed {
    logic                bad;
    logic [2:0]          count;
    logic [CELL_W-1:0]   tail;
  } ft_word_t;

  typedef struct packed {
    logic                release_op;
    logic [CELL_W-1:0]   head;
    logic [CELL_W-1:0]   tail;
    logic [2:0]          count;
    logic [NCELLS_W-1:0] ncells;
    logic                bad;
  } ft_op_t;

  // The top bit of a frame-table word marks a frame already given up. It lies
  // outside the code, so a later uncorrectable read of the rewritten word
  // still finds it and the frame's cells are not reported lost twice.
  logic [FT_CODE_W:0]   ft_ram [NUM_CELLS];

  // S0: accept, releases first
  logic   s0_valid;
  ft_op_t s0_op;
  assign ftc_ready = !rst && !init_busy && !retire_valid;
  assign s0_valid  = !init_busy && (retire_valid || ftc_valid);

  always_comb begin
    s0_op = '0;
    if (retire_valid) begin
      s0_op.release_op = 1'b1;
      s0_op.head       = retire.head;
      s0_op.ncells     = retire.ncells;
      s0_op.bad        = retire.bad;
    end else begin
      s0_op.head  = ftc.head;
      s0_op.tail  = ftc.tail;
      s0_op.count = ftc.count;
    end
  end

  // S1: RAM data
  logic                 s1_valid;
  ft_op_t               s1_op;
  logic [FT_CODE_W-1:0] s1_code;
  logic                 s1_gone;

  // S2: check, bypass, compute
  logic                 s2_valid;
  ft_op_t               s2_op;
  logic [FT_CODE_W-1:0] s2_code;
  logic                 s2_gone_ram;

  // S3: write, then the two previous writes
  logic                 s3_valid, w1_valid;
  logic [CELL_W-1:0]    s3_head, w1_head;
  ft_word_t             s3_value, w1_value, w2_value;
  logic                 s3_gone, w1_gone, w2_gone;

  always_ff @(posedge clk) begin
    s1_valid <= !rst && s0_valid;
    s1_op    <= s0_op;
    {s1_gone, s1_code} <= ft_ram[s0_op.head];
    s2_valid    <= !rst && s1_valid;
    s2_op       <= s1_op;
    s2_code     <= s1_code;
    s2_gone_ram <= s1_gone;
  end

  // bypass matches, compared a cycle ahead against the ops that will then be
  // in S3, W1 and W2
  logic match_s3, match_w1, match_w2;

  always_ff @(posedge clk) begin
    match_s3 <= s2_valid && s2_op.head == s1_op.head;
    match_w1 <= s3_valid && s3_head == s1_op.head;
    match_w2 <= w1_valid && w1_head == s1_op.head;
  end

  ft_word_t s2_fixed, s2_old, s2_new;
  logic     s2_sbe, s2_dbe, s2_bypass;
  logic     s2_gone_old, s2_gone_new;

  secded_dec #(.DATA_W(FT_DATA_W)) u_ft_dec (
    .code (s2_code),
    .data (s2_fixed),
    .sbe  (s2_sbe),
    .dbe  (s2_dbe)
  );

  assign s2_bypass = match_s3 || match_w1 || match_w2;

  always_comb begin
    if (match_s3)
      s2_gone_old = s3_gone;
    else if (match_w1)
      s2_gone_old = w1_gone;
    else if (match_w2)
      s2_gone_old = w2_gone;
    else
      s2_gone_old = s2_gone_ram;
  end

  always_comb begin
    if (match_s3)
      s2_old = s3_value;
    else if (match_w1)
      s2_old = w1_value;
    else if (match_w2)
      s2_old = w2_value;
    else if (s2_dbe)
      s2_old = '{bad: 1'b1, count: 3'd0, tail: s2_code[CELL_W-1:0]};
    else
      s2_old = s2_fixed;
  end

  // An uncorrectable word gives no trustworthy count, so its frame is given up
  // at once: the cells are reported lost now and later releases find count 0.
  logic s2_zero, s2_emit, s2_lost, s2_dead;

  always_comb begin
    s2_new  = s2_old;
    s2_zero = 1'b0;
    if (!s2_op.release_op) begin
      s2_new.bad   = 1'b0;
      s2_new.count = s2_op.count;
      s2_new.tail  = s2_op.tail;
    end else if (s2_old.count != 3'd0) begin
      s2_new.count = s2_old.count - 3'd1;
      s2_new.bad   = s2_old.bad || s2_op.bad;
      s2_zero      = s2_old.count == 3'd1;
    end
    s2_emit = s2_valid && s2_op.release_op && s2_zero && !s2_new.bad;
    s2_dead = s2_valid && s2_op.release_op && !s2_bypass && s2_dbe && !s2_gone_ram;
    s2_lost = (s2_valid && s2_op.release_op && s2_zero && s2_new.bad) || s2_dead;
    s2_gone_new = s2_op.release_op && (s2_gone_old || s2_dead);
  end

  always_ff @(posedge clk) begin
    s3_valid <= !rst && s2_valid;
    s3_head  <= s2_op.head;
    s3_value <= s2_new;
    s3_gone  <= s2_gone_new;
    w1_valid <= !rst && s3_valid;
    w1_head  <= s3_head;
    w1_value <= s3_value;
    w1_gone  <= s3_gone;
    w2_value <= w1_value;
    w2_gone  <= w1_gone;
  end

  // errors are counted on releases only, since a commit overwrites the word
  always_ff @(posedge clk) begin
    ev_ft_sbe <= !rst && s2_valid && s2_op.release_op && !s2_bypass && s2_sbe;
    ev_ft_dbe <= !rst && s2_valid && s2_op.release_op && !s2_bypass && s2_dbe;
  end

  // S3 write with injection
  logic ft_inj_spent, ft_inj_hit;
  assign ft_inj_hit = inj_ft_arm && !ft_inj_spent && s3_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ft_inj_spent <= 1'b0;
      inj_ft_done  <= 1'b0;
    end else begin
      inj_ft_done <= ft_inj_hit;
      if (ft_inj_hit)
        ft_inj_spent <= 1'b1;
      else if (!inj_ft_arm)
        ft_inj_spent <= 1'b0;
    end
  end

  logic [FT_CODE_W-1:0] s3_code;
  secded_enc #(.DATA_W(FT_DATA_W)) u_ft_enc (.data(s3_value), .code(s3_code));

  always_ff @(posedge clk)
    if (s3_valid)
      ft_ram[s3_head] <= {s3_gone, s3_code ^ FT_CODE_W'({ft_inj_hit && inj_double, ft_inj_hit})};

  // ===========================================================================
  // Append queue: last releases, then chain frees
  // ===========================================================================
  // The chain of a last release is registered before it enters the queue, so
  // a chain free waits while a release is in S3 and one chain enters a cycle.
  logic   emit_q;
  chain_t emit_chain;

  always_ff @(posedge clk) begin
    emit_q     <= !rst && s2_emit;
    emit_chain <= '{head: s2_op.head, tail: s2_new.tail, ncells: s2_op.ncells};
  end

  logic s3_release;
  always_ff @(posedge clk)
    s3_release <= s2_valid && s2_op.release_op;

  // Retires stop while the append queue fills, because writer links can hold
  // the write port while every walker drains at once. Up to six retires are
  // still in flight when the hold is seen, so it rises well below the depth.
  always_ff @(posedge clk)
    retire_hold <= !rst && append_count >= 5'(APPEND_HOLD);

  // hold threshold and queue bound
  if (APPEND_HOLD < 1 || APPEND_HOLD > APPEND_DEPTH + 1) begin : g_hold_range
    $error("cell_manager: APPEND_HOLD %0d out of range", APPEND_HOLD);
  end else if (APPEND_HOLD + 6 > APPEND_DEPTH + 1) begin : g_hold_room
    $warning("cell_manager: APPEND_HOLD %0d leaves no room for the retires in flight", APPEND_HOLD);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && append_count == 5'(APPEND_DEPTH + 1) && append_push && !append_go)
      $error("cell_manager: append queue overflow");
`endif

  assign free_ready  = !rst && !init_busy && !(s3_valid && s3_release)
                       && append_count < 5'(APPEND_ROOM);
  assign append_push = emit_q || (free_valid && free_ready);
  assign append_in   = emit_q ? emit_chain : '{head: free.head, tail: free.tail, ncells: free.ncells};

  // The front entry is held in registers to keep the queue RAM out of the
  // list count update. A push into an empty queue goes straight to the front,
  // so an entry is still seen in the cycle after its push.
  logic   append_load, append_from_queue, append_to_queue;
  chain_t append_next;

  assign append_load       = !append_head_valid || append_go;
  assign append_from_queue = append_load && append_stored != '0;
  assign append_to_queue   = append_push && !(append_load && append_stored == '0);
  assign append_next       = append_from_queue ? append_q[append_rd] : append_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      append_rd         <= '0;
      append_wr         <= '0;
      append_count      <= '0;
      append_stored     <= '0;
      append_head_valid <= 1'b0;
    end else begin
      append_count  <= append_count + 5'(append_push) - 5'(append_go);
      append_stored <= append_stored + 5'(append_to_queue) - 5'(append_from_queue);
      if (append_to_queue)
        append_wr <= append_wr + 1'b1;
      if (append_from_queue)
        append_rd <= append_rd + 1'b1;
      if (append_load)
        append_head_valid <= append_from_queue || append_push;
    end
    if (append_load) begin
      append_head          <= append_next;
      append_head_less_one <= append_next.ncells - 1'b1;
    end
    if (append_to_queue)
      append_q[append_wr] <= append_in;
  end

  // cells lost: last release of a bad frame, or a chain with no list left
  // A release loss is reported a cycle after S2, to keep the frame-table
  // check apart from the append queue.
  logic                s3_lost;
  logic [NCELLS_W-1:0] s3_lost_n;

  always_ff @(posedge clk) begin
    s3_lost         <= !rst && s2_lost;
    s3_lost_n       <= s2_op.ncells;
    ev_cells_lost   <= !rst && (s3_lost || (append_go && append_lost));
    ev_cells_lost_n <= s3_lost ? s3_lost_n : append_head.ncells;
  end

endmodule
