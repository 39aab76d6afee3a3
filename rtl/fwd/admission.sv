// =============================================================================
// admission.sv : per-copy admission, quotas and copy dispatch
// =============================================================================

/* verilator lint_off DECLFILENAME */
module admission_core
  import switch_pkg::*;
(
  /* verilator lint_off SYNCASYNCNET */
  input  logic clk, rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic    commit_valid,
  input  commit_t commit,
  input  color_t  commit_color,
  output logic    commit_ready,
  // cell manager
  output logic        ftc_valid,  output ft_commit_t  ftc,   input logic ftc_ready,
  output logic        free_valid, output chain_free_t free,  input logic free_ready,
  // edit engines, side 0 = ports 0..3, side 1 = ports 4..7
  output logic [1:0]      copy_valid,
  output copy_req_t [1:0] copy,
  input  logic [1:0]      copy_ready,
  // retire bus from the reader
  input  logic    retire_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  retire_t retire,                       // port and ncells only
  /* verilator lint_on UNUSEDSIGNAL */
  // configuration and state
  input  logic [7:0]        port_down,
  input  logic [7:0][11:0]  cfg_cell_limit,
  input  logic [7:0][11:0]  cfg_yellow_limit,
  input  logic [7:0][8:0]   cfg_hr_quota,
  output logic [7:0][8:0]   hr_quota_eff,
  output logic [7:0][8:0]   hr_held,
  output logic [7:0][11:0]  cells_held,
  // rule bits, written with every rule: [0] TTL edit, [1] label refusal. The
  // refusal bit and its drop mask widen the release 1.0 ports rather than add
  // new ones, because the release 1.0 unit testbench connects by name (.*).
  input  logic         rule_we,
  input  logic [9:0]   rule_index,
  input  logic [1:0]   rule_ttl_dec,
  // statistics, one pulse a frame, masks by egress port
  output logic              ev_valid,
  output logic [PORT_W-1:0] ev_in_port,
  output logic              ev_no_cell,
  output logic              ev_abort,
  output logic              ev_no_copy,
  output logic [7:0]        ev_drop_down,
  output logic [1:0][7:0]   ev_drop_ttl,     // [0] TTL expiry, [1] DROP_NON_IP
  output logic [7:0]        ev_drop_yellow,
  output logic [7:0]        ev_drop_limit,
  output logic [7:0]        ev_drop_quota,
  // trapped frames to the local port. The inputs default to no trap for
  // testbenches of release 3.0 that connect this module by name.
  input  trap_t             commit_trap = '0,
  output logic              lq_valid,
  output local_desc_t       lq_desc,
  output logic              lq_ccm,
  input  logic              lq_room_ccm = 1'b0,
  input  logic              lq_room_host = 1'b0,
  output logic [7:0]        ev_trap_ccm_drop,
  output logic [7:0]        ev_trap_host_drop,
  output logic [7:0]        ev_cfm_filtered      // by egress port
);

  // ---------------------------------------------------------------------------
  // Inputs from other units
  // ---------------------------------------------------------------------------
  // Port state, configuration and retires are taken through a register. The
  // retire lands on the held counts one cycle later, which only makes a
  // decision more pessimistic, and a quota change still acts in full.
  logic [7:0]          port_down_q;
  logic [7:0][11:0]    cell_limit, yellow_limit;
  logic [7:0][8:0]     hr_quota;
  logic                leave_valid;
  logic [PORT_W-1:0]   leave_port;
  logic [NCELLS_W-1:0] leave_ncells;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) leave_valid <= 1'b0;
    else     leave_valid <= retire_valid;
  end

  always_ff @(posedge clk) begin
    port_down_q  <= port_down;
    cell_limit   <= cfg_cell_limit;
    yellow_limit <= cfg_yellow_limit;
    hr_quota     <= cfg_hr_quota;
    leave_port   <= retire.port;
    leave_ncells <= retire.ncells;
  end

  // ---------------------------------------------------------------------------
  // Frame sequence
  // ---------------------------------------------------------------------------
  typedef enum logic [6:0] {
    S_IDLE     = 7'b0000001,
    S_PREPARE  = 7'b0000010,
    S_DECIDE   = 7'b0000100,
    S_DISPATCH = 7'b0001000,
    S_COMMIT   = 7'b0010000,
    S_COPY     = 7'b0100000,
    S_FREE     = 7'b1000000
  } state_t;

  state_t  state;
  commit_t frame;
  color_t  color;
  trap_t   trap;

  logic [NUM_PORTS-1:0] admit, admit_q;
  logic [2:0]           admit_count_q;
  logic [1:0]           copy_pending;
  logic                 trap_valid, room_q, keep_q;   // trapped, queue room, enqueue

  // A rule write holds off the commit, so that the rule row is never read in
  // the cycle in which its other EBR port writes it.
  assign commit_ready = !rst && state == S_IDLE && !rule_we;

  // The frame register follows the offered commit in every idle cycle, so its
  // wide load enable does not hang on the handshake with the meter.
  always_ff @(posedge clk) begin
    if (state == S_IDLE) begin
      frame <= commit;
      color <= commit_color;
      trap  <= commit_trap;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= S_IDLE;
      copy_pending <= '0;
      copy_valid   <= '0;
    end else begin
      case (state)
        S_IDLE:    if (commit_valid && commit_ready) state <= S_PREPARE;
        S_PREPARE: state <= S_DECIDE;
        S_DECIDE:  state <= S_DISPATCH;
        S_DISPATCH: begin
          if (admit_q != '0 || keep_q)
            state <= S_COMMIT;
          else if (frame.ncells != '0)
            state <= S_FREE;
          else
            state <= S_IDLE;
          copy_pending <= {|admit_q[7:4], |admit_q[3:0]};
        end
        S_COMMIT:
          if (ftc_ready) begin
            state      <= S_COPY;
            copy_valid <= copy_pending;
          end
        S_COPY: begin
          copy_valid <= copy_valid & ~copy_ready;
          if ((copy_valid & ~copy_ready) == '0)
            state <= S_IDLE;
        end
        S_FREE:    if (free_ready) state <= S_IDLE;
        default:   state <= S_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Rule bits
  // ---------------------------------------------------------------------------
  // Kept through a core reset like the rule RAMs they mirror. The two bits of
  // a port share one write enable, so a row still fits the byte lanes of one
  // EBR pair.
  (* no_rw_check *) logic [NUM_PORTS-1:0][1:0] rule_bits [RULE_GROUPS];

  initial
    for (int g = 0; g < RULE_GROUPS; g++)
      rule_bits[g] = '0;

  logic [NUM_PORTS-1:0][1:0] rule_read;
  logic [NUM_PORTS-1:0]      ttl_read, refuse_read;

  always_ff @(posedge clk) begin
    if (rule_we && !rst)
      rule_bits[rule_index[9:3]][rule_index[2:0]] <= rule_ttl_dec;
    rule_read <= rule_bits[commit.cls.group];
  end

  always_comb
    for (int e = 0; e < NUM_PORTS; e++) begin
      ttl_read[e]    = rule_read[e][0];
      refuse_read[e] = rule_read[e][1];
    end

  // inner EtherType behind the tags
  logic [15:0] inner_type;
  logic        mpls;

  always_comb
    case (frame.cls.ntags)
      2'd0:    inner_type = {frame.hdr[12*8 +: 8], frame.hdr[13*8 +: 8]};
      2'd1:    inner_type = {frame.hdr[16*8 +: 8], frame.hdr[17*8 +: 8]};
      default: inner_type = {frame.hdr[20*8 +: 8], frame.hdr[21*8 +: 8]};
    endcase

  assign mpls = inner_type == 16'h8847 || inner_type == 16'h8848;

  // ---------------------------------------------------------------------------
  // Checks against held counts
  // ---------------------------------------------------------------------------
  // Taken one cycle before the decision. Only retires can move the counts in
  // between, and they only lower them, so with the retire register a check
  // can be pessimistic by two retires at most.
  logic                 good;
  logic [NUM_PORTS-1:0] offered;
  logic [NUM_PORTS-1:0] over_yellow;
  logic [NUM_PORTS-1:0] limit_ok;
  logic [NUM_PORTS-1:0] quota_ok;
  logic [1:0][3:0]      room_above;        // bit k: room for more than k copies
  logic [1:0][8:0]      side_held;

  // The rule row leaves its EBR late in the cycle, so it is registered alone
  // and meets the other terms in the decision.
  logic [NUM_PORTS-1:0] drop_down, up, expiring, refusable, ttl_row, refuse_row;

  // A red frame is offered to no port, so its chain is freed at once and
  // nothing is counted against a port. A trapped frame is offered to none
  // either, and goes to the local port instead. A CFM frame is not offered to
  // a port whose MEP stops it, ahead of every other reason.
  logic                 red, trapped;
  logic [NUM_PORTS-1:0] forwarded, filtered;

  assign red       = color == RED;
  assign trapped   = trap.trapped && frame.reason == END_GOOD;
  assign forwarded = frame.reason == END_GOOD && !red && !trapped ? frame.cls.mask : '0;
  assign offered   = forwarded & ~trap.cfm_block;

  always_ff @(posedge clk) begin
    if (state == S_PREPARE) begin
      good       <= frame.reason == END_GOOD && !red;
      filtered   <= forwarded & trap.cfm_block;
      drop_down  <= offered & port_down_q;
      up         <= offered & ~port_down_q;
      expiring   <= frame.cls.ipv4 && frame.cls.ttl <= 8'd1 ? offered & ~port_down_q : '0;
      refusable  <= !frame.cls.flood && !frame.cls.ipv4 && !mpls ? offered & ~port_down_q : '0;
      ttl_row    <= ttl_read;
      refuse_row <= refuse_read;
      for (int e = 0; e < NUM_PORTS; e++) begin
        limit_ok[e]    <= 13'(cells_held[e]) + 13'(frame.ncells) <= 13'(cell_limit[e]);
        over_yellow[e] <= color == YELLOW &&
                          13'(cells_held[e]) + 13'(frame.ncells) > 13'(yellow_limit[e]);
        // a lowered request applies at once, a raise only through the register
        quota_ok[e] <= hr_held[e] < hr_quota_eff[e] && hr_held[e] < hr_quota[e];
      end
      for (int s = 0; s < 2; s++)
        for (int k = 0; k < SIDE_PORTS; k++)
          room_above[s][k] <= side_held[s] < 9'(HR_CELLS - k);
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------
  logic [NUM_PORTS-1:0] drop_ttl, drop_non_ip, drop_yellow, passed, drop_limit, drop_quota, candidate;
  logic                 no_copy;

  // TTL expiry needs IPv4 and a refusal needs a frame that is not, so the
  // two never meet on one copy.
  always_comb begin
    drop_ttl    = expiring & ttl_row;
    drop_non_ip = refusable & refuse_row;
    drop_yellow = up & ~drop_ttl & ~drop_non_ip & over_yellow;
    passed      = up & ~drop_ttl & ~drop_non_ip & ~over_yellow;
    drop_limit  = passed & ~limit_ok;
    candidate   = passed & limit_ok & quota_ok;

    // side pool, in ascending port order
    admit = '0;
    for (int s = 0; s < 2; s++) begin
      logic [1:0] taken;
      taken = '0;
      for (int p = 0; p < SIDE_PORTS; p++) begin
        admit[s*SIDE_PORTS + p] = candidate[s*SIDE_PORTS + p] && room_above[s][taken];
        taken = taken + 2'(candidate[s*SIDE_PORTS + p]);
      end
    end

    drop_quota  = passed & limit_ok & ~admit;
    no_copy     = good && !trap_valid && (candidate[3:0] == '0 || !room_above[0][0])
                       && (candidate[7:4] == '0 || !room_above[1][0]);
  end

  logic decide;
  assign decide = state == S_DECIDE;

  always_ff @(posedge clk) begin
    if (decide)
      admit_q <= admit;
    if (state == S_DISPATCH)
      admit_count_q <= keep_q ? 3'd1 : 3'($countones(admit_q));
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) ev_valid <= 1'b0;
    else     ev_valid <= decide;
  end

  always_ff @(posedge clk) begin
    ev_in_port     <= frame.port;
    ev_no_cell     <= frame.reason == END_NO_CELL;
    ev_abort       <= frame.reason == END_ABORT;
    ev_no_copy     <= no_copy;
    ev_drop_down   <= drop_down;
    ev_drop_ttl    <= {drop_non_ip, drop_ttl};
    ev_drop_yellow <= drop_yellow;
    ev_drop_limit  <= drop_limit;
    ev_drop_quota  <= drop_quota;
  end

  // ---------------------------------------------------------------------------
  // Local port
  // ---------------------------------------------------------------------------
  // The queue room is a function of the descriptor on lq_desc, so it is
  // taken in the cycle after the frame register is loaded and used a cycle
  // later. Only this unit fills the queues, so the room can only grow
  // before the frame is enqueued.
  always_ff @(posedge clk) begin
    if (state == S_PREPARE) begin
      trap_valid <= trapped;
      room_q     <= lq_ccm ? lq_room_ccm : lq_room_host;
    end
    if (decide)
      keep_q <= trap_valid && room_q;
  end

  assign lq_desc = '{head:   frame.head,
                     ncells: frame.ncells,
                     length: frame.length,
                     port:   frame.port,
                     tclass: trap.tclass,
                     vid:    trap.vid};
  assign lq_ccm   = trap.tclass == TRAP_CCM;
  assign lq_valid = ftc_valid && ftc_ready && keep_q;

  // These events are zero outside the ev_valid cycle.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ev_trap_ccm_drop  <= '0;
      ev_trap_host_drop <= '0;
      ev_cfm_filtered   <= '0;
    end else begin
      ev_trap_ccm_drop  <= decide && trap_valid && !room_q && lq_ccm ? 8'(1) << frame.port : '0;
      ev_trap_host_drop <= decide && trap_valid && !room_q && !lq_ccm ? 8'(1) << frame.port : '0;
      ev_cfm_filtered   <= decide ? filtered : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Held counts
  // ---------------------------------------------------------------------------
  logic [NUM_PORTS-1:0] admitted;
  assign admitted = state == S_DISPATCH ? admit_q : '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cells_held <= '0;
      hr_held    <= '0;
      side_held  <= '0;
    end else begin
      for (int e = 0; e < NUM_PORTS; e++) begin
        logic gone;
        gone = leave_valid && leave_port == PORT_W'(e);
        cells_held[e] <= cells_held[e] + (admitted[e] ? 12'(frame.ncells) : 12'd0)
                                       - (gone ? 12'(leave_ncells) : 12'd0);
        hr_held[e]    <= hr_held[e] + 9'(admitted[e]) - 9'(gone);
      end
      for (int s = 0; s < 2; s++) begin
        logic [2:0] added;
        added = '0;
        for (int p = 0; p < SIDE_PORTS; p++)
          added = added + 3'(admitted[s*SIDE_PORTS + p]);
        side_held[s] <= side_held[s] + 9'(added)
                      - 9'(leave_valid && leave_port[2] == 1'(s));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Effective quotas
  // ---------------------------------------------------------------------------
  // A raise waits until no port of the side holds more than it asked for, so
  // the side never holds more than the sum of the new quotas.
  logic [1:0] raise_ok;

  always_comb begin
    raise_ok = 2'b11;
    for (int e = 0; e < NUM_PORTS; e++)
      if (hr_held[e] > hr_quota[e])
        raise_ok[e / SIDE_PORTS] = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int e = 0; e < NUM_PORTS; e++)
        hr_quota_eff[e] <= 9'(HR_CELLS / SIDE_PORTS);
    end else begin
      for (int e = 0; e < NUM_PORTS; e++)
        if (hr_quota[e] <= hr_quota_eff[e] || raise_ok[e / SIDE_PORTS])
          hr_quota_eff[e] <= hr_quota[e];
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs to the cell manager and engines
  // ---------------------------------------------------------------------------
  assign ftc_valid  = state[4];
  assign ftc.head   = frame.head;
  assign ftc.tail   = frame.tail;
  assign ftc.count  = admit_count_q;

  assign free_valid  = state[6];
  assign free.head   = frame.head;
  assign free.tail   = frame.tail;
  assign free.ncells = frame.ncells;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      copy[s].local_mask = admit_q[s*SIDE_PORTS +: SIDE_PORTS];
      copy[s].group      = frame.cls.group;
      copy[s].tclass     = frame.cls.tclass;
      copy[s].head       = frame.head;
      copy[s].length     = frame.length;
      copy[s].ncells     = frame.ncells;
      copy[s].ntags      = frame.cls.ntags;
      copy[s].ipv4       = frame.cls.ipv4;
      copy[s].flow_hit   = !frame.cls.flood;
      copy[s].metered    = frame.cls.meter.enable;
      copy[s].yellow     = color == YELLOW;
      copy[s].stack      = frame.cls.stack;
      copy[s].hdr        = frame.hdr;
    end
  end

`ifndef SYNTHESIS
  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  retire_held: assert property (@(posedge clk) disable iff (rst)
    leave_valid |-> hr_held[leave_port] != '0 && cells_held[leave_port] >= 12'(leave_ncells))
    else $error("admission: retire of port %0d with nothing held", leave_port);

  side_limit: assert property (@(posedge clk) disable iff (rst)
    side_held[0] <= 9'(HR_CELLS) && side_held[1] <= 9'(HR_CELLS))
    else $error("admission: a side holds more than %0d headroom cells", HR_CELLS);
`endif

endmodule
/* verilator lint_on DECLFILENAME */

// =============================================================================
// Release 2.1 ports, every frame green
// =============================================================================
module admission
  import switch_pkg::*;
(
  /* verilator lint_off SYNCASYNCNET */
  input  logic clk, rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic    commit_valid,
  input  commit_t commit,
  output logic    commit_ready,
  output logic        ftc_valid,  output ft_commit_t  ftc,   input logic ftc_ready,
  output logic        free_valid, output chain_free_t free,  input logic free_ready,
  output logic [1:0]      copy_valid,
  output copy_req_t [1:0] copy,
  input  logic [1:0]      copy_ready,
  input  logic    retire_valid,
  input  retire_t retire,
  input  logic [7:0]        port_down,
  input  logic [7:0][11:0]  cfg_cell_limit,
  input  logic [7:0][8:0]   cfg_hr_quota,
  output logic [7:0][8:0]   hr_quota_eff,
  output logic [7:0][8:0]   hr_held,
  output logic [7:0][11:0]  cells_held,
  input  logic         rule_we,
  input  logic [9:0]   rule_index,
  input  logic [1:0]   rule_ttl_dec,
  output logic              ev_valid,
  output logic [PORT_W-1:0] ev_in_port,
  output logic              ev_no_cell,
  output logic              ev_abort,
  output logic              ev_no_copy,
  output logic [7:0]        ev_drop_down,
  output logic [1:0][7:0]   ev_drop_ttl,
  output logic [7:0]        ev_drop_limit,
  output logic [7:0]        ev_drop_quota
);

  /* verilator lint_off PINCONNECTEMPTY */
  admission_core core (
    .commit_color      (GREEN),
    .cfg_yellow_limit  ({8{12'hFFF}}),
    .ev_drop_yellow    (),
    .commit_trap       ('0),
    .lq_valid          (),
    .lq_desc           (),
    .lq_ccm            (),
    .lq_room_ccm       (1'b0),
    .lq_room_host      (1'b0),
    .ev_trap_ccm_drop  (),
    .ev_trap_host_drop (),
    .ev_cfm_filtered   (),
    .*
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
