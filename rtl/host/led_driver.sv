// =============================================================================
// led_driver.sv : link and activity LEDs
// =============================================================================

module led_driver #(
  parameter int TICK_CYCLES   = 50_000,   // 1 ms at 50 MHz
  parameter int STRETCH_TICKS = 30
) (
  input  logic       clk,                 // reg_clk
  input  logic       rst,
  input  logic [7:0] port_up,             // reg_clk
  input  logic [7:0] rx_toggle,           // core_clk
  input  logic [7:0] tx_toggle,           // core_clk
  output logic [7:0] led_link,
  output logic [7:0] led_act
);

  localparam int TICK_W    = $clog2(TICK_CYCLES);
  localparam int STRETCH_W = $clog2(STRETCH_TICKS + 1);

  // ---------------------------------------------------------------------------
  // Millisecond tick
  // ---------------------------------------------------------------------------
  logic [TICK_W-1:0] tick_count;
  logic              tick;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tick_count <= '0;
      tick       <= 1'b0;
    end else begin
      tick       <= (tick_count == TICK_W'(TICK_CYCLES - 1));
      tick_count <= tick ? '0 : tick_count + 1'b1;
    end

  // ---------------------------------------------------------------------------
  // Frame toggles and stretch
  // ---------------------------------------------------------------------------
  logic [7:0] rx_seen, tx_seen, rx_last, tx_last;

  host_sync #(.WIDTH(16)) sync_toggles (
    .clk(clk), .rst(rst), .d({rx_toggle, tx_toggle}), .q({rx_seen, tx_seen}));

  for (genvar p = 0; p < 8; p++) begin : g_port
    logic [STRETCH_W-1:0] stretch;

    always_ff @(posedge clk or posedge rst)
      if (rst)
        stretch <= '0;
      else if ((rx_seen[p] ^ rx_last[p]) | (tx_seen[p] ^ tx_last[p]))
        stretch <= STRETCH_W'(STRETCH_TICKS);
      else if (tick && stretch != '0)
        stretch <= stretch - 1'b1;

    assign led_act[p] = (stretch != '0);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rx_last  <= '0;
      tx_last  <= '0;
      led_link <= '0;
    end else begin
      rx_last  <= rx_seen;
      tx_last  <= tx_seen;
      led_link <= port_up;
    end

endmodule
