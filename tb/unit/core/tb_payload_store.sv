// =============================================================================
// tb_payload_store.sv : payload store write, read and error injection test
// =============================================================================

`timescale 1ns/1ps

module tb_payload_store;
  import switch_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   wr_valid = 1'b0;
  logic [BEAT_ADDR_W-1:0] wr_addr = '0;
  logic [127:0]           wr_data = '0;
  logic                   rd_valid = 1'b0;
  logic [BEAT_ADDR_W-1:0] rd_addr = '0;
  logic [RD_TAG_W-1:0]    rd_tag = '0;
  logic                   rsp_valid;
  logic [RD_TAG_W-1:0]    rsp_tag;
  logic [127:0]           rsp_data;
  logic                   rsp_err;
  logic                   ev_sbe, ev_dbe;
  logic                   inj_arm = 1'b0, inj_double = 1'b0;
  logic                   inj_done;

  always #5 clk = ~clk;

  payload_store dut (.*);

  int errors = 0;
  int reads_checked = 0;
  int sbe_seen = 0, dbe_seen = 0, done_seen = 0;

  // ---------------------------------------------------------------------------
  // Reference contents and expected responses
  // ---------------------------------------------------------------------------
  logic [127:0] model [bit [BEAT_ADDR_W-1:0]];
  typedef struct {
    longint       cycle;
    logic [23:0]  tag;
    logic [127:0] data;
    logic         err;
    logic         sbe;
  } expect_t;
  expect_t pending [$];
  expect_t expected [$];
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ev_sbe) sbe_seen++;
    if (ev_dbe) dbe_seen++;
    if (inj_done) done_seen++;
    if (rd_valid) begin
      expect_t e;
      e       = pending.pop_front();
      e.cycle = cycle;
      e.tag   = rd_tag;
      expected.push_back(e);
    end
    if (rsp_valid) begin
      expect_t e;
      if (expected.size() == 0) begin
        errors++;
        $display("unexpected response tag %h", rsp_tag);
      end else begin
        e = expected.pop_front();
        if (cycle - e.cycle != PAYLOAD_LATENCY || rsp_tag !== e.tag || (!e.err && rsp_data !== e.data)
            || rsp_err !== e.err || ev_sbe !== e.sbe || ev_dbe !== e.err) begin
          errors++;
          if (errors < 10)
            $display("read tag %h: latency %0d data %h err %b sbe %b dbe %b, expected %h err %b sbe %b",
                     rsp_tag, cycle - e.cycle, rsp_data, rsp_err, ev_sbe, ev_dbe, e.data, e.err, e.sbe);
        end
        reads_checked++;
      end
    end
  end

  task automatic write_beat(input logic [BEAT_ADDR_W-1:0] addr, input logic [127:0] data);
    wr_valid <= 1'b1;
    wr_addr  <= addr;
    wr_data  <= data;
    model[addr] = data;
    @(posedge clk);
    wr_valid <= 1'b0;
  endtask

  task automatic read_beat(input logic [BEAT_ADDR_W-1:0] addr, input logic err, input logic sbe,
                           input logic [127:0] data);
    expect_t e;
    rd_valid <= 1'b1;
    rd_addr  <= addr;
    rd_tag   <= 24'($urandom);
    e.data = data;
    e.err  = err;
    e.sbe  = sbe;
    pending.push_back(e);
    @(posedge clk);
    rd_valid <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic [BEAT_ADDR_W-1:0] addrs [$];

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // every row, first and last beats, and random addresses
    for (int i = 0; i < 600; i++) begin
      logic [BEAT_ADDR_W-1:0] a;
      a = (i < 8) ? BEAT_ADDR_W'(i * 1024 + (i % 2) * 1023) : BEAT_ADDR_W'($urandom);
      if (!model.exists(a)) addrs.push_back(a);
      write_beat(a, {$urandom, $urandom, $urandom, $urandom});
    end
    repeat (4) @(posedge clk);

    // back-to-back reads, one a cycle
    foreach (addrs[i]) read_beat(addrs[i], 1'b0, 1'b0, model[addrs[i]]);
    repeat (12) @(posedge clk);

    // writes and reads in the same cycle on other addresses
    fork
      for (int i = 0; i < 100; i++) write_beat(BEAT_ADDR_W'(8000 + i), {4{$urandom}});
      for (int i = 0; i < 100; i++) read_beat(addrs[i], 1'b0, 1'b0, model[addrs[i]]);
    join
    repeat (12) @(posedge clk);

    // single error: bit 0 flipped, read corrected
    inj_arm <= 1'b1; inj_double <= 1'b0;
    @(posedge clk);
    write_beat(13'h0155, 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210);
    write_beat(13'h0156, 128'h1111_2222_3333_4444_5555_6666_7777_8888);
    repeat (3) @(posedge clk);
    inj_arm <= 1'b0;
    repeat (2) @(posedge clk);
    read_beat(13'h0155, 1'b0, 1'b1, model[13'h0155]);
    read_beat(13'h0156, 1'b0, 1'b0, model[13'h0156]);

    // double error: bits 0 and 1 flipped, read reports uncorrectable
    inj_arm <= 1'b1; inj_double <= 1'b1;
    @(posedge clk);
    write_beat(13'h1FFF, 128'hA5A5_A5A5_5A5A_5A5A_0F0F_0F0F_F0F0_F0F0);
    inj_arm <= 1'b0;
    repeat (4) @(posedge clk);
    read_beat(13'h1FFF, 1'b1, 1'b0, 'x);
    repeat (12) @(posedge clk);

    // stored codewords carry the flips
    begin
      logic [143:0] w0, w1, w2;
      w0 = dut.g_row[0].bank[11'h155];
      w1 = dut.g_row[0].bank[11'h156];
      w2 = dut.g_row[3].bank[11'h7FF];
      if (w0[63:0] !== 64'hFEDC_BA98_7654_3211) begin
        errors++;
        $display("single flip not stored: %h", w0[63:0]);
      end
      if (w1[63:0] !== 64'h5555_6666_7777_8888) begin
        errors++;
        $display("second write flipped too: %h", w1[63:0]);
      end
      if (w2[63:0] !== (64'h0F0F_0F0F_F0F0_F0F0 ^ 64'h3)) begin
        errors++;
        $display("double flip not stored: %h", w2[63:0]);
      end
    end

    if (done_seen != 2) begin
      errors++;
      $display("inj_done seen %0d times, expected 2", done_seen);
    end
    if (sbe_seen != 1 || dbe_seen != 1) begin
      errors++;
      $display("sbe %0d dbe %0d events, expected 1 and 1", sbe_seen, dbe_seen);
    end
    if (expected.size() != 0) begin
      errors++;
      $display("%0d reads not answered", expected.size());
    end

    $display("%0d reads checked", reads_checked);
    if (errors == 0) $display("TEST tb_payload_store PASS");
    else             $display("TEST tb_payload_store FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
