// =============================================================================
// tb_cell_manager.sv : cell manager allocation, frees, releases and errors
// =============================================================================

`timescale 1ns/1ps

module tb_cell_manager;
  import switch_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic                init_done;
  logic                alloc_valid;
  logic [CELL_W-1:0]   alloc_cell;
  logic                alloc_ready = 1'b0;
  logic                link_wr_valid = 1'b0;
  logic [CELL_W-1:0]   link_wr_cell = '0, link_wr_next = '0;
  logic                lk_req_valid = 1'b0;
  logic [CELL_W-1:0]   lk_req_cell = '0;
  logic [PORT_W-1:0]   lk_req_tag = '0;
  logic                lk_req_ready;
  logic                lk_rsp_valid;
  logic [PORT_W-1:0]   lk_rsp_tag;
  logic [CELL_W-1:0]   lk_rsp_next;
  logic                lk_rsp_err;
  logic                ftc_valid = 1'b0;
  ft_commit_t          ftc = '0;
  logic                ftc_ready;
  logic                free_valid = 1'b0;
  chain_free_t         free = '0;
  logic                free_ready;
  logic                retire_valid = 1'b0;
  retire_t             retire = '0;
  logic [11:0]         free_count [2];
  logic [1:0]          list_retired;
  logic                retire_hold;
  logic                ev_link_sbe, ev_link_dbe, ev_ft_sbe, ev_ft_dbe, ev_cells_lost;
  logic [NCELLS_W-1:0] ev_cells_lost_n;
  logic                inj_link_arm = 1'b0, inj_ft_arm = 1'b0, inj_double = 1'b0;
  logic                inj_link_done, inj_ft_done;

  cell_manager dut (.*);

  int errors = 0;
  int n_link_sbe = 0, n_link_dbe = 0, n_ft_sbe = 0, n_ft_dbe = 0, n_lost = 0, n_appends = 0;
  bit held [NUM_CELLS];
  int hand [$];
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ev_link_sbe) n_link_sbe++;
    if (ev_link_dbe) n_link_dbe++;
    if (ev_ft_sbe) n_ft_sbe++;
    if (ev_ft_dbe) n_ft_dbe++;
    if (ev_cells_lost) n_lost += ev_cells_lost_n;
    if (dut.append_go) n_appends++;
    if (alloc_valid && alloc_ready) begin
      if (held[alloc_cell]) begin
        errors++;
        $display("cell %0d allocated twice", alloc_cell);
      end
      held[alloc_cell] = 1;
      hand.push_back(alloc_cell);
    end
  end

  function automatic int total_free();
    return free_count[0] + free_count[1];
  endfunction

  task automatic check(bit ok, string what);
    if (!ok) begin
      errors++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic do_reset();
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    foreach (held[i]) held[i] = 0;
    hand.delete();
    @(posedge clk);
    wait (init_done);
    repeat (20) @(posedge clk);
  endtask

  // take n cells, one a cycle while offered
  task automatic take(int n);
    int got;
    got = hand.size();
    alloc_ready <= 1'b1;
    while (hand.size() < got + n) @(posedge clk);
    alloc_ready <= 1'b0;
    @(posedge clk);
  endtask

  // writer links of a chain: hand cells [first, first + n)
  task automatic link_chain(int first, int n);
    for (int i = 0; i < n - 1; i++) begin
      link_wr_valid <= 1'b1;
      link_wr_cell  <= CELL_W'(hand[first + i]);
      link_wr_next  <= CELL_W'(hand[first + i + 1]);
      @(posedge clk);
    end
    link_wr_valid <= 1'b0;
  endtask

  task automatic free_chain(int first, int n);
    free_valid  <= 1'b1;
    free.head   <= CELL_W'(hand[first]);
    free.tail   <= CELL_W'(hand[first + n - 1]);
    free.ncells <= NCELLS_W'(n);
    @(posedge clk);
    while (!free_ready) @(posedge clk);
    free_valid <= 1'b0;
    for (int i = 0; i < n; i++) held[hand[first + i]] = 0;
  endtask

  task automatic commit_frame(int first, int n, int copies);
    ftc_valid  <= 1'b1;
    ftc.head   <= CELL_W'(hand[first]);
    ftc.tail   <= CELL_W'(hand[first + n - 1]);
    ftc.count  <= 3'(copies);
    @(posedge clk);
    while (!ftc_ready) @(posedge clk);
    ftc_valid <= 1'b0;
  endtask

  task automatic release_frame(int first, int n, bit bad);
    retire_valid  <= 1'b1;
    retire.head   <= CELL_W'(hand[first]);
    retire.ncells <= NCELLS_W'(n);
    retire.bad    <= bad;
    @(posedge clk);
    retire_valid <= 1'b0;
  endtask

  task automatic settle();
    repeat (40) @(posedge clk);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------
  initial begin
    int    base, a0;
    longint t0;

    do_reset();
    check(total_free() == NUM_CELLS, $sformatf("free count after init %0d", total_free()));

    // allocate every cell the lists can give: all but the two anchors
    alloc_ready <= 1'b1;
    t0 = cycle;
    repeat (6000) @(posedge clk);
    alloc_ready <= 1'b0;
    @(posedge clk);
    check(hand.size() == NUM_CELLS - 2, $sformatf("allocated %0d cells", hand.size()));
    check(free_count[0] == 1 && free_count[1] == 1, "anchors left in both lists");
    check(!alloc_valid, "nothing offered with only anchors left");

    // allocation rate over the first 1,000 cells
    do_reset();
    alloc_ready <= 1'b1;
    @(posedge clk);
    t0 = cycle;
    while (hand.size() < 1000) @(posedge clk);
    alloc_ready <= 1'b0;
    begin
      real rate;
      rate = 1000.0 / real'(cycle - t0) * 93.75;
      $display("allocation: 1000 cells in %0d cycles, %0.1f M cells/s at 93.75 MHz", cycle - t0, rate);
      check(rate >= 30.0, "allocation rate below 30 M cells/s");
    end
    settle();

    // lookups follow writer links; free the chains; counts whole
    link_chain(0, 24);
    for (int i = 0; i < 23; i++) begin
      lk_req_valid <= 1'b1;
      lk_req_cell  <= CELL_W'(hand[i]);
      lk_req_tag   <= PORT_W'(i);
      @(posedge clk);
      while (!lk_req_ready) @(posedge clk);
      lk_req_valid <= 1'b0;
      while (!lk_rsp_valid) @(posedge clk);
      check(lk_rsp_next == CELL_W'(hand[i + 1]) && lk_rsp_tag == PORT_W'(i) && !lk_rsp_err,
            $sformatf("lookup %0d", i));
      @(posedge clk);
    end
    free_chain(0, 24);
    base = 24;
    while (base + 10 <= hand.size()) begin
      link_chain(base, 10);
      free_chain(base, 10);
      base += 10;
    end
    for (int i = base; i < hand.size(); i++) free_chain(i, 1);
    settle();
    check(total_free() == NUM_CELLS, $sformatf("free count whole after frees: %0d", total_free()));

    // seven releases of one head in consecutive cycles, then a leak check
    hand.delete();
    take(3);
    link_chain(0, 3);
    commit_frame(0, 3, 7);
    wait_cycles(1);
    a0 = n_appends;
    retire_valid  <= 1'b1;
    retire.head   <= CELL_W'(hand[0]);
    retire.ncells <= 5'd3;
    retire.bad    <= 1'b0;
    repeat (7) @(posedge clk);
    retire_valid <= 1'b0;
    settle();
    for (int i = 0; i < 3; i++) held[hand[i]] = 0;
    check(n_appends == a0 + 1, $sformatf("broadcast release appended %0d chains", n_appends - a0));
    check(total_free() == NUM_CELLS - 0, $sformatf("free count after broadcast: %0d", total_free()));

    // commit followed at once by releases of the same head
    hand.delete();
    take(2);
    link_chain(0, 2);
    ftc_valid <= 1'b1;
    ftc.head  <= CELL_W'(hand[0]);
    ftc.tail  <= CELL_W'(hand[1]);
    ftc.count <= 3'd2;
    @(posedge clk);
    ftc_valid     <= 1'b0;
    retire_valid  <= 1'b1;
    retire.head   <= CELL_W'(hand[0]);
    retire.ncells <= 5'd2;
    retire.bad    <= 1'b0;
    repeat (2) @(posedge clk);
    retire_valid <= 1'b0;
    settle();
    check(n_appends == a0 + 2, "commit and releases on one head back to back");
    for (int i = 0; i < 2; i++) held[hand[i]] = 0;
    check(total_free() == NUM_CELLS, $sformatf("free count after reuse: %0d", total_free()));

    // bad frame: its last release frees nothing and reports the cells lost
    hand.delete();
    take(4);
    link_chain(0, 4);
    commit_frame(0, 4, 2);
    release_frame(0, 4, 1'b1);
    release_frame(0, 4, 1'b0);
    settle();
    check(n_lost == 4, $sformatf("cells lost %0d, expected 4", n_lost));
    check(total_free() == NUM_CELLS - 4, "bad frame kept out of the lists");

    // anchor case: drain to the anchors, return one cell, take it back
    do_reset();
    alloc_ready <= 1'b1;
    repeat (6000) @(posedge clk);
    alloc_ready <= 1'b0;
    check(hand.size() == NUM_CELLS - 2, "drained to the anchors");
    free_chain(0, 1);
    settle();
    check(alloc_valid, "returned cell offered again behind the anchor");
    begin
      int was;
      was = hand.size();
      alloc_ready <= 1'b1;
      repeat (10) @(posedge clk);
      alloc_ready <= 1'b0;
      check(hand.size() == was + 1, "exactly one cell after one returned");
      check(hand[hand.size() - 1] == 1023 || hand[hand.size() - 1] == 2047,
            $sformatf("old anchor handed out, got %0d", hand[hand.size() - 1]));
    end

    // link single error corrected on lookup, double error on a pop retires a list
    do_reset();
    take(2);
    inj_link_arm <= 1'b1; inj_double <= 1'b0;
    link_chain(0, 2);
    inj_link_arm <= 1'b0;
    lk_req_valid <= 1'b1; lk_req_cell <= CELL_W'(hand[0]);
    @(posedge clk);
    while (!lk_req_ready) @(posedge clk);
    lk_req_valid <= 1'b0;
    while (!lk_rsp_valid) @(posedge clk);
    check(lk_rsp_next == CELL_W'(hand[1]) && !lk_rsp_err, "corrected lookup");
    settle();
    check(n_link_sbe == 1, $sformatf("link sbe events %0d", n_link_sbe));

    rst <= 1'b1;
    inj_link_arm <= 1'b1; inj_double <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    foreach (held[i]) held[i] = 0;
    hand.delete();
    wait (inj_link_done);
    inj_link_arm <= 1'b0;
    wait (init_done);
    settle();
    check(list_retired == 2'b01, $sformatf("list_retired %b", list_retired));
    check(n_link_dbe == 1, $sformatf("link dbe events %0d", n_link_dbe));
    alloc_ready <= 1'b1;
    repeat (6000) @(posedge clk);
    alloc_ready <= 1'b0;
    check(hand.size() == 1024, $sformatf("%0d cells after a list retired", hand.size()));
    link_chain(0, 4);
    free_chain(0, 4);
    settle();
    check(free_count[1] == 5 && free_count[0] == 0,
          $sformatf("appends go to the live list only: %0d %0d", free_count[0], free_count[1]));

    // frame-table double error: the frame is treated as bad
    do_reset();
    n_lost = 0;
    take(3);
    link_chain(0, 3);
    inj_ft_arm <= 1'b1; inj_double <= 1'b1;
    commit_frame(0, 3, 1);
    wait (inj_ft_done);
    inj_ft_arm <= 1'b0;
    settle();
    release_frame(0, 3, 1'b0);
    settle();
    check(n_ft_dbe == 1 && n_lost == 3, $sformatf("ft dbe %0d, lost %0d", n_ft_dbe, n_lost));

    // a double error on a frame with copies left: lost once, at the first release
    do_reset();
    n_lost = 0;
    n_ft_dbe = 0;
    take(3);
    link_chain(0, 3);
    inj_ft_arm <= 1'b1; inj_double <= 1'b1;
    commit_frame(0, 3, 2);
    wait (inj_ft_done);
    inj_ft_arm <= 1'b0;
    settle();
    release_frame(0, 3, 1'b0);
    settle();
    check(n_ft_dbe == 1 && n_lost == 3, $sformatf("two copies: ft dbe %0d, lost %0d after one release", n_ft_dbe, n_lost));
    release_frame(0, 3, 1'b0);
    settle();
    check(n_lost == 3, $sformatf("two copies: lost %0d after the second release", n_lost));
    check(free_count[0] + free_count[1] == 12'(NUM_CELLS) - 12'(hand.size()),
          $sformatf("two copies: free %0d + %0d with %0d held", free_count[0], free_count[1], hand.size()));

    if (errors == 0) $display("TEST tb_cell_manager PASS");
    else             $display("TEST tb_cell_manager FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
