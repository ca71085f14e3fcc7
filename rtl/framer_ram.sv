// Simple dual-port block RAM with a registered read, mapped to one EBR.
`default_nettype none

module framer_ram #(
  parameter int AW = 11,
  parameter int DW = 9
) (
  input  logic          clk,
  input  logic          we,
  input  logic [AW-1:0] waddr,
  input  logic [DW-1:0] wdata,
  input  logic [AW-1:0] raddr,
  output logic [DW-1:0] rdata
);

  (* no_rw_check *)
  logic [DW-1:0] mem [2**AW];

  // Start from zero as the EBR does after configuration.
  // Icarus takes no assignment pattern on a memory, so it gets the loop, which slang won't unroll.
`ifdef __ICARUS__
  initial
    for (int i = 0; i < 2**AW; i++)
      mem[i] = '0;
`else
  initial mem = '{default: '0};
`endif

  always_ff @(posedge clk) begin
    if (we) mem[waddr] <= wdata;
    rdata <= mem[raddr];
  end

endmodule

`default_nettype wire
