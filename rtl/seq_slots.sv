// SECDED slot table of the sequencer, one distributed RAM replica per read port.
`default_nettype none

module seq_slots #(
  parameter int TW = 39,                 // transmit time code word
  parameter int RW = 37                  // code word of count, PRI index and PRI value
) (
  input  logic                clk,

  // WRITE, FROM THE VOTE OF THE COPIES OR THE SCRUB
  input  logic                time_we,       // every replica of the time word
  input  logic                rest_we,
  input  logic [2:0]          waddr,
  input  logic [TW-1:0]       wtime,
  input  logic [RW-1:0]       wrest,

  // READ PORTS
  input  logic [2:0]          tx_addr,
  input  logic [3:0][2:0]     rx_addr,
  input  logic [2:0]          ln_addr,
  output logic [TW-1:0]       tx_time,
  output logic [3:0][TW-1:0]  rx_time,
  output logic [TW-1:0]       ln_time,
  output logic [RW-1:0]       ln_rest
);

  // REPLICAS
  ram_lut #(.DEPTH(8), .WIDTH(TW)) u_tx (
    .clk, .we (time_we), .waddr, .wdata (wtime), .raddr (tx_addr), .rdata (tx_time)
  );

  for (genvar c = 0; c < 4; c++) begin : g_rx
    ram_lut #(.DEPTH(8), .WIDTH(TW)) u_rx (
      .clk, .we (time_we), .waddr, .wdata (wtime), .raddr (rx_addr[c]), .rdata (rx_time[c])
    );
  end

  ram_lut #(.DEPTH(8), .WIDTH(TW)) u_ln (
    .clk, .we (time_we), .waddr, .wdata (wtime), .raddr (ln_addr), .rdata (ln_time)
  );

  ram_lut #(.DEPTH(8), .WIDTH(RW)) u_ln_rest (
    .clk, .we (rest_we), .waddr, .wdata (wrest), .raddr (ln_addr), .rdata (ln_rest)
  );

`ifdef BF_SIM
  // UPSET HOOK
  // Replica 0 is tx, 1 to 4 rx of channel 0 to 3, 5 the line. Line bits from TW up
  // belong to the second code word.
  task automatic flip(input int replica, input int entry, input int index);
    case (replica)
      0:       u_tx.flip(entry, index);
      1:       g_rx[0].u_rx.flip(entry, index);
      2:       g_rx[1].u_rx.flip(entry, index);
      3:       g_rx[2].u_rx.flip(entry, index);
      4:       g_rx[3].u_rx.flip(entry, index);
      default: if (index < TW) u_ln.flip(entry, index);
               else            u_ln_rest.flip(entry, index - TW);
    endcase
  endtask

  // Raw word of one entry, the line replica as {rest, time}.
  function automatic logic [TW+RW-1:0] peek(input int replica, input int entry);
    case (replica)
      0:       peek = {{RW{1'b0}}, u_tx.mem[entry]};
      1:       peek = {{RW{1'b0}}, g_rx[0].u_rx.mem[entry]};
      2:       peek = {{RW{1'b0}}, g_rx[1].u_rx.mem[entry]};
      3:       peek = {{RW{1'b0}}, g_rx[2].u_rx.mem[entry]};
      4:       peek = {{RW{1'b0}}, g_rx[3].u_rx.mem[entry]};
      default: peek = {u_ln_rest.mem[entry], u_ln.mem[entry]};
    endcase
  endfunction
`endif

endmodule

`default_nettype wire
