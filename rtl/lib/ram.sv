// Behavioural block RAMs with registered read for DP16KD and PDPW16KD inference.
`default_nettype none

// True dual port. A port that writes reads the old word. A read of the word that the other port writes
// in the same cycle is undefined, and so is the word that both ports write in one cycle.
module ram_tdp #(
  parameter int DEPTH     = 1024,
  parameter int WIDTH     = 18,
  parameter     INIT_FILE = "",
  parameter int AW        = $clog2(DEPTH)
) (
  input  logic             clk_a,
  input  logic             en_a,
  input  logic             we_a,
  input  logic [AW-1:0]    addr_a,
  input  logic [WIDTH-1:0] wdata_a,
  output logic [WIDTH-1:0] rdata_a,
  input  logic             clk_b,
  input  logic             en_b,
  input  logic             we_b,
  input  logic [AW-1:0]    addr_b,
  input  logic [WIDTH-1:0] wdata_b,
  output logic [WIDTH-1:0] rdata_b
);

  // Cross-port collisions are declared undefined with no_rw_check. Without it yosys must keep the
  // read-old result between ports on one clock, cannot map that to DP16KD, and builds the RAM from
  // flip-flops.
  /* verilator lint_off MULTIDRIVEN */
  (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];
  /* verilator lint_on MULTIDRIVEN */

  initial begin
    if (INIT_FILE != "") $readmemh(INIT_FILE, mem);
  end

  always @(posedge clk_a) begin
    if (en_a) begin
      if (we_a) mem[addr_a] <= wdata_a;
      rdata_a <= mem[addr_a];
    end
  end

  always @(posedge clk_b) begin
    if (en_b) begin
      if (we_b) mem[addr_b] <= wdata_b;
      rdata_b <= mem[addr_b];
    end
  end

`ifdef BF_SIM
  // UPSET HOOK
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic flip(input int addr, input int index);
    mem[addr][index] = ~mem[addr][index];
  endtask
  /* verilator lint_on UNUSEDSIGNAL */
`endif

endmodule

// Simple dual port, one write port and one read port. A read of the word being written in the same
// cycle is undefined.
module ram_sdp #(
  parameter int DEPTH     = 512,
  parameter int WIDTH     = 36,
  parameter     INIT_FILE = "",
  parameter int AW        = $clog2(DEPTH)
) (
  input  logic             wclk,
  input  logic             we,
  input  logic [AW-1:0]    waddr,
  input  logic [WIDTH-1:0] wdata,
  input  logic             rclk,
  input  logic             re,
  input  logic [AW-1:0]    raddr,
  output logic [WIDTH-1:0] rdata
);

  // Without no_rw_check yosys adds bypass logic to return the old word on a collision.
  (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

  initial begin
    if (INIT_FILE != "") $readmemh(INIT_FILE, mem);
  end

  always @(posedge wclk) begin
    if (we) mem[waddr] <= wdata;
  end

  always @(posedge rclk) begin
    if (re) rdata <= mem[raddr];
  end

`ifdef BF_SIM
  // UPSET HOOK
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic flip(input int addr, input int index);
    mem[addr][index] = ~mem[addr][index];
  endtask
  /* verilator lint_on UNUSEDSIGNAL */
`endif

endmodule

// Small distributed RAM with one synchronous write port and one asynchronous read port.
module ram_lut #(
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
