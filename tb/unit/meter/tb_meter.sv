// =============================================================================
// tb_meter.sv : meter unit against a cycle-exact model
// =============================================================================

`timescale 1ns/1ps

module tb_meter;
  import switch_pkg::*;

  // Rule figures are typed in here rather than taken from the package, so
  // that a changed package constant shows as a mismatch.
  localparam int          LATENCY   = 5;
  localparam int          QUEUE     = 2;
  localparam int          PERIOD    = 512;
  localparam int          QUIET     = 12;        // cycles with no operation on a meter before its memories are touched
  localparam int          GIGABIT   = 2796203;   // 1 Gb/s in tokens a period
  localparam int          RATE_TOP  = 4194303;
  localparam int          BURST_TOP = 1048575;
  localparam logic [39:0] COUNT_TOP = 40'hFF_FFFF_FFFF;
  localparam int          PRINT_MAX = 25;

  // ---------------------------------------------------------------------------
  // Clock, run options
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  always #5 clk = ~clk;

  longint unsigned seed = 1;
  bit              quick = 1'b0;
  int              dut_select = 0;
  string           dut_name = "meter";

  // ---------------------------------------------------------------------------
  // Unit inputs, driven at the falling edge
  // ---------------------------------------------------------------------------
  logic       rst = 1'b1;
  logic       in_valid = 1'b0;
  commit_t    in_commit = '0;
  logic       out_ready = 1'b0;
  logic       host_valid = 1'b0;
  meter_op_t  host_op = MOP_CFG_READ;
  logic [7:0] host_index = '0;
  meter_cfg_t host_cfg = '0;

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------
  // The plain build holds the meter alone. The mutant build holds one changed
  // copy per planted fault, and only the selected one gets a clock.
  localparam int UNITS = 5;

  logic          unit_clk         [UNITS];
  logic          unit_rst         [UNITS];
  logic          o_init_done      [UNITS];
  logic          o_in_ready       [UNITS];
  logic          o_out_valid      [UNITS];
  commit_t       o_out_commit     [UNITS];
  color_t        o_out_color      [UNITS];
  logic          o_host_ready     [UNITS];
  logic          o_host_rsp_valid [UNITS];
  meter_cfg_t    o_host_rsp_cfg   [UNITS];
  logic [31:0]   o_host_rsp_c     [UNITS];
  logic [31:0]   o_host_rsp_e     [UNITS];
  meter_counts_t o_host_rsp_counts[UNITS];

  for (genvar k = 0; k < UNITS; k++) begin : gate
    assign unit_clk[k] = clk & (dut_select == k);
    assign unit_rst[k] = rst | (dut_select != k);
  end

`define METER_UNIT(MODULE, NAME, K) \
  MODULE NAME ( \
    .clk             (unit_clk[K]), \
    .rst             (unit_rst[K]), \
    .init_done       (o_init_done[K]), \
    .in_valid        (in_valid), \
    .in_commit       (in_commit), \
    .in_ready        (o_in_ready[K]), \
    .out_valid       (o_out_valid[K]), \
    .out_commit      (o_out_commit[K]), \
    .out_color       (o_out_color[K]), \
    .out_ready       (out_ready), \
    .host_valid      (host_valid), \
    .host_op         (host_op), \
    .host_index      (host_index), \
    .host_cfg        (host_cfg), \
    .host_ready      (o_host_ready[K]), \
    .host_rsp_valid  (o_host_rsp_valid[K]), \
    .host_rsp_cfg    (o_host_rsp_cfg[K]), \
    .host_rsp_c      (o_host_rsp_c[K]), \
    .host_rsp_e      (o_host_rsp_e[K]), \
    .host_rsp_counts (o_host_rsp_counts[K]) \
  );

`ifdef MUTANTS
  `METER_UNIT(meter_end_reason,  mutant_end_reason,  1)
  `METER_UNIT(meter_colour_mode, mutant_colour_mode, 2)
  `METER_UNIT(meter_short_frame, mutant_short_frame, 3)
  `METER_UNIT(meter_coupling,    mutant_coupling,    4)
  localparam string UNIT_NAMES [UNITS] = '{"", "end_reason", "colour_mode", "short_frame", "coupling"};
`else
  `METER_UNIT(meter, dut, 0)
  localparam string UNIT_NAMES [UNITS] = '{"meter", "", "", "", ""};
`endif

  // ---------------------------------------------------------------------------
  // Probes of the named registers and memories
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [8:0]  sweep;
    logic        op_valid;
    meter_op_t   op_kind;
    logic [7:0]  op_index;
    logic [10:0] op_bytes;
    logic        op_dei;
    logic [2:0]  op_port;
  } stage_t;

