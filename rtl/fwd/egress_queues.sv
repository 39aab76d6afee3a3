// =============================================================================
// egress_queues.sv : linked class queues of one side
// =============================================================================

module egress_queues
  import switch_pkg::*;
(
  input  logic clk, rst,
  input  logic       enq_valid,
  input  logic [1:0] enq_port,
  input  copy_desc_t enq_desc,
  // per local port
  output logic [3:0]       nonempty,
  input  logic [3:0]       pop,
  output logic [3:0]       desc_valid,
  output copy_desc_t       desc
);

  localparam int QUEUES = SIDE_PORTS * NUM_CLASSES;
  localparam int DESC_W = $bits(copy_desc_t);

  // ---------------------------------------------------------------------------
  // Queue state
  // ---------------------------------------------------------------------------
  // Beside each count, flags for one or more and for exactly one entry are
  // kept in registers, to keep the compares off the pop path.
  logic [QUEUES-1:0][HCELL_W:0]   count;
  logic [QUEUES-1:0][HCELL_W-1:0] head, tail;
  logic [QUEUES-1:0]              filled, single;

  (* no_rw_check *) logic [HCELL_W-1:0] next_ram [HR_CELLS];
  (* no_rw_check *) logic [DESC_W-1:0]  desc_ram [HR_CELLS];

  always_comb
    for (int p = 0; p < SIDE_PORTS; p++)
      nonempty[p] = filled[p*NUM_CLASSES +: NUM_CLASSES] != '0;

  // ---------------------------------------------------------------------------
  // Pop arbitration
  // ---------------------------------------------------------------------------
  // A pop is granted (g), selects its queue and reads the head (s), updates
  // the head (t) and is answered in the next cycle.
  logic [SIDE_PORTS-1:0] waiting, request, grant;
  logic [1:0]            last_grant, grant_port;

  assign request = pop | waiting;

  // round robin, starting after the last granted port
  always_comb begin
    grant      = '0;
    grant_port = '0;
    for (int k = SIDE_PORTS; k >= 1; k--) begin
      logic [1:0] p;
      p = 2'(last_grant + 2'(k));
      if (request[p]) begin
        grant      = '0;
        grant[p]   = 1'b1;
        grant_port = p;
      end
    end
  end

  logic       s_valid;
  logic [1:0] s_port;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      waiting    <= '0;
      last_grant <= '0;
      s_valid    <= 1'b0;
    end else begin
      waiting <= request & ~grant;
      s_valid <= grant != '0;
      if (grant != '0)
        last_grant <= grant_port;
    end
  end

  always_ff @(posedge clk) begin
    s_port <= grant_port;
  end

  // strict priority, class 3 first
  logic [1:0] s_class;
  logic [3:0] s_queue;

  always_comb begin
    s_class = '0;
    for (int c = 0; c < NUM_CLASSES; c++)
      if (filled[{s_port, 2'(c)}])
        s_class = 2'(c);
    s_queue = {s_port, s_class};
  end

  // ---------------------------------------------------------------------------
  // Enqueue and pop
  // ---------------------------------------------------------------------------
  logic [3:0] enq_queue;
  logic       enq_alone;
  assign enq_queue = {enq_port, enq_desc.tclass};

  // An enqueue meeting the pop of the last entry starts a new list, because
  // the pop leaves the head alone when it empties the queue.
  assign enq_alone = !filled[enq_queue] || (single[enq_queue] && s_valid && s_queue == enq_queue);

  logic       t_valid;
  logic [1:0] t_port;
  logic [3:0] t_queue;
  logic       t_last;

  logic [HCELL_W-1:0] next_out;
  logic [DESC_W-1:0]  desc_out;

  always_ff @(posedge clk) begin
    if (enq_valid) begin
      desc_ram[enq_desc.hcell] <= enq_desc;
      if (!enq_alone)
        next_ram[tail[enq_queue]] <= enq_desc.hcell;
    end
    next_out <= next_ram[head[s_queue]];
    desc_out <= desc_ram[head[s_queue]];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count   <= '0;
      filled  <= '0;
      single  <= '0;
      t_valid <= 1'b0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        logic [HCELL_W:0] next_count;
        next_count = count[q] + (HCELL_W+1)'(enq_valid && enq_queue == 4'(q))
                              - (HCELL_W+1)'(s_valid && s_queue == 4'(q));
        count[q]  <= next_count;
        filled[q] <= next_count != '0;
        single[q] <= next_count == (HCELL_W+1)'(1);
      end
      t_valid <= s_valid;
    end
  end

  always_ff @(posedge clk) begin
    t_port  <= s_port;
    t_queue <= s_queue;
    t_last  <= single[s_queue];
    if (enq_valid) begin
      tail[enq_queue] <= enq_desc.hcell;
      if (enq_alone)
        head[enq_queue] <= enq_desc.hcell;
    end
    if (t_valid && !t_last)
      head[t_queue] <= next_out;
  end

  // ---------------------------------------------------------------------------
  // Answer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst) begin
    if (rst) desc_valid <= '0;
    else     desc_valid <= t_valid ? SIDE_PORTS'(1) << t_port : '0;
  end

  always_ff @(posedge clk) begin
    desc <= copy_desc_t'(desc_out);
  end

`ifndef SYNTHESIS
  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  pop_filled: assert property (@(posedge clk) disable iff (rst)
    (pop & ~nonempty) == '0)
    else $error("egress_queues: pop of an empty port (%b)", pop & ~nonempty);

  logic [SIDE_PORTS-1:0] in_flight;
  assign in_flight = waiting | (s_valid ? SIDE_PORTS'(1) << s_port : '0)
                             | (t_valid ? SIDE_PORTS'(1) << t_port : '0);

  pop_single: assert property (@(posedge clk) disable iff (rst)
    (pop & in_flight) == '0)
    else $error("egress_queues: pop of a port with an unanswered pop");
`endif

endmodule
