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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][7:0]       fl_set,         // bits 7:6 unused
  /* verilator lint_on UNUSEDSIGNAL */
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
  logic [15:0] rd_count, rd_count_up;   // and rd_count + 1
  logic        hdr_end, trl_end, wait_end;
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
  // Every input that marks a position, a line or a slot is voted, and so are the flags and fault
  // levels that end in a trailer. The payload stays single.
  logic        in_valid, in_first, in_last;
  logic [2:0]  in_slot;
  logic [65:0] in_entry;
  logic [14:0] in_global;            // fifo, fco, lost per channel, ecc, time, reference

  logic [3:0][5:0]  fl_set_r;
  logic [3:0][2:0]  fl_slot_r;

  tmr_reg #(.W(57)) input_reg (
    .clk(clk), .rst(rst), .en(1'b1),
    .d({s_valid, s_first, s_last, s_slot, chan_fifo, chan_fco, chan_lost, ecc_double, level_late,
        fl_set[3][5:0], fl_set[2][5:0], fl_set[1][5:0], fl_set[0][5:0], fl_slot}),
    .q({in_valid, in_first, in_last, in_slot, in_global, fl_set_r, fl_slot_r})
  );

  always_ff @(posedge clk)
    in_entry <= {ch_flag, ch_i, ch_q, s_flag, s_i, s_q};

  // ---------------------------------------------------------------
  // LINE BUFFER WRITE SIDE
  // ---------------------------------------------------------------
  logic [12:0] wp, rp;                // pointers carry one wrap bit
  logic [12:0] fill;                  // wp - rp, kept in a register of its own
  logic        empty;
  logic        full;
  logic        wr_ok, rd_issue;

  // A position is dropped when the buffer holds 4,096 positions, and the line is marked.
  assign full  = fill[12];
  assign wr_ok = in_valid && !full;

  logic [15:0] wcount, wcount_base, wcount_line;
  logic        wovf, wovf_line;
  logic [14:0] gacc, g_line;
  logic [16:0] bacc, b_line, b_more;   // blank count, bit 16 sticks at overflow
  logic [2:0]  blank_now;

  // The full test arrives late through the pointer voters, so it only selects the sum.
  assign wcount_base = in_first ? 16'd0 : wcount;
  assign wcount_line = wr_ok ? wcount_base + 16'd1 : wcount_base;
  assign wovf_line   = (in_first ? 1'b0 : wovf) | full;
  assign g_line      = (in_valid && in_first) ? in_global : gacc | in_global;

  // Blank events are counted for the line open at the input, whatever slot they name, because
  // the sum reports them with the line's own positions.
  assign blank_now = 3'(fl_set_r[0][F_BLANK]) + 3'(fl_set_r[1][F_BLANK])
                   + 3'(fl_set_r[2][F_BLANK]) + 3'(fl_set_r[3][F_BLANK]);
  assign b_more    = bacc[16] ? bacc : bacc + {14'd0, blank_now};
  assign b_line    = (in_valid && in_first) ? {14'd0, blank_now} : b_more;

  tmr_reg #(.W(62)) write_reg (
    .clk(clk), .rst(rst), .en(1'b1),
    .d({wr_ok ? wp + 13'd1 : wp, in_valid ? wcount_line : wcount, in_valid ? wovf_line : wovf,
        g_line, b_line}),
    .q({wp, wcount, wovf, gacc, bacc})
  );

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

  // The pointers and the count at the head are voted. The head's flags reach one trailer word only.
  lend_t       lend_mem [8];
  lend_t       lend_read;
  /* verilator lint_off UNUSEDSIGNAL */
  lend_t       lend_head;            // count unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] head_count;
  logic [3:0]  lend_wp, lend_rp;
  logic        lend_valid, lend_pop;

  always_ff @(posedge clk)
    if (in_valid && in_last)
      lend_mem[lend_wp[2:0]] <= {in_slot, b_line, g_line, wovf_line, wcount_line};

  tmr_reg #(.W(9)) lend_reg (
    .clk(clk), .rst(rst), .en(1'b1),
    .d({(in_valid && in_last) ? lend_wp + 4'd1 : lend_wp, lend_pop ? lend_rp + 4'd1 : lend_rp,
        lend_wp != lend_rp}),
    .q({lend_wp, lend_rp, lend_valid})
  );

  assign lend_read = lend_mem[lend_rp[2:0]];

  always_ff @(posedge clk)
    lend_head <= lend_read;

  // head_count is the count the head shows in the next cycle, so the sequencer compares it a
  // cycle ahead without a LUT RAM read on its path. A write at the head is taken from the write
  // data. After a pop it lags for a cycle, which no sample read can see, because the next line's
  // header comes first.
  tmr_reg #(.W(16)) head_reg (
    .clk(clk), .rst(1'b0), .en(1'b1),
    .d((in_valid && in_last && lend_wp[2:0] == lend_rp[2:0]) ? wcount_line : lend_read.count),
    .q(head_count)
  );

  // ---------------------------------------------------------------
  // TRAILER STORE
  // ---------------------------------------------------------------
  // Each channel's writes queue in a 16-entry LUT RAM, because the calibration writes its
  // words back to back, and a fixed-priority arbiter moves one a cycle into the store EBR,
  // addressed {slot, channel, word}.
  // The pointers are voted. The not-empty flags are registered next to them, computed for the
  // next cycle, so the arbiter does not wait for the pointer voters and compares.
  logic [3:0][37:0] hold;              // queue heads: slot, word, data
  logic [3:0]       hold_valid, hold_valid_next, hold_pop;
  logic [3:0][4:0]  queue_wp, queue_rp, queue_wp_next, queue_rp_next;

  tmr_reg #(.W(44)) queue_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d({queue_wp_next, queue_rp_next, hold_valid_next}),
    .q({queue_wp, queue_rp, hold_valid})
  );

  for (genvar c = 0; c < 4; c++) begin : g_queue
    (* ram_style = "distributed" *)
    logic [37:0] mem [16];

    always_ff @(posedge clk)
      if (tr_we[c]) mem[queue_wp[c][3:0]] <= {tr_slot[c], tr_word[c], tr_data[c]};

    assign hold[c] = mem[queue_rp[c][3:0]];

    assign queue_wp_next[c]   = tr_we[c] ? queue_wp[c] + 5'd1 : queue_wp[c];
    assign queue_rp_next[c]   = hold_pop[c] ? queue_rp[c] + 5'd1 : queue_rp[c];
    assign hold_valid_next[c] = tr_we[c] == hold_pop[c] ? hold_valid[c]
                              : tr_we[c] ? queue_wp[c] + 5'd1 != queue_rp[c]
                              : queue_wp[c] != queue_rp[c] + 5'd1;

`ifndef SYNTHESIS
    always @(posedge clk)
      if (tr_we[c] && queue_wp[c] - queue_rp[c] == 5'd16 && !hold_pop[c])
        $error("framer: result queue of channel %0d overflows", c);
`endif
  end

  // The write, its channel, slot and word are voted, because they count results. The data stays
  // single. The count each write advances is decoded here, one bit a slot and channel, to keep
  // the decode out of the count update.
  logic            st_we;
  logic [1:0]      st_chan, st_chan_next;
  logic [37:0]     st_entry, st_next;
  logic [31:0]     st_data;
  logic [7:0][3:0] st_hit, st_hit_next;

  assign hold_pop = hold_valid & ~{hold_valid[2:0], 1'b0} & ~{hold_valid[1:0], 2'b0}
                  & ~{hold_valid[0], 3'b0};

  assign st_next      = hold_pop[1] ? hold[1] : hold_pop[2] ? hold[2] : hold_pop[3] ? hold[3] : hold[0];
  assign st_chan_next = hold_pop[1] ? 2'd1 : hold_pop[2] ? 2'd2 : hold_pop[3] ? 2'd3 : 2'd0;

  // hold_pop is one-hot, so a channel's own head stands for the selected entry.
  for (genvar s = 0; s < 8; s++) begin : g_hit
    for (genvar c = 0; c < 4; c++) begin : g_chan
      assign st_hit_next[s][c] = hold_pop[c] && hold[c][37:35] == 3'(s) && hold[c][34:32] != 3'd7;
    end
  end

  tmr_reg #(.W(41)) store_reg (
    .clk(clk), .rst(rst), .en(1'b1),
    .d({|hold_valid, st_chan_next, st_next[37:32], st_hit_next}),
    .q({st_we, st_chan, st_entry[37:32], st_hit})
  );

  always_ff @(posedge clk)
    st_data <= st_next[31:0];

  assign st_entry[31:0] = st_data;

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
  // The counts, the clear and the stale marks are voted, because an upset there would send a
  // trailer early or late, or give a slot's flags to its next use.
  logic [7:0][3:0][2:0] results, results_next;
  logic [7:0][3:0]      results_done, results_done_next, results_done_kept;
  logic [7:0]           slot_done, slot_done_next;   // every enabled channel of the line done
  logic [7:0]           clear;          // slot of the trailer word read this cycle, last word
  logic                 rst_q;

  // Decode the clear along with tok1, so the counters see only its voter.
  tmr_reg #(.W(9), .INIT(9'h001)) clear_reg (
    .clk(clk), .rst(rst), .en(1'b1),
    .d({trl_end ? 8'(1 << cur_slot) : 8'd0, 1'b0}),
    .q({clear, rst_q})
  );

  // A slot is cleared as its last trailer word is read, so a later write counts for the next use.
  for (genvar s = 0; s < 8; s++) begin : g_slot
    for (genvar c = 0; c < 4; c++) begin : g_chan
      logic count_up;

      assign count_up = st_hit[s][c] && results[s][c] != 3'd7;

      assign results_next[s][c]      = (rst_q || clear[s]) ? 3'd0
                                     : count_up ? results[s][c] + 3'd1 : results[s][c];
      assign results_done_kept[s][c] = count_up ? results[s][c] == 3'd6 : results_done[s][c];
      assign results_done_next[s][c] = !(rst_q || clear[s]) && results_done_kept[s][c];
    end
  end

  // The done flags (count of seven) and the completion of each slot are registered with the
  // counts, to keep the compares out of the completion test. The completion uses the enables of
  // the line in hand, so for two cycles after a take it still reflects the previous line. complete
  // is read only in S_WAIT, at least 13 cycles after the take.
  for (genvar s = 0; s < 8; s++) begin : g_done
    assign slot_done_next[s] = (rst_q || clear[s]) ? cur_chan_en == '0
                             : &(results_done_kept[s] | ~cur_chan_en);
  end

  tmr_reg #(.W(136), .INIT({8'hFF, 128'd0})) results_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d({slot_done_next, results_next, results_done_next}),
    .q({slot_done, results, results_done})
  );

  // Flags of each channel live in LUT RAM, one word per slot, updated by read-modify-write.
  // A second copy serves the trailer read. A slot marked stale reads as zero until its next
  // update, which stands in for clearing the RAM at release.
  logic [3:0][4:0] flag_q, flag_read;   // collision, not ok, parity, ecc, tone low
  logic [3:0]      flag_stale;
  logic [3:0][4:0] flags_in;
  logic [3:0][7:0] stale, stale_next;

  tmr_reg #(.W(32), .INIT('1)) stale_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(stale_next), .q(stale)
  );

  for (genvar c = 0; c < 4; c++) begin : g_flag
    (* ram_style = "distributed" *)
    logic [4:0] mem_update [8];
    (* ram_style = "distributed" *)
    logic [4:0] mem_read [8];
    logic [4:0] old;

    assign flags_in[c] = {fl_set_r[c][F_COLLISION], fl_set_r[c][F_NOT_OK], fl_set_r[c][F_PARITY],
                          fl_set_r[c][F_ECC], fl_set_r[c][F_TONE]};

    for (genvar s = 0; s < 8; s++) begin : g_stale
      assign stale_next[c][s] = clear[s] ? 1'b1
                              : (flags_in[c] != 5'd0 && fl_slot_r[c] == 3'(s)) ? 1'b0 : stale[c][s];
    end

    assign old = stale[c][fl_slot_r[c]] ? 5'd0 : mem_update[fl_slot_r[c]];

    always_ff @(posedge clk)
      if (flags_in[c] != 5'd0) begin
        mem_update[fl_slot_r[c]] <= old | flags_in[c];
        mem_read[fl_slot_r[c]]   <= old | flags_in[c];
      end

    // The stale mask is applied after the read register, to keep the slot and stale voters off
    // the register's reset input.
    always_ff @(posedge clk) begin
      flag_read[c]  <= mem_read[cur_slot];
      flag_stale[c] <= stale[c][cur_slot];
    end

    assign flag_q[c] = flag_stale[c] ? 5'd0 : flag_read[c];
  end

  // ---------------------------------------------------------------
  // CURRENT LINE
  // ---------------------------------------------------------------

  assign take = ln_valid && ln_ready;

  // The slot and the enabled channels are voted, because they decide when the trailer leaves and
  // which slot is released. The rest of the line only fills header words.
  tmr_reg #(.W(7)) line_reg (
    .clk(clk), .rst(rst), .en(1'b1),
    .d(take ? {ln_slot, prm_chan_en[ln_banks[bf_pkg::G_WINDOW]]} : {cur_slot, cur_chan_en}),
    .q({cur_slot, cur_chan_en})
  );

  always_ff @(posedge clk)
    if (take) begin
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

  // The state, counters, read pointer and tokens are voted, because an upset there adds or drops a
  // word, a line mark or a trailer, or releases the wrong slot.

  // The fill, its zero test and the compare of the read count with the count at the head are
  // registered from the candidates of the next cycle, so the voters stay off the read decision.
  // match equals rd_count == lend_head.count of the same cycle.
  logic        match;
  logic [12:0] fill_next;
  logic        empty_next, match_next;
  logic        match_zero, match_same, match_up;

  assign avail        = !empty && !(lend_valid && match);
  assign samples_done = lend_valid && match;

  assign match_zero = head_count == 16'd0;
  assign match_same = head_count == rd_count;
  assign match_up   = head_count == rd_count_up;

  always_comb
    case ({wr_ok, rd_issue})
      2'b10: begin
        fill_next  = fill + 13'd1;
        empty_next = 1'b0;
      end
      2'b01: begin
        fill_next  = fill - 13'd1;
        empty_next = fill == 13'd1;
      end
      default: begin
        fill_next  = fill;
        empty_next = fill == 13'd0;
      end
    endcase

  tmr_reg #(.W(14), .INIT(14'd1)) fill_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d({fill_next, empty_next}), .q({fill, empty})
  );

  tmr_reg #(.W(1)) match_reg (.clk(clk), .rst(rst), .en(1'b1), .d(match_next), .q(match));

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
        lend_pop  = trl_end;
      end
      default: ;
    endcase
  end

  logic [2:0]  state_bits, state_next;
  logic [4:0]  idx_next;
  logic        phase_next, timed_out_next;
  logic [15:0] rd_count_next, wait_count_next;
  logic [15:0] rd_count_up_next;
  logic [1:0]  t_chan_next;
  logic [2:0]  t_word_next;
  logic [12:0] rp_next;
  logic        hdr_end_next, trl_end_next, wait_end_next, ready_next;

  assign state = state_t'(state_bits);

  // The last header and trailer word and the time-out are decoded a cycle ahead. idx only counts
  // up inside S_HDR and S_TRL, so the cycle before holds the index one lower.
  assign hdr_end_next = state == S_HDR && idx == 5'd10;
  assign trl_end_next = state == S_TRL && idx == 5'd29;

  // ln_ready is state == S_LINE outside the cycle after reset, registered from the next state to
  // keep the state voters off the take. rst_q is never set again after reset.
  assign ready_next = (state == S_LINE && !take) || trl_end || state > S_TRL;

  always_comb begin
    state_next       = state;
    idx_next         = idx;
    phase_next       = phase;
    rd_count_next    = rd_count;
    rd_count_up_next = rd_count_up;
    wait_count_next  = wait_count;
    t_chan_next      = t_chan;
    t_word_next      = t_word;
    timed_out_next   = timed_out;
    rp_next          = rp;
    match_next       = match_same;
    wait_end_next    = wait_end;

    if (rd_issue) begin
      rp_next          = rp + 13'd1;
      rd_count_next    = rd_count_up;
      rd_count_up_next = rd_count_up + 16'd1;
      match_next       = match_up;
    end

    case (state)
      S_LINE:
        if (take) begin
          state_next = S_HDR;
          idx_next   = '0;
        end

      S_HDR: begin
        idx_next = idx + 5'd1;
        if (hdr_end) begin
          state_next       = S_SMP;
          phase_next       = 1'b0;
          rd_count_next    = '0;
          rd_count_up_next = 16'd1;
          match_next       = match_zero;
        end
      end

      S_SMP:
        if (phase)
          phase_next = 1'b0;
        else if (avail)
          phase_next = 1'b1;
        else if (samples_done) begin
          state_next      = S_WAIT;
          wait_count_next = '0;
          wait_end_next   = TIMEOUT == 1;
        end

      S_WAIT:
        if (complete || wait_end) begin
          state_next     = S_TRL;
          idx_next       = '0;
          t_chan_next    = '0;
          t_word_next    = '0;
          timed_out_next = !complete;
        end else begin
          wait_count_next = wait_count + 16'd1;
          wait_end_next   = wait_count == 16'(TIMEOUT - 2);
        end

      S_TRL: begin
        idx_next = idx + 5'd1;
        if (idx >= 5'd3) begin
          t_word_next = t_word == 3'd6 ? 3'd0 : t_word + 3'd1;
          if (t_word == 3'd6) t_chan_next = t_chan + 2'd1;
        end
        if (trl_end) state_next = S_LINE;
      end

      default: state_next = S_LINE;
    endcase
  end

  tmr_reg #(.W(81), .INIT({3'b000, TIMEOUT == 1, 77'd1})) sequencer_reg (
    .clk(clk), .rst(rst), .en(1'b1),
    .d({ready_next, hdr_end_next, trl_end_next, wait_end_next, state_next, idx_next, phase_next,
        rd_count_next, wait_count_next, t_chan_next, t_word_next, timed_out_next, rp_next,
        slot_done[cur_slot], rd_count_up_next}),
    .q({ln_ready, hdr_end, trl_end, wait_end, state_bits, idx, phase, rd_count, wait_count, t_chan,
        t_word, timed_out, rp, complete, rd_count_up})
  );

  // ---------------------------------------------------------------
  // STAGE 1: RAM, STORE AND HEADER READS
  // ---------------------------------------------------------------
  logic [1:0][62:0] rdq_low;
  logic [2:0]       rdq_high;
  logic             rd_half1, rd_half2;
  logic [31:0]      trq;
  logic [31:0]      hdr_q, t0_q, t1_q;
  logic [31:0]      hdr_word;
  logic             flag_collision, flag_not_ok, flag_ecc;

  // Payload select of the next stage, one-hot and decoded here from tok1 so that the word
  // assembly does not wait for the token voters. It picks data only, so it is not voted.
  localparam int P_HDR = 0, P_SC = 1, P_SCH = 2, P_T0 = 3, P_T1 = 4, P_COUNT = 5, P_RESULT = 6;

  logic [6:0] pick;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      pick <= '0;
    else begin
      pick           <= '0;
      pick[P_HDR]    <= tok1.kind == K_HDR;
      pick[P_SC]     <= tok1.kind == K_SC;
      pick[P_SCH]    <= tok1.kind == K_SCH;
      pick[P_T0]     <= tok1.kind == K_TRL && tok1.idx == 5'd0;
      pick[P_T1]     <= tok1.kind == K_TRL && tok1.idx == 5'd1;
      pick[P_COUNT]  <= tok1.kind == K_TRL && tok1.idx == 5'd2;
      pick[P_RESULT] <= tok1.kind == K_TRL && tok1.idx > 5'd2 && cur_chan_en[tok1.chan];
    end

  always_ff @(posedge clk)
    rd_half1 <= rp[11];

  // The header word is picked by a plain copy of the token index, loaded with tok1, because it
  // selects data only.
  logic [3:0] hdr_index;

  always_ff @(posedge clk)
    hdr_index <= tok0.idx[3:0];

  always_comb
    case (hdr_index)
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
    trq   <= store_rdata;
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
    ctrl = '0;
    case (tok2.kind)
      K_HDR:   ctrl[5:1] = {2'd1, 1'b0, tok2.idx == 5'd0, 1'b0};
      K_SC:    ctrl[5:1] = {2'd2, 1'b0, 2'b00};
      K_SCH:   ctrl[5:1] = {2'd2, 1'b1, 2'b00};
      K_TRL:   ctrl[5:1] = {2'd3, 1'b0, 1'b0, tok2.idx == 5'd30};
      default: ;
    endcase
    ctrl[0] = (pick[P_SC] && entry[32]) || (pick[P_SCH] && entry[65]);
  end

  assign payload = ({32{pick[P_HDR]}} & hdr_q) | ({32{pick[P_SC]}} & entry[31:0])
                 | ({32{pick[P_SCH]}} & entry[64:33]) | ({32{pick[P_T0]}} & t0_q)
                 | ({32{pick[P_T1]}} & t1_q) | ({32{pick[P_COUNT]}} & cur_count)
                 | ({32{pick[P_RESULT]}} & trq);

  // The word type, stream and line marks are voted up to the parity. An upset after it shows as a
  // parity error at the receiver, so the link word itself stays single.
  tmr_reg #(.W(39)) token_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d({tok0, tok1, tok2}), .q({tok1, tok2, tok3})
  );

  tmr_reg #(.W(5)) control_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(ctrl[5:1]), .q(w3[37:33])
  );

  always_ff @(posedge clk or posedge rst)
    if (rst)
      w3[32:0] <= '0;
    else
      w3[32:0] <= {ctrl[0], payload};

  // ---------------------------------------------------------------
  // STAGE 3: PARITY AND OUTPUT
  // ---------------------------------------------------------------
  always_ff @(posedge clk or posedge rst)
    if (rst)
      link_word <= '0;
    else
      link_word <= {w3[37:32], ^w3[31:16], ^{w3[37:32], w3[15:0]}, w3[31:0]};

  tmr_reg #(.W(4)) release_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d({tok3.kind == K_TRL && tok3.idx == 5'd30, tok3.slot}),
    .q({rel_valid, rel_slot})
  );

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
