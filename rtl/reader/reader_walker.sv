// =============================================================================
// reader_walker.sv : chain walker of one egress port
// =============================================================================

module reader_walker
  import switch_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      drain,
  input  logic                      hold,
  input  logic                      restore,

  input  logic                      q_nonempty,
  output logic                      q_pop,
  input  logic                      q_desc_valid,
  input  copy_desc_t                q_desc,

  output logic                      hdr_req,
  output logic [HR_BEAT_ADDR_W-1:0] hdr_addr,
  output logic [3:0]                hdr_first,
  input  logic                      hdr_grant,

  output logic                      pay_req,
  output logic [BEAT_ADDR_W-1:0]    pay_addr,
  output logic [3:0]                pay_first,
  output logic [3:0]                pay_last,
  output logic                      pay_eoc,
  output logic                      pay_abort,
  input  logic                      pay_grant,

  output logic                      lk_want,
  output logic [CELL_W-1:0]         lk_cell,
  input  logic                      lk_grant,
  input  logic                      lk_rsp_valid,
  input  logic [CELL_W-1:0]         lk_rsp_next,
  input  logic                      lk_rsp_err,

  output logic                      ret_req,
  output retire_t                   ret_info,
  input  logic                      ret_grant,

  input  logic                      hdr_credit,
  input  logic                      pay_credit
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  // A header read must not land on the packer bus in the cycle of a payload
  // beat of the previous copy, so it waits out the latency difference after
  // the last payload request.
  localparam int HDR_GAP  = (PAYLOAD_LATENCY > HEADROOM_LATENCY) ? PAYLOAD_LATENCY - HEADROOM_LATENCY : 0;
  localparam int PAY_GAP  = (HEADROOM_LATENCY > PAYLOAD_LATENCY) ? HEADROOM_LATENCY - PAYLOAD_LATENCY : 0;
  localparam int GAP_W    = $clog2(HDR_GAP + PAY_GAP + 2);
  localparam int HCRED_W  = $clog2(PK_HDR_DEPTH + 1);
  localparam int PCRED_W  = $clog2(PK_PAY_DEPTH + 1);
  localparam int BEATS_W  = LEN_W - 4 + 1;
  localparam int AHEAD    = 3;          // current cell and two looked up ahead

  // The states that look up cells share bit 2
  typedef enum logic [2:0] {
    IDLE      = 3'd0,
    WAIT_DESC = 3'd1,
    ABORT     = 3'd2,
    RETIRE    = 3'd3,
    SETUP     = 3'd4,
    HEADER    = 3'd5,
    PAYLOAD   = 3'd6
  } state_t;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  state_t                  state;
  /* verilator lint_off UNUSEDSIGNAL */
  // The traffic class is not needed past the queue
  copy_desc_t              desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    pop_pulse;

  logic [1:0]              hdr_beat;
  logic                    hdr_first_beat;
  logic [1:0]              pay_beat;
  logic [BEATS_W-1:0]      pay_left;
  logic                    pay_first_beat;
  logic [3:0]              last_lane;

  logic [CELL_W-1:0]       cells [AHEAD];
  logic [1:0]              cell_count;
  logic [CELL_W-1:0]       last_known;
  logic [NCELLS_W-1:0]     known;
  logic [NCELLS_W-1:0]     total;
  logic                    lk_pending;
  logic                    more_cells;
  logic                    lk_bad;

  logic [HCRED_W-1:0]      hdr_cred;
  logic [PCRED_W-1:0]      pay_cred;
  logic [GAP_W-1:0]        hdr_gap;
  logic [GAP_W-1:0]        pay_gap;
  logic                    drained;

  // ---------------------------------------------------------------------------
  // Read slots
  // ---------------------------------------------------------------------------
  localparam int HEAD_SLOT_W = HR_BEAT_ADDR_W + 4;
  localparam int PAY_SLOT_W  = BEAT_ADDR_W + 10;

  logic                      head_slot, head_room;
  logic [1:0]                head_held;
  logic [HEAD_SLOT_W-1:0]    head_slot_data;
  logic                      pay_slot, pay_room;
  logic [1:0]                pay_held;
  logic [PAY_SLOT_W-1:0]     pay_slot_data;
  logic [PAY_SLOT_W-1:0]     pay_fill_data;
  logic                      pay_last_beat;

  logic [5:0]                hdr_offset;
  logic [LEN_W-1:0]          last_byte;
  logic [NCELLS_W-1:0]       desc_cells;
  logic                      head_fill, pay_fill, abort_fill;
  logic                      head_drop, pay_drop;

  assign hdr_offset = 6'd0 - desc.hlen_new;
  assign last_byte  = desc.length - LEN_W'(1);
  assign desc_cells = NCELLS_W'((q_desc.length - LEN_W'(1)) >> 6) + NCELLS_W'(1);

  assign head_fill  = (state == HEADER)  && !drain && head_room && (hdr_cred != '0);
  assign pay_fill   = (state == PAYLOAD) && !drain && pay_room && (pay_cred != '0) && (cell_count != 2'd0);
  assign abort_fill = (state == ABORT)   && !drain && pay_room && (pay_cred != '0);
  assign head_drop  = drain && head_slot;
  assign pay_drop   = drain && pay_slot;

  assign pay_fill_data = abort_fill ? {cells[0], pay_beat, 4'd0, 4'd0, 1'b1, 1'b1}
                                    : {cells[0], pay_beat,
                                       pay_first_beat ? desc.hlen_old[3:0] : 4'd0,
                                       pay_last_beat ? last_lane : 4'd15,
                                       pay_last_beat, 1'b0};

  reader_slot #(.W(HEAD_SLOT_W)) head_slots (
    .clk       (clk),
    .rst       (rst),
    .clear     (drain),
    .fill      (head_fill),
    .fill_data ({desc.hcell, hdr_beat, hdr_first_beat ? hdr_offset[3:0] : 4'd0}),
    .grant     (hdr_grant),
    .valid     (head_slot),
    .data      (head_slot_data),
    .room      (head_room),
    .held      (head_held)
  );

  reader_slot #(.W(PAY_SLOT_W)) pay_slots (
    .clk       (clk),
    .rst       (rst),
    .clear     (drain),
    .fill      (pay_fill || abort_fill),
    .fill_data (pay_fill_data),
    .grant     (pay_grant),
    .valid     (pay_slot),
    .data      (pay_slot_data),
    .room      (pay_room),
    .held      (pay_held)
  );

  assign q_pop     = pop_pulse;

  // Grants arrive a cycle after the request, so a request counts only the
  // entries that no grant has taken yet.
  assign hdr_req   = head_slot && (!hdr_grant || head_held[1]) && !hold && (hdr_gap == '0);
  assign {hdr_addr, hdr_first} = head_slot_data;

  // The header reads of a copy leave ahead of its payload reads
  assign pay_req   = pay_slot && (!pay_grant || pay_held[1]) && !head_slot && !hold && (pay_gap == '0);
  assign {pay_addr, pay_first, pay_last, pay_eoc, pay_abort} = pay_slot_data;

  assign lk_want   = state[2] && !drain && !lk_pending && !lk_grant && more_cells && (cell_count < 2'(AHEAD));
  assign lk_cell   = last_known;

  assign ret_req   = (state == RETIRE) && !ret_grant && !lk_pending && !head_slot && !pay_slot;
  assign ret_info  = '{port:    PORT_W'(PORT),
                       head:    desc.head,
                       ncells:  desc.ncells,
                       hcell:   desc.hcell,
                       bad:     lk_bad,
                       drained: drained || drain};

  // ---------------------------------------------------------------------------
  // Cell list
  // ---------------------------------------------------------------------------
  logic                cell_done;
  logic                cell_push;
  logic [CELL_W-1:0]   cells_next [AHEAD];
  logic [1:0]          count_next;

  assign cell_done = pay_fill && (pay_beat == 2'd3) && !pay_last_beat;
  assign cell_push = lk_rsp_valid && !lk_rsp_err;

  always_comb begin
    cells_next = cells;
    count_next = cell_count;
    if (cell_done) begin
      for (int i = 0; i < AHEAD - 1; i++) cells_next[i] = cells[i+1];
      count_next = cell_count - 2'd1;
    end
    if (cell_push && count_next < 2'(AHEAD)) begin
      cells_next[count_next] = lk_rsp_next;
      count_next = count_next + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    cells <= cells_next;
    if (state == WAIT_DESC) cells[0] <= q_desc.head;
  end

  // ---------------------------------------------------------------------------
  // Copy sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= IDLE;
      desc           <= '0;
      pop_pulse      <= 1'b0;
      hdr_beat       <= '0;
      hdr_first_beat <= 1'b0;
      pay_beat       <= '0;
      pay_left       <= '0;
      pay_last_beat  <= 1'b0;
      pay_first_beat <= 1'b0;
      last_lane      <= '0;
      cell_count     <= '0;
      last_known     <= '0;
      known          <= '0;
      total          <= '0;
      lk_pending     <= 1'b0;
      more_cells     <= 1'b0;
      lk_bad         <= 1'b0;
      drained        <= 1'b0;
    end else begin
      pop_pulse  <= 1'b0;
      cell_count <= count_next;

      // link lookups
      if (lk_grant) lk_pending <= 1'b1;
      if (lk_rsp_valid) begin
        lk_pending <= 1'b0;
        if (lk_rsp_err) begin
          lk_bad     <= 1'b1;
          more_cells <= 1'b0;
        end else begin
          last_known <= lk_rsp_next;
          known      <= known + NCELLS_W'(1);
          more_cells <= known + NCELLS_W'(1) < total;
        end
      end

      case (state)
        IDLE: begin
          if (q_nonempty) begin
            pop_pulse <= 1'b1;
            state     <= WAIT_DESC;
          end
        end

        WAIT_DESC: begin
          if (q_desc_valid) begin
            desc       <= q_desc;
            cell_count <= 2'd1;
            last_known <= q_desc.head;
            known      <= NCELLS_W'(1);
            total      <= desc_cells;
            more_cells <= desc_cells != NCELLS_W'(1);
            lk_bad     <= 1'b0;
            state      <= SETUP;
          end
        end

        SETUP: begin
          hdr_beat       <= hdr_offset[5:4];
          hdr_first_beat <= 1'b1;
          pay_beat       <= desc.hlen_old[5:4];
          pay_left       <= BEATS_W'(last_byte[LEN_W-1:4]) - BEATS_W'(desc.hlen_old[5:4]);
          pay_last_beat  <= last_byte[LEN_W-1:4] == 7'(desc.hlen_old[5:4]);
          pay_first_beat <= 1'b1;
          last_lane      <= last_byte[3:0];
          drained        <= 1'b0;
          state          <= drain ? RETIRE : HEADER;
        end

        HEADER: begin
          if (head_fill) begin
            hdr_beat       <= hdr_beat + 2'd1;
            hdr_first_beat <= 1'b0;
            if (hdr_beat == 2'd3) state <= PAYLOAD;
          end
        end

        PAYLOAD: begin
          if (pay_fill) begin
            pay_beat       <= pay_beat + 2'd1;
            pay_left       <= pay_left - BEATS_W'(1);
            pay_last_beat  <= pay_left == BEATS_W'(1);
            pay_first_beat <= 1'b0;
            if (pay_last_beat) state <= RETIRE;
          end else if (cell_count == 2'd0 && lk_bad) begin
            state <= ABORT;
          end
        end

        ABORT: begin
          if (abort_fill) state <= RETIRE;
        end

        RETIRE: begin
          if (ret_grant) state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      // port drain: release the copy without further reads
      if (drain && (state == HEADER || state == PAYLOAD || state == ABORT)) begin
        state <= RETIRE;
      end
      if (drain && state != IDLE && state != WAIT_DESC) drained <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Packer credits and bus spacing
  // ---------------------------------------------------------------------------
  // A credit is taken when a read enters its slot and given back when the
  // slot is dropped by a drain.
  logic [HCRED_W-1:0] hdr_cred_in;
  logic [PCRED_W-1:0] pay_cred_in;

  assign hdr_cred_in = hdr_cred + HCRED_W'(hdr_credit) + (head_drop ? HCRED_W'(head_held) : '0);
  assign pay_cred_in = pay_cred + PCRED_W'(pay_credit) + (pay_drop  ? PCRED_W'(pay_held)  : '0);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hdr_cred <= HCRED_W'(PK_HDR_DEPTH);
      pay_cred <= PCRED_W'(PK_PAY_DEPTH);
      hdr_gap  <= '0;
      pay_gap  <= '0;
    end else begin
      if (restore) begin
        hdr_cred <= HCRED_W'(PK_HDR_DEPTH);
        pay_cred <= PCRED_W'(PK_PAY_DEPTH);
      end else begin
        hdr_cred <= head_fill ? hdr_cred_in - HCRED_W'(1) : hdr_cred_in;
        pay_cred <= (pay_fill || abort_fill) ? pay_cred_in - PCRED_W'(1) : pay_cred_in;
      end

      if (pay_req)             hdr_gap <= GAP_W'(HDR_GAP);
      else if (hdr_gap != '0)  hdr_gap <= hdr_gap - GAP_W'(1);
      if (hdr_req)             pay_gap <= GAP_W'(PAY_GAP);
      else if (pay_gap != '0)  pay_gap <= pay_gap - GAP_W'(1);
    end
  end

endmodule
