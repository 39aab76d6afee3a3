// =============================================================================
// tb_admission.sv : drop reasons, held counts, quotas and dispatch order
// =============================================================================

module tb_admission;
  import switch_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic        commit_valid = 1'b0, commit_ready;
  commit_t     commit = '0;
  logic        ftc_valid, ftc_ready = 1'b1;
  ft_commit_t  ftc;
  logic        free_valid, free_ready = 1'b1;
  chain_free_t free;
  logic [1:0]      copy_valid, copy_ready = 2'b11;
  copy_req_t [1:0] copy;
  logic    retire_valid = 1'b0;
  retire_t retire = '0;
  logic [7:0]        port_down = '0;
  logic [7:0][11:0]  cfg_cell_limit;
  logic [7:0][8:0]   cfg_hr_quota;
  logic [7:0][8:0]   hr_quota_eff;
  logic [7:0][8:0]   hr_held;
  logic [7:0][11:0]  cells_held;
  logic         rule_we = 1'b0;
  logic [9:0]   rule_index = '0;
  logic         rule_ttl_dec = 1'b0;
  logic              ev_valid;
  logic [PORT_W-1:0] ev_in_port;
  logic              ev_no_cell, ev_abort, ev_no_copy;
  logic [7:0]        ev_drop_down, ev_drop_ttl, ev_drop_limit, ev_drop_quota;

  admission dut (.*);

  int errors = 0;

  task automatic fail(string msg);
    if (errors < 30) $display("  error at cycle %0d: %s", cycle, msg);
    errors++;
  endtask

  task automatic report(string name, int mark);
    if (errors == mark) $display("PASS %s", name);
    else                  $display("FAIL %s (%0d errors)", name, errors - mark);
  endtask

  // ---------------------------------------------------------------------------
  // Outputs seen per frame
  // ---------------------------------------------------------------------------
  typedef struct {
    bit          ev;
    logic [7:0]  down, ttl, limit, quota;
    bit          no_cell, abort, no_copy;
    bit          ftc_seen, free_seen;
    ft_commit_t  ftc;
    chain_free_t free;
    logic [7:0]  copied;
    bit          copy_before_ftc;
  } seen_t;

  seen_t seen;
  int    ready_rate = 100;
  int    max_side_held = 0;

  always @(negedge clk) begin
    if (ev_valid) begin
      seen.ev      = 1'b1;
      seen.down    = ev_drop_down;
      seen.ttl     = ev_drop_ttl;
      seen.limit   = ev_drop_limit;
      seen.quota   = ev_drop_quota;
      seen.no_cell = ev_no_cell;
      seen.abort   = ev_abort;
      seen.no_copy = ev_no_copy;
    end
    for (int s = 0; s < 2; s++) begin
      int total;
      total = 0;
      for (int p = 0; p < 4; p++) total += int'(hr_held[4*s + p]);
      if (total > max_side_held) max_side_held = total;
    end
    // random stalls on every ready, changed at the falling edge
    ftc_ready  = $urandom_range(99) < ready_rate;
    free_ready = $urandom_range(99) < ready_rate;
    copy_ready = {$urandom_range(99) < ready_rate, $urandom_range(99) < ready_rate};
  end

  // transfers, sampled at the rising edge that makes them
  always @(posedge clk) begin
    if (ftc_valid && ftc_ready) begin
      seen.ftc_seen = 1'b1;
      seen.ftc      = ftc;
    end
    if (free_valid && free_ready) begin
      seen.free_seen = 1'b1;
      seen.free      = free;
    end
    for (int s = 0; s < 2; s++)
      if (copy_valid[s] && copy_ready[s]) begin
        if (!seen.ftc_seen) seen.copy_before_ftc = 1'b1;
        seen.copied[4*s +: 4] = seen.copied[4*s +: 4] | copy[s].local_mask;
      end
  end

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------
  task automatic send(frame_end_t reason, int port, logic [7:0] mask, int ncells,
                      logic [6:0] group = 7'd0, bit ipv4 = 1'b0, logic [7:0] ttl = 8'd64);
    commit_t c;
    c = '0;
    c.reason     = reason;
    c.port       = PORT_W'(port);
    c.head       = CELL_W'($urandom);
    c.tail       = CELL_W'($urandom);
    c.ncells     = NCELLS_W'(ncells);
    c.length     = LEN_W'(ncells * 64);
    c.cls.mask   = mask;
    c.cls.group  = group;
    c.cls.tclass = 2'($urandom);
    c.cls.ipv4   = ipv4;
    c.cls.ttl    = ttl;
    c.hdr        = {12{$urandom}};
    seen = '{default: '0};
    commit_valid = 1'b1;
    commit       = c;
    #1;
    while (!commit_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    commit_valid = 1'b0;
    repeat (40) @(negedge clk);
    if (!seen.ev) fail("no statistics pulse");
    if (seen.copy_before_ftc) fail("copy request before the frame-table commit");
    if (seen.ftc_seen && (seen.ftc.head !== c.head || seen.ftc.tail !== c.tail))
      fail("frame-table commit head or tail");
    if (seen.free_seen && (seen.free.head !== c.head || seen.free.ncells !== c.ncells))
      fail("free head or ncells");
  endtask

  task automatic retire_copy(int port, int ncells);
    retire_valid  = 1'b1;
    retire        = '0;
    retire.port   = PORT_W'(port);
    retire.ncells = NCELLS_W'(ncells);
    @(negedge clk);
    retire_valid = 1'b0;
  endtask

  // the retire reaches the held counts one cycle after the bus
  task automatic retire_settled(int port, int ncells);
    retire_copy(port, ncells);
    @(negedge clk);
  endtask

  task automatic write_ttl(int group, int port, bit value);
    rule_we      = 1'b1;
    rule_index   = 10'(group * 8 + port);
    rule_ttl_dec = value;
    @(negedge clk);
    rule_we = 1'b0;
  endtask

  // expected outcome of one good frame
  task automatic expect_frame(logic [7:0] admitted, logic [7:0] down, logic [7:0] ttl,
                              logic [7:0] limit, logic [7:0] quota, int ncells, string what);
    if (seen.down !== down || seen.ttl !== ttl || seen.limit !== limit || seen.quota !== quota)
      fail($sformatf("%s: drops down %b ttl %b limit %b quota %b", what,
                     seen.down, seen.ttl, seen.limit, seen.quota));
    if (seen.copied !== admitted)
      fail($sformatf("%s: copies to %b, expected %b", what, seen.copied, admitted));
    if (admitted != 0) begin
      if (!seen.ftc_seen || seen.ftc.count != 3'($countones(admitted)))
        fail($sformatf("%s: frame-table count", what));
      if (seen.free_seen || seen.no_copy) fail($sformatf("%s: freed with admitted copies", what));
    end else begin
      if (seen.ftc_seen) fail($sformatf("%s: frame-table commit without copies", what));
      if (!seen.no_copy || !seen.free_seen || int'(seen.free.ncells) != ncells)
        fail($sformatf("%s: frame without copies not freed", what));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  initial begin
    int mark;
    for (int p = 0; p < 8; p++) begin
      cfg_cell_limit[p] = 12'd192;
      cfg_hr_quota[p]   = 9'd64;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // copies to both sides, held counts, retire
    mark = errors;
    send(END_GOOD, 2, 8'b1011_0011, 3);
    expect_frame(8'b1011_0011, 0, 0, 0, 0, 3, "plain flood");
    if (hr_held[0] != 1 || hr_held[2] != 0 || cells_held[7] != 3) fail("held counts after admission");
    foreach (hr_held[p]) if (8'b1011_0011 >> p & 1) retire_copy(p, 3);
    @(negedge clk);
    if (hr_held != '0 || cells_held != '0) fail("held counts after retire");
    report("admit_and_retire", mark);

    // frames that did not end good
    mark = errors;
    send(END_NO_CELL, 1, 8'hFF, 4);
    if (!seen.no_cell || seen.ftc_seen || !seen.free_seen || seen.free.ncells != 4 || seen.copied != 0)
      fail("no-cell frame with cells");
    send(END_NO_CELL, 1, 8'hFF, 0);
    if (!seen.no_cell || seen.free_seen || seen.ftc_seen) fail("no-cell frame without cells");
    send(END_ABORT, 5, 8'hFF, 7);
    if (!seen.abort || !seen.free_seen || seen.free.ncells != 7 || seen.copied != 0) fail("aborted frame");
    if (seen.down != 0 || seen.quota != 0) fail("drops counted on a bad frame");
    report("bad_frames", mark);

    // each reason alone, then in priority order
    mark = errors;
    write_ttl(9, 1, 1'b1);
    write_ttl(9, 6, 1'b1);
    port_down = 8'b0000_0100;
    send(END_GOOD, 0, 8'b0000_0110, 2, 7'd9, 1'b1, 8'd1);
    expect_frame(0, 8'b0000_0100, 8'b0000_0010, 0, 0, 2, "down and TTL");
    send(END_GOOD, 0, 8'b0100_0010, 2, 7'd9, 1'b1, 8'd0);
    expect_frame(0, 0, 8'b0100_0010, 0, 0, 2, "TTL 0");
    send(END_GOOD, 0, 8'b0100_0010, 2, 7'd9, 1'b1, 8'd2);
    expect_frame(8'b0100_0010, 0, 0, 0, 0, 2, "TTL 2");
    send(END_GOOD, 0, 8'b0100_0010, 2, 7'd9, 1'b0, 8'd1);
    expect_frame(8'b0100_0010, 0, 0, 0, 0, 2, "TTL 1, not IPv4");
    send(END_GOOD, 0, 8'b0100_0010, 2, 7'd8, 1'b1, 8'd1);
    expect_frame(8'b0100_0010, 0, 0, 0, 0, 2, "TTL 1, other group");
    write_ttl(9, 6, 1'b0);
    send(END_GOOD, 0, 8'b0100_0010, 2, 7'd9, 1'b1, 8'd1);
    expect_frame(8'b0100_0000, 0, 8'b0000_0010, 0, 0, 2, "TTL bit cleared by a rule write");
    port_down = 8'b0000_0010;
    send(END_GOOD, 0, 8'b0000_0010, 2, 7'd9, 1'b1, 8'd1);
    expect_frame(0, 8'b0000_0010, 0, 0, 0, 2, "down before TTL");
    port_down = '0;
    for (int p = 0; p < 8; p++)
      while (hr_held[p] != 0) retire_settled(p, 2);

    // cell limit: equal passes, one more fails, and it comes after TTL
    cfg_cell_limit[3] = 12'd10;
    send(END_GOOD, 0, 8'b0000_1000, 6);
    expect_frame(8'b0000_1000, 0, 0, 0, 0, 6, "limit, 6 of 10");
    send(END_GOOD, 0, 8'b0000_1000, 4);
    expect_frame(8'b0000_1000, 0, 0, 0, 0, 4, "limit, 10 of 10");
    send(END_GOOD, 0, 8'b0000_1000, 1);
    expect_frame(0, 0, 0, 8'b0000_1000, 0, 1, "limit, 11 of 10");
    write_ttl(9, 3, 1'b1);
    send(END_GOOD, 0, 8'b0000_1000, 1, 7'd9, 1'b1, 8'd1);
    expect_frame(0, 0, 8'b0000_1000, 0, 0, 1, "TTL before limit");
    retire_copy(3, 6);
    retire_copy(3, 4);
    cfg_cell_limit[3] = 12'd192;

    // quota: held equal to the quota drops, and it comes after the limit
    cfg_hr_quota[5] = 9'd2;
    repeat (2) @(negedge clk);
    send(END_GOOD, 0, 8'b0010_0000, 1);
    send(END_GOOD, 0, 8'b0010_0000, 1);
    expect_frame(8'b0010_0000, 0, 0, 0, 0, 1, "quota, 2 of 2");
    send(END_GOOD, 0, 8'b0010_0010, 1);
    expect_frame(8'b0000_0010, 0, 0, 0, 8'b0010_0000, 1, "quota, 3 of 2");
    retire_copy(1, 1);
    cfg_cell_limit[5] = 12'd1;
    send(END_GOOD, 1, 8'b0010_0000, 2);
    expect_frame(0, 0, 0, 8'b0010_0000, 0, 2, "limit before quota");
    cfg_cell_limit[5] = 12'd192;
    retire_copy(5, 1);
    retire_copy(5, 1);
    cfg_hr_quota[5] = 9'd64;
    report("drop_reasons", mark);

    // Quota change: port 0 paused holding 64, lowered to 16, port 1 raised
    // to 112. The raise waits until port 0 holds 16 or fewer, and the side
    // never holds more than 256.
    mark = errors;
    repeat (4) @(negedge clk);
    for (int i = 0; i < 64; i++) send(END_GOOD, 4, 8'b0000_0001, 1);
    if (hr_held[0] != 64) fail("port 0 did not reach 64");
    cfg_hr_quota[0] = 9'd16;
    cfg_hr_quota[1] = 9'd112;
    repeat (2) @(negedge clk);
    if (hr_quota_eff[0] != 16) fail("lowered quota not in effect at once");
    for (int i = 0; i < 120; i++) send(END_GOOD, 4, 8'b0000_1110, 1);
    if (hr_quota_eff[1] != 64) fail("raise took effect while port 0 holds more than 16");
    if (hr_held[1] != 64 || hr_held[2] != 64 || hr_held[3] != 64) fail("ports 1..3 not at 64");
    send(END_GOOD, 4, 8'b0000_0011, 1);
    expect_frame(0, 0, 0, 0, 8'b0000_0011, 1, "side full");
    for (int i = 0; i < 47; i++) retire_copy(0, 1);
    repeat (2) @(negedge clk);
    if (hr_quota_eff[1] != 64) fail("raise took effect with port 0 at 17");
    retire_copy(0, 1);
    repeat (2) @(negedge clk);
    if (hr_quota_eff[1] != 112) fail("raise not in effect with port 0 at 16");
    for (int i = 0; i < 60; i++) send(END_GOOD, 4, 8'b0000_0010, 1);
    if (hr_held[1] != 112) fail($sformatf("port 1 holds %0d, expected 112", hr_held[1]));
    if (max_side_held > 256) fail($sformatf("side held %0d", max_side_held));
    $display("  largest side total %0d", max_side_held);
    report("quota_change", mark);

    // side pool: requested quotas summing past 256, lowest port first
    mark = errors;
    for (int p = 0; p < 4; p++)
      while (hr_held[p] != 0) retire_settled(p, 1);
    for (int p = 0; p < 4; p++) cfg_hr_quota[p] = 9'd100;
    repeat (2) @(negedge clk);
    for (int i = 0; i < 63; i++) send(END_GOOD, 4, 8'b0000_1111, 1);
    if (hr_held[0] != 63 || hr_held[3] != 63) fail("ports not at 63");
    send(END_GOOD, 4, 8'b0000_1111, 1);
    expect_frame(8'b0000_1111, 0, 0, 0, 0, 1, "side at 256");
    send(END_GOOD, 4, 8'b0000_1111, 1);
    expect_frame(0, 0, 0, 0, 8'b0000_1111, 1, "side full");
    retire_copy(2, 1);
    retire_copy(3, 1);
    send(END_GOOD, 4, 8'b1000_1111, 1);
    expect_frame(8'b1000_0011, 0, 0, 0, 8'b0000_1100, 1, "two places, lowest ports first");
    if (max_side_held > 256) fail($sformatf("side held %0d", max_side_held));
    for (int p = 0; p < 8; p++)
      while (hr_held[p] != 0) retire_settled(p, int'(cells_held[p] / 12'(hr_held[p])));
    for (int p = 0; p < 8; p++) cfg_hr_quota[p] = 9'd64;
    report("side_pool_limit", mark);

    // random stalls on every handshake, retires in the same cycles
    mark = errors;
    ready_rate = 40;
    for (int i = 0; i < 300; i++) begin
      logic [7:0] mask;
      mask = 8'($urandom) & ~(8'd1 << (i % 8));
      fork
        send(END_GOOD, i % 8, mask, 2);
        begin
          @(negedge clk);
          for (int p = 0; p < 8; p++)
            if (hr_held[p] > 3 && $urandom_range(1)) retire_copy(p, 2);
        end
      join
      if (seen.copied != mask && seen.quota == 0) fail("copies lost under stalls");
    end
    ready_rate = 100;
    report("handshake_stalls", mark);

    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_admission timeout");
    $finish;
  end

endmodule
