// Small tops for checking how yosys maps the library RAMs and keeps the TMR copies.
`default_nettype none

module synth_tdp_1024x18 (
  input  wire         clk,
  input  wire         en_a, we_a, en_b, we_b,
  input  wire  [9:0]  addr_a, addr_b,
  input  wire  [17:0] wdata_a, wdata_b,
  output logic [17:0] rdata_a, rdata_b
);
  ram_tdp #(.DEPTH(1024), .WIDTH(18)) ram (
    .clk_a(clk), .en_a(en_a), .we_a(we_a), .addr_a(addr_a), .wdata_a(wdata_a), .rdata_a(rdata_a),
    .clk_b(clk), .en_b(en_b), .we_b(we_b), .addr_b(addr_b), .wdata_b(wdata_b), .rdata_b(rdata_b)
  );
endmodule

module synth_sdp_512x36 (
  input  wire         clk,
  input  wire         we, re,
  input  wire  [8:0]  waddr, raddr,
  input  wire  [35:0] wdata,
  output logic [35:0] rdata
);
  ram_sdp #(.DEPTH(512), .WIDTH(36)) ram (
    .wclk(clk), .we(we), .waddr(waddr), .wdata(wdata), .rclk(clk), .re(re), .raddr(raddr), .rdata(rdata)
  );
endmodule

module synth_sdp_4096x36 (
  input  wire         clk,
  input  wire         we, re,
  input  wire  [11:0] waddr, raddr,
  input  wire  [35:0] wdata,
  output logic [35:0] rdata
);
  ram_sdp #(.DEPTH(4096), .WIDTH(36)) ram (
    .wclk(clk), .we(we), .waddr(waddr), .wdata(wdata), .rclk(clk), .re(re), .raddr(raddr), .rdata(rdata)
  );
endmodule

module synth_tmr_4 (
  input  wire        clk, rst, en,
  input  wire  [3:0] d,
  output logic [3:0] q
);
  tmr_reg #(.W(4), .INIT(4'h9)) register (.clk(clk), .rst(rst), .en(en), .d(d), .q(q));
endmodule

`default_nettype wire
