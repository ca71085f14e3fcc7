// Calibration unit of one channel: tone and replica correlators on six shared multipliers, and the correction divider.
`default_nettype none

module calib #(
  parameter TONE_INIT = "rtl/calib_tone_table.mem"
) (
  input  logic                clk,
  input  logic                rst,              // asynchronous, active high

  // DDC OUTPUT
  input  logic                y_valid,
  input  logic signed [15:0]  y_i,
  input  logic signed [15:0]  y_q,
  input  logic [31:0]         y_m,
  input  logic                y_ok,

  // EVENTS
  input  logic                tx_valid,
  input  logic [31:0]         tx_start,
  input  logic [15:0]         tx_len,
  input  logic [2:0]          tx_slot,
  input  logic [7:0]          tx_banks,
  output logic                tx_done,
  input  logic                rx_valid,
  input  logic [31:0]         rx_start,
  input  logic [15:0]         rx_len,
  input  logic [2:0]          rx_slot,
  input  logic [7:0]          rx_banks,
  output logic                rx_done,

  // BANKED PARAMETERS
  input  logic [1:0][31:0]    prm_tone_ftw,
  input  logic [1:0][10:0]    prm_tone_len,
  input  logic [1:0][31:0]    prm_tone_ref,     // {I[15:0], Q[15:0]}
  input  logic [1:0][10:0]    prm_replica_len,

  // CORRECTION
  output logic                corr_valid,
  output logic [2:0]          corr_slot,
  output logic signed [17:0]  corr_i,
  output logic signed [17:0]  corr_q,

  // TRAILER STORE
  output logic                tr_we,
  output logic [2:0]          tr_slot,
  output logic [2:0]          tr_word,
  output logic [31:0]         tr_data,
  output logic [7:0]          fl_set,
  output logic [2:0]          fl_slot,

  // TONE TABLE MAINTENANCE
  input  logic                tone_mp_req,
  input  logic                tone_mp_we,
  input  logic [9:0]          tone_mp_addr,
  input  logic [34:0]         tone_mp_wcode,
  output logic                tone_mp_ack,
  output logic [34:0]         tone_mp_rcode,

  // REPLICA TABLE MAINTENANCE
  input  logic                rep_mp_req,
  input  logic                rep_mp_we,
  input  logic [10:0]         rep_mp_addr,      // {bank, index}
  input  logic [34:0]         rep_mp_wcode,
  output logic                rep_mp_ack,
  output logic [34:0]         rep_mp_rcode,

  // DATAPATH ECC EVENTS
  output logic [1:0]          ecc_single,       // [0] tone table, [1] replica
  output logic [1:0]          ecc_double
);

  localparam int GROUP_TONE    = 3;
  localparam int GROUP_REPLICA = 4;
  localparam int LEAD_BITS     = 6;    // an event must be seen more than 2^LEAD_BITS samples ahead
  localparam int GUARD_BITS    = 3;    // 8 samples each side of the tone stay closed to the replica
  localparam int ACC_W         = 41;
  localparam int LEFT_W        = 13;   // sample to window end, exact for offsets -8 to 4095

  // STEPS AFTER THE LAST SAMPLE
  localparam logic [6:0] RX_TONE  = 7'd10;
  localparam logic [6:0] RX_NORM  = 7'd11;   // seven normalization steps, 11 to 17
  localparam logic [6:0] RX_MULT  = 7'd18;   // N and D, then -N at 19
  localparam logic [6:0] RX_LOAD  = 7'd21;
  localparam logic [6:0] RX_ITER  = 7'd22;   // 66 iterations, 22 to 87
  localparam logic [6:0] RX_ROUND = 7'd88;
  localparam logic [6:0] RX_OUT   = 7'd90;   // four trailer words, 90 to 93
  localparam logic [6:0] RX_DONE  = 7'd94;
  localparam logic [3:0] TX_SCALE = 4'd10;
  localparam logic [3:0] TX_OUT   = 4'd11;   // three trailer words, 11 to 13
  localparam logic [3:0] TX_DONE  = 4'd14;

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] ARMED  = 2'd1;
  localparam logic [1:0] FINISH = 2'd2;

  typedef struct packed {
    logic [1:0]  stage;
    logic [6:0]  step;
    logic [31:0] start;
    logic [10:0] n;
    logic [2:0]  slot;
    logic        bank;
  } rx_state_t;

  typedef struct packed {
    logic [1:0]  stage;
    logic [3:0]  step;
    logic [31:0] start;
    logic [10:0] n;
    logic [2:0]  slot;
    logic        bank;
  } tx_state_t;

  // True when x >>> shift lies inside [-2^(width-1), 2^(width-1)).
  function automatic logic fits(input logic signed [31:0] x, input int width, input int shift);
    logic signed [31:0] t;
    t = x >>> (width - 1 + shift);
    return t == '0 || t == '1;
  endfunction

  // True when x lies in (2^LEAD_BITS, 2^31), written as bit tests so that no compare chain follows
  // the subtraction.
  function automatic logic ahead(input logic [31:0] x);
    return !x[31] && (x[30:LEAD_BITS+1] != '0 || (x[LEAD_BITS] && x[LEAD_BITS-1:0] != '0));
  endfunction

  function automatic logic [15:0] sat16(input logic signed [16:0] x);
    if (x[16] != x[15]) return x[16] ? 16'h8000 : 16'h7FFF;
    return x[15:0];
  endfunction

  // INPUT STAGE
  // The sample value waits for its table word in four registers, each loaded by the valid bit two
  // stages on. Every register then holds a sample for the two cycles until the next one arrives, since
  // y_valid is never high in adjacent cycles. The last one zeroes flagged and empty-tone samples.
  logic                v0;
  logic signed [15:0]  ys_i [4];
  logic signed [15:0]  ys_q [4];
  logic [31:0]         y0_m;
  logic                y0_ok;
  logic [31:0]         m_now;
  logic                m_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      v0     <= 1'b0;
      m_seen <= 1'b0;
    end else begin
      v0 <= y_valid;
      if (v0) m_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (y_valid) begin
      ys_i[0] <= y_i;
      ys_q[0] <= y_q;
    end
    y0_m  <= y_m;
    y0_ok <= y_ok;
    if (v0) m_now <= y0_m;
  end

  // EVENT TRACKERS
  rx_state_t rx_q, rx_d;
  tx_state_t tx_q, tx_d;

  tmr_reg #(.W($bits(rx_state_t))) rx_state (.clk(clk), .rst(rst), .en(1'b1), .d(rx_d), .q(rx_q));
  tmr_reg #(.W($bits(tx_state_t))) tx_state (.clk(clk), .rst(rst), .en(1'b1), .d(tx_d), .q(tx_q));

  // An event is taken when it lies more than 64 samples ahead. The check is registered, so a new
  // descriptor is taken one cycle after it appears.
  logic [31:0] rx_ahead, tx_ahead;
  logic        rx_future, tx_future;
  logic        rx_accept, tx_accept;
  logic        rx_bank_in, tx_bank_in;
  logic [10:0] rx_n_in, tx_n_in, tx_cap;

  assign rx_ahead = rx_start - m_now;
  assign tx_ahead = tx_start - m_now;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rx_future <= 1'b0;
      tx_future <= 1'b0;
    end else begin
      rx_future <= m_seen && ahead(rx_ahead);
      tx_future <= m_seen && ahead(tx_ahead);
    end
  end

  assign rx_accept  = rx_q.stage == IDLE && rx_valid && rx_future;
  assign tx_accept  = tx_q.stage == IDLE && tx_valid && tx_future;
  assign rx_bank_in = rx_banks[GROUP_TONE];
  assign tx_bank_in = tx_banks[GROUP_REPLICA];
  assign rx_n_in    = (rx_len < 16'(prm_tone_len[rx_bank_in])) ? rx_len[10:0] : prm_tone_len[rx_bank_in];
  assign tx_cap     = (prm_replica_len[tx_bank_in] > 11'd1024) ? 11'd1024 : prm_replica_len[tx_bank_in];
  assign tx_n_in    = (tx_len < 16'(tx_cap)) ? tx_len[10:0] : tx_cap;

  // OFFSET STAGE
  // Each sample is placed against the voted start and against start + n, and the flags below use
  // only the signs. The end index is recomputed every cycle from the voted state, so it lags an
  // accepted event by one cycle, when the event still lies 64 samples ahead. The offsets are
  // registered together with the tracker stage they were formed under, so a sample in flight
  // across an event change never counts for the new event.
  // The distance to the end is kept to LEFT_W bits. It is read only for offsets from -8 up, and
  // offsets of 4096 or more are caught from the upper offset bits in the compare stage.
  logic                v1;
  logic                y1_ok;
  logic [LEFT_W-1:0]   rx_end, tx_end, rx_left, tx_left;
  logic [31:0]         rx_off, tx_off;
  logic                rx_off_armed, rx_off_busy, rx_off_empty, tx_off_armed;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) v1 <= 1'b0;
    else     v1 <= v0;
  end

  always_ff @(posedge clk) begin
    rx_end       <= LEFT_W'(rx_q.start) + LEFT_W'(rx_q.n);
    tx_end       <= LEFT_W'(tx_q.start) + LEFT_W'(tx_q.n);
    y1_ok        <= y0_ok;
    rx_off       <= y0_m - rx_q.start;
    tx_off       <= y0_m - tx_q.start;
    rx_left      <= LEFT_W'(y0_m) - rx_end;
    tx_left      <= LEFT_W'(y0_m) - tx_end;
    rx_off_armed <= rx_q.stage == ARMED;
    rx_off_busy  <= rx_q.stage != IDLE;
    rx_off_empty <= rx_q.n == '0;
    tx_off_armed <= tx_q.stage == ARMED;
  end

  // COMPARE STAGE
  logic                v2;
  logic                y2_ok;
  logic                rx_tag_armed, rx_tag_busy, tx_tag_armed;
  logic                rx_before, rx_zero, rx_void, rx_near, rx_inside, rx_final, rx_close;
  logic                tx_before, tx_zero, tx_prior, tx_inside, tx_final;
  logic                rx_past, tx_past;
  logic [9:0]          rep_index;

  assign rx_past = !rx_off[31] && rx_off[30:LEFT_W-1] != '0;
  assign tx_past = !tx_off[31] && tx_off[30:LEFT_W-1] != '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) v2 <= 1'b0;
    else     v2 <= v1;
  end

  always_ff @(posedge clk) begin
    y2_ok        <= y1_ok;
    rx_tag_armed <= rx_off_armed;
    rx_tag_busy  <= rx_off_busy;
    tx_tag_armed <= tx_off_armed;
    rx_before    <= rx_off[31];
    rx_zero      <= rx_off == '0;
    rx_void      <= rx_off == '0 && rx_off_empty;
    rx_near      <= rx_off[31:GUARD_BITS] == '1;
    rx_inside    <= !rx_past && rx_left[LEFT_W-1];
    rx_final     <= !rx_past && rx_left == '1;
    rx_close     <= !rx_past && rx_left[LEFT_W-1:GUARD_BITS] == '0;
    tx_before    <= tx_off[31];
    tx_zero      <= tx_off == '0;
    tx_prior     <= tx_off == '1;
    tx_inside    <= !tx_past && tx_left[LEFT_W-1];
    tx_final     <= !tx_past && tx_left == '1;
    rep_index    <= tx_off[9:0] + 10'd1;
  end

  logic rx_armed, tx_armed;
  logic tone_in, tone_zero, tone_last, busy;
  logic rep_span, rep_in, rep_ok, tx_last;

  assign rx_armed  = rx_tag_armed && rx_q.stage == ARMED;
  assign tx_armed  = tx_tag_armed && tx_q.stage == ARMED;
  assign tone_in   = rx_armed && !rx_before && rx_inside;
  assign tone_zero = rx_armed && rx_void;   // an empty tone integrates one zero
  assign tone_last = v2 && rx_armed && !rx_before && (!rx_inside || rx_final);
  assign busy      = rx_tag_busy && (!rx_before || rx_near) && (rx_inside || rx_close);
  assign rep_span  = tx_armed && !tx_before && tx_inside;
  assign rep_in    = rep_span && !busy;
  assign rep_ok    = tx_armed && (!tx_before || tx_prior) && tx_inside && !tx_final;
  assign tx_last   = v2 && tx_armed && !tx_before && (!tx_inside || tx_final);

  // STEP DECODES
  // Every action of the rx sequence is decoded one step ahead and registered, so the voted step
  // counter never drives the wide multiplexers directly. The rx step advances every cycle in FINISH.
  logic       rx_fin, tx_fin;
  logic       at_tone, at_norm, at_mult, at_negate, at_load, at_iter, at_round, at_out, rx_writing;
  logic [1:0] rx_word;

  assign rx_fin = rx_q.stage == FINISH;
  assign tx_fin = tx_q.stage == FINISH;

  // The tx sequence holds its output steps while the window words are written
  logic tx_hold;

  assign tx_hold = rx_writing && tx_q.step >= TX_OUT && tx_q.step < TX_DONE;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      {at_tone, at_norm, at_mult, at_negate, at_load, at_iter, at_round, at_out, rx_writing} <= '0;
      rx_word <= '0;
    end else begin
      at_tone    <= rx_fin && rx_q.step == RX_TONE - 7'd1;
      at_norm    <= rx_fin && rx_q.step >= RX_NORM - 7'd1 && rx_q.step < RX_MULT - 7'd1;
      at_mult    <= rx_fin && rx_q.step == RX_MULT - 7'd1;
      at_negate  <= rx_fin && rx_q.step == RX_MULT;
      at_load    <= rx_fin && rx_q.step == RX_LOAD - 7'd1;
      at_iter    <= rx_fin && rx_q.step >= RX_ITER - 7'd1 && rx_q.step < RX_ROUND - 7'd1;
      at_round   <= rx_fin && rx_q.step == RX_ROUND - 7'd1;
      at_out     <= rx_fin && rx_q.step == RX_OUT - 7'd1;
      rx_writing <= rx_fin && rx_q.step >= RX_OUT - 7'd1 && rx_q.step < RX_DONE - 7'd1;
      rx_word    <= 2'(rx_q.step - (RX_OUT - 7'd1));
    end
  end

  always_comb begin
    rx_d = rx_q;
    case (rx_q.stage)
      IDLE:
        if (rx_accept) begin
          rx_d.stage = ARMED;
          rx_d.step  = '0;
          rx_d.start = rx_start;
          rx_d.n     = rx_n_in;
          rx_d.slot  = rx_slot;
          rx_d.bank  = rx_bank_in;
        end
      ARMED:
        if (tone_last) begin
          rx_d.stage = FINISH;
          rx_d.step  = 7'd1;
        end
      FINISH: begin
        rx_d.step = rx_q.step + 7'd1;
        if (rx_q.step == RX_DONE) begin
          rx_d.stage = IDLE;
          rx_d.step  = '0;
        end
      end
      default: rx_d.stage = IDLE;
    endcase
  end

  always_comb begin
    tx_d = tx_q;
    case (tx_q.stage)
      IDLE:
        if (tx_accept) begin
          tx_d.stage = ARMED;
          tx_d.step  = '0;
          tx_d.start = tx_start;
          tx_d.n     = tx_n_in;
          tx_d.slot  = tx_slot;
          tx_d.bank  = tx_bank_in;
        end
      ARMED:
        if (tx_last) begin
          tx_d.stage = FINISH;
          tx_d.step  = 4'd1;
        end
      FINISH: begin
        if (!tx_hold) tx_d.step = tx_q.step + 4'd1;
        if (tx_q.step == TX_DONE) begin
          tx_d.stage = IDLE;
          tx_d.step  = '0;
        end
      end
      default: tx_d.stage = IDLE;
    endcase
  end

  // TONE PHASE AND REFERENCE
  // One serial multiplier, most significant bit first, forms TONE_FTW x start + 2^21 (the rounded
  // table phase at the start), then TONE_REF_I x N and TONE_REF_Q x N, after each rx event is
  // taken. The multiplicand is the voted start, then the reference half kept in the low bits of
  // job_y below the bits of N. The rounding bit enters as the low bit of the doubled sum 21 steps
  // before the end. Each product is handed on from job_acc in a spare cycle after its last step.
  logic [1:0]  job;
  logic        job_start;
  logic [5:0]  job_count;
  logic [31:0] job_acc, job_x, job_y, job_sum;
  logic        job_end, job_round;
  logic [31:0] ph;
  logic [31:0] ref_word;

  assign job_end   = job != 2'd0 && job_count == 6'd0;
  assign job_round = job == 2'd1 && job_count == 6'd22;
  assign job_x     = (job == 2'd1) ? rx_q.start : 32'($signed(job_y[15:0]));
  assign job_sum   = {job_acc[30:0], job_round} + (job_y[31] ? job_x : 32'd0);
  assign ref_word  = prm_tone_ref[rx_q.bank];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      job_start <= 1'b0;
      job       <= 2'd0;
    end else begin
      job_start <= rx_accept;
      if (job_start) job <= 2'd1;
      else if (job_end) job <= (job == 2'd3) ? 2'd0 : job + 2'd1;
    end
  end

  // The first job starts a cycle after the event is taken, from the voted bank.
  always_ff @(posedge clk) begin
    if (job_start) begin
      job_acc   <= '0;
      job_y     <= prm_tone_ftw[rx_q.bank];
      job_count <= 6'd32;
    end else if (job_end) begin
      job_acc   <= '0;
      job_y     <= {rx_q.n, 5'd0, (job == 2'd1) ? ref_word[31:16] : ref_word[15:0]};
      job_count <= 6'd11;
    end else if (job != 2'd0) begin
      job_acc      <= job_sum;
      job_y[31:16] <= job_y[30:15];
      if (job == 2'd1) job_y[15:0] <= {job_y[14:0], 1'b0};
      job_count    <= job_count - 6'd1;
    end

    // ph holds the phase of the next sample from the start on
    if (job == 2'd1 && job_end) ph <= job_acc;
    else if (v2 && !rx_before) ph <= ph + prm_tone_ftw[rx_q.bank];
  end

  // EVENT FLAGS
  logic rx_notok, rx_ecc, tx_notok, tx_ecc, tx_collision;

  // SAMPLE PIPELINE
  // Stage 2 holds the table addresses, 3 is the RAM, 4 the raw word, 5 the syndrome, 6 the lag
  // chain with the corrected word, then two multiplier phases.
  logic [7:2]         sb_v;
  logic [4:2]         sb_keep;
  logic [6:2]         sb_tin, sb_tfirst, sb_rin, sb_rfirst, sb_rok;
  logic [9:0]         tone_addr;
  logic [10:0]        rep_addr;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) sb_v <= '0;
    else     sb_v <= {sb_v[6:2], v2};
  end

  always_ff @(posedge clk) begin
    sb_keep[2]   <= y2_ok && !tone_zero;
    sb_tin[2]    <= v2 && (tone_in || tone_zero);
    sb_tfirst[2] <= v2 && (tone_in || tone_zero) && rx_zero;
    sb_rin[2]    <= v2 && rep_in;
    sb_rfirst[2] <= v2 && rep_in && tx_zero;
    sb_rok[2]    <= rep_ok;
    tone_addr    <= ph[31:22];
    rep_addr     <= {tx_q.bank, rep_index};
    sb_keep[4:3] <= sb_keep[3:2];

    // sample value
    if (v1) begin
      ys_i[1] <= ys_i[0];
      ys_q[1] <= ys_q[0];
    end
    if (sb_v[2]) begin
      ys_i[2] <= ys_i[1];
      ys_q[2] <= ys_q[1];
    end
    if (sb_v[4]) begin
      ys_i[3] <= sb_keep[4] ? ys_i[2] : 16'sd0;
      ys_q[3] <= sb_keep[4] ? ys_q[2] : 16'sd0;
    end
    for (int s = 3; s <= 6; s++) begin
      sb_tin[s]    <= sb_tin[s-1];
      sb_tfirst[s] <= sb_tfirst[s-1];
      sb_rin[s]    <= sb_rin[s-1];
      sb_rfirst[s] <= sb_rfirst[s-1];
      sb_rok[s]    <= sb_rok[s-1];
    end
  end

  // TABLES
  logic        tmp_req, tmp_we, tmp_ack;
  logic [9:0]  tmp_addr;
  logic [34:0] tmp_wcode, tone_rdata, tone_rdata_b;
  logic        rmp_req, rmp_we, rmp_ack;
  logic [10:0] rmp_addr;
  logic [34:0] rmp_wcode, rep_rdata, rep_rdata_b;

  // Only reads are acknowledged. A write returns the old word on port B, and the maintenance bus
  // would take that as the answer to a read it makes two cycles later. Request, write flag,
  // address and read flags are voted, as in ddc_coef.
  tmr_reg #(.W(12)) u_tone_request (
    .clk, .rst, .en(1'b1), .d({tone_mp_req, tone_mp_we, tone_mp_addr}), .q({tmp_req, tmp_we, tmp_addr})
  );

  tmr_reg #(.W(2)) u_tone_read (
    .clk, .rst, .en(1'b1), .d({tmp_req && !tmp_we, tmp_ack}), .q({tmp_ack, tone_mp_ack})
  );

  tmr_reg #(.W(13)) u_rep_request (
    .clk, .rst, .en(1'b1), .d({rep_mp_req, rep_mp_we, rep_mp_addr}), .q({rmp_req, rmp_we, rmp_addr})
  );

  tmr_reg #(.W(2)) u_rep_read (
    .clk, .rst, .en(1'b1), .d({rmp_req && !rmp_we, rmp_ack}), .q({rmp_ack, rep_mp_ack})
  );

  always_ff @(posedge clk) begin
    tmp_wcode     <= tone_mp_wcode;
    tone_mp_rcode <= tone_rdata_b;
    rmp_wcode     <= rep_mp_wcode;
    rep_mp_rcode  <= rep_rdata_b;
  end

  ram_tdp #(.DEPTH(1024), .WIDTH(35), .INIT_FILE(TONE_INIT)) tone_ram (
    .clk_a(clk), .en_a(1'b1), .we_a(1'b0), .addr_a(tone_addr), .wdata_a('0), .rdata_a(tone_rdata),
    .clk_b(clk), .en_b(tmp_req), .we_b(tmp_req && tmp_we), .addr_b(tmp_addr), .wdata_b(tmp_wcode),
    .rdata_b(tone_rdata_b)
  );

  ram_tdp #(.DEPTH(2048), .WIDTH(35)) rep_ram (
    .clk_a(clk), .en_a(1'b1), .we_a(1'b0), .addr_a(rep_addr), .wdata_a('0), .rdata_a(rep_rdata),
    .clk_b(clk), .en_b(rmp_req), .we_b(rmp_req && rmp_we), .addr_b(rmp_addr), .wdata_b(rmp_wcode),
    .rdata_b(rep_rdata_b)
  );

  // DECODE
  // The decode is split over two stages. The raw-word stage forms the syndrome and the overall
  // parity. The next stage flags the word and, when the lag chain takes it, flips the data bit the
  // syndrome names. A double error leaves the data as read, as in secded_dec.
  logic [34:0] tone_raw, rep_raw;
  logic [27:0] tone_word, rep_word;       // data bits as read
  logic [5:0]  tone_syndrome_d, rep_syndrome_d, tone_syndrome, rep_syndrome;
  logic        tone_parity_d, rep_parity_d, tone_parity, rep_parity;
  logic        tone_single, tone_double, rep_single, rep_double;
  logic [27:0] tone_fix, rep_fix;

  secded_syndrome #(.DW(28)) tone_check (.code(tone_raw), .syndrome(tone_syndrome_d), .parity(tone_parity_d));
  secded_syndrome #(.DW(28)) rep_check  (.code(rep_raw),  .syndrome(rep_syndrome_d),  .parity(rep_parity_d));

  always_ff @(posedge clk) begin
    tone_raw      <= tone_rdata;
    rep_raw       <= rep_rdata;
    tone_word     <= tone_raw[27:0];
    tone_syndrome <= tone_syndrome_d;
    tone_parity   <= tone_parity_d;
    rep_word      <= rep_raw[27:0];
    rep_syndrome  <= rep_syndrome_d;
    rep_parity    <= rep_parity_d;
  end

  secded_correct #(.DW(28)) tone_correct (
    .received(tone_word), .syndrome(tone_syndrome), .parity(tone_parity), .limit(7'd35),
    .data(tone_fix), .single(tone_single), .double(tone_double)
  );

  secded_correct #(.DW(28)) rep_correct (
    .received(rep_word), .syndrome(rep_syndrome), .parity(rep_parity), .limit(7'd35),
    .data(rep_fix), .single(rep_single), .double(rep_double)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ecc_single <= '0;
      ecc_double <= '0;
    end else begin
      ecc_single <= {sb_v[5] && sb_rok[5] && rep_single, sb_v[5] && sb_tin[5] && tone_single};
      ecc_double <= {sb_v[5] && sb_rok[5] && rep_double, sb_v[5] && sb_tin[5] && tone_double};
    end
  end

  // LAG CHAIN
  // lag[0] holds h[n-1], lag[1] h[n] and lag[2] h[n+1] for sample n at stage 6. A tone sample puts
  // its NCO word in lag[1]. That breaks the chain only for a replica that overlaps the tone, and such
  // a replica result is dropped as a collision.
  logic [27:0] lag [3];
  logic        tin6, tfirst6, rin6, rfirst6, tin7, rin7;

  always_ff @(posedge clk) begin
    if (sb_v[5]) begin
      lag[2] <= sb_rok[5] ? rep_fix : 28'd0;
      lag[1] <= sb_tin[5] ? tone_fix : lag[2];
      lag[0] <= lag[1];
    end
    tin6    <= sb_tin[5];
    tfirst6 <= sb_tfirst[5];
    rin6    <= sb_rin[5];
    rfirst6 <= sb_rfirst[5];
    tin7    <= tin6;
    rin7    <= rin6;
  end

  // MULTIPLIERS
  // Phase A forms y_i h_i + y_q h_q for each lag, phase B y_q h_i + (-y_i) h_q. The divider takes two
  // cycles of them inside the guard after the tone, with tn_i on every even and tn_q on every odd
  // multiplier, so the three lags share one pair of sample operand registers in both uses. The
  // second cycle negates tn and keeps the other operands, which gives -N_I and -N_Q, so the divider
  // needs no negation of its own.
  logic signed [31:0] tn_i, tn_q, rn_i, rn_q;
  logic               div_mult;
  logic signed [17:0] op_even, op_odd;
  logic signed [17:0] op_b [6];
  logic signed [33:0] prod [6];
  logic signed [34:0] sum  [3];
  logic               en_tone_o, en_rep_o, clr_tone_o, clr_rep_o;
  logic               en_tone_p, en_rep_p, clr_tone_p, clr_rep_p;
  logic               en_tone_s, en_rep_s;

  assign div_mult = at_mult;

  // Sample operands for both phases, shared by the three lags. They carry -tn into the second
  // divider cycle, and -tn_q shares the negation of y_i.
  logic signed [17:0] y_even, y_odd, tn_even, tn_odd, odd_negate;

  assign tn_even    = 18'($signed(tn_i[16:0]));
  assign tn_odd     = 18'($signed(tn_q[16:0]));
  assign odd_negate = div_mult ? tn_odd : 18'(ys_i[3]);

  always_ff @(posedge clk) begin
    if (div_mult)     y_even <= -tn_even;
    else if (sb_v[5]) y_even <= 18'(ys_i[3]);
    else              y_even <= 18'(ys_q[3]);
    y_odd <= (sb_v[5] && !div_mult) ? 18'(ys_q[3]) : -odd_negate;

    op_even <= div_mult ? tn_even : y_even;
    op_odd  <= div_mult ? tn_odd : y_odd;
  end

  always_ff @(posedge clk) begin
    en_tone_o  <= 1'b0;
    en_rep_o   <= 1'b0;
    clr_tone_o <= 1'b0;
    clr_rep_o  <= 1'b0;
    if (div_mult) begin
      op_b[0] <= 18'($signed(tn_i[16:0]));
      op_b[1] <= 18'($signed(tn_q[16:0]));
      op_b[2] <= 18'($signed(rn_i[16:0]));
      op_b[3] <= 18'($signed(rn_q[16:0]));
      op_b[4] <= 18'($signed(rn_q[16:0]));
      op_b[5] <= -18'($signed(rn_i[16:0]));
    end else if (!at_negate) begin
      if (sb_v[6]) begin
        for (int k = 0; k < 3; k++) begin
          op_b[2*k]   <= 18'($signed(lag[k][27:14]));
          op_b[2*k+1] <= 18'($signed(lag[k][13:0]));
        end
        en_tone_o  <= tin6;
        en_rep_o   <= rin6;
        clr_tone_o <= tfirst6;
        clr_rep_o  <= rfirst6;
      end else if (sb_v[7]) begin
        en_tone_o <= tin7;
        en_rep_o  <= rin7;
      end
    end

    for (int k = 0; k < 3; k++) begin
      prod[2*k]   <= 34'(op_even * op_b[2*k]);
      prod[2*k+1] <= 34'(op_odd * op_b[2*k+1]);
    end
    en_tone_p  <= en_tone_o;
    en_rep_p   <= en_rep_o;
    clr_tone_p <= clr_tone_o;
    clr_rep_p  <= clr_rep_o;

    for (int k = 0; k < 3; k++) sum[k] <= 35'(prod[2*k]) + 35'(prod[2*k+1]);
    en_tone_s <= en_tone_p;
    en_rep_s  <= en_rep_p;
  end

  // ACCUMULATORS
  // Each lag keeps I and Q in a two-register ring, so one adder serves both phases. After the
  // second phase of a sample acc_tail holds I and acc_head holds Q. Lag 0 also integrates the tone.
  // The first sample of an event presets both registers one cycle ahead of its first sum, to half an
  // output LSB (2^9 for the tone, 2^23 for the replica), so the output words are plain truncations.
  logic signed [ACC_W-1:0] acc_head [3];
  logic signed [ACC_W-1:0] acc_tail [3];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (clr_rep_p) begin
        acc_head[k] <= ACC_W'(1 << 23);
        acc_tail[k] <= ACC_W'(1 << 23);
      end else if (k == 1 && clr_tone_p) begin
        acc_head[k] <= ACC_W'(1 << 9);
        acc_tail[k] <= ACC_W'(1 << 9);
      end else if (en_rep_s || (k == 1 && en_tone_s)) begin
        acc_head[k] <= acc_tail[k] + ACC_W'(sum[k]);
        acc_tail[k] <= acc_head[k];
      end
    end
  end

  // DIVIDER
  logic signed [31:0] tone_i, tone_q;
  logic               tonelow;
  logic [4:0]         e_tone, e_ref;
  logic [5:0]         feed_delay, feed_wait;
  logic               feeding;
  logic signed [17:0] g_i, g_q;
  // Numerator bits enter MSB first from iteration feed_delay on.
  always_ff @(posedge clk) begin
    if (at_load) begin
      feed_wait <= feed_delay;
      feeding   <= feed_delay == '0;
    end else begin
      if (feed_wait != '0) feed_wait <= feed_wait - 6'd1;
      feeding <= feed_wait <= 6'd1;
    end
  end

  // The reference is normalized one bit a cycle once both halves are in, while the tone integrates.
  // Its width test is registered one step ahead, for the value the registers will hold next, to keep
  // it off their enables. The tone shift e_tone is found in the first normalization cycle from the
  // sign runs of the two tone words, registered as they are taken, and the tone then steps by four
  // bits, then by one, in at most five of the six cycles left.
  logic signed [31:0] tone_sum_i, tone_sum_q;
  logic [29:15]       tone_run;     // bit p: both words have equal bits p and p + 1
  logic               tone_found;
  logic [3:0]         tone_first, tone_left;
  logic               ref_wide;

  assign tone_sum_i = 32'(acc_tail[1] >>> 10);
  assign tone_sum_q = 32'(acc_head[1] >>> 10);

  // t >>> e fits 17 bits when bits 31 to 16 + e of t are equal, and bit 31 always equals bit 30
  always_comb begin
    tone_first = '0;
    for (int p = 16; p <= 29; p++)
      if (!tone_run[p]) tone_first = 4'(p - 15);
  end

  always_ff @(posedge clk) begin
    if (job == 2'd2 && job_end) rn_i <= 32'($signed({job_acc[28:0], 3'b000}));
    if (job == 2'd3 && job_end) begin
      rn_q     <= 32'($signed({job_acc[28:0], 3'b000}));
      e_ref    <= '0;
      ref_wide <= !(fits(rn_i, 17, 0) && fits(32'($signed({job_acc[28:0], 3'b000})), 17, 0));
    end else if (job == 2'd0 && ref_wide) begin
      rn_i     <= rn_i >>> 1;
      rn_q     <= rn_q >>> 1;
      e_ref    <= e_ref + 5'd1;
      ref_wide <= !(fits(rn_i, 17, 1) && fits(rn_q, 17, 1));
    end

    if (at_tone) begin
      tone_i     <= tone_sum_i;
      tone_q     <= tone_sum_q;
      tn_i       <= tone_sum_i;
      tn_q       <= tone_sum_q;
      tone_found <= 1'b0;
      for (int p = 15; p <= 29; p++)
        tone_run[p] <= tone_sum_i[p] == tone_sum_i[p+1] && tone_sum_q[p] == tone_sum_q[p+1];
    end else if (at_norm) begin
      if (!tone_found) begin
        tone_found <= 1'b1;
        e_tone     <= 5'(tone_first);
        tone_left  <= tone_first;
        tonelow    <= &tone_run;
      end else if (tone_left >= 4'd4) begin
        tn_i      <= tn_i >>> 4;
        tn_q      <= tn_q >>> 4;
        tone_left <= tone_left - 4'd4;
      end else if (tone_left != '0) begin
        tn_i      <= tn_i >>> 1;
        tn_q      <= tn_q >>> 1;
        tone_left <= tone_left - 4'd1;
      end
    end
    if (div_mult) feed_delay <= 6'd16 + 6'(e_tone) - 6'(e_ref);
  end

  calib_div div_i (
    .clk(clk), .load(at_load), .iterate(at_iter), .feed(feeding), .finish(at_round),
    .numerator(sum[1]), .denominator(sum[0][33:0]), .g(g_i)
  );

  calib_div div_q (
    .clk(clk), .load(at_load), .iterate(at_iter), .feed(feeding), .finish(at_round),
    .numerator(sum[2]), .denominator(sum[0][33:0]), .g(g_q)
  );

  // REPLICA RESULTS
  // The words of lags -1 and +1 are read from their accumulators while they are written, since only
  // the samples of the transmit itself change those. Lag 0 shares its accumulator with the tone, so
  // its word is kept from step TX_SCALE on.
  // The tx output steps are decoded one step ahead like those of the rx sequence, allowing for the
  // hold while the window words are written.
  logic        tx_writing, tx_blank;
  logic [1:0]  tx_lag;
  logic [16:0] lag_i, lag_q;
  logic [31:0] lag_mid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tx_writing <= 1'b0;
      tx_lag     <= '0;
    end else begin
      tx_writing <= tx_fin && (tx_hold || (tx_q.step >= TX_OUT - 4'd1 && tx_q.step < TX_DONE - 4'd1));
      tx_lag     <= 2'(tx_q.step - (tx_hold ? TX_OUT : TX_OUT - 4'd1));
    end
  end

  always_ff @(posedge clk) begin
    tx_blank <= tx_collision || tx_q.n == '0;
    if (tx_fin && tx_q.step == TX_SCALE)
      lag_mid <= {sat16(acc_tail[1][ACC_W-1:24]), sat16(acc_head[1][ACC_W-1:24])};
  end

  assign lag_i = tx_lag[1] ? acc_tail[2][ACC_W-1:24] : acc_tail[0][ACC_W-1:24];
  assign lag_q = tx_lag[1] ? acc_head[2][ACC_W-1:24] : acc_head[0][ACC_W-1:24];

  // EVENT FLAGS
  always_ff @(posedge clk) begin
    if (rx_accept) begin
      rx_notok <= 1'b0;
      rx_ecc   <= 1'b0;
    end else begin
      if (v2 && tone_in && !y2_ok) rx_notok <= 1'b1;
      if (sb_v[5] && sb_tin[5] && tone_double) rx_ecc <= 1'b1;
    end
    if (tx_accept) begin
      tx_notok     <= 1'b0;
      tx_ecc       <= 1'b0;
      tx_collision <= 1'b0;
    end else begin
      if (v2 && rep_in && !y2_ok) tx_notok <= 1'b1;
      if (sb_v[5] && sb_rok[5] && rep_double) tx_ecc <= 1'b1;
      if (v2 && rep_span && busy) tx_collision <= 1'b1;
    end
  end

  // OUTPUTS
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      corr_valid <= 1'b0;
      corr_slot  <= '0;
      corr_i     <= '0;
      corr_q     <= '0;
      tr_we      <= 1'b0;
      tr_slot    <= '0;
      tr_word    <= '0;
      tr_data    <= '0;
      fl_set     <= '0;
      fl_slot    <= '0;
      rx_done    <= 1'b0;
      tx_done    <= 1'b0;
    end else begin
      corr_valid <= 1'b0;
      tr_we      <= 1'b0;
      fl_set     <= '0;
      rx_done    <= rx_fin && rx_q.step == RX_DONE;
      tx_done    <= tx_fin && tx_q.step == TX_DONE;

      if (at_out) begin
        corr_valid <= 1'b1;
        corr_slot  <= rx_q.slot;
        corr_i     <= tonelow ? 18'sd8192 : g_i;
        corr_q     <= tonelow ? 18'sd0 : g_q;
        fl_set     <= {5'd0, rx_notok, rx_ecc, tonelow};
        fl_slot    <= rx_q.slot;
      end

      if (rx_writing) begin
        tr_we   <= 1'b1;
        tr_slot <= rx_q.slot;
        tr_word <= {1'b0, rx_word};
        case (rx_word)
          2'd0:    tr_data <= tone_i;
          2'd1:    tr_data <= tone_q;
          2'd2:    tr_data <= 32'(corr_i);
          default: tr_data <= 32'(corr_q);
        endcase
      end else if (tx_writing) begin
        tr_we   <= 1'b1;
        tr_slot <= tx_q.slot;
        tr_word <= 3'd4 + {1'b0, tx_lag};
        tr_data <= tx_blank ? 32'd0 : (tx_lag == 2'd1) ? lag_mid : {sat16(lag_i), sat16(lag_q)};
        if (tx_q.step == TX_OUT) begin
          fl_set  <= {4'd0, tx_collision, tx_notok, tx_ecc, 1'b0};
          fl_slot <= tx_q.slot;
        end
      end
    end
  end

endmodule

`default_nettype wire
