// =============================================================================
// tb_oam.sv : OAM unit against a cycle model of the specification
// =============================================================================

`timescale 1ns/1ps

module tb_oam;
  import switch_pkg::*;

  // Figures of the specification typed in, so that a changed package constant
  // shows as a mismatch.
  localparam int     TICK      = 78125;
  localparam int     SLOT      = 1220;
  localparam int     SKIP      = 93750;
  localparam int     LOC_Q     = 14;
  localparam int     GAP_TOP   = 65535;
  localparam int     RX_WORDS  = 1024;
  localparam int     RX_FRAMES = 7;
  localparam int     QUARTER [8] = '{0, 1, 3, 30, 300, 3000, 18000, 180000};
  localparam int     PRINT_MAX = 30;

  // Bounds taken from the unit documents
  localparam int     TBL_BOUND   = 32;    // table answer after the take
  localparam int     SETTLE      = 400;   // a CCM's effects after its last beat
  localparam int     SWEEP_SPAN  = 1500;  // tick start to the end of the sweep

  // ---------------------------------------------------------------------------
  // Clock, run options
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  always #5 clk = ~clk;

  string       group_name = "";
  int unsigned seed = 1;
  bit          long_run = 1'b0;
  bit          trace = 1'b0;
  int          trace_port = -1;
  bit          rx_alone_on = 1'b0;

  // ---------------------------------------------------------------------------
  // Unit inputs and outputs
  // ---------------------------------------------------------------------------
  logic              rst = 1'b1;
  logic              reset_pending = 1'b0, write_busy;
  logic              init_done;
  logic [7:0]        port_down = '0;
  logic [7:0][47:0]  cfg_oam_mac = '0;
  logic              tbl_valid = 1'b0, tbl_write = 1'b0;
  logic [3:0]        tbl_code = '0;
  logic [7:0]        tbl_index = '0;
  logic [255:0]      tbl_wdata = '0;
  logic              tbl_ready, tbl_rsp_valid;
  logic [255:0]      tbl_rsp_data;
  logic              reg_valid = 1'b0, reg_write = 1'b0;
  logic [15:0]       reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  logic [31:0]       reg_rdata;
  logic              mep_key_we;
  logic [MEP_W-1:0]  mep_key_index;
  mep_key_t          mep_key;
  logic              lp_ccm_valid = 1'b0, lp_host_valid = 1'b0;
  local_beat_t       lp_beat = '0;
  local_desc_t       lp_desc = '0;
  logic              lp_ccm_ready;
  logic [9:0]        lp_host_room;
  logic [7:0]        ccm_offer, host_offer, ccm_ready, host_ready, grant, frame_written;
  logic [8:0]        host_words;
  logic              stream_valid;
  tx_word_t          stream_word;
  logic [7:0]        ev_ccm_rx, ev_host_rx_drop, ev_host_skip, ev_ccm_drop, ev_ccm_replace;
  logic              irq_host_rx, irq_host_tx, irq_defect;

  logic              unit_clk;
  assign unit_clk = clk & !rx_alone_on;

  oam dut (
    .clk (unit_clk),
    .*
  );

  // Insertion points with packer and TX FIFO stand-ins
  logic [7:0]        port_rst = '0;
  tx_word_t          pk_word [8];
  logic [7:0]        pk_valid = '0, pk_ready;
  tx_word_t          fifo_word [8];
  logic [7:0]        fifo_valid, fifo_ready = '1;
  logic [9:0]        fifo_free [8];

  for (genvar p = 0; p < 8; p++) begin : point
    tx_insert insert (
      .clk          (unit_clk),
      .rst          (rst || port_rst[p]),
      .pk_word      (pk_word[p]),
      .pk_valid     (pk_valid[p]),
      .pk_ready     (pk_ready[p]),
      .tx_word      (fifo_word[p]),
      .tx_valid     (fifo_valid[p]),
      .tx_ready     (fifo_ready[p]),
      .tx_free      (fifo_free[p]),
      .ccm_offer    (ccm_offer[p]),
      .host_offer   (host_offer[p]),
      .host_words   (host_words),
      .ccm_ready    (ccm_ready[p]),
      .host_ready   (host_ready[p]),
      .grant        (grant[p]),
      .stream_valid (stream_valid),
      .stream_word  (stream_word),
      .ev_oam_frame (frame_written[p])
    );
  end

  // The receive half alone, with the tick and the quarter ends driven here, so
  // that the loss-of-continuity window of every interval code fits in a run.
  logic              ra_clk;
  logic              ra_rst = 1'b1;
  logic              ra_init_done;
  logic              ra_tbl_valid = 1'b0, ra_tbl_write = 1'b0;
  logic [7:0]        ra_tbl_index = '0;
  logic [255:0]      ra_tbl_wdata = '0;
  logic              ra_tbl_ready, ra_tbl_rsp_valid;
  logic [255:0]      ra_tbl_rsp_data;
  logic              ra_reg_valid = 1'b0;
  logic [15:0]       ra_reg_addr = '0;
  logic [31:0]       ra_reg_rdata;
  logic              ra_tick = 1'b0;
  logic [7:1]        ra_quarter_end = '0;
  logic              ra_mep_we = 1'b0;
  logic [MEP_W-1:0]  ra_mep_index = '0;
  mep_cfg_t          ra_mep_cfg = '0;
  logic [63:0]       ra_present_rdi;
  logic              ra_maid_rd_valid;
  logic [9:0]        ra_maid_rd_addr;
  logic [31:0]       ra_maid_rd_data = '0;
  logic              ra_lp_ccm_ready;
  logic [9:0]        ra_lp_host_room;
  logic [7:0]        ra_ev_ccm_rx, ra_ev_host_rx_drop;
  logic              ra_irq_host_rx, ra_irq_defect;

  assign ra_clk = clk & rx_alone_on;

  oam_rx rx_alone (
    .clk             (ra_clk),
    .rst             (ra_rst),
    .init_done       (ra_init_done),
    .tbl_valid       (ra_tbl_valid),
    .tbl_write       (ra_tbl_write),
    .tbl_index       (ra_tbl_index),
    .tbl_wdata       (ra_tbl_wdata),
    .tbl_ready       (ra_tbl_ready),
    .tbl_rsp_valid   (ra_tbl_rsp_valid),
    .tbl_rsp_data    (ra_tbl_rsp_data),
    .reg_valid       (ra_reg_valid),
    .reg_write       (1'b0),
    .reg_addr        (ra_reg_addr),
    .reg_wdata       (32'd0),
    .reg_rdata       (ra_reg_rdata),
    .tick            (ra_tick),
    .quarter_end     (ra_quarter_end),
    .mep_we          (ra_mep_we),
    .mep_index       (ra_mep_index),
    .mep_cfg         (ra_mep_cfg),
    .present_rdi     (ra_present_rdi),
    .maid_rd_valid   (ra_maid_rd_valid),
    .maid_rd_addr    (ra_maid_rd_addr),
    .maid_rd_ready   (1'b1),
    .maid_rd_data    (ra_maid_rd_data),
    .lp_ccm_valid    (1'b0),
    .lp_host_valid   (1'b0),
    .lp_beat         ('0),
    .lp_desc         ('0),
    .lp_ccm_ready    (ra_lp_ccm_ready),
    .lp_host_room    (ra_lp_host_room),
    .ev_ccm_rx       (ra_ev_ccm_rx),
    .ev_host_rx_drop (ra_ev_host_rx_drop),
    .irq_host_rx     (ra_irq_host_rx),
    .irq_defect      (ra_irq_defect)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= PRINT_MAX)
      $display("  error %0t cycle %0d: %s", $time, cyc, text);
  endfunction

  function automatic void check(bit ok, string text);
    checks++;
    if (!ok) fail(text);
  endfunction

  function automatic void note(string text);
    $display("  %s", text);
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rnd32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  // 0 .. n-1
  function automatic int rnd(int n);
    if (n <= 1) return 0;
    return int'(rnd32() % n);
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + rnd(high - low + 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle count
  // ---------------------------------------------------------------------------
  // Inputs are driven at the falling edge and outputs sampled one time unit
  // later, so both belong to the cycle that the next rising edge closes.
  // Cycle 0 is the first cycle with rst low after a core reset.
  longint cyc = -100;
  longint tick_pos = 0;         // cyc mod TICK while out of reset
  longint tick_num = 0;
  int     reset_hold = 0;       // cycles of rst requested
  bit     in_reset = 1'b1;
  event   cycle_evt;

  // ---------------------------------------------------------------------------
  // Register agent
  // ---------------------------------------------------------------------------
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    longint      at;
    int          id;
  } reg_op_t;

  reg_op_t      reg_q [$];
  int           reg_next_id = 0;
  bit           reg_busy = 1'b0;
  reg_op_t      reg_cur;
  longint       reg_issue = 0;
  logic [31:0]  reg_result [int];
  longint       reg_result_cycle [int];

  // ---------------------------------------------------------------------------
  // Table agent
  // ---------------------------------------------------------------------------
  typedef struct {
    bit           write;
    logic [3:0]   code;
    logic [7:0]   index;
    logic [255:0] data;
    longint       at;
    int           id;
  } tbl_op_t;

  tbl_op_t      tbl_q [$];
  int           tbl_next_id = 0;
  bit           tbl_active = 1'b0, tbl_taken = 1'b0;
  tbl_op_t      tbl_cur;
  longint       tbl_start = 0, tbl_take_cycle = 0;
  logic [255:0] tbl_result [int];
  longint       tbl_result_take [int];
  longint       tbl_result_rsp [int];

  // ---------------------------------------------------------------------------
  // Local port agent
  // ---------------------------------------------------------------------------
  typedef struct {
    bit          ccm;            // 1 CCM to the receiver, 0 host frame
    byte         bytes [];
    local_desc_t desc;
    int          err_beat;       // beat with err set, -1 none
    longint      at;             // earliest start
    int          lead;           // cycles from the start decision to sof
    int          gap_max;        // random idle cycles between beats, 0..gap_max
    int          avail;          // percent of cycles with a read slot, 0 uses gap_max
    bit          flex;           // valid or error CCM, whichever the receiver decides
    int          id;
  } lp_frame_t;

  lp_frame_t    lp_q [$];
  int           lp_next_id = 0;
  bit           lp_active = 1'b0;
  lp_frame_t    lp_cur;
  int           lp_beat_index = 0, lp_wait = 0;
  longint       lp_sof_cycle [int];
  longint       lp_eof_cycle [int];
  longint       lp_start_cycle [int];
  longint       lp_last_eof = -1;

  // ---------------------------------------------------------------------------
  // Packer and TX FIFO stand-ins
  // ---------------------------------------------------------------------------
  // A packer offers data frames of random length with a word in a cycle at the
  // rate given. The TX FIFO holds 512 words and its MAC sends one word every 3
  // cycles with 6 words of preamble, FCS and gap after each frame, whole
  // frames only, unless the port is paused.
  localparam int FIFO_WORDS = 512;

  typedef struct {
    int     port;
    longint first_cycle;
    longint last_cycle;
    byte    bytes [];
  } fifo_frame_t;

  int          data_rate [8];        // percent of cycles with a packer word on offer
  bit          paused [8];
  byte         data_q [8][$][];      // data frames offered, in order
  int          data_word [8];        // next word of data_q[p][0] to offer
  int          data_sent [8];
  int          fifo_count [8];
  int          fifo_frames [8][$];   // words of each whole frame in the FIFO
  int          fifo_partial [8];     // words of the frame being written
  int          mac_wait [8];
  int          free_seen [8];        // free words at the end of the previous cycle
  byte         fifo_cur [8][$];
  longint      fifo_first [8];
  fifo_frame_t oam_frames [$];
  int          data_frames_ok = 0;
  bit          pk_taken [8];
  byte         data_expect [8][$][];  // data frames taken by the insertion point, not yet in the FIFO

  // ---------------------------------------------------------------------------
  // Event monitors
  // ---------------------------------------------------------------------------
  typedef struct {
    longint cycle;
    int     port;
  } port_event_t;

  port_event_t ev_ccm_rx_log [$];
  port_event_t ev_host_rx_drop_log [$];
  port_event_t ev_host_skip_log [$];
  port_event_t ev_ccm_drop_log [$];
  port_event_t ev_ccm_replace_log [$];
  longint      irq_host_rx_log [$];
  longint      irq_host_tx_log [$];
  longint      irq_defect_log [$];

  typedef struct {
    longint    cycle;
    int        index;
    mep_key_t  key;
  } key_event_t;
  key_event_t  key_log [$];

  // ---------------------------------------------------------------------------
  // Reference model state
  // ---------------------------------------------------------------------------
  typedef struct {
    bit          loc;
    bit          rdi;
    logic [1:0]  ps;
    logic [2:0]  is;
    bit          seen;
    int          timer;
    int          gaps;
    int unsigned last;
  } rstate_t;

  typedef struct {
    bit on;
    int timer;
    int code;
  } dtimer_t;

  typedef struct {
    longint cycle;
    int     mep;
    int     old_bits;
    int     new_bits;
  } change_t;

  typedef struct {
    longint      due;
    int          mep;
    int          port;
    int unsigned seq;
    bit          rdi;
    bit          rdi_either;     // presentRDI changed too close to the due time
    bit          dropped;
    byte         bytes [];
  } ccm_expect_t;

  typedef struct {
    int          length;
    int          port;
    int          tclass;
    int          vid;
    byte         bytes [];
  } rx_frame_t;

  mep_cfg_t    m_cfg   [64];
  byte         m_maid  [64][48];
  int unsigned m_seq   [64];
  int          m_count [64];
  dtimer_t     m_err   [64];
  dtimer_t     m_xcon  [64];
  logic [4:0]  m_def   [64];
  longint      m_rdi_change [64];
  logic [63:0] m_changed = '0;
  change_t     changes [$];
  rmep_cfg_t   r_cfg   [256];
  rstate_t     r_st    [256];
  ccm_expect_t expect_ccm [8][$];
  ccm_expect_t sent_log [$];
  rx_frame_t   rx_buffer [$];
  int          rx_pending_words = 0;   // host frames started, not yet whole

  // host transmit model
  logic [31:0] tx_window [384];
  bit          tx_busy = 1'b0;
  logic [7:0]  tx_mask = '0;
  int          tx_length = 0;
  longint      tx_command_at = 0;
  logic [7:0]  tx_sent = '0, tx_skipped = '0, tx_pending = '0;
  bit          tx_done = 1'b0, tx_error = 1'b0;

  typedef struct {
    int     entry;
    int     id;
    longint cycle;      // eof, filled in when known
  } keep_record_t;
  keep_record_t keep_log [$];

  // options of the model that a group may change
  bit          model_on = 1'b1;
  bit          check_ccm_stream = 1'b1;
  int          rdi_window = 700;    // presentRDI change to a due time, either value allowed

  // ---------------------------------------------------------------------------
  // Frame helpers
  // ---------------------------------------------------------------------------
  function automatic int ticks_of(int code);
    return 4 * QUARTER[code];
  endfunction

  function automatic void put16(ref byte f [], input int at, input int value);
    f[at]     = byte'(value >> 8);
    f[at + 1] = byte'(value);
  endfunction

  function automatic void put32(ref byte f [], input int at, input int unsigned value);
    for (int i = 0; i < 4; i++) f[at + i] = byte'(value >> (24 - 8 * i));
  endfunction

  typedef struct {
    int          mel;
    bit          rdi;
    int          interval;
    int unsigned seq;
    int          mepid;
    int          vid;           // 0 untagged
    bit          tpid_s;
    int          pcp;
    logic [47:0] smac;
    int          port_status;   // -1 leaves the TLV out
    int          if_status;     // -1 leaves the TLV out
    int          opcode;
    int          tlv_offset;
    bit          inner_tag;     // a second tag (0x8100, VID inner_vid)
    int          inner_vid;
    bit          extra_tlv;     // an unknown TLV ahead of the status TLVs
  } ccm_fields_t;

  function automatic ccm_fields_t ccm_defaults();
    ccm_fields_t c;
    c.mel = 0; c.rdi = 0; c.interval = 1; c.seq = 0; c.mepid = 1; c.vid = 0;
    c.tpid_s = 0; c.pcp = 0; c.smac = 48'h02_00_00_00_00_01;
    c.port_status = 2; c.if_status = 1; c.opcode = 1; c.tlv_offset = 70;
    c.inner_tag = 0; c.inner_vid = 0; c.extra_tlv = 0;
    return c;
  endfunction

  // CCM of interface section 10.2, with options for a far end
  function automatic void build_ccm(input ccm_fields_t c, input byte maid [48], output byte f []);
    int n, p, size;
    n = (c.vid != 0 ? 4 : 0) + (c.inner_tag ? 4 : 0);
    size = 89 + n + (c.extra_tlv ? 7 : 0) + (c.port_status >= 0 ? 4 : 0) + (c.if_status >= 0 ? 4 : 0);
    if (size < 60) size = 60;
    f = new [size];
    foreach (f[i]) f[i] = 8'h00;
    f[0] = 8'h01; f[1] = 8'h80; f[2] = 8'hC2; f[3] = 8'h00; f[4] = 8'h00;
    f[5] = byte'(8'h30 | c.mel);
    for (int i = 0; i < 6; i++) f[6 + i] = byte'(c.smac >> (40 - 8 * i));
    p = 12;
    if (c.vid != 0) begin
      put16(f, p, c.tpid_s ? 16'h88A8 : 16'h8100);
      put16(f, p + 2, (c.pcp << 13) | c.vid);
      p += 4;
    end
    if (c.inner_tag) begin
      put16(f, p, 16'h8100);
      put16(f, p + 2, c.inner_vid);
      p += 4;
    end
    put16(f, p, 16'h8902);
    f[p + 2] = byte'(c.mel << 5);
    f[p + 3] = byte'(c.opcode);
    f[p + 4] = byte'((c.rdi << 7) | c.interval);
    f[p + 5] = byte'(c.tlv_offset);
    put32(f, p + 6, c.seq);
    put16(f, p + 10, c.mepid);
    for (int i = 0; i < 48; i++) f[p + 12 + i] = maid[i];
    p = p + 6 + c.tlv_offset;
    if (c.extra_tlv) begin
      f[p] = 8'd31; put16(f, p + 1, 4); f[p + 3] = 8'hAA; f[p + 4] = 8'h55; f[p + 5] = 8'h02; f[p + 6] = 8'h02;
      p += 7;
    end
    if (c.port_status >= 0) begin
      f[p] = 8'd2; put16(f, p + 1, 1); f[p + 3] = byte'(c.port_status); p += 4;
    end
    if (c.if_status >= 0) begin
      f[p] = 8'd4; put16(f, p + 1, 1); f[p + 3] = byte'(c.if_status); p += 4;
    end
    f[p] = 8'd0;
  endfunction

  // The CCM that MEP m sends, from the model's tables
  function automatic void mep_ccm(input int m, input int unsigned seq, input bit rdi, input bit port_up,
                                  output byte f []);
    ccm_fields_t c;
    byte maid [48];
    c = ccm_defaults();
    c.mel = m_cfg[m].mel; c.rdi = rdi; c.interval = m_cfg[m].interval; c.seq = seq;
    c.mepid = m_cfg[m].mepid; c.vid = m_cfg[m].vid; c.tpid_s = m_cfg[m].tpid_s; c.pcp = m_cfg[m].pcp;
    c.smac = cfg_oam_mac[m_cfg[m].port];
    c.port_status = 2; c.if_status = port_up ? 1 : 2;
    for (int i = 0; i < 48; i++) maid[i] = m_maid[m][i];
    build_ccm(c, maid, f);
  endfunction

  function automatic string hex_bytes(input byte f [], input int from, input int count);
    string s = "";
    for (int i = from; i < from + count && i < f.size(); i++) s = {s, $sformatf("%02x", f[i])};
    return s;
  endfunction

  // ---------------------------------------------------------------------------
  // Table words
  // ---------------------------------------------------------------------------
  function automatic logic [255:0] mep_words(mep_cfg_t c);
    logic [255:0] d = '0;
    d[12:0]  = c.mepid;
    d[18:16] = c.mel;
    d[22:20] = c.interval;
    d[26:24] = c.pcp;
    d[27]    = c.tpid_s;
    d[28]    = c.rdi_host;
    d[29]    = c.rdi_auto;
    d[31]    = c.enable;
    d[43:32] = c.vid;
    d[50:48] = c.port;
    return d;
  endfunction

  function automatic logic [255:0] rmep_words(rmep_cfg_t c);
    logic [255:0] d = '0;
    d[12:0]  = c.mepid;
    d[21:16] = c.mep;
    d[31]    = c.enable;
    return d;
  endfunction

  function automatic logic [255:0] maid_words(input byte maid [48], input int half);
    logic [255:0] d = '0;
    for (int k = 0; k < 6; k++)
      for (int j = 0; j < 4; j++)
        d[32 * k + 31 - 8 * j -: 8] = maid[24 * half + 4 * k + j];
    return d;
  endfunction

  function automatic logic [31:0] remote_data1(rstate_t s);
    logic [31:0] d = '0;
    d[0]     = s.loc;
    d[1]     = s.rdi;
    d[3:2]   = s.ps;
    d[6:4]   = s.is;
    d[7]     = s.seen;
    d[11:8]  = 4'(s.timer);
    d[31:16] = 16'(s.gaps);
    return d;
  endfunction

  function automatic mep_cfg_t mep_make(int port, int vid, int mel, int mepid, int interval);
    mep_cfg_t c = '0;
    c.enable = 1'b1; c.port = 3'(port); c.vid = 12'(vid); c.mel = 3'(mel);
    c.mepid = 13'(mepid); c.interval = 3'(interval);
    return c;
  endfunction

  function automatic rmep_cfg_t rmep_make(int mep, int mepid);
    rmep_cfg_t c;
    c.enable = 1'b1; c.mep = 6'(mep); c.mepid = 13'(mepid);
    return c;
  endfunction

  function automatic void maid_make(input int variant, output byte maid [48]);
    // format 1 (MD name absent), short format 2 (character string), padded with 0
    maid[0] = 8'h01; maid[1] = 8'h02; maid[2] = 8'd8;
    for (int i = 3; i < 48; i++) maid[i] = 8'h00;
    for (int i = 0; i < 8; i++) maid[3 + i] = byte'(8'h41 + ((variant + i) % 26));
    maid[11] = byte'(variant);
    maid[47] = byte'(variant * 7 + 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Model: defects
  // ---------------------------------------------------------------------------
  function automatic logic [4:0] defect_bits(int m);
    logic [4:0] d = '0;
    int enabled = 0, ps_bad = 0;
    for (int r = 0; r < 256; r++) begin
      if (!r_cfg[r].enable || r_cfg[r].mep != 6'(m) || !r_counted[r]) continue;
      enabled++;
      if (r_st[r].rdi) d[0] = 1'b1;
      if (r_st[r].is != 3'd0 && r_st[r].is != 3'd1) d[1] = 1'b1;
      if (r_st[r].ps != 2'd0 && r_st[r].ps != 2'd2) ps_bad++;
      if (r_st[r].loc) d[2] = 1'b1;
    end
    if (enabled > 0 && ps_bad == enabled) d[1] = 1'b1;
    d[3] = m_err[m].on;
    d[4] = m_xcon[m].on;
    return d;
  endfunction

  function automatic int highest(logic [4:0] d);
    for (int b = 4; b >= 0; b--) if (d[b]) return b + 1;
    return 0;
  endfunction

  function automatic bit present_rdi_of(int m);
    return m_def[m][4:1] != 4'd0;
  endfunction

  function automatic bit rdi_sent_of(int m);
    return m_cfg[m].rdi_auto ? present_rdi_of(m) : m_cfg[m].rdi_host;
  endfunction

  // presentRDI as oam_tx sees it in cycle t: an operation in stage 0 in cycle i
  // changes present_rdi in cycle i + 6
  bit     m_present_old [64];
  function automatic bit present_seen(int m, longint t);
    return t >= m_rdi_change[m] + 6 ? present_rdi_of(m) : m_present_old[m];
  endfunction

  // t is the cycle of the pipeline operation that made the change
  function automatic void recompute(int m, longint t);
    logic [4:0] d = defect_bits(m);
    if (d != m_def[m]) begin
      change_t c;
      c.cycle = t; c.mep = m; c.old_bits = m_def[m]; c.new_bits = d;
      changes.push_back(c);
      if ((d[4:1] != 0) != (m_def[m][4:1] != 0)) begin
        m_present_old[m] = present_seen(m, t);
        m_rdi_change[m] = t;
      end
      m_def[m] = d;
      m_changed[m] = 1'b1;
    end
  endfunction

  function automatic void recompute_all(longint t);
    for (int m = 0; m < 64; m++) recompute(m, t);
  endfunction

  function automatic rstate_t rstate_start();
    rstate_t s;
    s.loc = 0; s.rdi = 0; s.ps = 0; s.is = 0; s.seen = 0; s.timer = 0; s.gaps = 0; s.last = 0;
    return s;
  endfunction

  // ---------------------------------------------------------------------------
  // Model: host operations
  // ---------------------------------------------------------------------------
  // A MEP write takes effect for the transmit half and the receiver's checks
  // when it is taken, and clears the CCM defects with its configuration
  // operation. A remote entry write keys the receiver when it is taken and
  // restarts the entry with its row A operation.
  typedef struct {
    int          entry;
    rmep_cfg_t   cfg;
  } pend_write_t;

  typedef struct {
    int          entry;
    int unsigned seq;
    bit          rdi;
    int          ps;
    int          is;
  } pend_valid_t;

  typedef struct {
    int          mep;
    bit          xcon;
    int          code;
  } pend_defect_t;

  typedef struct {
    int          entry;
    rmep_cfg_t   cfg;
    rstate_t     st;
  } read_snap_t;

  read_snap_t   read_snaps [$];     // remote entries as their read operations found them

  // a CCM judged under an old or a new MEP configuration: valid for entry
  // `entry`, or an error CCM of MEP `mep`
  typedef struct {
    pend_valid_t v;
    int          mep;
    int          code;
  } pend_flex_t;
  pend_flex_t   pend_flex [$];
  int           flex_valid = 0, flex_error = 0;
  pend_write_t  pend_write [$];
  pend_valid_t  pend_valid [$];
  pend_defect_t pend_defect [$];
  int           pend_cfg [$];
  rmep_cfg_t    r_key [256];        // keys as the receiver matches them
  bit           r_counted [256];    // the entry is in its MEP's counts
  logic [7:1]   sweep_quarters;

  function automatic void model_mep_write(int m, mep_cfg_t c, longint t);
    m_cfg[m] = c;
    m_seq[m] = 0;
    m_count[m] = 0;
    pend_cfg.push_back(m);
  endfunction

  function automatic void model_rmep_write(int r, rmep_cfg_t c, longint t);
    pend_write_t w;
    w.entry = r; w.cfg = c;
    r_key[r] = c;
    pend_write.push_back(w);
  endfunction

  function automatic void model_core_reset();
    for (int m = 0; m < 64; m++) begin
      m_seq[m] = 0; m_count[m] = 0;
      m_err[m].on = 0; m_xcon[m].on = 0; m_def[m] = '0; m_rdi_change[m] = -1000000;
    end
    for (int r = 0; r < 256; r++) begin
      r_st[r] = rstate_start();
      r_cfg[r] = r_key[r];
    end
    for (int m = 0; m < 64; m++) m_present_old[m] = 0;
    pend_write.delete();
    pend_valid.delete();
    pend_defect.delete();
    pend_cfg.delete();
    pend_flex.delete();
    read_snaps.delete();
    for (int r = 0; r < 256; r++) r_counted[r] = 1;
    m_changed = '0;
    rx_buffer.delete();
    tx_busy = 0; tx_mask = '0; tx_length = 0; tx_sent = '0; tx_skipped = '0; tx_pending = '0;
    tx_done = 0; tx_error = 0;
    for (int p = 0; p < 8; p++) expect_ccm[p].delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Model: transmit visit and sweep
  // ---------------------------------------------------------------------------
  // present_rdi is taken in cycle V, port_down and the source address in V + 5
  bit visit_rdi, visit_rdi_either;

  function automatic void model_visit_start(int m, longint t);
    visit_rdi = m_cfg[m].rdi_auto ? present_seen(m, t) : m_cfg[m].rdi_host;
    visit_rdi_either = 0;
  endfunction

  function automatic void model_visit(int m, longint t);
    ccm_expect_t e;
    int code = m_cfg[m].interval;
    if (!m_cfg[m].enable || code == 0) return;
    if (m_count[m] != 0) begin
      m_count[m]--;
      return;
    end
    m_count[m] = ticks_of(code) - 1;
    e.due = t; e.mep = m; e.port = m_cfg[m].port; e.seq = m_seq[m];
    e.rdi = visit_rdi;
    e.rdi_either = visit_rdi_either;
    e.dropped = port_down[e.port];
    mep_ccm(m, e.seq, e.rdi, 1'b1, e.bytes);
    m_seq[m]++;
    expect_ccm[e.port].push_back(e);
    sent_log.push_back(e);
  endfunction

  // ---------------------------------------------------------------------------
  // Model: operations of the remote entry pipeline
  // ---------------------------------------------------------------------------
  // Every change of remote and MEP defect state is applied in the cycle in
  // which its operation is in stage 0 of the pipeline (op_valid, op_kind,
  // op_row, op_mep of the receive half), so the model takes the same order as
  // the unit. The schedule of those cycles is checked separately.
  typedef struct {
    longint cycle;
    string  kind;
    int     row;
    int     mep;
  } op_record_t;

  op_record_t op_log [$];
  bit         op_log_on = 1'b0;
  int         op_errors = 0;

  function automatic void op_fail(string text);
    op_errors++;
    fail(text);
  endfunction

  function automatic void sweep_entry(int r);
    int m, code;
    if (!r_cfg[r].enable) return;
    m = r_cfg[r].mep;
    code = m_cfg[m].interval;
    if (!m_cfg[m].enable || code == 0 || !sweep_quarters[code]) return;
    if (r_st[r].timer < LOC_Q) r_st[r].timer++;
    if (r_st[r].timer >= LOC_Q) r_st[r].loc = 1;
  endfunction

  function automatic void sweep_mep(int m);
    if (m_err[m].on && sweep_quarters[m_err[m].code]) begin
      m_err[m].timer++;
      if (m_err[m].timer >= LOC_Q) m_err[m].on = 0;
    end
    if (m_xcon[m].on && sweep_quarters[m_xcon[m].code]) begin
      m_xcon[m].timer++;
      if (m_xcon[m].timer >= LOC_Q) m_xcon[m].on = 0;
    end
  endfunction

  function automatic void model_op(string kind, int row, int mep, longint t);
    int r = row % 256;
    case (kind)
      "OP_INIT_A": begin
        r_st[r] = rstate_start();
        r_counted[r] = 1;
        sweep_quarters = '1;
        sweep_entry(r);
        recompute(r_cfg[r].mep, t);
      end
      "OP_INIT_MEP": begin
        m_err[mep].on = 0; m_xcon[mep].on = 0;
      end
      "OP_SWEEP_A": begin
        sweep_entry(r);
        recompute(r_cfg[r].mep, t);
      end
      "OP_SWEEP_MEP": begin
        sweep_mep(mep);
        recompute(mep, t);
      end
      "OP_MEP_CFG": begin
        if (pend_cfg.size() == 0 || pend_cfg[0] != mep)
          op_fail($sformatf("OP_MEP_CFG of MEP %0d, model waits for %0d", mep,
                            pend_cfg.size() ? pend_cfg[0] : -1));
        else void'(pend_cfg.pop_front());
        m_err[mep].on = 0; m_xcon[mep].on = 0;
        recompute(mep, t);
      end
      "OP_XCON", "OP_ERROR": begin
        if (kind == "OP_ERROR" && pend_flex.size() != 0 && pend_flex[0].mep == mep
            && (pend_defect.size() == 0 || pend_defect[0].mep != mep)) begin
          pend_flex_t x = pend_flex.pop_front();
          m_err[mep].on = 1; m_err[mep].timer = 0; m_err[mep].code = x.code;
          flex_error++;
          recompute(mep, t);
        end else if (pend_defect.size() == 0 || pend_defect[0].mep != mep || pend_defect[0].xcon != (kind == "OP_XCON"))
          op_fail($sformatf("%s of MEP %0d that the model did not expect", kind, mep));
        else begin
          pend_defect_t d = pend_defect.pop_front();
          if (d.xcon) begin m_xcon[mep].on = 1; m_xcon[mep].timer = 0; m_xcon[mep].code = d.code; end
          else        begin m_err[mep].on = 1;  m_err[mep].timer = 0;  m_err[mep].code = d.code;  end
          recompute(mep, t);
        end
      end
      "OP_CCM_A": begin
        if ((pend_valid.size() == 0 || pend_valid[0].entry != r) && pend_flex.size() != 0 && pend_flex[0].v.entry == r)
        begin
          pend_valid.push_front(pend_flex[0].v);
          void'(pend_flex.pop_front());
          flex_valid++;
        end
        if (pend_valid.size() == 0 || pend_valid[0].entry != r)
          op_fail($sformatf("OP_CCM_A of entry %0d that the model did not expect", r));
        else begin
          pend_valid_t v = pend_valid.pop_front();
          if (r_st[r].seen && v.seq != r_st[r].last + 1 && r_st[r].gaps < GAP_TOP) r_st[r].gaps++;
          r_st[r].last = v.seq;
          r_st[r].seen = 1;
          r_st[r].timer = 0;
          r_st[r].loc = 0;
          r_st[r].rdi = v.rdi;
          r_st[r].ps = 2'(v.ps);
          r_st[r].is = 3'(v.is);
          recompute(r_cfg[r].mep, t);
        end
      end
      "OP_WRITE_A": begin
        if (pend_write.size() == 0 || pend_write[0].entry != r)
          op_fail($sformatf("OP_WRITE_A of entry %0d that the model did not expect", r));
        else begin
          pend_write_t w = pend_write.pop_front();
          int old_mep = r_cfg[r].mep;
          r_cfg[r] = w.cfg;
          r_st[r] = rstate_start();
          r_counted[r] = 0;
          recompute(old_mep, t);
        end
      end
      "OP_WRITE_B": begin
        r_counted[r] = 1;
        recompute(r_cfg[r].mep, t);
      end
      "OP_READ_A": begin
        read_snap_t n;
        n.entry = r; n.cfg = r_cfg[r]; n.st = r_st[r];
        read_snaps.push_back(n);
      end
      default: ;
    endcase
  endfunction

  // stage 0 of the receive half's pipeline, sampled every cycle
  function automatic void sample_pipeline();
    op_record_t o;
    string kind;
    if (rx_alone_on) return;
    kind = dut.rx.op_valid ? dut.rx.op_kind.name() : "";

    // The receive time holds only without MAID port stalls, register or table
    // traffic, MEP writes and other operations until the check ends.
    if (!dut.rx.maid_rd_ready || dut.rx.reg_valid || dut.rx.tbl_valid || dut.rx.mep_we
        || kind != "" && kind != "OP_CCM_A" && kind != "OP_CCM_B" && kind != "OP_XCON" && kind != "OP_ERROR")
      foreach (rx_timing[i])
        if (rx_timing[i].quiet && cyc <= rx_timing[i].eof + rx_timing[i].check_time + 2) begin
          rx_timing[i].quiet = 0;
          latency_disturbed++;
        end
    if (kind == "OP_CCM_B" || kind == "OP_XCON" || kind == "OP_ERROR") rx_last_op = cyc;
    if (kind == "") return;
    foreach (rx_timing[i])
      if (rx_timing_match(rx_timing[i], kind)) begin
        if (rx_timing[i].quiet) begin
          longint want = rx_timing[i].eof + rx_timing[i].check_time + 2;
          latency_checked++;
          if (kind == "OP_CCM_B") latency_valid++;
          latency_terms[rx_timing[i].term] = latency_terms.exists(rx_timing[i].term)
                                             ? latency_terms[rx_timing[i].term] + 1 : 1;
          check(cyc == want, $sformatf("%s of entry %0d, MEP %0d in cycle %0d for a last beat in %0d, %0d expected",
                                       kind, rx_timing[i].entry, rx_timing[i].mep, cyc, rx_timing[i].eof, want));
        end
        rx_timing.delete(i);
        break;
      end
    o.cycle = cyc;
    o.kind = dut.rx.op_kind.name();
    o.row = int'(dut.rx.op_row);
    o.mep = int'(dut.rx.op_mep);
    if (op_log_on) op_log.push_back(o);
    if (model_on) model_op(o.kind, o.row, o.mep, cyc);
  endfunction

  // ---------------------------------------------------------------------------
  // Model: receiver
  // ---------------------------------------------------------------------------
  typedef enum int {RX_VALID, RX_ERROR, RX_XCON, RX_HOST, RX_HOST_DROP, RX_BAD} rx_result_t;

  typedef struct {
    rx_result_t result;
    int         mep;
    int         entry;
    int         key;          // first remote entry of {MEP, MEPID}, -1 for none
    int         tlvs;         // TLVs before the End TLV
    bit         tlv_end;      // walk ended on an End TLV
    bit         mel_low;
  } rx_outcome_t;

  function automatic int host_words_of(int length);
    return (length + 3) / 4;
  endfunction

  function automatic int rx_used_words();
    int w = 0;
    foreach (rx_buffer[i]) w += host_words_of(rx_buffer[i].length);
    return w;
  endfunction

  // an unmatched CCM goes in with a frame to spare, a word to spare and fewer
  // than two held
  function automatic bit rx_room_for(int length);
    int held = 0;
    foreach (rx_buffer[i]) if (rx_buffer[i].tclass == 0) held++;
    return held < 2 && rx_buffer.size() <= RX_FRAMES - 2 && RX_WORDS - rx_used_words() > host_words_of(length);
  endfunction

  function automatic rx_outcome_t model_rx(input byte f [], input int length, input int port, input int vid,
                                           input bit err, input longint t);
    rx_outcome_t o;
    int off, et, cfm, mel, flags, tlv, mepid, m, p;
    int unsigned seq;
    int ps = 0, is = 0;
    byte maid [48];
    o.mep = -1; o.entry = -1; o.key = -1; o.tlvs = 0; o.tlv_end = 0; o.mel_low = 0;
    if (err) begin
      o.result = RX_BAD;
      return o;
    end
    off = 12;
    et = {f[off], f[off + 1]};
    if (et == 16'h8100 || et == 16'h88A8) begin
      off += 4;
      et = {f[off], f[off + 1]};
      if (et == 16'h8100) off += 4;
    end
    cfm = off + 2;
    mel = (f[cfm] >> 5) & 7;
    flags = f[cfm + 2];
    tlv = f[cfm + 3];
    seq = {f[cfm + 4], f[cfm + 5], f[cfm + 6], f[cfm + 7]};
    mepid = {f[cfm + 8], f[cfm + 9]} & 16'h1FFF;
    for (int i = 0; i < 48; i++) maid[i] = (cfm + 10 + i < length) ? f[cfm + 10 + i] : 8'h00;
    p = cfm + 4 + tlv;
    while (p < length) begin
      int ty = f[p];
      int len;
      if (ty == 0) begin
        o.tlv_end = 1;
        break;
      end
      if (p + 2 >= length) break;
      o.tlvs++;
      len = {f[p + 1], f[p + 2]};
      if (p + 3 < length && len >= 1) begin
        if (ty == 2) ps = f[p + 3] & 3;
        if (ty == 4) is = f[p + 3] & 7;
      end
      p += 3 + len;
    end
    // MEP of the port and VID with the lowest MEL at or above the CCM's
    m = -1;
    for (int i = 0; i < 64; i++) begin
      if (!m_cfg[i].enable || m_cfg[i].port != 3'(port) || m_cfg[i].vid != 12'(vid) || m_cfg[i].mel < 3'(mel))
        continue;
      if (m < 0 || m_cfg[i].mel < m_cfg[m].mel) m = i;
    end
    if (m < 0) begin
      rx_frame_t h;
      if (rx_room_for(length)) begin
        h.length = length; h.port = port; h.tclass = 0; h.vid = vid; h.bytes = new [length];
        for (int i = 0; i < length; i++) h.bytes[i] = f[i];
        rx_buffer.push_back(h);
        o.result = RX_HOST;
      end else
        o.result = RX_HOST_DROP;
      return o;
    end
    o.mep = m;
    begin
      bit maid_ok = 1;
      int code;
      for (int i = 0; i < 48; i++) if (maid[i] != m_maid[m][i]) maid_ok = 0;
      for (int i = 0; i < 256; i++)
        if (o.key < 0 && r_key[i].enable && r_key[i].mep == 6'(m) && r_key[i].mepid == 13'(mepid)) o.key = i;
      if (mel < m_cfg[m].mel || !maid_ok) begin
        o.result = RX_XCON;
        o.mel_low = mel < m_cfg[m].mel;
      end else begin
        int r = -1;
        for (int i = 0; i < 256; i++)
          if (r < 0 && r_key[i].enable && r_key[i].mep == 6'(m) && r_key[i].mepid == 13'(mepid)) r = i;
        if (mepid == m_cfg[m].mepid || r < 0) o.result = RX_ERROR;
        else if ((flags & 7) != m_cfg[m].interval) o.result = RX_ERROR;
        else begin
          pend_valid_t v;
          o.result = RX_VALID;
          o.entry = r;
          v.entry = r; v.seq = seq; v.rdi = flags[7]; v.ps = ps; v.is = is;
          pend_valid.push_back(v);
        end
      end
      code = flags & 7;
      if (code == 0) code = m_cfg[m].interval;
      if (code == 0) code = 7;
      if (o.result == RX_XCON || o.result == RX_ERROR) begin
        pend_defect_t d;
        d.mep = m; d.xcon = o.result == RX_XCON; d.code = code;
        pend_defect.push_back(d);
      end
    end
    return o;
  endfunction

  // Cycles from a CCM's last beat to the end of its checks in a quiet unit.
  // Its first operation is in stage 0 two cycles later.
  function automatic int rx_check_time(rx_outcome_t o);
    int walk = 26 + 5 * o.tlvs;
    int first_row = 31 + 5 * o.tlvs > 32 ? 31 + 5 * o.tlvs : 32;
    int search;
    int x;
    if (o.mel_low) return 29;
    if (o.key < 0) search = first_row + 31 > 44 ? first_row + 31 : 44;
    else if (o.key < 128) search = 29 + o.key / 8;
    else search = first_row + o.key / 4 - 32 > 44 ? first_row + o.key / 4 - 32 : 44;
    x = 41;
    if (walk > x) x = walk;
    if (search > x) x = search;
    return x;
  endfunction

  function automatic string rx_check_term(rx_outcome_t o);
    int x = rx_check_time(o);
    if (o.mel_low) return "MEL";
    if (x == 26 + 5 * o.tlvs && x > 41) return "R";
    if (x == 41) return "41";
    if (o.key < 0) return "K none";
    return o.key < 128 ? "K below 128" : "K from 128";
  endfunction

  // a valid CCM of the entry that the table gives, whose interval may or may
  // not be its MEP's when the receiver checks it
  function automatic void flex_rx(input byte f [], input int port, input int vid);
    pend_flex_t x;
    int off = 12 + ({f[12], f[13]} == 16'h8100 || {f[12], f[13]} == 16'h88A8 ? 4 : 0);
    int cfm = off + 2;
    int mepid = {f[cfm + 8], f[cfm + 9]} & 16'h1FFF;
    int m = -1, r = -1;
    for (int i = 0; i < 64; i++)
      if (m < 0 && m_cfg[i].enable && m_cfg[i].port == 3'(port) && m_cfg[i].vid == 12'(vid)) m = i;
    for (int i = 0; i < 256; i++)
      if (r < 0 && r_key[i].enable && r_key[i].mep == 6'(m) && r_key[i].mepid == 13'(mepid)) r = i;
    x.v.entry = r;
    x.v.seq = {f[cfm + 4], f[cfm + 5], f[cfm + 6], f[cfm + 7]};
    x.v.rdi = f[cfm + 2][7];
    x.v.ps = 2;
    x.v.is = 1;
    x.mep = m;
    x.code = f[cfm + 2] & 7;
    pend_flex.push_back(x);
  endfunction

  // ---------------------------------------------------------------------------
  // Scheduling limits of the local port stand-in
  // ---------------------------------------------------------------------------
  // Outside the race groups a CCM never ends near a tick start, so that its
  // remote entry update and the sweep are in a known order.
  bit  lp_avoid_sweep = 1'b1;
  int  lead_max = 10;
  int  lp_avail = 0;        // read slots of the local reader in percent, 0 for random gaps
  int  lp_lead = -1;        // fixed start-to-sof delay, -1 for random
  bit  lp_flex = 1'b0;      // CCMs sent now race a MEP write

  function automatic bit near_sweep(longint pos);
    return pos < SWEEP_SPAN || pos >= TICK - SETTLE - 300;
  endfunction

  function automatic int frame_beats(int length);
    return (length + 15) / 16;
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle loop: drive
  // ---------------------------------------------------------------------------
  function automatic void drive_registers();
    reg_valid = 1'b0;
    reg_write = 1'b0;
    if (!reg_busy && reg_q.size() != 0 && reg_q[0].at <= cyc && !in_reset) begin
      reg_cur = reg_q.pop_front();
      reg_valid = 1'b1;
      reg_write = reg_cur.write;
      reg_addr = reg_cur.addr;
      reg_wdata = reg_cur.data;
      reg_busy = 1'b1;
      reg_issue = cyc;
      if (trace) $display("  trace %0d: register %s %04x %08x", cyc, reg_cur.write ? "write" : "read", reg_cur.addr,
                          reg_cur.data);
    end
  endfunction

  function automatic void drive_table();
    if (!tbl_active && tbl_q.size() != 0 && tbl_q[0].at <= cyc && !in_reset) begin
      tbl_cur = tbl_q.pop_front();
      tbl_active = 1'b1;
      tbl_taken = 1'b0;
      tbl_start = cyc;
      tbl_write = tbl_cur.write;
      tbl_code = tbl_cur.code;
      tbl_index = tbl_cur.index;
      tbl_wdata = tbl_cur.data;
    end
    tbl_valid = tbl_active && !tbl_taken;
  endfunction

  function automatic local_beat_t beat_of(lp_frame_t f, int i);
    local_beat_t b = '0;
    int n = frame_beats(f.bytes.size());
    for (int k = 0; k < 16; k++)
      b.data[8 * k +: 8] = (16 * i + k < f.bytes.size()) ? f.bytes[16 * i + k] : byte'(rnd32());
    b.sof = i == 0;
    b.eof = i == n - 1;
    b.last = (i == n - 1) ? 4'((f.bytes.size() - 1) % 16) : 4'd0;
    b.err = f.err_beat == i;
    return b;
  endfunction

  function automatic void drive_local();
    lp_ccm_valid = 1'b0;
    lp_host_valid = 1'b0;
    if (in_reset) begin
      lp_active = 1'b0;
      return;
    end
    if (!lp_active && lp_q.size() != 0 && lp_q[0].at <= cyc && lp_last_eof < cyc) begin
      lp_frame_t f = lp_q[0];
      bit go;
      go = f.ccm ? lp_ccm_ready : int'(lp_host_room) >= host_words_of(f.bytes.size()) + 1;
      if (go && lp_avoid_sweep && f.ccm && near_sweep(tick_pos + f.lead + 3 * frame_beats(f.bytes.size()))) go = 0;
      if (go) begin
        lp_cur = lp_q.pop_front();
        lp_active = 1'b1;
        lp_beat_index = 0;
        lp_wait = lp_cur.lead;
        lp_start_cycle[lp_cur.id] = cyc;
      end
    end
    if (lp_active) begin
      if (lp_wait > 0) begin
        lp_wait--;
      end else begin
        lp_beat = beat_of(lp_cur, lp_beat_index);
        lp_desc = lp_cur.desc;
        lp_ccm_valid = lp_cur.ccm;
        lp_host_valid = !lp_cur.ccm;
        if (lp_beat_index == 0) begin
          lp_sof_cycle[lp_cur.id] = cyc;
          if (trace) $display("  trace %0d: frame %0d sof, %0d bytes, ccm %0d port %0d vid %0d ready %0d",
                              cyc, lp_cur.id, lp_cur.bytes.size(), lp_cur.ccm, lp_cur.desc.port, lp_cur.desc.vid,
                              lp_ccm_ready);
        end
        lp_beat_index++;
        if (lp_cur.avail > 0) begin
          lp_wait = 0;
          while (rnd(100) >= lp_cur.avail) lp_wait++;
        end else
          lp_wait = rnd(lp_cur.gap_max + 1);
        if (lp_beat_index == frame_beats(lp_cur.bytes.size())) begin
          lp_active = 1'b0;
          lp_eof_cycle[lp_cur.id] = cyc;
          lp_last_eof = cyc;
        end
      end
    end
  endfunction

  function automatic void drive_insertion();
    for (int p = 0; p < 8; p++) begin
      fifo_ready[p] = fifo_count[p] < FIFO_WORDS;
      fifo_free[p] = 10'(free_seen[p] > 0 ? free_seen[p] - 1 : 0);
      if (pk_taken[p]) begin
        pk_valid[p] = 1'b0;
        pk_taken[p] = 1'b0;
      end
      if (in_reset || port_rst[p]) begin
        pk_valid[p] = 1'b0;
        continue;
      end
      if (!pk_valid[p] && data_q[p].size() != 0 && rnd(100) < data_rate[p]) begin
        tx_word_t w = '0;
        int n = data_q[p][0].size();
        int k = data_word[p];
        for (int j = 0; j < 4; j++) if (4 * k + j < n) w.data[8 * j +: 8] = data_q[p][0][4 * k + j];
        w.eof = 4 * k + 4 >= n;
        w.last_lane = w.eof ? 2'((n - 1) % 4) : 2'd0;
        pk_word[p] = w;
        pk_valid[p] = 1'b1;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle loop: sample
  // ---------------------------------------------------------------------------
  function automatic void sample_registers();
    if (reg_busy && cyc == reg_issue + 2) begin
      reg_result[reg_cur.id] = reg_rdata;
      reg_result_cycle[reg_cur.id] = cyc;
      reg_busy = 1'b0;
    end
  endfunction

  function automatic void sample_table();
    if (tbl_ready && (tbl_code == 4'd6 || tbl_code == 4'd7) && !in_reset) begin
      longint pos = tick_pos % SLOT;
      if (tick_pos / SLOT < 64 && pos == 0 || tick_pos / SLOT < 64 && pos >= SLOT - 15 && tick_pos / SLOT < 63
          || tick_pos >= TICK - 15)
        fail($sformatf("tbl_ready of the transmit half %0d cycles into tick %0d, at or within 15 cycles before a visit",
                       tick_pos, tick_num));
    end
    if (tbl_valid && tbl_ready) begin
      tbl_taken = 1'b1;
      tbl_take_cycle = cyc;
    end
    if (tbl_rsp_valid) begin
      if (!tbl_active || !tbl_taken) begin
        fail("tbl_rsp_valid without a taken operation");
      end else begin
        tbl_result[tbl_cur.id] = tbl_rsp_data;
        tbl_result_take[tbl_cur.id] = tbl_take_cycle;
        tbl_result_rsp[tbl_cur.id] = cyc;
        tbl_active = 1'b0;
        tbl_taken = 1'b0;
      end
    end
    if (tbl_active && tbl_taken && cyc - tbl_take_cycle > TBL_BOUND) begin
      fail($sformatf("table code %0d index %0d: no answer %0d cycles after the take", tbl_cur.code,
                     tbl_cur.index, TBL_BOUND));
      tbl_result[tbl_cur.id] = '0;
      tbl_result_take[tbl_cur.id] = tbl_take_cycle;
      tbl_result_rsp[tbl_cur.id] = -1;
      tbl_active = 1'b0;
      tbl_taken = 1'b0;
    end
    if (tbl_active && !tbl_taken && cyc - tbl_start > 2000) begin
      fail($sformatf("table code %0d index %0d: not taken in 2,000 cycles", tbl_cur.code, tbl_cur.index));
      tbl_result[tbl_cur.id] = '0;
      tbl_result_take[tbl_cur.id] = -1;
      tbl_result_rsp[tbl_cur.id] = -1;
      tbl_active = 1'b0;
    end
  endfunction

  // hook for the receive model, set by the local port stand-in at each eof
  rx_outcome_t rx_outcomes [int];
  bit          rx_model_on = 1'b1;

  longint ready_wait_max = 0;     // last beat of a CCM to lp_ccm_ready again
  longint ready_eof = -1;

  // rule checks of the receive half: ev_ccm_rx in the cycle after a CCM's
  // last beat, and in a quiet unit its first operation in cycle E + X + 2
  typedef struct {
    longint eof;
    int     port;
    int     entry;      // row of OP_CCM_B
    int     mep;        // MEP of OP_XCON or OP_ERROR
    string  kind;       // first operation, "flex" for OP_CCM_B or OP_ERROR
    int     check_time; // X
    bit     quiet;
    string  term;       // term that gives X
  } rx_timing_t;
  rx_timing_t rx_timing [$];
  int         latency_checked = 0;
  int         latency_valid = 0;
  int         latency_disturbed = 0;
  int         latency_terms [string];
  longint     rx_last_op = -10000;
  bit         check_rx_latency = 1'b1;   // off where table operations race the receiver

  function automatic bit rx_timing_match(rx_timing_t x, string kind);
    if (x.eof <= cyc - 3000) return 0;
    if (kind == "OP_CCM_B")
      return (x.kind == kind || x.kind == "flex") && x.entry == int'(dut.rx.op_row) - 256;
    if (kind == "OP_XCON" || kind == "OP_ERROR")
      return (x.kind == kind || x.kind == "flex" && kind == "OP_ERROR") && x.mep == int'(dut.rx.op_mep);
    return 0;
  endfunction

  // Every earlier CCM has given its operation, or gives none and ended long
  // enough ago, so that the receiver is idle.
  function automatic bit rx_idle();
    foreach (rx_timing[i])
      if (rx_timing[i].kind != "" || rx_timing[i].eof > cyc - 150) return 0;
    return cyc - rx_last_op >= 4;
  endfunction

  function automatic void sample_local();
    if (lp_ccm_valid && lp_beat.eof) ready_eof = cyc;
    else if (ready_eof >= 0 && lp_ccm_ready) begin
      if (cyc - ready_eof > ready_wait_max) ready_wait_max = cyc - ready_eof;
      ready_eof = -1;
    end
    if (lp_ccm_valid && lp_beat.sof && !lp_ccm_ready && lp_start_cycle[lp_cur.id] == cyc)
      fail("lp_ccm_ready fell in the cycle that the CCM started");
    if ((lp_ccm_valid || lp_host_valid) && lp_beat.eof && rx_model_on && model_on) begin
      if (lp_cur.ccm && lp_cur.flex) begin
        rx_timing_t x;
        flex_rx(lp_cur.bytes, lp_cur.desc.port, lp_cur.desc.vid);
        x.eof = cyc; x.port = lp_cur.desc.port; x.quiet = 0; x.kind = "flex"; x.check_time = 0;
        x.entry = pend_flex[$].v.entry; x.mep = pend_flex[$].mep;
        rx_timing.push_back(x);
      end else if (lp_cur.ccm) begin
        rx_timing_t x;
        rx_outcome_t o;
        o = model_rx(lp_cur.bytes, lp_cur.bytes.size(), lp_cur.desc.port, lp_cur.desc.vid, lp_cur.err_beat >= 0, cyc);
        rx_outcomes[lp_cur.id] = o;
        x.eof = cyc; x.port = lp_cur.desc.port; x.entry = o.entry; x.mep = o.mep;
        case (o.result)
          RX_VALID: x.kind = "OP_CCM_B";
          RX_XCON:  x.kind = "OP_XCON";
          RX_ERROR: x.kind = "OP_ERROR";
          default:  x.kind = "";
        endcase
        x.check_time = rx_check_time(o);
        x.term = rx_check_term(o);
        x.quiet = check_rx_latency && !tbl_active && tbl_q.size() == 0 && !near_sweep(tick_pos) && rx_idle()
                  && x.kind != "" && o.tlv_end && lp_cur.bytes.size() <= 512;
        while (rx_timing.size() != 0 && rx_timing[0].eof < cyc - 5000) void'(rx_timing.pop_front());
        rx_timing.push_back(x);
        if (keep_log.size() != 0)
          for (int i = keep_log.size() - 1; i >= 0 && i >= keep_log.size() - 300; i--)
            if (keep_log[i].id == lp_cur.id) keep_log[i].cycle = cyc;
        if (trace) $display("  trace %0d: frame %0d eof, model %0d mep %0d entry %0d", cyc, lp_cur.id,
                            rx_outcomes[lp_cur.id].result, rx_outcomes[lp_cur.id].mep, rx_outcomes[lp_cur.id].entry);
      end else begin
        rx_frame_t h;
        h.length = lp_cur.bytes.size(); h.port = lp_cur.desc.port; h.tclass = lp_cur.desc.tclass;
        h.vid = lp_cur.desc.vid; h.bytes = lp_cur.bytes;
        rx_buffer.push_back(h);
      end
    end
  endfunction

  function automatic void sample_insertion();
    for (int p = 0; p < 8; p++) begin
      // packer word taken; pk_valid falls at the next falling edge
      if (pk_valid[p] && pk_ready[p]) begin
        pk_taken[p] = 1'b1;
        data_word[p]++;
        if (4 * data_word[p] >= data_q[p][0].size()) begin
          data_word[p] = 0;
          data_sent[p]++;
          data_expect[p].push_back(data_q[p].pop_front());
        end
      end
      if (p == trace_port && (pk_valid[p] && pk_ready[p] || fifo_valid[p] && fifo_ready[p] || grant[p] || ccm_offer[p]
                              || host_offer[p] && cyc % 100 == 0))
        $display("  trace %0d: port %0d pk %0d%0d %08x eof %0d fifo %0d%0d %08x eof %0d count %0d free %0d offer %0d%0d ready %0d%0d grant %0d stream %0d",
                 cyc, p, pk_valid[p], pk_ready[p], pk_word[p].data, pk_word[p].eof, fifo_valid[p], fifo_ready[p],
                 fifo_word[p].data, fifo_word[p].eof, fifo_count[p], fifo_free[p], ccm_offer[p], host_offer[p],
                 ccm_ready[p], host_ready[p], grant[p], stream_valid);
      // FIFO write
      if (fifo_valid[p] && fifo_ready[p]) begin
        int lanes = fifo_word[p].eof ? fifo_word[p].last_lane + 1 : 4;
        if (fifo_cur[p].size() == 0) fifo_first[p] = cyc;
        for (int j = 0; j < lanes; j++) fifo_cur[p].push_back(fifo_word[p].data[8 * j +: 8]);
        fifo_count[p]++;
        fifo_partial[p]++;
        if (fifo_word[p].eof) begin
          fifo_frame_t f;
          f.port = p; f.first_cycle = fifo_first[p]; f.last_cycle = cyc;
          f.bytes = new [fifo_cur[p].size()];
          foreach (f.bytes[i]) f.bytes[i] = fifo_cur[p][i];
          fifo_cur[p].delete();
          fifo_frames[p].push_back(fifo_partial[p]);
          fifo_partial[p] = 0;
          classify_frame(f);
        end
      end
      if (paused[p]) latency_exempt[p] = 1'b1;
      // MAC: whole frames, one word every 3 cycles, 6 words between frames
      if (port_rst[p]) begin
        fifo_count[p] = 0; fifo_frames[p].delete(); fifo_partial[p] = 0; fifo_cur[p].delete(); mac_wait[p] = 0;
      end else if (mac_wait[p] > 0) begin
        mac_wait[p]--;
      end else if (!paused[p] && fifo_frames[p].size() != 0) begin
        fifo_count[p]--;
        fifo_frames[p][0]--;
        mac_wait[p] = 2;
        if (fifo_frames[p][0] == 0) begin
          void'(fifo_frames[p].pop_front());
          mac_wait[p] = 2 + 18;
        end
      end
      free_seen[p] = FIFO_WORDS - fifo_count[p];
    end
  endfunction

  function automatic void sample_events();
    for (int p = 0; p < 8; p++) begin
      port_event_t e;
      e.cycle = cyc; e.port = p;
      if (ev_ccm_rx[p]) begin
        bit found = 0;
        foreach (rx_timing[i]) if (!found && rx_timing[i].port == p && rx_timing[i].eof == cyc - 1) found = 1;
        if (model_on && rx_model_on && !found && lp_cur.err_beat < 0)
          fail($sformatf("ev_ccm_rx of port %0d not in the cycle after a CCM's last beat", p));
        ev_ccm_rx_log.push_back(e);
        if (trace) $display("  trace %0d: ev_ccm_rx %0d", cyc, p);
      end
      if (ev_host_rx_drop[p]) ev_host_rx_drop_log.push_back(e);
      if (ev_host_skip[p]) ev_host_skip_log.push_back(e);
      if (ev_ccm_drop[p]) begin
        ev_ccm_drop_log.push_back(e);
        check_ccm_drop(p);
      end
      if (ev_ccm_replace[p]) ev_ccm_replace_log.push_back(e);
    end
    if (irq_host_rx) begin
      irq_host_rx_log.push_back(cyc);
      if (trace) $display("  trace %0d: irq_host_rx", cyc);
    end
    if (trace && ev_host_rx_drop != 0) $display("  trace %0d: ev_host_rx_drop %b", cyc, ev_host_rx_drop);
    if (trace && irq_defect) $display("  trace %0d: irq_defect", cyc);
    if (irq_host_tx) irq_host_tx_log.push_back(cyc);
    if (irq_defect) irq_defect_log.push_back(cyc);
    if (mep_key_we) begin
      key_event_t k;
      k.cycle = cyc; k.index = mep_key_index; k.key = mep_key;
      key_log.push_back(k);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Transmit checks
  // ---------------------------------------------------------------------------
  // Every frame written into a TX FIFO is the next data frame of its port, a
  // CCM that the model made due for the port, or the host frame of the
  // command. CCMs of a port leave in due order, and one that is passed over
  // must have been replaced (ev_ccm_replace) or dropped for a down port.
  int     ccm_bound = 2664;            // due visit to the first FIFO word on a port never paused
  bit     latency_exempt [8];          // the port has been paused
  int     ccm_checked = 0;
  int     host_checked = 0;
  int     replaced_seen [8];           // CCMs passed over by a later one
  longint ccm_latency_max = 0;
  int     host_sent_to [8];            // host frames of the current command per port

  function automatic bit same_bytes(input byte a [], input byte b [], input int rdi_at = -1);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) begin
      if (i == rdi_at) begin
        if (a[i][6:0] != b[i][6:0]) return 0;
      end else if (a[i] != b[i]) return 0;
    end
    return 1;
  endfunction

  function automatic void classify_frame(fifo_frame_t f);
    int p = f.port;
    if (data_expect[p].size() != 0 && same_bytes(f.bytes, data_expect[p][0])) begin
      void'(data_expect[p].pop_front());
      data_frames_ok++;
      return;
    end
    if (data_expect[p].size() != 0 && f.bytes.size() > 13 && f.bytes[1] == 8'hDA && f.bytes[2] == 8'h7A) begin
      fail($sformatf("port %0d: data frame in the FIFO at %0d differs from the packer's next frame", p,
                     f.first_cycle));
      void'(data_expect[p].pop_front());
      return;
    end
    oam_frames.push_back(f);
    if (f.bytes.size() >= 6 && f.bytes[0] == 8'h01 && f.bytes[1] == 8'h80 && f.bytes[2] == 8'hC2
        && f.bytes[3] == 8'h00 && f.bytes[4] == 8'h00 && f.bytes[5][7:4] == 4'h3)
      match_ccm(f);
    else
      match_host(f);
  endfunction

  function automatic void match_ccm(fifo_frame_t f);
    int p = f.port;
    int hit = -1;
    if (!check_ccm_stream || !model_on) return;
    foreach (expect_ccm[p][i])
      if (hit < 0 && !expect_ccm[p][i].dropped
          && same_bytes(f.bytes, expect_ccm[p][i].bytes, expect_ccm[p][i].rdi_either ? f.bytes.size() - 81 : -1))
        hit = i;
    if (hit < 0) begin
      fail($sformatf("port %0d: CCM in the FIFO at %0d that no visit made due", p, f.first_cycle));
      if (errors <= PRINT_MAX) begin
        $display("    got  %s", hex_bytes(f.bytes, 0, f.bytes.size()));
        if (expect_ccm[p].size() != 0) $display("    next %s", hex_bytes(expect_ccm[p][0].bytes, 0, expect_ccm[p][0].bytes.size()));
      end
      return;
    end
    for (int i = 0; i < hit; i++) begin
      if (expect_ccm[p][0].dropped)
        fail($sformatf("port %0d: CCM of MEP %0d due at %0d for a down port gave no ev_ccm_drop", p,
                       expect_ccm[p][0].mep, expect_ccm[p][0].due));
      else
        replaced_seen[p]++;
      void'(expect_ccm[p].pop_front());
    end
    begin
      ccm_expect_t e = expect_ccm[p].pop_front();
      longint latency = f.first_cycle - e.due;
      ccm_checked++;
      if (latency > ccm_latency_max) ccm_latency_max = latency;
      check(latency >= 0 && (latency <= ccm_bound || latency_exempt[p]),
            $sformatf("port %0d MEP %0d: CCM due at %0d enters the FIFO at %0d, %0d cycles later", p, e.mep, e.due,
                      f.first_cycle, latency));
    end
  endfunction

  function automatic void match_host(fifo_frame_t f);
    int p = f.port;
    byte want [];
    host_checked++;
    want = new [tx_length];
    for (int i = 0; i < tx_length; i++) want[i] = tx_window[i / 4][31 - 8 * (i % 4) -: 8];
    if (!same_bytes(f.bytes, want)) begin
      fail($sformatf("port %0d: frame in the FIFO at %0d is neither data, a CCM nor the host frame", p,
                     f.first_cycle));
      if (errors <= PRINT_MAX) begin
        $display("    got  %s", hex_bytes(f.bytes, 0, f.bytes.size() < 64 ? f.bytes.size() : 64));
        $display("    host %s", hex_bytes(want, 0, want.size() < 64 ? want.size() : 64));
      end
    end
    host_sent_to[p]++;
  endfunction

  function automatic void check_ccm_drop(int p);
    if (!model_on) return;
    if (expect_ccm[p].size() == 0 || !expect_ccm[p][0].dropped) begin
      fail($sformatf("ev_ccm_drop of port %0d with no CCM due on a down port", p));
      return;
    end
    check(cyc == expect_ccm[p][0].due + 10,
          $sformatf("port %0d: ev_ccm_drop at %0d for the CCM due at %0d", p, cyc, expect_ccm[p][0].due));
    void'(expect_ccm[p].pop_front());
  endfunction

  // A CCM still expected long after its due time must have been replaced.
  function automatic void check_ccm_overdue();
    // CCMs of a port that has been paused wait as long as the pause lasts
    for (int p = 0; p < 8; p++)
      while (expect_ccm[p].size() != 0 && cyc > expect_ccm[p][0].due + ccm_bound + 2 && !latency_exempt[p]) begin
        ccm_expect_t e = expect_ccm[p].pop_front();
        if (e.dropped)
          fail($sformatf("port %0d: CCM of MEP %0d due at %0d on a down port gave no ev_ccm_drop", p, e.mep, e.due));
        else if (check_ccm_stream)
          fail($sformatf("port %0d: CCM of MEP %0d seq %0d due at %0d not in the FIFO %0d cycles later", p, e.mep,
                         e.seq, e.due, ccm_bound));
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle loop
  // ---------------------------------------------------------------------------
  always @(negedge clk) begin
    if (reset_hold > 0) begin
      rst = 1'b1;
      in_reset = 1'b1;
      reset_hold--;
      cyc = -1 - reset_hold;
      reg_busy = 1'b0;
      tbl_active = 1'b0;
      tbl_taken = 1'b0;
      lp_active = 1'b0;
      for (int p = 0; p < 8; p++) begin
        fifo_cur[p].delete();
        fifo_count[p] -= fifo_partial[p];
        fifo_partial[p] = 0;
        pk_valid[p] = 1'b0;
        pk_taken[p] = 1'b0;
        data_word[p] = 0;
        data_expect[p].delete();
      end
    end else begin
      if (rst) begin
        rst = 1'b0;
        in_reset = 1'b0;
        cyc = 0;
        tick_pos = 0;
        tick_num = 0;
      end else begin
        cyc++;
        tick_pos++;
        if (tick_pos == TICK) begin
          tick_pos = 0;
          tick_num++;
        end
      end
    end

    drive_registers();
    drive_table();
    drive_local();
    drive_insertion();

    #1;

    if (!in_reset) begin
      sample_registers();
      sample_table();
      sample_local();
      sample_insertion();
      sample_events();
      if (model_on) begin
        if (tick_pos % SLOT == 0 && tick_pos / SLOT < 64) model_visit_start(int'(tick_pos / SLOT), cyc);
        if (tick_pos % SLOT == 5 && tick_pos / SLOT < 64) model_visit(int'(tick_pos / SLOT), cyc - 5);
        if (tick_pos == 0) sweep_quarters = quarter_ends_of(tick_num);
        sample_pipeline();
        check_ccm_overdue();
      end
    end
    -> cycle_evt;
  end

  // ---------------------------------------------------------------------------
  // Model hooks of host operations
  // ---------------------------------------------------------------------------
  // A table write enters the model in the cycle that the unit takes it.
  function automatic void model_table_write(tbl_op_t op, longint t);
    case (op.code)
      4'd6: begin
        mep_cfg_t c = '0;
        c.mepid = op.data[12:0]; c.mel = op.data[18:16]; c.interval = op.data[22:20];
        c.pcp = op.data[26:24]; c.tpid_s = op.data[27]; c.rdi_host = op.data[28];
        c.rdi_auto = op.data[29]; c.enable = op.data[31]; c.vid = op.data[43:32]; c.port = op.data[50:48];
        model_mep_write(op.index[5:0], c, t);
      end
      4'd7: begin
        int m = op.index[6:1], h = op.index[0];
        for (int k = 0; k < 6; k++)
          for (int j = 0; j < 4; j++)
            m_maid[m][24 * h + 4 * k + j] = op.data[32 * k + 31 - 8 * j -: 8];
      end
      4'd8: begin
        rmep_cfg_t c;
        c.mepid = op.data[12:0]; c.mep = op.data[21:16]; c.enable = op.data[31];
        model_rmep_write(op.index, c, t);
      end
      default: ;
    endcase
  endfunction

  always @(cycle_evt) begin
    if (tbl_taken && tbl_take_cycle == cyc && tbl_cur.write && model_on) model_table_write(tbl_cur, cyc);
  end

  // ---------------------------------------------------------------------------
  // Script steps
  // ---------------------------------------------------------------------------
  task automatic wait_until(longint c);
    while (cyc < c) begin
      longint n = c - cyc;
      if (n > 3) #((n - 2) * 10 - 5);
      @(cycle_evt);
    end
  endtask

  task automatic wait_cycles(longint n);
    wait_until(cyc + n);
  endtask

  // first cycle of tick k
  function automatic longint tick_cycle(longint k);
    return k * TICK;
  endfunction

  task automatic core_reset(int hold = 8);
    model_core_reset();
    reg_q.delete();
    tbl_q.delete();
    lp_q.delete();
    lp_last_eof = -1;
    reset_hold = hold;
    @(cycle_evt);
    while (in_reset) @(cycle_evt);
  endtask

  task automatic wait_init();
    longint start = cyc;
    while (!init_done && cyc - start < 5000) @(cycle_evt);
    check(init_done == 1'b1, "init_done not set 5,000 cycles after the core reset");
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    reg_op_t op;
    op.write = 0; op.addr = addr; op.data = '0; op.at = 0; op.id = reg_next_id++;
    reg_q.push_back(op);
    while (!reg_result.exists(op.id)) @(cycle_evt);
    data = reg_result[op.id];
    reg_result.delete(op.id);
  endtask

  longint last_write_cycle = 0;   // reg_valid cycle of the last write

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    reg_op_t op;
    op.write = 1; op.addr = addr; op.data = data; op.at = 0; op.id = reg_next_id++;
    reg_q.push_back(op);
    while (!reg_result.exists(op.id)) @(cycle_evt);
    last_write_cycle = reg_result_cycle[op.id] - 2;
    reg_result.delete(op.id);
  endtask

  task automatic write_reg_at(input logic [15:0] addr, input logic [31:0] data, input longint at);
    reg_op_t op;
    op.write = 1; op.addr = addr; op.data = data; op.at = at; op.id = reg_next_id++;
    reg_q.push_back(op);
    while (!reg_result.exists(op.id)) @(cycle_evt);
    last_write_cycle = reg_result_cycle[op.id] - 2;
    reg_result.delete(op.id);
  endtask

  task automatic table_op(input bit write, input int code, input int index, input logic [255:0] data,
                          output logic [255:0] rsp, output longint take, input longint at = 0);
    tbl_op_t op;
    op.write = write; op.code = 4'(code); op.index = 8'(index); op.data = data; op.at = at;
    op.id = tbl_next_id++;
    tbl_q.push_back(op);
    while (!tbl_result.exists(op.id)) @(cycle_evt);
    rsp = tbl_result[op.id];
    take = tbl_result_take[op.id];
    tbl_result.delete(op.id);
  endtask

  task automatic mep_write(input int m, input mep_cfg_t c, input longint at = 0);
    logic [255:0] rsp;
    longint take;
    int keys = key_log.size();
    table_op(1, 6, m, mep_words(c), rsp, take, at);
    wait_cycles(3);
    begin
      bit found = 0;
      for (int i = keys; i < key_log.size(); i++)
        if (key_log[i].index == m && key_log[i].key.enable == c.enable && key_log[i].key.port == c.port
            && key_log[i].key.vid == c.vid && key_log[i].key.mel == c.mel)
          found = 1;
      check(found, $sformatf("MEP %0d write gave no mep_key_we with its key", m));
    end
  endtask

  task automatic maid_write(input int m, input byte maid [48]);
    logic [255:0] rsp;
    longint take;
    table_op(1, 7, 2 * m, maid_words(maid, 0), rsp, take);
    table_op(1, 7, 2 * m + 1, maid_words(maid, 1), rsp, take);
  endtask

  task automatic rmep_write(input int r, input rmep_cfg_t c, input longint at = 0);
    logic [255:0] rsp;
    longint take;
    table_op(1, 8, r, rmep_words(c), rsp, take, at);
  endtask

  task automatic table_read(input int code, input int index, output logic [255:0] data);
    longint take;
    table_op(0, code, index, '0, data, take);
  endtask

  // MEP with its MAID in one step
  task automatic mep_setup(input int m, input mep_cfg_t c, input int maid_variant);
    byte maid [48];
    maid_make(maid_variant, maid);
    maid_write(m, maid);
    mep_write(m, c);
  endtask

  // ---------------------------------------------------------------------------
  // Received CCMs
  // ---------------------------------------------------------------------------
  function automatic local_desc_t desc_of(int length, int port, int vid, int tclass);
    local_desc_t d = '0;
    d.head = 11'(rnd(2046) + 2);
    d.ncells = 5'((length + 63) / 64);
    d.length = 11'(length);
    d.port = 3'(port);
    d.tclass = trap_class_t'(tclass);
    d.vid = 12'(vid);
    return d;
  endfunction

  // queue a frame on the local port; returns its id
  function automatic int lp_send(input byte f [], input bit ccm, input int port, input int vid,
                                 input int tclass = 0, input longint at = 0, input int err_beat = -1,
                                 input int gap_max = 2);
    lp_frame_t x;
    x.ccm = ccm;
    x.bytes = f;
    x.desc = desc_of(f.size(), port, vid, tclass);
    x.err_beat = err_beat;
    x.at = at;
    x.lead = rnd(lead_max + 1);
    x.gap_max = gap_max;
    x.avail = lp_avail;
    x.flex = lp_flex;
    if (lp_lead >= 0) x.lead = lp_lead;
    x.id = lp_next_id++;
    lp_q.push_back(x);
    return x.id;
  endfunction

  // the CCM that a far end of MEP m sends with MEPID mepid
  function automatic void far_ccm(input int m, input int mepid, input int unsigned seq, output byte f [],
                                  input bit rdi = 0, input int port_status = 2, input int if_status = 1);
    ccm_fields_t c = ccm_defaults();
    byte maid [48];
    c.mel = m_cfg[m].mel; c.interval = m_cfg[m].interval; c.seq = seq; c.mepid = mepid;
    c.vid = m_cfg[m].vid; c.tpid_s = m_cfg[m].tpid_s; c.pcp = m_cfg[m].pcp; c.rdi = rdi;
    c.port_status = port_status; c.if_status = if_status;
    c.smac = 48'h0A_00_00_00_00_00 | mepid;
    for (int i = 0; i < 48; i++) maid[i] = m_maid[m][i];
    build_ccm(c, maid, f);
  endfunction

  task automatic lp_wait_done(int id);
    while (!lp_eof_cycle.exists(id)) @(cycle_evt);
  endtask

  task automatic lp_drain();
    while (lp_q.size() != 0 || lp_active) @(cycle_evt);
    wait_cycles(SETTLE);
  endtask

  // ---------------------------------------------------------------------------
  // State comparison
  // ---------------------------------------------------------------------------
  // Reads MEP_STATUS and the remote entries outside the sweep window and
  // compares them with the model.
  task automatic wait_quiet();
    while (near_sweep(tick_pos) || lp_active || lp_q.size() != 0 || cyc - lp_last_eof < SETTLE) @(cycle_evt);
  endtask

  task automatic compare_mep(input int m, input string where);
    logic [31:0] v, want;
    while (near_sweep(tick_pos)) @(cycle_evt);
    read_reg(16'h3000 + 16'(4 * m), v);
    want = {15'd0, rdi_sent_of(m), 5'd0, 3'(highest(m_def[m])), 3'd0, m_def[m]};
    check(v == want, $sformatf("%s: MEP_STATUS(%0d) = %08x, model %08x", where, m, v, want));
  endtask

  // a read answers the entry as its read operation found it
  task automatic compare_remote(input int r, input string where, input bit anytime = 0);
    logic [255:0] d;
    logic [31:0] want1;
    read_snap_t n;
    if (!anytime) while (near_sweep(tick_pos)) @(cycle_evt);
    read_snaps.delete();
    table_read(8, r, d);
    if (read_snaps.size() == 0 || read_snaps[0].entry != r) begin
      fail($sformatf("%s: read of remote %0d with no OP_READ_A of it", where, r));
      return;
    end
    n = read_snaps.pop_front();
    want1 = remote_data1(n.st);
    // the last sequence number of an entry with no valid CCM since its restart is not specified
    check(d[31:0] == rmep_words(n.cfg) && d[63:32] == want1 && (d[95:64] == n.st.last || !n.st.seen)
          && d[255:96] == '0,
          $sformatf("%s: remote %0d = %08x %08x %08x, model %08x %08x %08x", where, r, d[31:0], d[63:32],
                    d[95:64], rmep_words(n.cfg) & 32'hFFFFFFFF, want1, n.st.last));
  endtask

  task automatic compare_changed(input string where);
    logic [31:0] lo, hi;
    read_reg(16'h0630, lo);
    read_reg(16'h0634, hi);
    check({hi, lo} == m_changed, $sformatf("%s: MEP_CHANGED = %08x%08x, model %016x", where, hi, lo, m_changed));
  endtask

  task automatic clear_changed();
    logic [31:0] lo, hi;
    read_reg(16'h0630, lo);
    read_reg(16'h0634, hi);
    write_reg(16'h0630, lo);
    write_reg(16'h0634, hi);
    m_changed &= ~{hi, lo};
  endtask

  // every irq_defect pulse near a model change, and every change with a pulse near it
  int irq_seen_upto = 0, change_seen_upto = 0;

  task automatic compare_irq_defect(input string where, input int window = 0);
    // an operation in stage 0 in cycle i that changes a MEP's defects gives
    // irq_defect in cycle i + 6
    for (int i = change_seen_upto; i < changes.size(); i++) begin
      bit found = 0;
      foreach (irq_defect_log[j])
        if (irq_defect_log[j] >= changes[i].cycle + 6 - window && irq_defect_log[j] <= changes[i].cycle + 6 + window)
          found = 1;
      check(found, $sformatf("%s: MEP %0d defects %05b -> %05b by the operation of cycle %0d, no irq_defect 6 cycles later",
                             where, changes[i].mep, changes[i].old_bits, changes[i].new_bits, changes[i].cycle));
    end
    for (int j = irq_seen_upto; j < irq_defect_log.size(); j++) begin
      bit found = 0;
      foreach (changes[i])
        if (irq_defect_log[j] >= changes[i].cycle + 6 - window && irq_defect_log[j] <= changes[i].cycle + 6 + window)
          found = 1;
      check(found, $sformatf("%s: irq_defect in cycle %0d with no change of defects 6 cycles before", where,
                             irq_defect_log[j]));
    end
    change_seen_upto = changes.size();
    irq_seen_upto = irq_defect_log.size();
  endtask

  task automatic compare_all(input string where, input int meps = 64, input int remotes = 256);
    wait_quiet();
    for (int m = 0; m < meps; m++) if (m_cfg[m].enable) compare_mep(m, where);
    for (int r = 0; r < remotes; r++) if (r_cfg[r].enable) compare_remote(r, where);
    compare_changed(where);
  endtask

  // ---------------------------------------------------------------------------
  // Tick and quarter ends between the halves
  // ---------------------------------------------------------------------------
  bit     tick_check_on = 1'b1;
  longint ticks_seen = 0;

  function automatic logic [7:1] quarter_ends_of(longint k);
    logic [7:1] q;
    for (int c = 1; c <= 7; c++) q[c] = (k % QUARTER[c]) == 0;
    return q;
  endfunction

  always @(cycle_evt) begin
    if (!in_reset && !rx_alone_on && tick_check_on) begin
      if (dut.tick) begin
        ticks_seen++;
        check(tick_pos == 0, $sformatf("tick pulse at %0d cycles into tick %0d", tick_pos, tick_num));
        check(dut.quarter_end == quarter_ends_of(tick_num),
              $sformatf("quarter_end %07b at tick %0d, want %07b", dut.quarter_end, tick_num,
                        quarter_ends_of(tick_num)));
      end else if (tick_pos == 0) begin
        fail($sformatf("no tick pulse at the start of tick %0d", tick_num));
      end
    end
  end

  task automatic check_tick_count(input string where);
    logic [31:0] v;
    longint k;
    while (tick_pos > TICK - 50) @(cycle_evt);
    k = tick_num;
    read_reg(16'h0640, v);
    check(v == 32'(k), $sformatf("%s: TICK_COUNT %0d in tick %0d", where, v, k));
  endtask

  // ---------------------------------------------------------------------------
  // Group helpers
  // ---------------------------------------------------------------------------
  function automatic void set_macs();
    for (int p = 0; p < 8; p++) cfg_oam_mac[p] = 48'h02_1A_2B_3C_40_00 | (48'(p) << 4) | 48'(p);
  endfunction

  // counts of the CCMs that the model made due, per MEP
  function automatic int sent_count(int m, bit dropped_too = 1);
    int n = 0;
    foreach (sent_log[i]) if (sent_log[i].mep == m && (dropped_too || !sent_log[i].dropped)) n++;
    return n;
  endfunction

  task automatic check_seq(input int m, input string where);
    logic [255:0] d;
    table_read(6, m, d);
    check(d[95:64] == m_seq[m] && d[31:0] == mep_words(m_cfg[m])[31:0] && d[63:32] == mep_words(m_cfg[m])[63:32],
          $sformatf("%s: MEP %0d reads %08x %08x seq %0d, model %08x %08x seq %0d", where, m, d[31:0], d[63:32],
                    d[95:64], mep_words(m_cfg[m])[31:0], mep_words(m_cfg[m])[63:32], m_seq[m]));
  endtask

  // ---------------------------------------------------------------------------
  // Group ccm_every_interval
  // ---------------------------------------------------------------------------
  task automatic group_ccm_every_interval();
    int ticks = long_run ? 1203 : 14;
    int meps [$] = '{0, 1, 2, 3, 4, 5, 6, 20, 40, 63};
    int want [int];
    set_macs();
    for (int code = 1; code <= 7; code++) mep_setup(code - 1, mep_make(code - 1, 0, code - 1, 100 + code, code), code);
    mep_setup(20, mep_make(0, 20, 5, 8191, 2), 20);
    mep_setup(40, mep_make(3, 300, 2, 4000, 1), 40);
    mep_setup(63, mep_make(7, 4095, 7, 63, 1), 63);
    core_reset();
    wait_init();
    check_tick_count("tick 0");

    // MEP 12 written after its visit in tick 2 starts at tick 3, MEP 13
    // written before its visit in tick 2 starts in tick 2
    wait_until(tick_cycle(2) + 12 * SLOT + 300);
    mep_setup(12, mep_make(5, 12, 1, 12, 1), 12);
    wait_until(tick_cycle(2) + 13 * SLOT - 600);
    mep_setup(13, mep_make(6, 13, 1, 13, 2), 13);
    meps.push_back(12);
    meps.push_back(13);
    check_tick_count("tick 2");

    wait_until(tick_cycle(ticks) - 200);
    check_tick_count($sformatf("tick %0d", ticks - 1));
    for (int code = 1; code <= 7; code++) want[code - 1] = (ticks - 1) / ticks_of(code) + 1;
    want[20] = (ticks - 1) / 12 + 1;
    want[40] = (ticks - 1) / 4 + 1;
    want[63] = (ticks - 1) / 4 + 1;
    want[12] = (ticks - 4) / 4 + 1;
    want[13] = (ticks - 3) / 12 + 1;
    foreach (meps[i]) begin
      int m = meps[i];
      check(sent_count(m) == want[m], $sformatf("MEP %0d: model made %0d CCMs due, expected %0d", m,
                                                 sent_count(m), want[m]));
      check_seq(m, "end");
    end
    note($sformatf("%0d ticks, %0d CCMs checked byte for byte", ticks, ccm_checked));
    check(ccm_checked == sent_log.size(), $sformatf("%0d CCMs due, %0d written", sent_log.size(), ccm_checked));
  endtask

  // ---------------------------------------------------------------------------
  // Group ccm_tags
  // ---------------------------------------------------------------------------
  task automatic group_ccm_tags();
    mep_cfg_t c;
    set_macs();
    c = mep_make(0, 0, 3, 11, 1);
    mep_setup(0, c, 1);
    c = mep_make(1, 100, 4, 22, 1); c.pcp = 5;
    mep_setup(1, c, 2);
    c = mep_make(2, 4094, 5, 33, 1); c.tpid_s = 1; c.pcp = 7;
    mep_setup(2, c, 3);
    c = mep_make(3, 1, 0, 44, 1); c.tpid_s = 1; c.pcp = 0;
    mep_setup(3, c, 4);
    c = mep_make(3, 2049, 7, 8191, 1); c.pcp = 1;
    mep_setup(9, c, 5);
    c = mep_make(4, 0, 7, 1, 1); c.pcp = 6;          // a PCP on an untagged MEP has no effect
    mep_setup(33, c, 6);
    core_reset();
    wait_init();
    wait_until(tick_cycle(1) + 50 * SLOT);
    // a new source address is taken by the next CCM
    cfg_oam_mac[1] = 48'hAA_BB_CC_DD_EE_01;
    cfg_oam_mac[3] = 48'h00_00_00_00_00_00;
    wait_until(tick_cycle(9) - 100);
    check(ccm_checked == sent_log.size() && ccm_checked == 18,
          $sformatf("%0d CCMs due, %0d written, 18 expected", sent_log.size(), ccm_checked));
  endtask

  // ---------------------------------------------------------------------------
  // Group sequence_config_write
  // ---------------------------------------------------------------------------
  task automatic group_sequence_config_write();
    mep_cfg_t c5, c6, c7;
    byte maid [48];
    set_macs();
    c5 = mep_make(2, 0, 2, 55, 1);
    c6 = mep_make(2, 66, 3, 66, 2);
    c7 = mep_make(4, 77, 1, 77, 1);
    mep_setup(5, c5, 5);
    mep_setup(6, c6, 6);
    mep_setup(7, c7, 7);
    core_reset();
    wait_init();
    wait_until(tick_cycle(9) + 5 * SLOT + 300);
    check_seq(5, "tick 9");
    check(m_seq[5] == 3, $sformatf("model sequence of MEP 5 at tick 9 is %0d", m_seq[5]));
    // same configuration again: sequence 0 at the next visit, tick 10
    mep_write(5, c5);
    check_seq(5, "after the write");
    // a MAID write keeps the sequence and the countdown
    wait_until(tick_cycle(14) + 5 * SLOT + 400);
    maid_make(50, maid);
    maid_write(5, maid);
    // a changed MEP 6 starts again at its next visit with sequence 0
    wait_until(tick_cycle(15) + 6 * SLOT + 300);
    c6.mel = 6; c6.pcp = 3; c6.mepid = 1066;
    mep_write(6, c6);
    // MEP 7 disabled sends nothing, enabled again starts at sequence 0
    wait_until(tick_cycle(17) + 7 * SLOT + 300);
    c7.enable = 0;
    mep_write(7, c7);
    check_seq(7, "disabled");
    wait_until(tick_cycle(22) + 7 * SLOT + 300);
    c7.enable = 1;
    mep_write(7, c7);
    wait_until(tick_cycle(29) - 100);
    for (int m = 5; m <= 7; m++) check_seq(m, "end");
    check(sent_count(5) == 8 && sent_count(6) == 4 && sent_count(7) == 7,
          $sformatf("model made %0d, %0d, %0d CCMs due for MEPs 5 to 7, expected 8, 4, 7", sent_count(5),
                    sent_count(6), sent_count(7)));
    check(ccm_checked == sent_log.size(), $sformatf("%0d CCMs due, %0d written", sent_log.size(), ccm_checked));
  endtask

  // ---------------------------------------------------------------------------
  // Far ends
  // ---------------------------------------------------------------------------
  // Remote entries marked here get a valid CCM in every tick whose number is
  // a multiple of their MEP's interval, sent from cycle KEEP_AT of the tick.
  localparam int KEEP_AT = 4000;
  bit          keep_on [256];
  bit          keep_spread = 1'b0;   // entry r sends in ticks k with k + r a multiple of the interval
  int unsigned keep_seq [256];
  bit          keep_rdi [256];
  int          keep_ps [256];
  int          keep_is [256];

  function automatic void keep_send(int r);
    byte f [];
    keep_record_t k;
    int m = r_cfg[r].mep;
    far_ccm(m, r_cfg[r].mepid, keep_seq[r], f, keep_rdi[r], keep_ps[r], keep_is[r]);
    k.entry = r;
    k.id = lp_send(f, 1, m_cfg[m].port, m_cfg[m].vid);
    k.cycle = -1;
    keep_log.push_back(k);
    keep_seq[r]++;
  endfunction

  always @(cycle_evt) begin
    if (!in_reset && tick_pos == KEEP_AT)
      for (int r = 0; r < 256; r++)
        if (keep_on[r] && r_cfg[r].enable && m_cfg[r_cfg[r].mep].interval != 0
            && (tick_num + (keep_spread ? r : 0)) % ticks_of(m_cfg[r_cfg[r].mep].interval) == 0)
          keep_send(r);
  end

  function automatic void keep_defaults();
    for (int r = 0; r < 256; r++) begin
      keep_on[r] = 0; keep_seq[r] = 0; keep_rdi[r] = 0; keep_ps[r] = 2; keep_is[r] = 1;
    end
  endfunction

  // a CCM with the given fields on the port and VID of MEP m, MAID of MEP m
  // unless a MAID is given
  function automatic int send_fields(input int m, input ccm_fields_t c, input longint at = 0,
                                     input int err_beat = -1);
    byte f [];
    byte maid [48];
    for (int i = 0; i < 48; i++) maid[i] = m_maid[m][i];
    c.vid = m_cfg[m].vid;
    c.tpid_s = m_cfg[m].tpid_s;
    build_ccm(c, maid, f);
    return lp_send(f, 1, m_cfg[m].port, m_cfg[m].vid, 0, at, err_beat);
  endfunction

  function automatic ccm_fields_t fields_of(int m, int mepid, int unsigned seq);
    ccm_fields_t c = ccm_defaults();
    c.mel = m_cfg[m].mel; c.interval = m_cfg[m].interval; c.mepid = mepid; c.seq = seq;
    return c;
  endfunction

  task automatic expect_outcome(input int id, input rx_result_t want, input string what);
    lp_wait_done(id);
    wait_cycles(2);
    check(rx_outcomes.exists(id) && rx_outcomes[id].result == want,
          $sformatf("%s: model outcome %0d, case written for %0d", what,
                    rx_outcomes.exists(id) ? int'(rx_outcomes[id].result) : -1, int'(want)));
  endtask

  task automatic compare_meps(input int list [$], input string where);
    wait_quiet();
    foreach (list[i]) compare_mep(list[i], where);
  endtask

  // ---------------------------------------------------------------------------
  // Group rx_defects_priority
  // ---------------------------------------------------------------------------
  task automatic group_rx_defects_priority();
    ccm_fields_t c;
    byte maid [48];
    int id;
    int all [$];
    logic [31:0] v;
    set_macs();
    // one MEP per case, on port 1 with VIDs 10 and up, MEL 4, MEPID 100 + m,
    // remote entry m with MEPID 200 + m
    for (int m = 0; m < 12; m++) begin
      mep_cfg_t k = mep_make(1, 10 + m, 4, 100 + m, 1);
      k.rdi_auto = 1;
      mep_setup(m, k, m);
      rmep_write(m, rmep_make(m, 200 + m));
      all.push_back(m);
    end
    // MEP 9 also has a disabled entry with MEPID 300
    begin
      rmep_cfg_t d = rmep_make(9, 300);
      d.enable = 0;
      rmep_write(100, d);
    end
    // VID 40: MEPs 20 (MEL 2), 21 (MEL 5) and 22 (MEL 5, higher index)
    mep_setup(20, mep_make(1, 40, 2, 120, 1), 20);
    mep_setup(21, mep_make(1, 40, 5, 121, 1), 21);
    mep_setup(22, mep_make(1, 40, 5, 122, 1), 22);
    rmep_write(20, rmep_make(20, 220));
    rmep_write(21, rmep_make(21, 221));
    rmep_write(22, rmep_make(22, 221));
    all.push_back(20); all.push_back(21); all.push_back(22);
    core_reset();
    wait_init();
    for (int r = 0; r < 23; r++) if (r_cfg[r].enable) keep_on[r] = 1;
    wait_until(tick_cycle(0) + KEEP_AT + 100);
    lp_drain();
    compare_all("all up", 23, 23);
    clear_changed();

    // step 1: a lower level, with every later condition also wrong
    c = fields_of(0, 999, 0); c.mel = 3; c.interval = 3;
    id = send_fields(0, c);
    expect_outcome(id, RX_XCON, "MEL 3 on a MEL 4 MEP");
    // step 2: a foreign MAID alone, and with an unknown MEPID and interval
    c = fields_of(1, 201, 5);
    maid_make(77, maid);
    begin
      byte f [];
      c.vid = m_cfg[1].vid;
      build_ccm(c, maid, f);
      id = lp_send(f, 1, 1, m_cfg[1].vid);
      expect_outcome(id, RX_XCON, "foreign MAID");
      c = fields_of(2, 999, 5); c.interval = 2; c.vid = m_cfg[2].vid;
      build_ccm(c, maid, f);
      id = lp_send(f, 1, 1, m_cfg[2].vid);
      expect_outcome(id, RX_XCON, "foreign MAID, unknown MEPID, other interval");
    end
    // step 3: unknown MEPID, own MEPID, MEPID of a disabled entry, each also
    // with another interval
    id = send_fields(3, fields_of(3, 999, 0));
    expect_outcome(id, RX_ERROR, "unknown MEPID");
    id = send_fields(4, fields_of(4, 104, 0));
    expect_outcome(id, RX_ERROR, "own MEPID");
    c = fields_of(5, 999, 0); c.interval = 4;
    id = send_fields(5, c);
    expect_outcome(id, RX_ERROR, "unknown MEPID and other interval");
    id = send_fields(9, fields_of(9, 300, 0));
    expect_outcome(id, RX_ERROR, "MEPID of a disabled entry");
    // step 4: another interval
    c = fields_of(6, 206, 1); c.interval = 2;
    id = send_fields(6, c);
    expect_outcome(id, RX_ERROR, "other interval");
    c = fields_of(7, 207, 1); c.interval = 0;
    id = send_fields(7, c);
    expect_outcome(id, RX_ERROR, "interval code 0");
    compare_all("single defects", 23, 23);
    compare_irq_defect("single defects");

    // highest defect on MEP 8: received RDI, then MAC status, then error,
    // then cross-connect
    keep_on[8] = 0;
    c = fields_of(8, 208, 100); c.rdi = 1;
    id = send_fields(8, c);
    expect_outcome(id, RX_VALID, "RDI");
    compare_meps('{8}, "RDI received");
    c = fields_of(8, 208, 101); c.rdi = 1; c.if_status = 2;
    id = send_fields(8, c);
    compare_meps('{8}, "RDI and interface down");
    id = send_fields(8, fields_of(8, 108, 0));
    expect_outcome(id, RX_ERROR, "own MEPID on MEP 8");
    compare_meps('{8}, "RDI, MAC status, error");
    c = fields_of(8, 208, 102); c.mel = 2;
    id = send_fields(8, c);
    expect_outcome(id, RX_XCON, "MEL 2 on MEP 8");
    compare_meps('{8}, "every defect but LOC");
    c = fields_of(8, 208, 103);
    id = send_fields(8, c);
    expect_outcome(id, RX_VALID, "clean CCM on MEP 8");
    compare_meps('{8}, "RDI and MAC status cleared");

    // MEP choice on VID 40
    c = fields_of(20, 220, 0); c.mel = 1;
    id = send_fields(20, c);
    expect_outcome(id, RX_XCON, "MEL 1 goes to MEP 20");
    c = fields_of(21, 221, 0); c.mel = 3;
    id = send_fields(21, c);
    expect_outcome(id, RX_XCON, "MEL 3 goes to MEP 21");
    c = fields_of(21, 221, 1);
    id = send_fields(21, c);
    expect_outcome(id, RX_VALID, "MEL 5 goes to MEP 21, not 22");
    c = fields_of(21, 221, 0); c.mel = 6;
    id = send_fields(21, c);
    expect_outcome(id, RX_HOST, "MEL 6 above every MEP of VID 40");
    c = fields_of(21, 221, 0); c.mel = 5;
    begin
      byte f [];
      c.vid = 41;
      for (int i = 0; i < 48; i++) maid[i] = m_maid[21][i];
      build_ccm(c, maid, f);
      id = lp_send(f, 1, 1, 41);
      expect_outcome(id, RX_HOST, "VID without a MEP");
      id = lp_send(f, 1, 2, 41);
      expect_outcome(id, RX_HOST_DROP, "third CCM for the host while two are held");
      wait_quiet();
      rx_release();
      id = lp_send(f, 1, 2, 41);
      expect_outcome(id, RX_HOST, "port without a MEP");
    end
    check(ev_host_rx_drop_log.size() == 1 && ev_host_rx_drop_log[0].port == 2,
          $sformatf("%0d ev_host_rx_drop for the third CCM", ev_host_rx_drop_log.size()));
    compare_all("MEP choice", 23, 23);
    compare_changed("MEP choice");
    compare_irq_defect("MEP choice");
    read_reg(16'h0618, v);
    check(v == 32'(rx_buffer.size()), $sformatf("HOST_RX_COUNT %0d, model %0d", v, rx_buffer.size()));
    check(irq_host_rx_log.size() == 3, $sformatf("%0d irq_host_rx pulses for 3 CCMs to the host", irq_host_rx_log.size()));
    check(ev_ccm_rx_log.size() == lp_next_id, $sformatf("%0d ev_ccm_rx pulses for %0d CCMs", ev_ccm_rx_log.size(), lp_next_id));

    // MEP_CHANGED is write-1-to-clear
    clear_changed();
    compare_changed("after the clear");
    // a MEP write clears its error and cross-connect defects
    for (int m = 0; m < 8; m++) mep_write(m, m_cfg[m]);
    compare_all("after MEP writes", 23, 23);
    compare_irq_defect("after MEP writes", 4);
  endtask

  // ---------------------------------------------------------------------------
  // Group maid_first_last_byte
  // ---------------------------------------------------------------------------
  task automatic group_maid_first_last_byte();
    int pos [$] = '{0, 1, 3, 4, 11, 23, 24, 25, 35, 44, 46, 47};
    int id;
    byte maid [48];
    set_macs();
    foreach (pos[i]) begin
      mep_setup(i, mep_make(6, 500 + i, 3, 10 + i, 1), 30 + i);
      rmep_write(i, rmep_make(i, 60 + i));
    end
    core_reset();
    wait_init();
    foreach (pos[i]) begin
      byte f [];
      ccm_fields_t c = fields_of(i, 60 + i, 0);
      c.vid = m_cfg[i].vid;
      for (int b = 0; b < 48; b++) maid[b] = m_maid[i][b];
      build_ccm(c, maid, f);
      id = lp_send(f, 1, 6, c.vid);
      expect_outcome(id, RX_VALID, $sformatf("same MAID, MEP %0d", i));
      maid[pos[i]] ^= 8'h01 << (i % 8);
      c.seq = 1;
      build_ccm(c, maid, f);
      id = lp_send(f, 1, 6, c.vid);
      expect_outcome(id, RX_XCON, $sformatf("MAID byte %0d differs", pos[i]));
    end
    compare_all("one MAID byte each", 16, 16);
    // the second half of a MAID rewritten: byte 47 now differs from the far end
    maid_make(30, maid);
    maid[47] ^= 8'h80;
    maid_write(20, maid);
    mep_write(20, mep_make(6, 700, 3, 20, 1));
    rmep_write(20, rmep_make(20, 80));
    begin
      byte f [];
      logic [255:0] d;
      ccm_fields_t c = fields_of(20, 80, 0);
      byte far [48];
      maid_make(30, far);
      c.vid = 700;
      build_ccm(c, far, f);
      id = lp_send(f, 1, 6, 700);
      expect_outcome(id, RX_XCON, "MAID written with byte 47 changed");
      table_read(7, 41, d);
      check(d == maid_words(maid, 1), $sformatf("MAID half 1 of MEP 20 reads %064x, written %064x", d,
                                                maid_words(maid, 1)));
      table_read(7, 40, d);
      check(d == maid_words(maid, 0), $sformatf("MAID half 0 of MEP 20 reads %064x, written %064x", d,
                                                maid_words(maid, 0)));
    end
    compare_all("MAID rewritten", 21, 21);
  endtask

  // ---------------------------------------------------------------------------
  // Group mac_status
  // ---------------------------------------------------------------------------
  task automatic group_mac_status();
    ccm_fields_t c;
    int id;
    int list [$] = '{0, 1, 2, 3};
    set_macs();
    for (int m = 0; m < 4; m++) begin
      mep_cfg_t k = mep_make(3, 900 + m, 5, 10 + m, 1);
      k.rdi_auto = 1;
      mep_setup(m, k, m);
    end
    rmep_write(0, rmep_make(0, 50));
    rmep_write(1, rmep_make(1, 51));
    rmep_write(2, rmep_make(1, 52));
    rmep_write(3, rmep_make(2, 53));
    rmep_write(4, rmep_make(2, 54));
    core_reset();
    wait_init();
    // MEP 0 with one entry: Interface Status values
    for (int is = 0; is < 8; is++) begin
      c = fields_of(0, 50, is); c.if_status = is;
      id = send_fields(0, c);
      expect_outcome(id, RX_VALID, "interface status");
      compare_meps(list, $sformatf("interface status %0d", is));
    end
    c = fields_of(0, 50, 8); c.if_status = -1;
    id = send_fields(0, c);
    compare_meps(list, "no interface status TLV");
    c = fields_of(0, 50, 9); c.if_status = 2; c.extra_tlv = 1;
    id = send_fields(0, c);
    compare_meps(list, "interface down behind another TLV");
    c = fields_of(0, 50, 10); c.port_status = -1; c.if_status = -1;
    id = send_fields(0, c);
    compare_meps(list, "no status TLV");
    // MEP 1 with two entries: Port Status on one and on both
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++) begin
        c = fields_of(1, 51, 2 * (4 * a + b)); c.port_status = a;
        id = send_fields(1, c);
        c = fields_of(1, 52, 2 * (4 * a + b)); c.port_status = b;
        id = send_fields(1, c);
        compare_meps(list, $sformatf("port status %0d and %0d", a, b));
      end
    // MEP 2: one entry blocked, the other silent, then the silent one disabled
    c = fields_of(2, 53, 0); c.port_status = 1;
    id = send_fields(2, c);
    compare_meps(list, "one entry blocked, one silent");
    begin
      rmep_cfg_t d = rmep_make(2, 54);
      d.enable = 0;
      rmep_write(4, d);
    end
    compare_meps(list, "the silent entry disabled");
    rmep_write(4, rmep_make(2, 54));
    compare_meps(list, "the silent entry enabled again");
    compare_all("end", 4, 5);
    compare_irq_defect("end");
  endtask

  // ---------------------------------------------------------------------------
  // Group defect_intervals
  // ---------------------------------------------------------------------------
  task automatic group_defect_intervals();
    ccm_fields_t c;
    int id;
    int list [$];
    int ticks = long_run ? 440 : 46;
    byte maid [48];
    set_macs();
    // MEPs 0..5 on port 4 with interval 1, MEP 6 interval 2, MEP 7 enabled
    // with interval 0
    for (int m = 0; m < 8; m++) begin
      int code = m == 6 ? 2 : (m == 7 ? 0 : 1);
      mep_setup(m, mep_make(4, 30 + m, 2, 40 + m, code), m);
      list.push_back(m);
    end
    core_reset();
    wait_init();
    wait_until(tick_cycle(1) + 20000);
    // error CCMs timed by their own interval: 2, 0 (the MEP's code 1), 1 on a
    // MEP of code 2, 0 on a MEP of code 0 (code 7)
    c = fields_of(0, 999, 0); c.interval = 2;
    id = send_fields(0, c);
    expect_outcome(id, RX_ERROR, "error CCM of code 2");
    c = fields_of(1, 999, 0); c.interval = 0;
    id = send_fields(1, c);
    expect_outcome(id, RX_ERROR, "error CCM of code 0");
    c = fields_of(6, 999, 0); c.interval = 1;
    id = send_fields(6, c);
    expect_outcome(id, RX_ERROR, "error CCM of code 1 on a MEP of code 2");
    c = fields_of(7, 999, 0); c.interval = 0;
    id = send_fields(7, c);
    expect_outcome(id, RX_ERROR, "error CCM of code 0 on a MEP of code 0");
    // cross-connects: code 2, and code 3 (long run only to its end)
    maid_make(99, maid);
    begin
      byte f [];
      c = fields_of(2, 99, 0); c.interval = 2; c.vid = m_cfg[2].vid;
      build_ccm(c, maid, f);
      id = lp_send(f, 1, 4, c.vid);
      expect_outcome(id, RX_XCON, "cross-connect of code 2");
      c = fields_of(3, 99, 0); c.interval = 3; c.vid = m_cfg[3].vid;
      build_ccm(c, maid, f);
      id = lp_send(f, 1, 4, c.vid);
      expect_outcome(id, RX_XCON, "cross-connect of code 3");
    end
    // a second error CCM restarts the timer
    wait_until(tick_cycle(5) + 20000);
    c = fields_of(4, 999, 0);
    id = send_fields(4, c);
    wait_until(tick_cycle(9) + 20000);
    c = fields_of(4, 999, 1);
    id = send_fields(4, c);
    // every tick, after the sweep
    for (int k = 2; k < ticks; k++) begin
      wait_until(tick_cycle(k) + 30000);
      if (long_run && k % 10 != 0 && k > 50) continue;
      compare_meps(list, $sformatf("tick %0d", k));
    end
    check(!m_err[0].on && !m_err[1].on && !m_err[6].on && m_err[7].on && !m_xcon[2].on && !m_err[4].on
          && m_xcon[3].on == !long_run,
          "model: defects not cleared as the case expects");
    compare_irq_defect("end");
  endtask
  // ---------------------------------------------------------------------------
  // Group remote_256
  // ---------------------------------------------------------------------------
  task automatic group_remote_256();
    int silent [$];
    longint last_eof [int];
    int loc_tick [int];
    int all_meps [$];
    int stop_tick = 20;
    int end_tick = 38;
    set_macs();
    for (int m = 0; m < 64; m++) begin
      mep_cfg_t k = mep_make(m % 8, 10 + m, 3, 1000 + m, 1);
      k.rdi_auto = m % 2;
      mep_setup(m, k, m);
      all_meps.push_back(m);
    end
    for (int r = 0; r < 256; r++) rmep_write(r, rmep_make(r % 64, 2000 + r));
    core_reset();
    wait_init();
    keep_spread = 1;
    for (int r = 0; r < 256; r++) keep_on[r] = 1;
    for (int r = 0; r < 256; r += 5) silent.push_back(r);
    wait_until(tick_cycle(8) + 30000);
    compare_all("tick 8, all up");
    wait_until(tick_cycle(16) + 30000);
    compare_all("tick 16, all up");
    compare_irq_defect("all up");
    wait_until(tick_cycle(stop_tick));
    foreach (silent[i]) keep_on[silent[i]] = 0;
    // LOC of the silent entries, read after every sweep
    for (int k = stop_tick; k < end_tick; k++) begin
      wait_until(tick_cycle(k) + 30000);
      wait_quiet();
      foreach (silent[i]) begin
        logic [255:0] d;
        int r = silent[i];
        table_read(8, r, d);
        if (d[32] && !loc_tick.exists(r)) loc_tick[r] = k;
        check(d[63:32] == remote_data1(r_st[r]),
              $sformatf("tick %0d: remote %0d DATA1 %08x, model %08x", k, r, d[63:32], remote_data1(r_st[r])));
      end
      compare_meps(all_meps, $sformatf("tick %0d", k));
    end
    // every silent entry declared 3.25 to 3.5 intervals after its last CCM
    foreach (silent[i]) begin
      int r = silent[i];
      longint last = -1;
      foreach (keep_log[j]) if (keep_log[j].entry == r) last = keep_log[j].cycle;
      if (!loc_tick.exists(r)) fail($sformatf("remote %0d silent from tick %0d never declared", r, stop_tick));
      else begin
        // declared by the sweep of tick loc_tick, within its first SWEEP_SPAN cycles
        longint early = tick_cycle(loc_tick[r]) - last;
        longint late = early + SWEEP_SPAN;
        check(4 * late >= 13 * 4 * TICK && 4 * early <= 14 * 4 * TICK,
              $sformatf("remote %0d: last CCM at %0d, declared in tick %0d, %0.3f intervals", r, last,
                        loc_tick[r], real'(early) / (4.0 * TICK)));
      end
    end
    // resumed entries clear
    foreach (silent[i]) if (i % 2 == 0) keep_on[silent[i]] = 1;
    wait_until(tick_cycle(end_tick + 4) + 30000);
    compare_all($sformatf("tick %0d, half resumed", end_tick + 4));
    compare_irq_defect("end");
    note($sformatf("%0d CCMs received, %0d sent and checked", lp_next_id, ccm_checked));
  endtask
  // ---------------------------------------------------------------------------
  // Captured CCMs
  // ---------------------------------------------------------------------------
  // flags byte and sequence number of a CCM in the FIFO
  function automatic int frame_flags(fifo_frame_t f);
    return f.bytes[f.bytes.size() - 81];
  endfunction

  function automatic int unsigned frame_seq(fifo_frame_t f);
    int at = f.bytes.size() - 79;
    return {f.bytes[at], f.bytes[at + 1], f.bytes[at + 2], f.bytes[at + 3]};
  endfunction

  // ---------------------------------------------------------------------------
  // Group rdi_host_and_present
  // ---------------------------------------------------------------------------
  task automatic group_rdi_host_and_present();
    mep_cfg_t k;
    ccm_fields_t c;
    int id;
    int list [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int rdi_ones [8];
    byte maid [48];
    set_macs();
    k = mep_make(0, 0, 1, 10, 1); k.rdi_host = 1;   mep_setup(0, k, 0);
    k = mep_make(0, 5, 1, 11, 1);                    mep_setup(1, k, 1);
    for (int m = 2; m < 8; m++) begin
      k = mep_make(m - 1, 0, 2, 10 + m, 1);
      k.rdi_auto = m != 7;
      mep_setup(m, k, m);
      rmep_write(m, rmep_make(m, 100 + m));
    end
    core_reset();
    wait_init();
    for (int r = 2; r < 7; r++) keep_on[r] = 1;
    keep_rdi[3] = 1;        // far end of MEP 3 sends RDI
    keep_is[6] = 2;         // far end of MEP 6 reports its interface down
    // error CCM on MEP 4 and cross-connect on MEP 5 in tick 2
    wait_until(tick_cycle(2) + 20000);
    id = send_fields(4, fields_of(4, 999, 0));
    expect_outcome(id, RX_ERROR, "error CCM on MEP 4");
    c = fields_of(5, 105, 0);
    maid_make(60, maid);
    begin
      byte f [];
      c.vid = 0;
      build_ccm(c, maid, f);
      id = lp_send(f, 1, m_cfg[5].port, 0);
      expect_outcome(id, RX_XCON, "cross-connect on MEP 5");
    end
    compare_meps(list, "tick 2");
    // far end of MEP 2 silent after its CCM of tick 8, back in tick 26
    wait_until(tick_cycle(8) + 30000);
    keep_on[2] = 0;
    // MEP 0 host RDI off in tick 10
    wait_until(tick_cycle(10) + 30000);
    k = m_cfg[0]; k.rdi_host = 0;
    mep_write(0, k);
    wait_until(tick_cycle(12) + 30000);
    compare_meps(list, "tick 12");
    wait_until(tick_cycle(22) + 30000);
    compare_meps(list, "tick 22");
    wait_until(tick_cycle(25) + 30000);
    keep_on[2] = 1;
    wait_until(tick_cycle(26) + 30000);
    compare_meps(list, "tick 26");
    wait_until(tick_cycle(30) - 100);
    compare_meps(list, "tick 29");
    compare_irq_defect("end");
    // RDI in the CCMs as captured
    foreach (oam_frames[i]) if (frame_flags(oam_frames[i]) & 8'h80) rdi_ones[oam_frames[i].port]++;
    // port 0: MEP 0 sends RDI in ticks 0, 4 and 8, MEP 1 never
    check(rdi_ones[0] == 3, $sformatf("port 0: %0d CCMs with RDI, 3 expected", rdi_ones[0]));
    // port 2: MEP 3 whose far end sends RDI never sends RDI
    check(rdi_ones[2] == 0, $sformatf("port 2: %0d CCMs with RDI, received RDI must not set it", rdi_ones[2]));
    // port 1: MEP 2 sends RDI in ticks 24 and 26 (LOC from tick 22 to the far end's CCM after the
    // visit of tick 26)
    check(rdi_ones[1] == 2, $sformatf("port 1: %0d CCMs with RDI, 2 expected", rdi_ones[1]));
    // ports 3 to 5: error and cross-connect in ticks 4, 8 and 12 (cleared by the sweep of tick 16),
    // MAC status in every CCM, the far end's first CCM arriving ahead of the visit of tick 0
    check(rdi_ones[3] == 3 && rdi_ones[4] == 3 && rdi_ones[5] == 8,
          $sformatf("ports 3 to 5: %0d, %0d, %0d CCMs with RDI, 3, 3, 8 expected", rdi_ones[3], rdi_ones[4],
                    rdi_ones[5]));
    // port 6: MEP 7 in LOC with host RDI 0
    check(rdi_ones[6] == 0, $sformatf("port 6: %0d CCMs with RDI, host value 0", rdi_ones[6]));
    check(ccm_checked == sent_log.size(), $sformatf("%0d CCMs due, %0d written", sent_log.size(), ccm_checked));
  endtask

  // ---------------------------------------------------------------------------
  // Group tlv_port_state
  // ---------------------------------------------------------------------------
  task automatic group_tlv_port_state();
    int drops;
    set_macs();
    mep_setup(0, mep_make(2, 0, 4, 10, 1), 0);
    mep_setup(1, mep_make(2, 9, 4, 11, 2), 1);
    mep_setup(2, mep_make(5, 0, 4, 12, 1), 2);
    // four MEPs of port 6 in adjacent slots, due together every 4 ticks
    for (int m = 10; m < 14; m++) mep_setup(m, mep_make(6, 100 + m, 2, 20 + m, 1), m);
    core_reset();
    wait_init();
    data_fill(6, 200, 64, 1522);
    data_rate[6] = 60;
    wait_until(tick_cycle(1) + 40000);
    port_down[2] = 1'b1;
    wait_until(tick_cycle(6) + 40000);
    port_down[2] = 1'b0;
    wait_until(tick_cycle(11) + 40000);
    port_down[2] = 1'b1;
    port_down[7] = 1'b1;
    wait_until(tick_cycle(13) + 40000);
    port_down[2] = 1'b0;
    // port 6 paused from tick 14 to tick 18: of the four CCMs due in tick 16
    // the last two wait in the two slots and replace the first two
    wait_until(tick_cycle(14) + 20000);
    paused[6] = 1;
    data_fill(6, 40, 600, 1522);
    wait_until(tick_cycle(18) + 20000);
    paused[6] = 0;
    wait_until(tick_cycle(21) - 100);
    check_seq(0, "end");
    begin
      int replaced = 0;
      foreach (ev_ccm_replace_log[i]) begin
        check(ev_ccm_replace_log[i].port == 6, $sformatf("ev_ccm_replace of port %0d", ev_ccm_replace_log[i].port));
        replaced++;
      end
      check(replaced == 2 && replaced_seen[6] == 2,
            $sformatf("%0d ev_ccm_replace pulses, %0d CCMs of port 6 passed over, 2 expected", replaced,
                      replaced_seen[6]));
      foreach (ev_ccm_replace_log[i])
        check(ev_ccm_replace_log[i].cycle == tick_cycle(16) + (12 + i) * SLOT + 10,
              $sformatf("ev_ccm_replace in cycle %0d", ev_ccm_replace_log[i].cycle));
    end
    check(data_frames_ok == data_sent[6], $sformatf("%0d data frames of port 6 taken, %0d whole in the FIFO",
                                                    data_sent[6], data_frames_ok));
    check_seq(1, "end");
    drops = 0;
    foreach (ev_ccm_drop_log[i]) if (ev_ccm_drop_log[i].port == 2) drops++;
    check(drops == 3 && ev_ccm_drop_log.size() == 3,
          $sformatf("%0d ev_ccm_drop pulses, %0d of port 2, 3 expected (ticks 4 and 12)", ev_ccm_drop_log.size(), drops));
    check(m_seq[0] == 6 && m_seq[1] == 2, $sformatf("model sequence numbers %0d and %0d", m_seq[0], m_seq[1]));
    foreach (oam_frames[i])
      if (oam_frames[i].port == 2 && oam_frames[i].bytes.size() == 97)
        check(frame_seq(oam_frames[i]) != 1 && frame_seq(oam_frames[i]) != 3,
              "a CCM of MEP 0 carries a sequence number used by a dropped CCM");
    check(ccm_checked == sent_log.size() - 5, $sformatf("%0d CCMs due, 3 dropped, 2 replaced, %0d written",
                                                        sent_log.size(), ccm_checked));
  endtask

  // ---------------------------------------------------------------------------
  // Group host_windows
  // ---------------------------------------------------------------------------
  task automatic tx_window_fill(input byte f [], input bit busy_now = 0);
    for (int w = 0; w < (f.size() + 3) / 4; w++) begin
      logic [31:0] v = '0;
      for (int j = 0; j < 4; j++) if (4 * w + j < f.size()) v[31 - 8 * j -: 8] = f[4 * w + j];
      write_reg(16'h2800 + 16'(4 * w), v);
      if (!busy_now) tx_window[w] = v;
    end
  endtask

  function automatic void frame_random(output byte f [], input int length);
    f = new [length];
    foreach (f[i]) f[i] = byte'(rnd32());
  endfunction

  // data frames for the packer of port p, marked 02-DA-7A in their first bytes
  function automatic void data_fill(int p, int count, int length_min, int length_max);
    for (int i = 0; i < count; i++) begin
      byte f [];
      frame_random(f, rnd_range(length_min, length_max));
      f[0] = 8'h02; f[1] = 8'hDA; f[2] = 8'h7A; f[3] = byte'(p); f[4] = byte'(i >> 8); f[5] = byte'(i);
      data_q[p].push_back(f);
    end
  endfunction

  task automatic check_rx_info(input string where);
    logic [31:0] v, want;
    read_reg(16'h0610, v);
    want = '0;
    if (rx_buffer.size() != 0) begin
      want[10:0] = 11'(rx_buffer[0].length); want[14:12] = 3'(rx_buffer[0].port);
      want[17:16] = 2'(rx_buffer[0].tclass); want[29:18] = 12'(rx_buffer[0].vid); want[31] = 1'b1;
    end
    check(v == want, $sformatf("%s: HOST_RX_INFO %08x, model %08x", where, v, want));
    read_reg(16'h0618, v);
    check(v == 32'(rx_buffer.size()), $sformatf("%s: HOST_RX_COUNT %0d, model %0d", where, v, rx_buffer.size()));
    want = rx_buffer.size() >= RX_FRAMES ? 0 : RX_WORDS - rx_used_words();
    check(int'(lp_host_room) == want || (want == 1024 && lp_host_room == 10'd1023),
          $sformatf("%s: lp_host_room %0d, model %0d", where, lp_host_room, want));
  endtask

  task automatic check_rx_window(input string where, input int words = 384);
    bit same = 1;
    int first_bad = -1;
    for (int w = 0; w < words; w++) begin
      logic [31:0] v, want = '0;
      read_reg(16'h2000 + 16'(4 * w), v);
      if (rx_buffer.size() != 0)
        for (int j = 0; j < 4; j++)
          if (4 * w + j < rx_buffer[0].length) want[31 - 8 * j -: 8] = rx_buffer[0].bytes[4 * w + j];
      if (v != want && first_bad < 0) begin
        first_bad = w;
        fail($sformatf("%s: HOST_RX_WINDOW word %0d = %08x, model %08x", where, w, v, want));
      end
    end
    checks++;
  endtask

  task automatic rx_release();
    write_reg(16'h0614, 32'd1);
    if (rx_buffer.size() != 0) void'(rx_buffer.pop_front());
    wait_cycles(4);
  endtask

  task automatic host_frame_in(input int length, input int port, input int vid, input int tclass);
    byte f [];
    int id;
    frame_random(f, length);
    id = lp_send(f, 0, port, vid, tclass, 0, -1, 3);
  endtask

  task automatic tx_command(input logic [7:0] mask, input int length, output longint at);
    logic [31:0] v = '0;
    v[31] = 1'b1; v[26:16] = 11'(length); v[7:0] = mask;
    write_reg(16'h0620, v);
    at = last_write_cycle;
  endtask

  task automatic wait_tx_done(input longint limit_cycles);
    logic [31:0] v;
    longint start = cyc;
    do begin
      wait_cycles(500);
      read_reg(16'h0620, v);
    end while (v[31] && cyc - start < limit_cycles);
    check(!v[31], $sformatf("HOST_TX_CMD still BUSY %0d cycles after the command", cyc - start));
  endtask

  task automatic group_host_windows();
    logic [31:0] v;
    byte f [];
    longint at, started;
    int skips, n_irq;
    // receive buffer empty
    check_rx_info("empty");
    check_rx_window("empty", 8);
    // one frame: window byte order and bytes past the length
    host_frame_in(61, 3, 0, 3);
    lp_drain();
    check_rx_info("one frame");
    check_rx_window("one frame");
    read_reg(16'h0610, v);
    read_reg(16'h0610, v);
    check_rx_info("read twice");
    check(irq_host_rx_log.size() == 1, $sformatf("%0d irq_host_rx for one frame", irq_host_rx_log.size()));
    // up to 7 frames, room 0 at 7
    host_frame_in(64, 1, 100, 1);
    host_frame_in(1522, 7, 4095, 2);
    host_frame_in(97, 0, 0, 1);
    host_frame_in(128, 2, 12, 1);
    host_frame_in(60, 5, 1, 3);
    host_frame_in(65, 6, 0, 2);
    lp_drain();
    check_rx_info("7 frames");
    check(lp_host_room == 10'd0, $sformatf("lp_host_room %0d with 7 frames", lp_host_room));
    // an unmatched CCM finds no room
    begin
      ccm_fields_t c = ccm_defaults();
      byte maid [48];
      int id;
      maid_make(3, maid);
      build_ccm(c, maid, f);
      id = lp_send(f, 1, 4, 0);
      lp_drain();
      check(ev_host_rx_drop_log.size() == 1 && ev_host_rx_drop_log[0].port == 4,
            $sformatf("%0d ev_host_rx_drop for a CCM to a full buffer", ev_host_rx_drop_log.size()));
      check(rx_outcomes[id].result == RX_HOST_DROP, "model: the CCM should find no room");
    end
    // release in order
    for (int i = 0; i < 7; i++) begin
      rx_release();
      check_rx_info($sformatf("after release %0d", i + 1));
      check_rx_window($sformatf("after release %0d", i + 1), i == 1 ? 384 : 32);
    end
    // 1,024 words: two maximum frames and a third that waits
    host_frame_in(1522, 0, 0, 1);
    host_frame_in(1522, 1, 0, 1);
    host_frame_in(1521, 2, 0, 1);
    wait_cycles(3000);
    check_rx_info("two maximum frames");
    check(lp_q.size() == 1, "the third maximum frame should wait for room");
    // small frames fill the rest up to 7 frames while the big one waits
    rx_release();
    lp_drain();
    check_rx_info("third maximum frame in");
    // an unmatched CCM with room goes in with class CCM
    begin
      ccm_fields_t c = ccm_defaults();
      byte maid [48];
      int id;
      maid_make(4, maid);
      c.vid = 33; c.mel = 5;
      build_ccm(c, maid, f);
      id = lp_send(f, 1, 5, 33);
      lp_drain();
      check(rx_outcomes[id].result == RX_HOST, "model: the CCM should go to the host");
    end
    while (rx_buffer.size() > 1) rx_release();
    check_rx_info("unmatched CCM at the head");
    check_rx_window("unmatched CCM", 32);
    rx_release();
    check_rx_info("empty again");
    // HOST_RX_CMD with another value releases nothing
    host_frame_in(80, 3, 0, 1);
    lp_drain();
    write_reg(16'h0614, 32'd2);
    write_reg(16'h0614, 32'd0);
    check_rx_info("HOST_RX_CMD 2 and 0");
    rx_release();
    n_irq = irq_host_rx_log.size();
    check(n_irq == 12, $sformatf("%0d irq_host_rx pulses for 12 frames", n_irq));

    // transmit window reads back
    frame_random(f, 100);
    tx_window_fill(f);
    for (int w = 0; w < 25; w += 6) begin
      read_reg(16'h2800 + 16'(4 * w), v);
      check(v == tx_window[w], $sformatf("HOST_TX_WINDOW word %0d reads %08x, written %08x", w, v, tx_window[w]));
    end
    // send to ports 0 and 2
    tx_length = 100;
    tx_command(8'h05, 100, at);
    read_reg(16'h0620, v);
    check(v[31] && v[26:16] == 11'd100 && v[7:0] == 8'h05, $sformatf("HOST_TX_CMD reads %08x while sending", v));
    wait_tx_done(20000);
    read_reg(16'h0624, v);
    check(v == 32'h0001_0005, $sformatf("HOST_TX_STATUS %08x, want 00010005", v));
    check(host_checked == 2, $sformatf("%0d host frames in the FIFOs, 2 expected", host_checked));
    check(irq_host_tx_log.size() == 1, $sformatf("%0d irq_host_tx", irq_host_tx_log.size()));
    // refusals
    tx_command(8'h00, 100, at);
    read_reg(16'h0624, v);
    check(v[17], $sformatf("mask 0: HOST_TX_STATUS %08x without ERROR", v));
    tx_command(8'h01, 59, at);
    read_reg(16'h0624, v);
    check(v[17], $sformatf("length 59: HOST_TX_STATUS %08x without ERROR", v));
    tx_command(8'h01, 1523, at);
    read_reg(16'h0624, v);
    check(v[17], $sformatf("length 1,523: HOST_TX_STATUS %08x without ERROR", v));
    wait_cycles(200);
    check(host_checked == 2, "a refused command sent a frame");
    // maximum frame: port 3 paused with a full FIFO never has room, port 1 is
    // down, port 6 is paused until 90,000 cycles after the command
    frame_random(f, 1522);
    f[0] = 8'h02; f[1] = 8'h40;
    tx_window_fill(f);
    tx_length = 1522;
    paused[3] = 1; paused[6] = 1;
    data_fill(3, 40, 200, 600); data_fill(6, 40, 200, 600);
    data_rate[3] = 100; data_rate[6] = 100;
    port_down[1] = 1'b1;
    wait_cycles(3000);
    check(fifo_count[3] > FIFO_WORDS - 381 && fifo_count[6] > FIFO_WORDS - 381, "paused FIFOs did not fill");
    tx_command(8'hCB, 1522, started);
    read_reg(16'h0624, v);
    check(!v[16] && !v[17], $sformatf("a good start leaves HOST_TX_STATUS %08x", v));
    // a second start while BUSY is refused, the window is not written
    tx_command(8'h01, 60, at);
    read_reg(16'h0624, v);
    check(v[17], $sformatf("start while BUSY: HOST_TX_STATUS %08x without ERROR", v));
    begin
      byte g [];
      frame_random(g, 64);
      tx_window_fill(g, 1);
    end
    wait_until(at + 90000);
    paused[6] = 0;
    wait_tx_done(120000);
    read_reg(16'h0624, v);
    check(v == 32'h0001_0AC1 || v == 32'h0003_0AC1,
          $sformatf("HOST_TX_STATUS %08x, want sent C1 skipped 0A DONE", v));
    skips = 0;
    foreach (ev_host_skip_log[i]) begin
      int p = ev_host_skip_log[i].port;
      longint t = ev_host_skip_log[i].cycle;
      skips++;
      if (p == 1) check(t - started <= 10,
                        $sformatf("port 1 down at the command skipped %0d cycles after it", t - started));
      else if (p == 3) check(t - started == SKIP + 1,
                             $sformatf("port 3 skipped %0d cycles after the command, 93,751 expected", t - started));
      else fail($sformatf("port %0d skipped", p));
    end
    check(skips == 2, $sformatf("%0d ev_host_skip pulses, 2 expected", skips));
    check(host_checked == 5, $sformatf("%0d host frames in the FIFOs, 5 expected", host_checked));
    for (int w = 0; w < 16; w++) begin
      read_reg(16'h2800 + 16'(4 * w), v);
      check(v == tx_window[w], $sformatf("HOST_TX_WINDOW word %0d written while BUSY: %08x, kept %08x", w, v,
                                         tx_window[w]));
    end
    check(irq_host_tx_log.size() == 2, $sformatf("%0d irq_host_tx", irq_host_tx_log.size()));
    port_down[1] = 1'b0;
    paused[3] = 0;
    wait_cycles(20000);
    // register reads of every kind while two ports stream a maximum frame
    tx_command(8'h81, 1522, at);
    for (int i = 0; i < 200; i++) begin
      logic [15:0] a;
      case (i % 5)
        0: a = 16'h0624;
        1: a = 16'h0620;
        2: a = 16'h2800 + 16'(4 * rnd(384));
        3: a = 16'h0640;
        default: a = 16'h2000;
      endcase
      read_reg(a, v);
      wait_cycles(rnd(3));
    end
    wait_tx_done(20000);
    read_reg(16'h0624, v);
    check(v == 32'h0001_0081, $sformatf("HOST_TX_STATUS %08x, want 00010081", v));
    check(host_checked == 7, $sformatf("%0d host frames in the FIFOs, 7 expected", host_checked));
    // a good start clears DONE and ERROR
    tx_command(8'h10, 1522, at);
    read_reg(16'h0624, v);
    check(v[17:16] == 2'b00, $sformatf("HOST_TX_STATUS %08x after a good start", v));
    wait_tx_done(20000);
    read_reg(16'h0624, v);
    check(v == 32'h0001_0010, $sformatf("HOST_TX_STATUS %08x, want 00010010", v));
    check(host_checked == 8, $sformatf("%0d host frames in the FIFOs, 8 expected", host_checked));
    check(irq_host_tx_log.size() == 4, $sformatf("%0d irq_host_tx", irq_host_tx_log.size()));
    check(data_sent[3] == 40 && data_sent[6] == 40 && data_frames_ok == 80,
          $sformatf("%0d and %0d data frames taken, %0d whole in the FIFOs, 40, 40 and 80 expected", data_sent[3],
                    data_sent[6], data_frames_ok));
  endtask
  // ---------------------------------------------------------------------------
  // Group gap_count_saturates
  // ---------------------------------------------------------------------------
  task automatic gap_send(input int unsigned seq);
    byte f [];
    far_ccm(0, 9, seq, f);
    void'(lp_send(f, 1, m_cfg[0].port, m_cfg[0].vid));
    if (lp_q.size() > 64) wait_cycles(40 * 80);
  endtask

  task automatic gap_read(input int want, input string where);
    logic [255:0] d;
    lp_drain();
    compare_remote(0, where);
    table_read(8, 0, d);
    check(d[63:48] == 16'(want) && r_st[0].gaps == want,
          $sformatf("%s: gap count %0d, model %0d, expected %0d", where, d[63:48], r_st[0].gaps, want));
  endtask

  task automatic group_gap_count_saturates();
    int unsigned seq;
    set_macs();
    mep_setup(0, mep_make(0, 7, 2, 3, 1), 0);
    rmep_write(0, rmep_make(0, 9));
    core_reset();
    wait_init();
    lp_avail = 100;
    lp_lead = 0;
    gap_send(5);
    gap_send(6);
    gap_read(0, "first CCM and its successor");
    gap_send(8);
    gap_send(32'hFFFF_FFFF);
    gap_send(0);
    gap_read(2, "gap, gap, wrap");
    gap_send(2);
    gap_send(2);
    gap_read(4, "gap, repeat");
    seq = 2;
    for (int i = 0; i < 65529; i++) begin
      seq += 2;
      gap_send(seq);
    end
    gap_read(65533, "65,529 more gaps");
    seq += 3; gap_send(seq);
    gap_read(65534, "one more");
    seq += 3; gap_send(seq);
    gap_read(65535, "at the top");
    for (int i = 0; i < 5; i++) begin
      seq += 7;
      gap_send(seq);
    end
    gap_read(65535, "five more at the top");
    seq += 1; gap_send(seq);
    gap_read(65535, "in sequence at the top");
    // a restart clears it
    rmep_write(0, rmep_make(0, 9));
    gap_read(0, "after a restart");
    note($sformatf("%0d CCMs", lp_next_id));
  endtask

  // ---------------------------------------------------------------------------
  // Group reset
  // ---------------------------------------------------------------------------
  task automatic check_after_reset(input string where);
    logic [31:0] v;
    logic [255:0] d;
    read_reg(16'h0610, v); check(v == 0, $sformatf("%s: HOST_RX_INFO %08x", where, v));
    read_reg(16'h0618, v); check(v == 0, $sformatf("%s: HOST_RX_COUNT %08x", where, v));
    read_reg(16'h0620, v); check(v == 0, $sformatf("%s: HOST_TX_CMD %08x", where, v));
    read_reg(16'h0624, v); check(v == 0, $sformatf("%s: HOST_TX_STATUS %08x", where, v));
    read_reg(16'h0630, v); check(v == 0, $sformatf("%s: MEP_CHANGED_LO %08x", where, v));
    read_reg(16'h0634, v); check(v == 0, $sformatf("%s: MEP_CHANGED_HI %08x", where, v));
    read_reg(16'h0640, v); check(v == 0, $sformatf("%s: TICK_COUNT %08x", where, v));
    check(lp_host_room == 10'd1023, $sformatf("%s: lp_host_room %0d with the buffer empty", where, lp_host_room));
    for (int m = 0; m < 6; m++) begin
      check_seq(m, where);
      compare_mep(m, where);
    end
    for (int m = 0; m < 6; m++) begin
      byte maid [48];
      maid_make(m, maid);
      table_read(7, 2 * m, d);
      check(d == maid_words(maid, 0), $sformatf("%s: MAID half 0 of MEP %0d not kept", where, m));
      table_read(7, 2 * m + 1, d);
      check(d == maid_words(maid, 1), $sformatf("%s: MAID half 1 of MEP %0d not kept", where, m));
    end
    for (int r = 0; r < 6; r++) compare_remote(r, where);
  endtask

  task automatic group_reset();
    byte f [];
    longint at;
    int init_cycles;
    set_macs();
    for (int m = 0; m < 5; m++) begin
      mep_cfg_t k = mep_make(m, 20 + m, 3, 30 + m, m == 4 ? 2 : 1);
      k.rdi_auto = 1;
      mep_setup(m, k, m);
      rmep_write(m, rmep_make(m, 40 + m));
    end
    mep_setup(5, mep_make(5, 25, 3, 35, 1), 5);
    rmep_write(5, rmep_make(0, 99));     // never heard
    core_reset();
    wait_init();
    for (int r = 0; r < 5; r++) keep_on[r] = 1;
    wait_until(tick_cycle(2) + 20000);
    void'(send_fields(3, fields_of(3, 999, 0)));
    host_frame_in(100, 2, 0, 3);
    host_frame_in(200, 4, 9, 2);
    // a host frame that port 7 cannot take
    paused[7] = 1;
    data_fill(7, 40, 300, 600);
    data_rate[7] = 100;
    frame_random(f, 1000);
    tx_window_fill(f);
    tx_length = 1000;
    wait_until(tick_cycle(13) + 30000);
    tx_command(8'h80, 1000, at);
    compare_all("before the reset", 6, 6);
    // core reset during the build of MEP 2's CCM
    wait_until(tick_cycle(14) + 2 * SLOT + 3);
    core_reset();
    check(!init_done, "init_done set in the first cycle after the core reset");
    init_cycles = 0;
    while (!init_done && init_cycles < 5000) begin
      @(cycle_evt);
      init_cycles++;
    end
    note($sformatf("init_done %0d cycles after the core reset", init_cycles));
    paused[7] = 0;
    check_after_reset("after the reset");
    // remote entry 5 declares LOC in tick 13 after the reset, the others stay up
    wait_until(tick_cycle(12) + 30000);
    compare_all("tick 12 after the reset", 6, 6);
    wait_until(tick_cycle(13) + 30000);
    compare_all("tick 13 after the reset", 6, 6);
    check(r_st[5].loc && !r_st[0].loc, "model: entry 5 should be in LOC at tick 13, entry 0 not");
    // a second reset during the start-up sweep
    core_reset();
    wait_cycles(20);
    core_reset();
    wait_init();
    check_after_reset("after two resets");
    wait_until(tick_cycle(2));
    compare_irq_defect("end");
    check(ccm_checked > 20, $sformatf("%0d CCMs checked", ccm_checked));
  endtask

  // ---------------------------------------------------------------------------
  // Group rx_rate
  // ---------------------------------------------------------------------------
  task automatic rate_run(input string what, input int count, input int mode);
    longint first, last_eof;
    int id0 = lp_next_id;
    if (lp_next_id > 0) lp_wait_done(lp_next_id - 1);
    for (int i = 0; i < count; i++) begin
      byte f [];
      int r, m;
      case (mode)
        0: begin r = rnd(256); m = r_cfg[r].mep; far_ccm(m, r_cfg[r].mepid, rate_seq[r]++, f); end
        1: begin r = 255; m = 0; far_ccm(0, r_cfg[255].mepid, rate_seq[r]++, f); end
        default: begin m = 0; far_ccm(0, 7000 + i % 1000, 0, f); end
      endcase
      void'(lp_send(f, 1, m_cfg[m].port, m_cfg[m].vid));
      if (lp_q.size() > 16) wait_cycles(8 * 60);
    end
    lp_wait_done(lp_next_id - 1);
    first = lp_sof_cycle[id0];
    last_eof = lp_eof_cycle[lp_next_id - 1];
    note($sformatf("%s: %0d CCMs in %0d cycles, %0.1f cycles a CCM, %0.0f a second at 93.75 MHz, last beat to ready at most %0d cycles",
                   what, count, last_eof - first, real'(last_eof - first) / count,
                   93.75e6 * count / real'(last_eof - first), ready_wait_max));
    // 200,000 CCMs a second at 93.75 MHz, and the 96 cycles a CCM of the CCM queue
    check(last_eof - first <= 468 * count,
          $sformatf("%s: %0d CCMs took %0d cycles, fewer than 200,000 a second", what, count, last_eof - first));
    check(last_eof - first <= 96 * count,
          $sformatf("%s: %0d CCMs took %0d cycles, more than 96 a CCM", what, count, last_eof - first));
  endtask

  int unsigned rate_seq [256];

  // CCM to MEP m with t TLVs ahead of the End TLV: Port Status, Interface
  // Status, then unknown TLVs of four value bytes
  function automatic void timed_ccm(input int m, input int mepid, input int unsigned seq, input int tlvs,
                                    input int mel, input int interval, input bit maid_bad, output byte f []);
    ccm_fields_t c = ccm_defaults();
    byte maid [48];
    c.mel = mel; c.interval = interval; c.seq = seq; c.mepid = mepid;
    c.vid = m_cfg[m].vid; c.tpid_s = m_cfg[m].tpid_s; c.pcp = m_cfg[m].pcp;
    c.smac = 48'h0A_00_00_00_00_00 | mepid;
    c.port_status = tlvs >= 1 ? 2 : -1;
    c.if_status = tlvs >= 2 ? 1 : -1;
    c.extra_tlv = tlvs >= 3;
    for (int i = 0; i < 48; i++) maid[i] = m_maid[m][i];
    if (maid_bad) maid[47] ^= 8'h01;
    build_ccm(c, maid, f);

    // copies of the unknown TLV ahead of it
    if (tlvs > 3) begin
      int at = 88 + (c.vid != 0 ? 4 : 0);
      int more = 7 * (tlvs - 3);
      byte g [] = new [f.size() + more];
      for (int i = 0; i < at; i++) g[i] = f[i];
      for (int i = 0; i < more; i++) g[at + i] = f[at + i % 7];
      for (int i = at; i < f.size(); i++) g[i + more] = f[i];
      f = g;
    end
  endfunction

  // CCMs one at a time, each with an idle receiver, for the terms of the
  // receive time
  task automatic timed_run();
    byte f [];
    int m;
    int entries [8] = '{5, 130, 200, 255, 1, 40, 120, 250};
    for (int r = 0; r < 256; r += 9) begin
      m = r_cfg[r].mep;
      timed_ccm(m, r_cfg[r].mepid, rate_seq[r]++, 2, m_cfg[m].mel, m_cfg[m].interval, 0, f);
      void'(lp_send(f, 1, m_cfg[m].port, m_cfg[m].vid));
      wait_cycles(250);
    end
    foreach (entries[k]) begin
      int r = entries[k];
      m = r_cfg[r].mep;
      timed_ccm(m, r_cfg[r].mepid, rate_seq[r]++, k < 4 ? 0 : 6, m_cfg[m].mel, m_cfg[m].interval, 0, f);
      void'(lp_send(f, 1, m_cfg[m].port, m_cfg[m].vid));
      wait_cycles(250);
    end

    // unknown MEPID, own MEPID, wrong interval, lower MEL, other MAID
    for (int t = 0; t <= 6; t += 3) begin
      timed_ccm(3, 6000 + t, 0, t, m_cfg[3].mel, m_cfg[3].interval, 0, f);
      void'(lp_send(f, 1, m_cfg[3].port, m_cfg[3].vid));
      wait_cycles(250);
    end
    timed_ccm(5, m_cfg[5].mepid, 0, 2, m_cfg[5].mel, m_cfg[5].interval, 0, f);
    void'(lp_send(f, 1, m_cfg[5].port, m_cfg[5].vid));
    wait_cycles(250);
    timed_ccm(9, r_cfg[201].mepid, 0, 2, m_cfg[9].mel, m_cfg[9].interval + 1, 0, f);
    void'(lp_send(f, 1, m_cfg[9].port, m_cfg[9].vid));
    wait_cycles(250);
    timed_ccm(7, r_cfg[7].mepid, 0, 2, m_cfg[7].mel - 2, m_cfg[7].interval, 0, f);
    void'(lp_send(f, 1, m_cfg[7].port, m_cfg[7].vid));
    wait_cycles(250);
    timed_ccm(11, r_cfg[139].mepid, 0, 2, m_cfg[11].mel, m_cfg[11].interval, 1, f);
    void'(lp_send(f, 1, m_cfg[11].port, m_cfg[11].vid));
    lp_drain();
  endtask

  task automatic group_rx_rate();
    int count = long_run ? 20000 : 2000;
    int code;
    string terms [6] = '{"41", "K below 128", "K from 128", "K none", "R", "MEL"};
    set_macs();
    // every table full: 64 MEPs of interval 3, or 4 in the long run, so that
    // no quarter ends after tick 0, and 256 remote entries
    code = long_run ? 4 : 3;
    for (int m = 0; m < 64; m++) mep_setup(m, mep_make(m % 8, 100 + m, 4, 3000 + m, code), m);
    for (int r = 0; r < 256; r++) rmep_write(r, rmep_make(r % 64, 4000 + r));
    core_reset();
    wait_init();
    wait_until(2000);
    lp_avoid_sweep = 0;
    // local reader: start to first beat 8 cycles, a read slot in 31 % of cycles
    lp_lead = 8;
    lp_avail = 31;
    timed_run();
    foreach (terms[k])
      check(latency_terms.exists(terms[k]), $sformatf("no receive time with X given by %s checked", terms[k]));
    rate_run("valid CCMs of random entries", count, 0);
    // all 256 entries on MEP 0, CCMs of the last one, then unknown MEPIDs
    for (int r = 0; r < 256; r++) rmep_write(r, rmep_make(0, 5000 + r));
    rate_run("valid CCMs of entry 255 of 256 on one MEP", count / 2, 1);
    rate_run("error CCMs with unknown MEPIDs", count / 2, 2);
    // back to back beats, no read gaps
    lp_lead = 0;
    lp_avail = 100;
    ready_wait_max = 0;
    rate_run("back to back beats", count / 2, 0);
    check(tick_num < QUARTER[code], $sformatf("rx_rate ran into a quarter end of interval %0d", code));
    compare_all("end", 64, 256);
  endtask

  // ---------------------------------------------------------------------------
  // Group loc_long_intervals, the receive half alone
  // ---------------------------------------------------------------------------
  // Ticks come every 3,000 cycles and quarter_end[c] with every tick whose
  // number is a multiple of c, so that code c reaches 14 quarters after
  // 14 c ticks. The remote entries are read after every tick.
  logic [255:0] ra_rsp;

  task automatic ra_table(input bit write, input int index, input logic [255:0] data, output logic [255:0] rsp);
    longint start = cyc;
    // inputs set after a cycle event belong to the cycle that the event sampled
    // next, so ready is seen with valid high and valid falls one event later
    ra_tbl_valid = 1; ra_tbl_write = write; ra_tbl_index = 8'(index); ra_tbl_wdata = data;
    do @(cycle_evt); while (!ra_tbl_ready && cyc - start < 2000);
    @(cycle_evt);
    ra_tbl_valid = 0;
    start = cyc;
    while (!ra_tbl_rsp_valid && cyc - start < TBL_BOUND) @(cycle_evt);
    check(ra_tbl_rsp_valid, $sformatf("oam_rx table index %0d: no answer", index));
    rsp = ra_tbl_rsp_data;
    @(cycle_evt);
  endtask

  task automatic ra_read(input logic [15:0] addr, output logic [31:0] v);
    ra_reg_valid = 1; ra_reg_addr = addr;
    @(cycle_evt);
    ra_reg_valid = 0;
    @(cycle_evt);
    v = ra_reg_rdata;
    @(cycle_evt);
  endtask

  task automatic group_loc_long_intervals();
    int ticks = 14 * 7 + 4;
    logic [255:0] d;
    logic [31:0] v;
    int loc_seen [8];
    rx_alone_on = 1;
    model_on = 0;
    ra_rst = 1;
    repeat (8) @(cycle_evt);
    ra_rst = 0;
    begin
      longint start = cyc;
      while (!ra_init_done && cyc - start < 5000) @(cycle_evt);
      check(ra_init_done, "oam_rx init_done not set");
    end
    // MEPs 1 to 7 with interval codes 1 to 7, MEP 0 enabled with code 0
    // MEP writes reach the receive half at most one in 10 cycles, as table
    // operations of the transmit half do
    for (int m = 0; m < 8; m++) begin
      ra_mep_we = 1; ra_mep_index = 6'(m); ra_mep_cfg = mep_make(m, 10 + m, 2, 100 + m, m);
      @(cycle_evt);
      ra_mep_we = 0;
      repeat (20) @(cycle_evt);
    end
    for (int m = 0; m < 8; m++) begin
      ra_table(1, 2 * m, rmep_words(rmep_make(m, 200 + m)), d);
      ra_table(1, 2 * m + 1, rmep_words(rmep_make(m, 300 + m)), d);
    end
    for (int k = 1; k <= ticks; k++) begin
      repeat (3000) @(cycle_evt);
      ra_tick = 1;
      for (int c = 1; c <= 7; c++) ra_quarter_end[c] = (k % c) == 0;
      @(cycle_evt);
      ra_tick = 0;
      ra_quarter_end = '0;
      repeat (1500) @(cycle_evt);
      for (int m = 0; m < 8; m++) begin
        int want = m == 0 ? 0 : (k / m > 14 ? 14 : k / m);
        for (int h = 0; h < 2; h++) begin
          ra_table(0, 2 * m + h, '0, d);
          check(d[43:40] == 4'(want) && d[32] == (want == 14),
                $sformatf("tick %0d: remote %0d of code %0d timer %0d LOC %0d, want %0d", k, 2 * m + h, m,
                          d[43:40], d[32], want));
        end
        ra_read(16'h3000 + 16'(4 * m), v);
        check(v[2] == (m != 0 && k / m >= 14), $sformatf("tick %0d: MEP_STATUS(%0d) = %08x", k, m, v));
        if (v[2] && loc_seen[m] == 0) loc_seen[m] = k;
      end
    end
    for (int m = 1; m < 8; m++)
      check(loc_seen[m] == 14 * m, $sformatf("code %0d: LOC after %0d ticks, 14 quarters are %0d", m,
                                             loc_seen[m], 14 * m));
  endtask
  // ---------------------------------------------------------------------------
  // Pipeline schedule
  // ---------------------------------------------------------------------------
  // Sweep operation k of the tick of cycle T is in stage 0 in T + 3 + 4k, and
  // any other operation of that sweep's span only in T + 5 + 4k.
  function automatic void check_sweep_schedule(longint k);
    longint t0 = tick_cycle(k);
    int sweeps = 0;
    longint prev = -10;
    foreach (op_log[i]) begin
      longint c = op_log[i].cycle;
      if (c < t0 || c > t0 + 1300) continue;
      if (c - prev < 2) fail($sformatf("tick %0d: operations in cycles %0d and %0d", k, prev, c));
      prev = c;
      if (op_log[i].kind == "OP_SWEEP_A" || op_log[i].kind == "OP_SWEEP_MEP") begin
        int n = op_log[i].kind == "OP_SWEEP_A" ? op_log[i].row : 256 + op_log[i].mep;
        check(c == t0 + 3 + 4 * n, $sformatf("tick %0d: %s %0d in stage 0 at %0d, want %0d", k, op_log[i].kind,
                                            n, c - t0, 3 + 4 * n));
        sweeps++;
      end else if (c >= t0 + 2 && c < t0 + 3 + 4 * 320) begin
        check((c - t0 - 5) % 4 == 0, $sformatf("tick %0d: %s in cycle %0d of the sweep", k, op_log[i].kind, c - t0));
      end
    end
    check(sweeps == 320, $sformatf("tick %0d: %0d sweep operations, 320 expected", k, sweeps));
  endfunction

  function automatic longint op_cycle(string kind, int row, longint after);
    foreach (op_log[i]) if (op_log[i].cycle >= after && op_log[i].kind == kind && op_log[i].row == row)
      return op_log[i].cycle;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Group expiry_same_cycle
  // ---------------------------------------------------------------------------
  // Remote entries restarted in tick T - 14 reach 14 quarters at the sweep of
  // tick T. A valid CCM for each arrives around its sweep operation, before it
  // in some and after it in others. The model follows the pipeline order; the
  // outcomes are also checked directly: CCM first leaves timer 1 and no change
  // of the MEP, the quarter first declares LOC and the CCM clears it, with
  // MEP_CHANGED set and two irq_defect pulses.
  // During the sweep other operations only take the cycles T + 5 + 4k, so
  // OP_CCM_A lands 2 + 4n cycles from the entry's OP_SWEEP_A. The last beats
  // are placed for n = -3 to 2, stepping up and down so that the receiver is
  // idle at each last beat.
  int expiry_offsets [int];

  task automatic expiry_round(input int t_race, input int entries [$], input int rdi_entry, inout int ccm_first,
                              inout int quarter_first, inout int rdi_ccms);
    // restart the entries 14 ticks ahead
    wait_until(tick_cycle(t_race - 14) + 20000);
    foreach (entries[j]) rmep_write(entries[j], r_cfg[entries[j]]);
    wait_until(tick_cycle(t_race) - 6000);
    clear_changed();
    op_log.delete();
    op_log_on = 1;
    // OP_CCM_B due in E + X + 2, four cycles ahead of OP_CCM_A
    foreach (entries[j]) begin
      byte f [];
      int r = entries[j];
      int m = r_cfg[r].mep;
      int step = j % 12 < 6 ? j % 6 : 11 - j % 12;
      rx_outcome_t o;
      longint eof_at;
      o.mel_low = 0; o.key = r; o.tlvs = 2;
      eof_at = tick_cycle(t_race) + 3 + 4 * r - 2 + 4 * (step - 3) - rx_check_time(o) - 2;
      // after the visit of MEP 1 in the tick
      if (r == rdi_entry) eof_at = tick_cycle(t_race) + SLOT - 40;
      far_ccm(m, r_cfg[r].mepid, 1000 + j, f);
      void'(lp_send(f, 1, m_cfg[m].port, m_cfg[m].vid, 0, eof_at - 7));
    end
    wait_until(tick_cycle(t_race) + 5000);
    lp_drain();
    op_log_on = 0;
    check_sweep_schedule(t_race);
    foreach (entries[j]) begin
      int r = entries[j];
      int m = r_cfg[r].mep;
      longint s_at = op_cycle("OP_SWEEP_A", r, tick_cycle(t_race));
      longint c_at = op_cycle("OP_CCM_A", r, tick_cycle(t_race) - 3000);
      logic [255:0] d;
      if (s_at < 0 || c_at < 0) begin
        fail($sformatf("tick %0d: entry %0d without its sweep (%0d) or CCM (%0d) operation", t_race, r, s_at, c_at));
        continue;
      end
      compare_remote(r, $sformatf("tick %0d entry %0d", t_race, r), 1);
      table_read(8, r, d);
      if (r != rdi_entry) begin
        int offset = int'(c_at - s_at);
        expiry_offsets[offset] = expiry_offsets.exists(offset) ? expiry_offsets[offset] + 1 : 1;
      end
      if (c_at < s_at) begin
        ccm_first++;
        check(d[43:40] == 4'd1 && !d[32] && !m_changed[m],
              $sformatf("tick %0d entry %0d, CCM at %0d before the quarter at %0d: DATA1 %08x, changed %0d", t_race,
                        r, c_at, s_at, d[63:32], m_changed[m]));
      end else begin
        quarter_first++;
        check(d[43:40] == 4'd0 && !d[32] && m_changed[m],
              $sformatf("tick %0d entry %0d, quarter at %0d before the CCM at %0d: DATA1 %08x, changed %0d", t_race,
                        r, s_at, c_at, d[63:32], m_changed[m]));
        if (tick_cycle(t_race) + SLOT * m >= s_at + 6 && tick_cycle(t_race) + SLOT * m < c_at + 6) rdi_ccms++;
      end
    end
    compare_changed($sformatf("tick %0d", t_race));
    compare_irq_defect($sformatf("tick %0d", t_race));
  endtask

  task automatic group_expiry_same_cycle();
    int ccm_first = 0, quarter_first = 0, rdi_ccms = 0, rdi_frames = 0;
    int round1 [$], round2 [$];
    set_macs();
    for (int m = 0; m < 64; m++) begin
      mep_cfg_t k = mep_make(m % 8, 200 + m, 1, 100 + m, 1);
      k.rdi_auto = 1;
      mep_setup(m, k, m);
    end
    // one entry for each MEP, so that MEP_CHANGED tells the order
    for (int j = 0; j < 14; j++) begin
      round1.push_back(4 + 17 * j);
      rmep_write(4 + 17 * j, rmep_make(2 + j, 1000 + j));
      round2.push_back(6 + 17 * j);
      rmep_write(6 + 17 * j, rmep_make(20 + j, 2000 + j));
    end
    round1.push_back(250);
    rmep_write(250, rmep_make(1, 3000));
    core_reset();
    wait_init();
    lp_avoid_sweep = 0;
    lp_lead = 0;
    lp_avail = 100;
    // entry 250 of MEP 1 is swept at T + 1,003 and its CCM comes after the
    // visit of MEP 1 at T + 1,220, which must carry RDI
    expiry_round(16, round1, 250, ccm_first, quarter_first, rdi_ccms);
    expiry_round(32, round2, -1, ccm_first, quarter_first, rdi_ccms);
    note($sformatf("%0d entries with the CCM first, %0d with the quarter first, %0d visits in between", ccm_first,
                   quarter_first, rdi_ccms));
    begin
      string line = "";
      foreach (expiry_offsets[k]) line = {line, $sformatf(" %0d:%0d", k, expiry_offsets[k])};
      note($sformatf("OP_CCM_A from OP_SWEEP_A in cycles, with the entries of each:%s", line));
    end
    // the two bypass positions and the two just outside them
    for (int k = -6; k <= 6; k += 4)
      check(expiry_offsets.exists(k), $sformatf("no OP_CCM_A %0d cycles from its OP_SWEEP_A", k));
    check(ccm_first >= 3 && quarter_first >= 3, $sformatf("both orders needed: %0d CCM first, %0d quarter first",
                                                          ccm_first, quarter_first));
    foreach (oam_frames[i])
      if (oam_frames[i].port == 1 && oam_frames[i].bytes.size() == 101 && oam_frames[i].bytes[27] == 8'd101
          && oam_frames[i].first_cycle > tick_cycle(16)
          && oam_frames[i].first_cycle < tick_cycle(17) && (frame_flags(oam_frames[i]) & 8'h80))
        rdi_frames++;
    check(rdi_ccms >= 1 && rdi_frames == 1, $sformatf("%0d visits inside a LOC, %0d CCMs of MEP 1 with RDI in tick 16",
                                                      rdi_ccms, rdi_frames));
  endtask

  // ---------------------------------------------------------------------------
  // Group table_races
  // ---------------------------------------------------------------------------
  task automatic group_table_races();
    int write_first = 0, ccm_first = 0, w_before = 0, w_after = 0, kept = 0, cleared = 0;
    int entries_b [$], entries_c [$];
    longint clear_cycles [10];
    set_macs();
    // MEP 0, interval 3: entries 0 to 39 for the write and receive races
    mep_setup(0, mep_make(0, 10, 2, 5, 3), 0);
    for (int r = 0; r < 40; r++) rmep_write(r, rmep_make(0, 500 + r));
    // MEPs 2 to 21, interval 1, one entry each: write against sweep
    for (int j = 0; j < 20; j++) begin
      mep_setup(2 + j, mep_make(1 + j % 7, 20 + j, 3, 30 + j, 1), 2 + j);
      entries_b.push_back(60 + 9 * j);
      rmep_write(60 + 9 * j, rmep_make(2 + j, 600 + j));
    end
    // MEPs 32 to 41: MEP_CHANGED cleared around its setting
    for (int j = 0; j < 10; j++) begin
      mep_setup(32 + j, mep_make(1 + j % 7, 60 + j, 3, 70 + j, 1), 32 + j);
      entries_c.push_back(63 + 9 * j);
      rmep_write(63 + 9 * j, rmep_make(32 + j, 700 + j));
    end
    // MEP 50: error CCMs racing a MEP write that makes them valid
    mep_setup(50, mep_make(7, 90, 3, 91, 1), 50);
    rmep_write(240, rmep_make(50, 92));
    core_reset();
    wait_init();
    lp_avoid_sweep = 0;
    lp_lead = 0;
    lp_avail = 100;
    op_log_on = 1;
    check_rx_latency = 0;

    // (a) remote write against a valid CCM of the same entry, the write taken
    // from 300 cycles before to 300 after the CCM's last beat
    wait_until(tick_cycle(1) + 3000);
    for (int r = 0; r < 40; r++) begin
      byte f [];
      far_ccm(0, 500 + r, 10, f);
      void'(lp_send(f, 1, 0, 10));
    end
    lp_drain();
    for (int r = 0; r < 40; r++) begin
      byte f [];
      int id;
      longint e, w_at, c_at;
      far_ccm(0, 500 + r, 20, f);
      id = lp_send(f, 1, 0, 10);
      lp_wait_done(id);
      e = lp_eof_cycle[id];
      rmep_write(r, r_cfg[r], e - 250 + 15 * r);
      lp_drain();
      w_at = op_cycle("OP_WRITE_A", r, e - 400);
      c_at = op_cycle("OP_CCM_A", r, e);
      compare_remote(r, $sformatf("write and CCM, entry %0d", r), 1);
      if (w_at < 0 || c_at < 0) fail($sformatf("entry %0d: no write (%0d) or CCM (%0d) operation", r, w_at, c_at));
      else if (w_at < c_at) begin
        write_first++;
        check(r_st[r].seen && r_st[r].gaps == 0 && r_st[r].last == 20, $sformatf("entry %0d: write first, model wrong", r));
      end else begin
        ccm_first++;
        check(!r_st[r].seen && r_st[r].gaps == 0, $sformatf("entry %0d: CCM first, model wrong", r));
      end
      if (tick_num > 25) break;
    end
    note($sformatf("write against CCM: %0d write first, %0d CCM first", write_first, ccm_first));
    check(write_first >= 3 && ccm_first >= 3, "write against CCM: both orders needed");

    // (b) and (c): entries restarted in tick 6 reach 14 quarters at the sweep
    // of tick 20
    wait_until(tick_cycle(6) + 20000);
    foreach (entries_b[j]) rmep_write(entries_b[j], r_cfg[entries_b[j]]);
    foreach (entries_c[j]) rmep_write(entries_c[j], r_cfg[entries_c[j]]);
    wait_until(tick_cycle(20) - 5000);
    clear_changed();
    op_log.delete();
    // (b) writes of the entries spread over their sweep operations
    fork
      begin
        foreach (entries_b[j]) begin
          int r = entries_b[j];
          rmep_write(r, r_cfg[r], tick_cycle(20) + 3 + 4 * r - 20 + 4 * (j % 10));
        end
      end
      begin
        // (c) MEP_CHANGED of MEP 32 + j cleared with reg_valid in cycle
        // i - 2 + j, where i is the sweep operation that declares LOC
        foreach (entries_c[j]) begin
          int r = entries_c[j];
          write_reg_at(16'h0634, 32'(1) << j, tick_cycle(20) + 3 + 4 * r - 2 + j);
          clear_cycles[j] = last_write_cycle;
        end
      end
    join
    wait_until(tick_cycle(20) + 3000);
    check_sweep_schedule(20);
    foreach (entries_b[j]) begin
      int r = entries_b[j];
      int m = r_cfg[r].mep;
      longint s_at = op_cycle("OP_SWEEP_A", r, tick_cycle(20));
      longint w_at = op_cycle("OP_WRITE_A", r, tick_cycle(20) - 100);
      compare_remote(r, $sformatf("write and sweep, entry %0d", r), 1);
      if (w_at < s_at) begin
        w_before++;
        check(r_st[r].timer == 1 && !m_changed[m], $sformatf("entry %0d: write before the sweep, model wrong", r));
      end else begin
        w_after++;
        check(r_st[r].timer == 0 && m_changed[m], $sformatf("entry %0d: write after the sweep, model wrong", r));
      end
    end
    note($sformatf("write against sweep: %0d write first, %0d sweep first", w_before, w_after));
    check(w_before >= 3 && w_after >= 3, "write against sweep: both orders needed");
    begin
      logic [31:0] hi;
      read_reg(16'h0634, hi);
      foreach (entries_c[j]) begin
        int m = 32 + j;
        longint i_at = op_cycle("OP_SWEEP_A", entries_c[j], tick_cycle(20));
        longint t = clear_cycles[j];
        bit want = t <= i_at + 4;
        if (want) kept++; else cleared++;
        check(hi[m - 32] == want,
              $sformatf("MEP_CHANGED of MEP %0d: LOC by the operation of cycle %0d, clear with reg_valid in %0d: %0d, want %0d",
                        m, i_at, t, hi[m - 32], want));
        m_changed[m] = want;
      end
    end
    note($sformatf("MEP_CHANGED clear against a change: %0d kept, %0d cleared", kept, cleared));
    compare_changed("after the races");
    compare_irq_defect("after the races", 2);

    // (d) error CCMs (interval 2 against 1) racing a MEP write to interval 2
    begin
      int valid_seen, error_seen;
      for (int j = 0; j < 16; j++) begin
        byte f [];
        int id;
        mep_cfg_t k = mep_make(7, 90, 3, 91, 1);
        ccm_fields_t c = fields_of(50, 92, 100 + j);
        c.interval = 2;
        wait_until(cyc + 3000);
        while (near_sweep(tick_pos)) @(cycle_evt);
        mep_write(50, k);
        wait_cycles(200);
        lp_flex = 1;
        id = send_fields(50, c);
        lp_flex = 0;
        lp_wait_done(id);
        k.interval = 2;
        mep_write(50, k, lp_eof_cycle[id] - 40 + 12 * j);
        lp_drain();
        compare_mep(50, $sformatf("MEP write and CCM %0d", j));
        compare_remote(240, $sformatf("MEP write and CCM %0d", j));
      end
      note($sformatf("MEP write against CCM: %0d valid, %0d error", flex_valid, flex_error));
      check(flex_valid >= 2 && flex_error >= 2, "MEP write against CCM: both outcomes needed");
    end
    // (e) MEP writes issued from 24 cycles before a visit of their MEP to 2
    // after it: taken at least 16 cycles before it, and seen by it, or after
    // it and seen by the next visit
    begin
      int d [10] = '{-24, -20, -17, -16, -15, -10, -1, 0, 1, 2};
      int early = 0, late = 0;
      mep_setup(51, mep_make(6, 0, 2, 52, 1), 51);
      for (int j = 0; j < 10; j++) begin
        logic [255:0] rsp;
        longint take, v;
        mep_cfg_t k = mep_make(6, 0, 2, 52, 1);
        k.pcp = 3'(j);
        k.mepid = 13'(52 + j);
        v = tick_cycle(tick_num + 1) + 51 * SLOT;
        wait_until(v - 200);
        table_op(1, 6, 51, mep_words(k), rsp, take, v + d[j]);
        if (take <= v - 16) early++;
        else if (take > v) late++;
        else fail($sformatf("MEP write taken in cycle %0d, %0d cycles from the visit", take, take - v));
      end
      wait_cycles(5 * TICK);
      note($sformatf("MEP write against its visit: %0d taken before, %0d after", early, late));
      check(early >= 3 && late >= 3, "MEP write against its visit: both sides needed");
    end
    compare_irq_defect("end", 2);
    op_log_on = 0;
  endtask
  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  longint limit = 60_000_000;

  function automatic void finish_run();
    if (latency_checked > 0) begin
      string line = "";
      foreach (latency_terms[k]) line = {line, $sformatf(", %s %0d", k, latency_terms[k])};
      $display("  %0d receive times checked to the cycle, %0d of them valid CCMs, %0d left out for other traffic",
               latency_checked, latency_valid, latency_disturbed);
      $display("  X given by: %s", line.substr(2, line.len() - 1));
    end
    if (errors == 0) $display("PASS %s (%0d checks)", group_name, checks);
    else $display("FAIL %s (%0d errors in %0d checks)", group_name, errors, checks);
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("group=%s", group_name)) group_name = "";
    void'($value$plusargs("seed=%d", seed));
    long_run = $test$plusargs("long");
    if (long_run) limit = 2_000_000_000;
    void'($value$plusargs("limit=%d", limit));
    trace = $test$plusargs("trace");
    void'($value$plusargs("trace_port=%d", trace_port));
    rng_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    for (int p = 0; p < 8; p++) begin
      data_rate[p] = 0;
      paused[p] = 0;
      data_word[p] = 0;
      fifo_count[p] = 0;
      fifo_partial[p] = 0;
      mac_wait[p] = 0;
      free_seen[p] = FIFO_WORDS;
    end
    for (int m = 0; m < 64; m++) begin
      m_cfg[m] = '0; m_seq[m] = 0; m_count[m] = 0; m_def[m] = '0; m_rdi_change[m] = -1000000;
      for (int i = 0; i < 48; i++) m_maid[m][i] = 8'h00;
    end
    for (int r = 0; r < 256; r++) begin
      r_cfg[r] = '0; r_key[r] = '0; r_st[r] = rstate_start(); r_counted[r] = 1;
    end
    keep_defaults();
    $display("tb_oam: group %s seed %0d%s", group_name, seed, long_run ? " long" : "");
    core_reset(16);
    wait_init();
    if (!group_known()) begin
      fail($sformatf("unknown group '%s'", group_name));
      finish_run();
    end
    -> start_evt;
  end

  // Each group runs from its own process, which keeps every one of them a
  // separate function for the C++ compiler.
  event start_evt;

  function automatic bit group_known();
    case (group_name)
      "ccm_every_interval": return 1;
      "ccm_tags": return 1;
      "sequence_config_write": return 1;
      "rx_defects_priority": return 1;
      "maid_first_last_byte": return 1;
      "mac_status": return 1;
      "defect_intervals": return 1;
      "remote_256": return 1;
      "rdi_host_and_present": return 1;
      "tlv_port_state": return 1;
      "host_windows": return 1;
      "gap_count_saturates": return 1;
      "reset": return 1;
      "rx_rate": return 1;
      "loc_long_intervals": return 1;
      "expiry_same_cycle": return 1;
      "table_races": return 1;
      default: return 0;
    endcase
  endfunction

  initial begin
    @(start_evt);
    if (group_name == "ccm_every_interval") begin
      group_ccm_every_interval();
      finish_run();
    end
  end

  initial begin
    @(start_evt);
    if (group_name == "ccm_tags") begin
      group_ccm_tags();
      finish_run();
    end
  end

  initial begin
    @(start_evt);
    if (group_name == "sequence_config_write") begin
      group_sequence_config_write();
      finish_run();
    end
  end

  initial begin
    @(start_evt);
    if (group_name == "rx_defects_priority") begin
      group_rx_defects_priority();
      finish_run();
    end
  end

  initial begin
    @(start_evt);
    if (group_name == "maid_first_last_byte") begin
      group_maid_first_last_byte();
      finish_run();
    end
  end

  initial begin
    @(start_evt);
    if (group_name == "mac_status") begin
      group_mac_status();
      finish_run();
    end
  end

  initial begin
    @(start_evt);
    if (group_name == "defect_intervals") begin
      group_defect_intervals();
      finish_run();
    end
  end

  initial begin
    @(start_evt);
    if (group_name == "remote_256") begin
      group_remote_256();
      finish_run();
    end
  end

  initial begin
    @(start_evt);
    if (group_name == "rdi_host_and_present") begin
      group_rdi_host_and_present();
      finish_run();
    end
  end

  initial begin
    @(start_evt);
    if (group_name == "tlv_port_state") begin
      group_tlv_port_state();
      finish_run();
    end
  end

  initial begin
    @(start_evt);
    if (group_name == "host_windows") begin
      group_host_windows();
      finish_run();
    end
  end

  initial begin
    @(start_evt);
    if (group_name == "gap_count_saturates") begin
      group_gap_count_saturates();
      finish_run();
    end
  end

  initial begin
    @(start_evt);
    if (group_name == "reset") begin
      group_reset();
      finish_run();
    end
  end

  initial begin
    @(start_evt);
    if (group_name == "rx_rate") begin
      group_rx_rate();
      finish_run();
    end
  end

  initial begin
    @(start_evt);
    if (group_name == "loc_long_intervals") begin
      group_loc_long_intervals();
      finish_run();
    end
  end

  initial begin
    @(start_evt);
    if (group_name == "expiry_same_cycle") begin
      group_expiry_same_cycle();
      finish_run();
    end
  end

  initial begin
    @(start_evt);
    if (group_name == "table_races") begin
      group_table_races();
      finish_run();
    end
  end

  // time-out in cycles of the whole run
  initial begin
    #1;
    while ($time < limit * 10) #(1_000_000);
    fail($sformatf("time-out after %0d cycles", limit));
    finish_run();
  end

endmodule
