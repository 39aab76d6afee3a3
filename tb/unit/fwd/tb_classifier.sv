// =============================================================================
// tb_classifier.sv : parser, flow-table lookup and host access
// =============================================================================

module tb_classifier;
  import switch_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic                   req_valid = 1'b0, req_ready;
  logic [PORT_W-1:0]      req_port = '0;
  logic [HDR_BYTES*8-1:0] req_hdr = '0;
  logic                   rsp_valid;
  logic [PORT_W-1:0]      rsp_port;
  cls_result_t            rsp;
  logic [7:0][11:0] cfg_default_vid;
  logic [7:0][1:0]  cfg_default_class;
  logic [7:0][15:0] cfg_class_map;
  logic [7:0][7:0]  cfg_flood_mask;
  logic [7:0][6:0]  cfg_default_group;
  logic         ft_host_we = 1'b0, ft_host_re = 1'b0;
  logic [9:0]   ft_host_index = '0;
  flow_entry_t  ft_host_wdata = '0, ft_host_rdata;

  classifier dut (.*);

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
  // Reference
  // ---------------------------------------------------------------------------
  flow_entry_t table_model [1024];

  function automatic logic [7:0] hash(logic [11:0] vid, logic [47:0] dmac);
    logic [59:0] k;
    logic [7:0]  h;
    k = {vid, dmac};
    h = '0;
    for (int i = 0; i < 8; i++) h ^= 8'(k >> (8 * i));
    return h;
  endfunction

  function automatic cls_result_t reference(int port, logic [HDR_BYTES*8-1:0] hdr);
    byte unsigned b [48];
    cls_result_t  r;
    int           ntags, l2;
    logic [15:0]  et;
    logic [11:0]  vid;
    logic [47:0]  dmac;
    logic [7:0]   set;
    bit           hit;
    for (int i = 0; i < 48; i++) b[i] = hdr[8*i +: 8];
    ntags = 0;
    if ({b[12], b[13]} == 16'h8100 || {b[12], b[13]} == 16'h88A8) begin
      ntags = 1;
      if ({b[16], b[17]} == 16'h8100) ntags = 2;
    end
    l2 = 14 + 4 * ntags;
    et = {b[l2 - 2], b[l2 - 1]};
    r = '0;
    r.ntags = 2'(ntags);
    r.ipv4  = et == 16'h0800 && b[l2][7:4] == 4 && b[l2][3:0] >= 5;
    r.ttl   = r.ipv4 ? b[l2 + 8] : 8'd0;
    vid     = ntags != 0 ? {b[14][3:0], b[15]} : cfg_default_vid[port];
    r.tclass = ntags != 0 ? cfg_class_map[port][2 * b[14][7:5] +: 2] : cfg_default_class[port];
    dmac = {b[0], b[1], b[2], b[3], b[4], b[5]};
    set  = hash(vid, dmac);
    hit  = 1'b0;
    if (!dmac[40])
      for (int w = 0; w < 4 && !hit; w++) begin
        flow_entry_t e;
        e = table_model[{set, 2'(w)}];
        if (e.valid && e.vid == vid && e.dmac == dmac) begin
          hit     = 1'b1;
          r.mask  = e.mask;
          r.group = e.group;
        end
      end
    if (!hit) begin
      r.mask  = cfg_flood_mask[port];
      r.group = cfg_default_group[port];
    end
    r.flood = !hit;
    r.mask[port] = 1'b0;
    return r;
  endfunction

  // ---------------------------------------------------------------------------
  // Response checker, in request order
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [PORT_W-1:0] port;
    cls_result_t       result;
  } want_t;

  want_t want[$];
  int    checked = 0;
  bit    check_enable = 1'b1;

  always @(negedge clk) begin
    if (rsp_valid && check_enable) begin
      if (want.size() == 0) fail("response without request");
      else begin
        want_t w;
        w = want.pop_front();
        if (rsp_port !== w.port || rsp !== w.result)
          fail($sformatf("port %0d result %h, expected port %0d result %h",
                         rsp_port, rsp, w.port, w.result));
        checked++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------
  task automatic request(int port, logic [HDR_BYTES*8-1:0] hdr);
    req_valid = 1'b1;
    req_port  = PORT_W'(port);
    req_hdr   = hdr;
    #1;
    while (!req_ready) begin
      @(negedge clk);
      #1;
    end
    want.push_back('{PORT_W'(port), reference(port, hdr)});
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic host_write(int index, flow_entry_t e);
    ft_host_we    = 1'b1;
    ft_host_index = 10'(index);
    ft_host_wdata = e;
    table_model[index] = e;
    @(negedge clk);
    ft_host_we = 1'b0;
  endtask

  task automatic wait_idle;
    int guard = 0;
    while (want.size() != 0 && guard < 1000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 1000) fail("responses missing");
  endtask

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------
  function automatic logic [HDR_BYTES*8-1:0] frame(logic [47:0] dmac, int tags,
      logic [15:0] outer_tpid, logic [15:0] outer_tci, logic [15:0] inner_tpid,
      logic [15:0] ethertype, logic [7:0] ip_first, logic [7:0] ttl);
    logic [HDR_BYTES*8-1:0] h;
    byte unsigned b [48];
    int l2;
    for (int i = 0; i < 48; i++) b[i] = 8'($urandom);
    for (int i = 0; i < 6; i++) b[i] = dmac[47 - 8*i -: 8];
    l2 = 14;
    if (tags >= 1) begin
      {b[12], b[13]} = outer_tpid;
      {b[14], b[15]} = outer_tci;
      l2 = 18;
    end
    if (tags >= 2) begin
      {b[16], b[17]} = inner_tpid;
      {b[18], b[19]} = 16'($urandom);
      l2 = 22;
    end
    {b[l2 - 2], b[l2 - 1]} = ethertype;
    b[l2]     = ip_first;
    b[l2 + 8] = ttl;
    for (int i = 0; i < 48; i++) h[8*i +: 8] = b[i];
    return h;
  endfunction

  function automatic logic [HDR_BYTES*8-1:0] random_frame(logic [47:0] dmac);
    logic [15:0] tpids [4] = '{16'h8100, 16'h88A8, 16'h9100, 16'h0800};
    logic [15:0] ets   [4] = '{16'h0800, 16'h0800, 16'h86DD, 16'h8100};
    logic [7:0]  firsts[5] = '{8'h45, 8'h4F, 8'h44, 8'h65, 8'h40};
    return frame(dmac, $urandom_range(2), tpids[$urandom_range(3)], 16'($urandom),
                 tpids[$urandom_range(3)], ets[$urandom_range(3)],
                 firsts[$urandom_range(4)], 8'($urandom));
  endfunction

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [11:0] vid;
    logic [47:0] dmac;
  } key_t;

  key_t keys[$];

  initial begin
    int mark;
    for (int p = 0; p < 8; p++) begin
      cfg_default_vid[p]   = 12'($urandom);
      cfg_default_class[p] = 2'($urandom);
      cfg_class_map[p]     = 16'($urandom);
      cfg_flood_mask[p]    = 8'($urandom) | 8'h01;
      cfg_default_group[p] = 7'($urandom);
    end
    for (int i = 0; i < 1024; i++) table_model[i] = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // flow table: keys in every way, duplicates, invalid entries
    mark = errors;
    for (int i = 0; i < 300; i++) begin
      key_t        k;
      flow_entry_t e;
      int          way;
      k.vid  = i < 8 ? cfg_default_vid[i] : 12'($urandom);
      k.dmac = {8'($urandom) & 8'hFE, 40'({$urandom, $urandom})};
      way = i % 4;
      e.valid = i % 17 != 5;
      e.vid   = k.vid;
      e.dmac  = k.dmac;
      e.mask  = 8'($urandom);
      e.group = 7'($urandom);
      host_write({hash(k.vid, k.dmac), 2'(way)}, e);
      if (i % 9 == 3) begin
        // same key in a later way: the lower way must win
        e.mask  = ~e.mask;
        host_write({hash(k.vid, k.dmac), 2'((way + 1 + (i / 9) % 3) % 4)}, e);
      end
      keys.push_back(k);
    end
    for (int i = 0; i < 1024; i++) begin
      ft_host_re    = 1'b1;
      ft_host_index = 10'(i);
      @(negedge clk);
      ft_host_re = 1'b0;
      @(negedge clk);
      if (ft_host_rdata !== table_model[i]) fail($sformatf("entry %0d read back %h", i, ft_host_rdata));
    end
    report("flow_table_host_access", mark);

    // parser cases
    mark = errors;
    for (int t = 0; t < 4; t++) begin
      logic [47:0] d = keys[t].dmac;
      request(t, frame(d, 0, 0, 0, 0, 16'h0800, 8'h45, 8'd64));        // untagged IPv4
      request(t, frame(d, 0, 0, 0, 0, 16'h0800, 8'h44, 8'd64));        // IHL 4
      request(t, frame(d, 0, 0, 0, 0, 16'h0800, 8'h65, 8'd64));        // version 6
      request(t, frame(d, 0, 0, 0, 0, 16'h86DD, 8'h45, 8'd64));        // not IPv4
      request(t, frame(d, 1, 16'h8100, 16'hE005, 0, 16'h0800, 8'h4F, 8'd1));
      request(t, frame(d, 1, 16'h88A8, 16'h2FFF, 0, 16'h0800, 8'h45, 8'd0));
      request(t, frame(d, 1, 16'h9100, 16'h2FFF, 0, 16'h0800, 8'h45, 8'd9)); // 0x9100 is no tag
      request(t, frame(d, 2, 16'h88A8, 16'h6123, 16'h8100, 16'h0800, 8'h45, 8'd200));
      request(t, frame(d, 2, 16'h8100, 16'h6123, 16'h8100, 16'h0800, 8'h46, 8'd2));
      request(t, frame(d, 2, 16'h8100, 16'h6123, 16'h88A8, 16'h0800, 8'h45, 8'd2)); // inner 0x88A8
      request(t, frame(48'hFFFFFFFFFFFF, 0, 0, 0, 0, 16'h0800, 8'h45, 8'd5));     // broadcast
      request(t, frame(48'h01005E000001, 1, 16'h8100, 16'h0001, 0, 16'h0800, 8'h45, 8'd5));
    end
    wait_idle();
    report("parser_cases", mark);

    // lookups: hits in every way, lowest way, invalid, wrong VID, multicast
    mark = errors;
    foreach (keys[i]) begin
      int port;
      port = $urandom_range(7);
      request(port, frame(keys[i].dmac, 1, 16'h8100, {4'($urandom), keys[i].vid}, 0, 16'h0800, 8'h45, 8'd9));
      request(port, frame(keys[i].dmac, 1, 16'h88A8, {4'($urandom), ~keys[i].vid}, 0, 16'h0800, 8'h45, 8'd9));
      if (i < 8) request(i, frame(keys[i].dmac, 0, 0, 0, 0, 16'h0800, 8'h45, 8'd9));
      request(port, frame(keys[i].dmac | 48'h010000000000, 1, 16'h8100, {4'd0, keys[i].vid}, 0,
                          16'h0800, 8'h45, 8'd9));
    end
    wait_idle();
    report("lookup_cases", mark);

    // back-to-back requests: one accepted every two cycles
    mark = errors;
    begin
      int start, n;
      n = 200;
      start = int'(cycle);
      for (int i = 0; i < n; i++)
        request($urandom_range(7), random_frame(keys[$urandom_range(keys.size() - 1)].dmac));
      $display("  %0d requests in %0d cycles", n, int'(cycle) - start);
      if (int'(cycle) - start > 2 * n + 2) fail("fewer than one request every two cycles");
      wait_idle();
    end
    report("request_rate", mark);

    // host reads and writes among lookups
    mark = errors;
    fork
      begin
        for (int i = 0; i < 2000; i++) begin
          if ($urandom_range(3) == 0)
            request($urandom_range(7), random_frame(keys[$urandom_range(keys.size() - 1)].dmac));
          else
            @(negedge clk);
        end
      end
      begin
        for (int i = 0; i < 400; i++) begin
          int index;
          index = $urandom_range(1023);
          ft_host_re    = 1'b1;
          ft_host_index = 10'(index);
          @(negedge clk);
          ft_host_re = 1'b0;
          @(negedge clk);
          if (ft_host_rdata !== table_model[index]) fail($sformatf("entry %0d read back during traffic", index));
          repeat ($urandom_range(3)) @(negedge clk);
        end
      end
    join
    wait_idle();
    $display("  %0d responses checked", checked);
    report("host_reads_during_lookups", mark);

    // a lookup must see the old or the new entry while its set is written
    mark = errors;
    check_enable = 1'b0;
    for (int i = 0; i < 200; i++) begin
      key_t k;
      flow_entry_t e, old;
      logic [HDR_BYTES*8-1:0] h;
      int index;
      k = keys[$urandom_range(keys.size() - 1)];
      index = {hash(k.vid, k.dmac), 2'($urandom_range(3))};
      old = table_model[index];
      e = old;
      e.valid = 1'b1;
      e.vid   = k.vid;
      e.dmac  = k.dmac;
      e.mask  = 8'($urandom);
      e.group = 7'($urandom);
      h = frame(k.dmac, 1, 16'h8100, {4'd0, k.vid}, 0, 16'h0800, 8'h45, 8'd9);
      begin
        cls_result_t before_write, after_write;
        req_valid = 1'b1;
        req_port  = 3'd0;
        req_hdr   = h;
        before_write = reference(0, h);
        table_model[index] = e;
        after_write = reference(0, h);
        table_model[index] = old;
        #1;
        while (!req_ready) begin
          @(negedge clk);
          #1;
        end
        @(negedge clk);
        req_valid = 1'b0;
        repeat (i % 4) @(negedge clk);
        host_write(index, e);
        while (!rsp_valid) @(negedge clk);
        if (rsp !== before_write && rsp !== after_write)
          fail($sformatf("lookup during write of entry %0d saw neither entry", index));
        @(negedge clk);
      end
    end
    report("lookup_during_host_write", mark);

    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL tb_classifier timeout");
    $finish;
  end

endmodule
