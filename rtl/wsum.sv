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
  localparam int TAG_DELAY   = 15;           // front to output registers

  logic even;

  always_ff @(posedge clk) even <= tick[0];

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

  always_ff @(posedge clk or posedge rst) begin
    if (rst) alive <= 1'b0;
    else     alive <= 1'b1;
  end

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
  logic [31:0] front_u, f1_offset;
  logic [32:0] front_tick;

  assign front_tick = tick[32:0] + 33'd1 - 33'(LAT_ALIGN - FRONT_LEAD);

  always_ff @(posedge clk) begin
    front_u   <= front_tick[32:1];
    f1_offset <= front_u - cur_ustart;
  end

  logic        f2_in, f2_first, f2_last, f2_past, f2_wbank;
  logic [15:0] f2_offset;
  logic [3:0]  step;
  logic        f1_stale;

  assign step = prm_weight_step[cur_wbank];

  // In the tick after a take f1_offset still holds the previous line's offset, so the new line is
  // not judged from it. Otherwise a take on an odd tick would see the old line past and release
  // the new one at once.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) f1_stale <= 1'b0;
    else     f1_stale <= take;
  end

  always_ff @(posedge clk) begin
    f2_in     <= cur_valid && !f1_stale && f1_offset[31:16] == '0 && f1_offset[15:0] < cur_len;
    f2_first  <= f1_offset == '0;
    f2_last   <= f1_offset[15:0] == cur_len - 16'd1;
    f2_past   <= cur_valid && !f1_stale && !f1_offset[31] && f1_offset >= 32'(cur_len);
    f2_offset <= f1_offset[15:0] >> step;
    f2_wbank  <= cur_wbank;
  end

  // A line taken after its first sample passed is skipped whole, so the framer never sees a line
  // without its start.
  logic f2_emit;

  assign f2_emit      = f2_in && (f2_first || cur_started);
  assign start_line   = !even && f2_in && f2_first && !cur_started;
  assign release_line = !even && cur_valid && ((f2_in && f2_last) || f2_past);

  // TAGS
  logic [11:0] tag_front, tag_out;
  logic [11:0] tag_pipe [TAG_DELAY];

  assign tag_front = {f2_emit, f2_first, f2_last, cur_slot, prm_chan_sel[cur_sbank],
                      prm_sum_shift[cur_wbank]};

  // Tags are taken in the odd tick, the one in which the line state moves.
  always_ff @(posedge clk) begin
    if (!even) tag_pipe[0] <= tag_front;
    for (int k = 1; k < TAG_DELAY; k++) tag_pipe[k] <= tag_pipe[k-1];
  end

  assign tag_out = tag_pipe[TAG_DELAY-1];

  // WEIGHT TABLES
  logic [10:0]                 w_addr;
  logic [3:0][CODE_BITS-1:0]   w_code_ram, w_code;
  logic [3:0][15:0]            w_i, w_q;
  logic [3:0]                  w_bad;

  always_ff @(posedge clk) w_addr <= {f2_wbank, f2_offset > 16'd1023 ? 10'd1023 : f2_offset[9:0]};

  for (genvar c = 0; c < 4; c++) begin : g_table
    logic                 mp_rd_en, mp_wr_en, mp_rd_1, mp_rd_2;
    logic [10:0]          mp_addr_r;
    logic [CODE_BITS-1:0] mp_code_r, mp_code_ram;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        mp_rd_en <= 1'b0;
        mp_wr_en <= 1'b0;
        mp_rd_1  <= 1'b0;
        mp_rd_2  <= 1'b0;
      end else begin
        mp_rd_en <= mp_req[c] && !mp_we[c];
        mp_wr_en <= mp_req[c] && mp_we[c];
        mp_rd_1  <= mp_rd_en;
        mp_rd_2  <= mp_rd_1;
      end
    end

    always_ff @(posedge clk) begin
      mp_addr_r <= mp_addr[c];
      mp_code_r <= mp_wcode[c];
      mp_rcode[c] <= mp_code_ram;
    end

    assign mp_ack[c] = mp_rd_2;

    ram_tdp #(.DEPTH(2048), .WIDTH(CODE_BITS)) weights (
      .clk_a(clk), .en_a(1'b1), .we_a(1'b0), .addr_a(w_addr), .wdata_a('0), .rdata_a(w_code_ram[c]),
      .clk_b(clk), .en_b(mp_rd_en || mp_wr_en), .we_b(mp_wr_en), .addr_b(mp_addr_r),
      .wdata_b(mp_code_r), .rdata_b(mp_code_ram)
    );

    always_ff @(posedge clk) w_code[c] <= w_code_ram[c];

    wsum_decode #(.DW(WEIGHT_BITS)) decoder (
      .clk(clk), .code(w_code[c]), .data({w_i[c], w_q[c]}), .double_error(w_bad[c])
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

  // PRE-ADD
  // Three real products a complex sample: k1 = wi (ai + aq), k2 = ai (wq - wi), k3 = aq (wi + wq),
  // re = k1 - k3, im = k1 + k2.
  logic signed [15:0] p_ai [4], p_aq [4], p_wi [4];
  logic signed [16:0] p_sa [4], p_dw [4], p_sw [4];
  logic [3:0]              p_use;

  always_ff @(posedge clk) begin
    if (!even) begin
      for (int c = 0; c < 4; c++) begin
        p_ai[c] <= in_i[c];
        p_aq[c] <= in_q[c];
        p_wi[c] <= w_i[c];
        p_sa[c] <= 17'($signed(in_i[c])) + 17'($signed(in_q[c]));
        p_dw[c] <= 17'($signed(w_q[c])) - 17'($signed(w_i[c]));
        p_sw[c] <= 17'($signed(w_i[c])) + 17'($signed(w_q[c]));
        p_use[c] <= in_in[c];
      end
    end
  end

  // MULTIPLY
  // Even ticks take channels 0 and 1, odd ticks channels 2 and 3.
  logic signed [15:0] m_w [2], m_ai [2], m_aq [2];
  logic signed [16:0] m_sa [2], m_dw [2], m_sw [2];
  logic signed [32:0] k1 [2], k2 [2], k3 [2];
  logic [1:0]              m_use, k_use;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      m_w[b]   <= even ? p_wi[b] : p_wi[b+2];
      m_ai[b]  <= even ? p_ai[b] : p_ai[b+2];
      m_aq[b]  <= even ? p_aq[b] : p_aq[b+2];
      m_sa[b]  <= even ? p_sa[b] : p_sa[b+2];
      m_dw[b]  <= even ? p_dw[b] : p_dw[b+2];
      m_sw[b]  <= even ? p_sw[b] : p_sw[b+2];
      m_use[b] <= even ? p_use[b] : p_use[b+2];
      k1[b]    <= m_w[b] * m_sa[b];
      k2[b]    <= m_ai[b] * m_dw[b];
      k3[b]    <= m_aq[b] * m_sw[b];
      k_use[b] <= m_use[b];
    end
  end

  // CHANNEL SUM
  logic signed [33:0] c_re [2], c_im [2];
  logic signed [34:0]      pair_re, pair_im, half_re, half_im;
  logic signed [35:0]      sum_re, sum_im;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      c_re[b] <= k_use[b] ? 34'(k1[b]) - 34'(k3[b]) : 34'sd0;
      c_im[b] <= k_use[b] ? 34'(k1[b]) + 34'(k2[b]) : 34'sd0;
    end
    pair_re <= 35'(c_re[0]) + 35'(c_re[1]);
    pair_im <= 35'(c_im[0]) + 35'(c_im[1]);
    half_re <= pair_re;
    half_im <= pair_im;
    sum_re  <= 36'(half_re) + 36'(pair_re);
    sum_im  <= 36'(half_im) + 36'(pair_im);
  end

  // ROUND AND SATURATE
  // s = sat16((sum + 2^(k-1)) >>> k) with k = 14 + SUM_SHIFT.
  logic [3:0]         r_shift, r2_shift;
  logic signed [36:0] r_re, r_im;
  logic signed [22:0] t_re, t_im;

  function automatic logic signed [15:0] sat16(input logic signed [22:0] x);
    if (x > 23'sd32767)       return 16'sh7fff;
    else if (x < -23'sd32768) return 16'sh8000;
    else                      return x[15:0];
  endfunction

  assign r_shift = tag_pipe[TAG_DELAY-3][3:0];

  always_ff @(posedge clk) begin
    r_re     <= 37'(sum_re) + (37'sd1 <<< (BASE_SHIFT - 1 + int'(r_shift)));
    r_im     <= 37'(sum_im) + (37'sd1 <<< (BASE_SHIFT - 1 + int'(r_shift)));
    r2_shift <= r_shift;
    t_re     <= 23'(r_re >>> (BASE_SHIFT + int'(r2_shift)));
    t_im     <= 23'(r_im >>> (BASE_SHIFT + int'(r2_shift)));
  end

  // FLAGS
  // Per-sample flags wait in step with the data.
  logic [3:0] fl_use, fl_flag, fl_blank, fl_perr, fl_bad;
  logic [3:0][15:0] sel_i, sel_q;

  always_ff @(posedge clk) begin
    if (!even) begin
      fl_use   <= in_in;
      fl_flag  <= in_flag;
      fl_blank <= in_blank;
      fl_perr  <= in_perr;
      fl_bad   <= w_bad & in_in;
      sel_i    <= in_i;
      sel_q    <= in_q;
    end
  end

  // OUTPUT
  // The selected channel and flags leave the input registers at sample rate and are held until the
  // composite sum is ready.
  localparam int HOLD = 4;
  logic [3:0][15:0] h_sel_i [HOLD], h_sel_q [HOLD];
  logic [3:0]       h_use [HOLD], h_flag [HOLD], h_blank [HOLD], h_perr [HOLD], h_bad [HOLD];

  always_ff @(posedge clk) begin
    if (!even) begin
      h_sel_i[0] <= sel_i;
      h_sel_q[0] <= sel_q;
      h_use[0]   <= fl_use;
      h_flag[0]  <= fl_flag;
      h_blank[0] <= fl_blank;
      h_perr[0]  <= fl_perr;
      h_bad[0]   <= fl_bad;
      for (int k = 1; k < HOLD; k++) begin
        h_sel_i[k] <= h_sel_i[k-1];
        h_sel_q[k] <= h_sel_q[k-1];
        h_use[k]   <= h_use[k-1];
        h_flag[k]  <= h_flag[k-1];
        h_blank[k] <= h_blank[k-1];
        h_perr[k]  <= h_perr[k-1];
        h_bad[k]   <= h_bad[k-1];
      end
    end
  end

  logic       o_emit;
  logic [1:0] o_sel;
  logic [3:0] o_use;

  assign o_emit = tag_out[11];
  assign o_sel  = tag_out[5:4];
  assign o_use  = h_use[HOLD-1];

  // Outputs change at the end of odd ticks, so they are seen in even ticks.
  logic signed [15:0] o_re, o_im;

  always_ff @(posedge clk) if (even) {o_re, o_im} <= {sat16(t_re), sat16(t_im)};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) s_valid <= 1'b0;
    else     s_valid <= !even && o_emit;
  end

  always_ff @(posedge clk) begin
    s_first <= tag_out[10];
    s_last  <= tag_out[9];
    s_slot  <= tag_out[8:6];
    fl_slot <= tag_out[8:6];
    s_i     <= o_re;
    s_q     <= o_im;
    s_flag  <= |(o_use & h_flag[HOLD-1]);
    ch_i    <= o_use[o_sel] ? h_sel_i[HOLD-1][o_sel] : 16'd0;
    ch_q    <= o_use[o_sel] ? h_sel_q[HOLD-1][o_sel] : 16'd0;
    ch_flag <= o_use[o_sel] && h_flag[HOLD-1][o_sel];
    for (int c = 0; c < 4; c++) begin
      fl_set[c] <= (!even && o_emit) ?
                   {1'b0, h_bad[HOLD-1][c], 1'b0, h_blank[HOLD-1][c], 1'b0, h_perr[HOLD-1][c], 2'b00} :
                   8'd0;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) ecc_double <= 1'b0;
    else     ecc_double <= !even && o_emit && |h_bad[HOLD-1];
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{tick[63:33], front_tick[0], ln_banks, r_re[12:0], r_im[12:0], tag_out[3:0]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
