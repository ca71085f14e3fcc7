// Checks tmr_reg voting and repair and the RAM upset hooks.
`default_nettype none
`timescale 1ns / 1ps

module tb_tmr_ram;

  logic clk = 1'b0;
  logic rst = 1'b1;
  integer errors = 0;

  always #5 clk = ~clk;

  task automatic expect_eq(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      errors++;
      $display("tb_tmr_ram: %s is %h, expected %h", what, got, want);
    end
  endtask

  // TRIPLICATED REGISTER
  logic       en = 1'b0;
  logic [7:0] d = 8'h00;
  logic [7:0] q;

  tmr_reg #(.W(8), .INIT(8'h5a)) dut_tmr (.clk(clk), .rst(rst), .en(en), .d(d), .q(q));

  // RAMS
  logic        en_a = 1'b0, we_a = 1'b0, en_b = 1'b0, we_b = 1'b0;
  logic [3:0]  addr_a = '0, addr_b = '0;
  logic [7:0]  wdata_a = '0, wdata_b = '0, rdata_a, rdata_b;
  logic        we = 1'b0, re = 1'b0;
  logic [3:0]  waddr = '0, raddr = '0;
  logic [11:0] wdata = '0, rdata;

  ram_tdp #(.DEPTH(16), .WIDTH(8)) dut_tdp (
    .clk_a(clk), .en_a(en_a), .we_a(we_a), .addr_a(addr_a), .wdata_a(wdata_a), .rdata_a(rdata_a),
    .clk_b(clk), .en_b(en_b), .we_b(we_b), .addr_b(addr_b), .wdata_b(wdata_b), .rdata_b(rdata_b)
  );

  ram_sdp #(.DEPTH(16), .WIDTH(12)) dut_sdp (
    .wclk(clk), .we(we), .waddr(waddr), .wdata(wdata), .rclk(clk), .re(re), .raddr(raddr), .rdata(rdata)
  );

  initial begin
    // RESET AND LOAD
    repeat (2) @(posedge clk);
    expect_eq("q after reset", 32'(q), 32'h5a);
    @(negedge clk) rst = 1'b0;
    en = 1'b1;
    d = 8'h33;
    @(negedge clk) en = 1'b0;
    expect_eq("q after load", 32'(q), 32'h33);

    // ONE COPY UPSET IS MASKED AND REPAIRED
    dut_tmr.upset(1, 3);
    #1 expect_eq("q with copy b upset", 32'(q), 32'h33);
    expect_eq("copy b upset", 32'(dut_tmr.copy_b), 32'h3b);
    @(negedge clk);
    expect_eq("copy b repaired", 32'(dut_tmr.copy_b), 32'h33);

    // TWO COPIES UPSET IN ONE BIT OUTVOTE THE THIRD
    dut_tmr.upset(0, 0);
    dut_tmr.upset(2, 0);
    #1 expect_eq("q with copies a and c upset", 32'(q), 32'h32);

    // TRUE DUAL PORT: WRITE A, READ B, READ OLD ON WRITE
    @(negedge clk) begin en_a = 1'b1; we_a = 1'b1; addr_a = 4'd5; wdata_a = 8'hc4; end
    @(negedge clk) wdata_a = 8'h17;
    @(negedge clk) begin en_a = 1'b0; we_a = 1'b0; en_b = 1'b1; addr_b = 4'd5; end
    expect_eq("tdp read old on write", 32'(rdata_a), 32'hc4);
    @(negedge clk) en_b = 1'b0;
    expect_eq("tdp read b", 32'(rdata_b), 32'h17);
    dut_tdp.flip(5, 6);
    @(negedge clk) en_b = 1'b1;
    @(negedge clk) en_b = 1'b0;
    expect_eq("tdp read b after flip", 32'(rdata_b), 32'h57);

    // SIMPLE DUAL PORT
    @(negedge clk) begin we = 1'b1; waddr = 4'd9; wdata = 12'h8a1; end
    @(negedge clk) begin we = 1'b0; re = 1'b1; raddr = 4'd9; end
    dut_sdp.flip(9, 11);
    @(negedge clk) re = 1'b0;
    expect_eq("sdp read after flip", 32'(rdata), 32'h0a1);

    if (errors != 0) $fatal(1, "tb_tmr_ram: FAIL, %0d errors", errors);
    $display("tb_tmr_ram: PASS");
    $finish;
  end

endmodule

`default_nettype wire
