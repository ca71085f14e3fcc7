// Extended Hamming SECDED encoder and decoder for table words.
`default_nettype none

// Code word layout for DW data bits and PW Hamming check bits (CW = DW + PW + 1):
//   code[DW-1:0]     data, data bit j at Hamming position pos(j), the j-th integer from 3 up that is
//                    not a power of two
//   code[DW+k]       check bit k at position 2^k, even parity over the data bits whose position has bit k set
//   code[CW-1]       overall parity, even over the whole code word
// A syndrome equal to a position names the flipped bit. The decoder corrects a single error, flags a
// double error, and passes the received data bits through uncorrected when it flags a double error.
package secded_pkg;

  function automatic int pw(int dw);
    int r = 1;
    while ((1 << r) < dw + r + 1) r++;
    return r;
  endfunction

  function automatic int cw(int dw);
    return dw + pw(dw) + 1;
  endfunction

  function automatic int pos(int j);
    int n = 0;
    for (int p = 3; p < 1024; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (n == j) return p;
        n++;
      end
    end
    return 0;
  endfunction

endpackage

module secded_enc #(
  parameter int DW = 32,
  parameter int CW = secded_pkg::cw(DW)   // never override
) (
  input  logic [DW-1:0] data,
  output logic [CW-1:0] code
);

  localparam int PW = secded_pkg::pw(DW);

  function automatic logic [DW-1:0] taps(int k);
    logic [DW-1:0] mask;
    for (int j = 0; j < DW; j++) mask[j] = ((secded_pkg::pos(j) >> k) & 1) != 0;
    return mask;
  endfunction

  if (CW != DW + PW + 1) begin : g_bad_cw
    $error("secded_enc: CW must be %0d for DW = %0d", DW + PW + 1, DW);
  end

  logic [PW-1:0] check;

  for (genvar k = 0; k < PW; k++) begin : g_check
    localparam logic [DW-1:0] TAPS = taps(k);
    assign check[k] = ^(data & TAPS);
  end

  assign code = {^{check, data}, check, data};

endmodule

module secded_dec #(
  parameter int DW = 32,
  parameter int CW = secded_pkg::cw(DW)   // never override
) (
  input  logic [CW-1:0] code,
  output logic [DW-1:0] data,
  output logic          single,           // one bit corrected
  /* verilator lint_off SYMRSVDWORD */
  output logic          double            // two bits in error, data not corrected
  /* verilator lint_on SYMRSVDWORD */
);

  localparam int PW = secded_pkg::pw(DW);

  function automatic logic [DW-1:0] taps(int k);
    logic [DW-1:0] mask;
    for (int j = 0; j < DW; j++) mask[j] = ((secded_pkg::pos(j) >> k) & 1) != 0;
    return mask;
  endfunction

  if (CW != DW + PW + 1) begin : g_bad_cw
    $error("secded_dec: CW must be %0d for DW = %0d", DW + PW + 1, DW);
  end

  logic [PW-1:0] syndrome;
  logic          parity;
  logic          known;
  logic [DW-1:0] flip;

  // SYNDROME
  for (genvar k = 0; k < PW; k++) begin : g_syndrome
    localparam logic [DW-1:0] TAPS = taps(k);
    assign syndrome[k] = code[DW+k] ^ ^(code[DW-1:0] & TAPS);
  end

  assign parity = ^code;
  assign known  = int'(syndrome) <= DW + PW;

  // CORRECTION
  for (genvar j = 0; j < DW; j++) begin : g_flip
    localparam int POS = secded_pkg::pos(j);
    assign flip[j] = parity && int'(syndrome) == POS;
  end

  assign data   = code[DW-1:0] ^ flip;
  assign single = parity && known;
  assign double = (!parity && syndrome != '0) || (parity && !known);

endmodule

// Syndrome stage of a decoder split over registers. The caller registers syndrome, parity and the
// received data bits, and feeds them to secded_correct.
module secded_syndrome #(
  parameter int DW = 32,
  parameter int CW = secded_pkg::cw(DW),   // never override
  parameter int PW = secded_pkg::pw(DW)    // never override
) (
  input  logic [CW-1:0] code,
  output logic [PW-1:0] syndrome,
  output logic          parity             // odd over the whole code word
);

  function automatic logic [DW-1:0] taps(int k);
    logic [DW-1:0] mask;
    for (int j = 0; j < DW; j++) mask[j] = ((secded_pkg::pos(j) >> k) & 1) != 0;
    return mask;
  endfunction

  if (CW != DW + PW + 1 || PW != secded_pkg::pw(DW)) begin : g_bad_cw
    $error("secded_syndrome: CW and PW must be %0d and %0d for DW = %0d", secded_pkg::cw(DW),
           secded_pkg::pw(DW), DW);
  end

  for (genvar k = 0; k < PW; k++) begin : g_syndrome
    localparam logic [DW-1:0] TAPS = taps(k);
    assign syndrome[k] = code[DW+k] ^ ^(code[DW-1:0] & TAPS);
  end

  assign parity = ^code;

endmodule

// Correction stage of a decoder split over registers. A syndrome below limit names a bit of the code
// word, so limit is CW for a word of the full width. A caller that decodes narrower words in this
// layout passes the code width of the narrower word and masks the data bits above it.
module secded_correct #(
  parameter int DW = 32,
  parameter int PW = secded_pkg::pw(DW)    // never override
) (
  input  logic [DW-1:0] received,          // data bits as read
  input  logic [PW-1:0] syndrome,
  input  logic          parity,
  input  logic [PW:0]   limit,
  output logic [DW-1:0] data,
  output logic          single,            // one bit corrected
  /* verilator lint_off SYMRSVDWORD */
  output logic          double             // two bits in error, data not corrected
  /* verilator lint_on SYMRSVDWORD */
);

  if (PW != secded_pkg::pw(DW)) begin : g_bad_pw
    $error("secded_correct: PW must be %0d for DW = %0d", secded_pkg::pw(DW), DW);
  end

  logic          known;
  logic [DW-1:0] flip;

  for (genvar j = 0; j < DW; j++) begin : g_flip
    localparam int POS = secded_pkg::pos(j);
    assign flip[j] = parity && int'(syndrome) == POS;
  end

  assign known  = {1'b0, syndrome} < limit;
  assign data   = received ^ flip;
  assign single = parity && known;
  assign double = (!parity && syndrome != '0) || (parity && !known);

endmodule

`default_nettype wire
