// =============================================================================
// oam_tx_send.sv : CCM slots, host transmit buffer, stream to ports
// =============================================================================

module oam_tx_send
  import switch_pkg::*;
(
  input  logic                 clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 rst,             // also disables the assertions
  /* verilator lint_on SYNCASYNCNET */
  input  logic [7:0]           down,
  // registers
  input  logic                 reg_valid,
  input  logic                 reg_write,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic [31:0]          reg_rdata,
  input  logic [31:0]          tick_count,
  // CCM builds
  input  logic                 claim,
  input  logic [PORT_W-1:0]    claim_port,
  input  logic [7:0]           visit_drop,
  input  logic                 build_valid,
  input  logic [4:0]           build_addr,
  input  logic [31:0]          build_data,
  input  logic                 build_last,
  // insertion points
  output logic [7:0]           ccm_offer,
  output logic [7:0]           host_offer,
  output logic [8:0]           host_words,
  input  logic [7:0]           ccm_ready,
  input  logic [7:0]           host_ready,
  output logic [7:0]           grant,
  output logic                 stream_valid,
  output tx_word_t             stream_word,
  input  logic [7:0]           frame_written,
  // events
  output logic [7:0]           ev_host_skip,
  output logic [7:0]           ev_ccm_drop,
  output logic [7:0]           ev_ccm_replace,
  output logic                 irq_host_tx
);

  localparam int SKIP_W         = 17;
  localparam int WRITTEN_WAIT   = 7;             // eof on the stream to ev_oam_frame here, at most
  localparam int LAST_CCM_WORD  = 25;            // a CCM is read as 26 words

  localparam logic [15:0] ADDR_TX_CMD    = 16'h0620;
  localparam logic [15:0] ADDR_TX_STATUS = 16'h0624;
  localparam logic [15:0] ADDR_TICKS     = 16'h0640;

  function automatic logic [31:0] swap_bytes(input logic [31:0] w);
    return {w[7:0], w[15:8], w[23:16], w[31:24]};
  endfunction

  // ===========================================================================
  // Inputs
  // ===========================================================================
  logic [7:0] ccm_ready_q, host_ready_q, written_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ccm_ready_q  <= '0;
      host_ready_q <= '0;
      written_q    <= '0;
    end else begin
      ccm_ready_q  <= ccm_ready;
      host_ready_q <= host_ready;
      written_q    <= frame_written;
    end
  end

  // ===========================================================================
  // CCM slots
  // ===========================================================================
  // Slot 2p + s of port p holds one CCM in RAM words 32 (2p + s) to
  // 32 (2p + s) + 25, in TX FIFO lane order, with the eof flag in bit 32. A
  // slot is free, being built, waiting (queued) or being sent. One CCM at a
  // time is built and one is sent.
  logic [15:0]         queued;
  logic [7:0]          newest;
  logic [7:0]          waiting, oldest;
  logic                claim_slot, claim_replace;
  logic [PORT_W-1:0]   build_port;
  logic                build_slot;
  logic                sending;
  logic [PORT_W-1:0]   read_port;
  logic                read_slot;

  always_comb begin
    logic [1:0] taken;
    for (int p = 0; p < 8; p++) begin
      waiting[p] = queued[2*p] || queued[2*p+1];
      oldest[p]  = queued[2*p] && queued[2*p+1] ? !newest[p] : queued[2*p+1];
    end

    // a free slot, else the older waiting CCM, never the one being sent
    for (int k = 0; k < 2; k++)
      taken[k] = queued[{claim_port, 1'(k)}] || (sending && read_port == claim_port && read_slot == 1'(k));
    claim_slot    = taken[0] ? (taken[1] ? oldest[claim_port] : 1'b1) : 1'b0;
    claim_replace = queued[{claim_port, claim_slot}];
  end

  (* no_rw_check *) logic [32:0] slot_ram [512];

  initial
    for (int i = 0; i < 512; i++)
      slot_ram[i] = '0;

  logic [8:0]  read_addr;
  logic [32:0] slot_q;

  always_ff @(posedge clk) begin
    if (build_valid)
      slot_ram[{build_port, build_slot, build_addr}] <= {build_last, build_data};
    slot_q <= slot_ram[read_addr];
  end

  always_ff @(posedge clk)
    if (claim) begin
      build_port <= claim_port;
      build_slot <= claim_slot;
    end

  // ===========================================================================
  // Host transmit buffer and registers
  // ===========================================================================
  (* no_rw_check *) logic [31:0] window_ram [512];

  initial
    for (int i = 0; i < 512; i++)
      window_ram[i] = '0;

  logic        r_valid, r_write, r_window;
  logic [15:0] r_addr;
  logic [31:0] r_wdata;
  logic        tx_busy, tx_done, tx_error;
  logic [7:0]  tx_mask, tx_sent, tx_skipped;
  logic [10:0] tx_length;
  logic [1:0]  host_lane;
  logic        start_cmd, start_good, start_ok_q;
  logic        window_hit, window_read, window_write, window_refused;
  logic [8:0]  window_addr;
  logic [31:0] window_q;

  // Window writes are ignored while a frame is being sent, from the cycle that
  // takes its command. A register read of the window takes the read port from
  // the stream, whose host frame then has a one-cycle gap.
  assign window_hit     = reg_addr[15:11] == 5'b00101 && reg_addr[10:9] != 2'b11;
  assign window_read    = reg_valid && !reg_write && window_hit;
  assign window_refused = tx_busy || start_ok_q;
  assign window_write   = reg_valid && reg_write && window_hit && !window_refused;
  assign window_addr    = window_read ? reg_addr[10:2] : read_addr;

  always_ff @(posedge clk) begin
    if (window_write)
      window_ram[reg_addr[10:2]] <= reg_wdata;
    window_q <= window_ram[window_addr];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      r_valid    <= 1'b0;
      start_ok_q <= 1'b0;
    end else begin
      r_valid    <= reg_valid;
      start_ok_q <= reg_valid && reg_write && reg_addr == ADDR_TX_CMD && reg_wdata[31] && reg_wdata[7:0] != '0
                    && reg_wdata[26:16] >= 11'(MIN_FRAME) && reg_wdata[26:16] <= 11'(MAX_FRAME);
    end

  always_ff @(posedge clk) begin
    r_write  <= reg_write;
    r_addr   <= reg_addr;
    r_wdata  <= reg_wdata;
    r_window <= window_hit;
  end

  assign start_cmd  = r_valid && r_write && r_addr == ADDR_TX_CMD && r_wdata[31];
  assign start_good = !tx_busy && r_wdata[7:0] != '0
                      && r_wdata[26:16] >= 11'(MIN_FRAME) && r_wdata[26:16] <= 11'(MAX_FRAME);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= '0;
      if (r_valid && !r_write) begin
        if (r_window)
          reg_rdata <= window_q;
        else if (r_addr == ADDR_TX_CMD)
          reg_rdata <= {tx_busy, 4'd0, tx_length, 8'd0, tx_mask};
        else if (r_addr == ADDR_TX_STATUS)
          reg_rdata <= {14'd0, tx_error, tx_done, tx_skipped, tx_sent};
        else if (r_addr == ADDR_TICKS)
          reg_rdata <= tick_count;
      end
    end
  end

  // ===========================================================================
  // Arbitration
  // ===========================================================================
  // The ports are looked at in turn, one a cycle while no frame is being read,
  // starting after the last one served. A port with a waiting CCM and room for
  // it is taken at once, and a port ready for the host frame only while no port
  // has a CCM ready.
  //
  // What is seen is registered and acted on a cycle later. No decision is made
  // in the cycle of a claim or the one after it, because a claim can take back
  // the CCM seen, nor after the 1 ms expiry for a host frame. A port that went
  // down in between is still served, and its frame is counted as lost.
  logic [7:0]        pend, decided, host_open, ccm_set, host_set;
  logic [SKIP_W-1:0] skip_timer;
  logic              expired;
  logic [1:0]        settle;
  logic [7:0]        pick_onehot, host_decide;
  logic [PORT_W-1:0] scan, pick;
  logic              pick_ccm, pick_host, pick_slot, claim_last;
  logic              reading, decide;

  assign host_open = tx_busy && !expired ? pend & ~decided & ~down : '0;
  assign ccm_set   = ccm_ready_q & waiting & ~down;
  assign host_set  = settle == 2'd3 ? host_ready_q & host_open : '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scan       <= '0;
      pick       <= '0;
      pick_ccm   <= 1'b0;
      pick_host  <= 1'b0;
      pick_slot  <= 1'b0;
      claim_last <= 1'b0;
    end else begin
      if (!reading && !decide)
        scan <= scan + 1'b1;
      pick       <= scan;
      pick_ccm   <= ccm_set[scan];
      pick_host  <= host_set[scan] && ccm_set == '0;
      pick_slot  <= oldest[scan];
      claim_last <= claim;
    end
  end

  assign pick_onehot = 8'd1 << pick;
  assign decide      = !reading && !claim && !claim_last && (pick_ccm || (pick_host && !expired));
  assign host_decide = decide && !pick_ccm ? pick_onehot : '0;

  // ===========================================================================
  // Stream
  // ===========================================================================
  logic              read_ccm, read_first, announce, issue, read_last;
  logic [8:0]        host_last;
  logic              p1_valid, p1_first, p1_ccm, p1_last, tail;
  logic [PORT_W-1:0] p1_port;
  logic              p1_eof, p1_send;

  assign issue     = reading && (read_ccm || !window_read);
  assign read_last = read_ccm ? read_addr[4:0] == 5'(LAST_CCM_WORD) : read_addr == host_last;
  assign p1_eof    = p1_ccm ? slot_q[32] : p1_last;
  assign p1_send   = p1_valid && (p1_first || !tail);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reading      <= 1'b0;
      read_ccm     <= 1'b0;
      read_first   <= 1'b0;
      read_addr    <= '0;
      read_port    <= '0;
      read_slot    <= 1'b0;
      announce     <= 1'b0;
      p1_valid     <= 1'b0;
      p1_first     <= 1'b0;
      p1_last      <= 1'b0;
      p1_ccm       <= 1'b0;
      p1_port      <= '0;
      tail         <= 1'b0;
      stream_valid <= 1'b0;
      stream_word  <= '0;
      grant        <= '0;
    end else begin
      if (decide) begin
        reading    <= 1'b1;
        read_ccm   <= pick_ccm;
        read_first <= 1'b1;
        read_port  <= pick;
        read_slot  <= pick_slot;
        read_addr  <= pick_ccm ? {pick, pick_slot, 5'd0} : '0;
        announce   <= 1'b1;
      end else if (issue) begin
        read_first <= 1'b0;
        read_addr  <= read_addr + 1'b1;
        if (read_last)
          reading <= 1'b0;
      end

      p1_valid <= issue;
      if (issue) begin
        p1_first <= read_first;
        p1_last  <= read_last;
        p1_ccm   <= read_ccm;
        p1_port  <= read_port;
      end

      // A CCM is read as 26 words, and the words after its eof are not sent.
      if (p1_valid)
        tail <= p1_eof || (tail && !p1_first);

      if (p1_send && p1_first)
        announce <= 1'b0;

      stream_valid          <= p1_send;
      stream_word.bad       <= 1'b0;
      stream_word.eof       <= p1_eof;
      stream_word.last_lane <= p1_ccm ? 2'd0 : host_lane;
      stream_word.data      <= p1_ccm ? slot_q[31:0] : swap_bytes(window_q);
      grant                 <= p1_send && p1_first ? 8'd1 << p1_port : '0;
    end
  end

  // ===========================================================================
  // Outcome of each frame sent
  // ===========================================================================
  // The insertion point pulses ev_oam_frame two cycles after the eof of a frame
  // on the stream when it has written the frame whole, and the pulse is seen
  // here a cycle later. Without it the port was reset during the frame, and a
  // CCM is counted as dropped, a host frame as skipped. The wait allows four
  // more register stages on the way, and the next eof on the stream comes no
  // sooner than 15 cycles later.
  logic              res_valid, res_ccm, res_written, res_lost;
  logic [PORT_W-1:0] res_port;
  logic [2:0]        res_age;
  logic [7:0]        res_onehot, ccm_lost, host_lost, host_sent;

  assign res_onehot  = 8'd1 << res_port;
  assign res_written = res_valid && written_q[res_port];
  assign res_lost    = res_valid && !written_q[res_port] && res_age == 3'(WRITTEN_WAIT)
                       && !(res_ccm && visit_drop[res_port]);
  assign ccm_lost    = res_lost && res_ccm ? res_onehot : '0;
  assign host_lost   = res_lost && !res_ccm ? res_onehot : '0;
  assign host_sent   = res_written && !res_ccm ? res_onehot : '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_ccm   <= 1'b0;
      res_port  <= '0;
      res_age   <= '0;
    end else begin
      if (p1_send && p1_eof) begin
        res_valid <= 1'b1;
        res_ccm   <= p1_ccm;
        res_port  <= p1_port;
        res_age   <= '0;
      end else if (res_written || res_lost) begin
        res_valid <= 1'b0;
      end else if (res_valid && res_age != 3'(WRITTEN_WAIT)) begin
        res_age <= res_age + 1'b1;
      end
    end
  end

  // ===========================================================================
  // Slot states and CCM events
  // ===========================================================================
  // A port that is down loses its waiting CCMs, one a cycle, each counted as a
  // drop in a cycle that no other drop of the port takes.
  logic [7:0]  slot_drop;
  logic [15:0] queue_set, queue_clear;

  assign slot_drop = down & waiting & ~visit_drop & ~ccm_lost & (pick_ccm ? ~pick_onehot : '1);

  always_comb begin
    queue_set   = build_valid && build_last ? 16'd1 << {build_port, build_slot} : '0;
    queue_clear = claim ? 16'd1 << {claim_port, claim_slot} : '0;
    if (decide && pick_ccm)
      queue_clear[{pick, pick_slot}] = 1'b1;
    for (int p = 0; p < 8; p++)
      if (slot_drop[p])
        queue_clear[{PORT_W'(p), oldest[p]}] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queued         <= '0;
      newest         <= '0;
      sending        <= 1'b0;
      ev_ccm_drop    <= '0;
      ev_ccm_replace <= '0;
    end else begin
      queued <= (queued & ~queue_clear) | queue_set;

      if (claim)
        newest[claim_port] <= claim_slot;

      if (decide)
        sending <= pick_ccm;
      else if (issue && read_last)
        sending <= 1'b0;

      ev_ccm_replace <= claim && claim_replace ? 8'd1 << claim_port : '0;
      ev_ccm_drop    <= visit_drop | ccm_lost | slot_drop;
    end
  end

  // ===========================================================================
  // Offers
  // ===========================================================================
  // An offer stays up from the decision until the grant has gone out, so that
  // the insertion point never sees it fall before its grant.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ccm_offer  <= '0;
      host_offer <= '0;
    end else begin
      ccm_offer  <= waiting | (announce && read_ccm ? 8'd1 << read_port : '0);
      host_offer <= host_open | (announce && !read_ccm ? 8'd1 << read_port : '0);
    end
  end

  // ===========================================================================
  // Host transmission
  // ===========================================================================
  logic [7:0] down_skip, time_skip;

  assign down_skip = tx_busy ? pend & ~decided & ~host_decide & down : '0;
  assign time_skip = tx_busy && expired ? pend & ~decided : '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tx_busy      <= 1'b0;
      tx_done      <= 1'b0;
      tx_error     <= 1'b0;
      tx_mask      <= '0;
      tx_length    <= '0;
      tx_sent      <= '0;
      tx_skipped   <= '0;
      pend         <= '0;
      decided      <= '0;
      skip_timer   <= '0;
      expired      <= 1'b0;
      settle       <= '0;
      host_words   <= '0;
      host_last    <= '0;
      host_lane    <= '0;
      ev_host_skip <= '0;
      irq_host_tx  <= 1'b0;
    end else begin
      ev_host_skip <= '0;
      irq_host_tx  <= 1'b0;

      if (start_cmd && start_good) begin
        tx_busy      <= 1'b1;
        tx_done      <= 1'b0;
        tx_error     <= 1'b0;
        tx_mask      <= r_wdata[7:0];
        tx_length    <= r_wdata[26:16];
        tx_sent      <= '0;
        tx_skipped   <= r_wdata[7:0] & down;
        ev_host_skip <= r_wdata[7:0] & down;
        pend         <= r_wdata[7:0] & ~down;
        decided      <= '0;
        skip_timer   <= '0;
        expired      <= 1'b0;
        settle       <= '0;
        host_words   <= 9'((r_wdata[26:16] + 11'd3) >> 2);
        host_last    <= 9'((r_wdata[26:16] - 11'd1) >> 2);
        host_lane    <= r_wdata[17:16] + 2'd3;
      end else if (tx_busy) begin
        skip_timer <= skip_timer + 1'b1;
        if (skip_timer == SKIP_W'(HOST_SKIP_CYCLES - 3))
          expired <= 1'b1;
        if (settle != 2'd3)
          settle <= settle + 1'b1;

        decided <= decided | host_decide;

        pend         <= pend & ~down_skip & ~time_skip & ~host_lost & ~host_sent;
        tx_skipped   <= tx_skipped | down_skip | time_skip | host_lost;
        tx_sent      <= tx_sent | host_sent;
        ev_host_skip <= down_skip | time_skip | host_lost;

        if (pend == '0) begin
          tx_busy     <= 1'b0;
          tx_done     <= 1'b1;
          irq_host_tx <= 1'b1;
        end
      end

      // a refused command or window write, also while the frame is being sent
      if ((start_cmd && !start_good) || (reg_valid && reg_write && window_hit && window_refused))
        tx_error <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Unused inputs
  // ---------------------------------------------------------------------------
  logic unused;
  assign unused = ^{reg_addr[1:0], r_wdata[30:27], r_wdata[15:8]};

`ifndef SYNTHESIS
  // ===========================================================================
  // Assertions
  // ===========================================================================
  build_into_free: assert property (@(posedge clk) disable iff (rst)
    build_valid |-> !queued[{build_port, build_slot}]
                    && !(sending && read_port == build_port && read_slot == build_slot))
    else $error("oam_tx_send: CCM word written into slot %0d that is in use", {build_port, build_slot});

  claim_not_sent: assert property (@(posedge clk) disable iff (rst)
    claim |-> !(sending && read_port == claim_port && read_slot == claim_slot))
    else $error("oam_tx_send: CCM of port %0d replaces the one being sent", claim_port);

  one_outcome_pending: assert property (@(posedge clk) disable iff (rst)
    p1_send && p1_eof |-> !res_valid || res_written || res_lost)
    else $error("oam_tx_send: frame ended before the outcome of the previous one");
`endif

endmodule
