// Simulation model of the ECP5 16 kbit block RAM for the synthesized netlist, in the configurations yosys maps.
`timescale 1ps / 1ps
`default_nettype none
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off MULTIDRIVEN */

module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0, parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0, parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0, parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0, parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0, parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0, parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0, parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0, parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0, parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0, parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0, parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0, parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0, parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0, parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0, parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0, parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0, parameter [319:0] INITVAL_3F = 320'h0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // PINS
  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  logic [17:0] doa = '0, dob = '0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

  // The array is kept as 1,024 rows of 18 bits, the row of INITVAL and of the x18 port. A 9-bit
  // word a is half a & 1 of row a >> 1, and a 36-bit word of the pseudo dual-port mode takes rows
  // 2a (DIA, DOA) and 2a + 1 (DIB, DOB). yosys lays out its INIT in the same rows.
  logic [17:0] mem [1024];

  localparam logic [20479:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  localparam bit PDP = DATA_WIDTH_A == 36;

  function automatic bit legal_width(input int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  // Words of 1, 2 or 4 bits fill the 16 data bits of row AD[13:4], from AD[3:0] with its low bits
  // cleared, and skip bits 8 and 17. No narrow RAM of the netlist has an INIT, so this layout only
  // has to agree between writes and reads.
  function automatic int narrow_bit(input int width, input logic [13:0] address, input int k);
    int slot;
    slot = int'(address[3:0]) - int'(address[3:0]) % width + k;
    return slot < 8 ? slot : slot + 1;
  endfunction

  function automatic logic [17:0] narrow_read(input int width, input logic [13:0] address);
    logic [17:0] word;
    word = '0;
    for (int k = 0; k < width; k++)
      word[k] = mem[address[13:4]][narrow_bit(width, address, k)];
    return word;
  endfunction

  // CONFIGURATION CHECK
  // Anything outside what the netlist uses stops the run rather than simulating a guess.
  initial begin
    for (int r = 0; r < 1024; r++)
      mem[r] = INITVAL[20 * r +: 18];
    if (!legal_width(DATA_WIDTH_A) || !legal_width(DATA_WIDTH_B) || (DATA_WIDTH_B == 36 && !PDP))
      $fatal(1, "%m: DP16KD widths %0d / %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if ((DATA_WIDTH_A < 9 || DATA_WIDTH_B < 9) && |INITVAL)
      $fatal(1, "%m: DP16KD INITVAL with a port narrower than 9 bits is not modelled");
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "%m: DP16KD output registers and chip-select decode are not modelled");
    if (WRITEMODE_A == "WRITETHROUGH" || WRITEMODE_B == "WRITETHROUGH")
      $fatal(1, "%m: DP16KD write-through mode is not modelled");
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "%m: DP16KD inverted clocks are not modelled");
  end

  // PRELOAD
  // +ebr_preload=<file> holds lines "<instance> <row> <hex>" written from the netlist by
  // scripts/netlist_preload.py. Each block takes the rows of its own instance name, given without
  // the testbench's path, in place of the table preload hooks of the RTL.
  initial begin
    string file, line, name, self;
    int    fd, row;
    logic [17:0] value;

    if ($value$plusargs("ebr_preload=%s", file)) begin
      self = $sformatf("%m");
      fd = $fopen(file, "r");
      if (fd == 0)
        $fatal(1, "%m: cannot open %s", file);
      while ($fgets(line, fd) > 0) begin
        if ($sscanf(line, "%s %d %h", name, row, value) != 3)
          continue;
        if (self.len() <= name.len() || self.substr(self.len() - name.len() - 1, self.len() - 1) != {".", name})
          continue;
        mem[row] = value;
      end
      $fclose(fd);
    end
  end

  // OUTPUT RESET
  // yosys ties the reset pins low. An asynchronous reset that rises is not modelled.
  always @(posedge RSTA or posedge RSTB)
    if (RESETMODE == "ASYNC")
      $fatal(1, "%m: DP16KD asynchronous output reset is not modelled");

  // PORT A
  // In the pseudo dual-port mode port A writes 36 bits with four byte enables on ADA[3:0].
  always @(posedge CLKA)
    if (CEA && !(CSA0 || CSA1 || CSA2)) begin
      if (PDP) begin
        if (WEA) begin
          if (ada[0]) mem[{ada[13:5], 1'b0}][8:0]  <= dia[8:0];
          if (ada[1]) mem[{ada[13:5], 1'b0}][17:9] <= dia[17:9];
          if (ada[2]) mem[{ada[13:5], 1'b1}][8:0]  <= dib[8:0];
          if (ada[3]) mem[{ada[13:5], 1'b1}][17:9] <= dib[17:9];
        end
      end else if (DATA_WIDTH_A == 18) begin
        if (WEA) begin
          if (ada[0]) mem[ada[13:4]][8:0]  <= dia[8:0];
          if (ada[1]) mem[ada[13:4]][17:9] <= dia[17:9];
          if (WRITEMODE_A == "READBEFOREWRITE") doa <= mem[ada[13:4]];
        end else
          doa <= RSTA ? '0 : mem[ada[13:4]];
      end else if (DATA_WIDTH_A < 9) begin
        if (WEA) begin
          for (int k = 0; k < DATA_WIDTH_A; k++)
            mem[ada[13:4]][narrow_bit(DATA_WIDTH_A, ada, k)] <= dia[k];
          if (WRITEMODE_A == "READBEFOREWRITE") doa <= narrow_read(DATA_WIDTH_A, ada);
        end else
          doa <= RSTA ? '0 : narrow_read(DATA_WIDTH_A, ada);
      end else begin
        if (WEA) begin
          mem[ada[13:4]][9 * ada[3] +: 9] <= dia[8:0];
          if (WRITEMODE_A == "READBEFOREWRITE") doa <= 18'(mem[ada[13:4]][9 * ada[3] +: 9]);
        end else
          doa <= RSTA ? '0 : 18'(mem[ada[13:4]][9 * ada[3] +: 9]);
      end
    end

  // PORT B
  always @(posedge CLKB)
    if (CEB && !(CSB0 || CSB1 || CSB2)) begin
      if (DATA_WIDTH_B == 36) begin
        doa <= RSTB ? '0 : mem[{adb[13:5], 1'b0}];
        dob <= RSTB ? '0 : mem[{adb[13:5], 1'b1}];
      end else if (DATA_WIDTH_B == 18) begin
        if (WEB && !PDP) begin
          if (adb[0]) mem[adb[13:4]][8:0]  <= dib[8:0];
          if (adb[1]) mem[adb[13:4]][17:9] <= dib[17:9];
          if (WRITEMODE_B == "READBEFOREWRITE") dob <= mem[adb[13:4]];
        end else
          dob <= RSTB ? '0 : mem[adb[13:4]];
      end else if (DATA_WIDTH_B < 9) begin
        if (WEB && !PDP) begin
          for (int k = 0; k < DATA_WIDTH_B; k++)
            mem[adb[13:4]][narrow_bit(DATA_WIDTH_B, adb, k)] <= dib[k];
          if (WRITEMODE_B == "READBEFOREWRITE") dob <= narrow_read(DATA_WIDTH_B, adb);
        end else
          dob <= RSTB ? '0 : narrow_read(DATA_WIDTH_B, adb);
      end else begin
        if (WEB && !PDP) begin
          mem[adb[13:4]][9 * adb[3] +: 9] <= dib[8:0];
          if (WRITEMODE_B == "READBEFOREWRITE") dob <= 18'(mem[adb[13:4]][9 * adb[3] +: 9]);
        end else
          dob <= RSTB ? '0 : 18'(mem[adb[13:4]][9 * adb[3] +: 9]);
      end
    end

endmodule

`default_nettype wire
