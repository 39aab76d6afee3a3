// =============================================================================
// tb_cell_writer.sv : cell writer line rate, order, abort and exhaustion test
// =============================================================================

`timescale 1ns/1ps

module tb_cell_writer;
  import switch_pkg::*;

  localparam int P         = NUM_PORTS;
  localparam int FIFO_WORDS = 512;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic [7:0]             port_rst = '0;
  rx_word_t [7:0]         rx_word;
  logic [7:0]             rx_valid;
  logic [7:0]             rx_ready;
  logic                   alloc_valid;
  logic [CELL_W-1:0]      alloc_cell;
  logic                   alloc_ready;
  logic                   link_wr_valid;
  logic [CELL_W-1:0]      link_wr_cell, link_wr_next;
  logic                   pw_valid;
  logic [BEAT_ADDR_W-1:0] pw_addr;
  logic [127:0]           pw_data;
  logic                   cls_req_valid;
  logic [PORT_W-1:0]      cls_req_port;
  logic [HDR_BYTES*8-1:0] cls_req_hdr;
  logic                   cls_req_ready;
  logic                   cls_rsp_valid;
  logic [PORT_W-1:0]      cls_rsp_port;
  cls_result_t            cls_rsp;
  logic                   commit_valid;
  commit_t                commit;
  logic                   commit_ready;
  logic                   ev_rx_frame;
  logic [PORT_W-1:0]      ev_rx_port;
  logic [LEN_W-1:0]       ev_rx_length;

  cell_writer dut (.*);

  // ---------------------------------------------------------------------------
  // Test controls
  // ---------------------------------------------------------------------------
  int  errors = 0;
  int  fixed_len = 0;           // 0 = random lengths
  int  line_rate = 1;           // frames arrive at wire rate
  int  commit_stall = 0;        // percent of cycles with commit_ready low
  int  cls_stall = 0;           // percent of cycles with cls_req_ready low
  int  pool_limit = NUM_CELLS;  // cells the allocator stand-in may hand out
  int  gen_frames = 0;          // frames still to generate a port
  longint cycle = 0;

  int committed [P];
  int good [P], no_cell [P], aborted [P];
  int fifo_peak [P];
  int ev_frames = 0;

  function automatic cls_result_t cls_of(logic [PORT_W-1:0] port, logic [HDR_BYTES*8-1:0] hdr);
    cls_result_t r;
    r.mask   = hdr[7:0] ^ hdr[383:376];
    r.group  = hdr[14:8] ^ 7'(port);
    r.tclass = hdr[17:16];
    r.flood  = hdr[100];
    r.ntags  = hdr[121:120];
    r.ipv4   = hdr[200];
    r.ttl    = hdr[255:248];
    return r;
  endfunction

  // ---------------------------------------------------------------------------
  // RX FIFO stand-ins: whole frames appear after their wire time
  // ---------------------------------------------------------------------------
  class frame_t;
    int           id;
    int           length;
    int           nwords;
    int           words_read;
    bit           cut;
    byte unsigned bytes [];
  endclass

  frame_t   readq   [P][$];     // frames in the FIFO, oldest first
  frame_t   expect_q [P][$];    // frames with a word read, awaiting commit
  rx_word_t fifo    [P][$];
  real      wire_credit [P];
  int       next_len [P];
  int       frame_ids = 0;

  function automatic int pick_len();
    if (fixed_len != 0) return fixed_len;
    case ($urandom_range(0, 3))
      0: return 60;
      1: return $urandom_range(60, 200);
      2: return $urandom_range(60, 1522);
      default: return $urandom_range(1400, 1522);
    endcase
  endfunction

  task automatic make_frame(int p);
    frame_t f;
    int     nwords;
    f = new;
    f.id     = frame_ids++;
    f.length = next_len[p];
    f.bytes  = new[f.length];
    foreach (f.bytes[i]) f.bytes[i] = byte'($urandom);
    f.bytes[0] = byte'(p);
    f.bytes[1] = byte'(f.id);
    f.bytes[2] = byte'(f.id >> 8);
    nwords   = (f.length + 3) / 4;
    f.nwords = nwords;
    if (fifo[p].size() + nwords > FIFO_WORDS) begin
      errors++;
      $display("port %0d: RX FIFO overflow at cycle %0d", p, cycle);
      return;
    end
    for (int w = 0; w < nwords; w++) begin
      rx_word_t x;
      x.data = '0;
      for (int b = 0; b < 4; b++)
        if (4 * w + b < f.length) x.data[8*b +: 8] = f.bytes[4*w + b];
      x.sof = w == 0;
      x.eof = w == nwords - 1;
      x.last_lane = x.eof ? 2'((f.length - 1) % 4) : 2'd0;
      fifo[p].push_back(x);
    end
    readq[p].push_back(f);
  endtask

  always_comb
    for (int p = 0; p < P; p++) begin
      rx_valid[p] = fifo[p].size() != 0;
      rx_word[p]  = fifo[p].size() != 0 ? fifo[p][0] : '0;
    end

  int to_generate [P];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int p = 0; p < P; p++) begin
      if (rx_valid[p] && rx_ready[p]) begin
        rx_word_t x;
        x = fifo[p].pop_front();
        if (readq[p][0].words_read == 0) expect_q[p].push_back(readq[p][0]);
        readq[p][0].words_read++;
        if (x.eof) void'(readq[p].pop_front());
      end
      if (port_rst[p]) begin
        // the FIFO is reset with the port: the frame being read is cut
        if (readq[p].size() != 0 && readq[p][0].words_read != 0) readq[p][0].cut = 1;
        fifo[p].delete();
        readq[p].delete();
        wire_credit[p] = 0.0;
      end else if (!rst && to_generate[p] > 0) begin
        wire_credit[p] += line_rate ? 4.0 / 3.0 : 8.0;
        if (wire_credit[p] >= real'(next_len[p] + 24)) begin
          wire_credit[p] -= real'(next_len[p] + 24);
          make_frame(p);
          to_generate[p]--;
          next_len[p] = pick_len();
        end
      end
      if (fifo[p].size() > fifo_peak[p]) fifo_peak[p] = fifo[p].size();
    end
  end

  // ---------------------------------------------------------------------------
  // Allocator, payload and link stand-ins
  // ---------------------------------------------------------------------------
  int           pool [$];
  int           handed = 0;
  logic [127:0] payload [NUM_CELLS * 4];
  int           link [NUM_CELLS];
  bit           in_use [NUM_CELLS];

  assign alloc_valid = pool.size() != 0 && handed < pool_limit;
  assign alloc_cell  = pool.size() != 0 ? CELL_W'(pool[0]) : '0;

  always @(posedge clk) begin
    if (!rst && alloc_valid && alloc_ready) begin
      int c;
      c = pool.pop_front();
      if (in_use[c]) begin errors++; $display("cell %0d handed out twice", c); end
      in_use[c] = 1;
      handed++;
    end
    if (pw_valid) begin
      if (!in_use[pw_addr[BEAT_ADDR_W-1:2]]) begin
        errors++; $display("write to free cell %0d", pw_addr[BEAT_ADDR_W-1:2]);
      end
      payload[pw_addr] = pw_data;
    end
    if (link_wr_valid) link[link_wr_cell] = link_wr_next;
  end

  task automatic free_chain(int head_cell, int n);
    int c;
    c = head_cell;
    for (int i = 0; i < n; i++) begin
      if (!in_use[c]) begin errors++; $display("freeing free cell %0d", c); return; end
      in_use[c] = 0;
      pool.push_back(c);
      handed--;
      c = link[c];
    end
  endtask

  // ---------------------------------------------------------------------------
  // Classifier stand-in: fixed order, six cycles
  // ---------------------------------------------------------------------------
  typedef struct { longint at; logic [PORT_W-1:0] port; logic [HDR_BYTES*8-1:0] hdr; } cls_req_t;
  cls_req_t cls_q [$];

  always @(posedge clk) begin
    cls_req_ready <= ($urandom_range(0, 99) >= cls_stall);
    commit_ready  <= ($urandom_range(0, 99) >= commit_stall);
  end

  always @(posedge clk) begin
    cls_rsp_valid <= 1'b0;
    if (cls_q.size() != 0 && cls_q[0].at <= cycle) begin
      cls_req_t r;
      r = cls_q.pop_front();
      cls_rsp_valid <= 1'b1;
      cls_rsp_port  <= r.port;
      cls_rsp       <= cls_of(r.port, r.hdr);
    end
    if (cls_req_valid && cls_req_ready && !rst) begin
      cls_req_t r;
      r.at   = cycle + 6;
      r.port = cls_req_port;
      r.hdr  = cls_req_hdr;
      cls_q.push_back(r);
    end
  end

  // ---------------------------------------------------------------------------
  // Commit checker
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (ev_rx_frame) ev_frames++;
    if (commit_valid && commit_ready && !rst) begin
      int p;
      p = commit.port;
      committed[p]++;
      if (expect_q[p].size() == 0) begin
        errors++;
        $display("port %0d: unexpected commit reason %0d", p, commit.reason);
      end else begin
        frame_t f;
        f = expect_q[p].pop_front();
        if (commit.reason == END_NO_CELL) begin
          no_cell[p]++;
          if (commit.ncells != 0) free_chain(commit.head, commit.ncells);
        end else if (f.cut && commit.reason == END_ABORT) begin
          aborted[p]++;
          if (commit.ncells != 0) free_chain(commit.head, commit.ncells);
        end else if (f.cut || commit.reason != END_GOOD) begin
          errors++;
          $display("port %0d frame %0d: reason %0d, cut %0d", p, f.id, commit.reason, f.cut);
          if (commit.ncells != 0) free_chain(commit.head, commit.ncells);
        end else begin
          int n, c, bad;
          n   = (f.length + 63) / 64;
          bad = 0;
          if (commit.length != f.length || commit.ncells != n) begin
            errors++;
            $display("port %0d frame %0d: length %0d ncells %0d, expected %0d %0d",
                     p, f.id, commit.length, commit.ncells, f.length, n);
          end
          c = commit.head;
          for (int k = 0; k < n && bad == 0; k++) begin
            for (int b = 0; b < 64 && 64 * k + b < f.length; b++)
              if (payload[4 * c + b / 16][8 * (b % 16) +: 8] != f.bytes[64 * k + b]) bad = 64 * k + b + 1;
            if (k == n - 1 && c != commit.tail) begin
              errors++;
              $display("port %0d frame %0d: tail %0d, chain ends at %0d", p, f.id, commit.tail, c);
            end
            if (k != n - 1) c = link[c];
          end
          if (bad != 0) begin
            errors++;
            $display("port %0d frame %0d: byte %0d differs", p, f.id, bad - 1);
          end
          for (int b = 0; b < HDR_BYTES; b++)
            if (commit.hdr[8*b +: 8] != f.bytes[b]) bad = 1;
          if (bad != 0 || commit.cls != cls_of(commit.port, commit.hdr)) begin
            errors++;
            $display("port %0d frame %0d: header or classifier result wrong", p, f.id);
          end
          good[p]++;
          free_chain(commit.head, commit.ncells);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------
  task automatic run(string name, int frames, int len, int rate, int cstall, int qstall, int limit,
                     int reset_port, int min_good);
    int start_err, total_good, total_nc, total_ab, peak;
    start_err  = errors;
    fixed_len  = len;
    line_rate  = rate;
    commit_stall = cstall;
    cls_stall  = qstall;
    pool_limit = limit;
    for (int p = 0; p < P; p++) begin
      good[p] = 0; no_cell[p] = 0; aborted[p] = 0; committed[p] = 0; fifo_peak[p] = 0;
      next_len[p] = pick_len();
      wire_credit[p] = real'($urandom_range(0, 80));
      to_generate[p] = frames;
    end
    ev_frames = 0;
    fork
      begin
        if (reset_port >= 0) begin
          repeat (3000) @(posedge clk);
          for (int k = 0; k < 6; k++) begin
            repeat ($urandom_range(200, 2000)) @(posedge clk);
            // cut a frame while its words are being read
            while (!(readq[reset_port].size() != 0 && readq[reset_port][0].words_read > 2
                     && readq[reset_port][0].words_read < readq[reset_port][0].nwords - 2))
              @(posedge clk);
            port_rst[reset_port] <= 1'b1;
            repeat ($urandom_range(1, 20)) @(posedge clk);
            port_rst[reset_port] <= 1'b0;
          end
        end
      end
    join_none
    // wait until every port has generated and drained
    forever begin
      bit busy;
      @(posedge clk);
      busy = 0;
      for (int p = 0; p < P; p++)
        if (to_generate[p] > 0 || fifo[p].size() != 0 || expect_q[p].size() != 0) busy = 1;
      if (!busy) break;
      if (cycle > 40_000_000) begin errors++; $display("%s: timeout", name); break; end
    end
    repeat (200) @(posedge clk);
    disable fork;
    port_rst <= '0;
    total_good = 0; total_nc = 0; total_ab = 0; peak = 0;
    for (int p = 0; p < P; p++) begin
      total_good += good[p]; total_nc += no_cell[p]; total_ab += aborted[p];
      if (fifo_peak[p] > peak) peak = fifo_peak[p];
    end
    if (reset_port >= 0 && total_ab == 0) begin
      errors++;
      $display("%s: no frame was cut", name);
    end
    if (total_good < min_good) begin
      errors++;
      $display("%s: only %0d good frames", name, total_good);
    end
    if (ev_frames != total_good) begin
      errors++;
      $display("%s: %0d ev_rx_frame pulses for %0d good frames", name, ev_frames, total_good);
    end
    if (pool.size() + dut.hold_count != NUM_CELLS) begin
      errors++;
      $display("%s: %0d cells in the pool and %0d held after the run", name, pool.size(), dut.hold_count);
    end
    $display("%s: good %0d, no cell %0d, abort %0d, peak FIFO %0d words, %0d cycles, %0d new errors",
             name, total_good, total_nc, total_ab, peak, cycle, errors - start_err);
  endtask

  initial begin
    for (int c = 0; c < NUM_CELLS; c++) pool.push_back(c);
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    run("line rate 60-byte frames",      400, 60,   1, 0,  0,  NUM_CELLS, -1, 8 * 400);
    run("line rate 1522-byte frames",     60, 1522, 1, 0,  0,  NUM_CELLS, -1, 8 * 60);
    run("mixed lengths with stalls",     150, 0,    1, 30, 30, NUM_CELLS, -1, 8 * 150);
    run("port resets mid-frame",         200, 0,    1, 10, 10, NUM_CELLS, 3, 7 * 200);
    run("cell exhaustion",               100, 0,    1, 0,  0,  40,        -1, 1);

    if (errors == 0) $display("TEST tb_cell_writer PASS");
    else             $display("TEST tb_cell_writer FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
