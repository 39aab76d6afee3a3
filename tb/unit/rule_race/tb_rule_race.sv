// =============================================================================
// tb_rule_race.sv : host table writes against lookup, admission and edit
// =============================================================================

module tb_rule_race;
  import switch_pkg::*;

  localparam int FRAME_BYTES  = 128;
  localparam int EGRESS_BYTES = 176;

  // class bits of a copy, rule class + 6 x stack class, then timing events
  localparam int RC_OO = 0, RC_ON = 1, RC_NN = 2, RC_RO = 3, RC_RN = 4, RC_NONE = 5;
  localparam int SC_NONE = 0, SC_OLD = 1, SC_NEW = 2;
  localparam int EV_ISSUE_WAITED = 18, EV_LOOKUP_WAITED = 19, EV_COMMIT_HELD = 20, EV_WRITE_BETWEEN = 21;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // Inputs change at the falling edge, so a value driven at a falling edge in
  // cycle c is sampled at the rising edge that ends cycle c.
  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Core registers
  // ---------------------------------------------------------------------------
  logic        bus_valid = 1'b0, bus_write = 1'b0;
  logic [15:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_done, regs_ready;
  logic [31:0] bus_rdata;

  logic [7:0][11:0] cfg_default_vid;
  logic [7:0][1:0]  cfg_default_class;
  logic [7:0][15:0] cfg_class_map;
  logic [7:0][7:0]  cfg_flood_mask;
  logic [7:0][6:0]  cfg_default_group;
  logic             ft_host_we, ft_host_re;
  logic [9:0]       ft_host_index;
  flow_entry_t      ft_host_wdata, ft_host_rdata;
  logic [7:0][11:0] cfg_cell_limit;
  logic [7:0][8:0]  cfg_hr_quota, hr_quota_eff, hr_held;
  logic [7:0][11:0] cells_held;
  logic             adm_rule_we, adm_rule_ttl_dec, adm_rule_refuse;
  logic [9:0]       adm_rule_index;
  logic [1:0]       rule_we, rule_re;
  logic [8:0]       rule_index;
  rule_t            rule_wdata;
  rule_t [1:0]      rule_rdata;

  logic [7:0]       port_down = '0;
  logic [11:0]      free_count [2];
  logic             inj_double, inj_payload_arm, inj_link_arm, inj_ft_arm;
  logic [1:0]       inj_hr_arm, inj_hr_done, ev_hr_sbe, ev_hr_dbe;
  logic             core_irq;
  logic [7:0]       rx_toggle;

  logic                  adm_ev_valid, adm_ev_no_cell, adm_ev_abort, adm_ev_no_copy;
  logic [PORT_W-1:0]     adm_ev_in_port;
  logic [7:0]            adm_ev_drop_down, adm_ev_drop_ttl, adm_ev_drop_limit, adm_ev_drop_quota;
  logic [7:0]            adm_ev_drop_non_ip;

  logic    retire_valid = 1'b0;
  retire_t retire = '0;

  assign free_count[0] = 12'd1023;
  assign free_count[1] = 12'd1023;

  core_regs core (
    .clk               (clk),
    .rst               (rst),
    .stats_rst         (rst),
    .bus_valid         (bus_valid),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_done          (bus_done),
    .bus_rdata         (bus_rdata),
    .regs_ready        (regs_ready),
    .cfg_default_vid   (cfg_default_vid),
    .cfg_default_class (cfg_default_class),
    .cfg_class_map     (cfg_class_map),
    .cfg_flood_mask    (cfg_flood_mask),
    .cfg_default_group (cfg_default_group),
    .ft_host_we        (ft_host_we),
    .ft_host_re        (ft_host_re),
    .ft_host_index     (ft_host_index),
    .ft_host_wdata     (ft_host_wdata),
    .ft_host_rdata     (ft_host_rdata),
    .cfg_cell_limit    (cfg_cell_limit),
    .cfg_hr_quota      (cfg_hr_quota),
    .hr_quota_eff      (hr_quota_eff),
    .hr_held           (hr_held),
    .cells_held        (cells_held),
    .adm_rule_we       (adm_rule_we),
    .adm_rule_index    (adm_rule_index),
    .adm_rule_ttl_dec  (adm_rule_ttl_dec),
    .adm_rule_refuse   (adm_rule_refuse),
    .rule_we           (rule_we),
    .rule_re           (rule_re),
    .rule_index        (rule_index),
    .rule_wdata        (rule_wdata),
    .rule_rdata        (rule_rdata),
    .port_down         (port_down),
    .rx_alive          (8'hFF),
    .init_done         (1'b1),
    .free_count        (free_count),
    .list_retired      (2'b00),
    .inj_double        (inj_double),
    .inj_payload_arm   (inj_payload_arm),
    .inj_hr_arm        (inj_hr_arm),
    .inj_link_arm      (inj_link_arm),
    .inj_ft_arm        (inj_ft_arm),
    .inj_payload_done  (1'b0),
    .inj_hr_done       (inj_hr_done),
    .inj_link_done     (1'b0),
    .inj_ft_done       (1'b0),
    .ev_payload_sbe    (1'b0),
    .ev_payload_dbe    (1'b0),
    .ev_hr_sbe         (ev_hr_sbe),
    .ev_hr_dbe         (ev_hr_dbe),
    .ev_link_sbe       (1'b0),
    .ev_link_dbe       (1'b0),
    .ev_ft_sbe         (1'b0),
    .ev_ft_dbe         (1'b0),
    .ev_cells_lost     (1'b0),
    .ev_cells_lost_n   ('0),
    .ev_rx_frame       (1'b0),
    .ev_rx_port        ('0),
    .ev_rx_length      ('0),
    .adm_ev_valid      (adm_ev_valid),
    .adm_ev_in_port    (adm_ev_in_port),
    .adm_ev_no_cell    (adm_ev_no_cell),
    .adm_ev_abort      (adm_ev_abort),
    .adm_ev_no_copy    (adm_ev_no_copy),
    .adm_ev_drop_down  (adm_ev_drop_down),
    .adm_ev_drop_ttl   (adm_ev_drop_ttl),
    .adm_ev_drop_limit (adm_ev_drop_limit),
    .adm_ev_drop_quota (adm_ev_drop_quota),
    .adm_ev_drop_non_ip(adm_ev_drop_non_ip),
    .ev_tx_frame       ('0),
    .ev_tx_length      ('0),
    .ev_tx_bad         ('0),
    .retire_valid      (retire_valid),
    .retire            (retire),
    .mac_fcs_err       ('0),
    .mac_len_err       ('0),
    .mac_overflow      ('0),
    .mac_pause         ('0),
    .mac_mac_ctrl      ('0),
    .mac_tx_sent       ('0),
    .core_irq          (core_irq),
    .rx_toggle         (rx_toggle)
  );

  // ---------------------------------------------------------------------------
  // Classifier and admission
  // ---------------------------------------------------------------------------
  logic                   cls_req_valid = 1'b0, cls_req_ready;
  logic [HDR_BYTES*8-1:0] cls_req_hdr = '0;
  logic                   cls_rsp_valid;
  logic [PORT_W-1:0]      cls_rsp_port;
  cls_result_t            cls_rsp;

  classifier classify (
    .clk               (clk),
    .rst               (rst),
    .req_valid         (cls_req_valid),
    .req_port          (PORT_W'(7)),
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
    .ft_host_we        (ft_host_we),
    .ft_host_re        (ft_host_re),
    .ft_host_index     (ft_host_index),
    .ft_host_wdata     (ft_host_wdata),
    .ft_host_rdata     (ft_host_rdata)
  );

  logic            commit_valid = 1'b0, commit_ready;
  commit_t         commit = '0;
  logic            ftc_valid, free_valid;
  ft_commit_t      ftc;
  chain_free_t     free;
  logic [1:0]      copy_valid, copy_ready;
  copy_req_t [1:0] copy;

  admission adm (
    .clk            (clk),
    .rst            (rst),
    .commit_valid   (commit_valid),
    .commit         (commit),
    .commit_ready   (commit_ready),
    .ftc_valid      (ftc_valid),
    .ftc            (ftc),
    .ftc_ready      (1'b1),
    .free_valid     (free_valid),
    .free           (free),
    .free_ready     (1'b1),
    .copy_valid     (copy_valid),
    .copy           (copy),
    .copy_ready     (copy_ready),
    .retire_valid   (retire_valid),
    .retire         (retire),
    .port_down      (port_down),
    .cfg_cell_limit (cfg_cell_limit),
    .cfg_hr_quota   (cfg_hr_quota),
    .hr_quota_eff   (hr_quota_eff),
    .hr_held        (hr_held),
    .cells_held     (cells_held),
    .rule_we        (adm_rule_we),
    .rule_index     (adm_rule_index),
    .rule_ttl_dec   ({adm_rule_refuse, adm_rule_ttl_dec}),
    .ev_valid       (adm_ev_valid),
    .ev_in_port     (adm_ev_in_port),
    .ev_no_cell     (adm_ev_no_cell),
    .ev_abort       (adm_ev_abort),
    .ev_no_copy     (adm_ev_no_copy),
    .ev_drop_down   (adm_ev_drop_down),
    .ev_drop_ttl    ({adm_ev_drop_non_ip, adm_ev_drop_ttl}),
    .ev_drop_limit  (adm_ev_drop_limit),
    .ev_drop_quota  (adm_ev_drop_quota)
  );

  // ---------------------------------------------------------------------------
  // Edit engines and queues
  // ---------------------------------------------------------------------------
  logic [1:0]                     enq_valid;
  logic [1:0][1:0]                enq_port;
  copy_desc_t [1:0]               enq_desc;
  logic [1:0]                     hr_rd_valid = '0;
  logic [1:0][HR_BEAT_ADDR_W-1:0] hr_rd_addr = '0;
  logic [1:0][RD_TAG_W-1:0]       hr_rd_tag = '0;
  logic [1:0]                     hr_rsp_valid, hr_rsp_err;
  logic [1:0][RD_TAG_W-1:0]       hr_rsp_tag;
  logic [1:0][127:0]              hr_rsp_data;
  logic [1:0]                     hfree_valid = '0;
  logic [1:0][HCELL_W-1:0]        hfree_cell = '0;
  logic [1:0][3:0]                q_nonempty, q_pop = '0, q_desc_valid;
  copy_desc_t [1:0]               q_desc;

  // observed per side, one record a cycle
  typedef struct {
    int unsigned cycle;
    int          side;
    int          port;
    int          head;
  } issue_t;

  typedef struct {
    int unsigned cycle;
    int          side;
    int          port;
    copy_desc_t  desc;
  } enq_t;

  typedef struct {
    int unsigned cycle;
    int          side;
    logic [3:0]  mask;
    int          head;
  } request_t;

  issue_t   issues[$];
  enq_t     enqueued[$];
  request_t requests[$];
  logic [127:0] hr_beat [2][4];
  logic         hr_beat_err [2][4];

  for (genvar s = 0; s < 2; s++) begin : g_side
    edit_engine #(.SIDE(s)) edit (
      .clk          (clk),
      .rst          (rst),
      .copy_valid   (copy_valid[s]),
      .copy         (copy[s]),
      .copy_ready   (copy_ready[s]),
      .enq_valid    (enq_valid[s]),
      .enq_port     (enq_port[s]),
      .enq_desc     (enq_desc[s]),
      .hr_rd_valid  (hr_rd_valid[s]),
      .hr_rd_addr   (hr_rd_addr[s]),
      .hr_rd_tag    (hr_rd_tag[s]),
      .hr_rsp_valid (hr_rsp_valid[s]),
      .hr_rsp_tag   (hr_rsp_tag[s]),
      .hr_rsp_data  (hr_rsp_data[s]),
      .hr_rsp_err   (hr_rsp_err[s]),
      .hfree_valid  (hfree_valid[s]),
      .hfree_cell   (hfree_cell[s]),
      .rule_we      (rule_we[s]),
      .rule_re      (rule_re[s]),
      .rule_index   (rule_index),
      .rule_wdata   (rule_wdata),
      .rule_rdata   (rule_rdata[s]),
      .ev_hr_sbe    (ev_hr_sbe[s]),
      .ev_hr_dbe    (ev_hr_dbe[s]),
      .inj_arm      (inj_hr_arm[s]),
      .inj_double   (inj_double),
      .inj_done     (inj_hr_done[s])
    );

    egress_queues queues (
      .clk        (clk),
      .rst        (rst),
      .enq_valid  (enq_valid[s]),
      .enq_port   (enq_port[s]),
      .enq_desc   (enq_desc[s]),
      .nonempty   (q_nonempty[s]),
      .pop        (q_pop[s]),
      .desc_valid (q_desc_valid[s]),
      .desc       (q_desc[s])
    );

    // The rule read of a copy is the cycle of its issue, when the rule
    // address leaves for the rule RAM.
    always @(negedge clk) begin
      if (!rst && edit.issue)
        issues.push_back('{cycle, s, int'(edit.next_port), int'(edit.request.head)});
      if (!rst && copy_valid[s] && copy_ready[s])
        requests.push_back('{cycle, s, copy[s].local_mask, int'(copy[s].head)});
      if (enq_valid[s])
        enqueued.push_back('{cycle, s, int'(enq_port[s]), enq_desc[s]});
      if (hr_rsp_valid[s]) begin
        hr_beat[s][hr_rsp_tag[s][1:0]]     = hr_rsp_data[s];
        hr_beat_err[s][hr_rsp_tag[s][1:0]] = hr_rsp_err[s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(string msg);
    if (errors < 30) $display("  error at cycle %0d: %s", cycle, msg);
    errors++;
  endtask

  task automatic report(string name, int mark);
    if (errors == mark) $display("PASS %s", name);
    else                $display("FAIL %s (%0d errors)", name, errors - mark);
  endtask

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  class scenario_c;
    string name;
    int ingress, gap, way, flow_set;
    int old_group, old_mask, old_stack, new_group, new_mask, new_stack;
    int flow_kind, flow_lo, flow_hi;
    int rule_kind, rule_index, rule_new, rule_lo, rule_hi;
    int frames[$];
    int required[$];
    int observed[$];
    int setup_index[$];
    int setup_rule[$];
    int trials;
  endclass

  logic [FRAME_BYTES*8-1:0]  frame_data [$];
  int                        frame_len [$];
  rule_t                     rule_value [$];
  label_stack_t              stack_value [$];
  logic [2:0][31:0]          stack_words [$];
  logic [EGRESS_BYTES*8-1:0] egress_data [int];
  int                        egress_len [int];
  int                        refusal [int];
  scenario_c                 scenarios[$];
  int                        key_vid;
  logic [47:0]               key_dmac;

  function automatic int golden_key(int f, int r, int t);
    return (f * 64 + r) * 4 + t;
  endfunction

  task automatic load(string path);
    int    fd, code;
    string kind;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    forever begin
      code = $fscanf(fd, "%s", kind);
      if (code != 1 || kind == "X") break;
      if (kind == "K") begin
        int set;
        code = $fscanf(fd, "%d %h %d", key_vid, key_dmac, set);
      end else if (kind == "F") begin
        int id, length;
        logic [FRAME_BYTES*8-1:0] data;
        code = $fscanf(fd, "%d %d %h", id, length, data);
        frame_data.push_back(data);
        frame_len.push_back(length);
      end else if (kind == "R") begin
        int id;
        logic [RULE_W-1:0] value;
        code = $fscanf(fd, "%d %h", id, value);
        rule_value.push_back(rule_t'(value));
      end else if (kind == "T") begin
        int id;
        logic [$bits(label_stack_t)-1:0] value;
        logic [2:0][31:0] words;
        code = $fscanf(fd, "%d %h %h %h %h", id, value, words[0], words[1], words[2]);
        stack_value.push_back(label_stack_t'(value));
        stack_words.push_back(words);
      end else if (kind == "E") begin
        int f, r, t, reason, length;
        logic [EGRESS_BYTES*8-1:0] data;
        code = $fscanf(fd, "%d %d %d %d %d %h", f, r, t, reason, length, data);
        egress_data[golden_key(f, r, t)] = data;
        egress_len[golden_key(f, r, t)]  = length;
        refusal[golden_key(f, r, t)]     = reason;
      end else if (kind == "S") begin
        scenario_c sc = new;
        int n;
        code = $fscanf(fd, "%s %d %d %d %d", sc.name, sc.ingress, sc.gap, sc.way, sc.flow_set);
        code = $fscanf(fd, "%d %d %d %d %d %d", sc.old_group, sc.old_mask, sc.old_stack,
                       sc.new_group, sc.new_mask, sc.new_stack);
        code = $fscanf(fd, "%d %d %d %d %d %d %d %d", sc.flow_kind, sc.flow_lo, sc.flow_hi,
                       sc.rule_kind, sc.rule_index, sc.rule_new, sc.rule_lo, sc.rule_hi);
        code = $fscanf(fd, "%d", n);
        for (int k = 0; k < n; k++) begin
          int f, bits;
          code = $fscanf(fd, "%d %d", f, bits);
          sc.frames.push_back(f);
          sc.required.push_back(bits);
          sc.observed.push_back(0);
        end
        code = $fscanf(fd, "%d", n);
        for (int k = 0; k < n; k++) begin
          int index, rule;
          code = $fscanf(fd, "%d %d", index, rule);
          sc.setup_index.push_back(index);
          sc.setup_rule.push_back(rule);
        end
        scenarios.push_back(sc);
      end else begin
        fail($sformatf("unknown vector line %s", kind));
        break;
      end
    end
    $fclose(fd);
  endtask

  function automatic int rule_id(rule_t value);
    foreach (rule_value[r])
      if (rule_value[r] == value) return r;
    return -1;
  endfunction

  function automatic int stack_id(label_stack_t value);
    foreach (stack_value[t])
      if (stack_value[t] == value) return t;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Host table state, as written through the registers
  // ---------------------------------------------------------------------------
  typedef struct {
    int unsigned cycle;
    int          index;
    rule_t       value;
  } rule_write_t;

  typedef struct {
    int unsigned cycle;
    int          index;
    flow_entry_t value;
  } flow_write_t;

  rule_t         rule_shadow [1024];
  rule_t         rule_base   [1024];
  flow_entry_t   flow_shadow [1024];
  flow_entry_t   flow_base   [1024];
  rule_write_t   rule_log[$];
  flow_write_t   flow_log[$];
  int unsigned   rule_access [2][$];      // rule RAM taken by the host, per side
  int unsigned   rule_reads[$];
  int unsigned   adm_writes[$];
  int unsigned   flow_reads[$];
  int unsigned   lookup_first[$], lookup_second[$], lookup_start[$];
  int unsigned   accepts[$];
  logic [7:0]    drop_ttl_seen[$], drop_non_ip_seen[$];
  cls_result_t   responses[$];
  logic          k_valid_last = 1'b0;
  int            coupling_errors = 0;

  initial
    for (int i = 0; i < 1024; i++) begin
      rule_shadow[i] = '0;
      flow_shadow[i] = '0;
    end

  always @(negedge clk) begin
    if (!rst) begin
      // Admission keeps its own copy of two bits of every rule. Both copies
      // must be written in the same cycle, or admission and the edit could
      // take a copy's rule from different host writes.
      if (rule_we != (adm_rule_we ? 2'(1 << adm_rule_index[2]) : 2'b00) ||
          (adm_rule_we && (rule_index != {adm_rule_index[9:3], adm_rule_index[1:0]} ||
                           adm_rule_ttl_dec != rule_wdata.ttl_dec ||
                           adm_rule_refuse != (rule_wdata.label_count != 2'd0 && rule_wdata.label_refuse)))) begin
        if (coupling_errors < 5)
          $display("  error at cycle %0d: rule RAM write %b index %0d and admission write %b index %0d bits %b differ",
                   cycle, rule_we, rule_index, adm_rule_we, adm_rule_index, {adm_rule_refuse, adm_rule_ttl_dec});
        coupling_errors++;
      end
      if (adm_rule_we) begin
        rule_log.push_back('{cycle, int'(adm_rule_index), rule_wdata});
        rule_shadow[adm_rule_index] = rule_wdata;
        adm_writes.push_back(cycle);
      end
      for (int s = 0; s < 2; s++)
        if (rule_we[s] || rule_re[s]) rule_access[s].push_back(cycle);
      if (rule_re != '0) rule_reads.push_back(cycle);
      if (ft_host_we) begin
        flow_log.push_back('{cycle, int'(ft_host_index), ft_host_wdata});
        flow_shadow[ft_host_index] = ft_host_wdata;
      end
      if (ft_host_re) flow_reads.push_back(cycle);
      if (classify.k_valid && !k_valid_last) lookup_start.push_back(cycle);
      if (classify.read_first) lookup_first.push_back(cycle);
      if (classify.read_second) lookup_second.push_back(cycle);
      if (commit_valid && commit_ready) accepts.push_back(cycle);
      if (adm_ev_valid) begin
        drop_ttl_seen.push_back(adm_ev_drop_ttl);
        drop_non_ip_seen.push_back(adm_ev_drop_non_ip);
      end
      if (cls_rsp_valid) responses.push_back(cls_rsp);
    end
    k_valid_last = classify.k_valid;
  end

  function automatic rule_t rule_at(int index, int unsigned read_cycle);
    rule_t value = rule_base[index];
    foreach (rule_log[k])
      if (rule_log[k].index == index && rule_log[k].cycle < read_cycle) value = rule_log[k].value;
    return value;
  endfunction

  // a read of the word written in the same cycle returns the new entry
  function automatic flow_entry_t flow_at(int index, int unsigned read_cycle);
    flow_entry_t value = flow_base[index];
    foreach (flow_log[k])
      if (flow_log[k].index == index && flow_log[k].cycle <= read_cycle) value = flow_log[k].value;
    return value;
  endfunction

  function automatic bit in_list(int unsigned value, int unsigned list[$]);
    foreach (list[k])
      if (list[k] == value) return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Register bus, one access at a time as the bridge gives them
  // ---------------------------------------------------------------------------
  localparam logic [15:0] A_TBL_ADDR = 16'h0300;
  localparam logic [15:0] A_TBL_CMD  = 16'h0304;
  localparam logic [15:0] A_TBL_DATA = 16'h0310;

  task automatic bus_access(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata);
    int waited = 0;
    bus_valid = 1'b1;
    bus_write = write;
    bus_addr  = addr;
    bus_wdata = data;
    @(negedge clk);
    bus_valid = 1'b0;
    while (!bus_done && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (!bus_done) fail($sformatf("no answer from register %h", addr));
    rdata = bus_rdata;
    @(negedge clk);
  endtask

  task automatic bus_write_reg(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bus_access(1'b1, addr, data, unused);
  endtask

  task automatic bus_read_reg(logic [15:0] addr, output logic [31:0] data);
    bus_access(1'b0, addr, data, data);
  endtask

  task automatic wait_cycle(int unsigned at, string what);
    if (cycle > at) fail($sformatf("%s scheduled for cycle %0d, bus busy until %0d", what, at, cycle));
    while (cycle < at) @(negedge clk);
  endtask

  // The entry is written in the second cycle after the TBL_CMD access.
  localparam int CMD_TO_TABLE = 2;

  function automatic logic [7:0][31:0] flow_words(int group, int mask, int stack, bit valid);
    logic [7:0][31:0] words = '0;
    words[0] = key_dmac[31:0];
    words[1] = {valid, 3'd0, 12'(key_vid), key_dmac[47:32]};
    words[2] = {17'd0, 7'(group), 8'(mask)};
    if (stack >= 0) {words[7], words[6], words[5]} = stack_words[stack];
    return words;
  endfunction

  function automatic flow_entry_t flow_entry(int group, int mask, int stack);
    flow_entry_t entry = '0;
    entry.valid = 1'b1;
    entry.vid   = 12'(key_vid);
    entry.dmac  = key_dmac;
    entry.mask  = 8'(mask);
    entry.group = 7'(group);
    entry.stack = stack_value[stack];
    return entry;
  endfunction

  task automatic stage_flow(int index, logic [7:0][31:0] words);
    foreach (words[w])
      if (w != 3 && w != 4) bus_write_reg(A_TBL_DATA + 16'(4 * w), words[w]);
    bus_write_reg(A_TBL_ADDR, {4'd0, 18'd0, 10'(index)});
  endtask

  task automatic stage_rule(int index, rule_t value);
    logic [4:0][31:0] words = 160'(value);
    for (int w = 0; w < 5; w++) bus_write_reg(A_TBL_DATA + 16'(4 * w), words[w]);
    bus_write_reg(A_TBL_ADDR, {4'd1, 18'd0, 10'(index)});
  endtask

  task automatic write_rule(int index, rule_t value);
    stage_rule(index, value);
    bus_write_reg(A_TBL_CMD, 32'd2);
  endtask

  task automatic write_flow(int index, logic [7:0][31:0] words);
    stage_flow(index, words);
    bus_write_reg(A_TBL_CMD, 32'd2);
  endtask

  // ---------------------------------------------------------------------------
  // Frame source: classifier request, then the commit at a set cycle
  // ---------------------------------------------------------------------------
  int head_next = 16;

  task automatic offer_frame(scenario_c sc, int f, int head, int unsigned lookup_at, int unsigned commit_at);
    logic [FRAME_BYTES*8-1:0] data = frame_data[f];
    commit_t c = '0;
    wait_cycle(lookup_at, "lookup");
    cls_req_valid = 1'b1;
    cls_req_hdr   = data[HDR_BYTES*8-1:0];
    #1;
    if (!cls_req_ready) fail("classifier not ready for the request");
    @(negedge clk);
    cls_req_valid = 1'b0;

    wait_cycle(commit_at, "commit");
    if (responses.size() != 1) fail($sformatf("%0d classifier responses", responses.size()));
    c.reason = END_GOOD;
    c.port   = PORT_W'(sc.ingress);
    c.head   = CELL_W'(head);
    c.ncells = NCELLS_W'((frame_len[f] + 63) / 64);
    c.tail   = CELL_W'(head + int'(c.ncells) - 1);
    c.length = LEN_W'(frame_len[f]);
    c.cls    = responses.size() != 0 ? responses[0] : '0;
    c.hdr    = data[HDR_BYTES*8-1:0];
    commit_valid = 1'b1;
    commit       = c;
    forever begin
      #1;
      if (commit_ready) break;
      @(negedge clk);
    end
    @(negedge clk);
    commit_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Walker model: pop, header beats, payload from the frame, release
  // ---------------------------------------------------------------------------
  task automatic take_copy(enq_t e, int f, output logic [EGRESS_BYTES*8-1:0] data, output int length);
    copy_desc_t d;
    int s = e.side;
    int waited = 0;
    int first_beat;
    q_pop[s][e.port] = 1'b1;
    @(negedge clk);
    q_pop[s] = '0;
    while (!q_desc_valid[s][e.port] && waited < 10) begin
      @(negedge clk);
      waited++;
    end
    if (!q_desc_valid[s][e.port]) fail($sformatf("no answer to the pop of side %0d port %0d", s, e.port));
    d = q_desc[s];
    if (d != e.desc) fail($sformatf("popped descriptor %h, enqueued %h", d, e.desc));

    first_beat = (64 - int'(d.hlen_new)) / 16;
    for (int b = 0; b < 4; b++) hr_beat[s][b] = 'x;
    for (int b = first_beat; b < 4; b++) begin
      hr_rd_valid[s] = 1'b1;
      hr_rd_addr[s]  = {d.hcell, 2'(b)};
      hr_rd_tag[s]   = RD_TAG_W'(b);
      @(negedge clk);
    end
    hr_rd_valid[s] = 1'b0;
    repeat (HEADROOM_LATENCY + 2) @(negedge clk);

    data   = '0;
    length = 0;
    for (int i = 64 - int'(d.hlen_new); i < 64; i++) begin
      if (hr_beat_err[s][i / 16]) fail("uncorrectable headroom beat");
      data[8 * length +: 8] = hr_beat[s][i / 16][8 * (i % 16) +: 8];
      length++;
    end
    for (int i = int'(d.hlen_old); i < int'(d.length) && length < EGRESS_BYTES; i++) begin
      data[8 * length +: 8] = frame_data[f][8 * i +: 8];
      length++;
    end

    hfree_valid[s]  = 1'b1;
    hfree_cell[s]   = d.hcell;
    retire_valid    = 1'b1;
    retire          = '0;
    retire.port     = PORT_W'(s * 4 + e.port);
    retire.head     = d.head;
    retire.ncells   = d.ncells;
    retire.hcell    = d.hcell;
    @(negedge clk);
    hfree_valid[s]  = 1'b0;
    retire_valid    = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // One trial: table state, a frame and host accesses at set cycles
  // ---------------------------------------------------------------------------
  int  wrong_expectation = 0;
  bit  trace = 1'b0;
  int  drop_ttl_count [8];
  int  drop_non_ip_count [8];
  int  class_count [6];
  int  impossible_count = 0;
  int  trials_run = 0;

  task automatic run_trial(scenario_c sc, int frame_slot, int flow_offset, int rule_offset);
    int          f = sc.frames[frame_slot];
    int          head;
    int unsigned lookup_at, commit_at, flow_at_cycle, rule_at_cycle;
    int          flow_index = sc.flow_set * 4 + sc.way;
    int          observed = 0;
    logic [7:0][31:0] old_words = flow_words(sc.old_group, sc.old_mask, sc.old_stack, 1'b1);
    logic [7:0][31:0] new_words = flow_words(sc.new_group, sc.new_mask, sc.new_stack, 1'b1);
    rule_t       timed_old;

    // restore the old tables
    for (int k = 0; k < sc.setup_index.size(); k++)
      if (rule_shadow[sc.setup_index[k]] != rule_value[sc.setup_rule[k]])
        write_rule(sc.setup_index[k], rule_value[sc.setup_rule[k]]);
    if (flow_shadow[flow_index] != flow_entry(sc.old_group, sc.old_mask, sc.old_stack))
      write_flow(flow_index, old_words);
    timed_old = rule_shadow[sc.rule_index];

    // the record of this trial starts here
    repeat (4) @(negedge clk);
    rule_base = rule_shadow;
    flow_base = flow_shadow;
    rule_log.delete();
    flow_log.delete();
    rule_access[0].delete();
    rule_access[1].delete();
    rule_reads.delete();
    adm_writes.delete();
    flow_reads.delete();
    lookup_first.delete();
    lookup_second.delete();
    lookup_start.delete();
    accepts.delete();
    drop_ttl_seen.delete();
    drop_non_ip_seen.delete();
    responses.delete();
    issues.delete();
    requests.delete();
    enqueued.delete();

    // stage the first timed access
    if (sc.flow_kind == 1)      stage_flow(flow_index, new_words);
    else if (sc.flow_kind == 2) bus_write_reg(A_TBL_ADDR, {4'd0, 18'd0, 10'(flow_index)});
    else if (sc.rule_kind == 1) stage_rule(sc.rule_index, rule_value[sc.rule_new]);
    else if (sc.rule_kind == 2) bus_write_reg(A_TBL_ADDR, {4'd1, 18'd0, 10'(sc.rule_index)});

    head       = head_next;
    head_next  = head_next >= 2000 ? 16 : head_next + 4;
    lookup_at  = cycle + 8;
    commit_at  = lookup_at + sc.gap;
    flow_at_cycle = lookup_at + flow_offset;
    rule_at_cycle = commit_at + rule_offset;

    fork
      offer_frame(sc, f, head, lookup_at, commit_at);
      begin
        if (sc.flow_kind != 0) begin
          wait_cycle(flow_at_cycle - CMD_TO_TABLE, "flow table access");
          bus_write_reg(A_TBL_CMD, sc.flow_kind == 1 ? 32'd2 : 32'd1);
          if (sc.rule_kind == 1)      stage_rule(sc.rule_index, rule_value[sc.rule_new]);
          else if (sc.rule_kind == 2) bus_write_reg(A_TBL_ADDR, {4'd1, 18'd0, 10'(sc.rule_index)});
        end
        if (sc.rule_kind != 0) begin
          wait_cycle(rule_at_cycle - CMD_TO_TABLE, "rule access");
          bus_write_reg(A_TBL_CMD, sc.rule_kind == 1 ? 32'd2 : 32'd1);
        end
      end
    join
    while (cycle < commit_at + 40) @(negedge clk);

    check_trial(sc, frame_slot, f, head, commit_at, rule_at_cycle, flow_at_cycle, timed_old, observed);
    sc.observed[frame_slot] |= observed;
    sc.trials++;
    trials_run++;
  endtask

  // ---------------------------------------------------------------------------
  // Checks of one trial
  // ---------------------------------------------------------------------------
  task automatic check_trial(scenario_c sc, int frame_slot, int f, int head, int unsigned commit_at,
                             int unsigned rule_at_cycle, int unsigned flow_at_cycle, rule_t timed_old,
                             inout int observed);
    int unsigned read_cycle [4];
    int unsigned expect_first, expect_second, expect_accept, accept;
    flow_entry_t way_entry [4];
    flow_entry_t entry;
    int          hit_way = -1;
    int          stack, stack_class = SC_NONE;
    logic [7:0]  mask, refused_ttl, refused_non_ip, admitted;
    int          adm_rule_of [8];
    int          reason_of [8];
    string       where;

    where = $sformatf("%s frame %0d flow %0d rule %0d", sc.name, f, int'(flow_at_cycle) - int'(commit_at - sc.gap),
                      int'(rule_at_cycle) - int'(commit_at));

    // host accesses landed where they were put
    if (sc.rule_kind == 1 && !in_list(rule_at_cycle, adm_writes))
      fail($sformatf("%s: rule write not in cycle %0d", where, rule_at_cycle));
    if (sc.rule_kind == 2 && !in_list(rule_at_cycle, rule_reads))
      fail($sformatf("%s: rule read not in cycle %0d", where, rule_at_cycle));
    if (sc.flow_kind == 1 && flow_log.size() != 1)
      fail($sformatf("%s: %0d flow writes", where, flow_log.size()));
    if (sc.flow_kind == 1 && flow_log.size() != 0 && flow_log[0].cycle != flow_at_cycle)
      fail($sformatf("%s: flow write in cycle %0d, not %0d", where, flow_log[0].cycle, flow_at_cycle));
    if (sc.flow_kind == 2 && !in_list(flow_at_cycle, flow_reads))
      fail($sformatf("%s: flow read not in cycle %0d", where, flow_at_cycle));

    // lookup: ways 0 and 1 in one cycle, ways 2 and 3 in the next that the host leaves free
    if (lookup_start.size() != 1 || lookup_first.size() != 1 || lookup_second.size() != 1) begin
      fail($sformatf("%s: lookup reads %0d %0d %0d", where, lookup_start.size(), lookup_first.size(),
                     lookup_second.size()));
      return;
    end
    expect_first = lookup_start[0];
    while (in_list(expect_first, flow_reads)) expect_first++;
    expect_second = expect_first + 1;
    while (in_list(expect_second, flow_reads)) expect_second++;
    if (lookup_first[0] != expect_first || lookup_second[0] != expect_second)
      fail($sformatf("%s: lookup reads in cycles %0d and %0d, expected %0d and %0d", where,
                     lookup_first[0], lookup_second[0], expect_first, expect_second));
    if (lookup_first[0] != lookup_start[0] || lookup_second[0] != lookup_first[0] + 1)
      observed |= 1 << EV_LOOKUP_WAITED;
    read_cycle = '{lookup_first[0], lookup_first[0], lookup_second[0], lookup_second[0]};

    for (int w = 0; w < 4; w++) begin
      way_entry[w] = flow_at(sc.flow_set * 4 + w, read_cycle[w]);
      if (hit_way < 0 && way_entry[w].valid && way_entry[w].vid == 12'(key_vid) && way_entry[w].dmac == key_dmac)
        hit_way = w;
    end
    if (hit_way < 0) begin
      fail($sformatf("%s: no flow entry in effect at the lookup", where));
      return;
    end
    entry = way_entry[hit_way];
    stack = stack_id(entry.stack);
    if (stack < 0) fail($sformatf("%s: stack %h not in the vectors", where, entry.stack));
    if (sc.flow_kind == 1)
      stack_class = flow_log.size() != 0 && flow_log[0].cycle <= read_cycle[sc.way] ? SC_NEW : SC_OLD;
    if (responses.size() == 1 &&
        (responses[0].flood || responses[0].group != entry.group || responses[0].stack != entry.stack ||
         responses[0].mask != (entry.mask & ~(8'd1 << sc.ingress))))
      fail($sformatf("%s: lookup gave group %0d stack %h flood %0d, entry in effect has group %0d stack %h",
                     where, responses[0].group, responses[0].stack, responses[0].flood, entry.group, entry.stack));
    mask = entry.mask & ~(8'd1 << sc.ingress);

    // admission: the commit waits out a rule write, and takes the rule bits then
    expect_accept = commit_at;
    while (in_list(expect_accept, adm_writes)) expect_accept++;
    if (accepts.size() != 1) begin
      fail($sformatf("%s: %0d commits accepted", where, accepts.size()));
      return;
    end
    accept = accepts[0];
    if (accept != expect_accept)
      fail($sformatf("%s: commit accepted in cycle %0d, expected %0d", where, accept, expect_accept));
    if (accept != commit_at) observed |= 1 << EV_COMMIT_HELD;

    refused_ttl    = '0;
    refused_non_ip = '0;
    for (int e = 0; e < 8; e++) begin
      rule_t adm_rule;
      reason_of[e] = 0;
      if (!mask[e]) continue;
      adm_rule       = rule_at(int'(entry.group) * 8 + e, accept);
      adm_rule_of[e] = rule_id(adm_rule);
      if (adm_rule_of[e] < 0) begin
        fail($sformatf("%s: rule of port %0d not in the vectors", where, e));
        continue;
      end
      reason_of[e] = refusal[golden_key(f, adm_rule_of[e], stack)];
      refused_ttl[e]    = reason_of[e] == 1;
      refused_non_ip[e] = reason_of[e] == 2;
    end
    admitted = mask & ~refused_ttl & ~refused_non_ip;
    if (drop_ttl_seen.size() != 1 || drop_ttl_seen[0] != refused_ttl || drop_non_ip_seen[0] != refused_non_ip)
      fail($sformatf("%s: refusals TTL %b non-IP %b, expected %b %b", where,
                     drop_ttl_seen.size() ? drop_ttl_seen[0] : 8'hxx,
                     drop_non_ip_seen.size() ? drop_non_ip_seen[0] : 8'hxx, refused_ttl, refused_non_ip));
    for (int e = 0; e < 8; e++) begin
      drop_ttl_count[e]    += int'(refused_ttl[e]);
      drop_non_ip_count[e] += int'(refused_non_ip[e]);
    end

    // engines: one copy a cycle from the cycle after the request, skipping host accesses
    for (int s = 0; s < 2; s++) begin
      logic [3:0]  side_mask = admitted[4*s +: 4];
      int          found = -1;
      int unsigned slot;
      foreach (requests[k])
        if (requests[k].side == s) found = k;
      if (side_mask == '0) begin
        if (found >= 0 && requests[found].mask != '0) fail($sformatf("%s: side %0d got a request", where, s));
        continue;
      end
      if (found < 0 || requests[found].mask != side_mask || requests[found].head != head) begin
        fail($sformatf("%s: side %0d request missing or with mask %b", where, s,
                       found >= 0 ? requests[found].mask : 4'bxxxx));
        continue;
      end
      slot = requests[found].cycle + 1;
      for (int p = 0; p < 4; p++) begin
        int got = -1;
        if (!side_mask[p]) continue;
        while (in_list(slot, rule_access[s])) begin
          observed |= 1 << EV_ISSUE_WAITED;
          slot++;
        end
        foreach (issues[k])
          if (issues[k].side == s && issues[k].port == p && issues[k].head == head) got = k;
        if (got < 0) fail($sformatf("%s: copy to port %0d not issued", where, 4 * s + p));
        else if (issues[got].cycle != slot)
          fail($sformatf("%s: copy to port %0d issued in cycle %0d, expected %0d", where, 4 * s + p,
                         issues[got].cycle, slot));
        else if (issues[got].cycle <= accept)
          fail($sformatf("%s: copy to port %0d issued before its admission", where, 4 * s + p));
        slot++;
      end
    end
    if (issues.size() != $countones(admitted))
      fail($sformatf("%s: %0d copies issued, %0d admitted", where, issues.size(), $countones(admitted)));

    // a rule write between two copies of the side it writes
    if (sc.rule_kind == 1) begin
      bit ahead = 1'b0, behind = 1'b0;
      foreach (issues[k])
        if (issues[k].side == (sc.rule_index % 8) / 4) begin
          if (issues[k].cycle < rule_at_cycle) ahead = 1'b1;
          else                                 behind = 1'b1;
        end
      if (ahead && behind) observed |= 1 << EV_WRITE_BETWEEN;
    end

    if (trace) begin
      string text = "";
      foreach (issues[k]) text = {text, $sformatf(" p%0d@%0d", 4 * issues[k].side + issues[k].port,
                                                   int'(issues[k].cycle) - int'(commit_at))};
      $display("  trace %s: lookup %0d/%0d, accept %0d, refused %b, issues%s", where,
               int'(lookup_first[0]) - int'(commit_at), int'(lookup_second[0]) - int'(commit_at),
               int'(accept) - int'(commit_at), refused_ttl | refused_non_ip, text);
    end

    // each copy against the document's outcome for the rules it met
    for (int e = 0; e < 8; e++) begin
      int  rule_class = RC_NONE;
      bit  target = sc.rule_kind == 1 && int'(entry.group) * 8 + e == sc.rule_index;
      bit  adm_new, eng_new;
      int  got = -1, want_rule, length;
      int unsigned issue_cycle;
      logic [EGRESS_BYTES*8-1:0] data;
      if (!mask[e]) continue;
      adm_new = target && rule_at(sc.rule_index, accept) != timed_old;
      if (!admitted[e]) begin
        foreach (enqueued[k])
          if (enqueued[k].side * 4 + enqueued[k].port == e) fail($sformatf("%s: refused copy to port %0d enqueued", where, e));
        if (target) rule_class = adm_new ? RC_RN : RC_RO;
        observed |= 1 << (rule_class + 6 * stack_class);
        continue;
      end
      foreach (issues[k])
        if (issues[k].side * 4 + issues[k].port == e) got = k;
      if (got < 0) continue;
      issue_cycle = issues[got].cycle - wrong_expectation;
      want_rule = rule_id(rule_at(int'(entry.group) * 8 + e, issue_cycle));
      eng_new   = target && rule_at(sc.rule_index, issue_cycle) != timed_old;
      if (target) begin
        if (adm_new && !eng_new) begin
          fail($sformatf("%s: port %0d admitted under the new rule and edited under the old", where, e));
          impossible_count++;
        end
        rule_class = !adm_new && !eng_new ? RC_OO : !adm_new ? RC_ON : RC_NN;
        class_count[rule_class]++;
      end
      observed |= 1 << (rule_class + 6 * stack_class);

      got = -1;
      foreach (enqueued[k])
        if (enqueued[k].side * 4 + enqueued[k].port == e) got = k;
      if (got < 0) begin
        fail($sformatf("%s: copy to port %0d not enqueued", where, e));
        continue;
      end
      if (int'(enqueued[got].desc.head) != head || int'(enqueued[got].desc.length) != frame_len[f] ||
          int'(enqueued[got].desc.ncells) != (frame_len[f] + 63) / 64 ||
          enqueued[got].desc.tclass != responses[0].tclass)
        fail($sformatf("%s: descriptor of port %0d: head %0d length %0d", where, e,
                       enqueued[got].desc.head, enqueued[got].desc.length));
      take_copy(enqueued[got], f, data, length);
      if (want_rule < 0) fail($sformatf("%s: rule of port %0d at its edit not in the vectors", where, e));
      else begin
        int key = golden_key(f, want_rule, stack);
        if (length != egress_len[key] || data !== egress_data[key]) begin
          fail($sformatf("%s: port %0d %s, rule %0d stack %0d: %0d bytes, expected %0d", where, e,
                         rule_class == RC_OO ? "old/old" : rule_class == RC_ON ? "old/new" :
                         rule_class == RC_NN ? "new/new" : "untimed", want_rule, stack, length, egress_len[key]));
          for (int i = 0; i < length && i < egress_len[key]; i++)
            if (data[8 * i +: 8] != egress_data[key][8 * i +: 8]) begin
              $display("    first difference at byte %0d: %h, expected %h", i, data[8 * i +: 8],
                       egress_data[key][8 * i +: 8]);
              break;
            end
        end
      end
    end

    // a host read returns the entry in effect at its read
    if (sc.rule_kind == 2) begin
      logic [4:0][31:0] words;
      rule_t want = rule_at(sc.rule_index, rule_at_cycle);
      for (int w = 0; w < 5; w++) bus_read_reg(A_TBL_DATA + 16'(4 * w), words[w]);
      if (rule_t'(words) != want) fail($sformatf("%s: rule read %h, expected %h", where, words, want));
    end
    if (sc.flow_kind == 2) begin
      logic [7:0][31:0] words, want;
      flow_entry_t e = flow_at(sc.flow_set * 4 + sc.way, flow_at_cycle);
      want = flow_words(int'(e.group), int'(e.mask), stack_id(e.stack), e.valid);
      for (int w = 0; w < 8; w++) bus_read_reg(A_TBL_DATA + 16'(4 * w), words[w]);
      if (words != want) fail($sformatf("%s: flow read %h, expected %h", where, words, want));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------
  initial begin
    string path;
    int    mark;

    if (!$value$plusargs("vectors=%s", path)) path = "vectors.txt";
    void'($value$plusargs("wrong_expectation=%d", wrong_expectation));
    trace = $test$plusargs("trace");
    load(path);
    if (scenarios.size() == 0) fail("no scenarios");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (!regs_ready) @(negedge clk);
    repeat (4) @(negedge clk);

    foreach (scenarios[i]) begin
      scenario_c sc;
      sc   = scenarios[i];
      mark = errors;

      // only the scenario's way of the set holds an entry
      for (int w = 0; w < 4; w++)
        write_flow(sc.flow_set * 4 + w, flow_words(0, 0, -1, 1'b0));

      foreach (sc.frames[slot])
        for (int flow_offset = sc.flow_kind ? sc.flow_lo : 0; flow_offset <= (sc.flow_kind ? sc.flow_hi : 0);
             flow_offset++)
          for (int rule_offset = sc.rule_kind ? sc.rule_lo : 0; rule_offset <= (sc.rule_kind ? sc.rule_hi : 0);
               rule_offset++)
            run_trial(sc, slot, flow_offset, rule_offset);

      foreach (sc.frames[slot]) begin
        if ((sc.required[slot] & ~sc.observed[slot]) != 0)
          fail($sformatf("%s frame %0d: classes %h required, %h reached", sc.name, sc.frames[slot],
                         sc.required[slot], sc.observed[slot]));
      end
      $display("  %-26s %4d trials, classes reached %s", sc.name, sc.trials, class_names(sc));
      report(sc.name, mark);
    end

    // A table command during a read in flight is refused and sets ERROR. The
    // bridge never gives one, so the commands are put on the bus directly.
    mark = errors;
    for (int spacing = 1; spacing <= 6; spacing++) begin
      int          index;
      int unsigned read_at;
      logic [31:0] status;
      bit          refused;
      index   = 1000;
      refused = spacing <= 3;
      write_rule(index, rule_value[1]);
      stage_rule(index, rule_value[2]);
      rule_base = rule_shadow;
      rule_log.delete();
      rule_reads.delete();
      read_at = cycle;
      for (int t = 0; t <= spacing; t++) begin
        bus_valid = t == 0 || t == spacing;
        bus_write = 1'b1;
        bus_addr  = A_TBL_CMD;
        bus_wdata = t == 0 ? 32'd1 : 32'd2;
        @(negedge clk);
      end
      bus_valid = 1'b0;
      repeat (10) @(negedge clk);
      bus_read_reg(A_TBL_CMD, status);
      if (rule_reads.size() != 1 || rule_reads[0] != read_at + CMD_TO_TABLE)
        fail($sformatf("command %0d cycles after a read: read strobes %0d", spacing, rule_reads.size()));
      if (refused && (rule_log.size() != 0 || !status[30]))
        fail($sformatf("command %0d cycles after a read: %0d writes, ERROR %0d", spacing, rule_log.size(),
                       status[30]));
      if (!refused && (rule_log.size() != 1 || status[30] ||
                       (rule_log.size() == 1 && rule_log[0].value != rule_value[1])))
        fail($sformatf("command %0d cycles after a read: %0d writes, ERROR %0d, written %h, read %h", spacing,
                       rule_log.size(), status[30], rule_log.size() ? rule_log[0].value : 'x, rule_value[1]));
      if (rule_shadow[index] != rule_value[1])
        fail($sformatf("command %0d cycles after a read changed the rule", spacing));
    end
    report("table_command_during_read", mark);

    // counters against the refusals seen
    mark = errors;
    repeat (400) @(negedge clk);
    for (int p = 0; p < 8; p++) begin
      logic [31:0] ttl_count, non_ip_count;
      bus_read_reg(16'h1000 + 16'(p * 'h80) + 16'(4 * 14), ttl_count);
      bus_read_reg(16'h1000 + 16'(p * 'h80) + 16'(4 * 20), non_ip_count);
      if (int'(ttl_count) != drop_ttl_count[p] || int'(non_ip_count) != drop_non_ip_count[p])
        fail($sformatf("port %0d: DROP_TTL %0d DROP_NON_IP %0d, expected %0d %0d", p, ttl_count, non_ip_count,
                       drop_ttl_count[p], drop_non_ip_count[p]));
    end
    report("refusal_counters", mark);

    mark = errors;
    if (coupling_errors != 0) fail($sformatf("%0d cycles with unmatched rule writes", coupling_errors));
    if (impossible_count != 0) fail($sformatf("%0d copies admitted new and edited old", impossible_count));
    $display("  %0d trials, timed copies old/old %0d, old/new %0d, new/new %0d, new/old %0d", trials_run,
             class_count[RC_OO], class_count[RC_ON], class_count[RC_NN], impossible_count);
    report("rule_write_coupling", mark);
    $finish;
  end

  function automatic string class_names(scenario_c sc);
    string names[22] = '{"OO", "ON", "NN", "RO", "RN", "-", "so.OO", "so.ON", "so.NN", "so.RO", "so.RN", "so",
                         "sn.OO", "sn.ON", "sn.NN", "sn.RO", "sn.RN", "sn",
                         "issue_waited", "lookup_waited", "commit_held", "write_between"};
    string text = "";
    int    all = 0;
    foreach (sc.observed[k]) all |= sc.observed[k];
    for (int b = 0; b < 22; b++)
      if (all[b] && names[b] != "-") text = {text, text == "" ? "" : " ", names[b]};
    return text;
  endfunction

  initial begin
    #200ms;
    $display("FAIL tb_rule_race timeout");
    $finish;
  end

endmodule
