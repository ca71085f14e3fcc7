// Time-tied NCO of the DDC: banked phase accumulators, quarter-wave table and Taylor step.
`default_nettype none

module ddc_nco #(
  parameter int LEAD     = 18,                      // accumulator runs LEAD ticks behind the sample index
  parameter     NCO_INIT = "rtl/gen/nco_table.mem"
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [31:0]     tick,
  input  logic [1:0][31:0] ftw,
  input  logic            bank,       // bank of sample tick - LEAD
  output logic            seeded,     // both accumulators loaded since reset
  output logic [17:0]     cos_out,    // scale 2^17, sample tick - LEAD - 8
  output logic [17:0]     nsin_out,

  input  logic            mp_req,
  input  logic            mp_we,
  input  logic [9:0]      mp_addr,
  input  logic [38:0]     mp_wcode,
  output logic            mp_ack,
  output logic [38:0]     mp_rcode,

  output logic            ecc_single,
  output logic            ecc_double
);

  if (LEAD < 1 || LEAD > 64) begin : g_bad_lead
    $error("ddc_nco: LEAD must lie in 1..64");
  end

  // SEED ENGINE
  // Every 64 ticks one bank is reseeded with FTW * n by a bit-serial multiply over ticks 1..32 of
  // the period and loaded at tick 63, so each bank is rebuilt from the time counter every 128 ticks.
  logic [5:0]  step;
  logic        seed_bank;
  logic [31:0] seed_index;
  logic        seed_bit;
  logic [31:0] seed_sum;
  logic [31:0] seed_d;
  logic [31:0] seed_q;
  logic [31:0] seed_lead;
  logic        seed_en;

  assign step       = tick[5:0];
  assign seed_bank  = tick[6];
  assign seed_index = {tick[31:6], 6'(64 - LEAD)};
  assign seed_en    = step >= 6'd1 && step <= 6'd32;
  assign seed_sum   = seed_bit ? ftw[seed_bank] : 32'd0;
  assign seed_d     = {seed_lead[30:0], 1'b0} + seed_sum;

  tmr_reg #(.W(1)) u_seed_bit (
    .clk, .rst, .en(1'b1), .d(seed_index[~step[4:0]]), .q(seed_bit)
  );

  // The product starts afresh at tick 1 of every period and each step loads the vote, so the
  // copies hold by clock enable between periods and need no voted feedback.
  tmr_reload_reg #(.W(32)) u_seed (
    .clk, .rst, .en(seed_en), .d(seed_d), .q(seed_q)
  );

  // The product is cleared ahead of the adder at tick 1, which folds the clear into the voter
  // LUT. The accumulator load at tick 63 reads the same gated value.
  assign seed_lead = (step == 6'd1) ? 32'd0 : seed_q;

  // A load counts as a seed only once a whole period has run since reset.
  logic seed_valid;

  tmr_reload_reg #(.W(1)) u_seed_valid (.clk, .rst, .en(step == 6'd0), .d(1'b1), .q(seed_valid));

  // ACCUMULATORS
  logic [1:0][31:0] acc_q;
  logic [1:0]       loaded_q;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic load;
    assign load = step == 6'd63 && seed_bank == 1'(b);

    tmr_reg #(.W(32)) u_acc (
      .clk, .rst, .en(1'b1), .d(load ? seed_lead : acc_q[b] + ftw[b]), .q(acc_q[b])
    );

    tmr_reload_reg #(.W(1)) u_loaded (
      .clk, .rst, .en(load && seed_valid), .d(1'b1), .q(loaded_q[b])
    );
  end

  assign seeded = &loaded_q;

  // PHASE
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] phase_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    phase_q <= acc_q[bank];
  end

  // TABLE
  logic        mp_req_q;
  logic        mp_read_q;
  logic        mp_we_q;
  logic [9:0]  mp_addr_q;
  logic [38:0] mp_wcode_q;
  logic [38:0] table_word;
  logic [38:0] mp_word;

  // Request, write flag, address and read flags are voted, as in ddc_coef.
  tmr_reg #(.W(12)) u_request (
    .clk, .rst, .en(1'b1), .d({mp_req, mp_we, mp_addr}), .q({mp_req_q, mp_we_q, mp_addr_q})
  );

  tmr_reg #(.W(2)) u_read (
    .clk, .rst, .en(1'b1), .d({mp_req_q && !mp_we_q, mp_read_q}), .q({mp_read_q, mp_ack})
  );

  always_ff @(posedge clk) begin
    mp_wcode_q <= mp_wcode;
    mp_rcode   <= mp_word;
  end

  ram_tdp #(.DEPTH(1024), .WIDTH(39), .INIT_FILE(NCO_INIT)) u_table (
    .clk_a(clk), .en_a(1'b1), .we_a(1'b0), .addr_a(phase_q[29:20]), .wdata_a('0), .rdata_a(table_word),
    .clk_b(clk), .en_b(mp_req_q), .we_b(mp_we_q), .addr_b(mp_addr_q), .wdata_b(mp_wcode_q),
    .rdata_b(mp_word)
  );

  // TAYLOR STEP
  // The step is 2 pi times the phase offset from the centre of the table entry, in units of 2^-27 rad.
  logic [1:0]         quadrant_q [2:4];
  logic signed [14:0] offset_q [2:3];
  logic signed [22:0] step_a_q;
  logic signed [18:0] step_b_q;
  logic signed [17:0] step_q;

  always_ff @(posedge clk) begin
    quadrant_q[2] <= phase_q[31:30];
    quadrant_q[3] <= quadrant_q[2];
    quadrant_q[4] <= quadrant_q[3];
    offset_q[2]   <= $signed({~phase_q[19], phase_q[18:5]});
    offset_q[3]   <= offset_q[2];
    step_a_q      <= (23'(offset_q[3]) <<< 7) + (23'(offset_q[3]) <<< 6);
    step_b_q      <= (19'(offset_q[3]) <<< 3) + 19'(offset_q[3]);
    step_q        <= 18'((24'(step_a_q) + 24'(step_b_q)) >>> 5);
  end

  // DECODE
  logic [38:0] code_q;
  logic [31:0] data;
  logic [31:0] data_q;
  logic        single;
  logic        double;

  secded_dec #(.DW(32)) u_dec (.code(code_q), .data, .single, .double);

  always_ff @(posedge clk) begin
    code_q     <= table_word;
    data_q     <= data;
    ecc_single <= single;
    ecc_double <= double;
  end

  // QUADRANT MAP
  // The quadrant picks a magnitude and a sign for each word. The negation is an inversion in the
  // selecting LUT and a carry-in, so each word takes one LUT a bit and one carry chain.
  logic [16:0]        nsin_magnitude;
  logic [16:0]        cos_magnitude;
  logic               nsin_negative;
  logic               cos_negative;
  logic signed [16:0] nsin_q [5:6];
  logic signed [16:0] cos_q [5:6];

  assign nsin_magnitude = {1'b0, quadrant_q[4][0] ? data_q[15:0] : data_q[31:16]};
  assign cos_magnitude  = {1'b0, quadrant_q[4][0] ? data_q[31:16] : data_q[15:0]};
  assign nsin_negative  = !quadrant_q[4][1];
  assign cos_negative   = quadrant_q[4][1] ^ quadrant_q[4][0];

  always_ff @(posedge clk) begin
    nsin_q[5] <= (nsin_magnitude ^ {17{nsin_negative}}) + 17'(nsin_negative);
    cos_q[5]  <= (cos_magnitude ^ {17{cos_negative}}) + 17'(cos_negative);
    nsin_q[6] <= nsin_q[5];
    cos_q[6]  <= cos_q[5];
  end

  // CORRECTION
  // Each rounded step term is formed one cycle before it is added, to keep the carry chains short.
  logic signed [34:0] cos_step_q;
  logic signed [34:0] nsin_step_q;
  logic signed [35:0] nsin_step_sum;
  logic signed [35:0] cos_step_sum;
  logic signed [9:0]  nsin_step_round_q;
  logic signed [9:0]  cos_step_round_q;
  logic signed [16:0] nsin_base_q;
  logic signed [16:0] cos_base_q;
  logic signed [18:0] nsin_sum;
  logic signed [18:0] cos_sum;

  always_ff @(posedge clk) begin
    cos_step_q  <= step_q * cos_q[5];
    nsin_step_q <= step_q * nsin_q[5];
  end

  assign nsin_step_sum = 36'sd33554432 - 36'(cos_step_q);
  assign cos_step_sum  = 36'sd33554432 + 36'(nsin_step_q);

  always_ff @(posedge clk) begin
    nsin_step_round_q <= 10'(nsin_step_sum >>> 26);
    cos_step_round_q  <= 10'(cos_step_sum >>> 26);
    nsin_base_q       <= nsin_q[6];
    cos_base_q        <= cos_q[6];
  end

  assign nsin_sum = (19'(nsin_base_q) <<< 1) + 19'(nsin_step_round_q);
  assign cos_sum  = (19'(cos_base_q) <<< 1) + 19'(cos_step_round_q);

  // Overflow shows in the two top bits, so the saturation needs no comparator.
  function automatic logic [17:0] sat18(input logic [18:0] value);
    case (value[18:17])
      2'b01:   return 18'h1FFFF;
      2'b10:   return 18'h20000;
      default: return value[17:0];
    endcase
  endfunction

  always_ff @(posedge clk) begin
    nsin_out <= sat18(nsin_sum);
    cos_out  <= sat18(cos_sum);
  end

endmodule

`default_nettype wire
