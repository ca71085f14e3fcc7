// SECDED slot table of the sequencer, one distributed RAM replica per read port.
`default_nettype none

module seq_slots #(
  parameter int TW = 39,                 // transmit time code word
  parameter int RW = 37                  // code word of count, PRI index and PRI value
) (
  input  logic                clk,

  // WRITE, FROM THE VOTE OF THE COPIES
  input  logic                we,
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
    .clk, .we, .waddr, .wdata (wtime), .raddr (tx_addr), .rdata (tx_time)
  );

  for (genvar c = 0; c < 4; c++) begin : g_rx
    ram_lut #(.DEPTH(8), .WIDTH(TW)) u_rx (
      .clk, .we, .waddr, .wdata (wtime), .raddr (rx_addr[c]), .rdata (rx_time[c])
    );
  end

  ram_lut #(.DEPTH(8), .WIDTH(TW + RW)) u_ln (
    .clk, .we, .waddr, .wdata ({wrest, wtime}), .raddr (ln_addr), .rdata ({ln_rest, ln_time})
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
      default: u_ln.flip(entry, index);
    endcase
  endtask
`endif

endmodule

`default_nettype wire
