// Checks secded_enc, secded_dec and the split decoder stages against vectors written by the Python model.
`default_nettype none
`timescale 1ns / 1ps

module tb_secded;

  parameter int DW = 32;
  localparam int CW = secded_pkg::cw(DW);

  logic [DW-1:0] data, dec_data;
  logic [CW-1:0] code, received;
  logic          single, double;

  secded_enc #(.DW(DW)) encoder (.data(data), .code(code));
  secded_dec #(.DW(DW)) decoder (.code(received), .data(dec_data), .single(single), .double(double));

  // SPLIT STAGES
  localparam int PW = secded_pkg::pw(DW);
  logic [PW-1:0] syndrome;
  logic          parity;
  logic [DW-1:0] stage_data;
  logic          stage_single, stage_double;

  secded_syndrome #(.DW(DW)) syndrome_stage (.code(received), .syndrome(syndrome), .parity(parity));
  secded_correct  #(.DW(DW)) correct_stage (
    .received(received[DW-1:0]), .syndrome(syndrome), .parity(parity), .limit((PW + 1)'(CW)),
    .data(stage_data), .single(stage_single), .double(stage_double)
  );

  logic [63:0] v_data, v_code, v_received, v_dec;
  integer      v_single, v_double;
  string       path;
  integer      fd, count, errors, singles, doubles;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "tb_secded: no +vectors=FILE");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "tb_secded: cannot open %s", path);
    count = 0;
    errors = 0;
    singles = 0;
    doubles = 0;

    while ($fscanf(fd, "%h %h %h %h %d %d\n", v_data, v_code, v_received, v_dec, v_single, v_double) == 6) begin
      data = v_data[DW-1:0];
      received = v_received[CW-1:0];
      #1;
      if (code !== v_code[CW-1:0] || dec_data !== v_dec[DW-1:0] || single !== v_single[0] || double !== v_double[0] ||
          stage_data !== v_dec[DW-1:0] || stage_single !== v_single[0] || stage_double !== v_double[0]) begin
        errors++;
        if (errors <= 10)
          $display("tb_secded DW=%0d: data %h code %h (model %h), received %h -> %h s%b d%b, stages %h s%b d%b (model %h s%0d d%0d)",
                   DW, data, code, v_code[CW-1:0], received, dec_data, single, double, stage_data, stage_single,
                   stage_double, v_dec[DW-1:0], v_single, v_double);
      end
      singles += v_single;
      doubles += v_double;
      count++;
    end
    $fclose(fd);

    if (count == 0) $fatal(1, "tb_secded: no vectors read from %s", path);
    if (errors != 0) $fatal(1, "tb_secded DW=%0d: FAIL, %0d of %0d vectors differ", DW, errors, count);
    $display("tb_secded DW=%0d CW=%0d: PASS, %0d vectors (%0d single, %0d double)", DW, CW, count, singles, doubles);
    $finish;
  end

endmodule

`default_nettype wire
