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
  // The grant of each possible last port is formed from the requests alone
  // and then selected, which keeps the arbiter two levels deep.
  logic [SIDE_PORTS-1:0][SIDE_PORTS-1:0] grant_after;
  logic [SIDE_PORTS-1:0][1:0]            port_after;

  always_comb begin
    for (int last = 0; last < SIDE_PORTS; last++) begin
      grant_after[last] = '0;
      port_after[last]  = '0;
      for (int k = SIDE_PORTS; k >= 1; k--) begin
        logic [1:0] p;
        p = 2'(last + k);
        if (request[p]) begin
          grant_after[last]    = '0;
          grant_after[last][p] = 1'b1;
          port_after[last]     = p;
        end
      end
    end
    grant      = grant_after[last_grant];
    grant_port = port_after[last_grant];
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
      s_valid <= request != '0;
      if (request != '0)
        last_grant <= grant_port;
    end
  end

  always_ff @(posedge clk) begin
    s_port <= grant_port;
  end

  // strict priority, class 3 first
  // The class and head of every port are registered each cycle, counting an
  // enqueue of the same cycle, so a pop takes the queue that it would have
  // seen one cycle later. That queue cannot empty in between because a port
  // has one pop in flight, and its head cannot move because an enqueue only
  // sets the head of an empty queue.
  logic [SIDE_PORTS-1:0][1:0]         top_class;
  logic [SIDE_PORTS-1:0][3:0]         top_pick;
  logic [SIDE_PORTS-1:0][HCELL_W-1:0] top_head;

  always_ff @(posedge clk) begin
    for (int p = 0; p < SIDE_PORTS; p++) begin
      logic [1:0] c;
      logic       above;
      c = '0;
      for (int k = 0; k < NUM_CLASSES; k++)
        if (filled[p*NUM_CLASSES + k])
          c = 2'(k);
      above = enq_valid && enq_port == 2'(p) && enq_desc.tclass > c;
      top_class[p] <= above ? enq_desc.tclass : c;
      top_pick[p]  <= 4'(1) << (above ? enq_desc.tclass : c);
      top_head[p]  <= above ? enq_desc.hcell : head[{2'(p), c}];
    end
  end

  logic [1:0]         s_class;
  logic [3:0]         s_queue;
  logic [HCELL_W-1:0] s_head;

  assign s_class = top_class[s_port];
  assign s_queue = {s_port, s_class};
  assign s_head  = top_head[s_port];

  // ---------------------------------------------------------------------------
  // Enqueue and pop
  // ---------------------------------------------------------------------------
  logic [3:0] enq_queue;
  logic       enq_alone;
  assign enq_queue = {enq_port, enq_desc.tclass};

  // An enqueue meeting the pop of the last entry starts a new list, because
  // the pop leaves the head alone when it empties the queue.
  logic [QUEUES-1:0] enq_hit, pop_hit, alone;

  always_comb
    for (int q = 0; q < QUEUES; q++) begin
      enq_hit[q] = enq_valid && enq_queue == 4'(q);
      pop_hit[q] = s_valid && s_port == 2'(q / NUM_CLASSES) && top_pick[q / NUM_CLASSES][q % NUM_CLASSES];
      alone[q]   = !filled[q] || (single[q] && pop_hit[q]);
    end

  assign enq_alone = !filled[enq_queue] ||
                     (single[enq_queue] && s_valid && s_port == enq_port && top_pick[enq_port][enq_desc.tclass]);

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
    next_out <= next_ram[s_head];
    desc_out <= desc_ram[s_head];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count   <= '0;
      filled  <= '0;
      single  <= '0;
      t_valid <= 1'b0;
    end else begin
      // flags follow the step of the count, not its sum
      for (int q = 0; q < QUEUES; q++) begin
        count[q] <= count[q] + (HCELL_W+1)'(enq_hit[q]) - (HCELL_W+1)'(pop_hit[q]);
        if (enq_hit[q] && !pop_hit[q]) begin
          filled[q] <= 1'b1;
          single[q] <= !filled[q];
        end else if (pop_hit[q] && !enq_hit[q]) begin
          filled[q] <= !single[q];
          single[q] <= count[q] == (HCELL_W+1)'(2);
        end
      end
      t_valid <= s_valid;
    end
  end

  always_ff @(posedge clk) begin
    t_port  <= s_port;
    t_queue <= s_queue;
    t_last  <= single[s_queue];
    if (enq_valid)
      tail[enq_queue] <= enq_desc.hcell;
    for (int q = 0; q < QUEUES; q++)
      if (t_valid && !t_last && t_queue == 4'(q))
        head[q] <= next_out;
      else if (enq_hit[q] && alone[q])
        head[q] <= enq_desc.hcell;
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
