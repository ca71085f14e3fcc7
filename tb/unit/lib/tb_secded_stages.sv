// Exhaustive check of the split SECDED stages over every data word with no, one and two bit errors.
`default_nettype none
`timescale 1ns / 1ps

module tb_secded_stages;

  parameter int DW = 12;
  parameter int NW = DW - 4;              // narrower word decoded in the DW layout, as the scrubber does
  localparam int PW  = secded_pkg::pw(DW);
  localparam int CW  = secded_pkg::cw(DW);
  localparam int NPW = secded_pkg::pw(NW);
  localparam int NCW = secded_pkg::cw(NW);

  // FULL WIDTH
  logic [DW-1:0] data;
  logic [CW-1:0] code, received;
  logic [PW-1:0] syndrome;
  logic          parity;
  logic [DW-1:0] fixed, ref_data;
  logic          single, double, ref_single, ref_double;

  secded_enc      #(.DW(DW)) encoder   (.data(data), .code(code));
  secded_syndrome #(.DW(DW)) syndrome_stage (.code(received), .syndrome(syndrome), .parity(parity));
  secded_correct  #(.DW(DW)) correct_stage (
    .received(received[DW-1:0]), .syndrome(syndrome), .parity(parity), .limit((PW + 1)'(CW)),
    .data(fixed), .single(single), .double(double)
  );
  secded_dec      #(.DW(DW)) reference (.code(received), .data(ref_data), .single(ref_single), .double(ref_double));

  // NARROW WORD IN THE FULL LAYOUT
  logic [NW-1:0]  narrow_data;
  logic [NCW-1:0] narrow_code, narrow_received;
  logic [CW-1:0]  wide;
  logic [PW-1:0]  wide_syndrome;
  logic           wide_parity;
  logic [DW-1:0]  wide_fixed;
  logic           wide_single, wide_double;

  secded_enc      #(.DW(NW)) narrow_encoder (.data(narrow_data), .code(narrow_code));

  assign wide = CW'(narrow_received[NW-1:0]) | CW'(narrow_received[NCW-2:NW]) << DW |
                CW'(narrow_received[NCW-1]) << (CW - 1);

  secded_syndrome #(.DW(DW)) wide_syndrome_stage (.code(wide), .syndrome(wide_syndrome), .parity(wide_parity));
  secded_correct  #(.DW(DW)) wide_correct_stage (
    .received(wide[DW-1:0]), .syndrome(wide_syndrome), .parity(wide_parity), .limit((PW + 1)'(NCW)),
    .data(wide_fixed), .single(wide_single), .double(wide_double)
  );

  // EXPECTED RESULTS
  // The syndrome of one error is the Hamming position of the bit, and zero for the overall parity bit.
  function automatic int position(int width, int bit_index);
    if (bit_index < width) return secded_pkg::pos(bit_index);
    if (bit_index < width + secded_pkg::pw(width)) return 1 << (bit_index - width);
    return 0;
  endfunction

  int count, errors, singles, doubles;

  task automatic report(input string what, input int first, input int second);
    errors++;
    if (errors <= 10) $display("tb_secded_stages DW=%0d: %s, errors at %0d and %0d", DW, what, first, second);
  endtask

  // first and second are bit indices, -1 for none
  task automatic check_full(input int first, input int second);
    logic [CW-1:0] mask;
    int            flips;
    mask  = '0;
    flips = 0;
    if (first >= 0)  begin mask[first]  = 1'b1; flips++; end
    if (second >= 0) begin mask[second] = 1'b1; flips++; end
    received = code ^ mask;
    #1;
    count++;
    if (fixed !== ref_data || single !== ref_single || double !== ref_double)
      report($sformatf("data %h: stages %h s%b d%b, secded_dec %h s%b d%b", data, fixed, single, double,
                       ref_data, ref_single, ref_double), first, second);
    case (flips)
      0: if (syndrome !== '0 || parity !== 1'b0 || fixed !== data || single !== 1'b0 || double !== 1'b0)
           report($sformatf("data %h: clean word gives %h s%b d%b", data, fixed, single, double), first, second);
      1: if (int'(syndrome) != position(DW, first) || parity !== 1'b1 || fixed !== data || single !== 1'b1 ||
             double !== 1'b0)
           report($sformatf("data %h: single error gives syndrome %0d, %h s%b d%b", data, syndrome, fixed,
                            single, double), first, second);
      default: if (parity !== 1'b0 || fixed !== received[DW-1:0] || single !== 1'b0 || double !== 1'b1)
           report($sformatf("data %h: double error gives %h s%b d%b", data, fixed, single, double), first, second);
    endcase
    singles += int'(single);
    doubles += int'(double);
  endtask

  task automatic check_narrow(input int first, input int second);
    logic [NCW-1:0] mask;
    logic [NW-1:0]  got;
    int             flips;
    mask  = '0;
    flips = 0;
    if (first >= 0)  begin mask[first]  = 1'b1; flips++; end
    if (second >= 0) begin mask[second] = 1'b1; flips++; end
    narrow_received = narrow_code ^ mask;
    #1;
    count++;
    got = wide_fixed[NW-1:0];
    case (flips)
      0: if (wide_syndrome !== '0 || got !== narrow_data || wide_single !== 1'b0 || wide_double !== 1'b0)
           report($sformatf("narrow data %h: clean word gives %h s%b d%b", narrow_data, got, wide_single,
                            wide_double), first, second);
      1: if (int'(wide_syndrome) != position(NW, first) || got !== narrow_data || wide_single !== 1'b1 ||
             wide_double !== 1'b0)
           report($sformatf("narrow data %h: single error gives syndrome %0d, %h s%b d%b", narrow_data,
                            wide_syndrome, got, wide_single, wide_double), first, second);
      default: if (got !== narrow_received[NW-1:0] || wide_single !== 1'b0 || wide_double !== 1'b1)
           report($sformatf("narrow data %h: double error gives %h s%b d%b", narrow_data, got, wide_single,
                            wide_double), first, second);
    endcase
    singles += int'(wide_single);
    doubles += int'(wide_double);
  endtask

  // Any received word is decoded by the table of the code, with the syndrome formed as the XOR of the
  // positions of the set bits.
  task automatic classify(input int width, input logic [63:0] word, output int syndrome_ref,
                          output logic parity_ref, output logic [63:0] data_ref, output logic single_ref,
                          output logic double_ref);
    int code_width;
    code_width   = secded_pkg::cw(width);
    syndrome_ref = 0;
    parity_ref   = 1'b0;
    for (int i = 0; i < code_width; i++)
      if (word[i]) begin
        syndrome_ref ^= position(width, i);
        parity_ref   ^= 1'b1;
      end
    data_ref   = word & ((64'd1 << width) - 1);
    single_ref = parity_ref && syndrome_ref < code_width;
    double_ref = parity_ref ? syndrome_ref >= code_width : syndrome_ref != 0;
    for (int j = 0; j < width; j++)
      if (single_ref && secded_pkg::pos(j) == syndrome_ref) data_ref[j] = !data_ref[j];
  endtask

  task automatic check_any(input int word);
    int          syndrome_ref;
    logic        parity_ref, single_ref, double_ref;
    logic [63:0] data_ref;

    received = CW'(word);
    #1;
    count++;
    classify(DW, 64'(received), syndrome_ref, parity_ref, data_ref, single_ref, double_ref);
    if (int'(syndrome) != syndrome_ref || parity !== parity_ref || fixed !== data_ref[DW-1:0] ||
        single !== single_ref || double !== double_ref || fixed !== ref_data || single !== ref_single ||
        double !== ref_double)
      report($sformatf("received %h: syndrome %0d, %h s%b d%b, expected %0d, %h s%b d%b", received, syndrome,
                       fixed, single, double, syndrome_ref, data_ref[DW-1:0], single_ref, double_ref), -1, -1);

    if (word < 2 ** NCW) begin
      narrow_received = NCW'(word);
      #1;
      count++;
      classify(NW, 64'(narrow_received), syndrome_ref, parity_ref, data_ref, single_ref, double_ref);
      if (int'(wide_syndrome) != syndrome_ref || wide_parity !== parity_ref ||
          wide_fixed[NW-1:0] !== data_ref[NW-1:0] || wide_single !== single_ref || wide_double !== double_ref)
        report($sformatf("narrow received %h: syndrome %0d, %h s%b d%b, expected %0d, %h s%b d%b",
                         narrow_received, wide_syndrome, wide_fixed[NW-1:0], wide_single, wide_double,
                         syndrome_ref, data_ref[NW-1:0], single_ref, double_ref), -1, -1);
    end
  endtask

  // SWEEP
  initial begin
    int expected;
    count   = 0;
    errors  = 0;
    singles = 0;
    doubles = 0;

    for (int value = 0; value < 2 ** DW; value++) begin
      data = DW'(value);
      #1;
      check_full(-1, -1);
      for (int a = 0; a < CW; a++) begin
        check_full(a, -1);
        for (int b = a + 1; b < CW; b++) check_full(a, b);
      end
    end

    for (int value = 0; value < 2 ** NW; value++) begin
      narrow_data = NW'(value);
      #1;
      check_narrow(-1, -1);
      for (int a = 0; a < NCW; a++) begin
        check_narrow(a, -1);
        for (int b = a + 1; b < NCW; b++) check_narrow(a, b);
      end
    end

    // every received word, which covers three and more errors and the limit of each layout
    for (int word = 0; word < 2 ** CW; word++) check_any(word);

    expected = (2 ** DW) * (1 + CW + CW * (CW - 1) / 2) + (2 ** NW) * (1 + NCW + NCW * (NCW - 1) / 2) +
               2 ** CW + 2 ** NCW;
    if (count != expected) $fatal(1, "tb_secded_stages DW=%0d: %0d words checked, %0d expected", DW, count, expected);
    if (errors != 0) $fatal(1, "tb_secded_stages DW=%0d: FAIL, %0d of %0d words differ", DW, errors, count);
    $display("tb_secded_stages DW=%0d CW=%0d NW=%0d: PASS, %0d words (%0d single, %0d double)", DW, CW, NW, count,
             singles, doubles);
    $finish;
  end

endmodule

`default_nettype wire
