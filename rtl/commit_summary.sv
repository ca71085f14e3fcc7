// Summary of one bank vector for the commit check, in six registered steps.
`default_nettype none

// The inputs hold still during a check, so the steps need not carry each other's fields. RANGE_DELAY is
// common to every channel, so the line span adds it once after the minimum and maximum.
module commit_summary
  import seq_pkg::*;
(
  input  logic                  clk,
  input  logic [6:0]            bank,
  input  logic [1:0][6:0]       prm_pri_len,
  input  logic [1:0][15:0]      prm_tx_len,
  input  logic [1:0][19:0]      prm_range_delay,
  input  logic [1:0][3:0][15:0] prm_win_delay,
  input  logic [1:0][3:0][15:0] prm_win_len,
  input  logic [1:0][3:0]       prm_chan_en,
  input  logic [1:0][3:0][10:0] prm_int_delay,
  output cc_sum_t               sum
);

  logic [6:0]       len;
  logic [15:0]      tx;
  logic [3:0]       en;
  logic [19:0]      rd;
  logic [3:0][15:0] wd, wl;
  logic [3:0][10:0] id;
  logic [3:0][20:0] a;
  logic [3:0][21:0] b;
  logic [3:0][16:0] lo2;
  logic [3:0][17:0] lo3, hi3;
  logic [1:0][17:0] lo4, hi4;
  logic [17:0]      lo5, hi5;
  logic [22:0]      us, ue;

  always_ff @(posedge clk) begin
    // parameter select
    len <= prm_pri_len[bank[0]];
    tx  <= prm_tx_len[bank[0]];
    en  <= prm_chan_en[bank[1]];
    rd  <= prm_range_delay[bank[0]];
    wd  <= prm_win_delay[bank[1]];
    wl  <= prm_win_len[bank[1]];
    id  <= prm_int_delay[bank[5]];

    // window start, line offset
    for (int c = 0; c < 4; c++) begin
      a[c]   <= {1'b0, rd} + {5'b0, wd[c]};
      lo2[c] <= {1'b0, wd[c]} + {6'b0, id[c]};
    end

    // window end, line end, disabled channels out of the span
    for (int c = 0; c < 4; c++) begin
      b[c]   <= {1'b0, a[c]} + {6'b0, wl[c]};
      lo3[c] <= en[c] ? {1'b0, lo2[c]} : '1;
      hi3[c] <= en[c] ? {1'b0, lo2[c]} + {2'b0, wl[c]} : '0;
    end

    // pairwise minimum and maximum
    for (int p = 0; p < 2; p++) begin
      lo4[p] <= (lo3[2*p] < lo3[2*p+1]) ? lo3[2*p] : lo3[2*p+1];
      hi4[p] <= (hi3[2*p] > hi3[2*p+1]) ? hi3[2*p] : hi3[2*p+1];
    end
    lo5 <= (lo4[0] < lo4[1]) ? lo4[0] : lo4[1];
    hi5 <= (hi4[0] > hi4[1]) ? hi4[0] : hi4[1];

    // line span
    us <= (en != 4'd0) ? {3'b0, rd} + {5'b0, lo5} : '1;
    ue <= (en != 4'd0) ? {3'b0, rd} + {5'b0, hi5} : '0;
  end

  assign sum = {len, tx, en, a, b, us, ue};

  logic unused;
  assign unused = ^bank[6:2] ^ ^bank[4:2];

endmodule

`default_nettype wire
