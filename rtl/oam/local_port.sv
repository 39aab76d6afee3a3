// =============================================================================
// local_port.sv : CCM and host queues with the local reader
// =============================================================================

module local_port
  import switch_pkg::*;
(
  input  logic                   clk, rst,
  input  logic [11:0]            cfg_local_cell_limit,
  // enqueue from admission
  input  logic                   lq_valid,
  input  local_desc_t            lq_desc,
  input  logic                   lq_ccm,
  output logic                   lq_room_ccm,
  output logic                   lq_room_host,
  // payload read port, between the reader and the store
  input  logic                   rd_pr_valid,
  input  logic [BEAT_ADDR_W-1:0] rd_pr_addr,
  input  logic [RD_TAG_W-1:0]    rd_pr_tag,
  output logic                   rd_pr_rsp_valid,    // rsp_valid without local reads
  output logic                   pr_valid,
  output logic [BEAT_ADDR_W-1:0] pr_addr,
  output logic [RD_TAG_W-1:0]    pr_tag,
  input  logic                   pr_rsp_valid,
  input  logic [RD_TAG_W-1:0]    pr_rsp_tag,
  input  logic [127:0]           pr_rsp_data,
  input  logic                   pr_rsp_err,
  // link lookups, between the reader and the cell manager
  input  logic                   rd_lk_req_valid,
  input  logic [CELL_W-1:0]      rd_lk_req_cell,
  input  logic [PORT_W-1:0]      rd_lk_req_tag,
  output logic                   rd_lk_req_ready,
  output logic                   rd_lk_rsp_valid,    // lk_rsp_valid without local lookups
  output logic                   lk_req_valid,
  output logic [CELL_W-1:0]      lk_req_cell,
  output logic [PORT_W-1:0]      lk_req_tag,
  input  logic                   lk_req_ready,
  input  logic                   lk_rsp_valid,
  input  logic [CELL_W-1:0]      lk_rsp_next,
  input  logic                   lk_rsp_err,
  // retire bus into the cell manager only
  input  logic                   rd_retire_valid,
  input  retire_t                rd_retire,
  input  logic                   retire_hold,
  output logic                   cm_retire_valid,
  output retire_t                cm_retire,
  // frames to the OAM unit
  output logic                   ccm_valid,          // a CCM beat to the receiver
  output logic                   host_valid,         // a beat to the host receive buffer
  output local_beat_t            beat,
  output local_desc_t            beat_desc,          // of the frame being read
  input  logic                   ccm_ready,          // receiver takes a CCM from its sof
  input  logic [9:0]             host_room,          // free words of the host receive buffer
  // state
  output logic [5:0]             ccm_frames, ccm_cells,
  output logic [6:0]             host_frames,
  output logic [11:0]            host_cells
);

  // The cell manager answers a lookup four cycles after it takes it.
  localparam int LINK_LATENCY = 4;
  localparam int CCM_W        = $clog2(CCM_QUEUE_FRAMES);
  localparam int HOST_W       = $clog2(HOST_QUEUE_FRAMES);
  localparam int SHARE_W      = $clog2(CCM_PORT_SHARE + 1);
  localparam int PCELLS_W     = $clog2(CCM_PORT_CELLS + 1);
  localparam int CCM_STREAK   = 8;   // CCMs in a row before a waiting host frame

  // Local reads carry bit 23 of the tag, which no port reader sets.
  typedef struct packed {
    logic        local_read;
    logic [15:0] spare;
    logic        link_err;
    logic        eof;
    logic        sof;
    logic [3:0]  last;
  } local_tag_t;

  // Descriptor words in the queue RAM
  typedef struct packed {
    logic [CELL_W-1:0] head;
    logic [LEN_W-1:0]  length;
  } desc_first_t;

  typedef struct packed {
    logic [NCELLS_W-1:0] ncells;
    logic [PORT_W-1:0]   port;
    trap_class_t         tclass;
    logic [11:0]         vid;
  } desc_second_t;

  localparam int WORD_W = $bits(desc_first_t);

  // ---------------------------------------------------------------------------
  // Enqueue
  // ---------------------------------------------------------------------------
  // A descriptor is taken into a register and written as two words in the
  // two following cycles. Admission enqueues at most every sixth cycle.
  logic              enq_valid, enq_second, enq_ccm;
  local_desc_t       enq_desc;
  logic [11:0]       cell_limit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      enq_valid  <= 1'b0;
      enq_second <= 1'b0;
    end else begin
      enq_valid  <= lq_valid;
      enq_second <= enq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lq_valid) begin
      enq_desc <= lq_desc;
      enq_ccm  <= lq_ccm;
    end
    cell_limit <= cfg_local_cell_limit;
  end

  // ---------------------------------------------------------------------------
  // Queue counts
  // ---------------------------------------------------------------------------
  // A frame counts from its enqueue until the local reader releases it.
  logic [NUM_PORTS-1:0][SHARE_W-1:0]  port_frames;
  logic [NUM_PORTS-1:0][PCELLS_W-1:0] port_cells;
  logic                               release_go;
  local_desc_t                        desc;
  logic                               desc_ccm;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ccm_frames  <= '0;
      ccm_cells   <= '0;
      host_frames <= '0;
      host_cells  <= '0;
    end else begin
      logic add_ccm, add_host, drop_ccm, drop_host;
      add_ccm   = enq_valid && enq_ccm;
      add_host  = enq_valid && !enq_ccm;
      drop_ccm  = release_go && desc_ccm;
      drop_host = release_go && !desc_ccm;

      ccm_frames  <= ccm_frames + 6'(add_ccm) - 6'(drop_ccm);
      ccm_cells   <= ccm_cells + (add_ccm ? 6'(enq_desc.ncells) : 6'd0)
                               - (drop_ccm ? 6'(desc.ncells) : 6'd0);
      host_frames <= host_frames + 7'(add_host) - 7'(drop_host);
      host_cells  <= host_cells + (add_host ? 12'(enq_desc.ncells) : 12'd0)
                                - (drop_host ? 12'(desc.ncells) : 12'd0);
    end
  end

  // The port shares are updated through one adder. A release that meets an
  // enqueue waits a cycle, which only makes the room test stricter for that
  // cycle. Enqueues and releases are several cycles apart, and the released
  // descriptor stays until the next frame starts, so nothing else can meet
  // the waiting update.
  logic                drop_wait, share_add, share_go;
  logic [PORT_W-1:0]   share_port;
  logic [NCELLS_W-1:0] share_amount;
  logic [SHARE_W-1:0]  share_frames_new;
  logic [PCELLS_W-1:0] share_cells_new;

  assign share_add    = enq_valid && enq_ccm;
  assign share_go     = share_add || drop_wait || (release_go && desc_ccm);
  assign share_port   = share_add ? enq_desc.port : desc.port;
  assign share_amount = share_add ? enq_desc.ncells : desc.ncells;

  assign share_frames_new = share_add ? port_frames[share_port] + SHARE_W'(1)
                                      : port_frames[share_port] - SHARE_W'(1);
  assign share_cells_new  = share_add ? port_cells[share_port] + PCELLS_W'(share_amount)
                                      : port_cells[share_port] - PCELLS_W'(share_amount);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      drop_wait   <= 1'b0;
      port_frames <= '0;
      port_cells  <= '0;
    end else begin
      drop_wait <= share_add && release_go && desc_ccm;
      for (int p = 0; p < NUM_PORTS; p++)
        if (share_go && share_port == PORT_W'(p)) begin
          port_frames[p] <= share_frames_new;
          port_cells[p]  <= share_cells_new;
        end
    end
  end

  // Room for the frame on lq_desc
  logic [SHARE_W-1:0]  share_frames;
  logic [PCELLS_W-1:0] share_cells;

  assign share_frames = port_frames[lq_desc.port];
  assign share_cells  = port_cells[lq_desc.port];

  assign lq_room_ccm  = !rst
                        && ccm_frames < 6'(CCM_QUEUE_FRAMES)
                        && 7'(ccm_cells) + 7'(lq_desc.ncells) <= 7'(CCM_QUEUE_CELLS)
                        && share_frames < SHARE_W'(CCM_PORT_SHARE)
                        && 6'(share_cells) + 6'(lq_desc.ncells) <= 6'(CCM_PORT_CELLS);
  assign lq_room_host = !rst
                        && host_frames < 7'(HOST_QUEUE_FRAMES)
                        && 13'(host_cells) + 13'(lq_desc.ncells) <= 13'(cell_limit);

  // ---------------------------------------------------------------------------
  // Descriptor RAM
  // ---------------------------------------------------------------------------
  // One EBR holds both queues, two words a descriptor: the CCM queue at
  // words 0 to 63 and the host queue at words 128 to 255.
  (* no_rw_check *) logic [WORD_W-1:0] desc_mem [256];

  logic [CCM_W:0]      ccm_wr, ccm_rd;
  logic [HOST_W:0]     host_wr, host_rd;
  logic                ccm_stored, host_stored;
  logic [7:0]          mem_waddr, mem_raddr;
  logic [WORD_W-1:0]   mem_wdata, mem_rdata;
  desc_first_t         enq_first;
  desc_second_t        enq_rest;

  assign mem_waddr = enq_ccm ? {2'b00, ccm_wr[CCM_W-1:0], enq_second}
                             : {1'b1, host_wr[HOST_W-1:0], enq_second};
  assign enq_first = '{head: enq_desc.head, length: enq_desc.length};
  assign enq_rest  = '{ncells: enq_desc.ncells, port: enq_desc.port, tclass: enq_desc.tclass,
                       vid: enq_desc.vid};
  assign mem_wdata = enq_second ? enq_rest : enq_first;

  always_ff @(posedge clk) begin
    if (enq_valid || enq_second)
      desc_mem[mem_waddr] <= mem_wdata;
    mem_rdata <= desc_mem[mem_raddr];
  end

  assign ccm_stored  = ccm_wr != ccm_rd;
  assign host_stored = host_wr != host_rd;

  // ---------------------------------------------------------------------------
  // Frame choice
  // ---------------------------------------------------------------------------
  // A frame is chosen only when no beat of the previous one is in flight, so
  // beat_desc stays with its beats and the OAM unit has counted the previous
  // frame in ccm_ready and host_room. A CCM goes first, but after 8 CCMs
  // started while a host frame waited, that host frame is tried first, and if
  // it does not fit the next CCM goes ahead of it.
  typedef enum logic [4:0] {
    R_IDLE   = 5'b00001,
    R_WORD   = 5'b00010,
    R_CHECK  = 5'b00100,
    R_READ   = 5'b01000,
    R_RETIRE = 5'b10000
  } read_state_t;

  read_state_t                 state;
  logic                        pick_ccm, choose_ccm, start;
  logic [3:0]                  streak;
  logic                        host_turn, host_failed;
  logic [PAYLOAD_LATENCY-1:0]  pay_due;
  logic [LINK_LATENCY-1:0]     link_due;
  logic                        quiet;
  desc_first_t                 first_word;
  desc_second_t                second_word;
  logic [9:0]                  host_words;

  assign quiet       = pay_due == '0 && !ccm_valid && !host_valid;
  assign host_turn   = host_stored && streak == 4'(CCM_STREAK) && !host_failed;
  assign pick_ccm    = ccm_stored && ccm_ready && !host_turn;
  assign second_word = desc_second_t'(mem_rdata);
  assign host_words  = 10'((first_word.length + LEN_W'(3)) >> 2);

  always_comb begin
    mem_raddr = choose_ccm ? {2'b00, ccm_rd[CCM_W-1:0], 1'b0} : {1'b1, host_rd[HOST_W-1:0], 1'b0};
    if (state == R_IDLE)
      mem_raddr = pick_ccm ? {2'b00, ccm_rd[CCM_W-1:0], 1'b0} : {1'b1, host_rd[HOST_W-1:0], 1'b0};
    else if (state == R_WORD)
      mem_raddr[0] = 1'b1;
  end

  assign start = state == R_CHECK && (choose_ccm ? ccm_ready : host_words < host_room);

  // ---------------------------------------------------------------------------
  // Local reader
  // ---------------------------------------------------------------------------
  logic [CELL_W-1:0]   read_cell, next_cell;
  logic [1:0]          beat_index;
  logic [6:0]          beats_left;
  logic [NCELLS_W-1:0] cells_left;
  logic [3:0]          last_lane;
  logic                first, next_known, link_err, link_want, bad;
  logic                crossing, can_issue, issue, frame_end;
  logic                link_go, link_back;

  // The last beat of a cell waits for the next cell, so that a failed link
  // word can end the frame on that beat.
  assign crossing  = beat_index == 2'd3 && beats_left != 7'd1;
  assign can_issue = state == R_READ && (!crossing || next_known || link_err);
  assign issue     = can_issue && !rd_pr_valid;
  assign frame_end = beats_left == 7'd1 || (crossing && link_err);

  assign link_go   = link_want && !rd_lk_req_valid && lk_req_ready;
  assign link_back = link_due[LINK_LATENCY-1];

  assign release_go = state == R_RETIRE && !rd_retire_valid && !retire_hold;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= R_IDLE;
      choose_ccm  <= 1'b0;
      streak      <= '0;
      host_failed <= 1'b0;
      ccm_rd      <= '0;
      host_rd     <= '0;
      ccm_wr      <= '0;
      host_wr     <= '0;
      link_want   <= 1'b0;
      next_known  <= 1'b0;
      link_err    <= 1'b0;
      pay_due     <= '0;
      link_due    <= '0;
    end else begin
      pay_due  <= {pay_due[PAYLOAD_LATENCY-2:0], issue};
      link_due <= {link_due[LINK_LATENCY-2:0], link_go};

      if (enq_second) begin
        if (enq_ccm) ccm_wr  <= ccm_wr + 1'b1;
        else         host_wr <= host_wr + 1'b1;
      end

      case (state)
        R_IDLE:
          if (quiet && (pick_ccm || host_stored)) begin
            choose_ccm <= pick_ccm;
            state      <= R_WORD;
          end

        R_WORD:
          state <= R_CHECK;

        R_CHECK:
          if (start) begin
            if (choose_ccm) ccm_rd  <= ccm_rd + 1'b1;
            else            host_rd <= host_rd + 1'b1;
            if (!choose_ccm)
              streak <= '0;
            else if (host_stored && streak != 4'(CCM_STREAK))
              streak <= streak + 4'd1;
            host_failed <= 1'b0;
            link_want   <= second_word.ncells > NCELLS_W'(1);
            next_known  <= 1'b0;
            link_err    <= 1'b0;
            state       <= R_READ;
          end else begin
            host_failed <= !choose_ccm;
            state       <= R_IDLE;
          end

        R_READ:
          if (issue) begin
            if (frame_end)
              state <= R_RETIRE;
            else if (beat_index == 2'd3) begin
              next_known <= 1'b0;
              link_want  <= cells_left > NCELLS_W'(2);
            end
          end

        R_RETIRE:
          if (release_go)
            state <= R_IDLE;

        default:
          state <= R_IDLE;
      endcase

      if (link_go)
        link_want <= 1'b0;
      if (link_back) begin
        next_known <= !lk_rsp_err;
        link_err   <= lk_rsp_err;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == R_WORD)
      first_word <= desc_first_t'(mem_rdata);

    if (start) begin
      desc       <= '{head:   first_word.head,
                      ncells: second_word.ncells,
                      length: first_word.length,
                      port:   second_word.port,
                      tclass: second_word.tclass,
                      vid:    second_word.vid};
      desc_ccm   <= choose_ccm;
      read_cell  <= first_word.head;
      beat_index <= '0;
      beats_left <= 7'((first_word.length + LEN_W'(15)) >> 4);
      cells_left <= second_word.ncells;
      last_lane  <= first_word.length[3:0] - 4'd1;
      first      <= 1'b1;
      bad        <= 1'b0;
    end else if (issue) begin
      first      <= 1'b0;
      beats_left <= beats_left - 7'd1;
      bad        <= crossing && link_err;
      if (beat_index == 2'd3) begin
        read_cell  <= next_cell;
        cells_left <= cells_left - NCELLS_W'(1);
      end
      beat_index <= beat_index + 2'd1;
    end

    if (link_back)
      next_cell <= lk_rsp_next;
  end

  // ---------------------------------------------------------------------------
  // Shared read ports
  // ---------------------------------------------------------------------------
  local_tag_t local_tag;

  // The spare tag bits of a local read and the tag of a local lookup are read
  // by no one, so they follow the reader's and need no multiplexer.
  assign local_tag = '{local_read: 1'b1,
                       spare:      rd_pr_tag[22:7],
                       link_err:   crossing && link_err,
                       eof:        frame_end,
                       sof:        first,
                       last:       beats_left == 7'd1 ? last_lane : 4'd15};

  assign pr_valid        = rd_pr_valid || can_issue;
  assign pr_addr         = rd_pr_valid ? rd_pr_addr : {read_cell, beat_index};
  assign pr_tag          = rd_pr_valid ? rd_pr_tag : local_tag;
  assign rd_pr_rsp_valid = pr_rsp_valid && !pay_due[PAYLOAD_LATENCY-1];

  assign lk_req_valid    = rd_lk_req_valid || link_want;
  assign lk_req_cell     = rd_lk_req_valid ? rd_lk_req_cell : read_cell;
  assign lk_req_tag      = rd_lk_req_tag;
  assign rd_lk_req_ready = lk_req_ready;
  assign rd_lk_rsp_valid = lk_rsp_valid && !link_back;

  assign cm_retire_valid = rd_retire_valid || release_go;
  assign cm_retire       = rd_retire_valid ? rd_retire
                                           : '{port:    desc.port,
                                               head:    desc.head,
                                               ncells:  desc.ncells,
                                               hcell:   '0,
                                               bad:     bad,
                                               drained: 1'b0};

  // ---------------------------------------------------------------------------
  // Beats to the OAM unit
  // ---------------------------------------------------------------------------
  // err marks every beat from the first bad word of the frame on.
  /* verilator lint_off UNUSEDSIGNAL */
  local_tag_t rsp_tag;                          // local_read for the checks only
  /* verilator lint_on UNUSEDSIGNAL */
  logic       local_rsp, err_seen, err_now;

  assign rsp_tag   = local_tag_t'(pr_rsp_tag);
  assign local_rsp = pay_due[PAYLOAD_LATENCY-1];
  assign err_now   = pr_rsp_err || rsp_tag.link_err || (err_seen && !rsp_tag.sof);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ccm_valid  <= 1'b0;
      host_valid <= 1'b0;
    end else begin
      ccm_valid  <= local_rsp && desc_ccm;
      host_valid <= local_rsp && !desc_ccm;
    end
  end

  always_ff @(posedge clk) begin
    if (local_rsp) begin
      beat     <= '{data: pr_rsp_data,
                    sof:  rsp_tag.sof,
                    eof:  rsp_tag.eof,
                    last: rsp_tag.last,
                    err:  err_now};
      err_seen <= err_now;
    end
  end

  assign beat_desc = desc;

