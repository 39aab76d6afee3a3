// =============================================================================
// classifier_trap.sv : trap of CFM, slow protocols and LLDP
// =============================================================================

module classifier_trap
  import switch_pkg::*;
(
  /* verilator lint_off SYNCASYNCNET */
  input  logic               clk, rst,
  /* verilator lint_on SYNCASYNCNET */
  // from the cell writer
  input  logic               in_valid,
  input  commit_t            in_commit,
  output logic               in_ready,
  // to the meter, cls.meter cleared for a trapped frame
  output logic               out_valid,
  output commit_t            out_commit,
  input  logic               out_ready,
  // trap decision of the frame that admission takes from the meter
  input  logic               adm_take,
  output trap_t              adm_trap,
  // configuration
  input  logic [7:0]         cfg_trap_slow,
  input  logic [7:0]         cfg_trap_lldp,
  input  logic               mep_key_we,
  input  logic [MEP_W-1:0]   mep_key_index,
  input  mep_key_t           mep_key
);

  // A CFM frame is compared with the keys over three cycles, a third of them
  // in each. The ring holds two spare keys, never enabled, so that its length
  // is a multiple of three.
  localparam int PHASES   = 3;
  localparam int RING     = PHASES * ((LOCAL_MEPS + PHASES - 1) / PHASES);
  localparam int MATCHERS = RING / PHASES;
  localparam int RING_W   = $clog2(RING);
  localparam int FIFO     = 16;
  localparam int FIFO_W   = $clog2(FIFO);

  // A key in the ring carries its port one-hot, so that the ports refusing a
  // CFM frame are an AND-OR of the comparator hits.
  typedef struct packed {
    logic                 enable;
    logic [NUM_PORTS-1:0] port_hot;
    logic [11:0]          vid;
    logic [2:0]           mel;
  } ring_key_t;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  logic [7:0] trap_slow, trap_lldp;

  always_ff @(posedge clk) begin
    trap_slow <= cfg_trap_slow;
    trap_lldp <= cfg_trap_lldp;
  end

  // ---------------------------------------------------------------------------
  // MEP key ring
  // ---------------------------------------------------------------------------
  // The keys rotate by one place every cycle, so comparators at every third
  // place see each key once in any three cycles, and a write needs a port at
  // one place only. A write waits until its key passes that place, at most
  // RING cycles. The keys, the ring position and a waiting write are kept
  // through rst, as the MEP table is, and start at zero from power-up.
  ring_key_t         ring [RING];
  logic [RING_W-1:0] ring_head;                 // key index at place 0
  logic              write_valid;
  logic [MEP_W-1:0]  write_index;
  ring_key_t         write_key;
  logic              write_now;

  initial begin
    for (int k = 0; k < RING; k++)
      ring[k] = '0;
    ring_head   = '0;
    write_valid = 1'b0;
  end

  assign write_now = write_valid && ring_head == RING_W'(write_index);

  always_ff @(posedge clk) begin
    for (int k = 0; k < RING - 1; k++)
      ring[k] <= ring[k+1];
    ring[RING-1] <= write_now ? write_key : ring[0];
    ring_head    <= ring_head == RING_W'(RING - 1) ? '0 : ring_head + 1'b1;

    if (mep_key_we && !rst)
      write_valid <= 1'b1;
    else if (write_now)
      write_valid <= 1'b0;
    if (mep_key_we && !rst) begin
      write_index <= mep_key_index;
      write_key   <= '{enable:   mep_key.enable,
                       port_hot: NUM_PORTS'(1) << mep_key.port,
                       vid:      mep_key.vid,
                       mel:      mep_key.mel};
    end
  end

  // ---------------------------------------------------------------------------
  // Header fields of the offered frame
  // ---------------------------------------------------------------------------
  // Each EtherType position is compared on its own and the tag count picks
  // the result, which is smaller than picking the bytes first.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HDR_BYTES-1:0][7:0] in_byte;            // bytes 12 to 23 only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]                type_cfm, opcode_ccm;
  logic [2:0][2:0]           level_at;
  logic [1:0]                in_tags;
  logic                      in_good, in_untagged;

  assign in_byte = in_commit.hdr;

  for (genvar n = 0; n < 3; n++) begin : g_position
    assign type_cfm[n]   = {in_byte[12 + 4*n], in_byte[13 + 4*n]} == 16'h8902;
    assign opcode_ccm[n] = in_byte[15 + 4*n] == 8'd1;
    assign level_at[n]   = in_byte[14 + 4*n][7:5];
  end

  assign in_tags     = in_commit.cls.ntags == 2'd3 ? 2'd2 : in_commit.cls.ntags;
  assign in_good     = in_commit.reason == END_GOOD;
  assign in_untagged = in_commit.cls.ntags == 2'd0;

  // ---------------------------------------------------------------------------
  // Match stage
  // ---------------------------------------------------------------------------
  // The stage registers follow the offered commit while the stage is empty,
  // and the output stage follows the match stage while it is empty, so no
  // wide load enable hangs on a handshake.
  logic        m_valid, m_done;
  logic [1:0]  m_phase;
  commit_t     m_commit;
  logic        m_cfm, m_ccm, m_slow, m_lldp;
  logic [2:0]  m_level;
  logic [11:0] m_vid;
  logic        o_valid;
  logic        move;

  assign in_ready = !rst && !m_valid;
  assign m_done   = m_valid && (!m_cfm || m_phase >= 2'(PHASES - 1));
  assign move     = m_done && !o_valid;

  always_ff @(posedge clk) begin
    if (!m_valid) begin
      m_commit <= in_commit;
      m_cfm    <= in_good && type_cfm[in_tags];
      m_ccm    <= opcode_ccm[in_tags];
      m_slow   <= in_good && in_untagged && {in_byte[12], in_byte[13]} == 16'h8809
                  && trap_slow[in_commit.port];
      m_lldp   <= in_good && in_untagged && {in_byte[12], in_byte[13]} == 16'h88CC
                  && trap_lldp[in_commit.port];
      m_level  <= level_at[in_tags];
      m_vid    <= in_untagged ? 12'd0 : {in_byte[14][3:0], in_byte[15]};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      m_valid <= 1'b0;
      m_phase <= '0;
    end else begin
      if (in_valid && in_ready)
        m_valid <= 1'b1;
      else if (move)
        m_valid <= 1'b0;
      if (!m_valid)
        m_phase <= '0;
      else if (m_cfm && m_phase != 2'(PHASES))
        m_phase <= m_phase + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Key match
  // ---------------------------------------------------------------------------
  // A comparator hits on an enabled key with the frame's outer VID and a MEL
  // at or above the frame's. The two-bit equalities and the level test are
  // kept as nets, because ABC otherwise maps the comparators about a third
  // larger.
  logic [MATCHERS-1:0] vid_hit, vid_hit_q;
  logic                comparing;

  assign comparing = m_valid && m_cfm && m_phase != 2'(PHASES);

  for (genvar j = 0; j < MATCHERS; j++) begin : g_match
    logic [13:0]           key_bits, frame_bits;
    (* keep *) logic [6:0] pair_equal;
    (* keep *) logic       level_ok;

    assign key_bits   = {1'b1, ring[PHASES*j].enable, ring[PHASES*j].vid};
    assign frame_bits = {2'b11, m_vid};

    for (genvar k = 0; k < 7; k++) begin : g_pair
      assign pair_equal[k] = key_bits[2*k +: 2] == frame_bits[2*k +: 2];
    end

    assign level_ok   = ring[PHASES*j].mel >= m_level;
    assign vid_hit[j] = &pair_equal && level_ok;
  end

  // The ports of the hitting keys gather a cycle after their compare, when
  // each key has moved down one place. The key that was at place 0 may have
  // been replaced at the top of the ring, so its port is taken from a
  // register.
  logic [NUM_PORTS-1:0] first_hot;
  logic                 gather, gather_first, gather_last;
  logic [NUM_PORTS-1:0] block, block_next;

  always_ff @(posedge clk) begin
    vid_hit_q <= vid_hit;
    first_hot <= ring[0].port_hot;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      gather       <= 1'b0;
      gather_first <= 1'b0;
      gather_last  <= 1'b0;
    end else begin
      gather       <= comparing;
      gather_first <= comparing && m_phase == 2'd0;
      gather_last  <= comparing && m_phase == 2'(PHASES - 1);
    end
  end

  always_comb begin
    block_next = gather_first ? '0 : block;
    block_next |= vid_hit_q[0] ? first_hot : '0;
    for (int j = 1; j < MATCHERS; j++)
      block_next |= vid_hit_q[j] ? ring[PHASES*j - 1].port_hot : '0;
  end

  always_ff @(posedge clk)
    if (gather)
      block <= block_next;

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------
  // A CFM frame that moves in right after its last compare waits one cycle
  // for the last ports to gather.
  commit_t              o_commit;
  logic                 o_ccm, o_slow, o_lldp, o_wait;
  logic [NUM_PORTS-1:0] o_block;
  logic [11:0]          o_vid;
  logic                 cfm_trapped;
  trap_t                decision;
  logic                 leave;

  always_ff @(posedge clk) begin
    if (!o_valid) begin
      o_commit <= m_commit;
      o_ccm    <= m_ccm;
      o_slow   <= m_slow;
      o_lldp   <= m_lldp;
      o_vid    <= m_vid;
    end
    if (!o_valid || o_wait)
      o_block <= !m_cfm && !o_wait ? '0 : gather_last ? block_next : block;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      o_valid <= 1'b0;
      o_wait  <= 1'b0;
    end else begin
      if (move)
        o_valid <= 1'b1;
      else if (leave)
        o_valid <= 1'b0;
      o_wait <= move && comparing;
    end
  end

  // The class and VID of a frame that is not trapped are left as decoded.
  assign cfm_trapped = o_block[o_commit.port];
  assign decision    = '{trapped:   o_slow || o_lldp || cfm_trapped,
                         tclass:    trap_class_t'({o_slow || o_lldp, o_lldp || (!o_slow && !o_ccm)}),
                         vid:       o_vid,
                         cfm_block: cfm_trapped ? '0 : o_block};

  assign out_valid = o_valid && !o_wait;
  assign leave     = out_valid && out_ready;

  always_comb begin
    out_commit = o_commit;
    if (decision.trapped)
      out_commit.cls.meter = '0;
  end

  // ---------------------------------------------------------------------------
  // Decisions in meter order
  // ---------------------------------------------------------------------------
  trap_t             fifo [FIFO];
  logic [FIFO_W-1:0] fifo_wr, fifo_rd;

  always_ff @(posedge clk)
    if (leave)
      fifo[fifo_wr] <= decision;

  assign adm_trap = fifo[fifo_rd];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fifo_wr <= '0;
      fifo_rd <= '0;
    end else begin
      if (leave)
        fifo_wr <= fifo_wr + 1'b1;
      if (adm_take)
        fifo_rd <= fifo_rd + 1'b1;
    end
  end

`ifndef SYNTHESIS
  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Immediate assertions on the clock edge, so that every operand is the value
  // before the edge in every simulator.
  logic [FIFO_W:0] fifo_count;

  always @(posedge clk or posedge rst)
    if (rst) fifo_count <= '0;
    else     fifo_count <= fifo_count + (FIFO_W+1)'(leave) - (FIFO_W+1)'(adm_take);

  always @(posedge clk) begin
    if (!rst) begin
      trap_fifo_room: assert (!leave || fifo_count < (FIFO_W+1)'(FIFO) || adm_take)
        else $error("classifier_trap: decision FIFO overflow");
      trap_fifo_order: assert (!adm_take || fifo_count != '0)
        else $error("classifier_trap: admission took a frame that has no decision");
    end
    key_write_spacing: assert (!mep_key_we || !write_valid || write_now)
      else $error("classifier_trap: MEP key write %0d before the previous one reached the ring",
                  mep_key_index);
  end
`endif

endmodule
