// Stand-in table RAM behind a maintenance port, with a fixed read latency and a hold for collision tests.
`timescale 1ns / 1ps
`default_nettype none

module table_stub #(
  parameter int    WORDS     = 1024,
  parameter int    CW        = 39,
  parameter int    AW        = 10,
  parameter int    LATENCY   = 2
) (
  input  wire          clk,
  input  wire          mp_req,
  input  wire          mp_we,
  input  wire [AW-1:0] mp_addr,
  input  wire [CW-1:0] mp_wcode,
  output reg           mp_ack,
  output reg  [CW-1:0] mp_rcode,
  input  wire          trap_en,     // hold the answer to a read of trap_addr while trap_hold
  input  wire [AW-1:0] trap_addr,
  input  wire          trap_hold,
  output reg           trapped      // a read of trap_addr is being held
);

  reg [CW-1:0] mem [WORDS];
  reg [AW-1:0] read_addr;
  integer      count;

  initial begin
    for (int i = 0; i < WORDS; i++) mem[i] = '0;
    count    = 0;
    mp_ack   = 1'b0;
    mp_rcode = '0;
    trapped  = 1'b0;
  end

  always @(posedge clk) begin
    mp_ack <= 1'b0;
    if (mp_req && mp_we) begin
      mem[mp_addr] <= mp_wcode;
    end else if (mp_req) begin
      read_addr <= mp_addr;
      count     <= LATENCY;
      trapped   <= trap_en && mp_addr == trap_addr;
    end else if (count > 0) begin
      if (count == 1 && trapped && trap_hold) begin
        count <= 1;
      end else begin
        count <= count - 1;
        if (count == 1) begin
          mp_ack   <= 1'b1;
          mp_rcode <= mem[read_addr];
          trapped  <= 1'b0;
        end
      end
    end
  end

  task automatic flip(input int addr, input int index);
    mem[addr][index] = ~mem[addr][index];
  endtask

  task automatic load(input string file);
    $readmemh(file, mem);
  endtask

endmodule

`default_nettype wire
