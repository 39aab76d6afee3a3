// =============================================================================
// reader.sv : eight chain walkers, read arbiters and retire bus
// =============================================================================

module reader
  import switch_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic [7:0]                      port_down,
  input  logic [7:0]                      port_rst,

  input  logic [1:0][3:0]                 q_nonempty,
  output logic [1:0][3:0]                 q_pop,
  input  logic [1:0][3:0]                 q_desc_valid,
  input  copy_desc_t [1:0]                q_desc,

  output logic                            pr_valid,
  output logic [BEAT_ADDR_W-1:0]          pr_addr,
  output logic [RD_TAG_W-1:0]             pr_tag,
  input  logic                            pr_rsp_valid,
  input  logic [RD_TAG_W-1:0]             pr_rsp_tag,
  input  logic [127:0]                    pr_rsp_data,
  input  logic                            pr_rsp_err,

  output logic [1:0]                      hr_valid,
  output logic [1:0][HR_BEAT_ADDR_W-1:0]  hr_addr,
  output logic [1:0][RD_TAG_W-1:0]        hr_tag,
  input  logic [1:0]                      hr_rsp_valid,
  input  logic [1:0][RD_TAG_W-1:0]        hr_rsp_tag,
  input  logic [1:0][127:0]               hr_rsp_data,
  input  logic [1:0]                      hr_rsp_err,

  output logic                            lk_req_valid,
  output logic [CELL_W-1:0]               lk_req_cell,
  output logic [PORT_W-1:0]               lk_req_tag,
  input  logic                            lk_req_ready,
  input  logic                            lk_rsp_valid,
  input  logic [PORT_W-1:0]               lk_rsp_tag,
  input  logic [CELL_W-1:0]               lk_rsp_next,
  input  logic                            lk_rsp_err,

  output logic [7:0]                      pk_hdr_valid,
  output logic [7:0]                      pk_pay_valid,
  output pk_beat_t [7:0]                  pk_beat,
  input  logic [7:0]                      pk_hdr_credit,
  input  logic [7:0]                      pk_pay_credit,

  input  logic                            retire_hold,      // append queue filling
  output logic                            retire_valid,
  output retire_t                         retire,
  output logic [1:0]                      hfree_valid,
  output logic [1:0][HCELL_W-1:0]         hfree_cell
);

  // ---------------------------------------------------------------------------
  // Read tag
  // ---------------------------------------------------------------------------
  // Bits 23:14 of the tag are zero.
  typedef struct packed {
    logic [9:0]        spare;
    logic              err;
    logic              eoc;
    logic              empty;
    logic [3:0]        last;
    logic [3:0]        first;
    logic [PORT_W-1:0] port;
  } read_tag_t;

  if (PORT_W + 8 != RD_TAG_EMPTY) begin : g_tag_layout
    $error("reader: the empty bit of the read tag is not at RD_TAG_EMPTY");
  end

  // Reads issued before a port reset can still return after it, so the
  // port stays quiet for longer than either read latency. The port reset is
  // used as data only through its input register.
  localparam int QUIET   = ((PAYLOAD_LATENCY > HEADROOM_LATENCY) ? PAYLOAD_LATENCY : HEADROOM_LATENCY) + 1;
  localparam int QUIET_W = $clog2(QUIET + 1);

  // ---------------------------------------------------------------------------
  // Port state
  // ---------------------------------------------------------------------------
  // Drain, mute and hold are kept as registers of the values that the
  // registered port inputs give, so they reach the walkers from flops.
  logic [7:0]               reset_q;
  logic [7:0][QUIET_W-1:0]  quiet;
  logic [7:0]               drain;
  logic [7:0]               mute;
  logic [7:0]               hold;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reset_q <= '1;
      quiet   <= '0;
      drain   <= '1;
      mute    <= '1;
      hold    <= '1;
    end else begin
      reset_q <= port_rst;
      for (int p = 0; p < 8; p++) begin
        if (reset_q[p])          quiet[p] <= QUIET_W'(QUIET);
        else if (quiet[p] != '0) quiet[p] <= quiet[p] - QUIET_W'(1);
        drain[p] <= port_down[p] || port_rst[p];
        mute[p]  <= port_rst[p] || reset_q[p] || (quiet[p] > QUIET_W'(1));
        hold[p]  <= port_down[p] || port_rst[p] || reset_q[p] || (quiet[p] > QUIET_W'(1));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Walkers
  // ---------------------------------------------------------------------------
  logic [7:0]                      hdr_req, hdr_grant;
  logic [7:0][HR_BEAT_ADDR_W-1:0]  hdr_addr;
  logic [7:0][3:0]                 hdr_first;
  logic [7:0]                      pay_req, pay_grant;
  logic [7:0][BEAT_ADDR_W-1:0]     pay_addr;
  logic [7:0][3:0]                 pay_first, pay_last;
  logic [7:0]                      pay_eoc, pay_abort;
  logic [7:0]                      lk_want, lk_grant, lk_hit;
  logic [7:0][CELL_W-1:0]          lk_cell;
  logic [7:0]                      ret_req, ret_grant;
  retire_t [7:0]                   ret_info;

  for (genvar p = 0; p < 8; p++) begin : g_walker
    assign lk_hit[p] = lk_rsp_valid && (lk_rsp_tag == PORT_W'(p));

    reader_walker #(.PORT(p)) walker (
      .clk          (clk),
      .rst          (rst),
      .drain        (drain[p]),
      .hold         (hold[p]),
      .restore      (reset_q[p]),
      .q_nonempty   (q_nonempty[p/4][p%4]),
      .q_pop        (q_pop[p/4][p%4]),
      .q_desc_valid (q_desc_valid[p/4][p%4]),
      .q_desc       (q_desc[p/4]),
      .hdr_req      (hdr_req[p]),
      .hdr_addr     (hdr_addr[p]),
      .hdr_first    (hdr_first[p]),
      .hdr_grant    (hdr_grant[p]),
      .pay_req      (pay_req[p]),
      .pay_addr     (pay_addr[p]),
      .pay_first    (pay_first[p]),
      .pay_last     (pay_last[p]),
      .pay_eoc      (pay_eoc[p]),
      .pay_abort    (pay_abort[p]),
      .pay_grant    (pay_grant[p]),
      .lk_want      (lk_want[p]),
      .lk_cell      (lk_cell[p]),
      .lk_grant     (lk_grant[p]),
      .lk_rsp_valid (lk_hit[p]),
      .lk_rsp_next  (lk_rsp_next),
      .lk_rsp_err   (lk_rsp_err),
      .ret_req      (ret_req[p]),
      .ret_info     (ret_info[p]),
      .ret_grant    (ret_grant[p]),
      .hdr_credit   (pk_hdr_credit[p]),
      .pay_credit   (pk_pay_credit[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Payload read port
  // ---------------------------------------------------------------------------
  reader_arbiter #(.N(8)) pay_arbiter (
    .clk(clk), .rst(rst), .request(pay_req), .enable(1'b1), .grant(pay_grant)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) pr_valid <= 1'b0;
    else     pr_valid <= |pay_grant;
  end

  always_ff @(posedge clk) begin
    read_tag_t tag;
    logic [BEAT_ADDR_W-1:0] addr;
    tag  = '0;
    addr = '0;
    for (int p = 0; p < 8; p++) begin
      if (pay_grant[p]) begin
        addr      |= pay_addr[p];
        tag.port  |= PORT_W'(p);
        tag.first |= pay_first[p];
        tag.last  |= pay_last[p];
        tag.eoc   |= pay_eoc[p];
        tag.empty |= pay_abort[p];
        tag.err   |= pay_abort[p];
      end
    end
    pr_addr <= addr;
    pr_tag  <= tag;
  end

  // ---------------------------------------------------------------------------
  // Headroom read ports
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < 2; s++) begin : g_side
    reader_arbiter #(.N(4)) hdr_arbiter (
      .clk(clk), .rst(rst), .request(hdr_req[4*s +: 4]), .enable(1'b1), .grant(hdr_grant[4*s +: 4])
    );

    always_ff @(posedge clk or posedge rst) begin
      if (rst) hr_valid[s] <= 1'b0;
      else     hr_valid[s] <= |hdr_grant[4*s +: 4];
    end

    always_ff @(posedge clk) begin
      read_tag_t tag;
      logic [HR_BEAT_ADDR_W-1:0] addr;
      tag  = '0;
      addr = '0;
      tag.last = 4'd15;
      for (int l = 0; l < 4; l++) begin
        if (hdr_grant[4*s + l]) begin
          addr      |= hdr_addr[4*s + l];
          tag.port  |= PORT_W'(4*s + l);
          tag.first |= hdr_first[4*s + l];
        end
      end
      hr_addr[s] <= addr;
      hr_tag[s]  <= tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Link lookups
  // ---------------------------------------------------------------------------
  // The grant is registered and the request waits in a three-entry queue
  // whose head is the request register. The arbiter looks only at registers,
  // so lk_req_ready never reaches it or the walkers.
  logic [1:0]                  lk_count;
  logic [CELL_W+PORT_W-1:0]    lk_queue [3];
  logic [CELL_W+PORT_W-1:0]    granted_entry;
  logic                        lk_pop, lk_push;
  logic [1:0]                  lk_after_pop;

  reader_arbiter #(.N(8)) lk_arbiter (
    .clk(clk), .rst(rst), .request(lk_want), .enable(lk_count + 2'(|lk_grant) <= 2'd2),
    .grant(lk_grant)
  );

  always_comb begin
    granted_entry = '0;
    for (int p = 0; p < 8; p++) begin
      if (lk_grant[p]) granted_entry |= {lk_cell[p], PORT_W'(p)};
    end
  end

  assign lk_pop       = lk_req_valid && lk_req_ready;
  assign lk_push      = |lk_grant;
  assign lk_after_pop = lk_count - 2'(lk_pop);

  assign lk_req_valid = lk_count != 2'd0;
  assign {lk_req_cell, lk_req_tag} = lk_queue[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) lk_count <= '0;
    else     lk_count <= lk_after_pop + 2'(lk_push);
  end

  always_ff @(posedge clk) begin
    if (lk_pop) begin
      lk_queue[0] <= lk_queue[1];
      lk_queue[1] <= lk_queue[2];
    end
    if (lk_push) lk_queue[lk_after_pop] <= granted_entry;
  end

  // ---------------------------------------------------------------------------
  // Retire bus and headroom frees
  // ---------------------------------------------------------------------------
  reader_arbiter #(.N(8)) ret_arbiter (
    .clk(clk), .rst(rst), .request(ret_req), .enable(!retire_hold), .grant(ret_grant)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      retire_valid <= 1'b0;
      hfree_valid  <= '0;
    end else begin
      retire_valid   <= |ret_grant;
      hfree_valid[0] <= |ret_grant[3:0];
      hfree_valid[1] <= |ret_grant[7:4];
    end
  end

  always_ff @(posedge clk) begin
    retire_t info;
    info = '0;
    for (int p = 0; p < 8; p++) begin
      if (ret_grant[p]) info |= ret_info[p];
    end
    retire        <= info;
    hfree_cell[0] <= info.hcell;
    hfree_cell[1] <= info.hcell;
  end

  // ---------------------------------------------------------------------------
  // Responses to packers
  // ---------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  // The spare bits come back as sent
  read_tag_t               pay_tag;
  read_tag_t [1:0]         head_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pay_tag  = read_tag_t'(pr_rsp_tag);
  assign head_tag = {read_tag_t'(hr_rsp_tag[1]), read_tag_t'(hr_rsp_tag[0])};

  for (genvar p = 0; p < 8; p++) begin : g_demux
    localparam int S = p / 4;
    logic pay_hit, head_hit;
    logic packer_rst;
    logic hdr_beat_valid, pay_beat_valid;

    assign pay_hit    = pr_rsp_valid    && (pay_tag.port     == PORT_W'(p));
    assign head_hit   = hr_rsp_valid[S] && (head_tag[S].port == PORT_W'(p));
    assign packer_rst = rst || port_rst[p];

    // The beat flags share the packer's own reset. A beat already on its way
    // when a port reset begins is cleared by it, which the registered mute
    // would miss after a one-cycle reset.
    always_ff @(posedge clk or posedge packer_rst) begin
      if (packer_rst) begin
        hdr_beat_valid <= 1'b0;
        pay_beat_valid <= 1'b0;
      end else begin
        hdr_beat_valid <= head_hit && !mute[p];
        pay_beat_valid <= pay_hit  && !mute[p];
      end
    end

    assign pk_hdr_valid[p] = hdr_beat_valid;
    assign pk_pay_valid[p] = pay_beat_valid;

    always_ff @(posedge clk) begin
      if (head_hit) begin
        pk_beat[p] <= '{data:  hr_rsp_data[S],
                        first: head_tag[S].first,
                        last:  head_tag[S].last,
                        empty: 1'b0,
                        eoc:   1'b0,
                        err:   hr_rsp_err[S]};
      end else if (pay_hit) begin
        pk_beat[p] <= '{data:  pr_rsp_data,
                        first: pay_tag.first,
                        last:  pay_tag.last,
                        empty: pay_tag.empty,
                        eoc:   pay_tag.eoc,
                        err:   pay_tag.err || pr_rsp_err};
      end
    end
  end

endmodule