`define STAGE_OF(P) '{9'(P.sweep), 1'(P.op_valid), meter_op_t'(P.op_kind), 8'(P.op_index), \
                      11'(P.op_bytes), 1'(P.op_dei), 3'(P.op_port)}
`define MEMORY_OF(P, M) begin \
    memory_cfg    = P.cfg_mem[M]; \
    memory_bucket = P.bucket_mem[M]; \
    memory_counts = P.count_mem[M]; \
  end

  stage_t        probe;
  meter_cfg_t    memory_cfg;
  logic [63:0]   memory_bucket;
  meter_counts_t memory_counts;

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  typedef struct {
    commit_t commit;
    bit      metered;
    int      issue;
    int      known;
    color_t  color;
    int      expect_color;
    int      seq;
  } held_t;

  typedef struct {
    commit_t commit;
    int      not_before;
    int      accept_at;
    int      expect_color;
    int      seq;
  } frame_item_t;

  typedef struct {
    meter_op_t     op;
    int            index;
    meter_cfg_t    cfg;
    int            not_before;
    int            accept_at;
    bit            check_buckets;
    logic [31:0]   expect_c;
    logic [31:0]   expect_e;
    bit            check_cfg;
    meter_cfg_t    expect_cfg;
    bit            check_counts;
    meter_counts_t expect_counts;
    int            seq;
  } host_item_t;

  // Kept in a class so that Verilator calls these rather than copying them
  // into every call site.
  class Stimulus;
    longint unsigned rng = 64'h9E37_79B9_7F4A_7C15;

    frame_item_t frame_queue [$];
    host_item_t  host_queue [$];
    int          port_turn = 0;

    // In ordered mode an item waits until every item pushed before it to the
    // other source has issued, so that hand-worked sequences keep their order.
    bit          ordered = 1'b0;
    int          next_seq = 0;
    int          frame_seqs [$];
    int          host_seqs [$];

    function longint unsigned rand64();
      rng ^= rng << 13;
      rng ^= rng >> 7;
      rng ^= rng << 17;
      return rng;
    endfunction

    function int below(int limit);
      return limit <= 0 ? 0 : int'(rand64() % longint'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function commit_t random_commit();
      logic [639:0] bits;
      for (int k = 0; k < 10; k++) bits[k*64 +: 64] = rand64();
      random_commit = commit_t'(bits[$bits(commit_t)-1:0]);
      random_commit.reason = frame_end_t'(below(3));
      random_commit.length = 11'(between(MIN_FRAME, MAX_FRAME));
    endfunction

    function commit_t make_frame(int index, int length, bit dei, int port,
                                 bit enable = 1'b1, frame_end_t reason = END_GOOD);
      commit_t c;
      c = random_commit();
      c.reason           = reason;
      c.port             = 3'(port);
      c.length           = 11'(length);
      c.cls.meter.enable = enable;
      c.cls.meter.index  = 8'(index);
      c.cls.meter.dei    = dei;
      return c;
    endfunction

    function meter_cfg_t make_cfg(int cir, int eir, int cbs, int ebs, bit cf, bit cm);
      meter_cfg_t c;
      c.cir_inc = 22'(cir);
      c.eir_inc = 22'(eir);
      c.cbs     = 20'(cbs);
      c.ebs     = 20'(ebs);
      c.cf      = cf;
      c.cm      = cm;
      return c;
    endfunction

    function meter_counts_t counts(longint gf, longint gb, longint yf, longint yb, longint rf, longint rb);
      meter_counts_t c;
      c.green_frames  = 40'(gf);
      c.green_bytes   = 40'(gb);
      c.yellow_frames = 40'(yf);
      c.yellow_bytes  = 40'(yb);
      c.red_frames    = 40'(rf);
      c.red_bytes     = 40'(rb);
      return c;
    endfunction

    function int pick_rate();
      case (below(6))
        0:       return 0;
        1:       return 1;
        2:       return GIGABIT;
        3:       return RATE_TOP;
        4:       return below(GIGABIT + 1);
        default: return below(RATE_TOP + 1);
      endcase
    endfunction

    function int pick_burst();
      case (below(9))
        0:       return 0;
        1:       return 64;
        2:       return 1525;
        3:       return 1526;
        4:       return 2209;
        5:       return BURST_TOP;
        6:       return between(64, 4000);
        7:       return between(64, 20000);
        default: return below(BURST_TOP + 1);
      endcase
    endfunction

    function meter_cfg_t random_cfg();
      meter_cfg_t c;
      int         cir, eir;
      bit         cf;
      cir = pick_rate();
      eir = pick_rate();
      cf  = chance(50);
      case (below(4))
        0: c = make_cfg(cir, eir, pick_burst(), pick_burst(), cf, chance(50));
        1: c = make_cfg(below(GIGABIT + 1), below(GIGABIT + 1), between(64, 4000), between(64, 4000), cf, chance(50));
        2: c = make_cfg(cir, eir, min_burst(cir) - below(2), min_burst(eir + (cf ? cir : 0)) - below(2), cf, chance(50));
        default: c = meter_cfg_t'({rand64(), rand64()});
      endcase
      return c;
    endfunction

    // smallest CBS and EBS in bytes that meet the minimum burst sizes
    function int min_burst(longint increment);
      return int'((longint'(1526) * 4096 + increment + 4095) / 4096);
    endfunction

    function meter_counts_t near_top();
      meter_counts_t c;
      c.green_frames  = COUNT_TOP - 40'(below(3));
      c.green_bytes   = COUNT_TOP - 40'(below(3000));
      c.yellow_frames = COUNT_TOP - 40'(below(3));
      c.yellow_bytes  = COUNT_TOP - 40'(below(3000));
      c.red_frames    = COUNT_TOP - 40'(below(3));
      c.red_bytes     = COUNT_TOP - 40'(below(3000));
      return c;
    endfunction

    function int pick_length();
      case (below(5))
        0:       return MIN_FRAME;
        1:       return MAX_FRAME;
        default: return between(MIN_FRAME, MAX_FRAME);
      endcase
    endfunction

    function host_item_t host_item(meter_op_t op, int index, meter_cfg_t cfg = '0);
      host_item_t item;
      item = '{op, index, cfg, -1, -1, 1'b0, '0, '0, 1'b0, '0, 1'b0, '0, -1};
      return item;
    endfunction

    function void drop_seq(ref int seqs [$], input int seq);
      if (seq < 0) return;
      foreach (seqs[k])
        if (seqs[k] == seq) begin
          seqs.delete(k);
          return;
        end
    endfunction

    function void push_frame(commit_t c, int not_before = -1, int accept_at = -1, int expect_color = -1);
      frame_item_t item;
      item.commit       = c;
      item.not_before   = not_before;
      item.accept_at    = accept_at;
      item.expect_color = expect_color;
      item.seq          = -1;
      if (ordered) begin
        item.seq = next_seq;
        next_seq++;
        frame_seqs.push_back(item.seq);
      end
      frame_queue.push_back(item);
    endfunction

    function void push_host(host_item_t item);
      item.seq = -1;
      if (ordered) begin
        item.seq = next_seq;
        next_seq++;
        host_seqs.push_back(item.seq);
      end
      host_queue.push_back(item);
    endfunction

    function void push_cfg_write(int index, meter_cfg_t cfg);
      push_host(host_item(MOP_CFG_WRITE, index, cfg));
    endfunction

    function void push_cfg_read(int index, longint c = -1, longint e = -1);
      host_item_t item;
      item = host_item(MOP_CFG_READ, index);
      if (c >= 0) begin
        item.check_buckets = 1'b1;
        item.expect_c      = 32'(c);
        item.expect_e      = 32'(e);
      end
      push_host(item);
    endfunction

    function void push_cnt_read(int index, bit clear, bit check = 1'b0, meter_counts_t counts = '0);
      host_item_t item;
      item = host_item(clear ? MOP_CNT_CLEAR : MOP_CNT_READ, index);
      item.check_counts  = check;
      item.expect_counts = counts;
      push_host(item);
    endfunction

    function void frame_expect(int m, int bytes, bit dei, color_t color);
      push_frame(make_frame(m, bytes - 4, dei, port_turn), -1, -1, int'(color));
      port_turn = (port_turn + 3) % 8;
    endfunction
  endclass

  Stimulus stim = new;

  // ---------------------------------------------------------------------------
  // Model state
  // ---------------------------------------------------------------------------
  meter_cfg_t    model_cfg   [METERS];
  logic [31:0]   model_c     [METERS];
  logic [31:0]   model_e     [METERS];
  meter_counts_t model_count [METERS];
  int            last_issue  [METERS];
  held_t         held [$];

  bit            in_reset = 1'b1;
  int            n = 0;                  // cycle since the last reset release
  int            last_frame_issue = -100;
  bit            host_busy = 1'b0;
  int            host_issue_cycle, host_rsp_cycle;
  host_item_t    host_current;
  meter_cfg_t    rsp_cfg;
  logic [31:0]   rsp_c, rsp_e;
  meter_counts_t rsp_counts;

  // operation issued in the current cycle, for the stage-0 check
  bit        issued_valid;
  meter_op_t issued_kind;
  int        issued_index, issued_bytes, issued_port;
  bit        issued_dei;

  // ---------------------------------------------------------------------------
  // Results and coverage
  // ---------------------------------------------------------------------------
  int          passed = 0, failed = 0;
  string       group_name = "setup";
  int          group_errors = 0;
  int          group_start_cycle = 0;
  int          printed = 0;
  int          stage_errors = 0, memory_errors = 0, memory_checks = 0;
  longint      total_cycles = 0;
  int          stat_frames_metered = 0, stat_frames_plain = 0, stat_resets = 0;
  int          stat_host [8];
  int          stat_color [3];

  // same-meter operations less than LATENCY cycles apart: earlier kind,
  // later kind, distance (0 sweep, 1 frame, 2..5 host operations)
  int          race [6][6][LATENCY];
  int          recent_meter [LATENCY];
  int          recent_kind  [LATENCY];
  int          cov_mode [2][2][2][3];   // cf, cm, dei, colour
  int          cov_b64 = 0, cov_b1526 = 0, cov_exact_green = 0, cov_full_frame = 0;
  int          cov_both_short = 0, cov_overflow = 0, cov_e_capped = 0, cov_c_capped = 0;
  int          cov_cir_zero = 0, cov_cir_gigabit = 0, cov_eir_zero = 0, cov_eir_gigabit = 0;
  int          cov_wrap = 0, cov_top = 0, cov_stalled_in = 0, cov_stalled_out = 0;
  int          cov_disabled = 0, cov_no_cell = 0, cov_abort = 0, cov_full_queue = 0;
  int          cov_reset_held = 0, cov_reset_host = 0;

  function automatic void error(string text);
    group_errors++;
    if (printed < PRINT_MAX) begin
      printed++;
      $display("  error [%s] cycle %0d (%0d since reset): %s", group_name, total_cycles, n, text);
    end
  endfunction

  function automatic string color_name(int color);
    case (color)
      0:       return "GREEN";
      1:       return "YELLOW";
      2:       return "RED";
      default: return $sformatf("colour %0d", color);
    endcase
  endfunction

  function automatic void report(string name, int errors, string detail);
    if (errors == 0) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %0d errors, %s", name, errors, detail);
    end
  endfunction

  task automatic begin_group(string name);
    group_name = name;
    group_errors = 0;
    group_start_cycle = int'(total_cycles);
  endtask

  task automatic end_group(string detail = "");
    string text;
    text = $sformatf("%0d cycles", int'(total_cycles) - group_start_cycle);
    if (detail != "") text = {text, ", ", detail};
    report(group_name, group_errors, text);
    group_name = "between groups";
    group_errors = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Model operations, applied one at a time in issue order
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] tokens_of(logic [19:0] bytes);
    return {bytes, 12'd0};
  endfunction

  function automatic void count_add(inout logic [39:0] counter, input int amount);
    logic [39:0] previous;
    previous = counter;
    counter = counter + 40'(amount);
    if (counter < previous) cov_wrap++;
    if (counter == COUNT_TOP) cov_top++;
  endfunction

  function automatic void apply_sweep(int m, bit init);
    meter_cfg_t cfg;
    longint     sum, cap_c, cap_e, overflow, excess;
    cfg = model_cfg[m];
    if (init) begin
      model_c[m]     = tokens_of(cfg.cbs);
      model_e[m]     = tokens_of(cfg.ebs);
      model_count[m] = '0;
      return;
    end
    sum      = longint'(model_c[m]) + longint'(cfg.cir_inc);
    cap_c    = longint'(tokens_of(cfg.cbs));
    cap_e    = longint'(tokens_of(cfg.ebs));
    overflow = (cfg.cf && sum > cap_c) ? sum - cap_c : 0;
    excess   = longint'(model_e[m]) + longint'(cfg.eir_inc) + overflow;
    if (overflow > 0) cov_overflow++;
    if (sum > cap_c) cov_c_capped++;
    if (excess > cap_e) cov_e_capped++;
    if (cfg.cir_inc == 0) cov_cir_zero++;
    if (cfg.cir_inc == GIGABIT) cov_cir_gigabit++;
    if (cfg.eir_inc == 0) cov_eir_zero++;
    if (cfg.eir_inc == GIGABIT) cov_eir_gigabit++;
    model_c[m] = 32'(sum < cap_c ? sum : cap_c);
    model_e[m] = 32'(excess < cap_e ? excess : cap_e);
  endfunction

  function automatic color_t apply_frame(int m, int bytes, bit dei);
    meter_cfg_t cfg;
    longint     tokens;
    color_t     color;
    cfg    = model_cfg[m];
    tokens = longint'(bytes) * 4096;
    if (model_c[m] == tokens_of(cfg.cbs)) cov_full_frame++;
    if (tokens > longint'(model_c[m]) && tokens > longint'(model_e[m])) cov_both_short++;
    if (bytes == 64) cov_b64++;
    if (bytes == 1526) cov_b1526++;
    if (!(cfg.cm && dei) && tokens <= longint'(model_c[m])) begin
      if (tokens == longint'(model_c[m])) cov_exact_green++;
      color = GREEN;
      model_c[m] -= 32'(tokens);
      count_add(model_count[m].green_frames, 1);
      count_add(model_count[m].green_bytes, bytes);
    end else if (tokens <= longint'(model_e[m])) begin
      color = YELLOW;
      model_e[m] -= 32'(tokens);
      count_add(model_count[m].yellow_frames, 1);
      count_add(model_count[m].yellow_bytes, bytes);
    end else begin
      color = RED;
      count_add(model_count[m].red_frames, 1);
      count_add(model_count[m].red_bytes, bytes);
    end
    cov_mode[cfg.cf][cfg.cm][dei][color]++;
    stat_color[color]++;
    return color;
  endfunction

  function automatic void apply_host(host_item_t item);
    int m;
    m = item.index;
    rsp_cfg    = model_cfg[m];
    rsp_c      = model_c[m];
    rsp_e      = model_e[m];
    rsp_counts = model_count[m];
    case (item.op)
      MOP_CFG_WRITE: begin
        model_cfg[m] = item.cfg;
        model_c[m]   = tokens_of(item.cfg.cbs);
        model_e[m]   = tokens_of(item.cfg.ebs);
      end
      MOP_CNT_CLEAR: model_count[m] = '0;
      default: ;
    endcase
    stat_host[item.op]++;

    // hand-worked expectations check the model itself
    if (item.check_buckets && (rsp_c != item.expect_c || rsp_e != item.expect_e))
      error($sformatf("model: meter %0d C %0d E %0d, worked by hand C %0d E %0d",
                      m, rsp_c, rsp_e, item.expect_c, item.expect_e));
    if (item.check_cfg && rsp_cfg != item.expect_cfg)
      error($sformatf("model: meter %0d configuration %h, expected %h", m, rsp_cfg, item.expect_cfg));
    if (item.check_counts && rsp_counts != item.expect_counts)
      error($sformatf("model: meter %0d counters %h, worked by hand %h", m, rsp_counts, item.expect_counts));
  endfunction

  function automatic int kind_class(meter_op_t kind);
    case (kind)
      MOP_REFILL, MOP_INIT: return 0;
      MOP_FRAME:            return 1;
      MOP_CFG_WRITE:        return 2;
      MOP_CFG_READ:         return 3;
      MOP_CNT_READ:         return 4;
      default:              return 5;
    endcase
  endfunction

  function automatic void note_issue(meter_op_t kind, int m);
    int cls;
    cls = kind_class(kind);
    for (int d = 1; d < LATENCY; d++)
      if (recent_meter[d] == m) race[recent_kind[d]][cls][d]++;
    for (int d = LATENCY - 1; d > 1; d--) begin
      recent_meter[d] = recent_meter[d-1];
      recent_kind[d]  = recent_kind[d-1];
    end
    recent_meter[1] = m;
    recent_kind[1]  = cls;
    last_issue[m]   = n;
  endfunction

  function automatic void shift_recent_idle();
    for (int d = LATENCY - 1; d > 1; d--) begin
      recent_meter[d] = recent_meter[d-1];
      recent_kind[d]  = recent_kind[d-1];
    end
    recent_meter[1] = -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Model cycle
  // ---------------------------------------------------------------------------
  typedef struct {
    bit            init_done, in_ready, out_valid, host_ready, host_rsp_valid;
    commit_t       out_commit;
    color_t        out_color;
  } expect_t;

  function automatic bit frame_issues_at(int cycle);
    foreach (held[k])
      if (held[k].metered && held[k].issue == cycle) return 1'b1;
    return 1'b0;
  endfunction

  function automatic expect_t expected();
    expect_t x;
    x = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, commit_t'(0), GREEN};
    if (rst) return x;
    x.init_done      = n >= PERIOD;
    x.in_ready       = x.init_done && held.size() < QUEUE;
    x.out_valid      = held.size() > 0 && held[0].known >= 0 && held[0].known <= n;
    x.host_ready     = n % 2 == 0 && x.init_done && !frame_issues_at(n + 1) && !host_busy;
    x.host_rsp_valid = host_busy && host_rsp_cycle == n;
    if (x.out_valid) begin
      x.out_commit = held[0].commit;
      x.out_color  = held[0].color;
    end
    return x;
  endfunction

  function automatic void model_reset();
    held.delete();
    host_busy        = 1'b0;
    last_frame_issue = -100;
    in_reset         = 1'b1;
    n                = 0;
    foreach (last_issue[m]) last_issue[m] = -1000;
    foreach (recent_meter[d]) recent_meter[d] = -1;
    stim.frame_seqs.delete();
    stim.host_seqs.delete();
    foreach (stim.frame_queue[k]) begin
      stim.frame_queue[k].not_before = -1;
      stim.frame_queue[k].accept_at  = -1;
      stim.frame_queue[k].seq        = -1;
    end
    foreach (stim.host_queue[k]) begin
      stim.host_queue[k].not_before = -1;
      stim.host_queue[k].accept_at  = -1;
      stim.host_queue[k].seq        = -1;
    end
  endfunction

  function automatic void model_step(expect_t x);
    bit      accept_frame, leave, accept_host;
    held_t   entry;
    commit_t c;
    int      m;

    issued_valid = 1'b0;
    if (rst) begin
      if (!in_reset && held.size() > 0) cov_reset_held++;
      if (!in_reset && host_busy) cov_reset_host++;
      model_reset();
      return;
    end
    in_reset = 1'b0;

    accept_frame = in_valid && x.in_ready;
    leave        = x.out_valid && out_ready;
    accept_host  = host_valid && x.host_ready;
    if (in_valid && !x.in_ready && x.init_done) cov_stalled_in++;
    if (x.out_valid && !out_ready) cov_stalled_out++;
    if (held.size() == QUEUE) cov_full_queue++;

    // issue
    if (n % 2 == 0) begin
      m = (n % PERIOD) / 2;
      issued_valid = 1'b1;
      issued_kind  = n < PERIOD ? MOP_INIT : MOP_REFILL;
      issued_index = m;
      apply_sweep(m, n < PERIOD);
      note_issue(issued_kind, m);
    end else begin
      foreach (held[k]) begin
        if (held[k].metered && held[k].issue == n) begin
          c = held[k].commit;
          issued_valid = 1'b1;
          issued_kind  = MOP_FRAME;
          issued_index = c.cls.meter.index;
          issued_bytes = int'(c.length) + 4;
          issued_dei   = c.cls.meter.dei;
          issued_port  = c.port;
          held[k].color = apply_frame(issued_index, issued_bytes, issued_dei);
          held[k].known = n + LATENCY;
          if (held[k].expect_color >= 0 && held[k].expect_color != int'(held[k].color))
            error($sformatf("model: frame on meter %0d of %0d bytes %s, worked by hand %s",
                            issued_index, issued_bytes, color_name(held[k].color),
                            color_name(held[k].expect_color)));
          note_issue(MOP_FRAME, issued_index);
          stim.drop_seq(stim.frame_seqs, held[k].seq);
        end
      end
      if (host_busy && host_issue_cycle == n) begin
        if (issued_valid) error("model: frame and host operation issued in one cycle");
        issued_valid = 1'b1;
        issued_kind  = host_current.op;
        issued_index = host_current.index;
        apply_host(host_current);
        note_issue(host_current.op, host_current.index);
        stim.drop_seq(stim.host_seqs, host_current.seq);
      end
      if (!issued_valid) shift_recent_idle();
    end

    // handshakes
    if (leave) void'(held.pop_front());
    if (accept_frame) begin
      c = in_commit;
      entry.commit       = c;
      entry.metered      = c.reason == END_GOOD && c.cls.meter.enable;
      entry.color        = GREEN;
      entry.expect_color = stim.frame_queue[0].expect_color;
      entry.seq          = stim.frame_queue[0].seq;
      if (stim.frame_queue[0].accept_at >= 0 && stim.frame_queue[0].accept_at != n)
        error($sformatf("frame meant for cycle %0d taken in cycle %0d", stim.frame_queue[0].accept_at, n));
      if (entry.metered) begin
        entry.issue = n + 2 + ((n + 2) % 2 == 0 ? 1 : 0);
        if (entry.issue <= last_frame_issue) entry.issue = last_frame_issue + 2;
        last_frame_issue = entry.issue;
        entry.known = -1;
        stat_frames_metered++;
      end else begin
        entry.issue = -1;
        entry.known = n + 1;
        stat_frames_plain++;
        stim.drop_seq(stim.frame_seqs, entry.seq);
        if (c.reason == END_NO_CELL) cov_no_cell++;
        else if (c.reason == END_ABORT) cov_abort++;
        else cov_disabled++;
        if (entry.expect_color >= 0 && entry.expect_color != int'(GREEN))
          error("test expects a colour other than GREEN for an unmetered frame");
      end
      held.push_back(entry);
      void'(stim.frame_queue.pop_front());
    end
    if (host_busy && host_rsp_cycle == n) host_busy = 1'b0;
    if (accept_host) begin
      if (stim.host_queue[0].accept_at >= 0 && stim.host_queue[0].accept_at != n)
        error($sformatf("host operation meant for cycle %0d taken in cycle %0d", stim.host_queue[0].accept_at, n));
      host_busy        = 1'b1;
      host_current     = stim.host_queue[0];
      host_issue_cycle = n + 1;
      host_rsp_cycle   = n + 1 + LATENCY;
      void'(stim.host_queue.pop_front());
    end

    n++;
  endfunction

  // ---------------------------------------------------------------------------
  // Comparison of the unit with the model
  // ---------------------------------------------------------------------------
  function automatic void compare(expect_t x);
    int k;
    k = dut_select;
    if (o_init_done[k] !== x.init_done)
      error($sformatf("init_done %b, model %b", o_init_done[k], x.init_done));
    if (o_in_ready[k] !== x.in_ready)
      error($sformatf("in_ready %b, model %b (held %0d)", o_in_ready[k], x.in_ready, held.size()));
    if (o_out_valid[k] !== x.out_valid)
      error($sformatf("out_valid %b, model %b", o_out_valid[k], x.out_valid));
    if (o_host_ready[k] !== x.host_ready)
      error($sformatf("host_ready %b, model %b", o_host_ready[k], x.host_ready));
    if (o_host_rsp_valid[k] !== x.host_rsp_valid)
      error($sformatf("host_rsp_valid %b, model %b", o_host_rsp_valid[k], x.host_rsp_valid));

    if (x.out_valid && o_out_valid[k]) begin
      if (o_out_color[k] !== x.out_color)
        error($sformatf("out_color %s, model %s (meter %0d, port %0d, %0d bytes)",
                        color_name(o_out_color[k]), color_name(x.out_color), x.out_commit.cls.meter.index,
                        x.out_commit.port, int'(x.out_commit.length) + 4));
      if (o_out_commit[k] !== x.out_commit)
        error($sformatf("out_commit port %0d length %0d head %0d, model port %0d length %0d head %0d",
                        o_out_commit[k].port, o_out_commit[k].length, o_out_commit[k].head,
                        x.out_commit.port, x.out_commit.length, x.out_commit.head));
    end

    if (x.host_rsp_valid && o_host_rsp_valid[k]) begin
      case (host_current.op)
        MOP_CFG_READ: begin
          if (o_host_rsp_cfg[k] !== rsp_cfg)
            error($sformatf("meter %0d configuration %h, model %h", host_current.index, o_host_rsp_cfg[k], rsp_cfg));
          if (o_host_rsp_c[k] !== rsp_c || o_host_rsp_e[k] !== rsp_e)
            error($sformatf("meter %0d C %0d E %0d, model C %0d E %0d", host_current.index,
                            o_host_rsp_c[k], o_host_rsp_e[k], rsp_c, rsp_e));
        end
        MOP_CNT_READ, MOP_CNT_CLEAR:
          if (o_host_rsp_counts[k] !== rsp_counts)
            error($sformatf("meter %0d %s counters %h, model %h", host_current.index, host_current.op.name(),
                            o_host_rsp_counts[k], rsp_counts));
        default: ;
      endcase
    end
  endfunction

  function automatic void stage_error(string text);
    stage_errors++;
    if (printed < PRINT_MAX) begin
      printed++;
      $display("  error [stage 0] cycle %0d (%0d since reset): %s", total_cycles, n, text);
    end
  endfunction

  function automatic void compare_stage(int cycle, stage_t s);
    if (rst) begin
      if (s.sweep != 0) stage_error($sformatf("sweep %0d during rst", s.sweep));
      return;
    end
    if (int'(s.sweep) != cycle % PERIOD)
      stage_error($sformatf("sweep %0d, expected %0d", s.sweep, cycle % PERIOD));
    if (s.op_valid !== issued_valid) begin
      stage_error($sformatf("op_valid %b, expected %b", s.op_valid, issued_valid));
      return;
    end
    if (!issued_valid) return;
    if (s.op_kind !== issued_kind || int'(s.op_index) != issued_index)
      stage_error($sformatf("op_kind %s op_index %0d, expected %s %0d", s.op_kind.name(), s.op_index,
                            issued_kind.name(), issued_index));
    if (issued_kind == MOP_FRAME &&
        (int'(s.op_bytes) != issued_bytes || s.op_dei !== issued_dei || int'(s.op_port) != issued_port))
      stage_error($sformatf("frame op_bytes %0d op_dei %b op_port %0d, expected %0d %b %0d",
                            s.op_bytes, s.op_dei, s.op_port, issued_bytes, issued_dei, issued_port));
  endfunction

  // A meter's memories hold its state once no operation on it is in flight.
  function automatic bit memory_due(int m);
    return last_issue[m] <= n - QUIET;
  endfunction

  function automatic void compare_memory(int m, meter_cfg_t cfg, logic [63:0] bucket, meter_counts_t counters);
    string differs;
    memory_checks++;
    if (cfg === model_cfg[m] && bucket === {model_e[m], model_c[m]} && counters === model_count[m]) return;
    memory_errors++;
    if (printed < PRINT_MAX) begin
      printed++;
      differs = "";
      if (cfg !== model_cfg[m]) differs = {differs, ", configuration differs"};
      if (counters !== model_count[m]) differs = {differs, ", counters differ"};
      $display("  error [memories] cycle %0d (%0d since reset): meter %0d C %0d E %0d, model C %0d E %0d%s",
               total_cycles, n, m, bucket[31:0], bucket[63:32], model_c[m], model_e[m], differs);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Sources
  // ---------------------------------------------------------------------------
  int out_ready_percent = 100;
  int stall_percent = 0;
  longint stall_until = 0;
  bit reset_request = 1'b1;

  typedef struct {
    int            meter;
    meter_counts_t value;
  } poke_t;
  poke_t poke_queue [$];

  function automatic bit present(int not_before);
    return in_reset || not_before < 0 || n >= not_before;
  endfunction

  function automatic void drive();
    rst = reset_request;
    if (stim.frame_queue.size() > 0 && present(stim.frame_queue[0].not_before)
        && (stim.frame_queue[0].seq < 0 || stim.host_seqs.size() == 0 || stim.host_seqs[0] > stim.frame_queue[0].seq)) begin
      in_valid  = 1'b1;
      in_commit = stim.frame_queue[0].commit;
    end else begin
      in_valid  = 1'b0;
      in_commit = stim.random_commit();
    end

    if (stim.host_queue.size() > 0 && present(stim.host_queue[0].not_before)
        && (stim.host_queue[0].seq < 0 || stim.frame_seqs.size() == 0 || stim.frame_seqs[0] > stim.host_queue[0].seq)) begin
      host_valid = 1'b1;
      host_op    = stim.host_queue[0].op;
      host_index = 8'(stim.host_queue[0].index);
      host_cfg   = stim.host_queue[0].cfg;
    end else begin
      host_valid = 1'b0;
      host_op    = meter_op_t'(stim.below(8));
      host_index = 8'(stim.below(256));
      host_cfg   = meter_cfg_t'({stim.rand64(), stim.rand64()});
    end

    if (total_cycles < stall_until)
      out_ready = 1'b0;
    else if (stim.chance(stall_percent)) begin
      stall_until = total_cycles + stim.between(20, 200);
      out_ready   = 1'b0;
    end else
      out_ready = stim.chance(out_ready_percent);
  endfunction

  // A counter preload waits until the meter has been quiet for a while and
  // no operation on it issues in the next few cycles.
  function automatic bit meter_quiet(int m);
    if (in_reset || n < PERIOD + QUIET || last_issue[m] > n - QUIET) return 1'b0;
    for (int d = 0; d <= 4; d++)
      if ((n + d) % 2 == 0 && ((n + d) % PERIOD) / 2 == m) return 1'b0;
    foreach (held[k])
      if (held[k].metered && int'(held[k].commit.cls.meter.index) == m && held[k].issue <= n + 4) return 1'b0;
    if (host_busy && host_current.index == m && host_issue_cycle >= n) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int poke_ready();
    foreach (poke_queue[k])
      if (meter_quiet(poke_queue[k].meter)) return k;
    return -1;
  endfunction

  function automatic void poke_done(int k);
    model_count[poke_queue[k].meter] = poke_queue[k].value;
    poke_queue.delete(k);
  endfunction

  // ---------------------------------------------------------------------------
  // One cycle
  // ---------------------------------------------------------------------------
  // Inputs change at the falling edge and outputs are compared just after it,
  // before the rising edge that ends the cycle. The test sequence sets up
  // its sources between cycles.
  event cycle_done;

  // Configuration preloaded into cfg_mem at the next falling edge
  bit preload_request = 1'b0;

  function automatic int cycle_work();
    expect_t x;
    int      cycle;
    x = expected();
    compare(x);
    cycle = n;
    model_step(x);
    return cycle;
  endfunction

  // The unit's registers and memories are reached here only, since Verilator
  // keeps a function that refers to them inlined at every call.
  always begin
    int cycle, k;
    @(negedge clk);
    drive();
    if (preload_request) begin
      for (int m = 0; m < METERS; m++) begin
`ifdef MUTANTS
        case (dut_select)
          1:       mutant_end_reason.cfg_mem[m] = model_cfg[m];
          2:       mutant_colour_mode.cfg_mem[m] = model_cfg[m];
          4:       mutant_coupling.cfg_mem[m] = model_cfg[m];
          default: mutant_short_frame.core.cfg_mem[m] = model_cfg[m];
        endcase
`else
        dut.cfg_mem[m] = model_cfg[m];
`endif
      end
      preload_request = 1'b0;
    end
    #1;
    cycle = cycle_work();

    // stage 0
`ifdef MUTANTS
    case (dut_select)
      1:       probe = `STAGE_OF(mutant_end_reason);
      2:       probe = `STAGE_OF(mutant_colour_mode);
      4:       probe = `STAGE_OF(mutant_coupling);
      default: probe = `STAGE_OF(mutant_short_frame.core);
    endcase
`else
    probe = `STAGE_OF(dut);
`endif
    compare_stage(cycle, probe);

    // memories of quiet meters
    if (!rst && n > PERIOD + 16 && n % 64 == 0)
      for (int m = 0; m < METERS; m++) begin
        if (!memory_due(m)) continue;
`ifdef MUTANTS
        case (dut_select)
          1:       `MEMORY_OF(mutant_end_reason, m)
          2:       `MEMORY_OF(mutant_colour_mode, m)
          4:       `MEMORY_OF(mutant_coupling, m)
          default: `MEMORY_OF(mutant_short_frame.core, m)
        endcase
`else
        `MEMORY_OF(dut, m)
`endif
        compare_memory(m, memory_cfg, memory_bucket, memory_counts);
      end

    // counter preloads
    k = poke_ready();
    while (k >= 0) begin
`ifdef MUTANTS
      case (dut_select)
        1:       mutant_end_reason.count_mem[poke_queue[k].meter] = poke_queue[k].value;
        2:       mutant_colour_mode.count_mem[poke_queue[k].meter] = poke_queue[k].value;
        4:       mutant_coupling.count_mem[poke_queue[k].meter] = poke_queue[k].value;
        default: mutant_short_frame.core.count_mem[poke_queue[k].meter] = poke_queue[k].value;
      endcase
`else
      dut.count_mem[poke_queue[k].meter] = poke_queue[k].value;
`endif
      poke_done(k);
      k = poke_ready();
    end

    total_cycles++;
    end_waits();
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic run(int cycles);
    repeat (cycles) tick();
  endtask

  function automatic bit idle();
    return stim.frame_queue.size() == 0 && stim.host_queue.size() == 0 && held.size() == 0 && !host_busy
           && poke_queue.size() == 0;
  endfunction

  // Waits end in the cycle engine, which keeps the sequence's coroutine small
  // enough to compile quickly.
  event   wait_done;
  bit     drain_wait = 1'b0;
  int     drain_limit;
  longint drain_start;
  int     cycle_target = -1;

  function automatic void end_waits();
    if (drain_wait && (idle() || total_cycles - drain_start > drain_limit)) begin
      if (!idle()) begin
        error($sformatf("traffic did not drain in %0d cycles (%0d frames, %0d host operations queued)",
                        drain_limit, stim.frame_queue.size(), stim.host_queue.size()));
        stim.frame_queue.delete();
        stim.host_queue.delete();
        poke_queue.delete();
        stim.frame_seqs.delete();
        stim.host_seqs.delete();
      end
      drain_wait = 1'b0;
      -> wait_done;
    end
    if (cycle_target >= 0 && !in_reset && n >= cycle_target) begin
      cycle_target = -1;
      -> wait_done;
    end
  endfunction

  task automatic run_until_idle(int limit = 20000);
    drain_limit = limit;
    drain_start = total_cycles;
    drain_wait  = 1'b1;
    @(wait_done);
  endtask

  // next cycle at or after the given one that is meter m's slot
  function automatic int slot_after(int m, int from);
    int s;
    s = from - from % PERIOD + 2 * m;
    while (s < from) s += PERIOD;
    return s;
  endfunction

  task automatic wait_until(int cycle);
    cycle_target = cycle;
    @(wait_done);
  endtask

  task automatic reset_unit(int cycles);
    reset_request = 1'b1;
    run(cycles);
    reset_request = 1'b0;
    stat_resets++;
  endtask

  // ---------------------------------------------------------------------------
  // Start-up sweep: buckets full, counters zero, configuration kept
  // ---------------------------------------------------------------------------
  // Every meter is read back, with the bucket expectations worked from the
  // configuration alone. A frame and a host operation wait from the first
  // cycle after the reset and must be taken exactly at cycle 512.
  task automatic check_startup(int first_frame_meter);
    host_item_t item;
    stim.push_frame(stim.make_frame(first_frame_meter, MAX_FRAME, 1'b0, 5), -1, PERIOD);
    item = stim.host_item(MOP_CFG_READ, 0);
    item.accept_at     = PERIOD;
    item.check_cfg     = 1'b1;
    item.expect_cfg    = model_cfg[0];
    item.check_buckets = first_frame_meter != 0;
    item.expect_c      = tokens_of(model_cfg[0].cbs);
    item.expect_e      = tokens_of(model_cfg[0].ebs);
    stim.push_host(item);
    for (int m = 0; m < METERS; m++) begin
      if (m > 0) begin
        item = stim.host_item(MOP_CFG_READ, m);
        item.check_cfg     = 1'b1;
        item.expect_cfg    = model_cfg[m];
        item.check_buckets = m != first_frame_meter;
        item.expect_c      = tokens_of(model_cfg[m].cbs);
        item.expect_e      = tokens_of(model_cfg[m].ebs);
        stim.push_host(item);
      end
      if (m != first_frame_meter) stim.push_cnt_read(m, 1'b0, 1'b1, '0);
    end
    run_until_idle(12000);
  endtask

  task automatic group_startup();
    begin_group("startup_sweep");
    out_ready_percent = 100;
    reset_request = 1'b1;
    run(4);
    for (int m = 0; m < METERS; m++) begin
      model_cfg[m] = stim.random_cfg();
      if (m < 8) model_cfg[m] = stim.make_cfg(m * 1000, m * 999, 1526 + m, 1600 + m, m[0], m[1]);
    end
    preload_request = 1'b1;
    run(4);
    reset_request = 1'b0;
    stat_resets++;
    check_startup(3);
    end_group();
  endtask

  // ---------------------------------------------------------------------------
  // Colour rules, worked by hand with both rates 0, so refills change nothing
  // ---------------------------------------------------------------------------
  task automatic group_colours();
    int m;
    begin_group("colour_modes");
    stim.ordered = 1'b1;
    m = 40;

    // colour-blind, exact fit and one byte short
    stim.push_cfg_write(m, stim.make_cfg(0, 0, 1526, 1526, 1'b0, 1'b0));
    stim.push_cnt_read(m, 1'b1);
    stim.frame_expect(m, 1526, 1'b0, GREEN);
    stim.frame_expect(m, 64,   1'b0, YELLOW);
    stim.frame_expect(m, 1526, 1'b0, RED);
    stim.frame_expect(m, 64,   1'b1, YELLOW);
    stim.push_cfg_read(m, 0, longint'(1526 - 128) * 4096);
    stim.push_cnt_read(m, 1'b1, 1'b1, stim.counts(1, 1526, 2, 128, 1, 1526));

    stim.push_cfg_write(m, stim.make_cfg(0, 0, 1525, 1526, 1'b0, 1'b0));
    stim.frame_expect(m, 1526, 1'b0, YELLOW);
    stim.frame_expect(m, 64,   1'b1, GREEN);
    stim.frame_expect(m, 1526, 1'b0, RED);
    stim.push_cfg_read(m, longint'(1525 - 64) * 4096, 0);
    stim.push_cnt_read(m, 1'b1, 1'b1, stim.counts(1, 64, 1, 1526, 1, 1526));

    // colour-aware, DEI 1 never green
    stim.push_cfg_write(m, stim.make_cfg(0, 0, 2000, 2000, 1'b0, 1'b1));
    stim.frame_expect(m, 64,   1'b1, YELLOW);
    stim.frame_expect(m, 64,   1'b0, GREEN);
    stim.frame_expect(m, 1526, 1'b1, YELLOW);
    stim.frame_expect(m, 1526, 1'b1, RED);
    stim.frame_expect(m, 1526, 1'b0, GREEN);
    stim.push_cfg_read(m, longint'(2000 - 64 - 1526) * 4096, longint'(2000 - 64 - 1526) * 4096);
    stim.push_cnt_read(m, 1'b1, 1'b1, stim.counts(2, 1590, 2, 1590, 1, 1526));

    // colour-aware and coupled
    stim.push_cfg_write(m, stim.make_cfg(0, 0, 1600, 100, 1'b1, 1'b1));
    stim.frame_expect(m, 64,   1'b1, YELLOW);
    stim.frame_expect(m, 64,   1'b1, RED);
    stim.frame_expect(m, 1526, 1'b0, GREEN);
    stim.frame_expect(m, 64,   1'b0, GREEN);
    stim.frame_expect(m, 64,   1'b0, RED);
    stim.push_cfg_read(m, 10 * 4096, 36 * 4096);
    stim.push_cnt_read(m, 1'b1, 1'b1, stim.counts(2, 1590, 1, 64, 2, 128));

    // colour-blind and coupled, DEI ignored
    stim.push_cfg_write(m, stim.make_cfg(0, 0, 64, 64, 1'b1, 1'b0));
    stim.frame_expect(m, 64, 1'b1, GREEN);
    stim.frame_expect(m, 64, 1'b1, YELLOW);
    stim.frame_expect(m, 64, 1'b0, RED);
    stim.push_cfg_read(m, 0, 0);
    stim.push_cnt_read(m, 1'b1, 1'b1, stim.counts(1, 64, 1, 64, 1, 64));

    // no buckets at all
    stim.push_cfg_write(m, stim.make_cfg(0, 0, 0, 0, 1'b0, 1'b0));
    stim.frame_expect(m, 64,   1'b0, RED);
    stim.frame_expect(m, 1526, 1'b1, RED);
    stim.push_cnt_read(m, 1'b0, 1'b1, stim.counts(0, 0, 0, 0, 2, 1590));

    // every length from 64 to 1,526 bytes once, in the largest bucket, which
    // takes 64 to 1,000 and then 1,001 to 1,526
    for (int half = 0; half < 2; half++) begin
      int low, high;
      longint total;
      low   = half == 0 ? 64 : 1001;
      high  = half == 0 ? 1000 : 1526;
      total = longint'(low + high) * (high - low + 1) / 2;
      stim.push_cfg_write(m, stim.make_cfg(0, 0, BURST_TOP, 0, 1'b0, 1'b0));
      stim.push_cnt_read(m, 1'b1);
      for (int b = low; b <= high; b++) stim.frame_expect(m, b, b[0], GREEN);
      stim.push_cfg_read(m, (BURST_TOP - total) * 4096, 0);
      stim.push_cnt_read(m, 1'b1, 1'b1, stim.counts(high - low + 1, total, 0, 0, 0, 0));
    end
    run_until_idle();
    stim.ordered = 1'b0;
    end_group();
  endtask

  // ---------------------------------------------------------------------------
  // Refill arithmetic at 0 and 1 Gb/s, worked by hand
  // ---------------------------------------------------------------------------
  // Operations start just after the meter's slot and finish before the next
  // one, so the number of refills in between is known.
  task automatic after_slot(int m);
    run_until_idle();
    wait_until(slot_after(m, n) + 2);
  endtask

  task automatic group_rates();
    int  m;
    longint c, e;
    begin_group("refill_rates");
    stim.ordered = 1'b1;
    m = 50;

    // committed rate alone, capped at CBS
    after_slot(m);
    stim.push_cfg_write(m, stim.make_cfg(GIGABIT, 0, 2209, 4000, 1'b0, 1'b0));
    stim.frame_expect(m, 1526, 1'b0, GREEN);
    stim.frame_expect(m, 1526, 1'b0, YELLOW);
    c = longint'(683) * 4096;
    e = longint'(4000 - 1526) * 4096;
    stim.push_cfg_read(m, c, e);
    for (int k = 0; k < 3; k++) begin
      after_slot(m);
      c = c + GIGABIT;
      if (c > longint'(2209) * 4096) c = longint'(2209) * 4096;
      stim.push_cfg_read(m, c, e);
    end

    // coupled overflow into E, capped at EBS
    after_slot(m);
    stim.push_cfg_write(m, stim.make_cfg(GIGABIT, 0, 2209, 4000, 1'b1, 1'b1));
    stim.frame_expect(m, 1526, 1'b1, YELLOW);
    c = longint'(2209) * 4096;
    e = longint'(4000 - 1526) * 4096;
    stim.push_cfg_read(m, c, e);
    for (int k = 0; k < 3; k++) begin
      after_slot(m);
      e = e + GIGABIT;
      if (e > longint'(4000) * 4096) e = longint'(4000) * 4096;
      stim.push_cfg_read(m, c, e);
    end

    // coupled and colour-blind: C fills over three refills, then overflows
    after_slot(m);
    stim.push_cfg_write(m, stim.make_cfg(GIGABIT, 0, 2209, 4000, 1'b1, 1'b0));
    stim.frame_expect(m, 1526, 1'b0, GREEN);
    stim.frame_expect(m, 1526, 1'b0, YELLOW);
    c = longint'(683) * 4096;
    e = longint'(4000 - 1526) * 4096;
    for (int k = 0; k < 4; k++) begin
      after_slot(m);
      c = c + GIGABIT;
      if (c > longint'(2209) * 4096) begin
        e = e + c - longint'(2209) * 4096;
        c = longint'(2209) * 4096;
      end
      stim.push_cfg_read(m, c, e);
    end

    // colour-aware and not coupled: a full C passes nothing to E
    after_slot(m);
    stim.push_cfg_write(m, stim.make_cfg(GIGABIT, 0, 2209, 4000, 1'b0, 1'b1));
    stim.frame_expect(m, 1526, 1'b1, YELLOW);
    after_slot(m);
    stim.push_cfg_read(m, longint'(2209) * 4096, longint'(4000 - 1526) * 4096);

    // excess rate alone
    after_slot(m);
    stim.push_cfg_write(m, stim.make_cfg(0, GIGABIT, 0, 2209, 1'b0, 1'b0));
    stim.frame_expect(m, 1526, 1'b0, YELLOW);
    stim.push_cfg_read(m, 0, longint'(683) * 4096);
    after_slot(m);
    stim.push_cfg_read(m, 0, longint'(683) * 4096 + GIGABIT);

    // smallest and largest increments; coupling of a partial overflow
    after_slot(m);
    stim.push_cfg_write(m, stim.make_cfg(1, RATE_TOP, 64, 2000, 1'b1, 1'b0));
    stim.frame_expect(m, 64, 1'b0, GREEN);
    stim.frame_expect(m, 64, 1'b0, YELLOW);
    stim.push_cfg_read(m, 0, longint'(2000 - 64) * 4096);
    after_slot(m);
    stim.push_cfg_read(m, 1, longint'(2000) * 4096);
    after_slot(m);
    stim.frame_expect(m, 64, 1'b0, YELLOW);
    stim.push_cfg_read(m, 2, longint'(2000 - 64) * 4096);

    // C refilled past CBS by five tokens, which pass to E
    after_slot(m);
    stim.push_cfg_write(m, stim.make_cfg(64 * 4096 + 5, 0, 1600, 1600, 1'b1, 1'b1));
    stim.frame_expect(m, 64, 1'b0, GREEN);
    stim.frame_expect(m, 1526, 1'b1, YELLOW);
    stim.push_cfg_read(m, longint'(1600 - 64) * 4096, longint'(1600 - 1526) * 4096);
    after_slot(m);
    stim.push_cfg_read(m, longint'(1600) * 4096, longint'(1600 - 1526) * 4096 + 5);
    run_until_idle();
    stim.ordered = 1'b0;
    end_group();
  endtask

  // ---------------------------------------------------------------------------
  // Counters at their top value and wrapping, preloaded by reference
  // ---------------------------------------------------------------------------
  task automatic group_counters();
    int            m;
    meter_counts_t start;
    begin_group("counter_wrap");
    stim.ordered = 1'b1;
    m = 60;
    stim.push_cfg_write(m, stim.make_cfg(0, 0, 64, 64, 1'b0, 1'b0));
    run_until_idle();
    start = stim.counts(COUNT_TOP - 1, COUNT_TOP - 99, COUNT_TOP, COUNT_TOP - 63, COUNT_TOP - 1, COUNT_TOP);
    poke_queue.push_back('{m, start});
    run_until_idle();

    stim.frame_expect(m, 64, 1'b0, GREEN);
    stim.frame_expect(m, 64, 1'b0, YELLOW);
    stim.frame_expect(m, 64, 1'b0, RED);
    stim.push_cnt_read(m, 1'b0, 1'b1, stim.counts(COUNT_TOP, COUNT_TOP - 35, 0, 0, COUNT_TOP, 63));
    stim.push_cfg_write(m, stim.make_cfg(0, 0, 64, 64, 1'b0, 1'b0));
    stim.frame_expect(m, 64, 1'b0, GREEN);
    stim.push_cnt_read(m, 1'b1, 1'b1, stim.counts(0, 28, 0, 0, COUNT_TOP, 63));
    stim.push_cnt_read(m, 1'b0, 1'b1, '0);
    run_until_idle();

    // largest byte step across the wrap, in all three colours
    poke_queue.push_back('{m, stim.counts(COUNT_TOP, COUNT_TOP - 1000, COUNT_TOP - 1, COUNT_TOP - 1525, COUNT_TOP, COUNT_TOP)});
    run_until_idle();
    stim.push_cfg_write(m, stim.make_cfg(0, 0, 1526, 1526, 1'b0, 1'b0));
    stim.frame_expect(m, 1526, 1'b0, GREEN);
    stim.frame_expect(m, 1526, 1'b0, YELLOW);
    stim.frame_expect(m, 1526, 1'b0, RED);
    stim.push_cnt_read(m, 1'b1, 1'b1, stim.counts(0, 525, COUNT_TOP, 0, 0, 1525));
    run_until_idle();
    stim.ordered = 1'b0;
    end_group();
  endtask

  // ---------------------------------------------------------------------------
  // Races in adjacent cycles on one meter
  // ---------------------------------------------------------------------------
  // A pattern lists issue cycles relative to a base cycle. A frame is offered
  // in the one cycle that issues it there (two before) and a host operation
  // one before; the model checks that each is taken in exactly that cycle.
  typedef enum int {NONE, FRAME, HOST} slot_t;

  task automatic race_pattern(int m, int base, slot_t kinds [4], int offsets [4], meter_op_t op);
    int issue;
    host_item_t item;
    for (int k = 0; k < 4; k++) begin
      issue = base + offsets[k];
      if (kinds[k] == FRAME)
        stim.push_frame(stim.make_frame(m, stim.chance(30) ? MAX_FRAME : stim.between(MIN_FRAME, MAX_FRAME), stim.chance(50), stim.below(8)),
                   issue - 2, issue - 2);
      else if (kinds[k] == HOST) begin
        item = stim.host_item(op, m, stim.random_cfg());
        if (stim.chance(70)) item.cfg = stim.make_cfg(GIGABIT - stim.below(1000), stim.below(GIGABIT), stim.between(1500, 2500),
                                            stim.between(1500, 3000), stim.chance(50), stim.chance(50));
        item.not_before = issue - 1;
        item.accept_at  = issue - 1;
        stim.push_host(item);
      end
    end
    run_until_idle();
    stim.push_cfg_read(m);
    stim.push_cnt_read(m, 1'b0);
    run_until_idle();
  endtask

  // Fills the meter's buckets to a point where one frame more or less, or
  // one refill earlier or later, changes the next colour.
  task automatic race_setup(int m);
    stim.push_cfg_write(m, stim.make_cfg(GIGABIT - stim.below(2), stim.between(0, GIGABIT), stim.between(1526, 2600), stim.between(1526, 3000),
                               stim.chance(50), stim.chance(50)));
    stim.push_frame(stim.make_frame(m, MAX_FRAME, stim.chance(50), stim.below(8)));
    stim.push_frame(stim.make_frame(m, stim.between(MIN_FRAME, 400), stim.chance(50), stim.below(8)));
    run_until_idle();
  endtask

  localparam meter_op_t HOST_OPS [4] = '{MOP_CFG_WRITE, MOP_CFG_READ, MOP_CNT_READ, MOP_CNT_CLEAR};
  int race_meters [3] = '{0, 137, 255};

  task automatic race_set(int m, bit at_slot);
    slot_t kinds [4];
    int    offsets [4];
    int    base;
    int    patterns;
    patterns = at_slot ? 11 : 6;
    for (int p = 0; p < patterns; p++) begin
      for (int h = 0; h < 4; h++) begin
        if (p < 5 && h > 0) continue;
        kinds   = '{NONE, NONE, NONE, NONE};
        offsets = '{0, 0, 0, 0};
        case (p)
          0:  begin kinds = '{FRAME, NONE,  NONE,  NONE}; offsets = '{-1, 0, 0, 0}; end
          1:  begin kinds = '{FRAME, NONE,  NONE,  NONE}; offsets = '{ 1, 0, 0, 0}; end
          2:  begin kinds = '{FRAME, FRAME, NONE,  NONE}; offsets = '{-1, 1, 0, 0}; end
          3:  begin kinds = '{FRAME, FRAME, NONE,  NONE}; offsets = '{-3, -1, 0, 0}; end
          4:  begin kinds = '{FRAME, FRAME, NONE,  NONE}; offsets = '{ 1, 3, 0, 0}; end
          5:  begin kinds = '{FRAME, HOST,  FRAME, NONE}; offsets = '{-3, -1, 1, 0}; end
          6:  begin kinds = '{FRAME, HOST,  FRAME, NONE}; offsets = '{-1, 1, 3, 0}; end
          7:  begin kinds = '{HOST,  FRAME, FRAME, NONE}; offsets = '{-3, -1, 1, 0}; end
          8:  begin kinds = '{FRAME, FRAME, HOST,  NONE}; offsets = '{-3, -1, 1, 0}; end
          9:  begin kinds = '{HOST,  NONE,  NONE,  NONE}; offsets = '{-1, 0, 0, 0}; end
          default: begin kinds = '{HOST, NONE, NONE, NONE}; offsets = '{ 1, 0, 0, 0}; end
        endcase
        race_setup(m);
        base = slot_after(m, n + 16);
        if (!at_slot) base += 2 * stim.between(4, 60);
        race_pattern(m, base, kinds, offsets, HOST_OPS[h]);
      end
    end
  endtask

  task automatic group_refill_races();
    begin_group("refill_adjacent");
    out_ready_percent = 100;
    foreach (race_meters[k]) race_set(race_meters[k], 1'b1);
    end_group();
  endtask

  task automatic group_host_races();
    begin_group("host_races");
    out_ready_percent = 100;
    foreach (race_meters[k]) race_set(race_meters[k], 1'b0);
    end_group();
  endtask

  // ---------------------------------------------------------------------------
  // Back-to-back frames on one meter from several ports
  // ---------------------------------------------------------------------------
  task automatic group_back_to_back();
    int m, other;
    begin_group("back_to_back");
    stim.ordered = 1'b1;
    out_ready_percent = 100;
    m = 90;
    other = 91;
    stim.push_cfg_write(m, stim.make_cfg(GIGABIT, GIGABIT, 3000, 3000, 1'b1, 1'b1));
    stim.push_cfg_write(other, stim.make_cfg(GIGABIT / 2, GIGABIT, 1600, 2300, 1'b0, 1'b0));
    stim.push_cnt_read(m, 1'b1);
    for (int k = 0; k < 600; k++) begin
      stim.push_frame(stim.make_frame(k % 5 == 4 ? other : m, stim.chance(40) ? MIN_FRAME : stim.chance(50) ? MAX_FRAME : stim.between(MIN_FRAME, MAX_FRAME),
                            stim.chance(30), k % 8));
      if (k % 150 == 149) begin
        stim.push_cfg_read(m);
        stim.push_cnt_read(m, 1'b0);
      end
    end
    run_until_idle();
    stim.push_cnt_read(m, 1'b1);
    stim.push_cnt_read(other, 1'b1);
    stim.push_cfg_read(m);
    run_until_idle();
    stim.ordered = 1'b0;
    end_group();
  endtask

  // ---------------------------------------------------------------------------
  // Admission back-pressure
  // ---------------------------------------------------------------------------
  task automatic group_backpressure();
    int m;
    begin_group("backpressure");
    m = 100;
    stim.push_cfg_write(m, stim.make_cfg(GIGABIT, GIGABIT / 3, 4000, 3000, 1'b1, 1'b0));
    run_until_idle();
    out_ready_percent = 0;
    for (int k = 0; k < 40; k++) stim.push_frame(stim.make_frame(k % 3 == 0 ? m + 1 : m, stim.between(MIN_FRAME, MAX_FRAME), stim.chance(50), k % 8, stim.chance(85)));
    stim.push_cfg_read(m);
    stim.push_cnt_read(m, 1'b1);
    run(300);
    out_ready_percent = 100;
    run(40);
    out_ready_percent = 0;
    run(150);
    out_ready_percent = 30;
    run_until_idle();
    for (int k = 0; k < 200; k++) stim.push_frame(stim.make_frame(m, stim.between(MIN_FRAME, MAX_FRAME), stim.chance(50), k % 8, stim.chance(90)));
    stall_percent = 3;
    out_ready_percent = 70;
    run_until_idle();
    stall_percent = 0;
    out_ready_percent = 100;
    stim.push_cnt_read(m, 1'b1);
    run_until_idle();
    end_group();
  endtask

  // ---------------------------------------------------------------------------
  // Unmetered frames and frames that end without a chain
  // ---------------------------------------------------------------------------
  task automatic group_unmetered();
    int m, metered;
    frame_end_t reason;
    bit enable;
    begin_group("unmetered_frames");
    stim.ordered = 1'b1;
    m = 70;
    metered = 0;
    stim.push_cfg_write(m, stim.make_cfg(0, 0, 2000, 2000, 1'b0, 1'b0));
    stim.push_cnt_read(m, 1'b1);
    for (int k = 0; k < 80; k++) begin
      case (stim.below(5))
        0:       begin reason = END_GOOD;    enable = 1'b0; end
        1:       begin reason = END_NO_CELL; enable = 1'b1; end
        2:       begin reason = END_ABORT;   enable = 1'b1; end
        3:       begin reason = frame_end_t'(stim.between(1, 2)); enable = 1'b0; end
        default: begin reason = END_GOOD;    enable = metered < 20; end
      endcase
      if (reason == END_GOOD && enable) metered++;
      stim.push_frame(stim.make_frame(m, reason == END_GOOD && enable ? MIN_FRAME : stim.between(MIN_FRAME, MAX_FRAME),
                            stim.chance(50), stim.below(8), enable, reason), -1, -1, int'(GREEN));
      if (k == 40) out_ready_percent = 40;
    end
    run_until_idle();
    out_ready_percent = 100;
    stim.push_cfg_read(m, longint'(2000 - 64 * metered) * 4096, longint'(2000) * 4096);
    stim.push_cnt_read(m, 1'b1, 1'b1, stim.counts(metered, 64 * metered, 0, 0, 0, 0));
    run_until_idle();
    stim.ordered = 1'b0;
    end_group($sformatf("%0d metered among 80", metered));
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------
  int hot [4];
  int hot_count = 1;
  int frame_percent = 50, host_percent = 10, metered_percent = 85, bad_percent = 10;

  function automatic int pick_meter();
    return stim.chance(85) ? hot[stim.below(hot_count)] : stim.below(METERS);
  endfunction

  function automatic void random_traffic(bit allow_writes);
    commit_t    c;
    host_item_t item;
    frame_end_t reason;
    if (stim.frame_queue.size() == 0 && stim.chance(frame_percent)) begin
      reason = stim.chance(bad_percent) ? frame_end_t'(stim.between(1, 2)) : END_GOOD;
      c = stim.make_frame(pick_meter(), stim.pick_length(), stim.chance(50), stim.below(8), stim.chance(metered_percent), reason);
      stim.push_frame(c, stim.chance(50) ? -1 : n + stim.below(8));
    end
    if (stim.host_queue.size() == 0 && stim.chance(host_percent)) begin
      item = stim.host_item(HOST_OPS[stim.below(4)], stim.chance(80) ? hot[stim.below(hot_count)] : stim.below(METERS), stim.random_cfg());
      if (!allow_writes && item.op == MOP_CFG_WRITE) item.op = MOP_CFG_READ;
      if (stim.chance(30)) item.not_before = n + stim.below(12);
      stim.push_host(item);
    end
  endfunction

  function automatic void random_epoch();
    hot_count = stim.between(1, 4);
    foreach (hot[k]) hot[k] = stim.chance(20) ? (stim.chance(50) ? 0 : 255) : stim.below(METERS);
    frame_percent     = stim.chance(20) ? stim.between(1, 5) : stim.between(20, 100);
    host_percent      = stim.chance(30) ? stim.between(20, 60) : stim.between(1, 10);
    metered_percent   = stim.between(70, 100);
    bad_percent       = stim.between(0, 20);
    out_ready_percent = stim.chance(30) ? 100 : stim.between(20, 100);
    stall_percent     = stim.chance(30) ? stim.between(1, 3) : 0;
  endfunction

  // A reset is only asserted when no configuration write is in flight, since
  // whether such a write survives the reset is not specified.
  task automatic random_reset(int cycles);
    int wait_limit;
    wait_limit = 0;
    while (host_busy && host_current.op == MOP_CFG_WRITE || stim.host_queue.size() > 0 && stim.host_queue[0].op == MOP_CFG_WRITE) begin
      if (stim.host_queue.size() > 0 && stim.host_queue[0].op == MOP_CFG_WRITE && !host_busy) stim.host_queue[0].op = MOP_CFG_READ;
      tick();
      if (++wait_limit > 100) break;
    end
    poke_queue.delete();
    reset_unit(cycles);
  endtask

  task automatic group_random(int epochs, int epoch_cycles);
    int resets;
    begin_group("random_traffic");
    resets = 0;
    for (int epoch = 0; epoch < epochs; epoch++) begin
      random_epoch();
      for (int k = 0; k < epoch_cycles; k++) begin
        random_traffic(1'b1);
        if (k == epoch_cycles / 2 && stim.chance(40)) poke_queue.push_back('{hot[0], stim.near_top()});
        if (k == epoch_cycles / 3 && epoch % 4 == 3) begin
          random_reset(stim.between(1, 6));
          resets++;
        end
        tick();
      end
    end
    out_ready_percent = 100;
    stall_percent = 0;
    run_until_idle();
    end_group($sformatf("%0d epochs, %0d resets", epochs, resets));
  endtask

  // ---------------------------------------------------------------------------
  // Reset in mid-traffic
  // ---------------------------------------------------------------------------
  task automatic group_reset();
    begin_group("reset_mid_traffic");
    random_epoch();
    frame_percent = 60;
    host_percent  = 20;
    hot_count     = 2;
    hot[0]        = 7;
    hot[1]        = 200;
    repeat (3000) begin
      random_traffic(1'b1);
      tick();
    end

    // reset of five cycles with a counter read in flight
    stim.host_queue.delete();
    stim.push_cnt_read(hot[0], 1'b0);
    while (stim.host_queue.size() > 0 || !host_busy) tick();
    random_reset(5);
    stim.frame_queue.delete();
    stim.host_queue.delete();
    check_startup(200);

    // one-cycle reset with frames and a host operation offered through it
    repeat (2500) begin
      random_traffic(1'b1);
      tick();
    end
    random_traffic(1'b0);
    random_reset(1);
    stim.frame_queue.delete();
    stim.host_queue.delete();
    check_startup(7);
    repeat (1500) begin
      random_traffic(1'b1);
      tick();
    end
    out_ready_percent = 100;
    stall_percent = 0;
    run_until_idle();
    end_group();
  endtask

  // ---------------------------------------------------------------------------
  // Coverage of the races and rules
  // ---------------------------------------------------------------------------
  int coverage_misses = 0;

  function automatic void need(string what, int count, int least = 1);
    if (count < least) begin
      coverage_misses++;
      $display("  not covered: %s (%0d, need %0d)", what, count, least);
    end
  endfunction

  localparam string KIND_NAMES [6] = '{"refill", "frame", "cfg write", "cfg read", "cnt read", "cnt clear"};

  function automatic int race_sum(int earlier, int later, int d_low, int d_high);
    int total;
    total = 0;
    for (int d = d_low; d <= d_high; d++) total += race[earlier][later][d];
    return total;
  endfunction

  task automatic check_coverage();
    string line;
    need("frame after frame, 2 cycles", race[1][1][2]);
    need("frame after frame, 4 cycles", race[1][1][4]);
    need("refill right after frame", race[1][0][1]);
    need("frame right after refill", race[0][1][1]);
    need("frame 3 cycles after refill", race[0][1][3]);
    for (int h = 2; h < 6; h++) begin
      need({KIND_NAMES[h], " right after refill"}, race[0][h][1]);
      need({"refill right after ", KIND_NAMES[h]}, race[h][0][1]);
      need({KIND_NAMES[h], " 2 cycles after frame"}, race[1][h][2]);
      need({"frame 2 cycles after ", KIND_NAMES[h]}, race[h][1][2]);
      need({KIND_NAMES[h], " 4 cycles after frame"}, race[1][h][4]);
      need({"frame 4 cycles after ", KIND_NAMES[h]}, race[h][1][4]);
      need({KIND_NAMES[h], " issued"}, stat_host[HOST_OPS[h - 2]], 20);
    end
    for (int cf = 0; cf < 2; cf++)
      for (int cm = 0; cm < 2; cm++)
        for (int dei = 0; dei < 2; dei++)
          for (int col = 0; col < 3; col++)
            if (!(cm == 1 && dei == 1 && col == 0))
              need($sformatf("CF %0d CM %0d DEI %0d %s", cf, cm, dei, color_name(col)), cov_mode[cf][cm][dei][col]);
    need("64-byte frames", cov_b64, 10);
    need("1,526-byte frames", cov_b1526, 10);
    need("green with T = C", cov_exact_green);
    need("frame into a full C bucket", cov_full_frame, 10);
    need("frame with both buckets short", cov_both_short, 10);
    need("coupled overflow into E", cov_overflow, 10);
    need("C capped at CBS", cov_c_capped, 10);
    need("E capped at EBS", cov_e_capped, 10);
    need("refill with CIR 0", cov_cir_zero, 10);
    need("refill with CIR 1 Gb/s", cov_cir_gigabit, 10);
    need("refill with EIR 0", cov_eir_zero, 10);
    need("refill with EIR 1 Gb/s", cov_eir_gigabit, 10);
    need("counter wrap", cov_wrap, 5);
    need("counter at its top value", cov_top, 3);
    need("frame offered while the queue is full", cov_stalled_in, 100);
    need("two frames held", cov_full_queue, 100);
    need("colour waiting for out_ready", cov_stalled_out, 100);
    need("meter disabled", cov_disabled, 10);
    need("END_NO_CELL", cov_no_cell, 10);
    need("END_ABORT", cov_abort, 10);
    need("resets", stat_resets, 4);
    need("reset with frames held", cov_reset_held, 2);
    need("reset with a host operation in flight", cov_reset_host, 1);
    line = "";
    for (int h = 2; h < 6; h++)
      line = {line, $sformatf(" %s %0d/%0d", KIND_NAMES[h], race_sum(0, h, 1, 1) + race_sum(h, 0, 1, 1),
                              race_sum(1, h, 1, 4) + race_sum(h, 1, 1, 4))};
    $display("  races with refill/frame:%s", line);
    $display("  frame-frame %0d, frame-refill %0d, refill-frame %0d",
             race_sum(1, 1, 1, 4), race_sum(1, 0, 1, 4), race_sum(0, 1, 1, 4));
    report("coverage", coverage_misses, $sformatf("%0d bins missed", coverage_misses));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    int epochs;
    if ($value$plusargs("seed=%d", seed)) ;
    quick = $test$plusargs("quick");
    if ($value$plusargs("unit=%s", dut_name)) ;
    dut_select = -1;
    for (int k = 0; k < UNITS; k++) if (UNIT_NAMES[k] == dut_name) dut_select = k;
    if (dut_select < 0) begin
      $display("FAIL unit %s not in this build", dut_name);
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    stim.rng = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    if (stim.rng == 0) stim.rng = 1;
    if (quick) $display("tb_meter: unit %s, seed %0d, quick", dut_name, seed);
    else       $display("tb_meter: unit %s, seed %0d", dut_name, seed);
    foreach (stat_host[k]) stat_host[k] = 0;
    model_reset();

    group_startup();
    group_colours();
    group_rates();
    group_counters();
    group_back_to_back();
    group_refill_races();
    group_host_races();
    group_backpressure();
    group_unmetered();
    group_reset();
    epochs = quick ? 4 : 24;
    group_random(epochs, 20000);

    report("stage0_registers", stage_errors, $sformatf("%0d cycles", total_cycles));
    report("memories", memory_errors, $sformatf("%0d meter states compared", memory_checks));
    check_coverage();
    $display("  %0d cycles, %0d metered and %0d unmetered frames, %0d host operations, %0d resets",
             total_cycles, stat_frames_metered, stat_frames_plain,
             stat_host[MOP_CFG_WRITE] + stat_host[MOP_CFG_READ] + stat_host[MOP_CNT_READ] + stat_host[MOP_CNT_CLEAR],
             stat_resets);
    $display("  colours: %0d green, %0d yellow, %0d red", stat_color[GREEN], stat_color[YELLOW], stat_color[RED]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "meter test failed");
    $finish;
  end

  // watchdog
  initial begin
    #(64'd200_000_000_000);
    $display("FAIL watchdog: run did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
