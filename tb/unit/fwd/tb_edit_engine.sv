// =============================================================================
// tb_edit_engine.sv : edit engine against golden vectors
// =============================================================================

module tb_edit_engine;
  import switch_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic       copy_valid = 1'b0, copy_ready;
  copy_req_t  copy = '0;
  logic       enq_valid;
  logic [1:0] enq_port;
  copy_desc_t enq_desc;
  logic                      hr_rd_valid = 1'b0;
  logic [HR_BEAT_ADDR_W-1:0] hr_rd_addr = '0;
  logic [RD_TAG_W-1:0]       hr_rd_tag = '0;
  logic                      hr_rsp_valid, hr_rsp_err;
  logic [RD_TAG_W-1:0]       hr_rsp_tag;
  logic [127:0]              hr_rsp_data;
  logic               hfree_valid = 1'b0;
  logic [HCELL_W-1:0] hfree_cell = '0;
  logic        rule_we = 1'b0, rule_re = 1'b0;
  logic [8:0]  rule_index = '0;
  rule_t       rule_wdata = '0, rule_rdata;
  logic        ev_hr_sbe, ev_hr_dbe;
  logic        inj_arm = 1'b0, inj_double = 1'b0, inj_done;

  edit_engine #(.SIDE(0)) dut (.*);

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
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
  // Monitors
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [1:0] port;
    copy_desc_t desc;
    int unsigned cycle;
  } enq_t;

  enq_t enqueued[$];
  int   sbe_count = 0, dbe_count = 0, inj_done_count = 0;

  always @(negedge clk) begin
    if (enq_valid) enqueued.push_back('{enq_port, enq_desc, cycle});
    if (ev_hr_sbe) sbe_count++;
    if (ev_hr_dbe) dbe_count++;
    if (inj_done)  inj_done_count++;
  end

  // read responses, checked against their request cycle
  typedef struct {
    logic [RD_TAG_W-1:0] tag;
    int unsigned         cycle;
  } pending_t;

  pending_t             reads[$];
  logic [127:0]         read_data [logic [RD_TAG_W-1:0]];
  logic                 read_err  [logic [RD_TAG_W-1:0]];

  always @(negedge clk) begin
    if (hr_rsp_valid) begin
      if (reads.size() == 0) fail("headroom response without request");
      else begin
        pending_t p;
        p = reads.pop_front();
        if (cycle - p.cycle != HEADROOM_LATENCY)
          fail($sformatf("headroom latency %0d", cycle - p.cycle));
        if (hr_rsp_tag != p.tag)
          fail($sformatf("tag %h, expected %h", hr_rsp_tag, p.tag));
        read_data[hr_rsp_tag] = hr_rsp_data;
        read_err[hr_rsp_tag]  = hr_rsp_err;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drivers, inputs change at the falling edge
  // ---------------------------------------------------------------------------
  task automatic send(copy_req_t c);
    @(negedge clk);
    copy_valid = 1'b1;
    copy       = c;
    #1;
    while (!copy_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    copy_valid = 1'b0;
  endtask

  // one read a cycle while called back to back from a loop
  task automatic read_issue(logic [HCELL_W-1:0] cell_number, logic [1:0] beat);
    hr_rd_valid = 1'b1;
    hr_rd_addr  = {cell_number, beat};
    hr_rd_tag   = RD_TAG_W'({8'hA5, cell_number, 6'd0, beat});
    reads.push_back('{hr_rd_tag, cycle});
    @(negedge clk);
    hr_rd_valid = 1'b0;
  endtask

  task automatic read_wait;
    while (reads.size() != 0) @(negedge clk);
  endtask

  task automatic free_cell(logic [HCELL_W-1:0] cell_number);
    hfree_valid = 1'b1;
    hfree_cell  = cell_number;
    @(negedge clk);
    hfree_valid = 1'b0;
  endtask

  task automatic write_rule(int index, rule_t value);
    rule_we    = 1'b1;
    rule_index = 9'(index);
    rule_wdata = value;
    @(negedge clk);
    rule_we = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Golden vectors
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [1:0]   port;
    logic [5:0]   hlen_old, hlen_new;
    logic [383:0] image;
  } expect_t;

  typedef struct {
    logic [8:0] index;
    rule_t      value;
  } rewrite_t;

  typedef struct {
    copy_req_t req;
    expect_t   copies[$];
    rewrite_t  rewrites[$];
  } case_t;

  rule_t rules [512];
  case_t cases[$];
  case_t rewrite_cases[$];      // rules written after the request is taken

  task automatic load(string path);
    int    fd, code;
    string kind;
    bit    in_rewrite = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    forever begin
      code = $fscanf(fd, "%s", kind);
      if (code != 1 || kind == "E") break;
      if (kind == "W") begin
        logic [8:0]   index;
        logic [143:0] value;
        code = $fscanf(fd, "%h %h", index, value);
        rules[index] = rule_t'(value);
      end else if (kind == "R" || kind == "T") begin
        case_t c;
        logic [6:0] group; logic [3:0] mask; logic [1:0] ntags; logic ipv4;
        logic [10:0] head, length; logic [4:0] ncells; logic [1:0] tclass;
        logic [383:0] hdr;
        code = $fscanf(fd, "%h %h %h %h %h %h %h %h %h",
                       group, mask, ntags, ipv4, head, length, ncells, tclass, hdr);
        c.req            = '0;
        c.req.local_mask = mask;
        c.req.group      = group;
        c.req.tclass     = tclass;
        c.req.head       = head;
        c.req.length     = length;
        c.req.ncells     = ncells;
        c.req.ntags      = ntags;
        c.req.ipv4       = ipv4;
        c.req.hdr        = hdr;
        in_rewrite       = kind == "T";
        if (in_rewrite) rewrite_cases.push_back(c);
        else            cases.push_back(c);
      end else if (kind == "U") begin
        rewrite_t u;
        logic [143:0] value;
        code = $fscanf(fd, "%h %h", u.index, value);
        u.value = rule_t'(value);
        rewrite_cases[rewrite_cases.size() - 1].rewrites.push_back(u);
      end else if (kind == "C") begin
        expect_t e;
        code = $fscanf(fd, "%h %h %h %h", e.port, e.hlen_old, e.hlen_new, e.image);
        if (in_rewrite) rewrite_cases[rewrite_cases.size() - 1].copies.push_back(e);
        else            cases[cases.size() - 1].copies.push_back(e);
      end else begin
        fail($sformatf("unknown vector line %s", kind));
        break;
      end
    end
    $fclose(fd);
  endtask

  // ---------------------------------------------------------------------------
  // Request offers and headroom exhaustion
  // ---------------------------------------------------------------------------
  // requests offered in order, one cycle a pass, with an optional cell return
  // in the first pass
  copy_req_t offers[$];
  int        offers_taken = 0;

  task automatic offer_cycles(int cycles, int give_back = -1);
    for (int t = 0; t < cycles; t++) begin
      bit ready_now;
      copy_valid  = offers.size() != 0;
      copy        = offers.size() != 0 ? offers[0] : copy;
      hfree_valid = t == 0 && give_back >= 0;
      hfree_cell  = HCELL_W'(give_back);
      #1;
      ready_now = copy_valid && copy_ready;
      @(negedge clk);
      if (ready_now) begin
        void'(offers.pop_front());
        offers_taken++;
      end
    end
    copy_valid  = 1'b0;
    hfree_valid = 1'b0;
  endtask

  // every headroom cell, taken by four-copy requests and kept
  task automatic take_all_cells(ref enq_t held[$]);
    bit seen [HR_CELLS];
    offers.delete();
    for (int i = 0; i < HR_CELLS / 4; i++) begin
      copy_req_t c;
      c = cases[i % cases.size()].req;
      c.local_mask = 4'hF;
      offers.push_back(c);
    end
    offer_cycles(HR_CELLS + 16);
    if (offers.size() != 0) fail($sformatf("%0d requests not taken", offers.size()));
    offers.delete();
    repeat (12) @(negedge clk);
    if (enqueued.size() != HR_CELLS) fail($sformatf("%0d copies, %0d expected", enqueued.size(), HR_CELLS));
    foreach (enqueued[k]) begin
      if (seen[enqueued[k].desc.hcell]) fail("headroom cell handed out twice");
      seen[enqueued[k].desc.hcell] = 1'b1;
    end
    held = enqueued;
    enqueued.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Check one batch: enqueued copies against the expected ones, in order
  // ---------------------------------------------------------------------------
  task automatic check_batch(int first, int last);
    case_t batch[$];
    for (int i = first; i < last; i++) batch.push_back(cases[i]);
    check_cases(batch);
  endtask

  task automatic check_cases(case_t batch[$]);
    expect_t want[$];
    copy_req_t reqs[$];
    foreach (batch[i])
      foreach (batch[i].copies[k]) begin
        want.push_back(batch[i].copies[k]);
        reqs.push_back(batch[i].req);
      end
    if (enqueued.size() != want.size()) begin
      fail($sformatf("%0d copies enqueued, %0d expected", enqueued.size(), want.size()));
      foreach (enqueued[k]) free_cell(enqueued[k].desc.hcell);
      enqueued.delete();
      return;
    end
    foreach (want[k]) begin
      enq_t got;
      got = enqueued[k];
      if (got.port != want[k].port || got.desc.hlen_old != want[k].hlen_old ||
          got.desc.hlen_new != want[k].hlen_new || got.desc.head != reqs[k].head ||
          got.desc.length != reqs[k].length || got.desc.ncells != reqs[k].ncells ||
          got.desc.tclass != reqs[k].tclass)
        fail($sformatf("descriptor of copy %0d: port %0d H %0d H' %0d", k,
                       got.port, got.desc.hlen_old, got.desc.hlen_new));
      for (int b = int'((64 - want[k].hlen_new) / 16); b < 4; b++)
        read_issue(got.desc.hcell, 2'(b));
    end
    read_wait();
    foreach (want[k]) begin
      logic [HCELL_W-1:0] cell_number;
      cell_number = enqueued[k].desc.hcell;
      for (int byte_index = 64 - int'(want[k].hlen_new); byte_index < 64; byte_index++) begin
        logic [RD_TAG_W-1:0] tag;
        logic [7:0] got_byte, want_byte;
        tag = RD_TAG_W'({8'hA5, cell_number, 6'd0, 2'(byte_index / 16)});
        got_byte  = read_data[tag][8 * (byte_index % 16) +: 8];
        want_byte = want[k].image[8 * (byte_index - 16) +: 8];
        if (read_err[tag]) fail("uncorrectable headroom read");
        if (got_byte !== want_byte) begin
          fail($sformatf("copy %0d (group %0d port %0d) byte %0d: %h, expected %h",
                         k, reqs[k].group, want[k].port, byte_index, got_byte, want_byte));
          break;
        end
      end
    end
    foreach (want[k]) free_cell(enqueued[k].desc.hcell);
    enqueued.delete();
    read_data.delete();
    read_err.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  initial begin
    int mark;
    string path;

    if (!$value$plusargs("vectors=%s", path)) path = "edit_vectors.txt";
    load(path);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // rule RAM through the host port
    mark = errors;
    for (int i = 0; i < 512; i++) write_rule(i, rules[i]);
    for (int i = 0; i < 512; i++) begin
      rule_re    = 1'b1;
      rule_index = 9'(i);
      @(negedge clk);
      rule_re = 1'b0;
      @(negedge clk);
      if (rule_rdata !== rules[i]) fail($sformatf("rule %0d read back %h", i, rule_rdata));
    end
    report("rule_ram_host_access", mark);

    // every tag operation, MAC rewrite and TTL edit, in batches
    begin
      int copies = 0, first_cycle, spent;
      int worst_four = 0;
      mark = errors;
      for (int first = 0; first < cases.size(); first += 32) begin
        int last;
        last = first + 32 > cases.size() ? cases.size() : first + 32;
        first_cycle = int'(cycle);
        for (int i = first; i < last; i++) begin
          copies += cases[i].copies.size();
          copy_valid = 1'b1;
          copy       = cases[i].req;
          #1;
          while (!copy_ready) begin
            @(negedge clk);
            #1;
          end
          @(negedge clk);
        end
        copy_valid = 1'b0;
        repeat (12) @(negedge clk);
        spent = int'(enqueued[enqueued.size() - 1].cycle) - first_cycle;
        if (spent > 2 * int'(enqueued.size()) + 8)
          fail($sformatf("%0d copies took %0d cycles", enqueued.size(), spent));
        check_batch(first, last);
      end
      $display("  %0d requests, %0d copies checked", cases.size(), copies);
      report("edit_all_operations", mark);

      // one request of four copies, alone
      mark = errors;
      for (int i = 0; i < cases.size() && worst_four == 0; i++)
        if (cases[i].copies.size() == 4) begin
          first_cycle = int'(cycle);
          send(cases[i].req);
          repeat (12) @(negedge clk);
          worst_four = int'(enqueued[3].cycle) - first_cycle;
          check_batch(i, i + 1);
        end
      $display("  four copies: last enqueue %0d cycles after the request", worst_four);
      if (worst_four > 10) fail("four-copy request too slow");
      report("four_copy_latency", mark);
    end

    // headroom read port: back-to-back reads, tags, beat 0
    mark = errors;
    send(cases[0].req);
    repeat (12) @(negedge clk);
    for (int b = 0; b < 4; b++) read_issue(enqueued[0].desc.hcell, 2'(b));
    read_wait();
    if (read_data[RD_TAG_W'({8'hA5, enqueued[0].desc.hcell, 8'd0})] !== '0)
      fail("beat 0 read is not zero");
    check_batch(0, 1);
    report("headroom_read_port", mark);

    // error injection, single then double
    mark = errors;
    begin
      int sbe_before, dbe_before;
      logic [HCELL_W-1:0] cell_number;
      logic [RD_TAG_W-1:0] tag;
      for (int d = 0; d < 2; d++) begin
        sbe_before = sbe_count;
        dbe_before = dbe_count;
        inj_arm    = 1'b1;
        inj_double = 1'(d);
        send(cases[1].req);
        repeat (12) @(negedge clk);
        inj_arm = 1'b0;
        if (inj_done_count != d + 1) fail("inj_done not pulsed once");
        cell_number = enqueued[0].desc.hcell;
        for (int b = 1; b < 4; b++) read_issue(cell_number, 2'(b));
        read_wait();
        repeat (2) @(negedge clk);
        // first written beat of the first copy
        tag = RD_TAG_W'({8'hA5, cell_number, 6'd0, 2'((64 - enqueued[0].desc.hlen_new) / 16)});
        if (d == 0) begin
          if (sbe_count != sbe_before + 1 || dbe_count != dbe_before) fail("single flip not counted once");
          if (read_err[tag]) fail("single flip reported uncorrectable");
        end else begin
          if (dbe_count != dbe_before + 1) fail("double flip not counted");
          if (!read_err[tag]) fail("double flip not flagged");
        end
        for (int k = 1; k < enqueued.size(); k++) free_cell(enqueued[k].desc.hcell);
        free_cell(cell_number);
        enqueued.delete();
        read_data.delete();
        read_err.delete();
      end
    end
    report("error_injection", mark);

    // free list: every cell_number handed out once, then refilled
    mark = errors;
    begin
      bit seen [256];
      int copies = 0;
      for (int i = 0; copies < 256; i++) begin
        copy_req_t c;
        c = cases[i % cases.size()].req;
        c.local_mask = 4'hF;
        send(c);
        copies += 4;
      end
      repeat (12) @(negedge clk);
      if (enqueued.size() != 256) fail($sformatf("%0d copies", enqueued.size()));
      foreach (enqueued[k]) begin
        if (seen[enqueued[k].desc.hcell]) fail("headroom cell handed out twice");
        seen[enqueued[k].desc.hcell] = 1'b1;
      end
      foreach (enqueued[k]) free_cell(enqueued[k].desc.hcell);
      enqueued.delete();
      send(cases[0].req);
      repeat (12) @(negedge clk);
      if (enqueued.size() != cases[0].copies.size()) fail("no copy after refill");
      check_batch(0, 1);
    end
    report("headroom_free_list", mark);

    // TTL rules written after the request is taken
    mark = errors;
    if (rewrite_cases.size() == 0) fail("no rewrite vectors");
    foreach (rewrite_cases[i]) begin
      int         l2;
      logic [7:0] ttl;
      l2  = 14 + 4 * int'(rewrite_cases[i].req.ntags);
      ttl = rewrite_cases[i].req.hdr[8 * (l2 + 8) +: 8];

      foreach (rewrite_cases[i].rewrites[k]) begin
        rule_t previous;
        previous         = rewrite_cases[i].rewrites[k].value;
        previous.ttl_dec = 1'b0;
        write_rule(rewrite_cases[i].rewrites[k].index, previous);
      end
      send(rewrite_cases[i].req);
      foreach (rewrite_cases[i].rewrites[k])
        write_rule(rewrite_cases[i].rewrites[k].index, rewrite_cases[i].rewrites[k].value);
      repeat (12) @(negedge clk);

      // header lengths, independent of the vectors
      foreach (enqueued[k]) begin
        int want_h;
        want_h = ttl < 8'd2 ? l2 : l2 + 12;
        if (int'(enqueued[k].desc.hlen_old) != want_h)
          fail($sformatf("TTL %0d port %0d: H %0d, expected %0d", ttl, enqueued[k].port,
                         enqueued[k].desc.hlen_old, want_h));
      end
      check_cases('{rewrite_cases[i]});
    end
    $display("  %0d requests under rewritten TTL rules", rewrite_cases.size());
    report("ttl_rule_rewrite", mark);

    // no copy issues while every headroom cell is promised
    mark = errors;
    begin
      enq_t               held[$];
      copy_req_t          first_req, second_req;
      logic [HCELL_W-1:0] returned_first, returned_second;
      int                 return_cycle;

      take_all_cells(held);

      // The engine may take one request into its request register, but
      // copy_ready must then stay low and nothing may be enqueued.
      first_req             = cases[0].req;
      first_req.local_mask  = 4'b0001;
      first_req.head        = 11'h111;
      second_req            = cases[1].req;
      second_req.local_mask = 4'b0100;
      second_req.head       = 11'h222;
      offers.delete();
      offers.push_back(first_req);
      offers.push_back(second_req);
      offers_taken = 0;
      offer_cycles(64);
      $display("  %0d of 2 requests taken with every cell promised", offers_taken);
      if (enqueued.size() != 0)
        fail($sformatf("%0d copies enqueued with no headroom cell", enqueued.size()));
      if (offers_taken > 1)
        fail("copy_ready high with a request held and no headroom cell");

      // one returned cell, one copy
      returned_first = held[100].desc.hcell;
      held.delete(100);
      return_cycle = int'(cycle);
      offer_cycles(48, int'(returned_first));
      if (enqueued.size() != 1)
        fail($sformatf("%0d copies enqueued after one cell returned", enqueued.size()));
      else begin
        $display("  copy enqueued %0d cycles after the cell return", int'(enqueued[0].cycle) - return_cycle);
        if (enqueued[0].desc.hcell != returned_first || enqueued[0].port != 2'd0 ||
            enqueued[0].desc.head != first_req.head)
          fail($sformatf("copy on port %0d head %h cell %0d, expected port 0 head %h cell %0d",
                         enqueued[0].port, enqueued[0].desc.head, enqueued[0].desc.hcell,
                         first_req.head, returned_first));
        if (int'(enqueued[0].cycle) - return_cycle > 12) fail("copy late after the cell return");
      end

      // the second request waits for the next return
      returned_second = held[200].desc.hcell;
      held.delete(200);
      offer_cycles(48, int'(returned_second));
      if (offers.size() != 0) fail("second request not taken after the cell return");
      if (enqueued.size() != 2)
        fail($sformatf("%0d copies enqueued after two cells returned", enqueued.size()));
      else if (enqueued[1].desc.hcell != returned_second || enqueued[1].port != 2'd2 ||
               enqueued[1].desc.head != second_req.head)
        fail($sformatf("copy on port %0d head %h cell %0d, expected port 2 head %h cell %0d",
                       enqueued[1].port, enqueued[1].desc.head, enqueued[1].desc.hcell,
                       second_req.head, returned_second));

      // every cell back, and the pool whole again
      foreach (held[k]) free_cell(held[k].desc.hcell);
      foreach (enqueued[k]) free_cell(enqueued[k].desc.hcell);
      enqueued.delete();
      take_all_cells(held);
      foreach (held[k]) free_cell(held[k].desc.hcell);
    end
    report("headroom_wait_for_return", mark);

    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_edit_engine timeout");
    $finish;
  end

endmodule
