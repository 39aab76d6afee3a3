// =============================================================================
// edit_engine.sv : rule RAM, header edit and headroom store
// =============================================================================

module edit_engine
  import switch_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int SIDE = 0                        // names the engine in messages
  /* verilator lint_on UNUSEDPARAM */
) (
  /* verilator lint_off SYNCASYNCNET */
  input  logic clk, rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic       copy_valid,
  input  copy_req_t  copy,
  output logic       copy_ready,
  // enqueue to this side's queues
  output logic               enq_valid,
  output logic [1:0]         enq_port,
  output copy_desc_t         enq_desc,
  // headroom read port for this side's walkers, always accepted
  input  logic                      hr_rd_valid,
  input  logic [HR_BEAT_ADDR_W-1:0] hr_rd_addr,
  input  logic [RD_TAG_W-1:0]       hr_rd_tag,
  output logic                      hr_rsp_valid,
  output logic [RD_TAG_W-1:0]       hr_rsp_tag,
  output logic [127:0]              hr_rsp_data,
  output logic                      hr_rsp_err,
  // headroom cell returns
  input  logic               hfree_valid,
  input  logic [HCELL_W-1:0] hfree_cell,
  // host access to the rule RAM (index = group * 4 + local port)
  input  logic        rule_we, rule_re,
  input  logic [8:0]  rule_index,
  input  rule_t       rule_wdata,
  output rule_t       rule_rdata,
  output logic        ev_hr_sbe, ev_hr_dbe,
  input  logic        inj_arm, inj_double,
  output logic        inj_done
);

  localparam int CODE_W = secded_pkg::secded_code_w(64);
  localparam int WORD_W = 2 * CODE_W;

  // Header fields of a request, taken apart once for all its copies
  typedef struct packed {
    logic [47:0]         dmac;
    logic [47:0]         smac;
    logic [1:0]          ntags;
    logic [1:0][31:0]    tags;          // TPID and TCI, outermost first
    logic [15:0]         ethertype;     // inner EtherType
    logic                ipv4;
    logic [11:0][7:0]    ip;            // IPv4 byte k at ip[11 - k], TTL at ip[3]
    logic                flow_hit;
    logic                metered;
    logic                yellow;
    label_stack_t        labels;
    logic [CELL_W-1:0]   head;
    logic [LEN_W-1:0]    length;
    logic [NCELLS_W-1:0] ncells;
    logic [CLASS_W-1:0]  tclass;
  } fields_t;

  // ---------------------------------------------------------------------------
  // Request and copy issue
  // ---------------------------------------------------------------------------
  fields_t               request;
  logic [GROUP_W-1:0]    request_group;
  logic [SIDE_PORTS-1:0] todo;

  logic [1:0]            next_port;
  logic [SIDE_PORTS-1:0] next_bit;
  logic                  issue;

  always_comb begin
    next_port = '0;
    for (int p = SIDE_PORTS - 1; p >= 0; p--)
      if (todo[p]) next_port = 2'(p);
    next_bit = SIDE_PORTS'(1) << next_port;
  end

  // The rule read waits out a host access: a host read takes the read port,
  // and the EBR returns undefined data on a read of the address that its
  // other port writes.
  // A copy issues only against a headroom cell that no earlier copy holds,
  // because admission can count a retired copy's cell before it is back here.
  // Flags for an empty or single-port mask and for a free cell are kept in
  // registers, to keep the compares off the issue and load-enable paths.
  logic [HCELL_W:0] cells_unpromised;
  logic             cells_left, todo_empty, todo_single;

  assign issue      = !todo_empty && !rule_we && !rule_re && cells_left;
  assign copy_ready = !rst && (todo_empty || (issue && todo_single));

  fields_t incoming;
  logic [HDR_BYTES-1:0][7:0] in_byte;

  always_comb begin
    in_byte            = copy.hdr;
    incoming.dmac      = {in_byte[0], in_byte[1], in_byte[2], in_byte[3], in_byte[4], in_byte[5]};
    incoming.smac      = {in_byte[6], in_byte[7], in_byte[8], in_byte[9], in_byte[10], in_byte[11]};
    incoming.ntags     = copy.ntags;
    incoming.tags[0]   = {in_byte[12], in_byte[13], in_byte[14], in_byte[15]};
    incoming.tags[1]   = {in_byte[16], in_byte[17], in_byte[18], in_byte[19]};
    incoming.ipv4      = copy.ipv4;
    case (copy.ntags)
      2'd0:    incoming.ethertype = {in_byte[12], in_byte[13]};
      2'd1:    incoming.ethertype = {in_byte[16], in_byte[17]};
      default: incoming.ethertype = {in_byte[20], in_byte[21]};
    endcase
    for (int i = 0; i < 12; i++)
      case (copy.ntags)
        2'd0:    incoming.ip[11 - i] = in_byte[14 + i];
        2'd1:    incoming.ip[11 - i] = in_byte[18 + i];
        default: incoming.ip[11 - i] = in_byte[22 + i];
      endcase
    incoming.flow_hit  = copy.flow_hit;
    incoming.metered   = copy.metered;
    incoming.yellow    = copy.yellow;
    incoming.labels    = copy.stack;
    incoming.head      = copy.head;
    incoming.length    = copy.length;
    incoming.ncells    = copy.ncells;
    incoming.tclass    = copy.tclass;
  end

  logic [HCELL_W:0]      unpromised_next;
  logic [SIDE_PORTS-1:0] todo_next;

  always_comb begin
    unpromised_next = cells_unpromised + (HCELL_W+1)'(hfree_valid) - (HCELL_W+1)'(issue);
    if (copy_valid && copy_ready)
      todo_next = copy.local_mask;
    else if (issue)
      todo_next = todo & ~next_bit;
    else
      todo_next = todo;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cells_unpromised <= (HCELL_W+1)'(HR_CELLS);
      cells_left       <= 1'b1;
      todo             <= '0;
      todo_empty       <= 1'b1;
      todo_single      <= 1'b0;
    end else begin
      cells_unpromised <= unpromised_next;
      cells_left       <= unpromised_next != '0;
      todo             <= todo_next;
      todo_empty       <= todo_next == '0;
      todo_single      <= $countones(todo_next) == 1;
    end
  end

  always_ff @(posedge clk) begin
    // loading while no copy is offered is harmless, the mask stays empty
    if (copy_ready) begin
      request       <= incoming;
      request_group <= copy.group;
    end
  end

  // ---------------------------------------------------------------------------
  // Rule RAM
  // ---------------------------------------------------------------------------
  (* no_rw_check *) logic [RULE_W-1:0] rule_ram [RULE_GROUPS * SIDE_PORTS];

  // zero as configured, like the flow table
  initial
    for (int i = 0; i < RULE_GROUPS * SIDE_PORTS; i++)
      rule_ram[i] = '0;
  logic [RULE_W-1:0] rule_read;
  logic [8:0]        rule_addr;
  logic              host_read;

  assign rule_addr = rule_re ? rule_index : {request_group, next_port};

  always_ff @(posedge clk) begin
    if (rule_we && !rst)
      rule_ram[rule_index] <= rule_wdata;
    rule_read <= rule_ram[rule_addr];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) host_read <= 1'b0;
    else     host_read <= rule_re;
  end

  always_ff @(posedge clk) begin
    if (host_read)
      rule_rdata <= rule_t'(rule_read);
  end

  // ---------------------------------------------------------------------------
  // Pipeline: rule read
  // ---------------------------------------------------------------------------
  logic       a_valid;
  logic [1:0] a_port;
  fields_t    a_fields;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) a_valid <= 1'b0;
    else     a_valid <= issue;
  end

  always_ff @(posedge clk) begin
    a_port   <= next_port;
    a_fields <= request;
  end

  logic       b_valid;
  logic [1:0] b_port;
  fields_t    b_fields;
  /* verilator lint_off UNUSEDSIGNAL */
  rule_t      b_rule;                           // refuse bit unused
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or posedge rst) begin
    if (rst) b_valid <= 1'b0;
    else     b_valid <= a_valid;
  end

  // checksum, first sum ~HC + ~m and the new word m', for every copy
  logic [15:0] ttl_word_old, checksum_old, fold_a;
  logic [16:0] sum_a;
  logic        mpls_a;

  always_comb begin
    ttl_word_old = {a_fields.ip[3], a_fields.ip[2]};
    checksum_old = {a_fields.ip[1], a_fields.ip[0]};
    sum_a        = {1'b0, ~checksum_old} + {1'b0, ~ttl_word_old};
    fold_a       = sum_a[15:0] + 16'(sum_a[16]);
    mpls_a       = a_fields.ethertype == 16'h8847 || a_fields.ethertype == 16'h8848;
  end

  logic [15:0] b_fold, b_ttl_word;
  logic        b_ttl_ok;
  logic        b_eligible;
  logic [7:0]  b_ttl_kept;

  // A rule rewritten after admission can ask for labels on a frame that is
  // neither IPv4 nor MPLS, so eligibility is decided here again.
  // The top label TTL (byte l2 + 3) lies at ip[8].
  always_ff @(posedge clk) begin
    b_port     <= a_port;
    b_fields   <= a_fields;
    b_rule     <= rule_t'(rule_read);
    b_fold     <= fold_a;
    b_ttl_word <= {a_fields.ip[3] - 8'd1, a_fields.ip[2]};
    b_ttl_ok   <= a_fields.ipv4 && a_fields.ip[3] >= 8'd2;
    b_eligible <= a_fields.flow_hit && (a_fields.ipv4 || mpls_a);
    b_ttl_kept <= mpls_a ? a_fields.ip[8] : a_fields.ip[3];
  end

  // ---------------------------------------------------------------------------
  // Pipeline: tag, TTL and label edit
  // ---------------------------------------------------------------------------
  logic [1:0]       pop_n, push_n, kept, tags_out;
  logic [1:0][31:0] kept_tags, out_tags;
  logic [15:0]      tpid_a;
  logic             ttl_active;
  logic [16:0]      sum_b;
  logic [15:0]      checksum_new;
  logic [11:0][7:0] ip_new;

  always_comb begin
    pop_n  = b_rule.pop_count  == 2'd3 ? 2'd2 : b_rule.pop_count;
    push_n = b_rule.push_count == 2'd3 ? 2'd2 : b_rule.push_count;
    tpid_a = b_rule.tpid_a ? 16'h88A8 : 16'h8100;

    // pop
    if (pop_n > b_fields.ntags)
      pop_n = b_fields.ntags;
    kept      = b_fields.ntags - pop_n;
    kept_tags = '0;
    case (pop_n)
      2'd0:    kept_tags = b_fields.tags;
      2'd1:    kept_tags[0] = b_fields.tags[1];
      default: ;
    endcase

    // translate
    if (b_rule.translate && kept != '0) begin
      kept_tags[0][11:0] = b_rule.tci_a[11:0];
      if (b_rule.translate_tpid)
        kept_tags[0][31:16] = tpid_a;
    end

    // push
    if (push_n > 2'd2 - kept)
      push_n = 2'd2 - kept;
    tags_out = kept + push_n;
    case (push_n)
      2'd0:    out_tags = kept_tags;
      2'd1:    out_tags = {kept_tags[0], tpid_a, b_rule.tci_a};
      default: out_tags = {16'h8100, b_rule.tci_b, tpid_a, b_rule.tci_a};
    endcase

    // colour to the outer DEI, whether the tag was pushed, translated or kept
    if (b_rule.dei_mark && b_fields.metered)
      out_tags[0][12] = b_fields.yellow;

    // TTL and checksum, one's-complement sums with end-around carry
    // A rule rewritten after admission must not wrap a TTL that admission let through
    ttl_active   = b_rule.ttl_dec && b_ttl_ok;
    sum_b        = {1'b0, b_fold} + {1'b0, b_ttl_word};
    checksum_new = ~(sum_b[15:0] + 16'(sum_b[16]));
    ip_new       = b_fields.ip;
    ip_new[3]    = b_ttl_word[15:8];
    ip_new[1]    = checksum_new[15:8];
    ip_new[0]    = checksum_new[7:0];
  end

  logic [1:0]                  label_count;
  logic [7:0]                  label_ttl;
  logic [15:0]                 ethertype_out;
  logic [MAX_LABELS-1:0][31:0] label_word;

  always_comb begin
    label_count = b_eligible ? b_rule.label_count : 2'd0;

    if (!b_rule.label_ttl_copy) label_ttl = b_fields.labels.ttl;
    else if (ttl_active)        label_ttl = b_ttl_word[15:8];
    else                        label_ttl = b_ttl_kept;

    if (label_count == 2'd0)          ethertype_out = b_fields.ethertype;
    else if (b_rule.label_multicast)  ethertype_out = 16'h8848;
    else                              ethertype_out = 16'h8847;

    // S bit added at the bottom label
    for (int k = 0; k < MAX_LABELS; k++)
      label_word[k] = {b_fields.labels.label[k].value, b_fields.labels.label[k].tc, 1'b0, label_ttl};
  end

  // The header is built as two blocks. The back block (EtherType, labels and
  // IPv4 bytes) ends at cell byte 63, byte j from its end at back[j]. The
  // front block (MACs and tags, absent tags zero) starts at cell byte 64 - H'.
  logic [25:0][7:0] back;
  logic [19:0][7:0] front;
  logic [3:0]       header_words;
  logic [8:0]       start;

  always_comb begin
    back = '0;
    for (int t = 0; t < 2; t++)
      for (int m = 0; m <= MAX_LABELS; m++)
        if (ttl_active == t[0] && label_count == m[1:0]) begin
          for (int i = 0; i < 12 * t; i++)
            back[i] = ip_new[i];
          for (int k = 0; k < m; k++)
            for (int b = 0; b < 4; b++)
              back[12 * t + 4 * (m - 1 - k) + b] = label_word[k][8 * b +: 8];
          if (m != 0)
            back[12 * t + 1][0] = b_fields.ipv4;
          back[12 * t + 4 * m]     = ethertype_out[7:0];
          back[12 * t + 4 * m + 1] = ethertype_out[15:8];
        end

    for (int k = 0; k < 6; k++) begin
      front[k]     = b_rule.set_dmac ? b_rule.dmac[47 - 8*k -: 8] : b_fields.dmac[47 - 8*k -: 8];
      front[6 + k] = b_rule.set_smac ? b_rule.smac[47 - 8*k -: 8] : b_fields.smac[47 - 8*k -: 8];
    end
    for (int k = 0; k < 4; k++) begin
      front[12 + k] = tags_out != 2'd0 ? out_tags[0][31 - 8*k -: 8] : 8'h00;
      front[16 + k] = tags_out == 2'd2 ? out_tags[1][31 - 8*k -: 8] : 8'h00;
    end

    // H' = 14 + 4 x header_words
    header_words = 4'(tags_out) + 4'(label_count) + (ttl_active ? 4'd3 : 4'd0);
    for (int h = 0; h < 9; h++)
      start[h] = header_words == 4'(h);
  end

  logic                c_valid;
  logic [1:0]          c_port;
  /* verilator lint_off UNUSEDSIGNAL */
  fields_t             c_fields;                // only the descriptor fields are used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [25:0][7:0]    c_back;
  logic [19:0][7:0]    c_front;
  logic [8:0]          c_start;
  logic [HLEN_W-1:0]   c_hlen_old, c_hlen_new;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) c_valid <= 1'b0;
    else     c_valid <= b_valid;
  end

  always_ff @(posedge clk) begin
    c_port     <= b_port;
    c_fields   <= b_fields;
    c_back     <= back;
    c_front    <= front;
    c_start    <= start;
    c_hlen_old <= HLEN_W'(14) + HLEN_W'({b_fields.ntags, 2'b00}) + (ttl_active ? HLEN_W'(12) : '0);
    c_hlen_new <= HLEN_W'(14) + HLEN_W'({header_words, 2'b00});
  end

  // ---------------------------------------------------------------------------
  // Pipeline: right-aligned header and headroom cell
  // ---------------------------------------------------------------------------
  // Cell bytes 16..63 are built as three beats, image byte i at cell byte
  // 16 + i. Bytes in front of the header are zero.
  logic [47:0][7:0] image;

  always_comb begin
    image = '0;
    for (int j = 0; j < 26; j++)
      image[47 - j] = c_back[j];
    for (int h = 0; h < 9; h++)
      for (int i = 0; i < 20; i++)
        if (34 - 4 * h + i <= 47)
          image[34 - 4 * h + i] = image[34 - 4 * h + i] | (c_start[h] ? c_front[i] : 8'h00);
  end

  logic             d_valid;
  logic [1:0]       d_port;
  logic [2:0]       d_beats;        // beats 1..3 written
  logic [47:0][7:0] d_image;
  copy_desc_t       d_desc;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) d_valid <= 1'b0;
    else     d_valid <= c_valid;
  end

  always_ff @(posedge clk) begin
    d_port          <= c_port;
    d_image         <= image;
    d_beats         <= {1'b1, c_hlen_new > HLEN_W'(16), c_hlen_new > HLEN_W'(32)};
    d_desc.hcell    <= '0;
    d_desc.head     <= c_fields.head;
    d_desc.hlen_old <= c_hlen_old;
    d_desc.hlen_new <= c_hlen_new;
    d_desc.length   <= c_fields.length;
    d_desc.ncells   <= c_fields.ncells;
    d_desc.tclass   <= c_fields.tclass;
  end

  // ---------------------------------------------------------------------------
  // Headroom free list
  // ---------------------------------------------------------------------------
  // Cells not yet handed out since reset come from a counter, returned cells
  // from a FIFO, so the list is full at reset without an init pass.
  // The FIFO is kept in distributed RAM to save a block RAM, because headers
  // of up to 46 bytes fill beat 1 and the banks take all twelve of theirs.
  logic [HCELL_W:0]   fresh;
  (* no_rw_check, ram_style = "distributed" *) logic [HCELL_W-1:0] fifo_ram [HR_CELLS];
  logic [HCELL_W-1:0] fifo_wr, fifo_rd, fifo_out;
  logic [HCELL_W:0]   fifo_count;
  logic               take, take_fresh;
  logic [HCELL_W-1:0] fresh_cell;

  assign take       = c_valid;
  assign take_fresh = !fresh[HCELL_W];

  always_ff @(posedge clk) begin
    if (hfree_valid)
      fifo_ram[fifo_wr] <= hfree_cell;
    fifo_out <= fifo_ram[fifo_rd];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fresh      <= '0;
      fifo_wr    <= '0;
      fifo_rd    <= '0;
      fifo_count <= '0;
    end else begin
      if (take && take_fresh)
        fresh <= fresh + 1'b1;
      if (take && !take_fresh)
        fifo_rd <= fifo_rd + 1'b1;
      if (hfree_valid)
        fifo_wr <= fifo_wr + 1'b1;
      fifo_count <= fifo_count + (HCELL_W+1)'(hfree_valid) - (HCELL_W+1)'(take && !take_fresh);
    end
  end

  logic d_from_fresh;

  always_ff @(posedge clk) begin
    d_from_fresh <= take_fresh;
    fresh_cell   <= fresh[HCELL_W-1:0];
  end

  logic [HCELL_W-1:0] d_cell;
  assign d_cell = d_from_fresh ? fresh_cell : fifo_out;

`ifndef SYNTHESIS
  logic empty;
  assign empty = fresh[HCELL_W] && fifo_count == '0;

  cell_available: assert property (@(posedge clk) disable iff (rst)
    !(take && empty))
    else $error("edit_engine %0d: headroom free list empty when a copy needs a cell", SIDE);

  cell_returned: assert property (@(posedge clk) disable iff (rst)
    !(hfree_valid && 10'(fifo_count) + 10'(HR_CELLS) - 10'(fresh) >= 10'(HR_CELLS)))
    else $error("edit_engine %0d: more headroom cells returned than handed out", SIDE);
`endif

  // ---------------------------------------------------------------------------
  // Pipeline: encode
  // ---------------------------------------------------------------------------
  logic [2:0][1:0][CODE_W-1:0] code;

  for (genvar b = 0; b < 3; b++) begin : g_enc
    for (genvar w = 0; w < 2; w++) begin : g_word
      secded_enc #(.DATA_W(64)) u_enc (
        .data (d_image[16*b + 8*w +: 8]),
        .code (code[b][w])
      );
    end
  end

  // error injection on the low word of the first written beat
  logic inject, inj_used;
  logic [CODE_W-1:0] flip;

  assign inject = d_valid && inj_arm && !inj_used;
  assign flip   = inject ? CODE_W'({inj_double, 1'b1}) : '0;

  logic             e_valid;
  logic [1:0]       e_port;
  logic [2:0]       e_beats;
  logic [2:0][WORD_W-1:0] e_word;
  copy_desc_t       e_desc;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      e_valid  <= 1'b0;
      inj_used <= 1'b0;
      inj_done <= 1'b0;
    end else begin
      e_valid  <= d_valid;
      inj_done <= inject;
      if (inject)
        inj_used <= 1'b1;
      else if (!inj_arm)
        inj_used <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    e_port       <= d_port;
    e_beats      <= d_beats;
    e_desc       <= d_desc;
    e_desc.hcell <= d_cell;
    for (int b = 0; b < 3; b++) begin
      logic first;
      first = d_beats[b] && (b == 0 || !d_beats[0]) && (b != 2 || !d_beats[1]);
      e_word[b] <= {code[b][1], code[b][0] ^ (first ? flip : '0)};
    end
  end

  // ---------------------------------------------------------------------------
  // Headroom store and enqueue
  // ---------------------------------------------------------------------------
  // Beat 0 of a cell is never part of a header, so only beats 1..3 are kept,
  // one bank each, and a header is written in one cycle.
  (* no_rw_check *) logic [WORD_W-1:0] bank1 [HR_CELLS];
  (* no_rw_check *) logic [WORD_W-1:0] bank2 [HR_CELLS];
  (* no_rw_check *) logic [WORD_W-1:0] bank3 [HR_CELLS];
  logic [WORD_W-1:0] bank1_out, bank2_out, bank3_out;

  always_ff @(posedge clk) begin
    if (e_valid && e_beats[0])
      bank1[e_desc.hcell] <= e_word[0];
    bank1_out <= bank1[hr_rd_addr[HR_BEAT_ADDR_W-1:2]];
  end

  always_ff @(posedge clk) begin
    if (e_valid && e_beats[1])
      bank2[e_desc.hcell] <= e_word[1];
    bank2_out <= bank2[hr_rd_addr[HR_BEAT_ADDR_W-1:2]];
  end

  always_ff @(posedge clk) begin
    if (e_valid && e_beats[2])
      bank3[e_desc.hcell] <= e_word[2];
    bank3_out <= bank3[hr_rd_addr[HR_BEAT_ADDR_W-1:2]];
  end

  assign enq_valid = e_valid;
  assign enq_port  = e_port;
  assign enq_desc  = e_desc;

  // ---------------------------------------------------------------------------
  // Headroom read port
  // ---------------------------------------------------------------------------
  // The walker's address flop feeds the EBR address register directly, which
  // frees a cycle to split the decoder into syndrome and correction stages.
  logic                r_valid, q_valid, s_valid;
  logic [1:0]          r_beat, q_beat, s_beat;
  logic [RD_TAG_W-1:0] r_tag, q_tag, s_tag;
  logic [WORD_W-1:0]   q_word;

  if (HEADROOM_LATENCY != 4) begin : g_latency_check
    $error("edit_engine: the headroom read pipeline has four stages");
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      r_valid <= 1'b0;
      q_valid <= 1'b0;
      s_valid <= 1'b0;
    end else begin
      r_valid <= hr_rd_valid;
      q_valid <= r_valid;
      s_valid <= q_valid;
    end
  end

  // r: EBR output, q: bank flops, s: syndrome, then correction
  // The EBR output is slow enough that the bank select waits for the flops.
  logic [WORD_W-1:0] q_bank1, q_bank2, q_bank3;

  always_ff @(posedge clk) begin
    r_beat  <= hr_rd_addr[1:0];
    r_tag   <= hr_rd_tag;
    q_beat  <= r_beat;
    q_tag   <= r_tag;
    q_bank1 <= bank1_out;
    q_bank2 <= bank2_out;
    q_bank3 <= bank3_out;
    s_beat  <= q_beat;
    s_tag   <= q_tag;
  end

  // beat 0 is not stored and reads as zero without error
  always_comb begin
    case (q_beat)
      2'd1:    q_word = q_bank1;
      2'd2:    q_word = q_bank2;
      2'd3:    q_word = q_bank3;
      default: q_word = '0;
    endcase
  end

  localparam int CHECK_W = secded_pkg::secded_check_w(64);

  logic [1:0][CHECK_W-1:0] q_syndrome, s_syndrome;
  logic [1:0]              q_parity, s_parity;
  logic [1:0][63:0]        s_raw, s_data;
  logic [1:0]              s_sbe, s_dbe;

  for (genvar w = 0; w < 2; w++) begin : g_dec
    secded_syndrome #(.DATA_W(64)) u_syndrome (
      .code     (q_word[w*CODE_W +: CODE_W]),
      .syndrome (q_syndrome[w]),
      .parity   (q_parity[w])
    );

    always_ff @(posedge clk) begin
      s_syndrome[w] <= q_syndrome[w];
      s_parity[w]   <= q_parity[w];
      s_raw[w]      <= q_word[w*CODE_W +: 64];
    end

    secded_correct #(.DATA_W(64)) u_correct (
      .data_in  (s_raw[w]),
      .syndrome (s_syndrome[w]),
      .parity   (s_parity[w]),
      .data     (s_data[w]),
      .sbe      (s_sbe[w]),
      .dbe      (s_dbe[w])
    );
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hr_rsp_valid <= 1'b0;
      ev_hr_sbe    <= 1'b0;
      ev_hr_dbe    <= 1'b0;
    end else begin
      hr_rsp_valid <= s_valid;
      ev_hr_sbe    <= s_valid && s_beat != 2'd0 && s_sbe != '0;
      ev_hr_dbe    <= s_valid && s_beat != 2'd0 && s_dbe != '0;
    end
  end

  always_ff @(posedge clk) begin
    hr_rsp_tag  <= s_tag;
    hr_rsp_data <= s_beat == 2'd0 ? '0 : s_data;
    hr_rsp_err  <= s_beat != 2'd0 && s_dbe != '0;
  end

endmodule
