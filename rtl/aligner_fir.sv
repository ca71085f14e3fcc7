// Correction multiply and 7-tap fractional-delay FIR of one channel, two ticks a sample.
`default_nettype none

module aligner_fir (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  even,        // tick is even
  input  logic                  active,      // a window has been opened since reset
  input  logic                  bank,        // ALIGN bank of the current window
  input  logic [1:0][6:0][15:0] coef,

  // sample registered in an even tick and held for the odd and even tick after, zero if W is clear
  input  logic signed [15:0]    d_i,
  input  logic signed [15:0]    d_q,
  input  logic                  d_w,
  input  logic                  d_b,
  input  logic                  d_x,
  input  logic                  d_perr,
  input  logic signed [17:0]    g_i,
  input  logic signed [17:0]    g_q,
  input  logic                  g_ok,

  output logic                  a_valid,
  output logic [15:0]           a_i,
  output logic [15:0]           a_q,
  output logic                  a_in,
  output logic                  a_flag,
  output logic                  a_blank,
  output logic                  a_perr
);

  function automatic logic signed [15:0] sat16(input logic signed [22:0] x);
    if (x[22:15] != {8{x[22]}}) return x[22] ? 16'sh8000 : 16'sh7fff;
    else                        return x[15:0];
  endfunction

  // CORRECTION
  // Even ticks multiply for the real part, odd ticks for the imaginary part. The subtraction is
  // written as an inverted operand with a carry in, so add and subtract share one carry chain.
  logic signed [17:0] cm_g0, cm_g1;
  logic signed [33:0] cm_p0, cm_p1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [34:0] cm_s;                  // the low bits only feed the rounding
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] z;

  always_ff @(posedge clk) begin
    cm_g0 <= even ? g_i : g_q;
    cm_g1 <= even ? g_q : g_i;
    cm_p0 <= d_i * cm_g0;
    cm_p1 <= d_q * cm_g1;
    cm_s  <= 35'(cm_p0) + (35'(cm_p1) ^ {35{even}}) + 35'(even);
    z     <= sat16(23'((24'($signed(cm_s[34:12])) + 24'sd1) >>> 1));
  end

  // FLAGS ALONGSIDE
  // A window's factor changes at the end of an odd tick, so the odd-tick copy pairs each sample
  // with the factor of its own tick pair.
  logic [3:0] fl_pipe [2];
  logic [3:0] fl_now;

  assign fl_now = {d_w, d_b, d_perr, d_b || d_x || d_perr || (d_w && !g_ok)};

  always_ff @(posedge clk) begin
    if (!even) begin
      fl_pipe[0] <= fl_now;
      fl_pipe[1] <= fl_pipe[0];
    end
  end

  // TAP LINE
  // z alternates I and Q every tick, so a line shifting every tick holds I of tap t at position
  // 2t + 2 in odd ticks and Q there in even ticks. Tap t is z[u + 3 - t] of the output sample u.
  // The line positions are the multiplier input registers.
  logic signed [15:0] line [15];
  logic [3:0]         tap_fl [7];            // {w, blank, perr, flag}

  always_ff @(posedge clk) begin
    line[0] <= z;
    for (int k = 1; k < 15; k++) line[k] <= line[k-1];
    if (!even) begin
      tap_fl[0] <= fl_pipe[1];
      for (int t = 1; t < 7; t++) tap_fl[t] <= tap_fl[t-1];
    end
  end

  // FIR
  // Seven products stay inside [-2^30 + 2^15, 2^30], so the sum of all seven fits 34 bits.
  logic signed [15:0] fm_k [7];
  logic signed [31:0] fm_p [7];
  logic signed [32:0] sum_a [3];
  logic signed [31:0] sum_a6;
  logic signed [33:0] sum_b0;
  logic signed [32:0] sum_b1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] sum_c;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] fo, fo_i;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 7; t++) begin
      fm_k[t] <= bank ? coef[1][t] : coef[0][t];
      fm_p[t] <= line[2 * t + 2] * fm_k[t];
    end
    sum_a[0] <= 33'(fm_p[0]) + 33'(fm_p[1]);
    sum_a[1] <= 33'(fm_p[2]) + 33'(fm_p[3]);
    sum_a[2] <= 33'(fm_p[4]) + 33'(fm_p[5]);
    sum_a6   <= fm_p[6];
    sum_b0   <= 34'(sum_a[0]) + 34'(sum_a[1]);
    sum_b1   <= sum_a[2] + 33'(sum_a6);
    sum_c    <= sum_b0 + 34'(sum_b1);
    fo       <= sat16(23'((23'($signed(sum_c[33:13])) + 23'sd1) >>> 1));
    if (even) fo_i <= fo;
  end

  // OUTPUT FLAGS
  logic       any_flag, any_perr, centre_in;
  logic [3:0] of_pipe [4];

  assign any_flag  = tap_fl[0][0] | tap_fl[1][0] | tap_fl[2][0] | tap_fl[3][0] | tap_fl[4][0] |
                     tap_fl[5][0] | tap_fl[6][0];
  assign any_perr  = tap_fl[0][1] | tap_fl[1][1] | tap_fl[2][1] | tap_fl[3][1] | tap_fl[4][1] |
                     tap_fl[5][1] | tap_fl[6][1];
  assign centre_in = active && (tap_fl[3][3] || tap_fl[3][1]);

  // The flags and the window state move at the end of odd ticks, so a copy taken in even ticks
  // delays them by a tick pair a stage.
  always_ff @(posedge clk) begin
    if (even) begin
      of_pipe[0] <= {centre_in, any_flag, tap_fl[3][2], any_perr};
      for (int k = 1; k < 4; k++) of_pipe[k] <= of_pipe[k-1];
    end
  end

  // OUTPUT
  logic out_in;
  assign out_in = of_pipe[3][3];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) a_valid <= 1'b0;
    else     a_valid <= !even;
  end

  always_ff @(posedge clk) begin
    a_i     <= out_in ? fo_i : 16'd0;
    a_q     <= out_in ? fo   : 16'd0;
    a_in    <= out_in;
    a_flag  <= out_in && of_pipe[3][2];
    a_blank <= out_in && of_pipe[3][1];
    a_perr  <= out_in && of_pipe[3][0];
  end

endmodule

`default_nettype wire
