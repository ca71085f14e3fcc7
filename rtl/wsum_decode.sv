// SECDED decoder of rtl/lib/secded.sv split over two ticks, syndrome first and correction second.
`default_nettype none

module wsum_decode #(
  parameter int DW = 32,
  parameter int CW = secded_pkg::cw(DW)      // never override
) (
  input  logic          clk,
  input  logic          take_syndrome,       // loads the syndrome of code
  input  logic          take,                // loads the corrected word
  input  logic [CW-1:0] code,
  output logic [DW-1:0] data,                // two ticks after code
  output logic          double_error,
  output logic          double_now           // from the syndrome registers, a tick ahead
);

  localparam int PW = secded_pkg::pw(DW);

  function automatic logic [DW-1:0] taps(int k);
    logic [DW-1:0] mask;
    for (int j = 0; j < DW; j++) mask[j] = ((secded_pkg::pos(j) >> k) & 1) != 0;
    return mask;
  endfunction

  // SYNDROME
  logic [PW-1:0] syndrome;
  logic          parity;
  logic [DW-1:0] received;

  for (genvar k = 0; k < PW; k++) begin : g_syndrome
    localparam logic [DW-1:0] TAPS = taps(k);
    always_ff @(posedge clk) if (take_syndrome) syndrome[k] <= code[DW+k] ^ ^(code[DW-1:0] & TAPS);
  end

  always_ff @(posedge clk) begin
    if (take_syndrome) begin
      parity   <= ^code;
      received <= code[DW-1:0];
    end
  end

  // CORRECTION
  logic [DW-1:0] flip;
  logic          known;

  for (genvar j = 0; j < DW; j++) begin : g_flip
    localparam int POS = secded_pkg::pos(j);
    assign flip[j] = parity && int'(syndrome) == POS;
  end

  assign known      = int'(syndrome) <= DW + PW;
  assign double_now = (!parity && syndrome != '0) || (parity && !known);

  always_ff @(posedge clk) begin
    if (take) begin
      data         <= received ^ flip;
      double_error <= double_now;
    end
  end

endmodule

`default_nettype wire
