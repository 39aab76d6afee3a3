// =============================================================================
// spi_slave.sv : oversampled SPI mode 0 slave, register transfers
// =============================================================================

module spi_slave (
  input  logic        clk,
  input  logic        rst,
  // pins, asynchronous
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  // register bus
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  output logic        rsp_late
);

  localparam logic [7:0] CMD_WRITE       = 8'h02;
  localparam logic [7:0] CMD_READ        = 8'h03;
  localparam logic [7:0] CMD_BURST_WRITE = 8'h0A;
  localparam logic [7:0] CMD_BURST_READ  = 8'h0B;

  // ---------------------------------------------------------------------------
  // Pin synchronizers
  // ---------------------------------------------------------------------------
  (* async_reg = "true" *) logic [1:0] sck_meta, cs_meta, mosi_meta;
  logic sck_last, mosi_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sck_meta  <= '0;
      cs_meta   <= '1;
      mosi_meta <= '0;
      sck_last  <= 1'b0;
      mosi_last <= 1'b0;
    end else begin
      sck_meta  <= {sck_meta[0], spi_sck};
      cs_meta   <= {cs_meta[0], spi_cs_n};
      mosi_meta <= {mosi_meta[0], spi_mosi};
      sck_last  <= sck_meta[1];
      mosi_last <= mosi_meta[1];
    end

  // MOSI is taken one sample older than the SCK sample that shows the edge,
  // so it was captured 0 to 20 ns before the rising edge, where the host
  // holds it stable, and never near its change after the falling edge.
  logic selected, rise, mosi_bit;
  assign selected = ~cs_meta[1];
  assign rise     = selected & sck_meta[1] & ~sck_last;
  assign mosi_bit = mosi_last;

  // ---------------------------------------------------------------------------
  // Bit counter and receive shift register
  // ---------------------------------------------------------------------------
  // A burst goes on until CS_N rises. Its bit counter steps back by one word
  // after each data word, so every word of a burst write ends on bit 55 and
  // every word of a burst read on bit 63, as in a single transfer.
  logic [5:0]  bit_index;      // index of the bit sampled at this edge
  logic        done;           // past the last bit of the transfer
  logic [30:0] shift_in;
  logic [31:0] shift_next;
  logic [7:0]  command;
  logic        is_read, is_write, is_burst_read, is_burst_write, is_burst;
  logic        known_command;
  logic        word_written, word_launched;

  assign shift_next     = {shift_in, mosi_bit};
  assign is_burst_read  = (command == CMD_BURST_READ);
  assign is_burst_write = (command == CMD_BURST_WRITE);
  assign is_burst       = is_burst_read | is_burst_write;
  assign is_read        = (command == CMD_READ) | is_burst_read;
  assign is_write       = (command == CMD_WRITE) | is_burst_write;
  assign known_command  = shift_next[7:0] == CMD_READ || shift_next[7:0] == CMD_WRITE
                       || shift_next[7:0] == CMD_BURST_READ || shift_next[7:0] == CMD_BURST_WRITE;
  assign word_written   = bit_index == 6'd55 && is_write;
  assign word_launched  = (bit_index == 6'd31 || bit_index == 6'd63 && is_burst_read) && is_read;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bit_index <= '0;
      done      <= 1'b0;
      shift_in  <= '0;
      command   <= '0;
      req_addr  <= '0;
    end else if (!selected) begin
      bit_index <= '0;
      done      <= 1'b0;
      command   <= '0;
    end else begin
      if (rise && !done) begin
        shift_in  <= shift_next[30:0];
        bit_index <= bit_index + 6'd1;
        if (bit_index == 6'd63 && !is_burst)
          done <= 1'b1;
        if (bit_index == 6'd7)
          command <= shift_next[7:0];
        if (bit_index == 6'd23)
          req_addr <= shift_next[15:0];
        if (word_written && !is_burst)
          done <= 1'b1;
        if (bit_index == 6'd7 && !known_command)
          done <= 1'b1;

        // next burst word
        if (word_written && is_burst)
          bit_index <= 6'd24;
        if (bit_index == 6'd63 && is_burst_read)
          bit_index <= 6'd32;
      end

      // Word n + 1 of a burst is at the next address. The address moves in
      // the cycle after the request, because reg_bus takes it with req_valid.
      if (req_valid && is_burst)
        req_addr[15:2] <= req_addr[15:2] + 14'd1;
    end

  // ---------------------------------------------------------------------------
  // Bus requests
  // ---------------------------------------------------------------------------
  // A read is issued on the last address bit, and in a burst read the read of
  // word n + 1 goes out as the first bit of word n is launched on MISO, which
  // leaves it 32 SCK periods to answer.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_wdata <= '0;
    end else begin
      req_valid <= 1'b0;
      if (selected && rise && !done) begin
        if (bit_index == 6'd23 && is_read || word_launched && is_burst_read) begin
          req_valid <= 1'b1;
          req_write <= 1'b0;
        end
        if (word_written) begin
          req_valid <= 1'b1;
          req_write <= 1'b1;
          req_wdata <= shift_next;
        end
      end
    end

  // ---------------------------------------------------------------------------
  // Read data and MISO
  // ---------------------------------------------------------------------------
  // MISO for bit n+1 is launched on the detected rising edge of bit n. The
  // synchronizer puts that 40 to 60 ns after the pin edge, still ahead of the
  // next host sample at 12.5 MHz, and well after the host's hold window.
  logic [31:0] read_data;
  logic        read_ready;
  logic [31:0] shift_out;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_data  <= '0;
      read_ready <= 1'b0;
      shift_out  <= '0;
      spi_miso   <= 1'b0;
      rsp_late   <= 1'b0;
    end else begin
      rsp_late <= 1'b0;
      if (rsp_valid) begin
        read_data  <= rsp_rdata;
        read_ready <= 1'b1;
      end

      if (!selected) begin
        read_ready <= 1'b0;
        shift_out  <= '0;
        spi_miso   <= 1'b0;
      end else if (rise && !done) begin
        if (bit_index == 6'd23 || word_launched && is_burst_read)
          read_ready <= 1'b0;
        if (word_launched) begin
          spi_miso  <= read_ready ? read_data[31] : 1'b0;
          shift_out <= read_ready ? {read_data[30:0], 1'b0} : '0;
          rsp_late  <= ~read_ready;
        end else begin
          spi_miso  <= shift_out[31];
          shift_out <= {shift_out[30:0], 1'b0};
        end
      end
    end

endmodule
