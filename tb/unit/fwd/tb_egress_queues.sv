// =============================================================================
// tb_egress_queues.sv : queue order, strict priority and pop hazards
// =============================================================================

module tb_egress_queues;
  import switch_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic       enq_valid = 1'b0;
  logic [1:0] enq_port = '0;
  copy_desc_t enq_desc = '0;
  logic [3:0] nonempty, pop = '0, desc_valid;
  copy_desc_t desc;

  egress_queues dut (.*);

  int errors = 0;

  task automatic fail(string msg);
    if (errors < 20) $display("  error at cycle %0d: %s", cycle, msg);
    errors++;
  endtask

  task automatic report(string name, int mark);
    if (errors == mark) $display("PASS %s", name);
    else                  $display("FAIL %s (%0d errors)", name, errors - mark);
  endtask

  // ---------------------------------------------------------------------------
  // Reference queues and free cells
  // ---------------------------------------------------------------------------
  typedef struct {
    copy_desc_t  desc;
    int unsigned cycle;
  } entry_t;

  entry_t model [4][4][$];
  int     free_cells[$];
  int     popped = 0;

  // ---------------------------------------------------------------------------
  // Walkers: pop while nonempty, one pop outstanding each
  // ---------------------------------------------------------------------------
  bit          walk_enable [4];
  int          walk_rate = 100;
  bit          outstanding [4];
  int unsigned pop_cycle   [4];
  int          answers_per_cycle_max = 0;

  always @(negedge clk) begin
    int answers;
    answers = 0;
    for (int p = 0; p < 4; p++) begin
      if (desc_valid[p]) begin
        int c;
        answers++;
        if (!outstanding[p]) fail($sformatf("answer on port %0d without pop", p));
        outstanding[p] = 1'b0;
        c = int'(desc.tclass);
        if (model[p][c].size() == 0)
          fail($sformatf("port %0d answered class %0d, queue empty in the model", p, c));
        else begin
          if (desc !== model[p][c][0].desc)
            fail($sformatf("port %0d class %0d: cell %0d, expected %0d", p, c,
                           desc.hcell, model[p][c][0].desc.hcell));
          for (int h = c + 1; h < 4; h++)
            if (model[p][h].size() != 0 && model[p][h][0].cycle <= pop_cycle[p])
              fail($sformatf("port %0d class %0d served before waiting class %0d", p, c, h));
          void'(model[p][c].pop_front());
          free_cells.push_back(int'(desc.hcell));
          popped++;
        end
      end
    end
    if (answers > 1) fail("more than one answer in a cycle");
    pop = '0;
    for (int p = 0; p < 4; p++)
      if (walk_enable[p] && !outstanding[p] && nonempty[p] && $urandom_range(99) < walk_rate) begin
        pop[p]         = 1'b1;
        outstanding[p] = 1'b1;
        pop_cycle[p]   = cycle;
      end
  end

  // ---------------------------------------------------------------------------
  // Enqueue
  // ---------------------------------------------------------------------------
  task automatic enqueue(int port, int tclass);
    copy_desc_t d;
    int cell_number;
    cell_number = free_cells.pop_front();
    d          = copy_desc_t'({$urandom, $urandom});
    d.hcell    = HCELL_W'(cell_number);
    d.tclass   = CLASS_W'(tclass);
    enq_valid  = 1'b1;
    enq_port   = 2'(port);
    enq_desc   = d;
    model[port][tclass].push_back('{d, cycle});
    @(negedge clk);
    enq_valid = 1'b0;
  endtask

  function automatic int model_total();
    int n = 0;
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 4; c++)
        n += model[p][c].size();
    return n;
  endfunction

  task automatic drain;
    int guard = 0;
    for (int p = 0; p < 4; p++) walk_enable[p] = 1'b1;
    while ((model_total() != 0 || outstanding[0] || outstanding[1] || outstanding[2] ||
            outstanding[3]) && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 5000) fail("queues did not drain");
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  initial begin
    int mark;
    for (int i = 0; i < HR_CELLS; i++) free_cells.push_back(i);
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // fill every queue, then serve: class 3 first, FIFO within a class
    mark = errors;
    for (int i = 0; i < 160; i++) enqueue($urandom_range(3), $urandom_range(3));
    if (nonempty != 4'hF) fail("nonempty not set on every port");
    // with all four ports busy the queues answer one pop a cycle
    fork
      drain();
      begin
        int start, count;
        start = popped;
        repeat (100) @(negedge clk);
        count = popped - start;
        $display("  %0d answers in the first 100 cycles", count);
        if (count < 95) fail("fewer than one answer a cycle with four ports popping");
      end
    join
    if (nonempty != '0) fail("nonempty after drain");
    report("strict_priority_and_order", mark);

    // pop of the last entry meeting an enqueue to the same queue, at every offset
    mark = errors;
    for (int k = 0; k < 4; k++) walk_enable[k] = 1'b0;
    for (int offset = 0; offset < 5; offset++)
      for (int c = 0; c < 4; c++) begin
        enqueue(1, c);
        @(negedge clk);
        walk_enable[1] = 1'b1;
        repeat (offset) @(negedge clk);
        walk_enable[1] = 1'b0;
        enqueue(1, c);
        enqueue(1, c);
        drain();
        for (int k = 0; k < 4; k++) walk_enable[k] = 1'b0;
      end
    report("pop_meets_enqueue", mark);

    // random traffic, walkers at random rates
    mark = errors;
    walk_rate = 40;
    for (int k = 0; k < 4; k++) walk_enable[k] = 1'b1;
    for (int i = 0; i < 20000; i++) begin
      if (free_cells.size() != 0 && $urandom_range(99) < 45)
        enqueue($urandom_range(3), $urandom_range(3));
      else
        @(negedge clk);
    end
    walk_rate = 100;
    drain();
    if (free_cells.size() != HR_CELLS) fail("cells lost");
    $display("  %0d copies through the queues", popped);
    report("random_traffic", mark);

    // reset empties every queue
    mark = errors;
    for (int k = 0; k < 4; k++) walk_enable[k] = 1'b0;
    for (int i = 0; i < 20; i++) enqueue($urandom_range(3), $urandom_range(3));
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    if (nonempty != '0) fail("nonempty after reset");
    report("reset_empties", mark);

    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL tb_egress_queues timeout");
    $finish;
  end

endmodule
