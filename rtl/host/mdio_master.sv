// =============================================================================
// mdio_master.sv : two clause 22 MDIO buses with link poll
// =============================================================================

module mdio_master #(
  parameter int HALF_PERIOD = 10          // reg_clk cycles a half MDC period
) (
  input  logic        clk,                // reg_clk
  input  logic        rst,
  // pins, bus 0 = ports 0..3, bus 1 = ports 4..7
  output logic [1:0]  mdc,
  output logic [1:0]  mdio_drive_low,
  input  logic [1:0]  mdio_in,
  // host command
  input  logic        cmd_start,
  input  logic        cmd_read,
  input  logic        cmd_bus,
  input  logic [4:0]  cmd_phy,
  input  logic [4:0]  cmd_reg,
  input  logic [15:0] cmd_wdata,
  output logic        cmd_busy,
  output logic        cmd_done,
  output logic [15:0] cmd_rdata,
  // link poll
  input  logic        poll_enable,
  input  logic [4:0]  poll_base_left,
  input  logic [4:0]  poll_base_right,
  output logic [7:0]  phy_link
);

  localparam int PHASE_W = $clog2(2 * HALF_PERIOD);
  localparam int FRAME_BITS = 64;
  localparam int BMSR = 1;
  localparam int BMSR_LINK = 2;

  // ---------------------------------------------------------------------------
  // MDC phase, shared by both buses
  // ---------------------------------------------------------------------------
  logic [PHASE_W-1:0] phase;
  logic               bit_start, bit_sample;

  // A bit is driven after the falling edge and the PHY's bit is taken at the
  // rising edge, from the synchronized pin, so the sample is 40 ns older.
  assign bit_start  = (phase == PHASE_W'(0));
  assign bit_sample = (phase == PHASE_W'(HALF_PERIOD));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase <= '0;
      mdc   <= '0;
    end else begin
      phase <= (phase == PHASE_W'(2 * HALF_PERIOD - 1)) ? '0 : phase + 1'b1;
      mdc   <= {2{phase >= PHASE_W'(HALF_PERIOD - 1) && phase != PHASE_W'(2 * HALF_PERIOD - 1)}};
    end

  logic [1:0] mdio_seen;

  host_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) sync_mdio (
    .clk(clk), .rst(rst), .d(mdio_in), .q(mdio_seen));

  // ---------------------------------------------------------------------------
  // Host command
  // ---------------------------------------------------------------------------
  logic       cmd_pending;
  logic [1:0] host_end;

  assign cmd_busy = cmd_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      cmd_pending <= 1'b0;
    else if (cmd_start)
      cmd_pending <= 1'b1;
    else if (|host_end)
      cmd_pending <= 1'b0;

  // ---------------------------------------------------------------------------
  // Bus engines
  // ---------------------------------------------------------------------------
  logic [1:0][15:0] frame_data;
  logic [1:0]       frame_ok;

  for (genvar b = 0; b < 2; b++) begin : g_bus
    logic [FRAME_BITS-1:0] shift;
    logic [6:0]            bit_count;
    logic                  active, reading, is_host, last_host;
    logic [1:0]            poll_port;
    logic [15:0]           rx_data;
    logic                  ta_ok;
    logic [4:0]            poll_phy;
    logic                  host_here;
    logic                  take, ended, drive_low;
    logic [3:0]            link;

    assign host_here    = cmd_pending && (cmd_bus == 1'(b)) && !take;
    assign poll_phy     = (b == 0 ? poll_base_left : poll_base_right) + {3'd0, poll_port};
    assign frame_data[b] = rx_data;
    assign frame_ok[b]   = ta_ok;
    assign host_end[b]   = ended;
    assign mdio_drive_low[b] = drive_low;
    assign phy_link[4*b +: 4] = link;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        shift       <= '1;
        bit_count   <= '0;
        active      <= 1'b0;
        reading     <= 1'b0;
        is_host     <= 1'b0;
        last_host   <= 1'b0;
        poll_port   <= '0;
        rx_data     <= '0;
        ta_ok       <= 1'b0;
        take <= 1'b0;
        ended <= 1'b0;
        drive_low <= 1'b0;
        link <= '0;
      end else begin
        ended <= 1'b0;

        if (bit_start) begin
          if (!active) begin
            // A host command goes next, but never twice before a poll.
            if (host_here && !(last_host && poll_enable)) begin
              active       <= 1'b1;
              is_host      <= 1'b1;
              last_host    <= 1'b1;
              reading      <= cmd_read;
              take <= 1'b1;
              shift        <= {32'hFFFF_FFFF, 2'b01, cmd_read ? 2'b10 : 2'b01, cmd_phy, cmd_reg,
                               cmd_read ? 2'b11 : 2'b10, cmd_read ? 16'hFFFF : cmd_wdata};
              bit_count    <= '0;
              drive_low <= 1'b0;
            end else if (poll_enable) begin
              active    <= 1'b1;
              is_host   <= 1'b0;
              last_host <= 1'b0;
              reading   <= 1'b1;
              shift     <= {32'hFFFF_FFFF, 2'b01, 2'b10, poll_phy, 5'(BMSR), 2'b11, 16'hFFFF};
              bit_count <= '0;
              drive_low <= 1'b0;
            end else begin
              last_host <= 1'b0;
            end
          end else if (bit_count == 7'(FRAME_BITS)) begin
            active            <= 1'b0;
            drive_low <= 1'b0;
          end else begin
            // A read releases the line from the turnaround on.
            drive_low <= ~shift[FRAME_BITS-1] && !(reading && bit_count >= 7'd46);
            shift             <= {shift[FRAME_BITS-2:0], 1'b1};
            bit_count         <= bit_count + 7'd1;
          end
        end

        if (bit_sample && active && bit_count != 7'd0) begin
          if (bit_count == 7'd48)
            ta_ok <= ~mdio_seen[b];
          if (bit_count >= 7'd49)
            rx_data <= {rx_data[14:0], mdio_seen[b]};
        end

        // Frame end, one MDC period after the last data bit was sampled
        if (bit_start && active && bit_count == 7'(FRAME_BITS)) begin
          if (is_host) begin
            ended <= 1'b1;
            take <= 1'b0;
          end else begin
            link[poll_port] <= ta_ok & rx_data[BMSR_LINK];
            poll_port <= poll_port + 2'd1;
          end
        end
      end
  end

  // ---------------------------------------------------------------------------
  // Host results
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cmd_done  <= 1'b0;
      cmd_rdata <= '0;
    end else begin
      cmd_done <= |host_end;
      if (host_end[0])
        cmd_rdata <= frame_ok[0] ? frame_data[0] : 16'hFFFF;
      else if (host_end[1])
        cmd_rdata <= frame_ok[1] ? frame_data[1] : 16'hFFFF;
    end

endmodule
