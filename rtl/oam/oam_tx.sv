// =============================================================================
// oam_tx.sv : tick, MEP tables, CCM generator, host transmit
// =============================================================================

module oam_tx
  import switch_pkg::*;
(
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 clk, rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                 reset_pending,
  output logic                 table_busy,
  input  logic [7:0]           port_down,
  input  logic [7:0][47:0]     cfg_oam_mac,
  // tables, codes 6 and 7
  input  logic                 tbl_valid,
  input  logic                 tbl_write,
  input  logic [3:0]           tbl_code,
  input  logic [7:0]           tbl_index,
  input  logic [255:0]         tbl_wdata,
  output logic                 tbl_ready,
  output logic                 tbl_rsp_valid,
  output logic [255:0]         tbl_rsp_data,
  // registers
  input  logic                 reg_valid,
  input  logic                 reg_write,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic [31:0]          reg_rdata,
  // receive half
  output logic                 tick,
  output logic [7:1]           quarter_end,
  output logic                 mep_we,
  output logic [MEP_W-1:0]     mep_index,
  output mep_cfg_t             mep_cfg,
  input  logic [63:0]          present_rdi,
  input  logic                 maid_rd_valid,
  input  logic [9:0]           maid_rd_addr,
  output logic                 maid_rd_ready,
  output logic [31:0]          maid_rd_data,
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

  localparam int TICK_W      = 17;
  localparam int SLOT_W      = 11;
  localparam int COUNT_W     = 20;               // CCM countdown, up to 719,999
  localparam int OPEN_MARGIN = 16;               // no table operation this close to a visit

  // MAID RAM words of MEP m at m * 16 + word
  localparam logic [3:0] WORD_CFG_LO = 4'd12;
  localparam logic [3:0] WORD_CFG_HI = 4'd13;
  localparam logic [3:0] WORD_SEQ    = 4'd14;
  localparam logic [3:0] WORD_COUNT  = 4'd15;

  localparam logic [31:0] CFG_LO_MASK = 32'hBF77_1FFF;
  localparam logic [31:0] CFG_HI_MASK = 32'h0007_0FFF;

  function automatic logic [31:0] swap_bytes(input logic [31:0] w);
    return {w[7:0], w[15:8], w[23:16], w[31:24]};
  endfunction

  // interval in ticks less one, code 1 to 7
  function automatic logic [COUNT_W-1:0] interval_reload(input logic [2:0] code);
    case (code)
      3'd1:    return COUNT_W'(3);
      3'd2:    return COUNT_W'(11);
      3'd3:    return COUNT_W'(119);
      3'd4:    return COUNT_W'(1199);
      3'd5:    return COUNT_W'(11999);
      3'd6:    return COUNT_W'(71999);
      default: return COUNT_W'(719999);
    endcase
  endfunction

  // ===========================================================================
  // Inputs
  // ===========================================================================
  logic [7:0] down_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) down_q <= '1;
    else     down_q <= port_down;

  // ===========================================================================
  // Tick and visits
  // ===========================================================================
  logic [TICK_W-1:0] tick_cycle;
  logic [SLOT_W-1:0] slot_cycle;
  logic [MEP_W-1:0]  slot;
  logic              tick_end, slot_end, visit, host_open, first_tick;
  logic [31:0]       tick_count;
  logic [1:0]        div3;
  logic [3:0]        div10_a, div10_b, div10_c, div10_e;
  logic [2:0]        div6;
  logic [7:2]        wrap;

  // quarters of codes 2 to 7 are 3, 30, 300, 3,000, 18,000 and 180,000 ticks
  assign wrap[2] = div3 == 2'd2;
  assign wrap[3] = wrap[2] && div10_a == 4'd9;
  assign wrap[4] = wrap[3] && div10_b == 4'd9;
  assign wrap[5] = wrap[4] && div10_c == 4'd9;
  assign wrap[6] = wrap[5] && div6 == 3'd5;
  assign wrap[7] = wrap[6] && div10_e == 4'd9;

  // tick, quarter_end and visit leave reset high for tick 0 and MEP 0
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tick_cycle  <= '0;
      tick_end    <= 1'b0;
      tick        <= 1'b1;
      quarter_end <= '1;
      tick_count  <= '0;
      first_tick  <= 1'b1;
      div3        <= '0;
      div10_a     <= '0;
      div10_b     <= '0;
      div10_c     <= '0;
      div6        <= '0;
      div10_e     <= '0;
      slot_cycle  <= '0;
      slot_end    <= 1'b0;
      slot        <= '0;
      visit       <= 1'b1;
      host_open   <= 1'b0;
    end else begin
      tick_cycle <= tick_end ? '0 : tick_cycle + 1'b1;
      tick_end   <= tick_cycle == TICK_W'(TICK_CYCLES - 2);
      tick       <= tick_end;

      quarter_end <= '0;
      if (tick_end) begin
        tick_count  <= tick_count + 1'b1;
        first_tick  <= 1'b0;
        quarter_end <= {wrap[7:2], 1'b1};
        div3        <= wrap[2] ? '0 : div3 + 1'b1;
        if (wrap[2]) div10_a <= wrap[3] ? '0 : div10_a + 1'b1;
        if (wrap[3]) div10_b <= wrap[4] ? '0 : div10_b + 1'b1;
        if (wrap[4]) div10_c <= wrap[5] ? '0 : div10_c + 1'b1;
        if (wrap[5]) div6    <= wrap[6] ? '0 : div6 + 1'b1;
        if (wrap[6]) div10_e <= wrap[7] ? '0 : div10_e + 1'b1;
      end

      // MEP m is visited in cycle 1,220 m of each tick, and slot 63 runs on
      // to the end of the tick
      slot_cycle <= tick_end || slot_end ? '0 : slot_cycle + 1'b1;
      slot_end   <= slot_cycle == SLOT_W'(MEP_SLOT_CYCLES - 2) && slot != MEP_W'(LOCAL_MEPS - 1);
      if (tick_end)      slot <= '0;
      else if (slot_end) slot <= slot + 1'b1;
      visit <= tick_end || slot_end;

      host_open <= (slot_cycle < SLOT_W'(MEP_SLOT_CYCLES - OPEN_MARGIN) || slot == MEP_W'(LOCAL_MEPS - 1))
                   && tick_cycle < TICK_W'(TICK_CYCLES - OPEN_MARGIN);
    end
  end

  // ===========================================================================
  // MAID RAM: MAIDs, configurations, sequence numbers and countdowns
  // ===========================================================================
  // Port A serves the host tables and the generator and port B the receive
  // half. Words 12 to 15 of each MEP hold its configuration in the layout of
  // the table words, its next sequence number and its countdown.
  (* no_rw_check *) logic [31:0] maid_ram [1024];

  initial
    for (int i = 0; i < 1024; i++)
      maid_ram[i] = '0;

  logic        a_valid, a_write, b_ready;
  logic [9:0]  a_addr;
  logic [31:0] a_wdata, a_read, a_data, b_read;

  // The core reset clears the port-A flops asynchronously, just after the
  // edge that raises it, so the write is held off with rst from the next edge.
  always_ff @(posedge clk) begin
    if (a_valid && a_write && !rst)
      maid_ram[a_addr] <= a_wdata;
    if (a_valid)
      a_read <= maid_ram[a_addr];
    a_data <= a_read;
  end

  always_ff @(posedge clk) begin
    if (maid_rd_valid && maid_rd_ready)
      b_read <= maid_ram[maid_rd_addr];
    maid_rd_data <= b_read;
  end

  // Port B takes no read in a cycle in which port A writes, because the read
  // data of such a collision on one address is undefined.
  always_ff @(posedge clk or posedge rst)
    if (rst) b_ready <= 1'b0;
    else     b_ready <= 1'b1;

  assign maid_rd_ready = b_ready && !(a_valid && a_write);

  // ===========================================================================
  // Port A sequencer: visits, CCM builds and host table operations
  // ===========================================================================
  typedef enum logic [1:0] {
    A_IDLE,
    A_VISIT,
    A_BUILD,
    A_TABLE
  } a_state_t;

  a_state_t          a_state;
  logic [3:0]        step;
  logic [MEP_W-1:0]  mep;
  logic              seq_unset;
  logic              rdi_present;

  // configuration of the visited MEP
  logic              cfg_enable, cfg_rdi_auto, cfg_rdi_host, cfg_tpid_s;
  logic [2:0]        cfg_pcp, cfg_interval, cfg_mel;
  logic [12:0]       cfg_mepid;
  logic [11:0]       cfg_vid;
  logic [PORT_W-1:0] cfg_port;
  logic [47:0]       source_mac;
  logic [31:0]       seq, seq_plus;
  logic [COUNT_W-1:0] countdown, count_next;
  logic              active, due, down_due;
  logic [7:0]        visit_drop;
  logic              claim;

  // CCM build
  logic [4:0]        build_issue, build_form, issue_word, issue_next;
  logic              issue_tag, issue_last, issue_tag_next;
  logic [2:0][4:0]   pipe_word;
  logic [2:0]        pipe_tag, pipe_last;
  logic [2:0]        build_pipe;
  logic              build_more;
  logic              with_tag;

  // host table operation
  logic              op_write;
  logic [3:0]        op_code;
  logic [6:0]        op_index;
  logic [5:0][31:0]  op_data;
  logic [9:0]        op_base;
  logic              table_take;

  logic [3:0]        maid_word;

  // CCM build bus to the slots
  logic              ccm_wr_valid, ccm_wr_done;
  logic [4:0]        ccm_wr_addr;
  logic [31:0]       ccm_wr_data;

  // No table operation is taken once a core reset is pending, and the reset
  // waits for a write that was taken to be written whole.
  assign tbl_ready  = a_state == A_IDLE && host_open && !visit && !reset_pending;
  assign table_busy = a_state == A_TABLE && op_write;
  assign table_take = tbl_valid && tbl_ready;

  // A due CCM takes a slot of its port at step 8 of the visit, and is dropped
  // when the port was down at step 5 or 7.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      claim      <= 1'b0;
      visit_drop <= '0;
    end else begin
      claim      <= a_state == A_VISIT && step == 4'd7 && due && !down_due && !down_q[cfg_port];
      visit_drop <= a_state == A_VISIT && step == 4'd7 && due && (down_due || down_q[cfg_port])
                    ? 8'd1 << cfg_port : '0;
    end
  end

  // The frame is built from logical words 0 to 24, with a tag word after word
  // 2 when the MEP has a VID, and logical word 6 + w is MAID word w.
  assign issue_tag_next = with_tag && build_issue == 5'd2;
  assign issue_next     = issue_tag ? issue_word : issue_word + 1'b1;
  assign maid_word      = 4'(issue_word - 5'd6);

  always_comb begin
    op_base = {op_index[6:1], 4'd0};
    if (op_index[0])
      op_base = op_base + 10'd6;
  end

  // The receive half samples mep_we from the first clock edge, before the
  // reset is known, so the flop starts from its configuration value.
  initial
    mep_we = 1'b0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      a_state       <= A_IDLE;
      step          <= '0;
      a_valid       <= 1'b0;
      a_write       <= 1'b0;
      a_addr        <= '0;
      a_wdata       <= '0;
      build_pipe    <= '0;
      build_more    <= 1'b0;
      mep_we        <= 1'b0;
      tbl_rsp_valid <= 1'b0;
    end else begin
      a_valid       <= 1'b0;
      a_write       <= 1'b0;
      mep_we        <= 1'b0;
      tbl_rsp_valid <= 1'b0;
      build_pipe    <= {build_pipe[1:0], 1'b0};

      case (a_state)
        A_IDLE: begin
          step <= '0;
          if (visit) begin
            a_state <= A_VISIT;
            a_valid <= 1'b1;
            a_addr  <= {slot, WORD_CFG_LO};
          end else if (table_take) begin
            a_state <= A_TABLE;
            mep_we  <= tbl_write && tbl_code == 4'd6;
          end
        end

        // ---------------------------------------------------------------------
        // Visit: read the MEP's words, then write back its sequence number
        // and countdown
        // ---------------------------------------------------------------------
        A_VISIT: begin
          step <= step + 1'b1;
          case (step)
            4'd0, 4'd1, 4'd2: begin
              a_valid <= 1'b1;
              a_addr  <= {mep, WORD_CFG_HI + 4'(step)};
            end
            4'd7: begin
              a_valid <= 1'b1;
              a_write <= 1'b1;
              a_addr  <= {mep, WORD_SEQ};
              a_wdata <= due ? seq_plus : seq;
            end
            4'd8: begin
              a_valid    <= 1'b1;
              a_write    <= 1'b1;
              a_addr     <= {mep, WORD_COUNT};
              a_wdata    <= 32'(count_next);
              build_more <= claim;
              if (claim) a_state <= A_BUILD;
              else       a_state <= A_IDLE;
            end
            default: ;
          endcase
        end

        // ---------------------------------------------------------------------
        // Build: one RAM read a word, the word formed three cycles later
        // ---------------------------------------------------------------------
        A_BUILD: begin
          if (build_more) begin
            a_valid       <= 1'b1;
            a_addr        <= {mep, maid_word};
            build_pipe[0] <= 1'b1;
            if (issue_last)
              build_more <= 1'b0;
          end
          if (ccm_wr_valid && ccm_wr_done)
            a_state <= A_IDLE;
        end

        // ---------------------------------------------------------------------
        // Host table operation: commands in steps 0 to 5, data in steps 3 to
        // 8, answer in the cycle after step 8
        // ---------------------------------------------------------------------
        A_TABLE: begin
          step <= step + 1'b1;
          if (op_code == 4'd7 && step < 4'd6) begin
            a_valid <= 1'b1;
            a_write <= op_write;
            a_addr  <= op_base + 10'(step);
            a_wdata <= op_data[step[2:0]];
          end else if (op_code == 4'd6 && (op_write ? step < 4'd4 : step < 4'd3)) begin
            a_valid <= 1'b1;
            a_write <= op_write;
            a_addr  <= {op_index[MEP_W-1:0], WORD_CFG_LO + 4'(step)};
            a_wdata <= step == 4'd0 ? op_data[0] & CFG_LO_MASK
                     : step == 4'd1 ? op_data[1] & CFG_HI_MASK : '0;
          end

          if (step == 4'd8) begin
            tbl_rsp_valid <= 1'b1;
            a_state       <= A_IDLE;
          end
        end

        default: a_state <= A_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Visit fields
  // ---------------------------------------------------------------------------
  // The configuration words arrive in steps 2 and 3, the sequence number in
  // step 4 and the countdown in step 5. Step 6 decides, and steps 7 and 8
  // write back. presentRDI is sampled at the visit, the CCM's due time.
  always_ff @(posedge clk) begin
    if (a_state == A_IDLE && visit) begin
      mep         <= slot;
      rdi_present <= present_rdi[slot];
    end

    if (a_state == A_VISIT) begin
      case (step)
        4'd2: begin
          cfg_enable   <= a_data[31];
          cfg_rdi_auto <= a_data[29];
          cfg_rdi_host <= a_data[28];
          cfg_tpid_s   <= a_data[27];
          cfg_pcp      <= a_data[26:24];
          cfg_interval <= a_data[22:20];
          cfg_mel      <= a_data[18:16];
          cfg_mepid    <= a_data[12:0];
        end
        4'd3: begin
          cfg_port <= a_data[18:16];
          cfg_vid  <= a_data[11:0];
          with_tag <= a_data[11:0] != '0;
          active   <= cfg_enable && cfg_interval != '0;
        end
        4'd4: begin
          seq        <= first_tick ? '0 : a_data;
          source_mac <= cfg_oam_mac[cfg_port];
        end
        4'd5: begin
          countdown <= first_tick ? '0 : a_data[COUNT_W-1:0];
          seq_plus  <= seq + 1'b1;
          down_due  <= down_q[cfg_port];
        end
        default: ;
      endcase
    end

    // step 7 writes the sequence number with due and count_next of step 6
    if (a_state == A_VISIT && step == 4'd6) begin
      due        <= 1'b0;
      count_next <= countdown;
    end
    if (a_state == A_VISIT && step == 4'd6 && active) begin
      due        <= countdown == '0;
      count_next <= countdown == '0 ? interval_reload(cfg_interval) : countdown - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Table answer
  // ---------------------------------------------------------------------------
  // The answer words are cleared when an operation starts and after its
  // answer, so that they are zero whenever the receive half answers. In the
  // first tick after rst a MEP not yet visited still holds the sequence
  // number of the time before, and reads 0.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 6; j++)
      if (a_state != A_TABLE || tbl_rsp_valid)
        tbl_rsp_data[32*j +: 32] <= '0;
      else if (!op_write && step == 4'(j + 3) && (op_code == 4'd7 || (op_code == 4'd6 && j < 3)))
        tbl_rsp_data[32*j +: 32] <= j == 2 && op_code == 4'd6 && seq_unset ? '0 : a_data;
    tbl_rsp_data[255:192] <= '0;
  end

  always_ff @(posedge clk)
    seq_unset <= first_tick && op_index[MEP_W-1:0] > slot;

  // ---------------------------------------------------------------------------
  // Host operation registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk)
    if (table_take) begin
      op_write  <= tbl_write;
      op_code   <= tbl_code;
      op_index  <= tbl_index[6:0];
      op_data   <= tbl_wdata[191:0];
      mep_index <= tbl_index[MEP_W-1:0];
      mep_cfg   <= '{enable:   tbl_wdata[31],
                     rdi_auto: tbl_wdata[29],
                     rdi_host: tbl_wdata[28],
                     tpid_s:   tbl_wdata[27],
                     pcp:      tbl_wdata[26:24],
                     interval: tbl_wdata[22:20],
                     mel:      tbl_wdata[18:16],
                     mepid:    tbl_wdata[12:0],
                     port:     tbl_wdata[50:48],
                     vid:      tbl_wdata[43:32]};
    end

  // ---------------------------------------------------------------------------
  // CCM words
  // ---------------------------------------------------------------------------
  logic        rdi;
  logic [31:0] form_word;
  logic [4:0]  form_logical;
  logic        form_tag, form_last;

  assign rdi          = cfg_rdi_auto ? rdi_present : cfg_rdi_host;
  assign form_logical = pipe_word[2];
  assign form_tag     = pipe_tag[2];
  assign form_last    = pipe_last[2];

  // Words are in TX FIFO lane order, so the first byte of the frame is in
  // bits 7:0. The MAID RAM keeps the first byte of a word in bits 31:24.
  always_comb begin
    form_word = '0;
    if (form_tag) begin
      form_word = {cfg_vid[7:0], cfg_pcp, 1'b0, cfg_vid[11:8],
                   cfg_tpid_s ? 8'hA8 : 8'h00, cfg_tpid_s ? 8'h88 : 8'h81};
    end else begin
      case (form_logical)
        5'd0:  form_word = 32'h00C2_8001;
        5'd1:  form_word = {source_mac[39:32], source_mac[47:40], 5'b00110, cfg_mel, 8'h00};
        5'd2:  form_word = {source_mac[7:0], source_mac[15:8], source_mac[23:16], source_mac[31:24]};
        5'd3:  form_word = {8'h01, cfg_mel, 5'd0, 8'h02, 8'h89};
        5'd4:  form_word = {seq[23:16], seq[31:24], 8'd70, rdi, 4'd0, cfg_interval};
        5'd5:  form_word = {cfg_mepid[7:0], 3'd0, cfg_mepid[12:8], seq[7:0], seq[15:8]};
        5'd22: form_word = 32'h0201_0002;
        5'd23: form_word = 32'h0101_0004;                // isUp, a CCM leaves only an up port
        default:
          if (form_logical >= 5'd6 && form_logical <= 5'd17)
            form_word = swap_bytes(a_data);
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ccm_wr_valid <= 1'b0;
      ccm_wr_done  <= 1'b0;
      build_issue  <= '0;
      build_form   <= '0;
      issue_word   <= '0;
      issue_tag    <= 1'b0;
      issue_last   <= 1'b0;
    end else begin
      ccm_wr_valid <= build_pipe[2];
      ccm_wr_done  <= build_pipe[2] && form_last;
      if (a_state != A_BUILD) begin
        build_issue <= '0;
        build_form  <= '0;
        issue_word  <= '0;
        issue_tag   <= 1'b0;
        issue_last  <= 1'b0;
      end else begin
        if (build_more) begin
          build_issue <= build_issue + 1'b1;
          issue_word  <= issue_next;
          issue_tag   <= issue_tag_next;
          issue_last  <= issue_next == 5'(MAID_BYTES / 4 + 12) && !issue_tag_next;
        end
        if (build_pipe[2]) build_form <= build_form + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_word   <= {pipe_word[1:0], issue_word};
    pipe_tag    <= {pipe_tag[1:0], issue_tag};
    pipe_last   <= {pipe_last[1:0], issue_last};
    ccm_wr_addr <= build_form;
    ccm_wr_data <= form_word;
  end

  // ===========================================================================
  // CCM slots, host transmit buffer and stream
  // ===========================================================================
  oam_tx_send send (
    .clk            (clk),
    .rst            (rst),
    .down           (down_q),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .tick_count     (tick_count),
    .claim          (claim),
    .claim_port     (cfg_port),
    .visit_drop     (visit_drop),
    .build_valid    (ccm_wr_valid),
    .build_addr     (ccm_wr_addr),
    .build_data     (ccm_wr_data),
    .build_last     (ccm_wr_done),
    .ccm_offer      (ccm_offer),
    .host_offer     (host_offer),
    .host_words     (host_words),
    .ccm_ready      (ccm_ready),
    .host_ready     (host_ready),
    .grant          (grant),
    .stream_valid   (stream_valid),
    .stream_word    (stream_word),
    .frame_written  (frame_written),
    .ev_host_skip   (ev_host_skip),
    .ev_ccm_drop    (ev_ccm_drop),
    .ev_ccm_replace (ev_ccm_replace),
    .irq_host_tx    (irq_host_tx)
  );

  // ---------------------------------------------------------------------------
  // Unused inputs
  // ---------------------------------------------------------------------------
  logic unused;
  assign unused = ^{tbl_wdata[255:192], tbl_index[7]};

endmodule
