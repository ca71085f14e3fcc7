// Digital down-converter and half-band decimator of one channel.
`default_nettype none

/* verilator lint_off UNUSEDSIGNAL */
module ddc #(
  parameter NCO_INIT = "rtl/gen/nco_table.mem"
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [63:0]      tick,

  input  logic [11:0]      x,
  input  logic             x_ok,

  input  logic [1:0][31:0] prm_ftw,
  input  logic [1:0]       prm_half,

  input  logic             tx_valid,
  input  logic [31:0]      tx_start,
  input  logic [15:0]      tx_len,
  input  logic [7:0]       tx_banks,
  input  logic             rx_valid,
  input  logic [31:0]      rx_start,
  input  logic [15:0]      rx_len,
  input  logic [7:0]       rx_banks,

  input  logic             nco_mp_req,
  input  logic             nco_mp_we,
  input  logic [9:0]       nco_mp_addr,
  input  logic [38:0]      nco_mp_wcode,
  output logic             nco_mp_ack,
  output logic [38:0]      nco_mp_rcode,

  input  logic             coef_mp_req,
  input  logic             coef_mp_we,
  input  logic [4:0]       coef_mp_addr,
  input  logic [17:0]      coef_mp_wcode,
  output logic             coef_mp_ack,
  output logic [17:0]      coef_mp_rcode,

  output logic             ecc_single,
  output logic             ecc_double,

  output logic             y_valid,
  output logic [15:0]      y_i,
  output logic [15:0]      y_q,
  output logic [31:0]      y_m,
  output logic             y_ok
);
/* verilator lint_on UNUSEDSIGNAL */

  localparam int LAT_CAPTURE = bf_pkg::LAT_CAPTURE;
  localparam int LEAD        = LAT_CAPTURE - 7;   // NCO accumulators run this far behind the tick
  localparam int LAT_DDC     = LEAD + 21;         // y[m] leaves in the cycle where tick == 2m + LAT_DDC
  localparam int CLAIM       = 32;                // an event takes its bank from input 2 * start - CLAIM
  localparam logic [31:0] BASE_OFFSET = 32'(LEAD - 2 - CLAIM);
  localparam logic        U_FLIP      = 1'((LEAD + 10) & 1);
  localparam logic        V_FLIP      = 1'((LEAD + 11) & 1);

  // BANK PER SAMPLE
  // Ranges are checked two ticks ahead from registered descriptors, which hold still long before
  // their claim point. Outside every range the bank of the last event holds.
  logic        tx_on_q [1:2];
  logic        rx_on_q [1:2];
  logic [31:0] tx_base_q;
  logic [31:0] rx_base_q;
  logic [17:0] tx_limit_q [1:2];
  logic [17:0] rx_limit_q [1:2];
  logic        tx_bank_q [1:3];
  logic        rx_bank_q [1:3];
  logic [31:0] tx_offset_q;
  logic [31:0] rx_offset_q;
  logic        in_tx_q;
  logic        in_rx_q;
  logic        bank;
  logic        hold;

  // Every field moves as one snapshot, so a descriptor change cannot pair a new flag with an old range.
  // The range test splits the offset into a zero test of the top bits and an 18-bit compare, which
  // keeps the compare chain short. The offset stays registered whole, because the tick arrives
  // from the sequencer's voter across the chip.
  always_ff @(posedge clk) begin
    tx_on_q[1]    <= tx_valid;
    rx_on_q[1]    <= rx_valid;
    tx_base_q     <= {tx_start[30:0], 1'b0} + BASE_OFFSET;
    rx_base_q     <= {rx_start[30:0], 1'b0} + BASE_OFFSET;
    tx_limit_q[1] <= {1'b0, tx_len, 1'b0} + 18'(CLAIM);
    rx_limit_q[1] <= {1'b0, rx_len, 1'b0} + 18'(CLAIM);
    tx_bank_q[1]  <= tx_banks[bf_pkg::G_DDC];
    rx_bank_q[1]  <= rx_banks[bf_pkg::G_DDC];

    tx_offset_q   <= tick[31:0] - tx_base_q;
    rx_offset_q   <= tick[31:0] - rx_base_q;
    tx_on_q[2]    <= tx_on_q[1];
    rx_on_q[2]    <= rx_on_q[1];
    tx_limit_q[2] <= tx_limit_q[1];
    rx_limit_q[2] <= rx_limit_q[1];
    tx_bank_q[2]  <= tx_bank_q[1];
    rx_bank_q[2]  <= rx_bank_q[1];

    in_tx_q       <= tx_on_q[2] && tx_offset_q[31:18] == '0 && tx_offset_q[17:0] < tx_limit_q[2];
    in_rx_q       <= rx_on_q[2] && rx_offset_q[31:18] == '0 && rx_offset_q[17:0] < rx_limit_q[2];
    tx_bank_q[3]  <= tx_bank_q[2];
    rx_bank_q[3]  <= rx_bank_q[2];
  end

  assign bank = in_rx_q ? rx_bank_q[3] : in_tx_q ? tx_bank_q[3] : hold;

  tmr_reg #(.W(1)) u_hold (.clk, .rst, .en(1'b1), .d(bank), .q(hold));

  // NCO
  logic        seeded;
  logic        loaded;
  logic [17:0] cos_word;
  logic [17:0] nsin_word;
  logic        nco_single;
  logic        nco_double;

  // The NCO reads the tick through three registers of its own, so that the tick's long route from
  // the sequencer ends in a register and the seed decode and accumulator load stay local. It runs
  // on tick - 1 with a lead one smaller, which names the same sample: its outputs still belong to
  // sample tick - LEAD - 8 and its bank input to sample tick - LEAD. A time step reaches the NCO
  // one tick later than the rest of the channel.
  logic [31:0] nco_tick;

  tmr_reload_reg #(.W(32)) u_nco_tick (.clk, .rst, .en(1'b1), .d(tick[31:0]), .q(nco_tick));

  ddc_nco #(.LEAD(LEAD - 1), .NCO_INIT(NCO_INIT)) u_nco (
    .clk, .rst, .tick(nco_tick), .ftw(prm_ftw), .bank, .seeded,
    .cos_out(cos_word), .nsin_out(nsin_word),
    .mp_req(nco_mp_req), .mp_we(nco_mp_we), .mp_addr(nco_mp_addr), .mp_wcode(nco_mp_wcode),
    .mp_ack(nco_mp_ack), .mp_rcode(nco_mp_rcode),
    .ecc_single(nco_single), .ecc_double(nco_double)
  );

  // SAMPLE PIPELINE
  logic       bank_q [1:10];
  logic       ready_q [1:7];

  always_ff @(posedge clk) begin
    bank_q[1]  <= bank;
    ready_q[1] <= seeded && loaded;
    for (int i = 2; i <= 10; i++) bank_q[i] <= bank_q[i-1];
    for (int i = 2; i <= 7; i++) ready_q[i] <= ready_q[i-1];
  end

  // MIXER
  logic signed [11:0] x_q;
  logic               ok_q [8:10];
  logic signed [29:0] mix_i_q;
  logic signed [29:0] mix_q_q;
  logic signed [17:0] mix_i_round;
  logic signed [17:0] mix_q_round;
  logic signed [16:0] z_i_q;
  logic signed [16:0] z_q_q;

  function automatic logic signed [16:0] sat17(input logic [17:0] value);
    case (value[17:16])
      2'b01:   return 17'h0FFFF;
      2'b10:   return 17'h10000;
      default: return value[16:0];
    endcase
  endfunction

  always_ff @(posedge clk) begin
    x_q     <= x;
    ok_q[8] <= x_ok && ready_q[7];
    mix_i_q <= x_q * $signed(cos_word);
    mix_q_q <= x_q * $signed(nsin_word);
    ok_q[9] <= ok_q[8];
  end

  assign mix_i_round = 18'((mix_i_q + 30'sd2048) >>> 12);
  assign mix_q_round = 18'((mix_q_q + 30'sd2048) >>> 12);

  always_ff @(posedge clk) begin
    z_i_q    <= sat17(mix_i_round);
    z_q_q    <= sat17(mix_q_round);
    ok_q[10] <= ok_q[9];
  end

  // POLYPHASE LINES
  // Each line carries one input parity, I then Q of a sample on consecutive ticks, so the same taps
  // read the I pairs on one tick and the Q pairs on the next.
  logic               u_odd;
  logic               v_odd;
  logic signed [16:0] q_last_q;
  logic signed [16:0] even_q [32];
  logic signed [16:0] odd_q [31];

  assign u_odd = tick[0] ^ U_FLIP;
  assign v_odd = tick[0] ^ V_FLIP;

  always_ff @(posedge clk) begin
    q_last_q  <= z_q_q;
    even_q[0] <= u_odd ? q_last_q : z_i_q;
    odd_q[0]  <= u_odd ? z_i_q : q_last_q;
    for (int j = 1; j < 32; j++) even_q[j] <= even_q[j-1];
    for (int j = 1; j < 31; j++) odd_q[j] <= odd_q[j-1];
  end

  // SPAN STATUS
  // Good samples are counted in a run counter that saturates at 31. The span of HALF 1 ends at the
  // newest sample, the span of HALF 0 one sample earlier.
  logic [4:0] ok_run_q;
  logic       ok_full_q;

  always_ff @(posedge clk) begin
    if (!ok_q[10])              ok_run_q <= 5'd0;
    else if (ok_run_q != 5'd31) ok_run_q <= ok_run_q + 5'd1;
    ok_full_q <= &ok_run_q;
  end

  // OUTPUT BANK
  logic out_bank_q;
  logic out_half_q;

  always_ff @(posedge clk) begin
    if (!v_odd) begin
      out_bank_q <= bank_q[10];
      out_half_q <= prm_half[bank_q[10]];
    end
  end

  // PRE-ADD AND COEFFICIENTS
  logic [1:0][7:0][17:0] coef;
  logic [7:0][17:0]      coef_bank;
  logic signed [17:0]    pair_q [8];
  logic signed [17:0]    coef_q [8];
  logic [3:1]            half_q;
  logic                  span_ok;
  logic [8:1]            span_ok_q;
  logic [7:1]            first_q;

  assign coef_bank = out_bank_q ? coef[1] : coef[0];
  assign span_ok   = out_half_q ? &ok_run_q : ok_full_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (out_half_q) pair_q[k] <= 18'(odd_q[2*k]) + 18'(odd_q[30-2*k]);
      else            pair_q[k] <= 18'(even_q[1+2*k]) + 18'(even_q[31-2*k]);
      coef_q[k] <= $signed(coef_bank[k]);
    end
    half_q[1]    <= out_half_q;
    span_ok_q[1] <= span_ok && loaded;
    first_q[1]   <= v_odd;
    for (int i = 2; i <= 8; i++) span_ok_q[i] <= span_ok_q[i-1];
    for (int i = 2; i <= 7; i++) first_q[i] <= first_q[i-1];
    for (int i = 2; i <= 3; i++) half_q[i] <= half_q[i-1];
  end

  // TAPS
  logic signed [35:0] product [8];
  logic signed [27:0] product_q [8];

  for (genvar k = 0; k < 8; k++) begin : g_tap
    assign product[k] = pair_q[k] * coef_q[k];

    always_ff @(posedge clk) begin
      product_q[k] <= product[k][35:8];
    end
  end

  // ADDER TREE
  logic signed [28:0] sum1 [4];
  logic signed [29:0] sum2_q [2];
  logic signed [30:0] sum3_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] sum4_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] centre;
  logic signed [17:0] centre_step_q;

  // The centre sample is taken three taps further down its line, where it arrives as the sum of
  // the other taps is ready, instead of being carried along in its own delay registers.
  assign centre = half_q[3] ? even_q[18] : odd_q[19];

  // The first two adder levels share one stage to save the 116 flip-flops between them. A 16-bit
  // register at the output (y_late_q) keeps the latency.
  logic [28:0] sum2_high [2];

  for (genvar i = 0; i < 4; i++) begin : g_sum1
    assign sum1[i] = 29'(product_q[2*i]) + 29'(product_q[2*i+1]);
  end

  // The second level adds bit 0 outside its carry chain, because yosys would otherwise merge both
  // levels into one four-input sum and build it from LUT full adders.
  for (genvar i = 0; i < 2; i++) begin : g_sum2
    assign sum2_high[i] = {sum1[2*i][28], sum1[2*i][28:1]} + {sum1[2*i+1][28], sum1[2*i+1][28:1]}
                        + 29'(sum1[2*i][0] & sum1[2*i+1][0]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) sum2_q[i] <= {sum2_high[i], sum1[2*i][0] ^ sum1[2*i+1][0]};
    sum3_q        <= 31'(sum2_q[0]) + 31'(sum2_q[1]);
    centre_step_q <= 18'(centre) + 18'sd2;
    sum4_q        <= 32'(sum3_q) + (32'(centre_step_q) <<< 9);
  end

  // ROUND AND SATURATE
  logic signed [20:0] y_round;
  logic signed [15:0] y_sat_q;
  logic signed [15:0] y_late_q;
  logic signed [15:0] y_first_q;

  assign y_round = sum4_q[31:11];

  always_ff @(posedge clk) begin
    if (y_round[20:15] == '0 || y_round[20:15] == '1) y_sat_q <= y_round[15:0];
    else if (y_round[20])                            y_sat_q <= 16'h8000;
    else                                             y_sat_q <= 16'h7FFF;
    y_late_q <= y_sat_q;
    if (first_q[7]) y_first_q <= y_late_q;
  end

  // OUTPUT
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] y_tick;
  /* verilator lint_on UNUSEDSIGNAL */

  assign y_tick = tick[32:0] - 33'(LAT_DDC - 1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) y_valid <= 1'b0;
    else     y_valid <= !first_q[7];
  end

  always_ff @(posedge clk) begin
    if (!first_q[7]) begin
      y_i  <= y_first_q;
      y_q  <= y_late_q;
      y_m  <= y_tick[32:1];
      y_ok <= span_ok_q[8];
    end
  end

  // STATUS
  logic coef_single;
  logic coef_double;

  always_ff @(posedge clk) begin
    ecc_single <= nco_single || coef_single;
    ecc_double <= nco_double || coef_double;
  end

  ddc_coef u_coef (
    .clk, .rst, .coef, .loaded,
    .mp_req(coef_mp_req), .mp_we(coef_mp_we), .mp_addr(coef_mp_addr), .mp_wcode(coef_mp_wcode),
    .mp_ack(coef_mp_ack), .mp_rcode(coef_mp_rcode),
    .ecc_single(coef_single), .ecc_double(coef_double)
  );

endmodule

`default_nettype wire
