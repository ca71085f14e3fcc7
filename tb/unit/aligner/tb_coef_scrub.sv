// Repair of the coefficient working sets while maintenance reads arrive at the scrub rate.
`timescale 1ns/1ps
`default_nettype none

module tb_coef_scrub;

  localparam int REPAIR_TICKS = 40;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4.166 clk = ~clk;

  logic [1:0][4:0]       frac_sel = '0;
  logic [1:0][6:0][15:0] coef;
  logic                  ecc_double;
  logic                  mp_req = 1'b0;
  logic                  mp_we = 1'b0;
  logic                  mp_ack;
  logic [8:0]            mp_addr = '0;
  logic [21:0]           mp_wcode = '0;
  logic [21:0]           mp_rcode;
  logic [15:0]           enc_data;
  logic [21:0]           enc_code;

  secded_enc #(.DW(16)) encoder (.data(enc_data), .code(enc_code));

  aligner_coef dut (.*);

  function automatic logic [15:0] word_of(int bank, int tap);
    return 16'(16'h1000 + bank * 16'h100 + tap * 16'h11);
  endfunction

  function automatic logic [15:0] voted(int bank, int tap);
    logic [223:0] flat;
    flat = coef;
    return flat[(bank * 7 + tap) * 16 +: 16];
  endfunction

  // COPY ACCESS
  task automatic upset(int bank, int tap, int copy, int index);
    case (bank * 8 + tap)
      0:  dut.g_bank[0].g_tap[0].work.upset(copy, index);
      1:  dut.g_bank[0].g_tap[1].work.upset(copy, index);
      2:  dut.g_bank[0].g_tap[2].work.upset(copy, index);
      3:  dut.g_bank[0].g_tap[3].work.upset(copy, index);
      4:  dut.g_bank[0].g_tap[4].work.upset(copy, index);
      5:  dut.g_bank[0].g_tap[5].work.upset(copy, index);
      6:  dut.g_bank[0].g_tap[6].work.upset(copy, index);
      8:  dut.g_bank[1].g_tap[0].work.upset(copy, index);
      9:  dut.g_bank[1].g_tap[1].work.upset(copy, index);
      10: dut.g_bank[1].g_tap[2].work.upset(copy, index);
      11: dut.g_bank[1].g_tap[3].work.upset(copy, index);
      12: dut.g_bank[1].g_tap[4].work.upset(copy, index);
      13: dut.g_bank[1].g_tap[5].work.upset(copy, index);
      default: dut.g_bank[1].g_tap[6].work.upset(copy, index);
    endcase
  endtask

  function automatic logic [15:0] copy_a(int bank, int tap);
    case (bank * 8 + tap)
      0:  return dut.g_bank[0].g_tap[0].work.copy_a;
      1:  return dut.g_bank[0].g_tap[1].work.copy_a;
      2:  return dut.g_bank[0].g_tap[2].work.copy_a;
      3:  return dut.g_bank[0].g_tap[3].work.copy_a;
      4:  return dut.g_bank[0].g_tap[4].work.copy_a;
      5:  return dut.g_bank[0].g_tap[5].work.copy_a;
      6:  return dut.g_bank[0].g_tap[6].work.copy_a;
      8:  return dut.g_bank[1].g_tap[0].work.copy_a;
      9:  return dut.g_bank[1].g_tap[1].work.copy_a;
      10: return dut.g_bank[1].g_tap[2].work.copy_a;
      11: return dut.g_bank[1].g_tap[3].work.copy_a;
      12: return dut.g_bank[1].g_tap[4].work.copy_a;
      13: return dut.g_bank[1].g_tap[5].work.copy_a;
      default: return dut.g_bank[1].g_tap[6].work.copy_a;
    endcase
  endfunction

  task automatic write_word(int address, logic [15:0] data);
    enc_data = data;
    #1;
    @(negedge clk);
    mp_req   = 1'b1;
    mp_we    = 1'b1;
    mp_addr  = 9'(address);
    mp_wcode = enc_code;
    @(negedge clk);
    mp_req = 1'b0;
    mp_we  = 1'b0;
    repeat (6) @(negedge clk);
  endtask

  // SCRUB-RATE READS
  // One read every 8 ticks, the scrubber's rate on a clean word.
  bit scrub_on = 1'b0;
  int phase = 0;

  always @(negedge clk)
    if (scrub_on) begin
      phase++;
      mp_req  <= phase % 8 == 0;
      mp_we   <= 1'b0;
      mp_addr <= 9'(phase / 8);
    end

  int errors = 0;
  int left;
  int bank;
  int tap;

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int b = 0; b < 2; b++)
      for (int t = 0; t < 7; t++) write_word(b * 256 + t, word_of(b, t));
    repeat (40) @(negedge clk);
    for (int b = 0; b < 2; b++)
      for (int t = 0; t < 7; t++)
        if (voted(b, t) !== word_of(b, t)) begin
          $display("tb_coef_scrub: set-up word bank %0d tap %0d is %h", b, t, voted(b, t));
          errors++;
        end

    // COPY UPSETS UNDER SCRUB READS
    for (int start = 0; start < 8; start++) begin
      phase = start;
      scrub_on = 1'b1;
      repeat (64) @(negedge clk);
      for (int b = 0; b < 2; b++)
        for (int t = 0; t < 7; t++) upset(b, t, 0, 3);
      repeat (REPAIR_TICKS) @(negedge clk);
      left = 0;
      for (int b = 0; b < 2; b++)
        for (int t = 0; t < 7; t++) if (copy_a(b, t) !== word_of(b, t)) left++;
      if (left != 0) begin
        $display("tb_coef_scrub: read phase %0d, %0d of 14 upset copies left after %0d ticks",
                 start, left, REPAIR_TICKS);
        errors++;
      end
      scrub_on = 1'b0;
      @(negedge clk);
      mp_req = 1'b0;
      repeat (40) @(negedge clk);
    end

    // LOADER UPSET UNDER SCRUB READS
    // Every loaded tap is sent once into another tap, which must get its own word back.
    for (int target = 0; target < 14; target++) begin
      bank = target / 7;
      tap  = target % 7;
      phase = target;
      scrub_on = 1'b1;
      repeat (64) @(negedge clk);
      forever begin
        @(negedge clk);
        if (dut.load && dut.load_step != 4'(bank * 8 + tap)) begin
          dut.load_step = 4'(bank * 8 + tap);
          break;
        end
      end
      repeat (REPAIR_TICKS) @(negedge clk);
      if (voted(bank, tap) !== word_of(bank, tap)) begin
        $display("tb_coef_scrub: bank %0d tap %0d still %h after a loader upset and %0d ticks",
                 bank, tap, voted(bank, tap), REPAIR_TICKS);
        errors++;
      end
      scrub_on = 1'b0;
      @(negedge clk);
      mp_req = 1'b0;
      repeat (40) @(negedge clk);
    end

    if (errors == 0) $display("tb_coef_scrub: PASS");
    else             $display("tb_coef_scrub: FAIL, %0d errors", errors);
    $finish;
  end

endmodule

`default_nettype wire
