// Weighted sum of the four aligned channels into the composite line, with the selected channel.
`default_nettype none

module wsum (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [63:0]           tick,

  // ALIGNERS
  input  logic                  a_valid,
  input  logic [3:0][15:0]      a_i,
  input  logic [3:0][15:0]      a_q,
  input  logic [3:0]            a_in,
  input  logic [3:0]            a_flag,
  input  logic [3:0]            a_blank,
  input  logic [3:0]            a_perr,

  // LINE DESCRIPTORS
  input  logic                  ln_valid,
  output logic                  ln_ready,
  input  logic [2:0]            ln_slot,
  input  logic [31:0]           ln_ustart,
  input  logic [15:0]           ln_len,
  input  logic [7:0]            ln_banks,

  // BANKED PARAMETERS
  input  logic [1:0][1:0]       prm_chan_sel,
  input  logic [1:0][3:0]       prm_weight_step,
  input  logic [1:0][3:0]       prm_sum_shift,

  // MAINTENANCE PORTS OF THE WEIGHT TABLES (read latency 3)
  input  logic [3:0]            mp_req,
  input  logic [3:0]            mp_we,
  input  logic [3:0][10:0]      mp_addr,     // {bank, index}
  input  logic [3:0][38:0]      mp_wcode,
  output logic [3:0]            mp_ack,
  output logic [3:0][38:0]      mp_rcode,

  // TO THE FRAMER
  output logic                  s_valid,
  output logic [2:0]            s_slot,
  output logic                  s_first,
  output logic                  s_last,
  output logic [15:0]           s_i,
  output logic [15:0]           s_q,
  output logic                  s_flag,
  output logic [15:0]           ch_i,
  output logic [15:0]           ch_q,
  output logic                  ch_flag,
  output logic [3:0][7:0]       fl_set,      // per channel: [2] parity, [4] blanked, [6] weight ECC
  output logic [2:0]            fl_slot,

  // TELEMETRY EVENT
  output logic                  ecc_double
);

  localparam int LAT_ALIGN   = bf_pkg::LAT_ALIGN;
  localparam int G_WINDOW    = bf_pkg::G_WINDOW;
  localparam int G_WEIGHT    = bf_pkg::G_WEIGHT;
  localparam int FRONT_LEAD  = 7;            // the front judges sample u in ticks 2u + LAT_ALIGN - 5, - 4
  localparam int WEIGHT_BITS = 32;
  localparam int CODE_BITS   = secded_pkg::cw(WEIGHT_BITS);
  localparam int BASE_SHIFT  = 14;           // weights are Q1.14

  // PHASE
  // Voted, because a wrong phase for one tick moves the line tags against their samples.
  logic even;

  tmr_reg #(.W(1)) even_reg (.clk(clk), .rst(1'b0), .en(1'b1), .d(tick[0]), .q(even));

  // CURRENT LINE
  // Voted, because an upset start or length would hang every later line.
  logic        cur_valid, cur_started;
  logic [31:0] cur_ustart;
  logic [15:0] cur_len;
  logic [2:0]  cur_slot;
  logic        cur_wbank, cur_sbank;
  logic        take, release_line, start_line;

  // No descriptor is taken while the sum is in reset.
  logic alive;

  tmr_reg #(.W(1)) alive_reg (.clk(clk), .rst(rst), .en(1'b1), .d(1'b1), .q(alive));

  assign ln_ready = alive && !cur_valid;
  assign take     = ln_valid && ln_ready;

  tmr_reg #(.W(53)) line_reg (
    .clk(clk), .rst(rst), .en(take),
    .d({ln_ustart, ln_len, ln_slot, ln_banks[G_WEIGHT], ln_banks[G_WINDOW]}),
    .q({cur_ustart, cur_len, cur_slot, cur_wbank, cur_sbank})
  );

  tmr_reg #(.W(2)) state_reg (
    .clk(clk), .rst(rst), .en(take || release_line || start_line),
    .d(take ? 2'b10 : release_line ? 2'b00 : 2'b11),
    .q({cur_valid, cur_started})
  );

  // FRONT
  // Every register from the sample index to the line actions is voted, because one upset there
  // can release, skip or start a line. Only the low half of the offset is kept, with its sign and
  // a flag for a zero high half.
  logic [31:0] front_u, front_offset;
  logic [32:0] front_tick;
  logic [15:0] f1_offset;
  logic        f1_near, f1_behind;

  assign front_tick   = tick[32:0] + 33'd1 - 33'(LAT_ALIGN - FRONT_LEAD);
  assign front_offset = front_u - cur_ustart;

  tmr_reg #(.W(32)) front_reg (.clk(clk), .rst(1'b0), .en(1'b1), .d(front_tick[32:1]), .q(front_u));

  tmr_reg #(.W(18)) f1_reg (
    .clk(clk), .rst(1'b0), .en(1'b1),
    .d({front_offset[31], front_offset[31:16] == '0, front_offset[15:0]}),
    .q({f1_behind, f1_near, f1_offset})
  );

  logic        f2_in, f2_first, f2_last, f2_past, f2_wbank;
  logic [15:0] f2_offset;
  logic [3:0]  step;
  logic        f1_stale, f1_inside;
  logic [16:0] f1_left;                      // offset minus length, inside if it borrows

  assign step      = prm_weight_step[cur_wbank];
  assign f1_left   = {1'b0, f1_offset} - {1'b0, cur_len};
  assign f1_inside = f1_near && f1_left[16];

  // In the tick after a take f1_offset still holds the previous line's offset, so the new line is
  // not judged from it. Otherwise a take on an odd tick would see the old line past and release
  // the new one at once.
  tmr_reg #(.W(1)) stale_reg (.clk(clk), .rst(rst), .en(1'b1), .d(take), .q(f1_stale));

  tmr_reg #(.W(4)) f2_reg (
    .clk(clk), .rst(1'b0), .en(1'b1),
    .d({cur_valid && !f1_stale && f1_inside, f1_near && f1_offset == '0, &f1_left[15:0],
        cur_valid && !f1_stale && !f1_behind && !f1_inside}),
    .q({f2_in, f2_first, f2_last, f2_past})
  );

  // The weight address only picks data, so it is not voted.
  always_ff @(posedge clk) begin
    f2_offset <= f1_offset >> step;
    f2_wbank  <= cur_wbank;
  end

  // A line taken after its first sample passed is skipped whole, so the framer never sees a line
  // without its start.
  logic f2_emit;

  assign f2_emit      = f2_in && (f2_first || cur_started);
  assign start_line   = !even && f2_in && f2_first && !cur_started;
  assign release_line = !even && cur_valid && ((f2_in && f2_last) || f2_past);

  // TAGS
  // Tags move on odd ticks, two ticks a stage. Stage k holds the tag of the sample that the
  // datapath holds at the same point. The marks (emit, first, last, slot) are voted. Each stage
  // reloads from the vote of the one before every second tick, which repairs an upset copy, so
  // the copies keep their clock enable. The channel select and shift pick one sample's value only.
  localparam int TAG_STAGES = 8;             // front to output registers
  localparam int TAG_SELECT = 2;             // in step with the input registers
  localparam int TAG_ROUND  = 6;             // in step with the rounding shift

  logic [TAG_STAGES:0][5:0] tag_mark;        // entry 0 is the front
  logic [5:0]               tag_data [TAG_STAGES];
  logic [5:0]               tag_out;

  assign tag_mark[0] = {f2_emit, f2_first, f2_last, cur_slot};

  for (genvar k = 0; k < TAG_STAGES; k++) begin : g_tag
    tmr_reload_reg #(.W(6)) mark_reg (
      .clk(clk), .rst(1'b0), .en(!even), .d(tag_mark[k]), .q(tag_mark[k+1])
    );
  end

  always_ff @(posedge clk) begin
    if (!even) begin
      tag_data[0] <= {prm_chan_sel[cur_sbank], prm_sum_shift[cur_wbank]};
      for (int k = 1; k < TAG_STAGES; k++) tag_data[k] <= tag_data[k-1];
    end
  end

  assign tag_out = tag_mark[TAG_STAGES];

  // WEIGHT TABLES
  // Every decoder loads its word in an even tick. Channels 2 and 3 are multiplied a tick later
  // than channels 0 and 1, so their code word and syndrome are taken in even ticks only and their
  // word arrives two ticks later, with the double-error flag read from the syndrome.
  logic [10:0]                 w_addr;
  logic [3:0][CODE_BITS-1:0]   w_code_ram, w_code;
  logic [3:0][15:0]            w_i, w_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]                  w_bad, w_bad_now;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]                  w_bad_used;

  assign w_bad_used = {w_bad_now[3:2], w_bad[1:0]};

  always_ff @(posedge clk) w_addr <= {f2_wbank, f2_offset > 16'd1023 ? 10'd1023 : f2_offset[9:0]};

  for (genvar c = 0; c < 4; c++) begin : g_table
    logic                 mp_rd_en, mp_wr_en, mp_rd_1, mp_rd_2;
    logic [10:0]          mp_addr_r;
    logic [CODE_BITS-1:0] mp_code_r, mp_code_ram;

    // Read and write flags, address and the read pipeline are voted, because an upset of them can
    // write a valid word where the scrubber cannot find it, or hand the scrubber an old word to
    // write back.
    tmr_reg #(.W(13)) u_request (
      .clk, .rst, .en(1'b1),
      .d({mp_req[c] && !mp_we[c], mp_req[c] && mp_we[c], mp_addr[c]}), .q({mp_rd_en, mp_wr_en, mp_addr_r})
    );

    tmr_reg #(.W(2)) u_read (
      .clk, .rst, .en(1'b1), .d({mp_rd_en, mp_rd_1}), .q({mp_rd_1, mp_rd_2})
    );

    always_ff @(posedge clk) begin
      mp_code_r <= mp_wcode[c];
      mp_rcode[c] <= mp_code_ram;
    end

    assign mp_ack[c] = mp_rd_2;

    ram_tdp #(.DEPTH(2048), .WIDTH(CODE_BITS)) weights (
      .clk_a(clk), .en_a(1'b1), .we_a(1'b0), .addr_a(w_addr), .wdata_a('0), .rdata_a(w_code_ram[c]),
      .clk_b(clk), .en_b(mp_rd_en || mp_wr_en), .we_b(mp_wr_en), .addr_b(mp_addr_r),
      .wdata_b(mp_code_r), .rdata_b(mp_code_ram)
    );

    always_ff @(posedge clk) if (c < 2 || even) w_code[c] <= w_code_ram[c];

    wsum_decode #(.DW(WEIGHT_BITS)) decoder (
      .clk(clk), .take_syndrome(c < 2 || even), .take(even), .code(w_code[c]),
      .data({w_i[c], w_q[c]}), .double_error(w_bad[c]), .double_now(w_bad_now[c])
    );
  end

  // INPUTS
  logic [3:0][15:0] in_i, in_q;
  logic [3:0]       in_in, in_flag, in_blank, in_perr;

  always_ff @(posedge clk) begin
    if (a_valid) begin
      in_i     <= a_i;
      in_q     <= a_q;
      in_in    <= a_in;
      in_flag  <= a_flag;
      in_blank <= a_blank;
      in_perr  <= a_perr;
    end
  end

  // HOLD FOR CHANNELS 2 AND 3
  // Their samples wait a tick after the inputs move on.
  logic signed [15:0] hd_ai [2], hd_aq [2];
  logic [1:0]         hd_use;

  always_ff @(posedge clk) begin
    if (!even) begin
      for (int b = 0; b < 2; b++) begin
        hd_ai[b]  <= in_i[b+2];
        hd_aq[b]  <= in_q[b+2];
        hd_use[b] <= in_in[b+2];
      end
    end
  end

  // MULTIPLY
  // Three real products a complex sample: k1 = wi (ai + aq), k2 = ai (wq - wi), k3 = aq (wi + wq),
  // re = k1 - k3, im = k1 + k2. Even ticks take channels 0 and 1, odd ticks channels 2 and 3.
  logic signed [15:0] x_ai [2], x_aq [2], x_wi [2], x_wq [2];
  logic signed [15:0] m_w [2], m_ai [2], m_aq [2];
  logic signed [16:0] m_sa [2], m_dw [2], m_sw [2];
  logic signed [32:0] k1 [2], k2 [2], k3 [2];
  logic [1:0]         m_use, k_use;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      x_ai[b] = even ? in_i[b] : hd_ai[b];
      x_aq[b] = even ? in_q[b] : hd_aq[b];
      x_wi[b] = even ? w_i[b] : w_i[b+2];
      x_wq[b] = even ? w_q[b] : w_q[b+2];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      m_w[b]   <= x_wi[b];
      m_ai[b]  <= x_ai[b];
      m_aq[b]  <= x_aq[b];
      m_sa[b]  <= 17'(x_ai[b]) + 17'(x_aq[b]);
      m_dw[b]  <= 17'(x_wq[b]) - 17'(x_wi[b]);
      m_sw[b]  <= 17'(x_wi[b]) + 17'(x_wq[b]);
      m_use[b] <= even ? in_in[b] : hd_use[b];
      k1[b]    <= m_w[b] * m_sa[b];
      k2[b]    <= m_ai[b] * m_dw[b];
      k3[b]    <= m_aq[b] * m_sw[b];
      k_use[b] <= m_use[b];
    end
  end

  // CHANNEL SUM
  // The real part a_I w_I - a_Q w_Q of one channel stays inside 32 bits. The imaginary part reaches
  // 2^31 with all four operands at -32,768, so it keeps one bit more.
  logic signed [31:0] c_re [2];
  logic signed [32:0] c_im [2];
  logic signed [32:0] pair_re, half_re;
  logic signed [33:0] pair_im, half_im, sum_re;
  logic signed [34:0] sum_im;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      c_re[b] <= k_use[b] ? 32'(k1[b] - k3[b]) : 32'sd0;
      c_im[b] <= k_use[b] ? k1[b] + k2[b] : 33'sd0;
    end
    pair_re <= 33'(c_re[0]) + 33'(c_re[1]);
    pair_im <= 34'(c_im[0]) + 34'(c_im[1]);
    half_re <= pair_re;
    half_im <= pair_im;
    sum_re  <= 34'(half_re) + 34'(pair_re);
    sum_im  <= 35'(half_im) + 35'(pair_im);
  end

  // ROUND AND SATURATE
  // s = sat16((sum + 2^(k-1)) >>> k) with k = 14 + SUM_SHIFT, taken as ((sum >>> (k - 1)) + 1) >>> 1
  // so the rounding adds to the short word.
  logic [3:0]         r_shift;
  logic signed [21:0] r_re, r_im;
  logic signed [20:0] t_re, t_im;

  function automatic logic signed [15:0] sat16(input logic signed [20:0] x);
    if (x[20:15] != {6{x[20]}}) return x[20] ? 16'sh8000 : 16'sh7fff;
    else                        return x[15:0];
  endfunction

  assign r_shift = tag_data[TAG_ROUND][3:0];

  always_ff @(posedge clk) begin
    r_re <= 22'(sum_re >>> (BASE_SHIFT - 1 + int'(r_shift)));
    r_im <= 22'(sum_im >>> (BASE_SHIFT - 1 + int'(r_shift)));
    t_re <= 21'((23'(r_re) + 23'sd1) >>> 1);
    t_im <= 21'((23'(r_im) + 23'sd1) >>> 1);
  end

  // SELECTED CHANNEL AND FLAGS
  // The selected channel and the flags are formed from the input registers, then held at sample
  // rate until the composite sum is ready.
  localparam int HOLD = 5;

  typedef struct packed {
    logic [15:0] ch_i;
    logic [15:0] ch_q;
    logic        ch_flag;
    logic        s_flag;
    logic [3:0]  blank;
    logic [3:0]  perr;
    logic [3:0]  bad;
  } side_t;

  side_t      side_now;
  side_t      side [HOLD];
  logic [1:0] sel;

  assign sel = tag_data[TAG_SELECT][5:4];

  always_comb begin
    side_now.ch_i    = in_in[sel] ? in_i[sel] : 16'd0;
    side_now.ch_q    = in_in[sel] ? in_q[sel] : 16'd0;
    side_now.ch_flag = in_in[sel] && in_flag[sel];
    side_now.s_flag  = |(in_in & in_flag);
    side_now.blank   = in_blank;
    side_now.perr    = in_perr;
    side_now.bad     = w_bad_used & in_in;
  end

  always_ff @(posedge clk) begin
    if (!even) begin
      side[0] <= side_now;
      for (int k = 1; k < HOLD; k++) side[k] <= side[k-1];
    end
  end

  // OUTPUT
  logic       o_emit;
  side_t      o_side;
  logic [3:0] o_blank, o_perr, o_bad;

  assign o_emit  = tag_out[5];
  assign o_side  = side[HOLD-1];
  assign o_blank = o_side.blank;
  assign o_perr  = o_side.perr;
  assign o_bad   = o_side.bad;

  // Outputs change at the end of odd ticks, so they are seen in even ticks.
  logic signed [15:0] o_re, o_im;

  always_ff @(posedge clk) if (even) {o_re, o_im} <= {sat16(t_re), sat16(t_im)};

  // Every output that marks a sample, a line or a slot is voted, and so are the flags that end in a
  // trailer. fl_slot is the same register as s_slot.
  logic [3:0][2:0] o_flags, fl_flags;        // per channel: bad, blank, parity

  always_comb
    for (int c = 0; c < 4; c++)
      o_flags[c] = (!even && o_emit) ? {o_bad[c], o_blank[c], o_perr[c]} : 3'd0;

  tmr_reg #(.W(2)) event_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d({!even && o_emit, !even && o_emit && |o_bad}),
    .q({s_valid, ecc_double})
  );

  tmr_reg #(.W(5)) mark_reg (
    .clk(clk), .rst(1'b0), .en(1'b1), .d(tag_out[4:0]), .q({s_first, s_last, s_slot})
  );

  tmr_reg #(.W(12)) flag_reg (.clk(clk), .rst(1'b0), .en(1'b1), .d(o_flags), .q(fl_flags));

  assign fl_slot = s_slot;

  for (genvar c = 0; c < 4; c++) begin : g_flag
    assign fl_set[c] = {1'b0, fl_flags[c][2], 1'b0, fl_flags[c][1], 1'b0, fl_flags[c][0], 2'b00};
  end

  always_ff @(posedge clk) begin
    s_i     <= o_re;
    s_q     <= o_im;
    s_flag  <= o_side.s_flag;
    ch_i    <= o_side.ch_i;
    ch_q    <= o_side.ch_q;
    ch_flag <= o_side.ch_flag;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{tick[63:33], front_tick[0], ln_banks};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
