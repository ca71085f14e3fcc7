// Summaries of the old and new bank vectors for the commit check, from one pipeline taken in turns.
`default_nettype none

// The inputs hold still during a check, so the pipeline serves the two bank vectors on alternate
// ticks and every result lands in the summary of the vector it was started with. RANGE_DELAY is
// common to every channel, so the line span adds it once after the minimum and maximum.
module commit_summary
  import seq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [6:0]            bank_old,
  input  logic [6:0]            bank_new,
  input  logic [1:0][6:0]       prm_pri_len,
  input  logic [1:0][15:0]      prm_tx_len,
  input  logic [1:0][19:0]      prm_range_delay,
  input  logic [1:0][3:0][15:0] prm_win_delay,
  input  logic [1:0][3:0][15:0] prm_win_len,
  input  logic [1:0][3:0]       prm_chan_en,
  input  logic [1:0][3:0][10:0] prm_int_delay,
  output cc_sum_t               sum_old,
  output cc_sum_t               sum_new
);

  // TURN
  // turn is 1 while the new bank vector enters. The tag of each stage names the vector
  // its values belong to.
  logic       turn;
  logic [6:0] bank;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) turn <= 1'b0;
    else     turn <= ~turn;
  end

  assign bank = turn ? bank_new : bank_old;

  // PIPELINE
  logic [5:0]       tag;
  logic [6:0]       len;
  logic [15:0]      tx;
  logic [3:0]       en1, en2, en3, en4, en5;
  logic [19:0]      rd1, rd2, rd3, rd4, rd5;
  logic [3:0][15:0] wd, wl1, wl2;
  logic [3:0][10:0] id;
  logic [3:0][20:0] a;
  logic [3:0][16:0] lo2;
  logic [3:0][17:0] lo3, hi3;
  logic [1:0][17:0] lo4, hi4;
  logic [17:0]      lo5, hi5;

  always_ff @(posedge clk) begin
    tag <= {tag[4:0], turn};

    // parameter select
    len <= prm_pri_len[bank[0]];
    tx  <= prm_tx_len[bank[0]];
    en1 <= prm_chan_en[bank[1]];
    rd1 <= prm_range_delay[bank[0]];
    wd  <= prm_win_delay[bank[1]];
    wl1 <= prm_win_len[bank[1]];
    id  <= prm_int_delay[bank[5]];

    // window start, line offset
    for (int c = 0; c < 4; c++) begin
      a[c]   <= {1'b0, rd1} + {5'b0, wd[c]};
      lo2[c] <= {1'b0, wd[c]} + {6'b0, id[c]};
    end
    en2 <= en1;
    rd2 <= rd1;
    wl2 <= wl1;

    // line end, disabled channels out of the span
    for (int c = 0; c < 4; c++) begin
      lo3[c] <= en2[c] ? {1'b0, lo2[c]} : '1;
      hi3[c] <= en2[c] ? {1'b0, lo2[c]} + {2'b0, wl2[c]} : '0;
    end
    en3 <= en2;
    rd3 <= rd2;

    // pairwise minimum and maximum
    for (int p = 0; p < 2; p++) begin
      lo4[p] <= (lo3[2*p] < lo3[2*p+1]) ? lo3[2*p] : lo3[2*p+1];
      hi4[p] <= (hi3[2*p] > hi3[2*p+1]) ? hi3[2*p] : hi3[2*p+1];
    end
    en4 <= en3;
    rd4 <= rd3;
    lo5 <= (lo4[0] < lo4[1]) ? lo4[0] : lo4[1];
    hi5 <= (hi4[0] > hi4[1]) ? hi4[0] : hi4[1];
    en5 <= en4;
    rd5 <= rd4;
  end

  // RESULTS
  // Each field is taken from the stage that forms it, so the line span is the last to settle,
  // six ticks after its vector entered.
  logic [6:0]       len_old, len_new;
  logic [15:0]      tx_old, tx_new;
  logic [3:0]       en_old, en_new;
  logic [3:0][20:0] a_old, a_new;
  logic [3:0][21:0] b_old, b_new;
  logic [22:0]      us_old, us_new, ue_old, ue_new;

  always_ff @(posedge clk) begin
    if (tag[0]) begin
      len_new <= len;
      tx_new  <= tx;
      en_new  <= en1;
    end else begin
      len_old <= len;
      tx_old  <= tx;
      en_old  <= en1;
    end

    for (int c = 0; c < 4; c++) begin
      if (tag[1]) begin
        a_new[c] <= a[c];
        b_new[c] <= {1'b0, a[c]} + {6'b0, wl2[c]};
      end else begin
        a_old[c] <= a[c];
        b_old[c] <= {1'b0, a[c]} + {6'b0, wl2[c]};
      end
    end

    if (tag[4]) begin
      us_new <= (en5 != 4'd0) ? {3'b0, rd5} + {5'b0, lo5} : '1;
      ue_new <= (en5 != 4'd0) ? {3'b0, rd5} + {5'b0, hi5} : '0;
    end else begin
      us_old <= (en5 != 4'd0) ? {3'b0, rd5} + {5'b0, lo5} : '1;
      ue_old <= (en5 != 4'd0) ? {3'b0, rd5} + {5'b0, hi5} : '0;
    end
  end

  assign sum_old = {len_old, tx_old, en_old, a_old, b_old, us_old, ue_old};
  assign sum_new = {len_new, tx_new, en_new, a_new, b_new, us_new, ue_new};

  logic unused;
  assign unused = ^bank[6:2] ^ ^bank[4:2] ^ tag[5] ^ ^tag[3:2];

endmodule

`default_nettype wire
