// =============================================================================
// dp16kd_model.sv : behavioral ECP5 DP16KD for netlist simulation
// =============================================================================

`timescale 1ns / 1ps

// The cell keeps its library name and parameter set, so most parameters are
// only checked here.
// verilator lint_off DECLFILENAME
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL

module DP16KD #(
  parameter int         DATA_WIDTH_A        = 18,
  parameter int         DATA_WIDTH_B        = 18,
  parameter             REGMODE_A           = "NOREG",
  parameter             REGMODE_B           = "NOREG",
  parameter             RESETMODE           = "SYNC",
  parameter             ASYNC_RESET_RELEASE = "SYNC",
  parameter             CSDECODE_A          = "0b000",
  parameter             CSDECODE_B          = "0b000",
  parameter             WRITEMODE_A         = "NORMAL",
  parameter             WRITEMODE_B         = "NORMAL",
  parameter             CLKAMUX             = "CLKA",
  parameter             CLKBMUX             = "CLKB",
  parameter             GSR                 = "ENABLED",
  parameter logic [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
  input  wire ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
  input  wire ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // ---------------------------------------------------------------------------
  // Supported configurations
  // ---------------------------------------------------------------------------
  // Widths 9 and 18 on either port, or 36 on both (write on A, read on B),
  // without output registers or chip-select decode. Anything else stops the
  // simulation rather than giving wrong data.
  localparam bit WIDE      = DATA_WIDTH_A == 36;
  localparam bit NARROW    = (DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) &&
                             (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18);
  localparam bit SUPPORTED = (NARROW || (WIDE && DATA_WIDTH_B == 36)) &&
                             REGMODE_A == "NOREG" && REGMODE_B == "NOREG" &&
                             CSDECODE_A == "0b000" && CSDECODE_B == "0b000";

  initial begin
    if (!SUPPORTED)
      $fatal(1, "DP16KD %m: unsupported widths %0d/%0d or register or chip-select mode",
             DATA_WIDTH_A, DATA_WIDTH_B);
  end

  // ---------------------------------------------------------------------------
  // Array
  // ---------------------------------------------------------------------------
  // 1,024 rows of 18 bits. A 9-bit word k is half k[0] of row k[10:1], a
  // 36-bit word k holds rows 2k (bits 17:0) and 2k + 1 (bits 35:18), as the
  // initial-value layout of the cell puts them.
  logic [17:0] rows [1024];

  localparam logic [319:0] INITVAL [64] = '{
    INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
    INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
    INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
    INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
    INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
    INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
    INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
    INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};

  initial begin
    for (int row = 0; row < 1024; row++)
      rows[row] = INITVAL[row / 16][(row % 16) * 20 +: 18];
  end

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                           ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                           ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        select_a  = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b  = {CSB2, CSB1, CSB0} == 3'b000;
  wire        clock_a   = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire        clock_b   = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  wire        reset_a   = (RESETMODE == "ASYNC") ? RSTA : 1'b0;
  wire        reset_b   = (RESETMODE == "ASYNC") ? RSTB : 1'b0;

  logic [17:0] data_out_a = '0;
  logic [17:0] data_out_b = '0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  // ---------------------------------------------------------------------------
  // Narrow ports, 9 or 18 bits
  // ---------------------------------------------------------------------------
  // Writes use nonblocking assignments, so a read on the other port in the
  // same edge returns the old word. The silicon leaves that collision
  // undefined.
  function automatic logic [17:0] narrow_read(input logic [13:0] address, input int width);
    logic [17:0] row = rows[address[13:4]];
    if (width == 9) return {9'd0, address[3] ? row[17:9] : row[8:0]};
    return row;
  endfunction

  function automatic logic [1:0] narrow_lanes(input logic [13:0] address, input int width, input logic write);
    if (!write)     return 2'b00;
    if (width == 9) return address[3] ? 2'b10 : 2'b01;
    return address[1:0];
  endfunction

  function automatic logic [17:0] narrow_data(input logic [17:0] data, input int width);
    if (width == 9) return {data[8:0], data[8:0]};
    return data;
  endfunction

  if (NARROW) begin : g_narrow
    logic [1:0]  lanes_a, lanes_b;
    logic [17:0] write_a, write_b;

    assign lanes_a = narrow_lanes(address_a, DATA_WIDTH_A, WEA && select_a);
    assign lanes_b = narrow_lanes(address_b, DATA_WIDTH_B, WEB && select_b);
    assign write_a = narrow_data(data_in_a, DATA_WIDTH_A);
    assign write_b = narrow_data(data_in_b, DATA_WIDTH_B);

    always @(posedge clock_a or posedge reset_a) begin
      if (reset_a) begin
        data_out_a <= '0;
      end else if (CEA && select_a) begin
        if (RSTA) begin
          data_out_a <= '0;
        end else if (lanes_a == 2'b00 || WRITEMODE_A == "READBEFOREWRITE") begin
          data_out_a <= narrow_read(address_a, DATA_WIDTH_A);
        end else if (WRITEMODE_A == "WRITETHROUGH") begin
          data_out_a <= (DATA_WIDTH_A == 9) ? {9'd0, data_in_a[8:0]} : data_in_a;
        end
        if (lanes_a[0]) rows[address_a[13:4]][8:0]  <= write_a[8:0];
        if (lanes_a[1]) rows[address_a[13:4]][17:9] <= write_a[17:9];
      end
    end

    always @(posedge clock_b or posedge reset_b) begin
      if (reset_b) begin
        data_out_b <= '0;
      end else if (CEB && select_b) begin
        if (RSTB) begin
          data_out_b <= '0;
        end else if (lanes_b == 2'b00 || WRITEMODE_B == "READBEFOREWRITE") begin
          data_out_b <= narrow_read(address_b, DATA_WIDTH_B);
        end else if (WRITEMODE_B == "WRITETHROUGH") begin
          data_out_b <= (DATA_WIDTH_B == 9) ? {9'd0, data_in_b[8:0]} : data_in_b;
        end
        if (lanes_b[0]) rows[address_b[13:4]][8:0]  <= write_b[8:0];
        if (lanes_b[1]) rows[address_b[13:4]][17:9] <= write_b[17:9];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Wide mode, 36-bit write on A and read on B
  // ---------------------------------------------------------------------------
  // The write data is {DIB, DIA} with ADA3:0 as byte enables of 9 bits each,
  // and the read data is {DOB, DOA}.
  if (WIDE) begin : g_wide
    wire [9:0] write_row = {address_a[13:5], 1'b0};
    wire [9:0] read_row  = {address_b[13:5], 1'b0};

    always @(posedge clock_a) begin
      if (CEA && WEA && select_a) begin
        if (address_a[0]) rows[write_row][8:0]      <= data_in_a[8:0];
        if (address_a[1]) rows[write_row][17:9]     <= data_in_a[17:9];
        if (address_a[2]) rows[write_row + 1][8:0]  <= data_in_b[8:0];
        if (address_a[3]) rows[write_row + 1][17:9] <= data_in_b[17:9];
      end
    end

    always @(posedge clock_b or posedge reset_b) begin
      if (reset_b) begin
        data_out_a <= '0;
        data_out_b <= '0;
      end else if (CEB && select_b) begin
        if (RSTB) begin
          data_out_a <= '0;
          data_out_b <= '0;
        end else begin
          data_out_a <= rows[read_row];
          data_out_b <= rows[read_row + 1];
        end
      end
    end
  end

endmodule
