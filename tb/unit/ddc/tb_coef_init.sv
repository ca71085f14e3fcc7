// Half-band working coefficients after power-up and after a reset, from the table's initial content alone.
`timescale 1ns/1ps
`default_nettype none

module tb_coef_init #(
  parameter TABLE_INIT = "rtl/gen/halfband_table.mem"
);

  localparam int LOAD_TICKS = 40;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4.166 clk = ~clk;

  logic [1:0][7:0][17:0] coef;
  logic                  loaded;
  logic                  mp_ack, ecc_single, ecc_double;
  logic [17:0]           mp_rcode;

  ddc_coef #(.COEF_INIT(TABLE_INIT)) dut (
    .clk, .rst, .coef, .loaded,
    .mp_req(1'b0), .mp_we(1'b0), .mp_addr(5'd0), .mp_wcode(18'd0), .mp_ack, .mp_rcode,
    .ecc_single, .ecc_double
  );

  // EXPECTED COEFFICIENTS
  // Read from the committed image and decoded here, so that a table left empty fails.
  logic [17:0] image [32];
  logic [17:0] code;
  logic [11:0] data;
  logic        single, double;
  logic [17:0] want [2][8];

  secded_dec #(.DW(12)) decoder (.code, .data, .single, .double);

  int errors = 0;

  task automatic check(input string when);
    logic [287:0] flat;
    flat = coef;
    if (loaded !== 1'b1) begin
      $display("tb_coef_init: %s, loaded is %b %0d ticks after the reset", when, loaded, LOAD_TICKS);
      errors++;
    end
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < 8; k++)
        if (flat[(8 * b + k) * 18 +: 18] !== want[b][k]) begin
          $display("tb_coef_init: %s, bank %0d tap %0d is %h, expected %h", when, b, k,
                   flat[(8 * b + k) * 18 +: 18], want[b][k]);
          errors++;
        end
  endtask

  initial begin
    $readmemh("rtl/gen/halfband_table.mem", image);
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < 8; k++) begin
        code = image[16 * b + 2 * k];
        #1;
        want[b][k][11:0] = data;
        code = image[16 * b + 2 * k + 1];
        #1;
        want[b][k][17:12] = data[5:0];
        if (want[b][k] == '0) errors++;
      end

    // POWER-UP
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (LOAD_TICKS) @(negedge clk);
    check("power-up");

    // RESET IN MID-RUN
    repeat (77) @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    repeat (LOAD_TICKS) @(negedge clk);
    check("second reset");

    if (errors == 0) $display("tb_coef_init: PASS");
    else             $display("tb_coef_init: FAIL, %0d errors", errors);
    $finish;
  end

endmodule

`default_nettype wire
