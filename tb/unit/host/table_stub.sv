// Stand-in table RAM behind a maintenance port, with a fixed read latency and holds for collision tests.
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
  input  wire          ack_writes,  // also acknowledge a write, with the word it replaced
  input  wire          trap_en,     // hold the answer to a read of trap_addr while trap_hold
  input  wire [AW-1:0] trap_addr,
  input  wire          trap_hold,
  output reg           trapped,     // a read of trap_addr is being held
  input  wire [15:0]   late         // cycles added to the answer of every read
);

  localparam int LAST = LATENCY - 1;

  reg [CW-1:0] mem [WORDS];

  // REQUEST PIPELINE
  // Requests move one stage a cycle and overlap, so the acknowledge of a write can arrive while the
  // next read waits. A held read stops the whole pipeline.
  reg          stage_valid [LATENCY];
  reg          stage_write [LATENCY];
  reg          stage_trap  [LATENCY];
  reg [AW-1:0] stage_addr  [LATENCY];
  reg [CW-1:0] stage_old   [LATENCY];   // word replaced by a write

  reg  [15:0] late_count;   // cycles the read in the last stage has been held

  wire trap_wait = stage_valid[LAST] && stage_trap[LAST] && trap_hold;
  wire late_wait = stage_valid[LAST] && !stage_write[LAST] && late_count < late;
  wire hold      = trap_wait || late_wait;

  initial begin
    for (int i = 0; i < WORDS; i++) mem[i] = '0;
    for (int s = 0; s < LATENCY; s++) begin
      stage_valid[s] = 1'b0;
      stage_write[s] = 1'b0;
      stage_trap[s]  = 1'b0;
      stage_addr[s]  = '0;
      stage_old[s]   = '0;
    end
    mp_ack     = 1'b0;
    mp_rcode   = '0;
    trapped    = 1'b0;
    late_count = '0;
  end

  always @(posedge clk) begin
    mp_ack  <= 1'b0;
    trapped <= trap_wait;
    late_count <= hold ? late_count + 16'd1 : 16'd0;

    if (mp_req && mp_we) mem[mp_addr] <= mp_wcode;

    if (!hold) begin
      if (stage_valid[LAST]) begin
        mp_ack   <= 1'b1;
        mp_rcode <= stage_write[LAST] ? stage_old[LAST] : mem[stage_addr[LAST]];
      end

      for (int s = LAST; s > 0; s--) begin
        stage_valid[s] <= stage_valid[s - 1];
        stage_write[s] <= stage_write[s - 1];
        stage_trap[s]  <= stage_trap[s - 1];
        stage_addr[s]  <= stage_addr[s - 1];
        stage_old[s]   <= stage_old[s - 1];
      end
      stage_valid[0] <= mp_req && (!mp_we || ack_writes);
      stage_write[0] <= mp_we;
      stage_trap[0]  <= trap_en && !mp_we && mp_addr == trap_addr;
      stage_addr[0]  <= mp_addr;
      stage_old[0]   <= mem[mp_addr];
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
