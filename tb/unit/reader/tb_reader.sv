// =============================================================================
// tb_reader.sv : reader and packer testbench with memory stand-ins
// =============================================================================

module tb_reader;
  import switch_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam int LINK_LATENCY = 4;
  localparam int TX_FIFO_WORDS = 512;
  localparam int MAX_COPIES   = 40000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // DUT
  // ---------------------------------------------------------------------------
  logic [7:0]                      port_down, port_rst;
  logic [1:0][3:0]                 q_nonempty, q_pop, q_desc_valid;
  copy_desc_t [1:0]                q_desc;
  logic                            pr_valid;
  logic [BEAT_ADDR_W-1:0]          pr_addr;
  logic [RD_TAG_W-1:0]             pr_tag;
  logic                            pr_rsp_valid;
  logic [RD_TAG_W-1:0]             pr_rsp_tag;
  logic [127:0]                    pr_rsp_data;
  logic                            pr_rsp_err;
  logic [1:0]                      hr_valid;
  logic [1:0][HR_BEAT_ADDR_W-1:0]  hr_addr;
  logic [1:0][RD_TAG_W-1:0]        hr_tag;
  logic [1:0]                      hr_rsp_valid;
  logic [1:0][RD_TAG_W-1:0]        hr_rsp_tag;
  logic [1:0][127:0]               hr_rsp_data;
  logic [1:0]                      hr_rsp_err;
  logic                            lk_req_valid;
  logic [CELL_W-1:0]               lk_req_cell;
  logic [PORT_W-1:0]               lk_req_tag;
  logic                            lk_req_ready;
  logic                            lk_rsp_valid;
  logic [PORT_W-1:0]               lk_rsp_tag;
  logic [CELL_W-1:0]               lk_rsp_next;
  logic                            lk_rsp_err;
  logic [7:0]                      pk_hdr_valid, pk_pay_valid;
  pk_beat_t [7:0]                  pk_beat;
  logic [7:0]                      pk_hdr_credit, pk_pay_credit;
  logic                            retire_valid;
  logic                            retire_hold = 1'b0;
  retire_t                         retire;
  logic [1:0]                      hfree_valid;
  logic [1:0][HCELL_W-1:0]         hfree_cell;

  tx_word_t [7:0]                  tx_word;
  logic [7:0]                      tx_valid, tx_ready;
  logic [7:0]                      ev_tx_frame, ev_tx_bad;
  logic [7:0][LEN_W-1:0]           ev_tx_length;

  reader dut (.*);

  for (genvar p = 0; p < 8; p++) begin : g_packer
    packer pk (
      .clk          (clk),
      .rst          (rst || port_rst[p]),
      .hdr_valid    (pk_hdr_valid[p]),
      .pay_valid    (pk_pay_valid[p]),
      .beat         (pk_beat[p]),
      .hdr_credit   (pk_hdr_credit[p]),
      .pay_credit   (pk_pay_credit[p]),
      .tx_word      (tx_word[p]),
      .tx_valid     (tx_valid[p]),
      .tx_ready     (tx_ready[p]),
      .ev_tx_frame  (ev_tx_frame[p]),
      .ev_tx_length (ev_tx_length[p]),
      .ev_tx_bad    (ev_tx_bad[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  int errors = 0;
  int passed = 0;
  int failed = 0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 20) $display("ERROR @%0d: %s", cycle, msg);
  endfunction

  // ---------------------------------------------------------------------------
  // Memory contents
  // ---------------------------------------------------------------------------
  int cell_salt [NUM_CELLS];
  int hcell_salt [2][HR_CELLS];
  logic [CELL_W-1:0] link_ram [NUM_CELLS];
  bit  link_bad [NUM_CELLS];
  bit  pay_bad_addr [NUM_CELLS*4];
  bit  head_bad_addr [2][HR_CELLS*4];

  function automatic logic [7:0] mix(int a, int b, int c);
    int h;
    h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
    h = h ^ (h >>> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >>> 12);
    return h[7:0];
  endfunction

  function automatic logic [7:0] pay_byte(int addr, int lane);
    return mix(addr, lane, cell_salt[addr / 4]);
  endfunction

  function automatic logic [7:0] head_byte(int side, int addr, int lane);
    return mix(addr + 4096 * (side + 1), lane, hcell_salt[side][addr / 4]);
  endfunction

  // ---------------------------------------------------------------------------
  // Copies
  // ---------------------------------------------------------------------------
  typedef struct {
    int  port;
    int  length;
    int  hlen_old;
    int  hlen_new;
    int  hcell;
    int  ncells;
    int  chain [MAX_CELLS];
    int  bad_link;               // chain index whose link word fails, or -1
    bit  data_err;
    bit  retired;
    bit  drained;
    bit  sent;
    bit  lost_ok;                // a port reset came after its pop
  } copy_t;

  copy_t copies [MAX_COPIES];
  int    copy_count = 0;

  int    backlog [8][$];         // copies waiting for the egress queue
  int    equeue  [8][$];         // egress queue contents
  int    inflight [8][$];        // popped, not yet matched at the output
  int    current [8];            // copy being read, or -1
  int    queue_max [8];
  bit    feed_stop [8];

  int    free_cells [$];
  bit    hcell_used [2][HR_CELLS];
  int    free_hcells [2][$];

  int    retired_total = 0;
  int    drained_total = 0;
  int    sent_total = 0;

  function automatic int new_copy(int port, int length, int hlen_old, int hlen_new, int bad_link, bit data_err);
    int id;
    id = copy_count++;
    copies[id].port     = port;
    copies[id].length   = length;
    copies[id].hlen_old = hlen_old;
    copies[id].hlen_new = hlen_new;
    copies[id].ncells   = (length + 63) / 64;
    copies[id].bad_link = bad_link;
    copies[id].data_err = data_err;
    copies[id].retired  = 0;
    copies[id].drained  = 0;
    copies[id].sent     = 0;
    copies[id].lost_ok  = 0;
    backlog[port].push_back(id);
    return id;
  endfunction

  // Expected egress bytes and bad flag of a copy
  function automatic void expected(int id, ref logic [7:0] bytes [$], ref bit bad);
    int side, stop;
    side = copies[id].port / 4;
    bytes.delete();
    for (int i = 64 - copies[id].hlen_new; i < 64; i++) begin
      bytes.push_back(head_byte(side, copies[id].hcell * 4 + i / 16, i % 16));
    end
    stop = copies[id].length;
    if (copies[id].bad_link >= 0 && 64 * (copies[id].bad_link + 1) < stop) stop = 64 * (copies[id].bad_link + 1);
    for (int i = copies[id].hlen_old; i < stop; i++) begin
      bytes.push_back(pay_byte(copies[id].chain[i / 64] * 4 + (i % 64) / 16, i % 16));
    end
    bad = copies[id].data_err || (stop != copies[id].length);
  endfunction

  // ---------------------------------------------------------------------------
  // Feeder and egress queue stand-in
  // ---------------------------------------------------------------------------
  int answer [2][$];
  int answer_wait [2];

  function automatic bit allocate(int id);
    int side;
    side = copies[id].port / 4;
    if (free_cells.size() < copies[id].ncells || free_hcells[side].size() == 0) return 0;
    for (int k = 0; k < copies[id].ncells; k++) begin
      int c;
      c = free_cells.pop_front();
      copies[id].chain[k] = c;
      cell_salt[c] = cell_salt[c] + 1 + id;
      for (int b = 0; b < 4; b++) pay_bad_addr[c * 4 + b] = 0;
      link_bad[c] = 0;
    end
    for (int k = 0; k + 1 < copies[id].ncells; k++) link_ram[copies[id].chain[k]] = CELL_W'(copies[id].chain[k + 1]);
    link_ram[copies[id].chain[copies[id].ncells - 1]] = CELL_W'($urandom);
    if (copies[id].bad_link >= 0) link_bad[copies[id].chain[copies[id].bad_link]] = 1;
    copies[id].hcell = free_hcells[side].pop_front();
    hcell_used[side][copies[id].hcell] = 1;
    hcell_salt[side][copies[id].hcell] = hcell_salt[side][copies[id].hcell] + 7 + id;
    for (int b = 0; b < 4; b++) head_bad_addr[side][copies[id].hcell * 4 + b] = 0;
    if (copies[id].data_err) begin
      int byte_index, addr;
      byte_index = copies[id].hlen_old + $urandom_range(0, copies[id].length - copies[id].hlen_old - 1);
      if (copies[id].bad_link >= 0 && byte_index >= 64 * (copies[id].bad_link + 1)) byte_index = copies[id].hlen_old;
      addr = copies[id].chain[byte_index / 64] * 4 + (byte_index % 64) / 16;
      if ($urandom_range(0, 3) == 0) head_bad_addr[side][copies[id].hcell * 4 + 3] = 1;
      else pay_bad_addr[addr] = 1;
    end
    return 1;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      q_nonempty   <= '0;
      q_desc_valid <= '0;
      answer_wait  = '{0, 0};
    end else begin
      // pops
      for (int p = 0; p < 8; p++) begin
        if (q_pop[p/4][p%4]) begin
          if (equeue[p].size() == 0) fail($sformatf("pop of empty queue, port %0d", p));
          else begin
            int id;
            id = equeue[p].pop_front();
            answer[p/4].push_back(id);
          end
        end
      end

      // answers, one a side a cycle
      q_desc_valid <= '0;
      for (int s = 0; s < 2; s++) begin
        if (answer[s].size() != 0) begin
          if (answer_wait[s] == 0) answer_wait[s] = $urandom_range(1, 2);
          answer_wait[s]--;
          if (answer_wait[s] == 0) begin
            int id, p;
            id = answer[s].pop_front();
            p  = copies[id].port;
            q_desc_valid[s][p%4] <= 1'b1;
            q_desc[s] <= '{hcell:    HCELL_W'(copies[id].hcell),
                           head:     CELL_W'(copies[id].chain[0]),
                           hlen_old: HLEN_W'(copies[id].hlen_old),
                           hlen_new: HLEN_W'(copies[id].hlen_new),
                           length:   LEN_W'(copies[id].length),
                           ncells:   NCELLS_W'(copies[id].ncells),
                           tclass:   CLASS_W'($urandom)};
            popped(id);
          end
        end
      end

      // enqueue, no admission to a port that is down
      for (int p = 0; p < 8; p++) begin
        if (!feed_stop[p] && !port_down[p] && backlog[p].size() != 0 && equeue[p].size() < queue_max[p]) begin
          if (allocate(backlog[p][0])) equeue[p].push_back(backlog[p].pop_front());
        end
      end

      for (int p = 0; p < 8; p++) q_nonempty[p/4][p%4] <= (equeue[p].size() != 0);
    end
  end

  // ---------------------------------------------------------------------------
  // Expected reads of the copy in progress
  // ---------------------------------------------------------------------------
  typedef struct {
    int addr;
    int first;
    int last;
    bit eoc;
    bit empty;
  } read_t;

  read_t head_reads [8][$];
  read_t pay_reads  [8][$];
  int    link_next  [8];
  bit    link_busy  [8];
  int    popped_id  [8][$];

  function automatic void popped(int id);
    int p, stop, first_beat, last_beat;
    p = copies[id].port;
    popped_id[p].push_back(id);
    inflight[p].push_back(id);
    if (popped_id[p].size() == 1) start_copy(p);
  endfunction

  function automatic void start_copy(int p);
    int id, stop, first_beat, last_beat, off;
    id = popped_id[p][0];
    current[p] = id;
    head_reads[p].delete();
    pay_reads[p].delete();
    link_next[p] = 0;
    off = 64 - copies[id].hlen_new;
    for (int b = off / 16; b < 4; b++) begin
      head_reads[p].push_back('{addr: copies[id].hcell * 4 + b, first: (b == off / 16) ? off % 16 : 0,
                                last: 15, eoc: 0, empty: 0});
    end
    stop = copies[id].length;
    if (copies[id].bad_link >= 0 && 64 * (copies[id].bad_link + 1) < stop) stop = 64 * (copies[id].bad_link + 1);
    first_beat = copies[id].hlen_old / 16;
    last_beat  = (stop - 1) / 16;
    for (int g = first_beat; g <= last_beat; g++) begin
      bit is_last;
      is_last = (g == last_beat) && stop == copies[id].length;
      pay_reads[p].push_back('{addr: copies[id].chain[g / 4] * 4 + g % 4,
                               first: (g == first_beat) ? copies[id].hlen_old % 16 : 0,
                               last: is_last ? (stop - 1) % 16 : 15, eoc: is_last, empty: 0});
    end
    if (stop != copies[id].length) pay_reads[p].push_back('{addr: -1, first: 0, last: 0, eoc: 1, empty: 1});
  endfunction

  // ---------------------------------------------------------------------------
  // Payload store, headroom stores and link RAM stand-ins
  // ---------------------------------------------------------------------------
  typedef struct packed {
    bit           valid;
    logic [23:0]  tag;
    logic [127:0] data;
    bit           err;
  } response_t;

  response_t pay_pipe  [PAYLOAD_LATENCY];
  response_t head_pipe [2][HEADROOM_LATENCY];
  response_t link_pipe [LINK_LATENCY];
  int        link_ready_pct = 100;

  assign pr_rsp_valid = pay_pipe[PAYLOAD_LATENCY-1].valid;
  assign pr_rsp_tag   = pay_pipe[PAYLOAD_LATENCY-1].tag;
  assign pr_rsp_data  = pay_pipe[PAYLOAD_LATENCY-1].data;
  assign pr_rsp_err   = pay_pipe[PAYLOAD_LATENCY-1].err;
  for (genvar s = 0; s < 2; s++) begin : g_head
    assign hr_rsp_valid[s] = head_pipe[s][HEADROOM_LATENCY-1].valid;
    assign hr_rsp_tag[s]   = head_pipe[s][HEADROOM_LATENCY-1].tag;
    assign hr_rsp_data[s]  = head_pipe[s][HEADROOM_LATENCY-1].data;
    assign hr_rsp_err[s]   = head_pipe[s][HEADROOM_LATENCY-1].err;
  end
  assign lk_rsp_valid = link_pipe[LINK_LATENCY-1].valid;
  assign lk_rsp_tag   = PORT_W'(link_pipe[LINK_LATENCY-1].tag);
  assign lk_rsp_next  = CELL_W'(link_pipe[LINK_LATENCY-1].data);
  assign lk_rsp_err   = link_pipe[LINK_LATENCY-1].err;

  function automatic void check_read(int p, bit header, int addr, logic [23:0] tag);
    read_t want;
    string kind;
    kind = header ? "header" : "payload";
    if ((header ? head_reads[p].size() : pay_reads[p].size()) == 0) begin
      fail($sformatf("port %0d: unexpected %s read at %0d", p, kind, addr));
      return;
    end
    want = header ? head_reads[p].pop_front() : pay_reads[p].pop_front();
    if ((want.addr != -1 && want.addr != addr) || want.first != int'(tag[6:3]) ||
        want.last != int'(tag[10:7]) || want.empty != tag[11] || want.eoc != tag[12] ||
        tag[13] != want.empty) begin
      fail($sformatf("port %0d: %s read %0d tag %h, expected %0d first %0d last %0d eoc %0d empty %0d",
                     p, kind, addr, tag, want.addr, want.first, want.last, want.eoc, want.empty));
    end
  endfunction

  always @(posedge clk) begin
    response_t next;
    // payload store
    for (int i = PAYLOAD_LATENCY - 1; i > 0; i--) pay_pipe[i] <= pay_pipe[i-1];
    next = '{valid: 0, tag: '0, data: '0, err: 0};
    if (!rst && pr_valid) begin
      int p;
      p = int'(pr_tag[2:0]);
      check_read(p, 0, int'(pr_addr), pr_tag);
      next.valid = 1;
      next.tag   = pr_tag;
      for (int k = 0; k < 16; k++) next.data[8*k +: 8] = pay_byte(int'(pr_addr), k);
      next.err   = pay_bad_addr[pr_addr];
    end
    pay_pipe[0] <= next;

    // headroom stores
    for (int s = 0; s < 2; s++) begin
      for (int i = HEADROOM_LATENCY - 1; i > 0; i--) head_pipe[s][i] <= head_pipe[s][i-1];
      next = '{valid: 0, tag: '0, data: '0, err: 0};
      if (!rst && hr_valid[s]) begin
        int p;
        p = int'(hr_tag[s][2:0]);
        if (p / 4 != s) fail($sformatf("headroom read of side %0d tagged with port %0d", s, p));
        if (!hcell_used[s][hr_addr[s] / 4]) fail($sformatf("headroom read of free cell %0d", hr_addr[s] / 4));
        check_read(p, 1, int'(hr_addr[s]), hr_tag[s]);
        next.valid = 1;
        next.tag   = hr_tag[s];
        for (int k = 0; k < 16; k++) next.data[8*k +: 8] = head_byte(s, int'(hr_addr[s]), k);
        next.err   = head_bad_addr[s][hr_addr[s]];
      end
      head_pipe[s][0] <= next;
    end

    // link RAM
    for (int i = LINK_LATENCY - 1; i > 0; i--) link_pipe[i] <= link_pipe[i-1];
    next = '{valid: 0, tag: '0, data: '0, err: 0};
    if (!rst && lk_req_valid && lk_req_ready) begin
      int p, id;
      p  = int'(lk_req_tag);
      id = current[p];
      if (link_busy[p]) fail($sformatf("port %0d: second lookup before the first returned", p));
      if (id < 0 || link_next[p] >= copies[id].ncells - 1 || copies[id].chain[link_next[p]] != int'(lk_req_cell))
        fail($sformatf("port %0d: lookup of cell %0d out of order", p, lk_req_cell));
      link_next[p]++;
      link_busy[p] = 1;
      next.valid = 1;
      next.tag   = 24'(lk_req_tag);
      next.data  = 128'(link_ram[lk_req_cell]);
      next.err   = link_bad[lk_req_cell];
    end
    if (lk_rsp_valid) link_busy[lk_rsp_tag] = 0;
    link_pipe[0] <= next;
    lk_req_ready <= ($urandom_range(0, 99) < link_ready_pct);
  end

  // ---------------------------------------------------------------------------
  // Retire bus and headroom frees
  // ---------------------------------------------------------------------------
  bit port_draining [8];

  always @(posedge clk) begin
    if (!rst) begin
      if (hfree_valid != 2'b00 && !retire_valid) fail("headroom free without retire");
      if (retire_valid) begin
        int p, id, side;
        p = int'(retire.port);
        side = p / 4;
        if (popped_id[p].size() == 0) fail($sformatf("port %0d: retire without a popped copy", p));
        else begin
          id = popped_id[p].pop_front();
          if (int'(retire.head) != copies[id].chain[0] || int'(retire.ncells) != copies[id].ncells ||
              int'(retire.hcell) != copies[id].hcell)
            fail($sformatf("port %0d: retire fields of copy %0d wrong", p, id));
          if ((!retire.drained && retire.bad != (copies[id].bad_link >= 0)) || (retire.bad && copies[id].bad_link < 0))
            fail($sformatf("port %0d: retire bad %0d for copy %0d", p, retire.bad, id));
          if (retire.drained && !port_draining[p])
            fail($sformatf("port %0d: copy %0d drained while the port is up", p, id));
          if (!retire.drained && (head_reads[p].size() != 0 || pay_reads[p].size() != 0))
            fail($sformatf("port %0d: copy %0d retired before its last read", p, id));
          if (hfree_valid[side] != 1'b1 || hfree_valid[1-side] != 1'b0 || int'(hfree_cell[side]) != copies[id].hcell)
            fail($sformatf("port %0d: headroom free missing for copy %0d", p, id));
          if (!hcell_used[side][copies[id].hcell]) fail("headroom cell freed twice");
          if (copies[id].retired) fail("copy retired twice");
          hcell_used[side][copies[id].hcell] = 0;
          free_hcells[side].push_back(copies[id].hcell);
          for (int k = 0; k < copies[id].ncells; k++) free_cells.push_back(copies[id].chain[k]);
          copies[id].retired = 1;
          copies[id].drained = retire.drained;
          retired_total++;
          if (retire.drained) begin
            drained_total++;
            foreach (inflight[p][i]) if (inflight[p][i] == id) begin inflight[p].delete(i); break; end
          end
          current[p] = -1;
          if (popped_id[p].size() != 0) start_copy(p);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Walkers waiting for a next cell, and payload port use
  // ---------------------------------------------------------------------------
  int link_stalls = 0;
  int head_stalls = 0;
  int pay_reads_issued = 0;

  for (genvar p = 0; p < 8; p++) begin : g_stall
    always @(posedge clk) begin
      if (!rst && dut.g_walker[p].walker.state == 3'd4 && dut.g_walker[p].walker.cell_count == 2'd0 &&
          !dut.g_walker[p].walker.lk_bad && dut.g_walker[p].walker.pay_cred != '0 && !dut.drain[p]) begin
        if (dut.g_walker[p].walker.known == 1) head_stalls++;
        else                                   link_stalls++;
      end
    end
  end

  int pay_run = 0;
  int pay_run_max = 0;
  int head_run = 0;
  int head_run_max = 0;

  always @(posedge clk) begin
    if (!rst && pr_valid) pay_reads_issued++;
    pay_run  = (!rst && pr_valid) ? pay_run + 1 : 0;
    head_run = (!rst && hr_valid[0]) ? head_run + 1 : 0;
    if (pay_run > pay_run_max) pay_run_max = pay_run;
    if (head_run > head_run_max) head_run_max = head_run;
  end

  // ---------------------------------------------------------------------------
  // Packer queues must never overflow
  // ---------------------------------------------------------------------------
  int head_fill [8];
  int pay_fill  [8];

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (rst || port_rst[p]) begin
        head_fill[p] = 0;
        pay_fill[p]  = 0;
      end else begin
        head_fill[p] += int'(pk_hdr_valid[p]) - int'(pk_hdr_credit[p]);
        pay_fill[p]  += int'(pk_pay_valid[p]) - int'(pk_pay_credit[p]);
        if (head_fill[p] > PK_HDR_DEPTH || pay_fill[p] > PK_PAY_DEPTH || head_fill[p] < 0 || pay_fill[p] < 0)
          fail($sformatf("port %0d: packer queue fill %0d/%0d out of range", p, head_fill[p], pay_fill[p]));
        if (pk_hdr_valid[p] && pk_pay_valid[p]) fail("header and payload beat in one cycle");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // TX FIFO and MAC model
  // ---------------------------------------------------------------------------
  int   sink_mode = 0;             // 0 random ready, 1 line-rate MAC
  int   ready_pct = 70;
  logic [7:0] frame_bytes [8][$];
  int   event_len [8][$];
  bit   event_bad [8][$];
  int   fifo_words [8];
  int   fifo_frames [8][$];
  int   mac_left [8];
  int   mac_words [8];
  int   mac_bytes [8];
  int   mac_acc [8];
  int   mac_idle [8];
  int   mac_started [8];
  int   frames_out [8];
  int   mac_wire [8];
  int   mac_first [8];
  int   mac_last [8];

  function automatic bit same_bytes(ref logic [7:0] a [$], ref logic [7:0] b [$]);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] !== b[i]) return 0;
    return 1;
  endfunction

  function automatic void match_frame(int p, bit bad);
    logic [7:0] want [$];
    bit want_bad;
    while (inflight[p].size() != 0) begin
      int id;
      id = inflight[p][0];
      if (!copies[id].retired && !copies[id].lost_ok) begin
        fail($sformatf("port %0d: frame out before copy %0d retired", p, id));
        return;
      end
      expected(id, want, want_bad);
      if (!copies[id].drained && same_bytes(want, frame_bytes[p]) && want_bad == bad) begin
        void'(inflight[p].pop_front());
        copies[id].sent = 1;
        sent_total++;
        return;
      end
      if (copies[id].drained || copies[id].lost_ok) begin
        void'(inflight[p].pop_front());
        continue;
      end
      fail($sformatf("port %0d: copy %0d (L %0d H %0d H' %0d) sent %0d bytes bad %0d, expected %0d bytes bad %0d",
                     p, id, copies[id].length, copies[id].hlen_old, copies[id].hlen_new,
                     frame_bytes[p].size(), bad, want.size(), want_bad));
      void'(inflight[p].pop_front());
      return;
    end
    fail($sformatf("port %0d: frame with no copy", p));
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (rst || port_rst[p] || sink_mode == 0) begin
        fifo_words[p] = 0;
        fifo_frames[p].delete();
        mac_left[p] = 0;
        mac_acc[p] = 0;
      end
      if (rst || port_rst[p]) begin
        frame_bytes[p].delete();
        event_len[p].delete();
        event_bad[p].delete();
        fifo_words[p] = 0;
        fifo_frames[p].delete();
        mac_left[p] = 0;
        mac_acc[p] = 0;
        if (!rst && tx_valid[p]) fail("packer output valid in port reset");
      end else begin
        // packer words into the FIFO
        if (tx_valid[p] && tx_ready[p]) begin
          int n;
          n = tx_word[p].eof ? int'(tx_word[p].last_lane) + 1 : 4;
          for (int b = 0; b < n; b++) frame_bytes[p].push_back(tx_word[p].data[8*b +: 8]);
          if (tx_word[p].eof) begin
            for (int b = n; b < 4; b++) if (tx_word[p].data[8*b +: 8] != 8'd0) fail("eof word not zero past last lane");
          end else if (tx_word[p].bad || tx_word[p].last_lane != 2'd0) fail("bad or last_lane on a middle word");
          if (sink_mode == 1) fifo_words[p]++;
          if (tx_word[p].eof) begin
            match_frame(p, tx_word[p].bad);
            event_len[p].push_back(frame_bytes[p].size());
            event_bad[p].push_back(tx_word[p].bad);
            if (sink_mode == 1) fifo_frames[p].push_back(frame_bytes[p].size());
            frames_out[p]++;
            frame_bytes[p].delete();
          end
        end

        // statistics events
        if (ev_tx_frame[p]) begin
          if (event_len[p].size() == 0) fail("frame event without a frame");
          else begin
            int n; bit b;
            n = event_len[p].pop_front();
            b = event_bad[p].pop_front();
            if (int'(ev_tx_length[p]) != n || ev_tx_bad[p] != b)
              fail($sformatf("port %0d: event length %0d bad %0d, frame %0d bad %0d", p, ev_tx_length[p], ev_tx_bad[p], n, b));
          end
        end

        // MAC at 1 Gb/s: 4 bytes every 3 core cycles
        if (mac_left[p] == 0 && fifo_frames[p].size() != 0) begin
          int n;
          n = fifo_frames[p].pop_front();
          mac_left[p]  = (n < 60 ? 60 : n) + 24;
          mac_words[p] = (n + 3) / 4;
          mac_bytes[p] = 0;
          mac_started[p]++;
          mac_wire[p] += mac_left[p];
          mac_last[p] = cycle + (mac_left[p] * 3 + 3) / 4;
        end
        if (mac_left[p] != 0) begin
          mac_acc[p] += 4;
          while (mac_acc[p] >= 3 && mac_left[p] != 0) begin
            mac_acc[p] -= 3;
            mac_left[p]--;
            mac_bytes[p]++;
            if (mac_bytes[p] % 4 == 0 && mac_words[p] != 0) begin
              mac_words[p]--;
              fifo_words[p]--;
            end
          end
          if (mac_left[p] == 0) begin
            fifo_words[p] -= mac_words[p];
            mac_words[p] = 0;
          end
        end else begin
          mac_acc[p] = 0;
          if (mac_started[p] != 0 && (backlog[p].size() != 0 || equeue[p].size() != 0 || inflight[p].size() != 0))
            mac_idle[p]++;
        end
      end

      if (sink_mode == 0) tx_ready[p] <= ($urandom_range(0, 99) < ready_pct);
      else                tx_ready[p] <= (fifo_words[p] < TX_FIFO_WORDS - 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Test steps
  // ---------------------------------------------------------------------------
  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    forever begin
      bit busy;
      @(posedge clk);
      busy = (answer[0].size() != 0 || answer[1].size() != 0);
      for (int p = 0; p < 8; p++) begin
        if (backlog[p].size() != 0 || equeue[p].size() != 0 || popped_id[p].size() != 0 ||
            frame_bytes[p].size() != 0 || tx_valid[p]) busy = 1;
        foreach (inflight[p][i]) if (!(copies[inflight[p][i]].lost_ok && copies[inflight[p][i]].retired)) busy = 1;
      end
      if (!busy) break;
      if (cycle - start > limit) begin
        fail("timeout waiting for the copies to leave");
        for (int p = 0; p < 8; p++)
          $display("  port %0d: backlog %0d queue %0d popped %0d inflight %0d", p, backlog[p].size(),
                   equeue[p].size(), popped_id[p].size(), inflight[p].size());
        for (int p = 0; p < 8; p++) begin
          backlog[p].delete();
        end
        break;
      end
    end
    repeat (20) @(posedge clk);
    for (int p = 0; p < 8; p++) inflight[p].delete();
  endtask

  task automatic finish_test(string name, int start_errors);
    if (errors == start_errors) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - start_errors);
    end
  endtask

  function automatic int random_length();
    case ($urandom_range(0, 3))
      0: return $urandom_range(60, 130);
      1: return $urandom_range(60, 400);
      2: return $urandom_range(1400, 1522);
      default: return $urandom_range(60, 1522);
    endcase
  endfunction

  function automatic int pick_h();
    return 14 + 4 * $urandom_range(0, 5);
  endfunction

  function automatic int pick_h_new();
    return 14 + 4 * $urandom_range(0, 8);
  endfunction

  task automatic test_lengths();
    int e, n;
    e = errors;
    n = 0;
    for (int length = 60; length <= MAX_FRAME; length++) begin
      void'(new_copy(n % 8, length, 14 + 4 * (n % 6), 14 + 4 * ((n / 6) % 9), -1, 0));
      n++;
    end
    wait_idle(400000);
    finish_test("lengths 60..1522, every cell and beat boundary", e);
  endtask

  task automatic test_offsets();
    int e, n;
    e = errors;
    n = 0;
    for (int h = 0; h <= 40; h++) begin
      for (int h_new = 1; h_new <= 48; h_new++) begin
        void'(new_copy(n % 8, random_length(), h, h_new, -1, 0));
        n++;
      end
    end
    wait_idle(600000);
    finish_test("every H 0..40 against every H' 1..48", e);
  endtask

  task automatic test_errors();
    int e, bad_links, data_errs;
    e = errors;
    bad_links = 0;
    data_errs = 0;
    link_ready_pct = 60;
    for (int n = 0; n < 400; n++) begin
      int length, bad_link;
      bit data_err;
      length = random_length();
      bad_link = -1;
      data_err = 0;
      case ($urandom_range(0, 3))
        0: if (length > 64) begin bad_link = $urandom_range(0, (length + 63) / 64 - 2); bad_links++; end
        1: begin data_err = 1; data_errs++; end
        default: ;
      endcase
      void'(new_copy(n % 8, length, pick_h(), pick_h_new(), bad_link, data_err));
    end
    wait_idle(400000);
    link_ready_pct = 100;
    $display("     %0d link errors, %0d data errors", bad_links, data_errs);
    finish_test("link errors mid-chain and data errors", e);
  endtask

  task automatic test_line_rate(string name, int mode);
    int e, start;
    int worst_idle;
    real worst_rate;
    e = errors;
    sink_mode = 1;
    for (int p = 0; p < 8; p++) begin
      mac_idle[p] = 0;
      mac_started[p] = 0;
      mac_wire[p] = 0;
      queue_max[p] = 8;
      for (int n = 0; n < 60; n++) begin
        int length;
        case (mode)
          0: length = 60;
          1: length = 1522;
          default: length = (n % 2) ? 60 : 1522;
        endcase
        void'(new_copy(p, length, 14, pick_h_new(), -1, 0));
      end
    end
    start = cycle;
    link_stalls = 0;
    head_stalls = 0;
    pay_reads_issued = 0;
    wait_idle(400000);
    $display("     payload port busy %0.3f, walker cycles waiting for a next cell %0d (head cell %0d)",
             real'(pay_reads_issued) / real'(cycle - start), link_stalls, head_stalls);
    if (link_stalls != 0) fail("a walker waited for a link lookup past the head cell");
    worst_idle = 0;
    worst_rate = 1.0;
    for (int p = 0; p < 8; p++) begin
      real rate;
      rate = real'(mac_wire[p]) * 0.75 / real'(mac_last[p] - start);
      if (mac_idle[p] > worst_idle) worst_idle = mac_idle[p];
      if (rate < worst_rate) worst_rate = rate;
    end
    $display("     %0d cycles, lowest port rate %0.4f of line rate from the first copy, worst MAC wait %0d cycles",
             cycle - start, worst_rate, worst_idle);
    if (worst_idle > 40) fail($sformatf("%s: a MAC waited %0d cycles for data", name, worst_idle));
    sink_mode = 0;
    finish_test(name, e);
  endtask

  task automatic test_drain();
    int e, port, queued, popped_before;
    e = errors;
    port = 2;
    queue_max[port] = 64;
    for (int loss = 0; loss < 5; loss++) begin
      for (int n = 0; n < 90; n++) void'(new_copy(port, $urandom_range(60, 400), pick_h(), pick_h_new(), -1, 0));
      for (int p = 0; p < 8; p++) if (p != port)
        for (int n = 0; n < 6; n++) void'(new_copy(p, random_length(), pick_h(), pick_h_new(), -1, 0));
      // wait for a full queue and a copy in progress
      while (equeue[port].size() < 60) @(posedge clk);
      repeat ($urandom_range(10, 200)) @(posedge clk);
      port_draining[port] = 1;
      @(negedge clk) port_down[port] = 1'b1;
      repeat ($urandom_range(0, 2)) @(posedge clk);
      @(negedge clk) port_rst[port] = 1'b1;
      foreach (inflight[port][i]) copies[inflight[port][i]].lost_ok = 1;
      while (equeue[port].size() != 0 || popped_id[port].size() != 0) @(posedge clk);
      repeat ($urandom_range(5, 50)) @(posedge clk);
      @(negedge clk) port_rst[port] = 1'b0;
      repeat ($urandom_range(0, 3)) @(posedge clk);
      @(negedge clk) port_down[port] = 1'b0;
      // a drained copy can wait for its lookup and the retire bus
      repeat (30) @(posedge clk);
      port_draining[port] = 0;
      for (int n = 0; n < 10; n++) void'(new_copy(port, random_length(), pick_h(), pick_h_new(), -1, 0));
    end
    wait_idle(400000);
    queue_max[port] = 4;
    finish_test("drain with a full queue, five link losses", e);
  endtask

  task automatic test_port_reset();
    int e, port;
    e = errors;
    port = 6;
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 20; n++) void'(new_copy(port, random_length(), pick_h(), pick_h_new(), -1, 0));
      repeat ($urandom_range(100, 600)) @(posedge clk);
      port_draining[port] = 1;
      @(negedge clk) port_rst[port] = 1'b1;
      foreach (inflight[port][i]) copies[inflight[port][i]].lost_ok = 1;
      feed_stop[port] = 1;
      repeat ($urandom_range(1, 4)) @(posedge clk);
      @(negedge clk) port_rst[port] = 1'b0;
      // a new copy in the first cycle after the reset
      @(posedge clk);
      feed_stop[port] = 0;
      // a drained copy can wait for its lookup and the retire bus
      repeat (30) @(posedge clk);
      port_draining[port] = 0;
      for (int n = 0; n < 4; n++) void'(new_copy(port, random_length(), pick_h(), pick_h_new(), -1, 0));
    end
    wait_idle(400000);
    finish_test("port reset alone mid-traffic", e);
  endtask

  task automatic test_alone();
    int e;
    e = errors;
    ready_pct = 100;
    pay_run_max = 0;
    head_run_max = 0;
    void'(new_copy(3, MAX_FRAME, 14, 46, -1, 0));
    wait_idle(20000);
    $display("     longest runs of back-to-back reads: payload %0d, header %0d", pay_run_max, head_run_max);
    // The burst at the start of a copy runs ahead of the pointer chase (one
    // cell per lookup round trip), so only two cells are asked of it.
    if (pay_run_max < 2 * BEATS_PER_CELL) fail("a walker alone did not read on consecutive cycles");
    if (head_run_max < 3) fail("a walker alone did not read its header beats on consecutive cycles");
    ready_pct = 70;
    finish_test("walker alone reads on consecutive cycles", e);
  endtask

  task automatic test_stall();
    int e;
    e = errors;
    ready_pct = 5;
    for (int n = 0; n < 160; n++) void'(new_copy(n % 8, random_length(), pick_h(), pick_h_new(), -1, 0));
    repeat (3000) @(posedge clk);
    ready_pct = 70;
    wait_idle(400000);
    finish_test("credits under long TX stalls", e);
  endtask

  task automatic final_check();
    int e, held;
    e = errors;
    held = 0;
    for (int s = 0; s < 2; s++) for (int c = 0; c < HR_CELLS; c++) held += int'(hcell_used[s][c]);
    if (held != 0) fail($sformatf("%0d headroom cells never freed", held));
    if (free_cells.size() != NUM_CELLS) fail($sformatf("%0d payload cells never retired", NUM_CELLS - free_cells.size()));
    for (int id = 0; id < copy_count; id++) begin
      if (!copies[id].retired) fail($sformatf("copy %0d never retired", id));
      if (copies[id].retired && !copies[id].drained && !copies[id].sent && !copies[id].lost_ok)
        fail($sformatf("copy %0d retired but never sent", id));
    end
    $display("     %0d copies, %0d retired, %0d drained, %0d sent", copy_count, retired_total, drained_total, sent_total);
    finish_test("every copy and headroom cell retired exactly once", e);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    port_down = '0;
    port_rst  = '0;
    tx_ready  = '0;
    for (int c = 0; c < NUM_CELLS; c++) free_cells.push_back(c);
    free_cells.shuffle();
    for (int s = 0; s < 2; s++) for (int c = 0; c < HR_CELLS; c++) free_hcells[s].push_back(c);
    for (int p = 0; p < 8; p++) begin
      queue_max[p] = 4;
      current[p] = -1;
      feed_stop[p] = 0;
      port_draining[p] = 0;
    end
    repeat (5) @(posedge clk);
    @(negedge clk) rst = 1'b0;
    repeat (5) @(posedge clk);

    test_alone();
    test_lengths();
    test_offsets();
    test_errors();
    test_stall();
    test_line_rate("line rate, 60-byte frames on eight ports", 0);
    test_line_rate("line rate, 1,522-byte frames on eight ports", 1);
    test_line_rate("line rate, mixed frames on eight ports", 2);
    test_drain();
    test_port_reset();
    final_check();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reader tests failed");
    $finish;
  end

endmodule
