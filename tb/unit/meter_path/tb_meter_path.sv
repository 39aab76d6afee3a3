// =============================================================================
// tb_meter_path.sv : meter selection, colours at admission, DEI marking
// =============================================================================

module tb_meter_path;
  import switch_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(string msg);
    if (errors < 40) $display("  error at cycle %0d: %s", cycle, msg);
    errors++;
  endtask

  task automatic report(string name, int mark);
    if (errors == mark) $display("PASS %s", name);
    else                  $display("FAIL %s (%0d errors)", name, errors - mark);
  endtask

  // ===========================================================================
  // Classifier
  // ===========================================================================
  logic                   cls_req_valid = 1'b0, cls_req_ready;
  logic [PORT_W-1:0]      cls_req_port = '0;
  logic [HDR_BYTES*8-1:0] cls_req_hdr = '0;
  logic                   cls_rsp_valid;
  logic [PORT_W-1:0]      cls_rsp_port;
  cls_result_t            cls_rsp;
  logic [7:0][11:0]       cfg_default_vid;
  logic [7:0][1:0]        cfg_default_class;
  logic [7:0][15:0]       cfg_class_map;
  logic [7:0][7:0]        cfg_flood_mask;
  logic [7:0][6:0]        cfg_default_group;
  meter_field_t [7:0]     cfg_port_meter = '0;
  logic                   ft_host_we = 1'b0, ft_host_re = 1'b0;
  logic [9:0]             ft_host_index = '0;
  flow_entry_t            ft_host_wdata = '0, ft_host_rdata;
  meter_field_t           ft_host_wmeter = '0, ft_host_rmeter;

  classifier_core classify (
    .clk               (clk),
    .rst               (rst),
    .req_valid         (cls_req_valid),
    .req_port          (cls_req_port),
    .req_hdr           (cls_req_hdr),
    .req_ready         (cls_req_ready),
    .rsp_valid         (cls_rsp_valid),
    .rsp_port          (cls_rsp_port),
    .rsp               (cls_rsp),
    .cfg_default_vid   (cfg_default_vid),
    .cfg_default_class (cfg_default_class),
    .cfg_class_map     (cfg_class_map),
    .cfg_flood_mask    (cfg_flood_mask),
    .cfg_default_group (cfg_default_group),
    .cfg_port_meter    (cfg_port_meter),
    .ft_host_we        (ft_host_we),
    .ft_host_re        (ft_host_re),
    .ft_host_index     (ft_host_index),
    .ft_host_wdata     (ft_host_wdata),
    .ft_host_wmeter    (ft_host_wmeter),
    .ft_host_rdata     (ft_host_rdata),
    .ft_host_rmeter    (ft_host_rmeter)
  );

  function automatic logic [7:0] set_of(logic [11:0] vid, logic [47:0] dmac);
    logic [59:0] key;
    key = {vid, dmac};
    return key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^
           key[39:32] ^ key[47:40] ^ key[55:48] ^ {4'd0, key[59:56]};
  endfunction

  task automatic flow_write(logic [11:0] vid, logic [47:0] dmac, int way, meter_field_t field);
    @(negedge clk);
    ft_host_we              = 1'b1;
    ft_host_index           = {set_of(vid, dmac), 2'(way)};
    ft_host_wdata           = '0;
    ft_host_wdata.valid     = 1'b1;
    ft_host_wdata.vid       = vid;
    ft_host_wdata.dmac      = dmac;
    ft_host_wdata.mask      = 8'h30;
    ft_host_wdata.group     = 7'd9;
    ft_host_wmeter          = field;
    @(negedge clk);
    ft_host_we = 1'b0;
  endtask

  task automatic flow_read_check(logic [11:0] vid, logic [47:0] dmac, int way, meter_field_t field);
    @(negedge clk);
    ft_host_re    = 1'b1;
    ft_host_index = {set_of(vid, dmac), 2'(way)};
    @(negedge clk);
    ft_host_re = 1'b0;
    @(negedge clk);
    if (ft_host_rmeter !== field || ft_host_rdata.dmac !== dmac)
      fail($sformatf("flow %0d read back meter %h, expected %h", ft_host_index, ft_host_rmeter, field));
  endtask

  // tpid 0 sends the frame untagged
  task automatic lookup(int port, logic [47:0] dmac, logic [15:0] tpid, logic [2:0] pcp, bit dei,
                        logic [11:0] vid, output cls_result_t result);
    logic [HDR_BYTES-1:0][7:0] bytes;
    int unsigned start;
    bytes = '0;
    for (int k = 0; k < 6; k++) bytes[k] = dmac[47 - 8*k -: 8];
    for (int k = 6; k < 12; k++) bytes[k] = 8'h02;
    if (tpid != 16'h0) begin
      bytes[12] = tpid[15:8];
      bytes[13] = tpid[7:0];
      bytes[14] = {pcp, dei, vid[11:8]};
      bytes[15] = vid[7:0];
      bytes[16] = 8'h08;
      bytes[17] = 8'h06;
    end else begin
      bytes[12] = 8'h08;
      bytes[13] = 8'h06;
      // a DEI-like bit in the first body byte must not count untagged
      bytes[14] = 8'hFF;
    end
    @(negedge clk);
    cls_req_valid = 1'b1;
    cls_req_port  = PORT_W'(port);
    cls_req_hdr   = bytes;
    #1;
    while (!cls_req_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    cls_req_valid = 1'b0;
    start = cycle;
    while (!cls_rsp_valid && cycle - start < 40) @(negedge clk);
    if (!cls_rsp_valid) fail("no classifier response");
    result = cls_rsp;
  endtask

  task automatic expect_meter(cls_result_t result, bit enable, logic [7:0] index, bit dei, string what);
    meter_sel_t want;
    want = '{enable: enable, index: enable ? index : 8'd0, dei: enable && dei};
    if (result.meter !== want)
      fail($sformatf("%s: meter %b/%h/%b, expected %b/%h/%b", what, result.meter.enable,
                     result.meter.index, result.meter.dei, want.enable, want.index, want.dei));
  endtask

  // ===========================================================================
  // Admission
  // ===========================================================================
  logic              commit_valid = 1'b0, commit_ready;
  commit_t           commit = '0;
  color_t            commit_color = GREEN;
  logic              ftc_valid, free_valid;
  ft_commit_t        ftc;
  chain_free_t       free;
  logic [1:0]        copy_valid;
  copy_req_t [1:0]   copy;
  logic              retire_valid = 1'b0;
  retire_t           retire = '0;
  logic [7:0]        port_down = '0;
  logic [7:0][11:0]  cfg_cell_limit, cfg_yellow_limit;
  logic [7:0][8:0]   cfg_hr_quota, hr_quota_eff, hr_held;
  logic [7:0][11:0]  cells_held;
  logic              adm_rule_we = 1'b0;
  logic [9:0]        adm_rule_index = '0;
  logic [1:0]        adm_rule_bits = '0;
  logic              ev_valid, ev_no_cell, ev_abort, ev_no_copy;
  logic [PORT_W-1:0] ev_in_port;
  logic [7:0]        ev_drop_down, ev_drop_yellow, ev_drop_limit, ev_drop_quota;
  logic [1:0][7:0]   ev_drop_ttl;

  admission_core admit (
    .clk              (clk),
    .rst              (rst),
    .commit_valid     (commit_valid),
    .commit           (commit),
    .commit_color     (commit_color),
    .commit_ready     (commit_ready),
    .ftc_valid        (ftc_valid),
    .ftc              (ftc),
    .ftc_ready        (1'b1),
    .free_valid       (free_valid),
    .free             (free),
    .free_ready       (1'b1),
    .copy_valid       (copy_valid),
    .copy             (copy),
    .copy_ready       (2'b11),
    .retire_valid     (retire_valid),
    .retire           (retire),
    .port_down        (port_down),
    .cfg_cell_limit   (cfg_cell_limit),
    .cfg_yellow_limit (cfg_yellow_limit),
    .cfg_hr_quota     (cfg_hr_quota),
    .hr_quota_eff     (hr_quota_eff),
    .hr_held          (hr_held),
    .cells_held       (cells_held),
    .rule_we          (adm_rule_we),
    .rule_index       (adm_rule_index),
    .rule_ttl_dec     (adm_rule_bits),
    .ev_valid         (ev_valid),
    .ev_in_port       (ev_in_port),
    .ev_no_cell       (ev_no_cell),
    .ev_abort         (ev_abort),
    .ev_no_copy       (ev_no_copy),
    .ev_drop_down     (ev_drop_down),
    .ev_drop_ttl      (ev_drop_ttl),
    .ev_drop_yellow   (ev_drop_yellow),
    .ev_drop_limit    (ev_drop_limit),
    .ev_drop_quota    (ev_drop_quota)
  );

  typedef struct {
    bit         ev, no_copy, ftc_seen, free_seen;
    logic [7:0] down, non_ip, yellow, limit, quota;
    logic [7:0] copied;
    int         copies;
    bit         metered, yellow_flag;
  } adm_seen_t;

  adm_seen_t adm;

  always @(posedge clk) begin
    if (ev_valid) begin
      adm.ev      = 1'b1;
      adm.no_copy = ev_no_copy;
      adm.down    = ev_drop_down;
      adm.non_ip  = ev_drop_ttl[1];
      adm.yellow  = ev_drop_yellow;
      adm.limit   = ev_drop_limit;
      adm.quota   = ev_drop_quota;
    end
    if (ftc_valid) adm.ftc_seen = 1'b1;
    if (free_valid) adm.free_seen = 1'b1;
    for (int s = 0; s < 2; s++)
      if (copy_valid[s]) begin
        adm.copied[4*s +: 4] = adm.copied[4*s +: 4] | copy[s].local_mask;
        adm.metered          = copy[s].metered;
        adm.yellow_flag      = copy[s].yellow;
        adm.copies++;
      end
  end

  // one frame, then 30 cycles for its outcome
  task automatic offer(color_t color, logic [7:0] mask, int ncells, bit metered,
                       bit flow_hit = 1'b1, bit ipv4 = 1'b1, logic [6:0] group = 7'd0);
    commit_t c;
    c = '0;
    c.reason           = END_GOOD;
    c.port             = 3'd0;
    c.head             = CELL_W'($urandom);
    c.tail             = CELL_W'($urandom);
    c.ncells           = NCELLS_W'(ncells);
    c.length           = LEN_W'(ncells * 60);
    c.cls.mask         = mask;
    c.cls.group        = group;
    c.cls.flood        = !flow_hit;
    c.cls.ipv4         = ipv4;
    c.cls.ttl          = 8'd64;
    c.cls.meter.enable = metered;
    c.cls.meter.index  = metered ? 8'd17 : 8'd0;
    c.hdr              = '0;
    c.hdr[12*8 +: 8]   = 8'h08;
    c.hdr[13*8 +: 8]   = ipv4 ? 8'h00 : 8'h06;
    adm = '{default: '0};
    @(negedge clk);
    commit_valid = 1'b1;
    commit       = c;
    commit_color = color;
    #1;
    while (!commit_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    commit_valid = 1'b0;
    repeat (30) @(negedge clk);
    if (!adm.ev) fail("no statistics pulse");
  endtask

  task automatic expect_outcome(logic [7:0] copied, logic [7:0] yellow, logic [7:0] limit,
                                logic [7:0] non_ip, logic [7:0] down, bit no_copy, string what);
    if (adm.copied !== copied)
      fail($sformatf("%s: copies to %b, expected %b", what, adm.copied, copied));
    if (adm.yellow !== yellow || adm.limit !== limit || adm.non_ip !== non_ip || adm.down !== down ||
        adm.quota !== 8'h00)
      fail($sformatf("%s: drops yellow %b limit %b non-IP %b down %b quota %b", what,
                     adm.yellow, adm.limit, adm.non_ip, adm.down, adm.quota));
    if (adm.no_copy !== no_copy)
      fail($sformatf("%s: RX_NO_COPY %b, expected %b", what, adm.no_copy, no_copy));
    if (copied == 0 && (adm.ftc_seen || !adm.free_seen))
      fail($sformatf("%s: a frame without copies must be freed without a commit", what));
    if (copied != 0 && (!adm.ftc_seen || adm.free_seen))
      fail($sformatf("%s: a frame with copies must be committed and kept", what));
  endtask

  task automatic retire_all();
    for (int p = 0; p < 8; p++)
      while (hr_held[p] != 0) begin
        @(negedge clk);
        retire_valid  = 1'b1;
        retire        = '0;
        retire.port   = PORT_W'(p);
        retire.ncells = NCELLS_W'(cells_held[p] / 12'(hr_held[p]));
        @(negedge clk);
        retire_valid = 1'b0;
        repeat (2) @(negedge clk);
      end
  endtask

  // ===========================================================================
  // Edit engine
  // ===========================================================================
  logic                      edit_copy_valid = 1'b0, edit_copy_ready;
  copy_req_t                 edit_copy = '0;
  logic                      enq_valid;
  logic [1:0]                enq_port;
  copy_desc_t                enq_desc;
  logic                      hr_rd_valid = 1'b0;
  logic [HR_BEAT_ADDR_W-1:0] hr_rd_addr = '0;
  logic [RD_TAG_W-1:0]       hr_rd_tag = '0;
  logic                      hr_rsp_valid, hr_rsp_err;
  logic [RD_TAG_W-1:0]       hr_rsp_tag;
  logic [127:0]              hr_rsp_data;
  logic                      hfree_valid = 1'b0;
  logic [HCELL_W-1:0]        hfree_cell = '0;
  logic                      rule_we = 1'b0, rule_re = 1'b0;
  logic [8:0]                rule_index = '0;
  rule_t                     rule_wdata = '0, rule_rdata;
  logic                      ev_hr_sbe, ev_hr_dbe, inj_done;

  edit_engine #(.SIDE(0)) edit (
    .clk          (clk),
    .rst          (rst),
    .copy_valid   (edit_copy_valid),
    .copy         (edit_copy),
    .copy_ready   (edit_copy_ready),
    .enq_valid    (enq_valid),
    .enq_port     (enq_port),
    .enq_desc     (enq_desc),
    .hr_rd_valid  (hr_rd_valid),
    .hr_rd_addr   (hr_rd_addr),
    .hr_rd_tag    (hr_rd_tag),
    .hr_rsp_valid (hr_rsp_valid),
    .hr_rsp_tag   (hr_rsp_tag),
    .hr_rsp_data  (hr_rsp_data),
    .hr_rsp_err   (hr_rsp_err),
    .hfree_valid  (hfree_valid),
    .hfree_cell   (hfree_cell),
    .rule_we      (rule_we),
    .rule_re      (rule_re),
    .rule_index   (rule_index),
    .rule_wdata   (rule_wdata),
    .rule_rdata   (rule_rdata),
    .ev_hr_sbe    (ev_hr_sbe),
    .ev_hr_dbe    (ev_hr_dbe),
    .inj_arm      (1'b0),
    .inj_double   (1'b0),
    .inj_done     (inj_done)
  );

  copy_desc_t  enq_last;
  int unsigned enq_cycle, issue_cycle;
  bit          enq_seen;

  always @(posedge clk) begin
    if (edit_copy_valid && edit_copy_ready) issue_cycle = cycle;
    if (enq_valid) begin
      enq_seen  = 1'b1;
      enq_last  = enq_desc;
      enq_cycle = cycle;
    end
  end

  task automatic rule_write(int group, int port, rule_t rule);
    @(negedge clk);
    rule_we    = 1'b1;
    rule_index = 9'(group * 4 + port);
    rule_wdata = rule;
    @(negedge clk);
    rule_we = 1'b0;
  endtask

  // bytes 16..63 of a headroom cell, byte k of a beat at bits 8k+7:8k
  task automatic cell_read(logic [HCELL_W-1:0] cell_number, output logic [63:0][7:0] image);
    image = '0;
    for (int b = 1; b < 4; b++) begin
      @(negedge clk);
      hr_rd_valid = 1'b1;
      hr_rd_addr  = {cell_number, 2'(b)};
      @(negedge clk);
      hr_rd_valid = 1'b0;
      while (!hr_rsp_valid) @(negedge clk);
      for (int k = 0; k < 16; k++) image[16*b + k] = hr_rsp_data[8*k +: 8];
    end
  endtask

  // one copy to local port 0 of group 2, returning its new header
  task automatic edit_one(logic [15:0] tpid, bit dei, bit metered, bit yellow,
                          output logic [63:0][7:0] header, output int hlen, output int latency);
    copy_req_t c;
    logic [63:0][7:0] image;
    c = '0;
    c.local_mask = 4'b0001;
    c.group      = 7'd2;
    c.head       = CELL_W'(5);
    c.length     = LEN_W'(100);
    c.ncells     = NCELLS_W'(2);
    c.ntags      = tpid != 16'h0 ? 2'd1 : 2'd0;
    c.metered    = metered;
    c.yellow     = yellow;
    for (int k = 0; k < 6; k++) c.hdr[8*k +: 8] = 8'hD0 + 8'(k);
    for (int k = 6; k < 12; k++) c.hdr[8*k +: 8] = 8'h50 + 8'(k);
    if (tpid != 16'h0) begin
      c.hdr[12*8 +: 8] = tpid[15:8];
      c.hdr[13*8 +: 8] = tpid[7:0];
      c.hdr[14*8 +: 8] = {3'd5, dei, 4'h1};
      c.hdr[15*8 +: 8] = 8'h23;
      c.hdr[16*8 +: 8] = 8'h08;
      c.hdr[17*8 +: 8] = 8'h06;
    end else begin
      c.hdr[12*8 +: 8] = 8'h08;
      c.hdr[13*8 +: 8] = 8'h06;
    end
    enq_seen = 1'b0;
    @(negedge clk);
    edit_copy_valid = 1'b1;
    edit_copy       = c;
    #1;
    while (!edit_copy_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    edit_copy_valid = 1'b0;
    repeat (20) @(negedge clk);
    if (!enq_seen) fail("edit engine enqueued nothing");
    latency = int'(enq_cycle - issue_cycle);
    hlen    = int'(enq_last.hlen_new);
    cell_read(enq_last.hcell, image);
    header = '0;
    for (int k = 0; k < hlen; k++) header[k] = image[64 - hlen + k];
    hfree_valid = 1'b1;
    hfree_cell  = enq_last.hcell;
    @(negedge clk);
    hfree_valid = 1'b0;
  endtask

  // the metered copy must equal the unmetered one but for the outer DEI
  task automatic dei_case(string what, rule_t rule, logic [15:0] tpid, bit dei, bit yellow,
                          int expect_dei);
    logic [63:0][7:0] plain, marked;
    int               plain_len, marked_len, plain_latency, marked_latency;
    logic [63:0][7:0] want;
    rule_write(2, 0, rule);
    edit_one(tpid, dei, 1'b0, yellow, plain, plain_len, plain_latency);
    edit_one(tpid, dei, 1'b1, yellow, marked, marked_len, marked_latency);
    want = plain;
    if (expect_dei >= 0) begin
      if (plain_len < 18) fail($sformatf("%s: no outer tag in the reference", what));
      want[14][4] = 1'(expect_dei);
    end
    if (marked_len != plain_len || marked !== want)
      fail($sformatf("%s: header %h (%0d bytes), expected %h (%0d bytes)", what,
                     marked[31:0], marked_len, want[31:0], plain_len));
    if (marked_latency != plain_latency)
      fail($sformatf("%s: latency %0d cycles against %0d unmetered", what, marked_latency, plain_latency));
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  initial begin
    int          mark;
    cls_result_t result;
    rule_t       rule;

    for (int p = 0; p < 8; p++) begin
      cfg_default_vid[p]   = 12'd100 + 12'(p);
      cfg_default_class[p] = 2'(p);
      cfg_class_map[p]     = 16'hE4E4 ^ 16'(p);
      cfg_flood_mask[p]    = 8'hFF;
      cfg_default_group[p] = 7'(p);
      cfg_cell_limit[p]    = 12'd192;
      cfg_yellow_limit[p]  = 12'hFFF;
      cfg_hr_quota[p]      = 9'd64;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // -------------------------------------------------------------------------
    // Meter selection
    // -------------------------------------------------------------------------
    mark = errors;
    cfg_port_meter[3] = '{enable: 1'b1, per_class: 1'b1, index: 8'hC1};
    cfg_port_meter[4] = '{enable: 1'b1, per_class: 1'b0, index: 8'h44};
    flow_write(12'd103, 48'h00AA_0000_0001, 0, '{enable: 1'b1, per_class: 1'b0, index: 8'h35});
    flow_write(12'd700, 48'h00AA_0000_0002, 1, '{enable: 1'b1, per_class: 1'b1, index: 8'hA7});
    flow_write(12'd103, 48'h00AA_0000_0003, 2, '{enable: 1'b0, per_class: 1'b1, index: 8'h66});
    flow_write(12'd103, 48'h01AA_0000_0004, 3, '{enable: 1'b1, per_class: 1'b0, index: 8'h77});
    repeat (2) @(negedge clk);

    lookup(3, 48'h00AA_0000_0001, 16'h0, 3'd0, 1'b0, 12'd0, result);
    expect_meter(result, 1'b1, 8'h35, 1'b0, "hit, untagged");
    lookup(3, 48'h00AA_0000_0002, 16'h8100, 3'd6, 1'b1, 12'd700, result);
    expect_meter(result, 1'b1, {6'(8'hA7 >> 2), cfg_class_map[3][12 +: 2]}, 1'b1, "hit per class, DEI 1");
    lookup(3, 48'h00AA_0000_0002, 16'h8100, 3'd1, 1'b0, 12'd700, result);
    expect_meter(result, 1'b1, {6'(8'hA7 >> 2), cfg_class_map[3][2 +: 2]}, 1'b0, "hit per class, DEI 0");
    lookup(3, 48'h00AA_0000_0003, 16'h0, 3'd0, 1'b0, 12'd0, result);
    expect_meter(result, 1'b0, 8'h00, 1'b0, "hit without meter");
    if (result.flood) fail("hit without meter: flooded");
    lookup(3, 48'h00AA_0000_0099, 16'h88A8, 3'd2, 1'b1, 12'd55, result);
    expect_meter(result, 1'b1, {6'(8'hC1 >> 2), cfg_class_map[3][4 +: 2]}, 1'b1, "miss, S-tag DEI 1");
    lookup(3, 48'h00AA_0000_0099, 16'h0, 3'd0, 1'b0, 12'd0, result);
    expect_meter(result, 1'b1, {6'(8'hC1 >> 2), cfg_default_class[3]}, 1'b0, "miss, untagged");
    lookup(3, 48'h01AA_0000_0004, 16'h0, 3'd0, 1'b0, 12'd0, result);
    expect_meter(result, 1'b1, {6'(8'hC1 >> 2), cfg_default_class[3]}, 1'b0, "multicast entry");
    lookup(4, 48'h00AA_0000_0099, 16'h8100, 3'd7, 1'b1, 12'd55, result);
    expect_meter(result, 1'b1, 8'h44, 1'b1, "miss, port meter");
    lookup(5, 48'h00AA_0000_0099, 16'h8100, 3'd7, 1'b1, 12'd55, result);
    expect_meter(result, 1'b0, 8'h00, 1'b0, "miss, no port meter");
    lookup(4, 48'h00AA_0000_0001, 16'h0, 3'd0, 1'b0, 12'd0, result);
    expect_meter(result, 1'b1, 8'h44, 1'b0, "other port's default VID misses");
    flow_read_check(12'd103, 48'h00AA_0000_0001, 0, '{enable: 1'b1, per_class: 1'b0, index: 8'h35});
    flow_read_check(12'd700, 48'h00AA_0000_0002, 1, '{enable: 1'b1, per_class: 1'b1, index: 8'hA7});
    flow_read_check(12'd103, 48'h00AA_0000_0003, 2, '{enable: 1'b0, per_class: 1'b1, index: 8'h66});

    // a rewrite of the entry without its meter disables it
    flow_write(12'd103, 48'h00AA_0000_0001, 0, '0);
    lookup(3, 48'h00AA_0000_0001, 16'h0, 3'd0, 1'b0, 12'd0, result);
    expect_meter(result, 1'b0, 8'h00, 1'b0, "entry rewritten without meter");
    report("classifier_meter_selection", mark);

    // -------------------------------------------------------------------------
    // Colours at admission
    // -------------------------------------------------------------------------
    mark = errors;
    offer(GREEN, 8'b0000_0110, 3, 1'b1);
    expect_outcome(8'b0000_0110, '0, '0, '0, '0, 1'b0, "green");
    if (!adm.metered || adm.yellow_flag) fail("green: copy flags");
    retire_all();

    offer(GREEN, 8'b0100_0010, 2, 1'b0);
    expect_outcome(8'b0100_0010, '0, '0, '0, '0, 1'b0, "unmetered");
    if (adm.metered || adm.yellow_flag) fail("unmetered: copy flags");
    retire_all();

    offer(RED, 8'b0100_0110, 4, 1'b1);
    expect_outcome('0, '0, '0, '0, '0, 1'b0, "red");
    port_down = 8'b0000_0100;
    repeat (2) @(negedge clk);
    offer(RED, 8'b0100_0110, 4, 1'b1);
    expect_outcome('0, '0, '0, '0, '0, 1'b0, "red to a down port");
    port_down = '0;
    repeat (2) @(negedge clk);
    if (cells_held != '0 || hr_held != '0) fail("red frames left held counts");
    report("admission_red", mark);

    mark = errors;
    cfg_yellow_limit[1] = 12'd4;
    cfg_yellow_limit[2] = 12'd5;
    cfg_yellow_limit[5] = 12'd0;
    repeat (2) @(negedge clk);
    offer(YELLOW, 8'b0010_0110, 5, 1'b1);
    expect_outcome(8'b0000_0100, 8'b0010_0010, '0, '0, '0, 1'b0, "yellow against its limits");
    if (!adm.metered || !adm.yellow_flag) fail("yellow: copy flags");

    // port 2 now holds 5 cells, so one more is over its yellow limit
    offer(YELLOW, 8'b0000_0100, 1, 1'b1);
    expect_outcome('0, 8'b0000_0100, '0, '0, '0, 1'b1, "yellow on held cells");
    offer(GREEN, 8'b0000_0100, 1, 1'b1);
    expect_outcome(8'b0000_0100, '0, '0, '0, '0, 1'b0, "green past the yellow limit");
    retire_all();

    // the cell limit only sees what the yellow check let through
    cfg_cell_limit[1] = 12'd2;
    cfg_cell_limit[2] = 12'd2;
    repeat (2) @(negedge clk);
    offer(YELLOW, 8'b0000_0110, 5, 1'b1);
    expect_outcome('0, 8'b0000_0010, 8'b0000_0100, '0, '0, 1'b1, "yellow before DROP_LIMIT");
    cfg_cell_limit[1] = 12'd192;
    cfg_cell_limit[2] = 12'd192;

    // refusal and port down are counted ahead of the yellow check
    @(negedge clk);
    adm_rule_we    = 1'b1;
    adm_rule_index = 10'(5 * 8 + 1);
    adm_rule_bits  = 2'b10;
    @(negedge clk);
    adm_rule_we = 1'b0;
    port_down   = 8'b0010_0000;
    repeat (2) @(negedge clk);
    offer(YELLOW, 8'b0010_0110, 5, 1'b1, 1'b1, 1'b0, 7'd5);
    expect_outcome(8'b0000_0100, '0, '0, 8'b0000_0010, 8'b0010_0000, 1'b0, "yellow after DROP_NON_IP");
    port_down = '0;
    retire_all();

    // a limit of 0xFFF never refuses
    for (int p = 0; p < 8; p++) cfg_yellow_limit[p] = 12'hFFF;
    repeat (2) @(negedge clk);
    offer(YELLOW, 8'b1111_1110, 24, 1'b1);
    expect_outcome(8'b1111_1110, '0, '0, '0, '0, 1'b0, "yellow at the reset limit");
    retire_all();
    report("admission_yellow", mark);

    // -------------------------------------------------------------------------
    // DEI marking
    // -------------------------------------------------------------------------
    mark = errors;
    rule = '0;
    rule.dei_mark   = 1'b1;
    rule.push_count = 2'd1;
    rule.tci_a      = 16'h0123;
    dei_case("pushed tag, yellow", rule, 16'h0, 1'b0, 1'b1, 1);
    rule.tci_a = 16'h1123;
    dei_case("pushed tag, green", rule, 16'h0, 1'b0, 1'b0, 0);
    dei_case("pushed over a tag, yellow", rule, 16'h8100, 1'b0, 1'b1, 1);

    rule = '0;
    rule.dei_mark  = 1'b1;
    rule.translate = 1'b1;
    rule.tci_a     = 16'h0777;
    dei_case("translated tag, yellow", rule, 16'h8100, 1'b0, 1'b1, 1);
    dei_case("translated tag, green", rule, 16'h8100, 1'b1, 1'b0, 0);

    rule = '0;
    rule.dei_mark = 1'b1;
    dei_case("received tag, yellow", rule, 16'h88A8, 1'b0, 1'b1, 1);
    dei_case("received tag, green", rule, 16'h8100, 1'b1, 1'b0, 0);
    dei_case("untagged", rule, 16'h0, 1'b0, 1'b1, -1);

    rule.pop_count = 2'd1;
    dei_case("tag popped", rule, 16'h8100, 1'b1, 1'b1, -1);

    rule = '0;
    rule.push_count = 2'd1;
    rule.tci_a      = 16'h1123;
    dei_case("no dei_mark, green", rule, 16'h8100, 1'b1, 1'b0, 1);
    dei_case("no dei_mark, yellow", rule, 16'h0, 1'b0, 1'b1, 1);
    report("edit_dei_mark", mark);

    // unmetered copies keep the DEI whatever dei_mark says
    mark = errors;
    begin
      logic [63:0][7:0] header;
      int               hlen, latency;
      rule = '0;
      rule.dei_mark = 1'b1;
      rule_write(2, 0, rule);
      edit_one(16'h8100, 1'b1, 1'b0, 1'b0, header, hlen, latency);
      if (hlen != 18 || header[14][4] !== 1'b1) fail("unmetered green copy lost DEI 1");
      edit_one(16'h8100, 1'b0, 1'b0, 1'b1, header, hlen, latency);
      if (hlen != 18 || header[14][4] !== 1'b0) fail("unmetered copy flagged yellow got DEI 1");
    end
    report("edit_unmetered_kept", mark);

    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_meter_path timeout");
    $finish;
  end

endmodule
