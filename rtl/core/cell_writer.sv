// =============================================================================
// cell_writer.sv : per-port beat assembly, cell chains and frame commits
// =============================================================================

module cell_writer
  import switch_pkg::*;
#(
  parameter bit SPLIT_READY = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [7:0]             port_rst,
  input  rx_word_t [7:0]         rx_word,
  input  logic [7:0]             rx_valid,
  output logic [(SPLIT_READY ? 16 : 8)-1:0] rx_ready,
  input  logic                   alloc_valid,
  input  logic [CELL_W-1:0]      alloc_cell,
  output logic                   alloc_ready,
  output logic                   link_wr_valid,
  output logic [CELL_W-1:0]      link_wr_cell,
  output logic [CELL_W-1:0]      link_wr_next,
  output logic                   pw_valid,
  output logic [BEAT_ADDR_W-1:0] pw_addr,
  output logic [127:0]           pw_data,
  output logic                   cls_req_valid,
  output logic [PORT_W-1:0]      cls_req_port,
  output logic [HDR_BYTES*8-1:0] cls_req_hdr,
  input  logic                   cls_req_ready,
  input  logic                   cls_rsp_valid,
  input  logic [PORT_W-1:0]      cls_rsp_port,
  input  cls_result_t            cls_rsp,
  output logic                   commit_valid,
  output commit_t                commit,
  input  logic                   commit_ready,
  output logic                   ev_rx_frame,
  output logic [PORT_W-1:0]      ev_rx_port,
  output logic [LEN_W-1:0]       ev_rx_length
);

  localparam int P          = NUM_PORTS;
  localparam int SLOTS      = 2 * P;
  localparam int SLOT_W     = 4;
  localparam int ALLOC_WAIT = 16;

  // ===========================================================================
  // Assemblers
  // ===========================================================================
  // Each port has two beat entries. Words are written straight into the entry
  // at the tail, which is pushed when its fourth word or the eof word lands.
  // An entry is either a data beat or an abort marker.
  logic [127:0] entry_data   [P][2];
  logic         entry_marker [P][2];
  logic         entry_sof    [P][2];
  logic         entry_eof    [P][2];
  logic [4:0]   entry_bytes  [P][2];

  logic [1:0] entry_count [P];
  logic       entry_head  [P];
  logic       entry_tail  [P];
  logic [1:0] asm_words   [P];
  logic       asm_sof     [P];
  logic       in_frame    [P];
  logic       abort_wait  [P];
  logic [P-1:0] entry_pop;

  // With SPLIT_READY, rx_ready carries a ready for a word that starts no
  // frame in bits 7:0 and one for a start mark in bits 15:8, and each port
  // chooses by the start mark of its own output word. The ready sent back
  // across the die then does not wait for the word to arrive here.
  logic [P-1:0] ready, ready_word, ready_start;

  if (SPLIT_READY) begin : g_split_ready
    assign rx_ready = {ready_start, ready_word};
  end else begin : g_ready
    assign rx_ready = ready;
  end

  for (genvar p = 0; p < P; p++) begin : g_asm
    logic     take;
    rx_word_t word;
    logic     push;

    // A start mark inside a frame needs an empty pair: one entry for the
    // marker that ends the old frame and one for the new frame.
    assign ready_word[p]  = !rst && !port_rst[p] && !abort_wait[p] && entry_count[p] != 2'd2;
    assign ready_start[p] = ready_word[p] && !(in_frame[p] && entry_count[p] != 2'd0);
    assign ready[p]       = rx_word[p].sof ? ready_start[p] : ready_word[p];
    assign take           = rx_valid[p] && ready[p];
    assign word           = rx_word[p];

    logic [1:0] lane;
    logic       complete;
    assign lane     = word.sof ? 2'd0 : asm_words[p];
    assign complete = (word.sof || in_frame[p]) && (word.eof || lane == 2'd3);

    always_comb begin
      push = 1'b0;
      if (port_rst[p])
        push = 1'b0;
      else if (abort_wait[p])
        push = entry_count[p] != 2'd2;
      else if (take)
        push = (word.sof && in_frame[p]) || complete;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_count[p] <= '0;
        entry_head[p]  <= 1'b0;
        entry_tail[p]  <= 1'b0;
        asm_words[p]   <= '0;
        asm_sof[p]     <= 1'b0;
        in_frame[p]    <= 1'b0;
        abort_wait[p]  <= 1'b0;
      end else begin
        entry_count[p] <= entry_count[p] + 2'(push) - 2'(entry_pop[p]);
        if (push)
          entry_tail[p] <= !entry_tail[p];
        if (entry_pop[p])
          entry_head[p] <= !entry_head[p];

        // port reset: cut the frame being read, mark it for the write side
        if (port_rst[p]) begin
          asm_words[p] <= '0;
          asm_sof[p]   <= 1'b0;
          in_frame[p]  <= 1'b0;
          if (in_frame[p])
            abort_wait[p] <= 1'b1;
        end else if (abort_wait[p]) begin
          if (push)
            abort_wait[p] <= 1'b0;
        end else if (take && (word.sof || in_frame[p])) begin
          // a one-word frame right after a cut one is dropped
          if (word.sof && in_frame[p] && word.eof) begin
            in_frame[p]  <= 1'b0;
            asm_words[p] <= '0;
            asm_sof[p]   <= 1'b0;
          end else begin
            in_frame[p]  <= !word.eof;
            asm_words[p] <= complete ? 2'd0 : lane + 2'd1;
            asm_sof[p]   <= !complete && (word.sof || asm_sof[p]);
          end
        end
      end
    end

    // entry contents
    logic glue;
    logic wslot;
    logic lane_free;
    assign glue  = take && word.sof && in_frame[p];
    assign wslot = glue ? !entry_tail[p] : entry_tail[p];

    // The data lanes are written whenever the word would land on a free
    // position, taken or not, to keep the handshake out of their wide enables.
    // A word that is not taken is written again when it is.
    logic data_slot;
    assign lane_free = rx_valid[p] && (word.sof || in_frame[p]) && entry_count[p] != 2'd2
                       && !(word.sof && in_frame[p] && entry_count[p] != 2'd0);
    assign data_slot = (word.sof && in_frame[p]) ? !entry_tail[p] : entry_tail[p];

    always_ff @(posedge clk)
      if (lane_free)
        entry_data[p][data_slot][{lane, 5'd0} +: 32] <= word.data;

    always_ff @(posedge clk) begin
      if (!port_rst[p] && abort_wait[p] && push) begin
        entry_marker[p][entry_tail[p]] <= 1'b1;
        entry_eof[p][entry_tail[p]]    <= 1'b0;
        entry_sof[p][entry_tail[p]]    <= 1'b0;
      end else if (take) begin
        if (glue) begin
          entry_marker[p][entry_tail[p]] <= 1'b1;
          entry_eof[p][entry_tail[p]]    <= 1'b0;
          entry_sof[p][entry_tail[p]]    <= 1'b0;
        end
        if ((word.sof || in_frame[p]) && !(glue && word.eof)) begin
          entry_marker[p][wslot] <= 1'b0;
          entry_sof[p][wslot]    <= word.sof || asm_sof[p];
          entry_eof[p][wslot]    <= word.eof;
          entry_bytes[p][wslot]  <= word.eof ? {1'b0, lane, word.last_lane} + 5'd1 : 5'd16;
        end
      end
    end
  end

  // ===========================================================================
  // Cell holding pair
  // ===========================================================================
  // Two cells are taken ahead from the allocator so that a grant never waits
  // on its handshake.
  logic [CELL_W-1:0] hold_cell [2];
  logic [1:0]        hold_count;
  logic              hold_pop;
  logic              hold_push;
  logic [4:0]        dry_count;
  logic              dry;

  assign alloc_ready = !rst && hold_count != 2'd2;
  assign hold_push   = alloc_valid && alloc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= '0;
      dry_count  <= '0;
      dry        <= 1'b0;
    end else begin
      hold_count <= hold_count + 2'(hold_push) - 2'(hold_pop);
      if (hold_push || hold_count != 2'd0) begin
        dry_count <= '0;
        dry       <= 1'b0;
      end else if (!dry) begin
        dry_count <= dry_count + 5'd1;
        dry       <= dry_count == 5'(ALLOC_WAIT - 1);
      end
    end
    case ({hold_push, hold_pop})
      2'b10: hold_cell[hold_count[0]] <= alloc_cell;
      2'b11: begin
        hold_cell[0] <= hold_count == 2'd2 ? hold_cell[1] : alloc_cell;
        if (hold_count == 2'd2) hold_cell[1] <= alloc_cell;
      end
      2'b01: hold_cell[0] <= hold_cell[1];
      default: ;
    endcase
  end

  // ===========================================================================
  // Write-side port state and slots
  // ===========================================================================
  // Every frame holds one of its port's two slots from its first beat until
  // its commit leaves. Slots are claimed and released in order per port.
  logic                 active   [P];
  logic                 dropping [P];
  logic [1:0]           beat_no  [P];    // beat within the cell
  logic                 hdr_done [P];    // the three header beats are written
  logic [CELL_W-1:0]    cur_cell [P];
  logic [CELL_W-1:0]    head     [P];
  logic [NCELLS_W-1:0]  ncells   [P];
  logic [LEN_W-1:0]     length   [P];
  logic [1:0]           slot_busy [P];
  logic                 slot_wr   [P];
  logic                 slot_rd   [P];
  logic                 cur_slot  [P];
  logic [P-1:0]         slot_release;

  // head entry view
  logic [P-1:0] have, marker, sof, eof, need_slot, need_cell, discard, request;
  logic [4:0]   beat_bytes [P];

  for (genvar p = 0; p < P; p++) begin : g_view
    assign have[p]       = entry_count[p] != 2'd0;
    assign marker[p]     = entry_marker[p][entry_head[p]];
    assign sof[p]        = entry_sof[p][entry_head[p]];
    assign eof[p]        = entry_eof[p][entry_head[p]];
    assign beat_bytes[p] = entry_bytes[p][entry_head[p]];

    // discarded without a grant: rest of a failed frame, stray beats
    assign discard[p]   = have[p] && (dropping[p] || (!marker[p] && !sof[p] && !active[p]));
    assign need_slot[p] = !active[p] && !dropping[p] && (sof[p] || marker[p]);
    assign need_cell[p] = !marker[p] && (sof[p] || beat_no[p] == 2'd0);
    assign request[p]   = have[p] && !discard[p]
                          && (!need_slot[p] || !slot_busy[p][slot_wr[p]]);
  end

  // round robin: lowest request after the last pick, else lowest request
  function automatic logic [P-1:0] first_request(logic [P-1:0] requests, logic [P-1:0] after_last);
    logic [P-1:0] upper;
    upper = requests & after_last;
    for (int k = 0; k < P; k++)
      first_request[k] = upper != '0 ? upper[k] && (upper & ((P'(1) << k) - P'(1))) == '0
                                     : requests[k] && (requests & ((P'(1) << k) - P'(1))) == '0;
  endfunction

  // ports after the one that first_request picks, worked out beside the pick
  // rather than from it
  function automatic logic [P-1:0] next_upper(logic [P-1:0] requests, logic [P-1:0] after_last);
    logic [P-1:0] upper;
    upper = requests & after_last;
    for (int k = 0; k < P; k++)
      next_upper[k] = upper != '0 ? (upper & ((P'(1) << k) - P'(1))) != '0
                                  : (requests & ((P'(1) << k) - P'(1))) != '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Beat grant, round robin
  // ---------------------------------------------------------------------------
  // The pick is made on registered requests and registered itself, and the
  // picked port is granted and updates its state in the next cycle. A port
  // therefore sits out the two cycles after its pick, since its state is not
  // yet current. Whether a cell is at hand is checked at the grant: a port
  // picked without one loses its turn.
  //
  // A picked port is neither granted nor discarding in the cycles around its
  // pick, so its head entry and beat count hold still until the grant. Its
  // need for a cell is therefore registered at the pick, which keeps the entry
  // decode out of the holding-pair update (assertion pick_need_current).
  logic [P-1:0] request_q;
  logic [P-1:0] pick;
  logic [P-1:0] pick_q;
  logic         pick_need;
  logic [P-1:0] grant;
  logic [P-1:0] rr_upper;       // ports after the last pick

  // Both the last pick and the one being made are left out of the registered
  // requests, so the pick needs no mask of its own.
  always_ff @(posedge clk)
    if (rst)
      request_q <= '0;
    else
      request_q <= request & ~pick_q & ~pick;

  assign pick = first_request(request_q, rr_upper);

  always_ff @(posedge clk)
    if (rst) begin
      pick_q    <= '0;
      pick_need <= 1'b0;
      rr_upper  <= '0;
    end else begin
      pick_q    <= pick;
      pick_need <= |(pick & need_cell);
      if (request_q != '0)
        rr_upper <= next_upper(request_q, rr_upper);
    end

  assign grant    = (!pick_need || hold_count != 2'd0 || dry) ? pick_q : '0;
  assign hold_pop = pick_need && hold_count != 2'd0;

  for (genvar p = 0; p < P; p++) begin : g_pop
    assign entry_pop[p] = grant[p] || discard[p];
  end

  // ---------------------------------------------------------------------------
  // Grant decision, registered for the write stage
  // ---------------------------------------------------------------------------
  // Every port works out its own operation in parallel, one cycle ahead, and
  // the registered pick selects one of them. A picked port's inputs hold
  // still until its grant (assertion decision_current), so only the holding
  // pair, which other grants and the allocator move, is applied at the grant.
  typedef struct packed {
    logic                 valid;
    logic [PORT_W-1:0]    port;
    logic                 entry;        // entry index to read the beat from
    logic                 write;        // payload beat write
    logic [BEAT_ADDR_W-1:0] addr;
    logic                 link;         // link[prev] = use_cell
    logic [CELL_W-1:0]    prev;
    logic [CELL_W-1:0]    use_cell;
    logic [SLOT_W-1:0]    slot;
    logic [1:0]           hdr_beat;
    logic                 hdr_write;
    logic                 set_request;
    logic                 finish;
    frame_end_t           reason;
    logic [CELL_W-1:0]    head;
    logic [NCELLS_W-1:0]  ncells;
    logic [LEN_W-1:0]     length;
  } grant_op_t;

  // decision of one port before the holding pair is known
  typedef struct packed {
    grant_op_t            op;           // as if a cell were at hand
    logic                 new_cell;
    logic                 first;        // the new cell starts the chain
    logic                 marker;
    logic                 eof;
    logic [NCELLS_W-1:0]  kept_ncells;  // frame end without a cell
    logic [LEN_W-1:0]     kept_length;
    logic [CELL_W-1:0]    kept_head;
  } decision_t;

  decision_t        decide   [P];
  decision_t        decide_q [P];
  decision_t        chosen_decision;
  grant_op_t        op;
  /* verilator lint_off UNUSEDSIGNAL */
  grant_op_t        op_q;                   // set_request acts through request_set
  /* verilator lint_on UNUSEDSIGNAL */
  logic             no_cell;

  for (genvar p = 0; p < P; p++) begin : g_cand
    logic                 slot_sel;
    logic [NCELLS_W-1:0]  cells_now;
    logic [LEN_W-1:0]     length_now;
    logic [1:0]           beat_now;
    logic                 in_header;

    assign slot_sel   = active[p] ? cur_slot[p] : slot_wr[p];
    assign cells_now  = active[p] ? ncells[p] : '0;
    assign length_now = active[p] ? length[p] : '0;
    assign beat_now   = active[p] ? beat_no[p] : '0;
    assign in_header  = !active[p] || !hdr_done[p];

    always_comb begin
      decide[p]             = '0;
      decide[p].new_cell    = need_cell[p];
      decide[p].first       = need_cell[p] && !active[p];
      decide[p].marker      = marker[p];
      decide[p].eof         = eof[p];
      decide[p].kept_ncells = cells_now;
      decide[p].kept_length = length_now;
      decide[p].kept_head   = active[p] ? head[p] : '0;

      decide[p].op.valid    = 1'b1;
      decide[p].op.port     = PORT_W'(p);
      decide[p].op.entry    = entry_head[p];
      decide[p].op.slot     = {PORT_W'(p), slot_sel};
      decide[p].op.prev     = cur_cell[p];
      decide[p].op.use_cell = cur_cell[p];
      decide[p].op.addr     = {cur_cell[p], beat_now};
      decide[p].op.hdr_beat = beat_now;
      decide[p].op.head     = head[p];

      if (marker[p]) begin
        decide[p].op.finish = 1'b1;
        decide[p].op.reason = END_ABORT;
        decide[p].op.ncells = cells_now;
        decide[p].op.length = length_now;
        if (!active[p]) begin
          decide[p].op.head     = '0;
          decide[p].op.use_cell = '0;
        end
      end else begin
        decide[p].op.write       = 1'b1;
        decide[p].op.link        = need_cell[p] && active[p];
        decide[p].op.ncells      = cells_now + NCELLS_W'(need_cell[p]);
        decide[p].op.length      = length_now + LEN_W'(beat_bytes[p]);
        decide[p].op.hdr_write   = in_header;
        decide[p].op.set_request = in_header && (beat_now == 2'd2 || (eof[p] && beat_now != 2'd3));
        decide[p].op.finish      = eof[p];
        decide[p].op.reason      = END_GOOD;
      end
    end

    always_ff @(posedge clk)
      decide_q[p] <= decide[p];
  end

  always_comb begin
    chosen_decision = '0;
    for (int p = 0; p < P; p++)
      if (pick_q[p])
        chosen_decision = chosen_decision | decide_q[p];
  end

  // the holding pair, applied to the chosen decision
  assign no_cell = pick_need && hold_count == 2'd0;

  always_comb begin
    op = chosen_decision.op;
    if (pick_need)
      op.addr = {hold_cell[0], chosen_decision.op.hdr_beat};
    if (no_cell) begin
      op.write       = 1'b0;
      op.link        = 1'b0;
      op.hdr_write   = 1'b0;
      op.set_request = 1'b0;
      op.finish      = 1'b1;
      op.reason      = END_NO_CELL;
      op.ncells      = chosen_decision.kept_ncells;
      op.length      = chosen_decision.kept_length;
      op.head        = chosen_decision.kept_head;
    end else if (pick_need) begin
      op.use_cell = hold_cell[0];
      if (chosen_decision.first)
        op.head = hold_cell[0];
    end
    op.valid = grant != '0;
  end

  // The request flag of each slot is set from a one-hot copy registered
  // beside op_q, so the slot decode stays off the flag's enable path.
  logic [SLOTS-1:0] request_set;

  always_ff @(posedge clk) begin
    op_q <= op;
    if (rst)
      op_q.valid <= 1'b0;
  end

  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS; s++)
      request_set[s] <= !rst && op.valid && op.set_request && op.slot == SLOT_W'(s);

  // ---------------------------------------------------------------------------
  // Port state update at the grant
  // ---------------------------------------------------------------------------
  for (genvar p = 0; p < P; p++) begin : g_state
    always_ff @(posedge clk) begin
      if (rst) begin
        active[p]    <= 1'b0;
        dropping[p]  <= 1'b0;
        slot_busy[p] <= '0;
        slot_wr[p]   <= 1'b0;
        slot_rd[p]   <= 1'b0;
        cur_slot[p]  <= 1'b0;
      end else begin
        if (discard[p] && (marker[p] || eof[p]))
          dropping[p] <= 1'b0;

        if (grant[p]) begin
          if (need_slot[p]) begin
            slot_wr[p]  <= !slot_wr[p];
            cur_slot[p] <= slot_wr[p];
          end
          active[p]   <= op.write && !chosen_decision.eof;
          dropping[p] <= no_cell && !chosen_decision.eof;
        end

        // slot ring
        if (slot_release[p])
          slot_rd[p] <= !slot_rd[p];
        for (int s = 0; s < 2; s++)
          if (grant[p] && need_slot[p] && slot_wr[p] == s[0])
            slot_busy[p][s] <= 1'b1;
          else if (slot_release[p] && slot_rd[p] == s[0])
            slot_busy[p][s] <= 1'b0;
      end
    end

    // frame counters, used only while the frame is active
    always_ff @(posedge clk)
      if (grant[p]) begin
        beat_no[p]  <= active[p] ? beat_no[p] + 2'd1 : 2'd1;
        hdr_done[p] <= active[p] && (hdr_done[p] || beat_no[p] == 2'd2);
        ncells[p]   <= op.ncells;
        length[p]   <= op.length;
        if (op.write && pick_need)
          cur_cell[p] <= op.use_cell;
        if (!active[p])
          head[p] <= op.head;
      end
  end

  // ===========================================================================
  // Write stage: payload, link, header copy, frame end
  // ===========================================================================
  logic [127:0] beat_data;
  assign beat_data = entry_data[op_q.port][op_q.entry];

  always_ff @(posedge clk) begin
    if (rst) begin
      pw_valid      <= 1'b0;
      link_wr_valid <= 1'b0;
    end else begin
      pw_valid      <= op_q.valid && op_q.write;
      link_wr_valid <= op_q.valid && op_q.link;
    end
    pw_addr      <= op_q.addr;
    pw_data      <= beat_data;
    link_wr_cell <= op_q.prev;
    link_wr_next <= op_q.use_cell;
  end

  // header copies, one memory per beat and reader
  // The copies are written a cycle after the payload beat, from its data
  // register, to keep the entry select out of the memory inputs. A header is
  // read for its request two cycles after its last write at the earliest
  // (assertion header_written).
  logic [127:0] hdr_req    [3];
  logic [127:0] hdr_commit [3];
  logic [SLOT_W-1:0] load_slot, sel_slot;
  logic [SLOT_W-1:0] commit_slot;
  logic              hdr_wr;
  logic [1:0]        hdr_wr_beat;
  logic [SLOT_W-1:0] hdr_wr_slot;

  always_ff @(posedge clk) begin
    hdr_wr      <= !rst && op_q.valid && op_q.hdr_write;
    hdr_wr_beat <= op_q.hdr_beat;
    hdr_wr_slot <= op_q.slot;
  end

  for (genvar b = 0; b < 3; b++) begin : g_hdr
    logic [127:0] copy_req    [SLOTS];
    logic [127:0] copy_commit [SLOTS];

    always_ff @(posedge clk)
      if (hdr_wr && hdr_wr_beat == b[1:0]) begin
        copy_req[hdr_wr_slot]    <= pw_data;
        copy_commit[hdr_wr_slot] <= pw_data;
      end

    assign hdr_req[b]    = copy_req[sel_slot];
    assign hdr_commit[b] = copy_commit[commit_slot];
  end

  // frame records
  typedef struct packed {
    frame_end_t          reason;
    logic [CELL_W-1:0]   head;
    logic [CELL_W-1:0]   tail;
    logic [NCELLS_W-1:0] ncells;
    logic [LEN_W-1:0]    length;
  } frame_rec_t;

  frame_rec_t frame_mem [SLOTS];

  always_ff @(posedge clk)
    if (op_q.valid && op_q.finish)
      frame_mem[op_q.slot] <= '{reason: op_q.reason, head: op_q.head, tail: op_q.use_cell,
                                ncells: op_q.ncells, length: op_q.length};

  // end order queue
  // kept in registers: as a memory, synthesis folds head_slot into its read
  logic [SLOTS-1:0][SLOT_W-1:0] end_queue;
  logic [SLOT_W-1:0] end_wr, end_rd;
  logic [SLOT_W:0]   end_count, end_count_next;
  logic              end_none;      // end_count == 0, kept as a flag
  logic              end_pop;
  logic              end_push;

  assign end_push       = op_q.valid && op_q.finish;
  assign end_count_next = end_count + (SLOT_W+1)'(end_push) - (SLOT_W+1)'(end_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      end_wr    <= '0;
      end_rd    <= '0;
      end_count <= '0;
      end_none  <= 1'b1;
    end else begin
      end_count <= end_count_next;
      end_none  <= end_count_next == '0;
      if (end_push)
        end_wr <= end_wr + 1'b1;
      if (end_pop)
        end_rd <= end_rd + 1'b1;
    end
    if (end_push)
      end_queue[end_wr] <= op_q.slot;
  end

  // The head slot is read from the queue every cycle, and a frame that ends
  // into an empty queue is taken from op_q. Neither path passes through the
  // pop: after a pop the head register holds the old front for one cycle,
  // and that cycle can never pop again, since the choice waits for its
  // record to load (chosen). The new front is in place the cycle after
  // (assertion head_front). A one-hot copy of the head slot turns the test
  // of its request flags into an AND-OR, which keeps the pop decision short.
  logic [SLOT_W-1:0] head_slot, head_next;
  logic [SLOTS-1:0]  head_hot;

  assign head_next = (end_none && end_push) ? op_q.slot : end_queue[end_rd];

  always_ff @(posedge clk) begin
    head_slot <= head_next;
    head_hot  <= SLOTS'(1) << head_next;
  end

  // ===========================================================================
  // Classifier requests and responses
  // ===========================================================================
  logic [SLOTS-1:0]  req_pending, req_out;
  logic [P-1:0]      req_cand, req_pick;
  logic [P-1:0]      req_upper;     // ports after the last request
  logic [SLOTS-1:0]  req_take;
  logic              req_load;
  logic              req_any;

  // The older slot of a port goes first, and the choice stays one-hot all the
  // way to the flag updates to keep an encode and a decode out of the loop.
  for (genvar p = 0; p < P; p++) begin : g_req
    logic older_pending;
    assign older_pending = req_pending[{PORT_W'(p), slot_rd[p]}];
    assign req_cand[p]   = req_pending[2*p] || req_pending[2*p+1];
    for (genvar s = 0; s < 2; s++) begin : g_slot
      assign req_take[2*p+s] = req_pick[p] && req_pending[2*p+s]
                               && (slot_rd[p] == s[0] || !older_pending);
    end
  end

  assign req_pick = first_request(req_cand, req_upper);
  assign req_any  = req_cand != '0;

  // The choice is registered before the header is read, to keep the slot
  // flags out of the header path.
  logic              sel_valid, sel_move;
  logic [PORT_W-1:0] sel_port;

  // A slot is taken only when it is picked, so the flag updates need no
  // test of whether any request is pending.
  logic load_room;
  assign sel_move  = sel_valid && (!cls_req_valid || cls_req_ready);
  assign load_room = !sel_valid || sel_move;
  assign req_load  = req_any && load_room;

  // port from the pick alone, slot of each port worked out beside it
  logic [P-1:0] older_first;

  for (genvar p = 0; p < P; p++) begin : g_req_slot
    assign older_first[p] = req_pending[{PORT_W'(p), slot_rd[p]}] ? slot_rd[p] : !slot_rd[p];
  end

  always_comb begin
    load_slot = '0;
    for (int p = 0; p < P; p++)
      if (req_pick[p])
        load_slot = load_slot | {PORT_W'(p), older_first[p]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid <= 1'b0;
      req_upper <= '0;
    end else begin
      if (req_load) begin
        sel_valid <= 1'b1;
        req_upper <= next_upper(req_cand, req_upper);
      end else if (sel_move)
        sel_valid <= 1'b0;
    end
    if (req_load) begin
      sel_slot <= load_slot;
      sel_port <= load_slot[SLOT_W-1:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      cls_req_valid <= 1'b0;
    else if (sel_move)
      cls_req_valid <= 1'b1;
    else if (cls_req_ready)
      cls_req_valid <= 1'b0;
    if (sel_move) begin
      cls_req_port <= sel_port;
      cls_req_hdr  <= {hdr_req[2], hdr_req[1], hdr_req[0]};
    end
  end

  // responses, registered, to the older outstanding slot of their port
  logic              rsp_valid_q;
  logic [PORT_W-1:0] rsp_port_q;
  cls_result_t       rsp_q;
  logic [SLOT_W-1:0] rsp_slot;
  cls_result_t       cls_mem [SLOTS];

  always_ff @(posedge clk) begin
    rsp_valid_q <= cls_rsp_valid && !rst;
    rsp_port_q  <= cls_rsp_port;
    rsp_q       <= cls_rsp;
  end

  // slot of each port that its next response goes to
  logic [P-1:0] rsp_older;

  for (genvar p = 0; p < P; p++) begin : g_rsp_slot
    assign rsp_older[p] = req_out[{PORT_W'(p), slot_rd[p]}] ? slot_rd[p] : !slot_rd[p];
  end

  assign rsp_slot = {rsp_port_q, rsp_older[rsp_port_q]};

  // The result is written a cycle late, so the slot select does not drive the
  // write port of the wide result memory. A commit reads a slot two cycles
  // after its response at the earliest (choose, then load), so the write is
  // always in place first.
  logic              mem_write;
  logic [SLOT_W-1:0] mem_slot;
  cls_result_t       mem_data;

  always_ff @(posedge clk) begin
    mem_write <= rsp_valid_q && !rst;
    mem_slot  <= rsp_slot;
    mem_data  <= rsp_q;
  end

  always_ff @(posedge clk)
    if (mem_write)
      cls_mem[mem_slot] <= mem_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_pending <= '0;
      req_out     <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (request_set[s])
          req_pending[s] <= 1'b1;
        else if (load_room && req_take[s])
          req_pending[s] <= 1'b0;
        if (load_room && req_take[s])
          req_out[s] <= 1'b1;
        else if (rsp_valid_q && rsp_port_q == PORT_W'(s / 2) && rsp_older[s / 2] == s[0])
          req_out[s] <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Commit
  // ===========================================================================
  // The frame at the head of the end queue is chosen a cycle before its
  // record is read. Its slot is released only when the record is loaded.
  logic              commit_load;
  logic              choose, chosen;
  frame_rec_t        rec;

  // The next frame is chosen only once the record register is empty, which
  // keeps the meter's handshake out of the pop loop. Frames leave at most
  // every second cycle, well above admission's rate.
  assign commit_load = chosen && (!commit_valid || commit_ready);
  assign choose      = !end_none && (head_hot & ~req_pending & ~req_out) != '0 && !chosen;
  assign end_pop     = choose;
  assign rec         = frame_mem[commit_slot];

  always_ff @(posedge clk) begin
    if (rst)
      chosen <= 1'b0;
    else if (choose)
      chosen <= 1'b1;
    else if (commit_load)
      chosen <= 1'b0;
    if (choose)
      commit_slot <= head_slot;
  end

`ifndef SYNTHESIS
  pick_need_current: assert property (@(posedge clk) disable iff (rst)
    pick_need == |(pick_q & need_cell))
    else $error("cell_writer: the picked port's need for a cell changed after its pick");

  for (genvar p = 0; p < P; p++) begin : g_decision_check
    decision_current: assert property (@(posedge clk) disable iff (rst)
      pick_q[p] |-> decide_q[p] == decide[p])
      else $error("cell_writer: port %0d changed between its pick and its grant", p);
  end

  dry_flag: assert property (@(posedge clk) disable iff (rst)
    dry == (dry_count == 5'(ALLOC_WAIT)))
    else $error("cell_writer: dry flag out of step with its count");

  header_written: assert property (@(posedge clk) disable iff (rst)
    !(sel_move && hdr_wr && hdr_wr_slot == sel_slot) && !(commit_load && hdr_wr && hdr_wr_slot == commit_slot))
    else $error("cell_writer: a header copy is read while it is still being written");

  head_hot_current: assert property (@(posedge clk) disable iff (rst)
    end_count == '0 || head_hot == SLOTS'(1) << head_slot)
    else $error("cell_writer: one-hot head slot out of step");

  head_front: assert property (@(posedge clk) disable iff (rst)
    choose |-> head_slot == end_queue[end_rd])
    else $error("cell_writer: a frame is chosen from a head slot that is not the queue's front");

  end_none_flag: assert property (@(posedge clk) disable iff (rst)
    end_none == (end_count == '0))
    else $error("cell_writer: empty flag of the end queue out of step with its count");

  result_written: assert property (@(posedge clk) disable iff (rst)
    !(commit_load && mem_write && mem_slot == commit_slot))
    else $error("cell_writer: commit reads a classifier result that is still being written");
`endif

  // A slot is released in the cycle after its record is loaded. The commit
  // handshake comes from admission, and the slot state of every port lies
  // too far from it for the same cycle.
  always_ff @(posedge clk)
    for (int p = 0; p < P; p++)
      slot_release[p] <= !rst && commit_load && commit_slot[SLOT_W-1:1] == PORT_W'(p);

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid <= 1'b0;
      ev_rx_frame  <= 1'b0;
    end else begin
      if (commit_load)
        commit_valid <= 1'b1;
      else if (commit_ready)
        commit_valid <= 1'b0;
      ev_rx_frame <= commit_valid && commit_ready && commit.reason == END_GOOD;
    end
    ev_rx_port   <= commit.port;
    ev_rx_length <= commit.length;
    if (commit_load) begin
      commit.reason <= rec.reason;
      commit.port   <= commit_slot[SLOT_W-1:1];
      commit.head   <= rec.head;
      commit.tail   <= rec.tail;
      commit.ncells <= rec.ncells;
      commit.length <= rec.length;
      commit.cls    <= cls_mem[commit_slot];
      commit.hdr    <= {hdr_commit[2], hdr_commit[1], hdr_commit[0]};
    end
  end

endmodule
