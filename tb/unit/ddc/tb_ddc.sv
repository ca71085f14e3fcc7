// Unit testbench of the DDC against words written by the bit-exact model.
`default_nettype none

module tb_ddc;

  localparam int MAX_TICKS   = 65536;
  localparam int MAX_OUTPUTS = 32768;

  // FILES
  string dir;
  logic [287:0] stim [MAX_TICKS];
  logic [67:0]  expect_word [MAX_OUTPUTS];
  logic [63:0]  meta [9];
  logic [38:0]  nco_reads [64];
  logic [17:0]  coef_reads [64];

  // DUT
  logic             clk = 1'b0;
  logic             rst;
  logic [63:0]      tick;
  logic [11:0]      x;
  logic             x_ok;
  logic [1:0][31:0] prm_ftw;
  logic [1:0]       prm_half;
  logic             tx_valid, rx_valid;
  logic [31:0]      tx_start, rx_start;
  logic [15:0]      tx_len, rx_len;
  logic [7:0]       tx_banks, rx_banks;
  logic             nco_mp_req, nco_mp_we, nco_mp_ack;
  logic [9:0]       nco_mp_addr;
  logic [38:0]      nco_mp_wcode, nco_mp_rcode;
  logic             coef_mp_req, coef_mp_we, coef_mp_ack;
  logic [4:0]       coef_mp_addr;
  logic [17:0]      coef_mp_wcode, coef_mp_rcode;
  logic             ecc_single, ecc_double;
  logic             y_valid, y_ok;
  logic [15:0]      y_i, y_q;
  logic [31:0]      y_m;

  ddc #(.NCO_INIT("rtl/gen/nco_table.mem")) dut (.*);

  always #4.1667 clk = ~clk;

  // STIMULUS
  // Fields from the top of the 288-bit word, in the order of gen_ddc_vectors.py.
  logic [3:0]  upset;
  logic [15:0] upset_index;
  logic        tx_bank, rx_bank;

  task automatic apply(input logic [287:0] w);
    logic [287:0] v;
    v = w;
    {rst, x, x_ok, tx_valid, tx_start, tx_len, tx_bank, rx_valid, rx_start, rx_len, rx_bank,
     prm_ftw[0], prm_ftw[1], prm_half, coef_mp_req, coef_mp_we, coef_mp_addr, coef_mp_wcode,
     nco_mp_req, nco_mp_we, nco_mp_addr, nco_mp_wcode, upset, upset_index} = v[287:12];
    // The unused descriptor bank bits are the inverse of the DDC bit, so a wrong bit shows up.
    tx_banks = tx_bank ? 8'h04 : 8'hFB;
    rx_banks = rx_bank ? 8'h04 : 8'hFB;
  endtask

  logic [3:0] loader_kind = 4'd0;              // armed loader upset, 0 for none
  int         loader_target, loader_copy, loader_bit;
  int         loader_hits, loader_count;

  task automatic inject(input logic [3:0] kind, input logic [15:0] index);
    int hi, lo;
    hi = int'(index[15:6]);
    lo = int'(index[5:0]);
    case (kind)
      4'd1: dut.u_nco.u_table.flip(hi, lo);
      4'd2: dut.u_coef.u_table.flip(hi, lo);
      4'd3: dut.u_nco.g_bank[0].u_acc.upset(hi, lo);
      4'd4: dut.u_nco.g_bank[1].u_acc.upset(hi, lo);
      4'd5: dut.u_nco.u_seed.upset(hi, lo);
      4'd6: dut.u_hold.upset(hi, lo);
      4'd7: dut.u_coef.g_bank[1].g_tap[7].u_low.upset(hi, lo);
      4'd8: dut.u_coef.u_count.upset(hi, lo);
      default: begin
        loader_kind   = kind;
        loader_target = hi / 4;
        loader_copy   = hi % 4;
        loader_bit    = lo;
        loader_count++;
      end
    endcase
  endtask

  // LOADER UPSETS
  // Kinds 9 to 15 wait for the tick in which their stage of the coefficient loader holds the
  // target word, so that the upset would put a wrong word into the working copies.
  function automatic bit loader_ready();
    case (loader_kind)
      4'd9, 4'd12, 4'd13: return dut.u_coef.write_q && int'(dut.u_coef.load_address) == loader_target;
      4'd10, 4'd14:       return int'(dut.u_coef.ram_address) == loader_target;
      4'd11:              return int'(dut.u_coef.code_address) == loader_target;
      default:            return int'(dut.u_coef.read_address) == loader_target;
    endcase
  endfunction

  task automatic loader_upset();
    case (loader_kind)
      4'd9:    dut.u_coef.u_data.upset(loader_copy, loader_bit);
      4'd10:   dut.u_coef.u_ram_address.upset(loader_copy, loader_bit);
      4'd11:   dut.u_coef.u_code_address.upset(loader_copy, loader_bit);
      4'd12:   dut.u_coef.u_load_address.upset(loader_copy, loader_bit);
      4'd13:   dut.u_coef.u_write.upset(loader_copy, loader_bit);
      4'd14:   dut.u_coef.u_ram_clash.upset(loader_copy, loader_bit);
      default: dut.u_coef.read_address[loader_bit] = ~dut.u_coef.read_address[loader_bit];
    endcase
    loader_kind = 4'd0;
    loader_hits++;
  endtask

  // CHECKS
  // Outputs are looked up by m. Where the DUT is still warming up after a reset, only an output
  // flagged ok is compared, and it must then match.
  int   ticks, outputs, strict, errors, lenient, nco_count, coef_count, nco_seen, coef_seen, singles;
  int   strict_from, blackout_lo, blackout_hi, expected_strict;
  logic [31:0] m0;
  int          max_errors = 0;                // +max_errors=N shows more mismatches when debugging

  function automatic bit is_strict(int index);
    return index >= strict_from && !(index >= blackout_lo && index < blackout_hi);
  endfunction

  always @(posedge clk) begin
    if (!rst && y_valid) begin
      int index;
      index = int'(y_m - m0);
      if (index < 0 || index >= outputs) begin
        if (y_ok) begin
          $display("FAIL: output m %0d flagged ok outside the expected list", y_m);
          errors++;
        end
      end else if (is_strict(index) || y_ok) begin
        if ({y_ok, y_m, y_i, y_q} !== expect_word[index][64:0]) begin
          $display("FAIL: output %0d: got m %0d i %0d q %0d ok %0d, expected m %0d i %0d q %0d ok %0d",
                   index, y_m, $signed(y_i), $signed(y_q), y_ok, expect_word[index][63:32],
                   $signed(expect_word[index][31:16]), $signed(expect_word[index][15:0]),
                   expect_word[index][64]);
          errors++;
        end
        if (is_strict(index)) strict++;
        else                  lenient++;
      end
      if (errors > max_errors) begin
        $display("tb_ddc: 0 passed, 1 failed");
        $fatal(1, "first mismatch");
      end
    end
    if (!rst && nco_mp_ack) begin
      if (nco_seen >= nco_count || nco_mp_rcode !== nco_reads[nco_seen]) begin
        $display("FAIL: NCO table read %0d returned %h", nco_seen, nco_mp_rcode);
        $display("tb_ddc: 0 passed, 1 failed");
        $fatal(1, "maintenance read mismatch");
      end
      nco_seen++;
    end
    if (!rst && coef_mp_ack) begin
      if (coef_seen >= coef_count || coef_mp_rcode !== coef_reads[coef_seen]) begin
        $display("FAIL: coefficient table read %0d returned %h", coef_seen, coef_mp_rcode);
        $display("tb_ddc: 0 passed, 1 failed");
        $fatal(1, "maintenance read mismatch");
      end
      coef_seen++;
    end
    if (!rst && ecc_single) singles++;
    if (!rst && ecc_double) begin
      $display("FAIL: double error flagged");
      $display("tb_ddc: 0 passed, 1 failed");
      $fatal(1, "double error");
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = "build/ddc/unit";
    void'($value$plusargs("max_errors=%d", max_errors));
    $readmemh({dir, "/meta.hex"}, meta);
    ticks       = int'(meta[1]);
    outputs     = int'(meta[2]);
    m0          = meta[3][31:0];
    nco_count   = int'(meta[4]);
    coef_count  = int'(meta[5]);
    strict_from = int'(meta[6]);
    blackout_lo = int'(meta[7]);
    blackout_hi = int'(meta[8]);
    for (int i = 0; i < outputs; i++) if (is_strict(i)) expected_strict++;
    if (ticks > MAX_TICKS || outputs > MAX_OUTPUTS || outputs == 0) $fatal(1, "bad meta.hex");
    $readmemh({dir, "/stim.hex"}, stim, 0, ticks - 1);
    $readmemh({dir, "/expect.hex"}, expect_word, 0, outputs - 1);
    $readmemh({dir, "/nco_reads.hex"}, nco_reads, 0, nco_count - 1);
    $readmemh({dir, "/coef_reads.hex"}, coef_reads, 0, coef_count - 1);

    tick = meta[0];
    apply(stim[0]);
    for (int i = 0; i < ticks; i++) begin
      @(negedge clk);
      apply(stim[i]);
      tick = meta[0] + 64'(i);
      if (upset != 4'd0) inject(upset, upset_index);
      if (loader_kind != 4'd0 && loader_ready()) loader_upset();
    end

    // Drain the pipeline with samples flagged bad
    x_ok        = 1'b0;
    coef_mp_req = 1'b0;
    nco_mp_req  = 1'b0;
    for (int i = ticks; i < ticks + 64; i++) begin
      @(negedge clk);
      tick = meta[0] + 64'(i);
    end

    if (strict != expected_strict) begin
      $display("FAIL: %0d of %0d strictly checked outputs seen", strict, expected_strict);
      errors++;
    end
    if (nco_seen != nco_count || coef_seen != coef_count) begin
      $display("FAIL: maintenance reads answered %0d and %0d of %0d and %0d",
               nco_seen, coef_seen, nco_count, coef_count);
      errors++;
    end
    if (loader_hits != loader_count || loader_kind != 4'd0) begin
      $display("FAIL: %0d of %0d loader upsets applied", loader_hits, loader_count);
      errors++;
    end
    if (singles == 0) begin
      $display("FAIL: no corrected error flagged after the table upsets");
      errors++;
    end
    $display("tb_ddc: %0d outputs compared strictly, %0d flagged ok after a reset, %0d corrected reads, %0d loader upsets",
             strict, lenient, singles, loader_hits);
    if (errors != 0) begin
      $display("tb_ddc: 0 passed, 1 failed");
      $fatal(1, "failed");
    end
    $display("tb_ddc: 1 passed, 0 failed");
    $finish;
  end

endmodule

`default_nettype wire
