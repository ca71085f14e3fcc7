// Output link framer with line buffers, header and trailer insertion and link word assembly.
`default_nettype none

module framer #(
  parameter int TIMEOUT = 1024           // trailer wait limit, cycles
) (
  input  logic                  clk,
  input  logic                  rst,

  // weighted sum, one composite position every two cycles
  input  logic                  s_valid,
  input  logic [2:0]            s_slot,
  input  logic                  s_first,
  input  logic                  s_last,
  input  logic [15:0]           s_i,
  input  logic [15:0]           s_q,
  input  logic                  s_flag,
  input  logic [15:0]           ch_i,
  input  logic [15:0]           ch_q,
  input  logic                  ch_flag,

  // line descriptors from the sequencer
  input  logic                  ln_valid,
  output logic                  ln_ready,
  input  logic [2:0]            ln_slot,
  input  logic [31:0]           ln_ustart,
  input  logic [15:0]           ln_len,
  input  logic [7:0]            ln_banks,
  input  logic [31:0]           ln_count,
  input  logic [5:0]            ln_pri_index,
  input  logic [15:0]           ln_pri,         // low 16 bits of the PRI entry
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           tick,
  /* verilator lint_on UNUSEDSIGNAL */

  // banked parameters, both banks
  input  logic [1:0][15:0]      prm_range_delay,
  input  logic [1:0][15:0]      prm_tx_len,
  input  logic [1:0][3:0][15:0] prm_win_delay,
  input  logic [1:0][3:0][15:0] prm_win_len,
  input  logic [1:0][3:0]       prm_chan_en,
  input  logic [1:0][1:0]       prm_chan_sel,
  input  logic [1:0][3:0]       prm_half,

  // trailer results and flags per channel
  input  logic [3:0]            tr_we,
  input  logic [3:0][2:0]       tr_slot,
  input  logic [3:0][2:0]       tr_word,
  input  logic [3:0][31:0]      tr_data,
  input  logic [3:0][7:0]       fl_set,
  input  logic [3:0][2:0]       fl_slot,
  // fault levels or pulses, OR-ed into the line open at the input (the first two after LEVEL_DELAY)
  input  logic                  ref_lost,
  input  logic                  time_unconf,
  input  logic                  ecc_double,
  input  logic [3:0]            chan_lost,
  input  logic [3:0]            chan_fco,
  input  logic [3:0]            chan_fifo,

  // link word and slot release
  output logic [39:0]           link_word,
  output logic                  rel_valid,
  output logic [2:0]            rel_slot
);

  // flag bits of fl_set
  localparam int F_TONE      = 0;
  localparam int F_ECC       = 1;
  localparam int F_NOT_OK    = 2;
  localparam int F_COLLISION = 3;
  localparam int F_PARITY    = 4;
  localparam int F_BLANK     = 5;

  // token kinds
  localparam logic [2:0] K_IDLE = 3'd0;
  localparam logic [2:0] K_HDR  = 3'd1;
  localparam logic [2:0] K_SC   = 3'd2;   // composite word
  localparam logic [2:0] K_SCH  = 3'd3;   // selected-channel word
  localparam logic [2:0] K_TRL  = 3'd4;

  typedef struct packed {
    logic [2:0] kind;
    logic [4:0] idx;
    logic [1:0] chan;
    logic [2:0] slot;
  } token_t;

  typedef enum logic [2:0] {S_LINE, S_HDR, S_SMP, S_WAIT, S_TRL} state_t;

  state_t state;
  token_t tok0, tok1, tok2;
  /* verilator lint_off UNUSEDSIGNAL */
  token_t tok3;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [4:0]  idx;
  logic        phase;
  logic [15:0] rd_count;
  logic [15:0] wait_count;
  logic [1:0]  t_chan;
  logic [2:0]  t_word;
  logic        timed_out;
  logic        avail, samples_done, complete;

  logic [2:0]        cur_slot;
  logic [31:0]       cur_count, cur_ustart;
  logic [15:0]       cur_len;
  logic [7:0]        cur_banks;
  logic [5:0]        cur_pri_index;
  logic [15:0]       cur_pri;
  logic [15:0]       cur_range_delay, cur_tx_len;
  logic [3:0][15:0]  cur_win_delay, cur_win_len;
  logic [3:0]        cur_chan_en, cur_half;
  logic [1:0]        cur_chan_sel;
  logic [62:0]       now;
  logic [62:32]      now_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]       distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              behind;
  logic [62:0]       ustart_full;
  logic              wrap;
  logic              take;

  // ---------------------------------------------------------------
  // REFERENCE AND TIME LEVELS
  // ---------------------------------------------------------------
  // Composite position u reaches the input registers LEVEL_DELAY cycles after tick 2u, so
  // ref_lost and time_unconf are delayed by as much to flag each line for its own time span. A
  // third change within the delay is merged so that the level stays high longer, never shorter.
  // The clock and both queues are voted, because one upset would move a change by up to 8,192
  // cycles or lose it.
  localparam int LEVEL_DELAY = bf_pkg::LAT_ALIGN + 12;   // sum output in tick 2u + LAT_ALIGN + 12

  logic [12:0] level_clock;
  logic [1:0]  level_now, level_late;

  assign level_now = {time_unconf, ref_lost};

  tmr_reg #(.W(13)) level_clock_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(level_clock + 13'd1), .q(level_clock)
  );

  for (genvar b = 0; b < 2; b++) begin : g_level
    logic             late, late_next;
    logic [1:0]       pend, pend_next;
    logic [1:0][12:0] due, due_next;
    logic             tail, change, pop;
    logic [12:0]      due_new;

    assign tail    = (pend == 2'd1) ? !late : late;
    assign change  = level_now[b] != tail;
    assign pop     = pend != 2'd0 && level_clock == due[0];
    assign due_new = level_clock + 13'(LEVEL_DELAY - 1);

    always_comb begin
      late_next = pop ? !late : late;
      pend_next = pend;
      due_next  = due;
      if (pop) begin
        due_next[0] = (change && pend == 2'd1) ? due_new : due[1];
        due_next[1] = due_new;
        pend_next   = change ? pend : pend - 2'd1;
      end else if (change && pend != 2'd2) begin
        due_next[pend[0]] = due_new;
        pend_next         = pend + 2'd1;
      end else if (change) begin
        // rise after a pending fall: drop the fall; fall after a pending rise: keep only this fall
        if (!level_now[b])
          due_next[0] = due_new;
        pend_next = 2'd1;
      end
    end

    tmr_reg #(.W(29)) level_reg (
      .clk(clk), .rst(rst), .en(1'b1),
      .d({late_next, pend_next, due_next}), .q({late, pend, due})   // late is bit 28, pend 27:26
    );

    assign level_late[b] = late;
  end

  // ---------------------------------------------------------------
  // INPUT REGISTERS
  // ---------------------------------------------------------------
  logic        in_valid, in_first, in_last;
  logic [2:0]  in_slot;
  logic [65:0] in_entry;
  logic [14:0] in_global;            // fifo, fco, lost per channel, ecc, time, reference

  logic [3:0][7:0]  fl_set_r;
  logic [3:0][2:0]  fl_slot_r;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_valid  <= 1'b0;
      in_global <= '0;
      fl_set_r  <= '0;
    end else begin
      in_valid  <= s_valid;
      in_global <= {chan_fifo, chan_fco, chan_lost, ecc_double, level_late};
      fl_set_r  <= fl_set;
    end

  always_ff @(posedge clk) begin
    in_first  <= s_first;
    in_last   <= s_last;
    in_slot   <= s_slot;
    in_entry  <= {ch_flag, ch_i, ch_q, s_flag, s_i, s_q};
    fl_slot_r <= fl_slot;
  end

  // ---------------------------------------------------------------
  // LINE BUFFER WRITE SIDE
  // ---------------------------------------------------------------
  logic [12:0] wp, rp;                // pointers carry one wrap bit
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] fill;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        full;
  logic        wr_ok, rd_issue;

  // A position is dropped when the buffer holds 4,096 positions, and the line is marked.
  assign fill  = wp - rp;
  assign full  = fill[12];
  assign wr_ok = in_valid && !full;

  logic [15:0] wcount, wcount_line;
  logic        wovf, wovf_line;
  logic [14:0] gacc, g_line;
  logic [16:0] bacc, b_line, b_base;   // blank count, bit 16 sticks at overflow
  logic [2:0]  blank_now;

  assign wcount_line = (in_first ? 16'd0 : wcount) + {15'd0, wr_ok};
  assign wovf_line   = (in_first ? 1'b0 : wovf) | full;
  assign g_line      = (in_valid && in_first) ? in_global : gacc | in_global;

  // Blank events are counted for the line open at the input, whatever slot they name, because
  // the sum reports them with the line's own positions.
  assign blank_now = 3'(fl_set_r[0][F_BLANK]) + 3'(fl_set_r[1][F_BLANK])
                   + 3'(fl_set_r[2][F_BLANK]) + 3'(fl_set_r[3][F_BLANK]);
  assign b_base    = (in_valid && in_first) ? 17'd0 : bacc;
  assign b_line    = b_base[16] ? b_base : b_base + {14'd0, blank_now};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wp     <= '0;
      wcount <= '0;
      wovf   <= 1'b0;
      gacc   <= '0;
      bacc   <= '0;
    end else begin
      if (wr_ok) wp <= wp + 13'd1;
      gacc <= g_line;
      bacc <= b_line;
      if (in_valid) begin
        wcount <= wcount_line;
        wovf   <= wovf_line;
      end
    end

  // ---------------------------------------------------------------
  // LINE BUFFER, 4,096 POSITIONS BY 66 BITS
  // ---------------------------------------------------------------
  // Bits 62:0 sit in two halves of 2,048 x 9 slices, so the read mux is two-way, and
  // bits 65:63 in one 4,096 x 4 block. That leaves the sixteenth EBR for the trailer store.
  logic [1:0][62:0] rdata_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       rdata_high;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar k = 0; k < 7; k++) begin : g_slice
      framer_ram #(.AW(11), .DW(9)) ram (
        .clk  (clk),
        .we   (wr_ok && wp[11] == h[0]),
        .waddr(wp[10:0]),
        .wdata(in_entry[9*k +: 9]),
        .raddr(rp[10:0]),
        .rdata(rdata_low[h][9*k +: 9])
      );
    end
  end

  framer_ram #(.AW(12), .DW(4)) ram_high (
    .clk  (clk),
    .we   (wr_ok),
    .waddr(wp[11:0]),
    .wdata({1'b0, in_entry[65:63]}),
    .raddr(rp[11:0]),
    .rdata(rdata_high)
  );

  // ---------------------------------------------------------------
  // LINE END QUEUE
  // ---------------------------------------------------------------
  // One entry per line that has passed its last sample, at most one per slot in flight.
  typedef struct packed {
    logic [2:0]  slot;
    logic [16:0] blank;
    logic [14:0] global_flags;   // fifo, fco, lost per channel, ecc, time, reference
    logic        ovf;
    logic [15:0] count;
  } lend_t;

  lend_t      lend_mem [8];
  lend_t      lend_head;
  logic [3:0] lend_wp, lend_rp;
  logic       lend_valid, lend_pop;

  always_ff @(posedge clk)
    if (in_valid && in_last)
      lend_mem[lend_wp[2:0]] <= {in_slot, b_line, g_line, wovf_line, wcount_line};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lend_wp    <= '0;
      lend_rp    <= '0;
      lend_valid <= 1'b0;
    end else begin
      if (in_valid && in_last) lend_wp <= lend_wp + 4'd1;
      if (lend_pop) lend_rp <= lend_rp + 4'd1;
      lend_valid <= lend_wp != lend_rp;
    end

  always_ff @(posedge clk)
    lend_head <= lend_mem[lend_rp[2:0]];

  // ---------------------------------------------------------------
  // TRAILER STORE
  // ---------------------------------------------------------------
  // Each channel's writes queue in a 16-entry LUT RAM, because the calibration writes its
  // words back to back, and a fixed-priority arbiter moves one a cycle into the store EBR,
  // addressed {slot, channel, word}.
  logic [3:0][37:0] hold;              // queue heads: slot, word, data
  logic [3:0]       hold_valid, hold_pop;
  logic [3:0][4:0]  queue_wp, queue_rp;

  for (genvar c = 0; c < 4; c++) begin : g_queue
    (* ram_style = "distributed" *)
    logic [37:0] mem [16];

    always_ff @(posedge clk)
      if (tr_we[c]) mem[queue_wp[c][3:0]] <= {tr_slot[c], tr_word[c], tr_data[c]};

    assign hold[c]       = mem[queue_rp[c][3:0]];
    assign hold_valid[c] = queue_wp[c] != queue_rp[c];

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        queue_wp[c] <= '0;
        queue_rp[c] <= '0;
      end else begin
        if (tr_we[c]) queue_wp[c] <= queue_wp[c] + 5'd1;
        if (hold_pop[c]) queue_rp[c] <= queue_rp[c] + 5'd1;
      end

`ifndef SYNTHESIS
    always @(posedge clk)
      if (tr_we[c] && queue_wp[c] - queue_rp[c] == 5'd16 && !hold_pop[c])
        $error("framer: result queue of channel %0d overflows", c);
`endif
  end

  assign hold_pop = hold_valid & ~{hold_valid[2:0], 1'b0} & ~{hold_valid[1:0], 2'b0}
                  & ~{hold_valid[0], 3'b0};

  logic        st_we;
  logic [1:0]  st_chan;
  logic [37:0] st_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      st_we <= 1'b0;
    else
      st_we <= |hold_valid;

  always_ff @(posedge clk) begin
    st_chan  <= hold_pop[1] ? 2'd1 : hold_pop[2] ? 2'd2 : hold_pop[3] ? 2'd3 : 2'd0;
    st_entry <= hold_pop[1] ? hold[1] : hold_pop[2] ? hold[2] : hold_pop[3] ? hold[3] : hold[0];
  end

  logic [31:0] store_rdata;

  framer_ram #(.AW(8), .DW(32)) store (
    .clk  (clk),
    .we   (st_we),
    .waddr({st_entry[37:35], st_chan, st_entry[34:32]}),
    .wdata(st_entry[31:0]),
    .raddr({cur_slot, t_chan, t_word}),
    .rdata(store_rdata)
  );

  // ---------------------------------------------------------------
  // RESULT COUNTS AND FLAGS PER SLOT
  // ---------------------------------------------------------------
  logic [7:0][3:0][2:0] results;
  logic [7:0][3:0]      results_done;
  logic [7:0]           clear;          // slot of the trailer word read this cycle, last word
  logic                 rst_q;

  // Decode the clear along with tok1, so counters see one flip-flop on their reset input.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clear <= '0;
      rst_q <= 1'b1;
    end else begin
      clear <= (tok0.kind == K_TRL && tok0.idx == 5'd30) ? 8'(1 << tok0.slot) : 8'd0;
      rst_q <= 1'b0;
    end

  // A slot is cleared as its last trailer word is read, so a later write counts for the next use.
  for (genvar s = 0; s < 8; s++) begin : g_slot
    for (genvar c = 0; c < 4; c++) begin : g_chan
      always_ff @(posedge clk)
        if (rst_q || clear[s])
          results[s][c] <= '0;
        else if (st_we && st_entry[37:35] == 3'(s) && st_chan == 2'(c) && st_entry[34:32] != 3'd7
                 && results[s][c] != 3'd7)
          results[s][c] <= results[s][c] + 3'd1;

      assign results_done[s][c] = results[s][c] == 3'd7;
    end
  end

  // Flags of each channel live in LUT RAM, one word per slot, updated by read-modify-write.
  // A second copy serves the trailer read. A slot marked stale reads as zero until its next
  // update, which stands in for clearing the RAM at release.
  logic [3:0][4:0] flag_q;              // collision, not ok, parity, ecc, tone low

  for (genvar c = 0; c < 4; c++) begin : g_flag
    (* ram_style = "distributed" *)
    logic [4:0] mem_update [8];
    (* ram_style = "distributed" *)
    logic [4:0] mem_read [8];
    logic [4:0] old, flags_in;
    logic [7:0] stale;

    assign flags_in = {fl_set_r[c][F_COLLISION], fl_set_r[c][F_NOT_OK], fl_set_r[c][F_PARITY],
                       fl_set_r[c][F_ECC], fl_set_r[c][F_TONE]};
    assign old      = stale[fl_slot_r[c]] ? 5'd0 : mem_update[fl_slot_r[c]];

    always_ff @(posedge clk)
      if (flags_in != 5'd0) begin
        mem_update[fl_slot_r[c]] <= old | flags_in;
        mem_read[fl_slot_r[c]]   <= old | flags_in;
      end

    always_ff @(posedge clk)
      flag_q[c] <= stale[cur_slot] ? 5'd0 : mem_read[cur_slot];

    for (genvar s = 0; s < 8; s++) begin : g_stale
      always_ff @(posedge clk or posedge rst)
        if (rst)
          stale[s] <= 1'b1;
        else if (clear[s])
          stale[s] <= 1'b1;
        else if (flags_in != 5'd0 && fl_slot_r[c] == 3'(s))
          stale[s] <= 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // CURRENT LINE
  // ---------------------------------------------------------------

  assign ln_ready = state == S_LINE && !rst_q;
  assign take     = ln_valid && ln_ready;

  always_ff @(posedge clk)
    if (take) begin
      cur_slot        <= ln_slot;
      cur_count       <= ln_count;
      cur_ustart      <= ln_ustart;
      cur_len         <= ln_len;
      cur_banks       <= ln_banks;
      cur_pri_index   <= ln_pri_index;
      cur_pri         <= ln_pri;
      cur_range_delay <= prm_range_delay[ln_banks[bf_pkg::G_SCHED]];
      cur_tx_len      <= prm_tx_len[ln_banks[bf_pkg::G_SCHED]];
      cur_win_delay   <= prm_win_delay[ln_banks[bf_pkg::G_WINDOW]];
      cur_win_len     <= prm_win_len[ln_banks[bf_pkg::G_WINDOW]];
      cur_chan_en     <= prm_chan_en[ln_banks[bf_pkg::G_WINDOW]];
      cur_chan_sel    <= prm_chan_sel[ln_banks[bf_pkg::G_WINDOW]];
      cur_half        <= prm_half[ln_banks[bf_pkg::G_DDC]];
      now             <= tick[63:1];
    end

  // Extend the 32-bit start index to 63 bits around the time of the take, because the
  // start is never more than 2^31 samples away from now.
  always_ff @(posedge clk) begin
    behind      <= distance[31];
    wrap        <= cur_ustart < now[31:0];
    now_high    <= now[62:32];
    ustart_full <= {now_high + {{30{behind && !wrap}}, behind != wrap}, cur_ustart};
  end

  assign distance = cur_ustart - now[31:0];

  // ---------------------------------------------------------------
  // OUTPUT SEQUENCER
  // ---------------------------------------------------------------

  assign avail        = wp != rp && !(lend_valid && rd_count == lend_head.count);
  assign samples_done = lend_valid && rd_count == lend_head.count;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      complete <= 1'b0;
    else
      complete <= &(results_done[cur_slot] | ~cur_chan_en);

  always_comb begin
    tok0.kind = K_IDLE;
    tok0.idx  = idx;
    tok0.chan = t_chan;
    tok0.slot = cur_slot;
    rd_issue = 1'b0;
    lend_pop = 1'b0;
    case (state)
      S_HDR: tok0.kind = K_HDR;
      S_SMP:
        if (phase)
          tok0.kind = K_SCH;
        else if (avail) begin
          tok0.kind = K_SC;
          rd_issue  = 1'b1;
        end
      S_TRL: begin
        tok0.kind = K_TRL;
        lend_pop  = idx == 5'd30;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= S_LINE;
      idx        <= '0;
      phase      <= 1'b0;
      rd_count   <= '0;
      wait_count <= '0;
      t_chan     <= '0;
      t_word     <= '0;
      timed_out  <= 1'b0;
      rp         <= '0;
    end else begin
      if (rd_issue) begin
        rp       <= rp + 13'd1;
        rd_count <= rd_count + 16'd1;
      end

      case (state)
        S_LINE:
          if (take) begin
            state <= S_HDR;
            idx   <= '0;
          end

        S_HDR: begin
          idx <= idx + 5'd1;
          if (idx == 5'd11) begin
            state    <= S_SMP;
            phase    <= 1'b0;
            rd_count <= '0;
          end
        end

        S_SMP:
          if (phase)
            phase <= 1'b0;
          else if (avail)
            phase <= 1'b1;
          else if (samples_done) begin
            state      <= S_WAIT;
            wait_count <= '0;
          end

        S_WAIT:
          if (complete || wait_count == 16'(TIMEOUT - 1)) begin
            state     <= S_TRL;
            idx       <= '0;
            t_chan    <= '0;
            t_word    <= '0;
            timed_out <= !complete;
          end else
            wait_count <= wait_count + 16'd1;

        S_TRL: begin
          idx <= idx + 5'd1;
          if (idx >= 5'd3) begin
            t_word <= t_word == 3'd6 ? 3'd0 : t_word + 3'd1;
            if (t_word == 3'd6) t_chan <= t_chan + 2'd1;
          end
          if (idx == 5'd30) state <= S_LINE;
        end

        default: state <= S_LINE;
      endcase
    end

  // ---------------------------------------------------------------
  // STAGE 1: RAM, STORE AND HEADER READS
  // ---------------------------------------------------------------
  logic [1:0][62:0] rdq_low;
  logic [2:0]       rdq_high;
  logic             rd_half1, rd_half2;
  logic [31:0]      trq;
  logic             trq_enabled;
  logic [31:0]      hdr_q, t0_q, t1_q;
  logic [31:0]      hdr_word;
  logic             flag_collision, flag_not_ok, flag_ecc;

  always_ff @(posedge clk)
    rd_half1 <= rp[11];

  always_comb
    case (tok1.idx[3:0])
      4'd0:    hdr_word = {8'hA5, 8'h01, 8'(bf_pkg::HDR_WORDS), 8'(bf_pkg::TRL_WORDS)};
      4'd1:    hdr_word = cur_count;
      4'd2:    hdr_word = ustart_full[62:31];
      4'd3:    hdr_word = {ustart_full[30:0], 1'b0};
      4'd4:    hdr_word = {16'd0, cur_len};
      4'd5:    hdr_word = {cur_banks, 4'd0, cur_chan_en, 2'd0, cur_chan_sel, 4'd0, cur_half, 1'b0, cur_slot};
      4'd6:    hdr_word = {cur_range_delay, cur_tx_len};
      4'd7:    hdr_word = {cur_win_delay[0], cur_win_len[0]};
      4'd8:    hdr_word = {cur_win_delay[1], cur_win_len[1]};
      4'd9:    hdr_word = {cur_win_delay[2], cur_win_len[2]};
      4'd10:   hdr_word = {cur_win_delay[3], cur_win_len[3]};
      default: hdr_word = {2'd0, cur_pri_index, 8'd0, cur_pri};
    endcase

  always_ff @(posedge clk) begin
    if (tok1.kind == K_SC) begin
      rdq_low  <= rdata_low;
      rdq_high <= rdata_high[2:0];
      rd_half2 <= rd_half1;
    end
    trq         <= store_rdata;
    trq_enabled <= cur_chan_en[tok1.chan];
    hdr_q <= hdr_word;
    t0_q  <= {8'h5A, 8'(bf_pkg::TRL_WORDS), lend_head.global_flags[6:3], lend_head.global_flags[10:7],
              flag_q[3][2], flag_q[2][2], flag_q[1][2], flag_q[0][2],
              flag_q[3][0], flag_q[2][0], flag_q[1][0], flag_q[0][0]};
    flag_collision <= flag_q[0][4] | flag_q[1][4] | flag_q[2][4] | flag_q[3][4];
    flag_not_ok    <= flag_q[0][3] | flag_q[1][3] | flag_q[2][3] | flag_q[3][3];
    flag_ecc       <= flag_q[0][1] | flag_q[1][1] | flag_q[2][1] | flag_q[3][1];
    t1_q  <= {lend_head.blank[16] ? 16'hFFFF : lend_head.blank[15:0], 7'd0, flag_collision, flag_not_ok,
              timed_out, lend_head.ovf, |lend_head.global_flags[14:11], flag_ecc | lend_head.global_flags[2],
              lend_head.blank != 17'd0, lend_head.global_flags[1:0]};
  end

  // ---------------------------------------------------------------
  // STAGE 2: WORD ASSEMBLY
  // ---------------------------------------------------------------
  logic [37:0] w3;
  logic [65:0] entry;
  logic [31:0] payload;
  logic [5:0]  ctrl;              // type, stream, start, end, flag

  assign entry = {rdq_high, rd_half2 ? rdq_low[1] : rdq_low[0]};

  always_comb begin
    payload = '0;
    ctrl    = '0;
    case (tok2.kind)
      K_HDR: begin
        payload = hdr_q;
        ctrl    = {2'd1, 1'b0, tok2.idx == 5'd0, 2'b00};
      end
      K_SC: begin
        payload = entry[31:0];
        ctrl    = {2'd2, 1'b0, 2'b00, entry[32]};
      end
      K_SCH: begin
        payload = entry[64:33];
        ctrl    = {2'd2, 1'b1, 2'b00, entry[65]};
      end
      K_TRL: begin
        case (tok2.idx)
          5'd0:    payload = t0_q;
          5'd1:    payload = t1_q;
          5'd2:    payload = cur_count;
          default: payload = trq_enabled ? trq : 32'd0;
        endcase
        ctrl = {2'd3, 1'b0, 1'b0, tok2.idx == 5'd30, 1'b0};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tok1 <= '0;
      tok2 <= '0;
      tok3 <= '0;
      w3   <= '0;
    end else begin
      tok1 <= tok0;
      tok2 <= tok1;
      tok3 <= tok2;
      w3   <= {ctrl, payload};
    end

  // ---------------------------------------------------------------
  // STAGE 3: PARITY AND OUTPUT
  // ---------------------------------------------------------------
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      link_word <= '0;
      rel_valid <= 1'b0;
      rel_slot  <= '0;
    end else begin
      link_word <= {w3[37:32], ^w3[31:16], ^{w3[37:32], w3[15:0]}, w3[31:0]};
      rel_valid <= tok3.kind == K_TRL && tok3.idx == 5'd30;
      rel_slot  <= tok3.slot;
    end

`ifndef SYNTHESIS
  // line end queue must follow descriptor order
  always @(posedge clk)
    if (lend_pop && lend_head.slot != cur_slot)
      $error("framer: line end of slot %0d popped for line of slot %0d", lend_head.slot, cur_slot);

  always @(posedge clk)
    if (in_valid && in_last && lend_wp - lend_rp == 4'd8)
      $error("framer: more than eight lines waiting for their trailer");
`endif

endmodule

`default_nettype wire
