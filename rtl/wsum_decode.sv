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

  // SYNDROME
  logic [PW-1:0] syndrome_d, syndrome;
  logic          parity_d, parity;
  logic [DW-1:0] received;

  secded_syndrome #(.DW(DW)) syndrome_stage (.code(code), .syndrome(syndrome_d), .parity(parity_d));

  always_ff @(posedge clk) begin
    if (take_syndrome) begin
      syndrome <= syndrome_d;
      parity   <= parity_d;
      received <= code[DW-1:0];
    end
  end

  // CORRECTION
  logic [DW-1:0] corrected;
  /* verilator lint_off UNUSEDSIGNAL */
  logic          single;
  /* verilator lint_on UNUSEDSIGNAL */

  secded_correct #(.DW(DW)) correct_stage (
    .received(received), .syndrome(syndrome), .parity(parity), .limit((PW + 1)'(CW)),
    .data(corrected), .single(single), .double(double_now)
  );

  always_ff @(posedge clk) begin
    if (take) begin
      data         <= corrected;
      double_error <= double_now;
    end
  end

endmodule

`default_nettype wire