`ifndef SYNTHESIS
  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Responses are told apart by their latency alone, and the tag shows a
  // response that comes in another cycle. Immediate assertions on the clock
  // edge see every operand before the edge in every simulator.
  always @(posedge clk) begin
    if (!rst) begin
      payload_latency: assert (!pr_rsp_valid || rsp_tag.local_read == local_rsp)
        else $error("local_port: a payload response arrived outside its fixed latency");
      payload_answered: assert (!local_rsp || pr_rsp_valid)
        else $error("local_port: a local payload read got no response after %0d cycles",
                    PAYLOAD_LATENCY);
      link_answered: assert (!link_back || lk_rsp_valid)
        else $error("local_port: a local lookup got no response after %0d cycles", LINK_LATENCY);
      release_after_reads: assert (!release_go || (!link_want && link_due == '0))
        else $error("local_port: frame released with a lookup outstanding");
      queue_limits: assert (ccm_frames <= 6'(CCM_QUEUE_FRAMES) && ccm_cells <= 6'(CCM_QUEUE_CELLS)
                            && host_frames <= 7'(HOST_QUEUE_FRAMES))
        else $error("local_port: a queue holds more than its limit");
      enqueue_spacing: assert (!lq_valid || (!enq_valid && !enq_second))
        else $error("local_port: enqueue while the previous descriptor is written");
      for (int p = 0; p < NUM_PORTS; p++)
        share_limit: assert (port_frames[p] <= SHARE_W'(CCM_PORT_SHARE)
                             && port_cells[p] <= PCELLS_W'(CCM_PORT_CELLS))
          else $error("local_port: port %0d holds more than its share of the CCM queue", p);
    end
  end
`endif

endmodule
