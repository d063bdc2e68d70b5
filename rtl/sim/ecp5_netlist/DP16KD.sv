// ECP5 16 kbit block RAM simulation model
//
// Both ports must have the same width. A width of 36 is the pseudo dual-port form that
// synth_ecp5 writes: port A writes through DIA and DIB with byte enables on ADA[3:0], and port B
// reads onto DOA (bits 17 to 0) and DOB. At width 18 ADA[1:0] and ADB[1:0] are byte enables.
// A read from one port of a word the other port writes on the same edge returns the old word.
module DP16KD #(
  parameter int DATA_WIDTH_A        = 18,
  parameter int DATA_WIDTH_B        = 18,
  parameter     REGMODE_A           = "NOREG",
  parameter     REGMODE_B           = "NOREG",
  parameter     RESETMODE           = "SYNC",
  parameter     ASYNC_RESET_RELEASE = "SYNC",
  parameter     CSDECODE_A          = "0b000",
  parameter     CSDECODE_B          = "0b000",
  parameter     WRITEMODE_A         = "NORMAL",
  parameter     WRITEMODE_B         = "NORMAL",
  parameter     CLKAMUX             = "CLKA",
  parameter     CLKBMUX             = "CLKB",
  parameter     GSR                 = "ENABLED",
  parameter logic [319:0] INITVAL_00 = 320'h0,
  parameter logic [319:0] INITVAL_01 = 320'h0,
  parameter logic [319:0] INITVAL_02 = 320'h0,
  parameter logic [319:0] INITVAL_03 = 320'h0,
  parameter logic [319:0] INITVAL_04 = 320'h0,
  parameter logic [319:0] INITVAL_05 = 320'h0,
  parameter logic [319:0] INITVAL_06 = 320'h0,
  parameter logic [319:0] INITVAL_07 = 320'h0,
  parameter logic [319:0] INITVAL_08 = 320'h0,
  parameter logic [319:0] INITVAL_09 = 320'h0,
  parameter logic [319:0] INITVAL_0A = 320'h0,
  parameter logic [319:0] INITVAL_0B = 320'h0,
  parameter logic [319:0] INITVAL_0C = 320'h0,
  parameter logic [319:0] INITVAL_0D = 320'h0,
  parameter logic [319:0] INITVAL_0E = 320'h0,
  parameter logic [319:0] INITVAL_0F = 320'h0,
  parameter logic [319:0] INITVAL_10 = 320'h0,
  parameter logic [319:0] INITVAL_11 = 320'h0,
  parameter logic [319:0] INITVAL_12 = 320'h0,
  parameter logic [319:0] INITVAL_13 = 320'h0,
  parameter logic [319:0] INITVAL_14 = 320'h0,
  parameter logic [319:0] INITVAL_15 = 320'h0,
  parameter logic [319:0] INITVAL_16 = 320'h0,
  parameter logic [319:0] INITVAL_17 = 320'h0,
  parameter logic [319:0] INITVAL_18 = 320'h0,
  parameter logic [319:0] INITVAL_19 = 320'h0,
  parameter logic [319:0] INITVAL_1A = 320'h0,
  parameter logic [319:0] INITVAL_1B = 320'h0,
  parameter logic [319:0] INITVAL_1C = 320'h0,
  parameter logic [319:0] INITVAL_1D = 320'h0,
  parameter logic [319:0] INITVAL_1E = 320'h0,
  parameter logic [319:0] INITVAL_1F = 320'h0,
  parameter logic [319:0] INITVAL_20 = 320'h0,
  parameter logic [319:0] INITVAL_21 = 320'h0,
  parameter logic [319:0] INITVAL_22 = 320'h0,
  parameter logic [319:0] INITVAL_23 = 320'h0,
  parameter logic [319:0] INITVAL_24 = 320'h0,
  parameter logic [319:0] INITVAL_25 = 320'h0,
  parameter logic [319:0] INITVAL_26 = 320'h0,
  parameter logic [319:0] INITVAL_27 = 320'h0,
  parameter logic [319:0] INITVAL_28 = 320'h0,
  parameter logic [319:0] INITVAL_29 = 320'h0,
  parameter logic [319:0] INITVAL_2A = 320'h0,
  parameter logic [319:0] INITVAL_2B = 320'h0,
  parameter logic [319:0] INITVAL_2C = 320'h0,
  parameter logic [319:0] INITVAL_2D = 320'h0,
  parameter logic [319:0] INITVAL_2E = 320'h0,
  parameter logic [319:0] INITVAL_2F = 320'h0,
  parameter logic [319:0] INITVAL_30 = 320'h0,
  parameter logic [319:0] INITVAL_31 = 320'h0,
  parameter logic [319:0] INITVAL_32 = 320'h0,
  parameter logic [319:0] INITVAL_33 = 320'h0,
  parameter logic [319:0] INITVAL_34 = 320'h0,
  parameter logic [319:0] INITVAL_35 = 320'h0,
  parameter logic [319:0] INITVAL_36 = 320'h0,
  parameter logic [319:0] INITVAL_37 = 320'h0,
  parameter logic [319:0] INITVAL_38 = 320'h0,
  parameter logic [319:0] INITVAL_39 = 320'h0,
  parameter logic [319:0] INITVAL_3A = 320'h0,
  parameter logic [319:0] INITVAL_3B = 320'h0,
  parameter logic [319:0] INITVAL_3C = 320'h0,
  parameter logic [319:0] INITVAL_3D = 320'h0,
  parameter logic [319:0] INITVAL_3E = 320'h0,
  parameter logic [319:0] INITVAL_3F = 320'h0
) (
  input  logic
    DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
    DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  logic
    ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8,
    ADA9, ADA10, ADA11, ADA12, ADA13,
  input  logic CEA, OCEA, CLKA, WEA, CSA0, CSA1, CSA2, RSTA,
  output logic
    DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
    DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  input  logic
    DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
    DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  logic
    ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8,
    ADB9, ADB10, ADB11, ADB12, ADB13,
  input  logic CEB, OCEB, CLKB, WEB, CSB0, CSB1, CSB2, RSTB,
  output logic
    DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
    DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  localparam int WIDTH        = DATA_WIDTH_A;
  localparam bit WIDE         = (WIDTH == 36);
  localparam int ADDRESS_BITS = (WIDTH == 1) ? 14 : (WIDTH == 2) ? 13 : (WIDTH == 4) ? 12 :
                                (WIDTH == 9) ? 11 : (WIDTH == 18) ? 10 : 9;
  localparam int BYTES        = WIDE ? 4 : (WIDTH == 18) ? 2 : 1;
  localparam int BYTE_BITS    = (WIDTH >= 9) ? 9 : WIDTH;

  localparam logic [319:0] INITVAL [64] = '{
    INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
    INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
    INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
    INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
    INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
    INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
    INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
    INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F
  };

  logic [WIDTH-1:0] memory [2**ADDRESS_BITS];

  // Contents from INITVAL, which holds 18-bit words at a pitch of 20 bits. At widths 9, 18
  // and 36 a word of the port is a run of bits in the sequence of those 18-bit words.
  initial begin
    logic [18 * 1024 - 1:0] contents;
    if (DATA_WIDTH_A != DATA_WIDTH_B) $fatal(1, "DP16KD %m: ports of unequal width are not modelled");
    for (int row = 0; row < 64; row++) begin
      for (int slot = 0; slot < 16; slot++) begin
        contents[18 * (16 * row + slot) +: 18] = INITVAL[row][20 * slot +: 18];
      end
    end
    if (WIDTH < 9 && contents != '0) $fatal(1, "DP16KD %m: initial contents at width %0d are not modelled", WIDTH);
    for (int word = 0; word < 2**ADDRESS_BITS; word++) begin
      memory[word] = (WIDTH < 9) ? '0 : contents[WIDTH * word +: WIDTH];
    end
  end

  // Port signals, A at index 0
  logic [1:0]  clock, enable, write, reset, async_reset, output_enable;
  logic [13:0] address [2];
  logic [35:0] write_data [2];

  // CSDECODE is the string "0bxyz", and a port is selected when CS2, CS1 and CS0 equal x, y, z
  localparam logic [2:0] SELECT_A = {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
  localparam logic [2:0] SELECT_B = {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};

  assign enable[0] = CEA && ({CSA2, CSA1, CSA0} == SELECT_A);
  assign enable[1] = CEB && ({CSB2, CSB1, CSB0} == SELECT_B);

  assign clock         = {(CLKBMUX == "INV") ? ~CLKB : CLKB, (CLKAMUX == "INV") ? ~CLKA : CLKA};
  assign write         = {WEB && !WIDE, WEA};
  assign reset         = {RSTB, RSTA};
  assign async_reset   = (RESETMODE == "ASYNC") ? reset : 2'b00;
  assign output_enable = {OCEB, OCEA};

  assign address[0] = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2,
                       ADA1, ADA0};
  assign address[1] = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2,
                       ADB1, ADB0};

  assign write_data[0] = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7,
                          DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0, DIA17, DIA16, DIA15, DIA14,
                          DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3,
                          DIA2, DIA1, DIA0};
  assign write_data[1] = {18'd0, DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8,
                          DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  for (genvar port = 0; port < 2; port++) begin : g_port
    localparam string WRITEMODE = (port == 0) ? WRITEMODE_A : WRITEMODE_B;
    localparam string REGMODE   = (port == 0) ? REGMODE_A : REGMODE_B;

    logic [ADDRESS_BITS-1:0] word;
    logic [BYTES-1:0]        byte_enable;
    logic [WIDTH-1:0]        merged;
    logic [35:0]             read_data, data_out;

    assign word = ADDRESS_BITS'(address[port] >> (14 - ADDRESS_BITS));

    // Byte enables share the low address bits, which the word address leaves free
    always_comb begin
      byte_enable = '1;
      if (BYTES > 1) byte_enable = BYTES'(address[port]);
      merged = memory[word];
      for (int i = 0; i < BYTES; i++) begin
        if (byte_enable[i]) merged[BYTE_BITS * i +: BYTE_BITS] = write_data[port][BYTE_BITS * i +: BYTE_BITS];
      end
    end

    always @(posedge clock[port] or posedge async_reset[port]) begin
      if (async_reset[port]) begin
        read_data <= '0;
      end else begin
        if (enable[port] && write[port]) memory[word] <= merged;
        if (RESETMODE == "SYNC" && reset[port])         read_data <= '0;
        else if (enable[port] && !write[port])          read_data <= 36'(memory[word]);
        else if (enable[port] && WRITEMODE == "WRITETHROUGH")    read_data <= 36'(merged);
        else if (enable[port] && WRITEMODE == "READBEFOREWRITE") read_data <= 36'(memory[word]);
      end
    end

    if (REGMODE == "OUTREG") begin : g_register
      always @(posedge clock[port] or posedge async_reset[port]) begin
        if (async_reset[port])                               data_out <= '0;
        else if (RESETMODE == "SYNC" && reset[port])         data_out <= '0;
        else if (output_enable[port])                        data_out <= read_data;
      end
    end else begin : g_latch
      assign data_out = read_data;
    end
  end

  // Outputs: the read port fills both halves at width 36
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
          DOA4, DOA3, DOA2, DOA1, DOA0}
    = WIDE ? g_port[1].data_out[17:0] : g_port[0].data_out[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
          DOB4, DOB3, DOB2, DOB1, DOB0}
    = WIDE ? g_port[1].data_out[35:18] : g_port[1].data_out[17:0];

endmodule
