// =============================================================================
// oam_rx.sv : CCM receiver, remote MEP pipeline, host receive buffer
// =============================================================================

module oam_rx
  import switch_pkg::*;
(
  input  logic                clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                rst,             // also disables the assertions
  /* verilator lint_on SYNCASYNCNET */
  input  logic                reset_pending,
  output logic                cfg_busy,
  output logic                init_done,
  // remote MEP table, one host operation at a time
  input  logic                tbl_valid,
  input  logic                tbl_write,
  input  logic [7:0]          tbl_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]        tbl_wdata,       // DATA0 only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                tbl_ready,
  output logic                tbl_rsp_valid,
  output logic [255:0]        tbl_rsp_data,
  // registers
  input  logic                reg_valid,
  input  logic                reg_write,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic [31:0]         reg_rdata,
  // from oam_tx
  input  logic                tick,
  input  logic [7:1]          quarter_end,
  input  logic                mep_we,
  input  logic [MEP_W-1:0]    mep_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  mep_cfg_t            mep_cfg,         // not tpid_s and pcp
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]         present_rdi,
  // second MAID read port of oam_tx
  output logic                maid_rd_valid,
  output logic [9:0]          maid_rd_addr,
  input  logic                maid_rd_ready,
  input  logic [31:0]         maid_rd_data,
  // local port
  input  logic                lp_ccm_valid,
  input  logic                lp_host_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  local_beat_t         lp_beat,         // not the last lane
  input  local_desc_t         lp_desc,         // not head and ncells
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                lp_ccm_ready,
  output logic [9:0]          lp_host_room,
  // events
  output logic [7:0]          ev_ccm_rx,
  output logic [7:0]          ev_host_rx_drop,
  output logic                irq_host_rx,
  output logic                irq_defect
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  // The buffer RAM has 512 rows of four words. Rows 0 to 263 hold the host
  // ring, rows 264 to 423 five CCM staging slots and rows 448 to 511 the
  // remote entry keys, four to a row.
  localparam int RING_ROWS   = 264;
  localparam int SLOTS       = 5;
  localparam int SLOT_BASE   = 264;
  localparam int KEY_BASE    = 448;
  localparam logic [2:0] KEY_TOP = 3'(KEY_BASE / 64);
  localparam int HOST_WORDS  = 1024;
  localparam int HOST_FRAMES = 7;
  localparam int KEPT_CCMS   = 2;
  localparam int READY_SLOTS = 3;
  localparam int STAGE_BYTES = 512;          // one port's share of the CCM queue
  localparam int SWEEP_LAST  = REMOTE_MEPS + LOCAL_MEPS - 1;
  localparam int PIPE_DEPTH  = 6;            // stage 0 to the cycle after stage 5

  localparam logic [15:0] A_HOST_RX_INFO  = 16'h0610;
  localparam logic [15:0] A_HOST_RX_CMD   = 16'h0614;
  localparam logic [15:0] A_HOST_RX_COUNT = 16'h0618;
  localparam logic [15:0] A_CHANGED_LO    = 16'h0630;
  localparam logic [15:0] A_CHANGED_HI    = 16'h0634;

  localparam logic [3:0]  QUARTERS        = 4'(LOC_QUARTERS);

  // ---------------------------------------------------------------------------
  // Formats
  // ---------------------------------------------------------------------------
  typedef enum logic [3:0] {
    OP_INIT_A    = 4'd0,
    OP_INIT_B    = 4'd1,
    OP_INIT_MEP  = 4'd2,
    OP_SWEEP_A   = 4'd3,
    OP_SWEEP_MEP = 4'd4,
    OP_MEP_CFG   = 4'd5,
    OP_XCON      = 4'd6,
    OP_ERROR     = 4'd7,
    OP_CCM_B     = 4'd8,
    OP_CCM_A     = 4'd9,
    OP_WRITE_A   = 4'd10,
    OP_WRITE_B   = 4'd11,
    OP_READ_A    = 4'd12,
    OP_READ_B    = 4'd13
  } op_kind_t;

  // row A of a remote entry, the only row that the sweep touches
  typedef struct packed {
    logic              enable;
    logic [MEP_W-1:0]  mep;
    logic              loc;
    logic              rdi;
    logic [1:0]        port_status;
    logic [2:0]        if_status;
    logic              seen;
    logic [3:0]        timer;
    logic [15:0]       gaps;
  } row_a_t;                                 // 35 bits

  // counts of the MEP's enabled remote entries, and the two CCM defects with
  // the interval codes that time them
  typedef struct packed {
    logic [8:0]        loc_count;            // in loss of continuity
    logic [8:0]        rdi_count;
    logic [8:0]        bad_is_count;         // Interface Status not 0 or 1
    logic [8:0]        good_ps_count;        // Port Status 0 or 2
    logic [8:0]        entry_count;
    logic [3:0]        error_timer;          // QUARTERS: no defect
    logic [3:0]        xcon_timer;
    logic [2:0]        error_code;
    logic [2:0]        xcon_code;
  } mep_state_t;                             // 59 bits

  // A staged frame has its slot in the low bits of row. wrap is the first
  // row less RING_ROWS for a ring frame and the slot's first row otherwise,
  // kept so that no adder lies between the list and the window address.
  typedef struct packed {
    logic              staged;
    logic [8:0]        row;
    logic [9:0]        wrap;
    logic [LEN_W-1:0]  length;
    logic [PORT_W-1:0] port;
    trap_class_t       tclass;
    logic [11:0]       vid;
  } frame_t;                                 // 48 bits

  typedef struct packed {
    logic [2:0]        slot;
    logic [LEN_W-1:0]  length;
    logic [PORT_W-1:0] port;
    logic [11:0]       vid;
  } record_t;                                // 29 bits

  typedef enum logic [3:0] {
    C_IDLE,
    C_HOST_TAKE,
    C_HOST_OPS,
    C_HOST_WAIT,
    C_HEADER,
    C_MEP_SCAN,
    C_MEP_PICK,
    C_CHECK,
    C_UPDATE,
    C_DEFECT,
    C_KEEP,
    C_DONE
  } ctl_state_t;

  // user of the buffer RAM read port while a CCM is checked
  typedef enum logic [1:0] {
    P_NONE,
    P_HEAD,
    P_TLV,
    P_KEYS
  } port_use_t;

  typedef enum logic [1:0] {
    R_HOST,
    R_HEAD,
    R_TLV,
    R_KEY
  } read_kind_t;

  // bits 4 to 0: xcon, error CCM, loss of continuity, MAC status, RDI
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [4:0] defects_of(input mep_state_t s);
    return {s.xcon_timer != QUARTERS, s.error_timer != QUARTERS, s.loc_count != '0,
            s.bad_is_count != '0 || s.entry_count != '0 && s.good_ps_count == '0, s.rdi_count != '0};
  endfunction

  function automatic logic [4:0] entry_flags(input row_a_t a);
    return {a.loc, a.rdi, a.enable && !(a.if_status == 3'd0 || a.if_status == 3'd1),
            a.enable && (a.port_status == 2'd0 || a.port_status == 2'd2), a.enable};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [8:0] count_step(input logic up, input logic down);
    return {{8{down}}, up | down};
  endfunction

  // a count that is, or becomes, nonzero
  function automatic logic count_set(input logic [8:0] held, input logic up, input logic down);
    return up || (down ? held != 9'd1 : held != '0);
  endfunction

  // a defect timer that still runs after a quarter step
  function automatic logic timer_set(input logic [3:0] timer, input logic step);
    return timer != QUARTERS && !(step && timer == QUARTERS - 1'b1);
  endfunction

  function automatic logic [8:0] slot_row(input logic [2:0] slot);
    return 9'(SLOT_BASE) + {1'b0, slot, 5'd0};
  endfunction

  // bytes of a read word that lie in the frame, 0 to 4
  function automatic logic [2:0] word_bytes(input logic signed [12:0] rest);
    return rest[12] ? 3'd0 : rest[11:2] != '0 ? 3'd4 : rest[2:0];
  endfunction

  // frame bytes 4k to 4k + 3 of a beat, byte 4k in bits 31:24
  function automatic logic [31:0] beat_word(input logic [127:0] data, input int k);
    return {data[32*k +: 8], data[32*k + 8 +: 8], data[32*k + 16 +: 8], data[32*k + 24 +: 8]};
  endfunction

  // ===========================================================================
  // MEP copies
  // ===========================================================================
  // Written from mep_we and kept through rst, like the MEP table. The keys
  // that the receiver scans lie in LUT RAM banks and the MEPID and interval
  // that it checks beside the MEP state, both written by the MEP's
  // configuration operation.
  logic [MEP_W-1:0]  best_mep;
  ctl_state_t        state;                  // of the receiver and table sequencer

  (* no_rw_check *) logic [5:0]  info_mem  [LOCAL_MEPS];    // {enable, interval, rdi_auto, rdi_host}

  initial
    for (int m = 0; m < LOCAL_MEPS; m++)
      info_mem[m] = '0;

  always_ff @(posedge clk)
    if (mep_we && !rst)
      info_mem[mep_index] <= {mep_cfg.enable, mep_cfg.interval, mep_cfg.rdi_auto, mep_cfg.rdi_host};

  // ===========================================================================
  // Buffer RAM: host ring, CCM staging, remote entry keys
  // ===========================================================================
  // One RAM per word lane, so a beat is written in one cycle. A read of one
  // word clears the output of the other lanes with the RAM's own output
  // reset, so the word is the OR of the lanes. A key is {enable, mep, mepid}
  // in bits 19:0.
  logic [3:0]        h_we, lane_clear;
  logic [8:0]        h_wrow, h_rrow;
  logic [3:0][31:0]  h_wdata, hq;

  for (genvar j = 0; j < 4; j++) begin : g_lane
    (* no_rw_check *) logic [31:0] lane [512];

    initial
      for (int r = 0; r < 512; r++)
        lane[r] = '0;

    always_ff @(posedge clk) begin
      if (h_we[j] && !rst)
        lane[h_wrow] <= h_wdata[j];
      if (lane_clear[j])
        hq[j] <= '0;
      else
        hq[j] <= lane[h_rrow];
    end
  end

  // ===========================================================================
  // Frames from the local port
  // ===========================================================================
  logic              beat_valid;
  logic [8:0]        beat_words;
  logic [6:0]        beat_rows;
  logic              frame_ccm, frame_host, frame_err;
  logic [8:0]        frame_row, frame_left, frame_start;
  logic [2:0]        frame_slot;
  logic [8:0]        ring_wr;
  logic [9:0]        ring_wrap, start_wrap;  // ring_wr and frame_start less RING_ROWS

  logic [SLOTS-1:0]  slot_free;
  logic [2:0]        slot_new;
  logic              slot_any;

  logic              start_ccm, start_host, beat_open, beat_err;
  logic              ccm_end, host_end, host_commit, host_drop;
  logic [8:0]        beat_row, beat_left, beat_next;
  logic [9:0]        ring_sum;
  logic [3:0]        beat_wen;

  assign beat_valid = lp_ccm_valid || lp_host_valid;
  assign beat_words = 9'((12'(lp_desc.length) + 12'd3) >> 2);
  assign beat_rows  = 7'((beat_words + 9'd3) >> 2);

  always_comb begin
    slot_new = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (slot_free[s])
        slot_new = 3'(s);
  end

  assign slot_any   = |slot_free;
  assign start_ccm  = lp_ccm_valid && lp_beat.sof && slot_any;
  assign start_host = lp_host_valid && lp_beat.sof;
  assign beat_open  = lp_beat.sof ? start_ccm || start_host
                                  : lp_ccm_valid && frame_ccm || lp_host_valid && frame_host;
  assign beat_err   = lp_beat.err || !lp_beat.sof && frame_err;

  assign ccm_end     = lp_ccm_valid && lp_beat.eof;
  assign host_end    = lp_host_valid && lp_beat.eof && (lp_beat.sof || frame_host);
  assign host_commit = host_end && !beat_err;
  assign host_drop   = host_end && beat_err;

  // A staging slot takes the first 512 bytes, and writes past a frame's last
  // word are suppressed, so a ring frame never touches the next one.
  always_comb begin
    beat_row  = frame_row;
    beat_left = frame_left;
    if (lp_beat.sof) begin
      beat_row  = lp_ccm_valid ? slot_row(slot_new) : ring_wr;
      beat_left = lp_ccm_valid && beat_words > 9'(STAGE_BYTES / 4) ? 9'(STAGE_BYTES / 4) : beat_words;
    end
    for (int t = 0; t < 4; t++)
      beat_wen[t] = beat_open && (beat_left[8:2] != '0 || beat_left[1:0] > 2'(t));
    beat_next = lp_host_valid && beat_row == 9'(RING_ROWS - 1) ? '0 : beat_row + 1'b1;
  end

  assign ring_sum = 10'(ring_wr) + 10'(beat_rows);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_ccm  <= 1'b0;
      frame_host <= 1'b0;
      frame_err  <= 1'b0;
      ring_wr    <= '0;
      ring_wrap  <= 10'(-RING_ROWS);
    end else begin
      if (beat_valid) begin
        if (lp_beat.sof) begin
          frame_ccm  <= start_ccm && !lp_beat.eof;
          frame_host <= start_host && !lp_beat.eof;
        end else if (lp_beat.eof) begin
          frame_ccm  <= 1'b0;
          frame_host <= 1'b0;
        end
        frame_err <= beat_err;
      end

      // ring rows are taken at the start of a host frame and given back if it fails
      if (host_drop) begin
        ring_wr   <= lp_beat.sof ? ring_wr : frame_start;
        ring_wrap <= lp_beat.sof ? ring_wrap : start_wrap;
      end else if (start_host) begin
        ring_wr   <= ring_sum >= 10'(RING_ROWS) ? 9'(ring_sum - 10'(RING_ROWS)) : 9'(ring_sum);
        ring_wrap <= ring_sum >= 10'(RING_ROWS) ? ring_sum - 10'(2 * RING_ROWS) : ring_sum - 10'(RING_ROWS);
      end
    end

  always_ff @(posedge clk)
    if (beat_valid) begin
      frame_row  <= beat_next;
      frame_left <= beat_left[8:2] != '0 ? beat_left - 9'd4 : '0;
      if (lp_beat.sof) begin
        frame_slot  <= slot_new;
        frame_start <= ring_wr;
        start_wrap  <= ring_wrap;
      end
    end

  // ---------------------------------------------------------------------------
  // CCM records and staging slots
  // ---------------------------------------------------------------------------
  (* no_rw_check *) record_t record_mem [8];
  logic [2:0]        record_wr, record_rd;
  logic [3:0]        record_count;
  logic              record_push, record_pop;
  logic [2:0]        end_slot;
  logic              slot_done, slot_kept_free;
  logic [2:0]        done_slot, kept_slot;

  assign end_slot    = lp_beat.sof ? slot_new : frame_slot;
  assign record_push = ccm_end && beat_open && !beat_err;

  always_ff @(posedge clk)
    if (record_push)
      record_mem[record_wr] <= '{slot: end_slot, length: lp_desc.length,
                                 port: lp_desc.port, vid: lp_desc.vid};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      record_wr    <= '0;
      record_rd    <= '0;
      record_count <= '0;
    end else begin
      if (record_push)
        record_wr <= record_wr + 1'b1;
      if (record_pop)
        record_rd <= record_rd + 1'b1;
      record_count <= record_count + 4'(record_push) - 4'(record_pop);
    end

  logic [SLOTS-1:0]  slot_free_next;
  logic [2:0]        free_slots;

  always_comb begin
    slot_free_next = slot_free;
    if (start_ccm)
      slot_free_next[slot_new] = 1'b0;
    if (ccm_end && beat_open && beat_err)
      slot_free_next[end_slot] = 1'b1;
    if (slot_done)
      slot_free_next[done_slot] = 1'b1;
    if (slot_kept_free)
      slot_free_next[kept_slot] = 1'b1;
  end

  always_comb begin
    free_slots = '0;
    for (int s = 0; s < SLOTS; s++)
      free_slots = free_slots + 3'(slot_free[s]);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      slot_free <= '1;
    else
      slot_free <= slot_free_next;

  // ===========================================================================
  // Host frame list
  // ===========================================================================
  // Host frames lie in the ring in list order, each from a row boundary. A
  // CCM kept for the host stays in its staging slot until it is released.
  (* no_rw_check *) frame_t frame_mem [8];
  logic [2:0]        list_wr, list_rd;
  logic [3:0]        count;
  logic              count_nz;               // count != 0, registered apart
  logic signed [11:0] free;                  // words not held by a frame, open ones included
  logic [1:0]        kept;
  logic              list_push, keep_now, release_now;
  frame_t            list_in, head, head_next;
  logic [8:0]        head_words;
  logic [2:0]        head_rd;
  logic [8:0]        head_base;              // first row

  record_t           ccm;                    // CCM in the receiver
  logic [8:0]        ccm_words;

  assign head_words = 9'((12'(head.length) + 12'd3) >> 2);

  assign list_push = host_commit || keep_now;
  assign list_in   = host_commit ? '{staged: 1'b0, row: lp_beat.sof ? ring_wr : frame_start,
                                     wrap: lp_beat.sof ? ring_wrap : start_wrap,
                                     length: lp_desc.length, port: lp_desc.port,
                                     tclass: lp_desc.tclass, vid: lp_desc.vid}
                                 : '{staged: 1'b1, row: 9'(ccm.slot), wrap: 10'(slot_row(ccm.slot)),
                                     length: ccm.length, port: ccm.port, tclass: TRAP_CCM, vid: ccm.vid};

  assign slot_kept_free = release_now && head.staged;
  assign kept_slot      = head.row[2:0];

  always_ff @(posedge clk)
    if (list_push)
      frame_mem[list_wr] <= list_in;

  // The head is kept in registers, loaded with the entry that heads the list
  // from the next cycle on, so window reads start from a register.
  assign head_rd   = release_now ? list_rd + 1'b1 : list_rd;
  assign head_next = list_push && (!count_nz || count == 4'd1 && release_now) ? list_in
                                                                                : frame_mem[head_rd];

  always_ff @(posedge clk) begin
    head      <= head_next;
    head_base <= head_next.staged ? slot_row(head_next.row[2:0]) : head_next.row;
  end

  // At most one word count is added and one taken away in a cycle: a kept
  // CCM never meets a host frame beat, and a one-beat failed frame adds
  // nothing. The beat's term is ceil(length / 4) with the rounding bit as a
  // carry, and the three terms go through one carry-save step, so that a
  // single adder stands between the local port and free.
  logic [3:0]        count_next;
  logic [11:0]       free_next, beat_term, release_term, free_sum;
  logic [10:0]       free_major;
  logic              term_round;
  logic [9:0]        free_words;

  // -ceil(x / 4) is ~(x >> 2) with a carry of 1 when x is a multiple of 4
  always_comb begin
    beat_term  = '0;
    term_round = 1'b0;
    if (keep_now) begin
      beat_term  = ~12'(ccm_words);
      term_round = 1'b1;
    end else if (start_host && !host_drop) begin
      beat_term  = ~12'(lp_desc.length[LEN_W-1:2]);
      term_round = lp_desc.length[1:0] == '0;
    end else if (host_drop && !lp_beat.sof) begin
      beat_term  = 12'(lp_desc.length[LEN_W-1:2]);
      term_round = lp_desc.length[1:0] != '0;
    end
    release_term = release_now ? 12'(head_words) : '0;
  end

  assign free_sum   = free ^ beat_term ^ release_term;
  assign free_major = free[10:0] & beat_term[10:0] | free[10:0] & release_term[10:0]
                      | beat_term[10:0] & release_term[10:0];
  assign free_next  = free_sum + {free_major, term_round};
  assign count_next = count + 4'(list_push) - 4'(release_now);
  // A host frame that the local reader started before a kept CCM took its
  // words can take free below 0 for a while, so room is 0 then.
  assign free_words = free[11] ? '0 : free[10] ? 10'd1023 : free[9:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      free         <= 12'(HOST_WORDS);
      count        <= '0;
      count_nz     <= 1'b0;
      kept         <= '0;
      list_wr      <= '0;
      list_rd      <= '0;
      lp_host_room <= '0;
      lp_ccm_ready <= 1'b0;
    end else begin
      if (list_push)
        list_wr <= list_wr + 1'b1;
      if (release_now)
        list_rd <= list_rd + 1'b1;
      count    <= count_next;
      count_nz <= count_next != '0;
      free  <= free_next;
      kept  <= kept + 2'(keep_now) - 2'(slot_kept_free);

      // from the state of this cycle, so a change shows one cycle later
      lp_host_room <= init_done && count + 4'(frame_host) < 4'(HOST_FRAMES) ? free_words : '0;
      lp_ccm_ready <= init_done && free_slots >= 3'(READY_SLOTS);
    end

  // ===========================================================================
  // Buffer RAM ports
  // ===========================================================================
  // Read port: a window read has the cycle of its request, the start-up
  // sweep takes key rows, and the receiver waits for any cycle left.
  logic               win_claim, key_claim, ctl_rd, ctl_grant, keys_rd_on;
  logic [8:0]         win_index, win_row, ctl_rd_row;
  logic [8:0]         win_sum;
  logic [9:0]         win_less;
  logic [1:0]         ctl_rd_lane, rd_lane;
  logic [2:0]         win_bytes, ctl_rd_bytes, rd_bytes, rd_bytes_q;
  logic [5:0]         key_claim_row;
  logic               rd_ret1, rd_ret2;
  logic [31:0]        hword, rd_word;

  assign win_index = reg_addr[10:2];
  assign win_claim = reg_valid && !reg_write && reg_addr[15:11] == 5'b00100 && reg_addr[10:9] != 2'b11
                     && reg_addr[1:0] == 2'b00 && count_nz;
  assign win_sum   = head_base + 9'(win_index[8:2]);
  assign win_less  = head.wrap + 10'(win_index[8:2]);
  assign win_row   = win_less[9] ? 9'(win_sum) : 9'(win_less);
  assign win_bytes = word_bytes(signed'(13'(head.length)) - signed'({2'b00, win_index, 2'b00}));
  assign ctl_grant = ctl_rd && !win_claim && !key_claim;

  always_comb begin
    h_rrow   = ctl_rd_row;
    rd_lane  = ctl_rd_lane;
    rd_bytes = ctl_rd_bytes;
    if (win_claim) begin
      h_rrow   = win_row;
      rd_lane  = win_index[1:0];
      rd_bytes = win_bytes;
    end else if (key_claim)
      h_rrow   = {KEY_TOP, key_claim_row};
  end

  always_ff @(posedge clk)
    rd_bytes_q <= rd_bytes;

  // Every read but that of a key row clears the other lanes, whether or not
  // anyone takes the word.
  always_comb
    for (int j = 0; j < 4; j++)
      lane_clear[j] = rd_lane != 2'(j) && !key_claim && (!keys_rd_on || win_claim);

  // bytes past the frame read 0
  always_comb begin
    hword = hq[0] | hq[1] | hq[2] | hq[3];
    for (int b = 0; b < 4; b++)
      if (rd_bytes_q <= 3'(b))
        hword[31 - 8*b -: 8] = '0;
  end

  always_ff @(posedge clk)
    rd_word <= hword;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd_ret1 <= 1'b0;
      rd_ret2 <= 1'b0;
    end else begin
      rd_ret1 <= ctl_grant;
      rd_ret2 <= rd_ret1;
    end

  // Write port: beats have every cycle they need. A key is written in a
  // cycle without a beat, so bits 31:20 of its lane carry whatever the beat
  // bus holds.
  logic              key_write;
  logic [19:0]       new_key;

  assign new_key = {tbl_wdata[31], tbl_wdata[21:16], tbl_wdata[12:0]};

  always_comb begin
    h_we   = beat_wen;
    h_wrow = beat_row;
    for (int j = 0; j < 4; j++) begin
      h_wdata[j] = beat_word(lp_beat.data, j);
      if (!beat_valid)
        h_wdata[j][19:0] = new_key;
    end
    if (key_write) begin
      h_we   = 4'd1 << tbl_index[1:0];
      h_wrow = {KEY_TOP, tbl_index[7:2]};
    end
  end

  // ===========================================================================
  // Sweep schedule
  // ===========================================================================
  // For a tick in cycle T, operation k of the sweep is in stage 0 in cycle
  // T + 3 + 4k, remote entries 0 to 255 and then local MEPs 0 to 63, and
  // other operations can be in stage 0 in the cycles T + 5 + 4k between. The
  // first sweep after rst takes cycle 0 as its tick and restarts everything.
  logic              boot, sweep_go, sweep_on, sweep_init;
  logic [1:0]        phase;
  logic [8:0]        sweep_next, init_b_next;
  logic [7:0]        sweep_qe;               // bit c: a quarter of code c ends, bit 0 clear
  logic [3:0][6:0]   init_cfg;               // {enable, mep} of the four keys of a row
  logic              init_key_load;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      boot        <= 1'b1;
      sweep_go    <= 1'b0;
      sweep_on    <= 1'b0;
      sweep_init  <= 1'b1;
      phase       <= '0;
      sweep_next  <= '0;
      init_b_next <= '0;
      sweep_qe    <= '0;
    end else begin
      boot     <= 1'b0;
      sweep_go <= (boot || tick) && !sweep_on && !sweep_go;
      if (boot || tick && !sweep_on && !sweep_go)
        sweep_qe <= {boot ? 7'h7F : quarter_end, 1'b0};

      if (sweep_go) begin
        sweep_on   <= 1'b1;
        phase      <= '0;
        sweep_next <= '0;
      end else if (sweep_on) begin
        phase <= phase + 1'b1;
        if (phase == 2'd0) begin
          sweep_next <= sweep_next + 1'b1;
          if (sweep_next == 9'(SWEEP_LAST)) begin
            sweep_on   <= 1'b0;
            sweep_init <= 1'b0;
          end
        end
      end

      if (sweep_init && sweep_on && phase == 2'd2 && !init_b_next[8])
        init_b_next <= init_b_next + 1'b1;
    end

  // The key row of entries 4k to 4k + 3 is read in phase 3 after the
  // operation before entry 4k issues, and loaded a cycle later, after stage 3
  // of that operation and before stage 2 of entry 4k.
  assign key_claim     = sweep_init && sweep_on && phase == 2'd3 && sweep_next[1:0] == 2'd0
                         && sweep_next >= 9'(LOCAL_MEPS) && sweep_next <= 9'(SWEEP_LAST);
  assign key_claim_row = 6'((sweep_next - 9'(LOCAL_MEPS)) >> 2);

  always_ff @(posedge clk) begin
    init_key_load <= key_claim;
    if (init_key_load)
      for (int j = 0; j < 4; j++)
        init_cfg[j] <= hq[j][19:13];
  end

  // ===========================================================================
  // Operation issue
  // ===========================================================================
  // A configuration waiting for its operation is kept through rst, so the
  // copies in the state RAM follow every MEP write.
  logic              mep_op_pending;
  logic [MEP_W-1:0]  mep_op_index;
  logic [15:0]       mep_op_check;           // {mepid, interval}
  mep_key_t          mep_op_key;

  initial
    mep_op_pending = 1'b0;

  logic              req_valid, req_grant;
  op_kind_t          req_kind;
  logic [8:0]        req_row;

  logic              next_valid, other_ok, issued_last;
  op_kind_t          next_kind;
  logic [8:0]        next_row;
  logic [MEP_W-1:0]  next_mep;
  logic              next_row_op, next_state_op;
  logic              mep_op_take;

  assign other_ok = !sweep_go && !issued_last && (!sweep_on || phase == 2'd2);

  always_comb begin
    next_valid  = 1'b0;
    next_kind   = OP_INIT_B;
    next_row    = {1'b1, init_b_next[7:0]};
    next_mep    = best_mep;
    req_grant   = 1'b0;
    mep_op_take = 1'b0;
    if (sweep_on && phase == 2'd0) begin
      next_valid = 1'b1;
      next_mep   = sweep_next[5:0];
      if (sweep_init) begin
        // MEPs first, so that the restarted entries are counted afresh
        next_row  = {1'b0, 8'(sweep_next - 9'(LOCAL_MEPS))};
        next_kind = sweep_next < 9'(LOCAL_MEPS) ? OP_INIT_MEP : OP_INIT_A;
      end else begin
        next_row  = {1'b0, sweep_next[7:0]};
        next_kind = sweep_next[8] ? OP_SWEEP_MEP : OP_SWEEP_A;
      end
    end else if (other_ok) begin
      if (sweep_init && sweep_on && !init_b_next[8])
        next_valid = 1'b1;
      else if (init_done && mep_op_pending && !reset_pending) begin
        next_valid  = 1'b1;
        next_kind   = OP_MEP_CFG;
        next_mep    = mep_op_index;
        mep_op_take = 1'b1;
      end else if (init_done && req_valid) begin
        next_valid = 1'b1;
        next_kind  = req_kind;
        next_row   = req_row;
        req_grant  = 1'b1;
      end
    end
    next_row_op   = next_kind inside {OP_INIT_A, OP_INIT_B, OP_SWEEP_A, OP_CCM_B, OP_CCM_A,
                                      OP_WRITE_A, OP_WRITE_B, OP_READ_A, OP_READ_B};
    next_state_op = next_kind inside {OP_INIT_MEP, OP_SWEEP_MEP, OP_MEP_CFG, OP_XCON, OP_ERROR,
                                      OP_INIT_A, OP_SWEEP_A, OP_CCM_A, OP_WRITE_A, OP_WRITE_B};
  end

  always_ff @(posedge clk) begin
    if (mep_we && !rst)
      mep_op_pending <= 1'b1;
    else if (mep_op_take && !rst)
      mep_op_pending <= 1'b0;
    if (mep_we && !rst) begin
      mep_op_index <= mep_index;
      mep_op_check <= {mep_cfg.mepid, mep_cfg.interval};
      mep_op_key   <= '{enable: mep_cfg.enable, port: mep_cfg.port, vid: mep_cfg.vid, mel: mep_cfg.mel};
    end
  end

  // ===========================================================================
  // Pipeline stage 0: issue
  // ===========================================================================
  // The row RAM is read at the end of stage 0 and written at the end of stage
  // 3. An operation issued two or three cycles after the previous one reads
  // before that one writes, and takes its result from row_res in stage 2.
  logic              op_valid;
  op_kind_t          op_kind;
  logic [8:0]        op_row;
  logic [MEP_W-1:0]  op_mep;
  logic              op_row_op, op_state_op, op_hit;
  logic              op_last;                // the last operation of the start-up sweep

  logic [1:0]        since;                  // cycles since the last issue, saturating
  logic              last_row_op;
  logic [8:0]        last_row;
  logic              next_hit;

  assign issued_last = since == 2'd0;
  assign next_hit    = next_valid && next_row_op && last_row_op && last_row == next_row
                       && (since == 2'd1 || since == 2'd2);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      op_valid    <= 1'b0;
      since       <= 2'd3;
      last_row_op <= 1'b0;
    end else begin
      op_valid <= next_valid;
      since    <= next_valid ? 2'd0 : since == 2'd3 ? 2'd3 : since + 1'b1;
      if (next_valid)
        last_row_op <= next_row_op;
    end

  always_ff @(posedge clk) begin
    op_kind     <= next_kind;
    op_row      <= next_row;
    op_mep      <= next_mep;
    op_row_op   <= next_row_op;
    op_state_op <= next_state_op;
    op_hit      <= next_hit;
    op_last     <= sweep_init && sweep_on && phase == 2'd0 && sweep_next == 9'(SWEEP_LAST);
    if (next_valid)
      last_row <= next_row;
  end

  // ===========================================================================
  // Pipeline stages 1 to 3: remote entry rows
  // ===========================================================================
  // Payloads are not carried down the pipeline. Stages 2 and 3 read them from
  // init_cfg, host_cfg and the fields of the CCM in the receiver, which stay
  // unchanged until at least seven cycles after the last grant of their
  // operations.
  (* no_rw_check *) logic [35:0] row_mem [512];

  initial
    for (int r = 0; r < 512; r++)
      row_mem[r] = '0;

  logic      [5:1]              pipe_valid, pipe_state_op, pipe_last;
  op_kind_t  [5:1]              pipe_kind;
  logic      [3:1][8:0]         pipe_row;
  logic      [2:1][MEP_W-1:0]   pipe_mep;
  logic      [3:1]              pipe_row_op;
  logic      [2:1]              pipe_hit;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      pipe_valid <= '0;
    else
      pipe_valid <= {pipe_valid[4:1], op_valid};

  always_ff @(posedge clk) begin
    pipe_kind     <= {pipe_kind[4:1], op_kind};
    pipe_state_op <= {pipe_state_op[4:1], op_state_op};
    pipe_last     <= {pipe_last[4:1], op_last};
    pipe_row      <= {pipe_row[2:1], op_row};
    pipe_mep      <= {pipe_mep[1], op_mep};
    pipe_row_op   <= {pipe_row_op[2:1], op_row_op};
    pipe_hit      <= {pipe_hit[1], op_hit};
  end

  logic [35:0]       row_read, old_q, old_r, row_res, row_new;
  logic              row_we;

  always_ff @(posedge clk) begin
    if (row_we)
      row_mem[pipe_row[3]] <= row_new;
    row_read <= row_mem[op_row];
  end

  // stage 1
  always_ff @(posedge clk)
    old_q <= row_read;

  // stage 2: newest row, information of the MEP that the state stages touch
  logic [35:0]       old2;
  logic [MEP_W-1:0]  info_addr, state_mep3, state_mep4;
  logic [5:0]        info_word, info3;
  logic              due3;
  logic [6:0]        host_cfg;               // {enable, mep} of a remote entry write
  logic [MEP_W-1:0]  init_row_mep;

  assign old2         = pipe_hit[2] ? row_res : old_q;
  assign init_row_mep = init_cfg[pipe_row[2][1:0]][5:0];

  always_comb
    if (pipe_kind[2] == OP_INIT_A)
      info_addr = init_row_mep;
    else if (pipe_kind[2] == OP_WRITE_B)
      info_addr = host_cfg[5:0];
    else if (pipe_row_op[2])
      info_addr = old2[33:28];
    else
      info_addr = pipe_mep[2];

  assign info_word = info_mem[info_addr];

  // the MEP is enabled, has an interval and a quarter of it ends in this sweep
  assign due3 = info3[5] && sweep_qe[info3[4:2]];

  // The timer and gap count steps are prepared from the stage 2 row, so
  // stage 3 only chooses them.
  logic              step3, loc3, own3, gaps_full3;
  logic [15:0]       gaps_next3;
  logic [3:0]        timer3;

  always_ff @(posedge clk) begin
    old_r      <= old2;
    info3      <= info_word;
    state_mep3 <= info_addr;
    step3      <= old2[34] && old2[19:16] != QUARTERS;
    loc3       <= old2[19:16] == QUARTERS - 1'b1;
    timer3     <= old2[19:16] + 1'b1;
    own3       <= old2[34] && old2[33:28] == pipe_mep[2];
    gaps_full3 <= &old2[15:0];
    gaps_next3 <= old2[15:0] + 1'b1;
  end

  // The MEP state is read at the end of stage 2 and written at the end of
  // stage 4, so an operation issued two cycles after one on the same MEP
  // takes that one's state from state_res in stage 3.
  logic              state_hit3;

  always_ff @(posedge clk) begin
    state_hit3 <= pipe_valid[4] && pipe_state_op[4] && state_mep4 == info_addr;
  end

  // stage 3: new row, flags that change
  row_a_t            a_old, a_new;
  logic [31:0]       b_old;
  logic [6:0]        new_cfg;
  logic              gap;                    // of the last CCM_B, for its CCM_A
  logic [4:0]        flag_old, flag_new;     // {loc, rdi, bad Interface Status, good Port Status, enabled}

  logic              ccm_rdi;
  logic [1:0]        ccm_ps;
  logic [2:0]        ccm_is;
  logic [31:0]       ccm_seq;
  logic [2:0]        defect_code;            // interval code that times a CCM defect

  assign a_old   = row_a_t'(old_r[34:0]);
  assign b_old   = old_r[31:0];
  assign new_cfg = pipe_kind[3] == OP_INIT_A ? init_cfg[pipe_row[3][1:0]] : host_cfg;

  always_comb begin
    a_new = a_old;
    case (pipe_kind[3])
      OP_INIT_A, OP_WRITE_A: begin
        a_new        = '0;
        a_new.enable = new_cfg[6];
        a_new.mep    = new_cfg[5:0];
        if (pipe_kind[3] == OP_INIT_A && new_cfg[6] && due3)
          a_new.timer = 4'd1;
      end
      OP_SWEEP_A:
        if (step3 && due3) begin
          a_new.timer = timer3;
          if (loc3)
            a_new.loc = 1'b1;
        end
      OP_CCM_A:
        if (own3) begin
          a_new.loc         = 1'b0;
          a_new.timer       = '0;
          a_new.rdi         = ccm_rdi;
          a_new.port_status = ccm_ps;
          a_new.if_status   = ccm_is;
          a_new.seen        = 1'b1;
          if (a_old.seen && gap && !gaps_full3)
            a_new.gaps = gaps_next3;
        end
      default: ;
    endcase
    case (pipe_kind[3])
      OP_INIT_B, OP_WRITE_B: row_new = '0;
      OP_CCM_B:              row_new = {4'd0, ccm_seq};
      OP_READ_B:             row_new = old_r;
      default:               row_new = {1'b0, a_new};
    endcase
    flag_old = entry_flags(a_old);
    flag_new = entry_flags(a_new);
    // A write takes the entry from its old MEP here and gives it to the new
    // MEP in its row B operation. A restart at rst counts the entry afresh.
    case (pipe_kind[3])
      OP_WRITE_A: flag_new = '0;
      OP_INIT_A:  flag_old = '0;
      OP_WRITE_B: begin
        flag_old = '0;
        flag_new = {3'b000, host_cfg[6], host_cfg[6]};
      end
      default: ;
    endcase
  end

  assign row_we = pipe_valid[3] && pipe_row_op[3];

  /* verilator lint_off UNUSEDSIGNAL */
  row_a_t            rsp_a;                  // DATA0 comes from the key
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]       rsp_b;
  logic [4:0]        flag_up4, flag_down4;

  logic [1:0]        info4, info5;

  // read answers, reset so that the answer bus is never unknown
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rsp_a <= '0;
      rsp_b <= '0;
    end else begin
      if (pipe_valid[3] && pipe_kind[3] == OP_READ_A)
        rsp_a <= a_old;
      if (pipe_valid[3] && pipe_kind[3] == OP_READ_B)
        rsp_b <= b_old;
    end

  always_ff @(posedge clk) begin
    if (row_we)
      row_res <= row_new;
    if (pipe_valid[3] && pipe_kind[3] == OP_CCM_B)
      gap <= ccm_seq != b_old + 1'b1;
    flag_up4   <= flag_new & ~flag_old;
    flag_down4 <= flag_old & ~flag_new;
    state_mep4 <= state_mep3;
    info4      <= info3[1:0];
  end

  // ===========================================================================
  // Pipeline stages 4 and 5: MEP state and status
  // ===========================================================================
  // One block RAM holds the state of MEP m in row m and its MEPID and
  // interval in row 64 + m. Stage 2 reads the state and stage 4 writes it.
  // The receiver reads the MEPID in cycles without a stage 2 read, and the
  // configuration operation writes it in stage 5, a cycle in which no other
  // operation writes.
  (* no_rw_check *) logic [58:0] state_mem  [128];
  (* no_rw_check *) logic [6:0]  status_mem [LOCAL_MEPS];   // {defects, rdi_auto, rdi_host}

  initial begin
    for (int r = 0; r < 128; r++)
      state_mem[r] = '0;
    for (int m = 0; m < LOCAL_MEPS; m++)
      status_mem[m] = '0;
  end

  logic              state_read, check_read, check_grant, state_we;
  logic              key_write3;
  logic [6:0]        state_raddr, state_waddr;
  logic [58:0]       state_q, state_wdata;
  mep_state_t        st_old, st_new, state_res;
  logic [4:0]        defects_old4, defects_new4, defects_old5, defects_new5;
  logic              write4;
  logic              check_write;
  logic [MEP_W-1:0]  state_mep5;

  assign state_read  = pipe_valid[2] && pipe_state_op[2];
  assign check_grant = check_read && !state_read;
  assign state_raddr = state_read ? {1'b0, info_addr} : {1'b1, best_mep};
  assign key_write3  = pipe_valid[3] && pipe_kind[3] == OP_MEP_CFG;
  assign check_write = pipe_valid[5] && pipe_kind[5] == OP_MEP_CFG;
  assign write4      = pipe_valid[4] && pipe_state_op[4];
  assign state_we    = write4 || check_write;

  always_comb
    if (check_write) begin
      state_waddr = {1'b1, state_mep5};
      state_wdata = 59'(mep_op_check);
    end else begin
      state_waddr = {1'b0, state_mep4};
      state_wdata = st_new;
    end

  always_ff @(posedge clk) begin
    if (state_we && !rst)
      state_mem[state_waddr] <= state_wdata;
    state_q <= state_mem[state_raddr];
  end

  // The MEP keys that the receiver scans lie in four LUT RAM banks, MEP m in
  // bank m mod 4, so that four keys are read in a cycle. The configuration
  // operation writes them in stage 3.
  logic [3:0]        mep_word;
  mep_key_t [3:0]    mep_key_read;

  for (genvar j = 0; j < 4; j++) begin : g_mep_key
    (* no_rw_check *) mep_key_t key [16];

    initial
      for (int w = 0; w < 16; w++)
        key[w] = '0;

    always_ff @(posedge clk)
      if (key_write3 && !rst && state_mep3[1:0] == 2'(j))
        key[state_mep3[5:2]] <= mep_op_key;

    assign mep_key_read[j] = key[mep_word];
  end

  // Stage 3 chooses the newest state from the read in state_q and the
  // bypass, so that stage 4 starts from a register.
  mep_state_t        st_q4;

  always_ff @(posedge clk)
    st_q4 <= state_hit3 ? state_res : state_q;

  assign st_old = st_q4;

  // the quarters of the two latched codes end in this sweep
  logic              error_due, xcon_due;

  assign error_due = sweep_qe[st_old.error_code];
  assign xcon_due  = sweep_qe[st_old.xcon_code];

  always_comb begin
    st_new = st_old;
    case (pipe_kind[4])
      OP_INIT_MEP: begin
        st_new             = '0;
        st_new.error_timer = QUARTERS;
        st_new.xcon_timer  = QUARTERS;
      end
      OP_SWEEP_MEP: begin
        if (error_due && st_old.error_timer != QUARTERS)
          st_new.error_timer = st_old.error_timer + 1'b1;
        if (xcon_due && st_old.xcon_timer != QUARTERS)
          st_new.xcon_timer = st_old.xcon_timer + 1'b1;
      end
      OP_MEP_CFG: begin
        st_new.error_timer = QUARTERS;
        st_new.xcon_timer  = QUARTERS;
      end
      OP_XCON: begin
        st_new.xcon_timer = '0;
        st_new.xcon_code  = defect_code;
      end
      OP_ERROR: begin
        st_new.error_timer = '0;
        st_new.error_code  = defect_code;
      end
      default: begin
        st_new.loc_count     = st_old.loc_count     + count_step(flag_up4[4], flag_down4[4]);
        st_new.rdi_count     = st_old.rdi_count     + count_step(flag_up4[3], flag_down4[3]);
        st_new.bad_is_count  = st_old.bad_is_count  + count_step(flag_up4[2], flag_down4[2]);
        st_new.good_ps_count = st_old.good_ps_count + count_step(flag_up4[1], flag_down4[1]);
        st_new.entry_count   = st_old.entry_count   + count_step(flag_up4[0], flag_down4[0]);
      end
    endcase
  end

  // The new defect bits come from the old state and the change, so that the
  // count adders are not on the way to the change test.
  assign defects_old4 = defects_of(st_old);

  always_comb
    case (pipe_kind[4])
      OP_INIT_MEP:  defects_new4 = '0;
      OP_MEP_CFG:   defects_new4 = {2'b00, defects_old4[2:0]};
      OP_SWEEP_MEP: defects_new4 = {timer_set(st_old.xcon_timer, xcon_due), timer_set(st_old.error_timer, error_due),
                                    defects_old4[2:0]};
      OP_XCON:      defects_new4 = {1'b1, defects_old4[3:0]};
      OP_ERROR:     defects_new4 = {defects_old4[4], 1'b1, defects_old4[2:0]};
      default:      defects_new4 = {defects_old4[4:3],
                                    count_set(st_old.loc_count, flag_up4[4], flag_down4[4]),
                                    count_set(st_old.bad_is_count, flag_up4[2], flag_down4[2])
                                    || count_set(st_old.entry_count, flag_up4[0], flag_down4[0])
                                       && !count_set(st_old.good_ps_count, flag_up4[1], flag_down4[1]),
                                    count_set(st_old.rdi_count, flag_up4[3], flag_down4[3])};
    endcase

  always_ff @(posedge clk)
    if (write4)
      state_res <= st_new;

  // One-hot MEP of stage 5, in groups of eight. The defect bits are
  // compared in stage 5, in time for MEP_CHANGED at its end.
  logic [7:0]        hot_write5, hot_changed5, hot_low5;
  logic              rdi5, change_ok5, changed5;

  always_ff @(posedge clk) begin
    defects_new5 <= defects_new4;
    defects_old5 <= defects_old4;
    change_ok5   <= pipe_kind[4] != OP_INIT_MEP;
    state_mep5   <= state_mep4;
    info5        <= info4;
    hot_low5     <= 8'd1 << state_mep4[2:0];
    rdi5         <= |defects_new4[4:1];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      hot_write5 <= '0;
    else
      hot_write5 <= write4 ? 8'd1 << state_mep4[5:3] : '0;

  assign changed5     = change_ok5 && defects_new5 != defects_old5;
  assign hot_changed5 = changed5 ? hot_write5 : '0;

  // stage 5
  logic              write5;
  logic [63:0]       mep_changed, changed_clear;

  assign write5 = pipe_valid[5] && pipe_state_op[5];

  always_ff @(posedge clk)
    if (write5)
      status_mem[state_mep5] <= {defects_new5, info5};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      present_rdi <= '0;
      mep_changed <= '0;
      irq_defect  <= 1'b0;
      init_done   <= 1'b0;
    end else begin
      for (int m = 0; m < LOCAL_MEPS; m++) begin
        if (hot_write5[m / 8] && hot_low5[m % 8])
          present_rdi[m] <= rdi5;
        mep_changed[m] <= mep_changed[m] && !changed_clear[m] || hot_changed5[m / 8] && hot_low5[m % 8];
      end
      irq_defect <= |hot_changed5;
      if (pipe_valid[5] && pipe_last[5])
        init_done <= 1'b1;
    end

  // ===========================================================================
  // Receiver and table sequencer
  // ===========================================================================
  logic [9:0]        ccm_bytes;              // length, at most STAGE_BYTES
  logic [1:0]        ccm_tags;
  logic [15:0]       ccm_tpid;               // bytes 12 and 13
  logic [2:0]        ccm_mel;
  logic [2:0]        ccm_interval;
  logic [12:0]       ccm_mepid;
  logic [8:0]        ccm_row0;

  logic              best_valid;
  logic [2:0]        best_mel;
  logic [12:0]       mep_mepid;
  logic [2:0]        mep_interval;
  logic              mepid_own, interval_bad;  // CCM against the MEP's MEPID and interval
  logic              mel_low, info_asked, info_arrive, info_compare, info_ok;

  port_use_t         port_use;
  logic [9:0]        rd_ptr;                 // byte of the staged CCM read next
  logic              host_rd_on, head_rd_on, tlv_rd_on;
  logic [4:0]        head_issued;
  logic              head_done;
  read_kind_t        ctl_kind, tag1_kind, tag2_kind;
  logic [4:0]        ctl_index, tag1_index, tag2_index;
  logic              head_ret, tlv_ret, host_ret;

  logic              defect_xcon;
  logic              second;
  logic [2:0]        wait_count;
  logic              host_is_write, host_got;
  logic [7:0]        host_index;
  logic [19:0]       host_key;
  logic              ccm_open;               // a CCM is being checked
  logic              stop_reads;

  assign record_pop = state == C_IDLE && init_done && !tbl_valid && record_count != '0;
  assign check_read = (state == C_CHECK || state == C_MEP_PICK && best_valid) && !info_asked;
  assign slot_done  = state == C_DONE;
  assign done_slot  = ccm.slot;
  assign ccm_open   = state == C_HEADER || state == C_MEP_SCAN || state == C_MEP_PICK || state == C_CHECK;

  // ---------------------------------------------------------------------------
  // Reads of the staged CCM and of the keys
  // ---------------------------------------------------------------------------
  // Each request is a register, so the grant is short. A tag travels with
  // each read and names its word when the word returns two cycles later.
  logic [5:0]        key_issued;             // key rows 32 to 63 issued
  logic [1:0]        tlv_issued;             // byte of the TLV visit issued next

  assign ctl_rd = host_rd_on || head_rd_on || tlv_rd_on || keys_rd_on;

  always_comb begin
    ctl_rd_row   = ccm_row0 + 9'(rd_ptr[9:4]);
    ctl_rd_lane  = rd_ptr[3:2];
    ctl_rd_bytes = word_bytes(signed'(13'(ccm_bytes)) - signed'({3'b000, rd_ptr[9:2], 2'b00}));
    ctl_kind     = tlv_rd_on ? R_TLV : R_HEAD;
    ctl_index    = tlv_rd_on ? {1'b0, rd_ptr[1:0], tlv_issued} : head_issued;
    if (host_rd_on) begin
      ctl_rd_row   = {KEY_TOP, host_index[7:2]};
      ctl_rd_lane  = host_index[1:0];
      ctl_rd_bytes = 3'd4;
      ctl_kind     = R_HOST;
    end else if (keys_rd_on) begin
      ctl_rd_row   = {KEY_TOP, 1'b1, key_issued[4:0]};
      ctl_kind     = R_KEY;
    end
  end

  always_ff @(posedge clk) begin
    tag1_kind  <= ctl_kind;
    tag1_index <= ctl_index;
    tag2_kind  <= tag1_kind;
    tag2_index <= tag1_index;
  end

  assign head_ret = rd_ret2 && tag2_kind == R_HEAD && ccm_open;
  assign tlv_ret  = rd_ret2 && tag2_kind == R_TLV && ccm_open;
  assign host_ret = rd_ret2 && tag2_kind == R_HOST;

  // ---------------------------------------------------------------------------
  // Header and MAID words
  // ---------------------------------------------------------------------------
  // Words 0 to 16 from byte 12 are read whatever the tag count n, and word i
  // has role i - n: 0 MEL, 1 flags, first TLV offset and sequence number
  // high, 2 sequence number low and MEPID, 3 to 14 the MAID. The roles are
  // taken a cycle after the return, from a registered tag count, except that
  // word 0 gives the MEL until a tag proves otherwise.
  logic [1:0]        tags_seen;
  logic              head_ret3, maid_take3;
  logic [4:0]        head_index3, head_role3;
  logic [31:0]       head_word3;
  logic [11:0][31:0] maid_words;
  logic              maid_arrive1, maid_arrive;

  assign tags_seen = ccm_tpid == 16'h8100 || ccm_tpid == 16'h88A8
                     ? (rd_word[31:16] == 16'h8100 ? 2'd2 : 2'd1) : 2'd0;

  // The tag count is registered from word 1, before word 2 returns.
  always_ff @(posedge clk) begin
    head_word3  <= rd_word;
    head_index3 <= tag2_index;
    maid_take3  <= head_ret && tag2_index - 5'(ccm_tags) >= 5'd3 && tag2_index - 5'(ccm_tags) <= 5'd14;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      head_ret3 <= 1'b0;
    else
      head_ret3 <= head_ret;

  assign head_role3 = head_index3 == 5'd0 ? 5'd0 : head_index3 - 5'(ccm_tags);

  // CCM words enter at the top and leave at word 0 as the MEP's words return.
  always_ff @(posedge clk)
    if (maid_take3 || maid_arrive)
      maid_words <= {head_word3, maid_words[11:1]};

  // ---------------------------------------------------------------------------
  // MEP scan
  // ---------------------------------------------------------------------------
  // Four keys a cycle are compared, the best of each group of four is taken
  // in the next cycle and merged with the best so far in the one after, so
  // the lowest MEL at or above the CCM's wins and the lowest index on equal
  // MELs.
  logic              mep_on, mep_v1, mep_v2, mep_last1, mep_last2;
  logic [3:0]        mep_hit1;
  logic [3:0][2:0]   mep_mel1;
  logic [3:0]        mep_word1;
  logic              pair_lo_v, pair_hi_v, pair_lo_i, pair_hi_i, pick_hi;
  logic [2:0]        pair_lo_mel, pair_hi_mel;
  logic              group_valid;
  logic [2:0]        group_mel;
  logic [MEP_W-1:0]  group_mep;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      mep_hit1[j] <= mep_key_read[j].enable && mep_key_read[j].port == ccm.port
                     && mep_key_read[j].vid == ccm.vid && mep_key_read[j].mel >= ccm_mel;
      mep_mel1[j] <= mep_key_read[j].mel;
    end
    mep_word1 <= mep_word;
  end

  always_comb begin
    pair_lo_i   = !(mep_hit1[0] && (!mep_hit1[1] || mep_mel1[0] <= mep_mel1[1]));
    pair_lo_v   = mep_hit1[0] || mep_hit1[1];
    pair_lo_mel = pair_lo_i ? mep_mel1[1] : mep_mel1[0];
    pair_hi_i   = !(mep_hit1[2] && (!mep_hit1[3] || mep_mel1[2] <= mep_mel1[3]));
    pair_hi_v   = mep_hit1[2] || mep_hit1[3];
    pair_hi_mel = pair_hi_i ? mep_mel1[3] : mep_mel1[2];
    pick_hi     = !(pair_lo_v && (!pair_hi_v || pair_lo_mel <= pair_hi_mel));
  end

  always_ff @(posedge clk) begin
    group_valid <= pair_lo_v || pair_hi_v;
    group_mel   <= pick_hi ? pair_hi_mel : pair_lo_mel;
    group_mep   <= {mep_word1, pick_hi, pick_hi ? pair_hi_i : pair_lo_i};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mep_on     <= 1'b0;
      mep_word   <= '0;
      mep_v1     <= 1'b0;
      mep_v2     <= 1'b0;
      mep_last1  <= 1'b0;
      mep_last2  <= 1'b0;
      best_valid <= 1'b0;
      best_mep   <= '0;
      best_mel   <= '0;
    end else begin
      mep_v1    <= mep_on;
      mep_last1 <= mep_on && mep_word == 4'd15;
      mep_v2    <= mep_v1;
      mep_last2 <= mep_last1;
      if (state == C_HEADER) begin
        mep_on     <= 1'b0;
        mep_word   <= '0;
        best_valid <= 1'b0;
        if (head_ret3 && head_index3 == 5'd2)
          mep_on <= 1'b1;
      end else if (mep_on) begin
        mep_word <= mep_word + 1'b1;
        if (mep_word == 4'd15)
          mep_on <= 1'b0;
      end
      if (mep_v2 && group_valid && (!best_valid || group_mel < best_mel)) begin
        best_valid <= 1'b1;
        best_mep   <= group_mep;
        best_mel   <= group_mel;
      end
    end

  // ---------------------------------------------------------------------------
  // Remote entry keys
  // ---------------------------------------------------------------------------
  // Keys of entries 0 to 127 are copied into eight LUT RAM banks, entry e in
  // bank e mod 8, and compared eight a cycle. Entries 128 to 255 are read
  // from key rows 32 to 63 of the buffer RAM, four a cycle, once the TLV walk
  // has left the read port. A hit among the copies wins over any in the rows.
  logic [3:0]        rkey_word, rkey_word1;
  logic [7:0][19:0]  rkey_read;
  logic              rkey_on, rkey_v1;
  logic [7:0]        rkey_hit;
  logic              lut_found, lut_done, buf_found, buf_done;
  logic [7:0]        lut_entry, buf_entry, key_entry;
  logic [5:0]        key_judged;
  logic              keys_done, key_found;
  logic [19:0]       key_want;

  assign key_want = {1'b1, best_mep, ccm_mepid};

  for (genvar j = 0; j < 8; j++) begin : g_rkey
    (* no_rw_check *) logic [19:0] key [16];

    initial
      for (int w = 0; w < 16; w++)
        key[w] = '0;

    always_ff @(posedge clk)
      if (key_write && !rst && !tbl_index[7] && tbl_index[2:0] == 3'(j))
        key[tbl_index[6:3]] <= new_key;

    assign rkey_read[j] = key[rkey_word];
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++)
      rkey_hit[j] <= rkey_read[j] == key_want;
    rkey_word1 <= rkey_word;
  end

  function automatic logic [2:0] first_of_eight(input logic [7:0] hit);
    first_of_eight = '0;
    for (int j = 7; j >= 0; j--)
      if (hit[j])
        first_of_eight = 3'(j);
  endfunction

  // Buffer key rows are registered before the compare, so a row is judged
  // three cycles after its grant.
  logic [3:0][19:0]  key_row;
  logic [3:0]        key_hit;
  logic [3:1]        key_ret;

  always_ff @(posedge clk)
    for (int j = 0; j < 4; j++) begin
      key_row[j] <= hq[j][19:0];
      key_hit[j] <= key_row[j] == key_want;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      key_ret <= '0;
    else
      key_ret <= {key_ret[2:1], ctl_grant && ctl_kind == R_KEY};

  assign keys_done = lut_found || lut_done && (buf_found || buf_done);
  assign key_found = lut_found || buf_found;

  // ---------------------------------------------------------------------------
  // TLV walk
  // ---------------------------------------------------------------------------
  // A visit reads the type, the two length bytes and the first value byte of
  // one TLV. The jump and the room left are prepared from the high length
  // byte, so the next visit can start in the cycle after the low byte
  // returns, behind one adder and one 8-bit compare.
  logic [9:0]        tlv_at;
  logic              tlv_first, tlv_in, tlv_due, tlv_cont, tlv_take, tlv_done;
  logic [7:0]        tlv_type, tlv_data;
  logic              tlv_short, tlv_far_hi, room_none, room_wide;
  logic [7:0]        room_low;
  logic signed [11:0] tlv_left;              // staged bytes past the length field
  logic [9:0]        tlv_base;               // the jump without the low length byte
  logic [9:0]        tlv_jump;
  logic              tlv_end, tlv_far, tlv_go;

  assign tlv_data = rd_word[31 - 8*tag2_index[3:2] -: 8];
  assign tlv_jump = tlv_base + 10'(tlv_data);
  assign tlv_end  = tlv_type == 8'd0 || tlv_short;
  assign tlv_far  = tlv_far_hi || room_none || !room_wide && tlv_data >= room_low;
  assign tlv_go   = tlv_ret && tag2_index[1:0] == 2'd2 && !tlv_end && !tlv_far;

  always_ff @(posedge clk) begin
    tlv_left <= signed'(12'(ccm_bytes)) - signed'(12'(tlv_at)) - 12'sd3;
    tlv_in   <= tlv_at < ccm_bytes;
  end

  // ---------------------------------------------------------------------------
  // Unmatched CCM kept for the host
  // ---------------------------------------------------------------------------
  // A kept CCM stays in its slot, and at most two are kept so that three
  // slots remain for the CCMs to check. It leaves a seventh list entry free,
  // because the local reader may have started a host frame on the count it
  // saw before the CCM entered the list. The room is registered, and a CCM
  // is kept only after a cycle without a host beat, so the registered room
  // is that of the cycle of the decision.
  logic              keep_room, keep_wait, host_beat_q;

  always_ff @(posedge clk) begin
    keep_room   <= kept < 2'(KEPT_CCMS) && count + 4'(frame_host) <= 4'(HOST_FRAMES - 2)
                   && free > signed'(12'(ccm_words)) && ccm.length <= LEN_W'(STAGE_BYTES);
    host_beat_q <= lp_host_valid;
  end

  assign keep_wait = lp_host_valid || host_beat_q;
  assign keep_now  = state == C_KEEP && keep_room && !keep_wait;

  // ---------------------------------------------------------------------------
  // MAID reads
  // ---------------------------------------------------------------------------
  logic              maid_on, maid_ok, maid_differs;
  logic [3:0]        maid_taken, maid_got;

  assign maid_rd_valid = maid_on && maid_taken != 4'd12;
  assign maid_rd_addr  = {best_mep, maid_taken};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      maid_arrive1 <= 1'b0;
      maid_arrive  <= 1'b0;
    end else begin
      maid_arrive1 <= maid_rd_valid && maid_rd_ready;
      maid_arrive  <= maid_arrive1;
    end

  // ---------------------------------------------------------------------------
  // Operation requests
  // ---------------------------------------------------------------------------
  always_comb begin
    req_valid = 1'b0;
    req_kind  = OP_READ_A;
    req_row   = {second, host_index};
    case (state)
      C_HOST_OPS: begin
        req_valid = 1'b1;
        if (host_is_write)
          req_kind = second ? OP_WRITE_B : OP_WRITE_A;
        else
          req_kind = second ? OP_READ_B : OP_READ_A;
      end
      C_UPDATE: begin
        req_valid = 1'b1;
        req_kind  = second ? OP_CCM_A : OP_CCM_B;
        req_row   = {!second, key_entry};
      end
      C_DEFECT: begin
        req_valid = 1'b1;
        req_kind  = defect_xcon ? OP_XCON : OP_ERROR;
      end
      default: ;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Host table operation
  // ---------------------------------------------------------------------------
  // A write stores its key in the cycle that takes it, so a write taken
  // before rst is whole after the start-up sweep, which restarts each entry
  // from its key.
  logic              tbl_take;

  assign tbl_ready = state == C_HOST_TAKE && !(tbl_write && beat_valid);
  assign tbl_take  = tbl_valid && tbl_ready;
  assign key_write = tbl_take && tbl_write;

  assign tbl_rsp_data = {160'd0, rsp_b,
                         rsp_a.gaps, 4'd0, rsp_a.timer, rsp_a.seen, rsp_a.if_status, rsp_a.port_status,
                         rsp_a.rdi, rsp_a.loc,
                         host_key[19], 9'd0, host_key[18:13], 3'd0, host_key[12:0]};

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  // An error or cross-connect CCM times its defect with its own interval
  // code, else with the MEP's, else with code 7, so that the defect clears.
  always_ff @(posedge clk)
    if (state == C_DEFECT)
      defect_code <= ccm_interval != '0 ? ccm_interval : mep_interval != '0 ? mep_interval : 3'd7;

  // Every term is a register or one gate behind registers, because the
  // decision fans out to the whole sequencer.
  assign stop_reads = state == C_MEP_PICK && !best_valid
                      || state == C_CHECK && info_ok && (mel_low || maid_ok && tlv_done && keys_done);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= C_IDLE;
      port_use        <= P_NONE;
      rd_ptr          <= 10'd12;
      host_rd_on      <= 1'b0;
      head_rd_on      <= 1'b0;
      tlv_rd_on       <= 1'b0;
      keys_rd_on      <= 1'b0;
      head_issued     <= '0;
      head_done       <= 1'b0;
      tlv_issued      <= '0;
      key_issued      <= '0;
      key_judged      <= '0;
      second          <= 1'b0;
      host_got        <= 1'b0;
      tbl_rsp_valid   <= 1'b0;
      ev_host_rx_drop <= '0;
      wait_count      <= '0;
      ccm_tpid        <= '0;
      ccm_tags        <= '0;
      ccm_mel         <= '0;
      ccm_rdi         <= 1'b0;
      ccm_interval    <= '0;
      ccm_seq         <= '0;
      ccm_mepid       <= '0;
      ccm_ps          <= '0;
      ccm_is          <= '0;
      mep_mepid       <= '0;
      mepid_own       <= 1'b0;
      interval_bad    <= 1'b0;
      mep_interval    <= '0;
      mel_low         <= 1'b0;
      info_asked      <= 1'b0;
      info_arrive     <= 1'b0;
      info_compare    <= 1'b0;
      info_ok         <= 1'b0;
      defect_xcon     <= 1'b0;
      maid_on         <= 1'b0;
      maid_taken      <= '0;
      maid_got        <= '0;
      maid_ok         <= 1'b0;
      maid_differs    <= 1'b0;
      rkey_on         <= 1'b0;
      rkey_word       <= '0;
      rkey_v1         <= 1'b0;
      lut_found       <= 1'b0;
      lut_done        <= 1'b0;
      buf_found       <= 1'b0;
      buf_done        <= 1'b0;
      lut_entry       <= '0;
      buf_entry       <= '0;
      key_entry       <= '0;
      tlv_at          <= '0;
      tlv_first       <= 1'b0;
      tlv_due         <= 1'b0;
      tlv_cont        <= 1'b0;
      tlv_take        <= 1'b0;
      tlv_done        <= 1'b0;
      tlv_type        <= '0;
      tlv_short       <= 1'b0;
      tlv_far_hi      <= 1'b0;
      tlv_base        <= '0;
      room_none       <= 1'b0;
      room_wide       <= 1'b0;
      room_low        <= '0;
    end else begin
      tbl_rsp_valid   <= 1'b0;
      ev_host_rx_drop <= '0;

      // read port grants
      if (ctl_grant)
        case (ctl_kind)
          R_HOST: host_rd_on <= 1'b0;
          R_HEAD: begin
            rd_ptr      <= rd_ptr + 10'd4;
            head_issued <= head_issued + 1'b1;
            if (head_issued == 5'd16) begin
              head_rd_on <= 1'b0;
              port_use   <= P_TLV;
              tlv_first  <= 1'b1;
            end
          end
          R_TLV: begin
            rd_ptr     <= rd_ptr + 1'b1;
            tlv_issued <= tlv_issued + 1'b1;
            if (tlv_issued == 2'd3)
              tlv_rd_on <= 1'b0;
          end
          default: begin
            key_issued <= key_issued + 1'b1;
            if (key_issued == 6'd31)
              keys_rd_on <= 1'b0;
          end
        endcase

      if (host_ret)
        host_got <= 1'b1;

      // header words
      if (head_ret) begin
        if (tag2_index == 5'd0)
          ccm_tpid <= rd_word[31:16];
        if (tag2_index == 5'd1)
          ccm_tags <= tags_seen;
        if (tag2_index == 5'd16)
          head_done <= 1'b1;
      end
      if (head_ret3 && ccm_open)
        case (head_role3)
          5'd0: ccm_mel <= head_word3[15:13];
          5'd1: begin
            ccm_rdi        <= head_word3[31];
            ccm_interval   <= head_word3[26:24];
            ccm_seq[31:16] <= head_word3[15:0];
            tlv_at         <= 10'd18 + {6'd0, ccm_tags, 2'd0} + 10'(head_word3[23:16]);
          end
          5'd2: begin
            ccm_seq[15:0] <= head_word3[31:16];
            ccm_mepid     <= head_word3[12:0];
          end
          default: ;
        endcase

      // TLV walk
      if (port_use == P_TLV && tlv_first) begin
        tlv_first <= 1'b0;
        ccm_ps    <= '0;
        ccm_is    <= '0;
        if (tlv_in) begin
          rd_ptr     <= tlv_at;
          tlv_issued <= '0;
          tlv_rd_on  <= 1'b1;
        end else
          tlv_done <= 1'b1;
      end

      if (tlv_ret)
        case (tag2_index[1:0])
          2'd0: begin
            tlv_type  <= tlv_data;
            tlv_short <= tlv_left <= 12'sd0;
          end
          2'd1: begin
            tlv_far_hi <= tlv_data[7:1] != '0;
            tlv_base   <= tlv_at + 10'd3 + {1'd0, tlv_data[0], 8'd0};
            room_none  <= tlv_left <= signed'({3'd0, tlv_data[0], 8'd0});
            room_wide  <= tlv_left - signed'({3'd0, tlv_data[0], 8'd0}) > 12'sd255;
            room_low   <= 8'(tlv_left);
          end
          2'd2: begin
            tlv_cont <= tlv_go;
            tlv_take <= !tlv_end;
            tlv_at   <= tlv_jump;
            // The next visit starts at once unless a window read has delayed
            // the last byte of this one. The pointer is loaded whether or not
            // the walk goes on, so that only the read request waits for the
            // compare.
            if (!tlv_rd_on || ctl_grant && ctl_kind == R_TLV) begin
              rd_ptr     <= tlv_jump;
              tlv_issued <= '0;
              tlv_rd_on  <= tlv_go;
            end else
              tlv_due <= tlv_go;
          end
          default: begin
            if (tlv_take && tlv_type == 8'd2)
              ccm_ps <= tlv_data[1:0];
            if (tlv_take && tlv_type == 8'd4)
              ccm_is <= tlv_data[2:0];
            if (!tlv_cont)
              tlv_done <= 1'b1;
          end
        endcase

      if (tlv_due && !tlv_rd_on) begin
        tlv_due    <= 1'b0;
        rd_ptr     <= tlv_at;
        tlv_issued <= '0;
        tlv_rd_on  <= 1'b1;
      end

      // buffer key rows, once the walk is done and the MEP is known
      if (port_use == P_TLV && tlv_done && state == C_CHECK && !mel_low) begin
        port_use   <= P_KEYS;
        keys_rd_on <= !lut_found;
        key_issued <= '0;
        key_judged <= '0;
        buf_done   <= 1'b0;
      end
      if (key_found)
        keys_rd_on <= 1'b0;
      if (port_use == P_KEYS && key_ret[3] && !buf_found) begin
        key_judged <= key_judged + 1'b1;
        buf_done   <= key_judged == 6'd31;
        if (|key_hit) begin
          buf_found <= 1'b1;
          buf_entry <= {1'b1, key_judged[4:0], key_hit[0] ? 2'd0 : key_hit[1] ? 2'd1 : key_hit[2] ? 2'd2 : 2'd3};
        end
      end

      // key copies
      rkey_v1 <= rkey_on;
      if (rkey_on) begin
        rkey_word <= rkey_word + 1'b1;
        if (rkey_word == 4'd15)
          rkey_on <= 1'b0;
      end
      if (rkey_v1 && !lut_found) begin
        if (|rkey_hit) begin
          lut_found <= 1'b1;
          rkey_on   <= 1'b0;
          lut_entry <= {1'b0, rkey_word1, first_of_eight(rkey_hit)};
        end
        if (rkey_word1 == 4'd15)
          lut_done <= 1'b1;
      end

      // MAID of the MEP against the CCM's
      if (maid_rd_valid && maid_rd_ready)
        maid_taken <= maid_taken + 1'b1;
      if (maid_arrive) begin
        maid_got     <= maid_got + 1'b1;
        maid_ok      <= maid_got == 4'd11;
        maid_differs <= maid_differs || maid_rd_data != maid_words[0];
      end
      maid_on <= (state == C_CHECK && !mel_low || state == C_MEP_PICK && best_valid && ccm_mel >= best_mel)
                 && head_done && !stop_reads;

      // MEPID and interval of the MEP, registered behind the block RAM
      // before they are compared, because its output comes late
      if (check_grant)
        info_asked <= 1'b1;
      info_arrive  <= check_grant;
      info_compare <= info_arrive;
      if (info_arrive) begin
        mep_mepid    <= state_q[15:3];
        mep_interval <= state_q[2:0];
      end
      if (info_compare) begin
        mepid_own    <= ccm_mepid == mep_mepid;
        interval_bad <= ccm_interval != mep_interval;
        info_ok      <= 1'b1;
      end

      if (stop_reads) begin
        port_use   <= P_NONE;
        head_rd_on <= 1'b0;
        tlv_rd_on  <= 1'b0;
        keys_rd_on <= 1'b0;
        tlv_due    <= 1'b0;
        rkey_on    <= 1'b0;
        maid_on    <= 1'b0;
      end

      case (state)
        C_IDLE: begin
          second     <= 1'b0;
          rd_ptr     <= 10'd12;
          if (init_done && tbl_valid)
            state <= C_HOST_TAKE;
          else if (record_pop) begin
            state       <= C_HEADER;
            port_use    <= P_HEAD;
            head_rd_on  <= 1'b1;
            head_issued <= '0;
            head_done   <= 1'b0;
            tlv_done    <= 1'b0;
            tlv_due     <= 1'b0;
            info_asked  <= 1'b0;
            info_ok     <= 1'b0;
            maid_taken  <= '0;
            maid_got    <= '0;
            maid_ok     <= 1'b0;
            maid_differs <= 1'b0;
            rkey_word   <= '0;
            lut_found   <= 1'b0;
            lut_done    <= 1'b0;
            buf_found   <= 1'b0;
            buf_done    <= 1'b0;
            key_judged  <= '0;
          end
        end

        // table operation
        C_HOST_TAKE:
          if (tbl_take) begin
            host_rd_on <= !tbl_write;
            host_got   <= 1'b0;
            state      <= C_HOST_OPS;
          end
        C_HOST_OPS:
          if (req_grant) begin
            second <= 1'b1;
            if (second) begin
              wait_count <= 3'(PIPE_DEPTH - 1);
              state      <= C_HOST_WAIT;
            end
          end
        C_HOST_WAIT:
          if (wait_count != '0)
            wait_count <= wait_count - 1'b1;
          else if (host_is_write || host_got) begin
            tbl_rsp_valid <= 1'b1;
            state         <= C_IDLE;
          end

        // CCM
        C_HEADER:
          if (head_ret3 && head_index3 == 5'd2)
            state <= C_MEP_SCAN;
        C_MEP_SCAN:
          if (mep_last2)
            state <= C_MEP_PICK;
        C_MEP_PICK:
          if (!best_valid)
            state <= C_KEEP;
          else begin
            mel_low <= ccm_mel < best_mel;
            rkey_on <= ccm_mel >= best_mel;
            state   <= C_CHECK;
          end
        C_CHECK:
          if (stop_reads) begin
            key_entry <= lut_found ? lut_entry : buf_entry;
            if (mel_low || maid_differs) begin
              defect_xcon <= 1'b1;
              state       <= C_DEFECT;
            end else if (mepid_own || !key_found || interval_bad) begin
              defect_xcon <= 1'b0;
              state       <= C_DEFECT;
            end else
              state <= C_UPDATE;
          end

        C_UPDATE:
          if (req_grant) begin
            second <= 1'b1;
            if (second)
              state <= C_DONE;
          end
        C_DEFECT:
          if (req_grant)
            state <= C_DONE;

        // no MEP: to the host when there is room
        C_KEEP:
          if (!keep_wait) begin
            if (keep_room)
              state <= C_IDLE;
            else begin
              ev_host_rx_drop[ccm.port] <= 1'b1;
              state                     <= C_DONE;
            end
          end

        C_DONE:
          state <= C_IDLE;

        default:
          state <= C_IDLE;
      endcase
    end

  always_ff @(posedge clk) begin
    if (record_pop) begin
      ccm       <= record_mem[record_rd];
      ccm_words <= 9'((12'(record_mem[record_rd].length) + 12'd3) >> 2);
      ccm_row0  <= slot_row(record_mem[record_rd].slot);
      ccm_bytes <= record_mem[record_rd].length > LEN_W'(STAGE_BYTES) ? 10'(STAGE_BYTES)
                                                                      : 10'(record_mem[record_rd].length);
    end
    if (tbl_take) begin
      host_is_write <= tbl_write;
      host_index    <= tbl_index;
      host_cfg      <= new_key[19:13];
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      host_key <= '0;
    else if (tbl_take)
      host_key <= new_key;
    else if (host_ret)
      host_key <= rd_word[19:0];

  // ===========================================================================
  // Registers
  // ===========================================================================
  logic              rq_win, rq_release;
  logic              rq_info, rq_count, rq_changed_lo, rq_changed_hi, rq_status;
  logic [MEP_W-1:0]  rq_mep;
  logic [6:0]        status_word;
  logic [4:0]        status_defects;
  logic              status_rdi;
  logic [2:0]        highest;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rq_release    <= 1'b0;
      rq_info       <= 1'b0;
      rq_count      <= 1'b0;
      rq_changed_lo <= 1'b0;
      rq_changed_hi <= 1'b0;
      rq_status     <= 1'b0;
      changed_clear <= '0;
    end else begin
      rq_release    <= reg_valid && reg_write && reg_addr == A_HOST_RX_CMD && reg_wdata == 32'd1;
      rq_info       <= reg_valid && !reg_write && reg_addr == A_HOST_RX_INFO;
      rq_count      <= reg_valid && !reg_write && reg_addr == A_HOST_RX_COUNT;
      rq_changed_lo <= reg_valid && !reg_write && reg_addr == A_CHANGED_LO;
      rq_changed_hi <= reg_valid && !reg_write && reg_addr == A_CHANGED_HI;
      rq_status     <= reg_valid && !reg_write && reg_addr[15:8] == 8'h30 && reg_addr[1:0] == 2'b00;
      for (int m = 0; m < LOCAL_MEPS; m++)
        changed_clear[m] <= reg_valid && reg_write && reg_addr == (m < 32 ? A_CHANGED_LO : A_CHANGED_HI)
                            && reg_wdata[m % 32];
    end

  // The address is decoded before its register, so no decode is shared
  // with the other half of the unit behind it.
  always_ff @(posedge clk) begin
    rq_mep <= reg_addr[7:2];
    rq_win <= win_claim;
  end

  assign status_word    = status_mem[rq_mep];
  assign status_defects = status_word[6:2];
  assign status_rdi     = status_word[1] ? |status_defects[4:1] : status_word[0];

  always_comb begin
    highest = '0;
    for (int d = 0; d < 5; d++)
      if (status_defects[d])
        highest = 3'(d + 1);
  end

  assign release_now = rq_release && count_nz;

  // A window word comes from the buffer RAM in the cycle before reg_rdata is
  // due, so it is registered apart (rd_word) and the two are chosen after
  // the registers.
  logic              win_sel;
  logic [31:0]       other_rdata;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      win_sel     <= 1'b0;
      other_rdata <= '0;
    end else begin
      win_sel     <= rq_win;
      other_rdata <= '0;
      if (rq_info && count_nz)
        other_rdata <= {1'b1, 1'b0, head.vid, head.tclass, 1'b0, head.port, 1'b0, head.length};
      if (rq_count)
        other_rdata <= 32'(count);
      if (rq_changed_lo)
        other_rdata <= mep_changed[31:0];
      if (rq_changed_hi)
        other_rdata <= mep_changed[63:32];
      if (rq_status)
        other_rdata <= {15'd0, status_rdi, 5'd0, highest, 3'd0, status_defects};
    end

  assign reg_rdata = win_sel ? rd_word : other_rdata;

  // ===========================================================================
  // Events
  // ===========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ev_ccm_rx   <= '0;
      irq_host_rx <= 1'b0;
    end else begin
      ev_ccm_rx   <= ccm_end ? 8'd1 << lp_desc.port : '0;
      irq_host_rx <= list_push;
    end

  // ===========================================================================
  // Configuration operation in flight
  // ===========================================================================
  // A configuration operation writes the MEP keys in stage 3 and the checked
  // MEPID and interval in stage 5, and a core reset waits for both.
  logic [2:0] cfg_left;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      cfg_left <= '0;
    else if (mep_op_take)
      cfg_left <= 3'd6;
    else if (cfg_left != '0)
      cfg_left <= cfg_left - 1'b1;

  assign cfg_busy = cfg_left != '0;

`ifndef SYNTHESIS
  // ===========================================================================
  // Assertions
  // ===========================================================================
  one_frame_kind: assert property (@(posedge clk) disable iff (rst)
    !(lp_ccm_valid && lp_host_valid))
    else $error("oam_rx: CCM and host beats in one cycle");

  ccm_slot_free: assert property (@(posedge clk) disable iff (rst)
    lp_ccm_valid && lp_beat.sof |-> slot_any)
    else $error("oam_rx: CCM started with no free staging slot");

  host_room_kept: assert property (@(posedge clk) disable iff (rst)
    start_host |-> free > signed'(12'(beat_words)) && count < 4'(HOST_FRAMES))
    else $error("oam_rx: host frame of %0d bytes started without room", lp_desc.length);

  beat_in_frame: assert property (@(posedge clk) disable iff (rst)
    beat_valid && !lp_beat.sof |-> lp_ccm_valid && frame_ccm || lp_host_valid && frame_host)
    else $error("oam_rx: beat outside a frame");

  tick_spacing: assert property (@(posedge clk) disable iff (rst)
    tick |-> boot || !sweep_on && !sweep_go)
    else $error("oam_rx: tick during a sweep");

  mep_write_spacing: assert property (@(posedge clk) disable iff (rst)
    mep_we |-> !mep_op_pending && cfg_left == '0)
    else $error("oam_rx: MEP write %0d before the previous one went through", mep_index);

  list_bound: assert property (@(posedge clk) disable iff (rst)
    count <= 4'(HOST_FRAMES))
    else $error("oam_rx: host receive buffer holds more than seven frames");
`endif

endmodule
