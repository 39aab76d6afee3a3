// =============================================================================
// oam_monitor.sv : service OAM event monitor for the top-level runner
// =============================================================================

`timescale 1ns / 1ps

// Every line carries the cycle counted from the core reset release, the first
// cycle with rst low being cycle 0, and the time of the rising core_clk edge
// that ends the cycle.

// -----------------------------------------------------------------------------
// Core register bus and port state
// -----------------------------------------------------------------------------
module oam_bus_monitor (
  input logic        clk,
  input logic        rst,
  input logic        bus_valid,
  input logic        bus_write,
  input logic [15:0] bus_addr,
  input logic [31:0] bus_wdata,
  input logic        bus_done,
  input logic [31:0] bus_rdata,
  input logic [7:0]  port_down
);

  longint unsigned cycle = 0;
  longint unsigned request = 0;
  longint unsigned accesses = 0;
  longint unsigned releases = 0;
  logic            resetting = 1'b1;
  logic            pending = 1'b0;
  logic            write_q = 1'b0;
  logic [15:0]     addr_q = '0;
  logic [31:0]     wdata_q = '0;
  logic [7:0]      down_q = '0;

  always @(posedge clk) begin
    if (rst) begin
      cycle     <= 0;
      resetting <= 1'b1;
      pending   <= 1'b0;
    end else begin
      cycle     <= cycle + 1;
      resetting <= 1'b0;
      if (resetting) begin
        releases <= releases + 1;
        $display("oam release bus %0.3f", $realtime);
        $display("oam port %0d %02x %0.3f", cycle, port_down, $realtime);
      end else if (port_down != down_q)
        $display("oam port %0d %02x %0.3f", cycle, port_down, $realtime);
      down_q <= port_down;

      // request and answer
      if (bus_valid) begin
        if (pending)
          $display("oam error bus request in cycle %0d while cycle %0d is open %0.3f", cycle, request, $realtime);
        pending <= 1'b1;
        request <= cycle;
        write_q <= bus_write;
        addr_q  <= bus_addr;
        wdata_q <= bus_wdata;
      end
      if (bus_done) begin
        if (!pending && !bus_valid)
          $display("oam error bus answer in cycle %0d without a request %0.3f", cycle, $realtime);
        else begin
          accesses <= accesses + 1;
          if (bus_valid ? bus_write : write_q)
            $display("oam bus %0d W %04x %08x %0.3f", bus_valid ? cycle : request, bus_valid ? bus_addr : addr_q,
                     bus_valid ? bus_wdata : wdata_q, $realtime);
          else
            $display("oam bus %0d R %04x %08x %0.3f", bus_valid ? cycle : request, bus_valid ? bus_addr : addr_q,
                     bus_rdata, $realtime);
        end
        pending <= 1'b0;
      end
    end
  end

  final begin
    $display("oam final bus %0d %0d", releases, accesses);
    $display("oam final time %0.3f", $realtime);
  end

endmodule

// -----------------------------------------------------------------------------
// OAM unit: tick, tables, local port beats, frames to the ports, events
// -----------------------------------------------------------------------------
module oam_unit_monitor
  import switch_pkg::*;
(
  input logic         clk,
  input logic         rst,
  input logic         tick,
  input logic         tbl_valid,
  input logic         tbl_write,
  input logic [3:0]   tbl_code,
  input logic [7:0]   tbl_index,
  input logic [255:0] tbl_wdata,
  input logic         tbl_ready,
  input logic         lp_ccm_valid,
  input logic         lp_host_valid,
  input local_beat_t  lp_beat,
  input local_desc_t  lp_desc,
  input logic [7:0]   grant,
  input logic         stream_valid,
  input tx_word_t     stream_word,
  input logic [7:0]   ev_ccm_rx,
  input logic [7:0]   ev_host_rx_drop,
  input logic [7:0]   ev_host_skip,
  input logic [7:0]   ev_ccm_drop,
  input logic [7:0]   ev_ccm_replace,
  input logic         irq_host_rx,
  input logic         irq_host_tx,
  input logic         irq_defect
);

  longint unsigned cycle = 0;
  longint unsigned ticks = 0;
  longint unsigned lines = 0;
  longint unsigned releases = 0;
  logic            resetting = 1'b1;

  // frame being collected from the local reader
  logic [7:0]      bytes [0:2047];
  int              count = 0;
  longint unsigned first = 0;
  logic            open = 1'b0;

  // frame being sent on the stream to a port
  logic [7:0]      sent [0:2047];
  int              sent_count = 0;
  longint unsigned sent_first = 0;
  int              sent_port = 0;
  logic            sending = 1'b0;

  function automatic string frame_hex(input int length);
    string text = "";
    for (int k = 0; k < length; k++)
      text = {text, $sformatf("%02x", bytes[k])};
    return text;
  endfunction

  function automatic string sent_hex(input int length);
    string text = "";
    for (int k = 0; k < length; k++)
      text = {text, $sformatf("%02x", sent[k])};
    return text;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      cycle     <= 0;
      resetting <= 1'b1;
      open      <= 1'b0;
      count     <= 0;
      sending   <= 1'b0;
    end else begin
      cycle     <= cycle + 1;
      resetting <= 1'b0;
      if (resetting) begin
        releases <= releases + 1;
        $display("oam release unit %0.3f", $realtime);
      end

      if (tick) begin
        ticks <= ticks + 1;
        $display("oam tick %0d %0.3f", cycle, $realtime);
      end

      if (tbl_valid && tbl_ready) begin
        lines = lines + 1;
        $display("oam tbl %0d %0d %0d %s %064x %0.3f", cycle, tbl_code, tbl_index, tbl_write ? "W" : "R", tbl_wdata,
                 $realtime);
      end

      // local port beats, one frame at a time
      if (lp_ccm_valid || lp_host_valid) begin
        automatic int at = lp_beat.sof ? 0 : count;
        if (lp_beat.sof && open)
          $display("oam error beat sof in cycle %0d inside a frame %0.3f", cycle, $realtime);
        if (!lp_beat.sof && !open)
          $display("oam error beat without sof in cycle %0d %0.3f", cycle, $realtime);
        if (lp_beat.sof)
          first <= cycle;
        for (int k = 0; k < 16; k++)
          if (at + k < 2048) bytes[at + k] = lp_beat.data[8 * k +: 8];
        count <= at + 16;
        open  <= !lp_beat.eof;
        if (lp_beat.eof) begin
          automatic int length = at + int'(lp_beat.last) + 1;
          lines = lines + 1;
          if (int'(lp_desc.length) != length)
            $display("oam error beats of %0d bytes for a descriptor of %0d in cycle %0d %0.3f", length,
                     lp_desc.length, cycle, $realtime);
          $display("oam %s %0d %0d %0d %0d %0d %0d %0d %s %0.3f", lp_host_valid ? "host" : "ccm",
                   lp_beat.sof ? cycle : first, cycle, lp_desc.port, lp_desc.tclass, lp_desc.vid, lp_beat.err,
                   length, frame_hex(length), $realtime);
        end
      end

      // frames to the insertion points, from the grant to the eof word
      if (grant != '0 || stream_valid) begin
        automatic int at = grant != '0 ? 0 : sent_count;
        if (grant != '0) begin
          if (sending)
            $display("oam error grant in cycle %0d inside a frame %0.3f", cycle, $realtime);
          sent_first = cycle;
          for (int p = 0; p < 8; p++)
            if (grant[p]) sent_port = p;
        end
        if (stream_valid) begin
          for (int k = 0; k < 4; k++)
            if (at + k < 2048) sent[at + k] = stream_word.data[8 * k +: 8];
          sent_count <= at + 4;
          sending    <= !stream_word.eof;
          if (stream_word.eof) begin
            automatic int length = at + int'(stream_word.last_lane) + 1;
            lines = lines + 1;
            $display("oam grant %0d %0d %0d %0d %s %0.3f", sent_first, cycle, sent_port, length,
                     sent_hex(length), $realtime);
          end
        end
      end

      if (ev_ccm_rx != 0)       $display("oam ev %0d ccm_rx %02x %0.3f", cycle, ev_ccm_rx, $realtime);
      if (ev_host_rx_drop != 0) $display("oam ev %0d host_rx_drop %02x %0.3f", cycle, ev_host_rx_drop, $realtime);
      if (ev_host_skip != 0)    $display("oam ev %0d host_skip %02x %0.3f", cycle, ev_host_skip, $realtime);
      if (ev_ccm_drop != 0)     $display("oam ev %0d ccm_drop %02x %0.3f", cycle, ev_ccm_drop, $realtime);
      if (ev_ccm_replace != 0)  $display("oam ev %0d ccm_replace %02x %0.3f", cycle, ev_ccm_replace, $realtime);
      if (irq_host_rx)          $display("oam irq %0d host_rx %0.3f", cycle, $realtime);
      if (irq_host_tx)          $display("oam irq %0d host_tx %0.3f", cycle, $realtime);
      if (irq_defect)           $display("oam irq %0d defect %0.3f", cycle, $realtime);
    end
  end

  final
    $display("oam final unit %0d %0d %0d", releases, ticks, lines);

endmodule

// -----------------------------------------------------------------------------
// Defect state of the local MEPs
// -----------------------------------------------------------------------------
// The receiver writes a MEP's defects in stage 5 of its pipeline, and a
// change there is what MEP_STATUS, MEP_CHANGED and MEP_DEFECT show.
module oam_status_monitor
  import switch_pkg::*;
(
  input logic             clk,
  input logic             rst,
  input logic [7:0]       hot_changed5,
  input logic [MEP_W-1:0] state_mep5,
  input logic [4:0]       defects_new5
);

  longint unsigned cycle = 0;
  longint unsigned changes = 0;

  always @(posedge clk) begin
    if (rst)
      cycle <= 0;
    else begin
      cycle <= cycle + 1;
      if (hot_changed5 != 0) begin
        changes <= changes + 1;
        $display("oam status %0d %0d %02x %0.3f", cycle, state_mep5, defects_new5, $realtime);
      end
    end
  end

  final
    $display("oam final status %0d", changes);

endmodule

// -----------------------------------------------------------------------------
// Trapped frames entering and leaving the local queues, and the refused ones
// -----------------------------------------------------------------------------
// A frame counts against its queue from its enqueue until the local reader
// releases it, and admission samples the room in the cycle before it decides,
// so the runner needs both cycles to replay the queue limits exactly.
module oam_queue_monitor
  import switch_pkg::*;
(
  input logic        clk,
  input logic        rst,
  input logic        lq_valid,
  input local_desc_t lq_desc,
  input logic        lq_ccm,
  input logic        release_go,
  input logic        desc_ccm,
  input local_desc_t desc
);

  longint unsigned cycle = 0;
  longint unsigned entries = 0;
  longint unsigned releases = 0;

  always @(posedge clk) begin
    if (rst)
      cycle <= 0;
    else begin
      cycle <= cycle + 1;
      if (lq_valid) begin
        entries <= entries + 1;
        $display("oam queue %0d %0d %0d %0d %s %0.3f", cycle, lq_desc.port, lq_desc.tclass, lq_desc.length,
                 lq_ccm ? "ccm" : "host", $realtime);
      end
      if (release_go) begin
        releases <= releases + 1;
        $display("oam freed %0d %0d %s %0.3f", cycle, desc.port, desc_ccm ? "ccm" : "host", $realtime);
      end
    end
  end

  final
    $display("oam final queue %0d %0d", entries, releases);

endmodule

module oam_refused_monitor
  import switch_pkg::*;
(
  input logic        clk,
  input logic        rst,
  input logic        decide,
  input logic        trap_valid,
  input logic        room_q,
  input logic        lq_ccm,
  input local_desc_t lq_desc,
  input logic [7:0]  ev_trap_ccm_drop,
  input logic [7:0]  ev_trap_host_drop
);

  longint unsigned cycle = 0;
  longint unsigned events = 0;
  longint unsigned rooms = 0;

  always @(posedge clk) begin
    if (rst)
      cycle <= 0;
    else begin
      cycle <= cycle + 1;
      if (decide && trap_valid) begin
        rooms <= rooms + 1;
        $display("oam room %0d %0d %s %0d %0.3f", cycle, lq_desc.port, lq_ccm ? "ccm" : "host", room_q, $realtime);
      end
      if (ev_trap_ccm_drop != 0) begin
        events <= events + 1;
        $display("oam ev %0d trap_ccm_drop %02x %0.3f", cycle, ev_trap_ccm_drop, $realtime);
      end
      if (ev_trap_host_drop != 0) begin
        events <= events + 1;
        $display("oam ev %0d trap_host_drop %02x %0.3f", cycle, ev_trap_host_drop, $realtime);
      end
    end
  end

  final
    $display("oam final refused %0d %0d", events, rooms);

endmodule

// -----------------------------------------------------------------------------
// OAM frames written into a TX FIFO
// -----------------------------------------------------------------------------
// tx_insert runs on the port reset and knows no port number, so its lines carry
// the time and the instance path, whose generate index is the port.
module oam_insert_monitor (
  input logic clk,
  input logic ev_oam_frame
);

  longint unsigned frames = 0;

  always @(posedge clk)
    if (ev_oam_frame) begin
      frames <= frames + 1;
      $display("oam tx %m %0.3f", $realtime);
    end

  final
    $display("oam final tx %m %0d", frames);

endmodule

// -----------------------------------------------------------------------------
// PAUSE state of each TX MAC
// -----------------------------------------------------------------------------
// A paused port holds its OAM frames past the departure bound, so the runner
// times them from the end of the pause. The path's generate index is the port.
module oam_pause_monitor (
  input logic clk,
  input logic rst,
  input logic paused
);

  longint unsigned changes = 0;
  logic            paused_q = 1'b0;

  always @(posedge clk) begin
    if ((paused && !rst) != paused_q) begin
      changes <= changes + 1;
      $display("oam pause %m %0d %0.3f", paused && !rst, $realtime);
    end
    paused_q <= paused && !rst;
  end

  final
    $display("oam final pause %m %0d", changes);

endmodule

bind core_regs oam_bus_monitor oam_bus (
  .clk       (clk),
  .rst       (rst),
  .bus_valid (bus_valid),
  .bus_write (bus_write),
  .bus_addr  (bus_addr),
  .bus_wdata (bus_wdata),
  .bus_done  (bus_done),
  .bus_rdata (bus_rdata),
  .port_down (port_down)
);

bind oam oam_unit_monitor oam_unit (.*);

bind oam_rx oam_status_monitor oam_status (.*);

bind local_port oam_queue_monitor oam_queue (.*);

bind admission_core oam_refused_monitor oam_refused (.*);

bind tx_insert oam_insert_monitor oam_insert (
  .clk          (clk),
  .ev_oam_frame (ev_oam_frame)
);

bind tx_mac oam_pause_monitor oam_pause (
  .clk    (clk),
  .rst    (rst),
  .paused (paused)
);
