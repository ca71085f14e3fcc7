// Repair of the coefficient working sets while maintenance reads arrive at the scrub rate.
`timescale 1ns/1ps
`default_nettype none

module tb_coef_scrub #(
  parameter TABLE_INIT = "rtl/gen/fracdelay_table.mem"
);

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

  aligner_coef #(.COEF_INIT(TABLE_INIT)) dut (.*);

  // POWER-UP SETS
  // Set 0 of each bank (FRAC_SEL after reset), decoded here from the committed image.
  logic [21:0] image [512];
  logic [21:0] init_code;
  logic [15:0] init_data;
  logic        init_single, init_double;

  secded_dec #(.DW(16)) init_decoder (.code(init_code), .data(init_data), .single(init_single),
                                      .double(init_double));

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

  // Copies c, b and a of a working register, most significant first.
  `define COPIES(r) {r.copy_c, r.copy_b, r.copy_a}

  function automatic logic [47:0] copies(int bank, int tap);
    case (bank * 8 + tap)
      0:       return `COPIES(dut.g_bank[0].g_tap[0].work);
      1:       return `COPIES(dut.g_bank[0].g_tap[1].work);
      2:       return `COPIES(dut.g_bank[0].g_tap[2].work);
      3:       return `COPIES(dut.g_bank[0].g_tap[3].work);
      4:       return `COPIES(dut.g_bank[0].g_tap[4].work);
      5:       return `COPIES(dut.g_bank[0].g_tap[5].work);
      6:       return `COPIES(dut.g_bank[0].g_tap[6].work);
      8:       return `COPIES(dut.g_bank[1].g_tap[0].work);
      9:       return `COPIES(dut.g_bank[1].g_tap[1].work);
      10:      return `COPIES(dut.g_bank[1].g_tap[2].work);
      11:      return `COPIES(dut.g_bank[1].g_tap[3].work);
      12:      return `COPIES(dut.g_bank[1].g_tap[4].work);
      13:      return `COPIES(dut.g_bank[1].g_tap[5].work);
      default: return `COPIES(dut.g_bank[1].g_tap[6].work);
    endcase
  endfunction

  `undef COPIES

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

  // LOADER UPSETS
  // Each loader register is upset in one copy in a tick where a single flip-flop would put a
  // wrong word into a working set: a decoded word or target as it loads, a load flag set on a
  // skipped word, a skip flag cleared on a host read, a target moved to another tap, a read
  // address moved to another set. No copy of any set may take a wrong word.
  string loader_names [9] = '{"step", "rd_addr", "ram_addr", "code_addr", "ram_skip",
                              "code_skip", "load", "load_step", "load_data"};

  function automatic bit loader_ready(int register);
    case (register)
      0:       return 1'b1;
      1:       return !dut.rd_host;
      2:       return !dut.ram_skip && dut.ram_addr[2:0] < 3'd6;
      3:       return !dut.code_skip && dut.code_addr[2:0] < 3'd6;
      4:       return dut.ram_skip;
      5:       return dut.code_skip;
      6:       return !dut.load && dut.load_step[2:0] != 3'd7;
      default: return dut.load;
    endcase
  endfunction

  task automatic loader_upset(int register, int copy);
    case (register)
      0:       dut.u_step.upset(copy, 1);
      1:       dut.rd_addr[3] = ~dut.rd_addr[3];
      2:       dut.u_ram_addr.upset(copy, 0);
      3:       dut.u_code_addr.upset(copy, 0);
      4:       dut.u_ram_skip.upset(copy, 0);
      5:       dut.u_code_skip.upset(copy, 0);
      6:       dut.u_load.upset(copy, 0);
      7:       dut.u_load_step.upset(copy, 3);
      default: dut.u_load_data.upset(copy, 9);
    endcase
  endtask

  int errors = 0;
  int left;
  int waited;
  int wrong;
  logic [47:0] held;

  initial begin
    $readmemh("rtl/gen/fracdelay_table.mem", image);
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (REPAIR_TICKS) @(negedge clk);
    for (int b = 0; b < 2; b++)
      for (int t = 0; t < 7; t++) begin
        init_code = image[256 * b + t];
        #1;
        if (voted(b, t) !== init_data || init_data == '0) begin
          $display("tb_coef_scrub: power-up set bank %0d tap %0d is %h, expected %h", b, t, voted(b, t), init_data);
          errors++;
        end
      end

    // Set 1 holds other valid words, so that a read of the wrong set is seen.
    for (int b = 0; b < 2; b++)
      for (int t = 0; t < 7; t++) begin
        write_word(b * 256 + t, word_of(b, t));
        write_word(b * 256 + 8 + t, ~word_of(b, t));
      end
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
        for (int t = 0; t < 7; t++) begin
          held = copies(b, t);
          if (held[15:0] !== word_of(b, t)) left++;
        end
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

    // LOADER UPSETS UNDER SCRUB READS
    for (int k = 0; k < 9; k++)
      for (int copy = 0; copy < 3; copy++) begin
        phase = 3 * k + copy;
        scrub_on = 1'b1;
        repeat (64) @(negedge clk);
        waited = 0;
        while (!loader_ready(k) && waited < 200) begin
          @(negedge clk);
          waited++;
        end
        if (waited == 200) begin
          $display("tb_coef_scrub: %s never reached its upset tick", loader_names[k]);
          errors++;
        end
        loader_upset(k, copy);
        wrong = 0;
        for (int i = 0; i < REPAIR_TICKS; i++) begin
          @(negedge clk);
          for (int b = 0; b < 2; b++)
            for (int t = 0; t < 7; t++)
              if (copies(b, t) !== {3{word_of(b, t)}}) wrong++;
        end
        if (wrong != 0) begin
          $display("tb_coef_scrub: %s copy %0d upset, a wrong working copy in %0d register ticks of %0d",
                   loader_names[k], copy, wrong, 14 * REPAIR_TICKS);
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
