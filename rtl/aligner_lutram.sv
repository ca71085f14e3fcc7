// Small distributed RAM with one synchronous write port and one asynchronous read port.
`default_nettype none

module aligner_lutram #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 16,
  parameter int AW    = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             we,
  input  logic [AW-1:0]    waddr,
  input  logic [WIDTH-1:0] wdata,
  input  logic [AW-1:0]    raddr,
  output logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] mem [DEPTH];

  // Zero at configuration, as the LUT RAM of the device.
  initial begin
    for (int i = 0; i < DEPTH; i++) mem[i] = '0;
  end

  always @(posedge clk) begin
    if (we) mem[waddr] <= wdata;
  end

  assign rdata = mem[raddr];

`ifdef BF_SIM
  // UPSET HOOK
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic flip(input int addr, input int index);
    mem[addr][index] = ~mem[addr][index];
  endtask
  /* verilator lint_on UNUSEDSIGNAL */
`endif

endmodule

`default_nettype wire
