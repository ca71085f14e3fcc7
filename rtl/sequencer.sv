// Triplicated sequencer with voted feedback, output voters and the SECDED PRI and slot tables.
`default_nettype none

module sequencer #(
  parameter logic [31:0] TICKS_PER_PPS = 32'd120_000_000
) (
  input  logic                  clk,           // core_clk
  input  logic                  rst,
  input  logic                  ref_pin,
  input  logic                  pps_pin,

  // HOST COMMANDS
  input  logic                  time_load,
  input  logic [63:0]           time_value,
  input  logic                  sched_run,
  input  logic                  sched_start,
  input  logic [63:0]           epoch_time,
  input  logic [31:0]           epoch_count,
  input  logic [5:0]            epoch_index,
  input  logic                  check_off,

  // COMMIT PORT
  input  logic                  cm_req,
  input  logic [31:0]           cm_count,
  input  logic [16:0]           cm_transition,
  input  logic [7:0]            cm_groups,
  output logic                  cm_ack,
  output logic                  cm_accept,
  output logic [7:0]            cm_entry,
  output logic [3:0]            cm_reason,
  output logic                  cm_done,
  output logic [7:0]            bank_used0,
  output logic [7:0]            bank_used1,

  // BANKED PARAMETERS
  input  logic [1:0][6:0]       prm_pri_len,
  input  logic [1:0][15:0]      prm_tx_len,
  input  logic [1:0][19:0]      prm_range_delay,
  input  logic [1:0][3:0][15:0] prm_win_delay,
  input  logic [1:0][3:0][15:0] prm_win_len,
  input  logic [1:0][3:0]       prm_chan_en,
  input  logic [1:0][3:0][4:0]  prm_atten,
  input  logic [1:0][3:0][10:0] prm_tone_len,
  input  logic [1:0][3:0][10:0] prm_int_delay,

  // PRI TABLE MAINTENANCE PORT
  input  logic                  mp_req,
  input  logic                  mp_we,
  input  logic [6:0]            mp_addr,
  input  logic [22:0]           mp_wcode,
  output logic                  mp_ack,
  output logic [22:0]           mp_rcode,

  // TIME
  output logic [63:0]           tick,          // sum, framer and register file
  output logic [3:0][32:0]      chan_tick,     // channel c
  output logic [3:0]            chan_mark,

  // EVENTS
  output logic [3:0]            tx_valid,
  output logic [3:0][31:0]      tx_start,
  output logic [3:0][15:0]      tx_len,
  output logic [3:0][2:0]       tx_slot,
  output logic [3:0][7:0]       tx_banks,
  output logic [3:0]            rx_valid,
  output logic [3:0][31:0]      rx_start,
  output logic [3:0][15:0]      rx_len,
  output logic [3:0][2:0]       rx_slot,
  output logic [3:0][7:0]       rx_banks,

  // LINES
  output logic                  ln_valid,
  input  logic                  ln_ready,
  output logic [2:0]            ln_slot,
  output logic [31:0]           ln_ustart,
  output logic [15:0]           ln_len,
  output logic [7:0]            ln_banks,
  output logic [31:0]           ln_count,
  output logic [5:0]            ln_pri_index,
  output logic [15:0]           ln_pri,
  input  logic                  rel_valid,
  input  logic [2:0]            rel_slot,
  output logic [7:0]            slot_valid,
  output logic [7:0]            cur_banks,

  // TRM
  output logic [3:0]            trm_tx_gate,
  output logic [3:0]            trm_rx_gate,
  output logic [3:0]            trm_cal_en,
  output logic [19:0]           trm_atten,

  // STATUS
  output logic                  ref_lost,
  output logic                  time_unconf,
  output logic                  running,
  output logic [31:0]           pulse_count,
  output logic [15:0]           status,
  output logic [63:0]           epoch_time_rec,
  output logic [31:0]           epoch_count_rec,
  output logic [5:0]            epoch_index_rec,
  output logic [63:0]           pps_latch
);

  import seq_pkg::*;

  localparam int SW = 687;

  // COPY OUTPUTS
  // Each copy drives one bundle. Fields are packed in the order of the list below.
  typedef struct packed {
    logic             sched_rd;
    logic [6:0]       sched_addr;
    logic             cc_start;
    logic             cc_boundary;
    logic [6:0]       cc_bank_old;
    logic [6:0]       cc_bank_new;
    logic [16:0]      cc_trans;
    logic             cc_slot;
    logic             slot_we;
    logic [2:0]       slot_addr;
    logic [38:0]      slot_time;
    logic [36:0]      slot_rest;
    logic             tx_valid;
    logic [3:0]       rx_valid;
    logic             ln_valid;
    logic [7:0]       slot_valid;
    logic [7:0]       cur_banks;
    logic             cm_ack;
    logic             cm_accept;
    logic [7:0]       cm_entry;
    logic [3:0]       cm_reason;
    logic             cm_done;
    logic [7:0]       bank_used0;
    logic [7:0]       bank_used1;
    logic [3:0]       trm_tx_gate;
    logic [3:0]       trm_rx_gate;
    logic [3:0]       trm_cal_en;
    logic [19:0]      trm_atten;
    logic             ref_lost;
    logic             time_unconf;
    logic             running;
    logic [31:0]      kn;
    logic             t_ok;
    logic [15:0]      status;
    logic [63:0]      epoch_time_rec;
    logic [31:0]      epoch_count_rec;
    logic [5:0]       epoch_index_rec;
    logic [63:0]      pps_latch;
  } out_t;

  logic [SW-1:0] state_a, state_b, state_c;
  out_t          out_a, out_b, out_c, out_v;
  logic [22:0]   pri_code;

  // check engine
  logic          cc_rd, cc_done, cc_fail, cc_busy;
  logic [6:0]    cc_addr;
  logic [3:0]    cc_reason, cc_offset;
  logic [5:0]    cc_entry;

  // voted slot state, as formed inside u_copy_a
  logic [7:0]       vs_valid, vs_gen, vs_written;
  logic [7:0][6:0]  vs_banks;
  logic [2:0]       vs_txp, vs_lnp;
  logic [3:0][2:0]  vs_rxp;
  logic             vs_ln_pend;
  logic [31:0]      vs_kn;
  logic             slot_single, slot_double;

  // descriptors
  tx_desc_t [2:0]      tx_copy;
  rx_desc_t [2:0][3:0] rx_copy;
  ln_desc_t [2:0]      ln_copy;
  tx_desc_t [3:0]      tx_v;
  rx_desc_t [3:0]      rx_v;
  ln_desc_t            ln_v;

  // next count and mark of each copy
  logic [2:0][63:0] tick_next;
  logic [2:0]       mark_next;
  logic [2:0]       tx_valid_next;
  logic [2:0][3:0]  rx_valid_next;

  // SUMS OF HOST INPUTS
  // Formed once for the three copies. They hold no state, and each copy registers
  // them and forms its own next state from them.
  logic [63:0] time_next;
  logic [31:0] cm_last_in;

  assign time_next   = time_value + 64'd12;
  assign cm_last_in  = cm_count - 32'd1;

  // THREE COPIES
  // keep_hierarchy stops flattening, so the copies are mapped one at a time and
  // never merged. read_slang honours it only with --keep-hierarchy; otherwise
  // it inlines the copies and abc does not finish on the three side by side.
  (* keep, keep_hierarchy *)
  seq_core #(.SW(SW), .TICKS_PER_PPS(TICKS_PER_PPS)) u_copy_a (
    .clk, .rst, .ref_pin, .pps_pin,
    .peer_a (state_b), .peer_b (state_c), .state (state_a),
    .time_load, .time_value (time_value[32:0]), .time_next, .sched_run,
    .sched_start, .epoch_time, .epoch_count, .epoch_index, .check_off, .cm_req, .cm_last_in,
    .cm_transition, .cm_groups,
    .cm_ack (out_a.cm_ack), .cm_accept (out_a.cm_accept), .cm_entry (out_a.cm_entry),
    .cm_reason (out_a.cm_reason), .cm_done (out_a.cm_done),
    .bank_used0 (out_a.bank_used0), .bank_used1 (out_a.bank_used1),
    .cc_start (out_a.cc_start), .cc_boundary (out_a.cc_boundary),
    .cc_bank_old (out_a.cc_bank_old), .cc_bank_new (out_a.cc_bank_new),
    .cc_trans (out_a.cc_trans), .cc_slot (out_a.cc_slot),
    .slot_we (out_a.slot_we), .slot_addr (out_a.slot_addr), .slot_time (out_a.slot_time),
    .slot_rest (out_a.slot_rest), .slot_single, .slot_double,
    .cc_rd, .cc_done, .cc_fail, .cc_reason, .cc_entry, .cc_offset,
    .prm_pri_len,
    .ln_ready, .rel_valid, .rel_slot,
    .sched_rd (out_a.sched_rd), .sched_addr (out_a.sched_addr), .pri_code,
    .vs_valid, .vs_gen, .vs_written, .vs_banks, .vs_txp, .vs_rxp, .vs_lnp, .vs_ln_pend, .vs_kn,
    .tx_q (tx_copy[0]), .rx_q (rx_copy[0]), .ln_q (ln_copy[0]),
    .tick_next (tick_next[0]), .mark_next (mark_next[0]),
    .tx_valid (out_a.tx_valid), .rx_valid (out_a.rx_valid), .ln_valid (out_a.ln_valid),
    .tx_valid_next (tx_valid_next[0]), .rx_valid_next (rx_valid_next[0]),
    .slot_valid (out_a.slot_valid), .cur_banks (out_a.cur_banks),
    .trm_tx_gate (out_a.trm_tx_gate), .trm_rx_gate (out_a.trm_rx_gate),
    .trm_cal_en (out_a.trm_cal_en), .trm_atten (out_a.trm_atten),
    .ref_lost (out_a.ref_lost), .time_unconf (out_a.time_unconf), .running (out_a.running),
    .kn (out_a.kn), .t_ok (out_a.t_ok), .status (out_a.status),
    .epoch_time_rec (out_a.epoch_time_rec), .epoch_count_rec (out_a.epoch_count_rec),
    .epoch_index_rec (out_a.epoch_index_rec), .pps_latch (out_a.pps_latch)
  );

  // Copies b and c leave their vote of the slot state unused.
  /* verilator lint_off PINCONNECTEMPTY */
  (* keep, keep_hierarchy *)
  seq_core #(.SW(SW), .TICKS_PER_PPS(TICKS_PER_PPS)) u_copy_b (
    .clk, .rst, .ref_pin, .pps_pin,
    .peer_a (state_a), .peer_b (state_c), .state (state_b),
    .time_load, .time_value (time_value[32:0]), .time_next, .sched_run,
    .sched_start, .epoch_time, .epoch_count, .epoch_index, .check_off, .cm_req, .cm_last_in,
    .cm_transition, .cm_groups,
    .cm_ack (out_b.cm_ack), .cm_accept (out_b.cm_accept), .cm_entry (out_b.cm_entry),
    .cm_reason (out_b.cm_reason), .cm_done (out_b.cm_done),
    .bank_used0 (out_b.bank_used0), .bank_used1 (out_b.bank_used1),
    .cc_start (out_b.cc_start), .cc_boundary (out_b.cc_boundary),
    .cc_bank_old (out_b.cc_bank_old), .cc_bank_new (out_b.cc_bank_new),
    .cc_trans (out_b.cc_trans), .cc_slot (out_b.cc_slot),
    .slot_we (out_b.slot_we), .slot_addr (out_b.slot_addr), .slot_time (out_b.slot_time),
    .slot_rest (out_b.slot_rest), .slot_single, .slot_double,
    .cc_rd, .cc_done, .cc_fail, .cc_reason, .cc_entry, .cc_offset,
    .prm_pri_len,
    .ln_ready, .rel_valid, .rel_slot,
    .sched_rd (out_b.sched_rd), .sched_addr (out_b.sched_addr), .pri_code,
    .vs_valid (), .vs_gen (), .vs_written (), .vs_banks (), .vs_txp (), .vs_rxp (), .vs_lnp (),
    .vs_ln_pend (), .vs_kn (),
    .tx_q (tx_copy[1]), .rx_q (rx_copy[1]), .ln_q (ln_copy[1]),
    .tick_next (tick_next[1]), .mark_next (mark_next[1]),
    .tx_valid (out_b.tx_valid), .rx_valid (out_b.rx_valid), .ln_valid (out_b.ln_valid),
    .tx_valid_next (tx_valid_next[1]), .rx_valid_next (rx_valid_next[1]),
    .slot_valid (out_b.slot_valid), .cur_banks (out_b.cur_banks),
    .trm_tx_gate (out_b.trm_tx_gate), .trm_rx_gate (out_b.trm_rx_gate),
    .trm_cal_en (out_b.trm_cal_en), .trm_atten (out_b.trm_atten),
    .ref_lost (out_b.ref_lost), .time_unconf (out_b.time_unconf), .running (out_b.running),
    .kn (out_b.kn), .t_ok (out_b.t_ok), .status (out_b.status),
    .epoch_time_rec (out_b.epoch_time_rec), .epoch_count_rec (out_b.epoch_count_rec),
    .epoch_index_rec (out_b.epoch_index_rec), .pps_latch (out_b.pps_latch)
  );

  (* keep, keep_hierarchy *)
  seq_core #(.SW(SW), .TICKS_PER_PPS(TICKS_PER_PPS)) u_copy_c (
    .clk, .rst, .ref_pin, .pps_pin,
    .peer_a (state_a), .peer_b (state_b), .state (state_c),
    .time_load, .time_value (time_value[32:0]), .time_next, .sched_run,
    .sched_start, .epoch_time, .epoch_count, .epoch_index, .check_off, .cm_req, .cm_last_in,
    .cm_transition, .cm_groups,
    .cm_ack (out_c.cm_ack), .cm_accept (out_c.cm_accept), .cm_entry (out_c.cm_entry),
    .cm_reason (out_c.cm_reason), .cm_done (out_c.cm_done),
    .bank_used0 (out_c.bank_used0), .bank_used1 (out_c.bank_used1),
    .cc_start (out_c.cc_start), .cc_boundary (out_c.cc_boundary),
    .cc_bank_old (out_c.cc_bank_old), .cc_bank_new (out_c.cc_bank_new),
    .cc_trans (out_c.cc_trans), .cc_slot (out_c.cc_slot),
    .slot_we (out_c.slot_we), .slot_addr (out_c.slot_addr), .slot_time (out_c.slot_time),
    .slot_rest (out_c.slot_rest), .slot_single, .slot_double,
    .cc_rd, .cc_done, .cc_fail, .cc_reason, .cc_entry, .cc_offset,
    .prm_pri_len,
    .ln_ready, .rel_valid, .rel_slot,
    .sched_rd (out_c.sched_rd), .sched_addr (out_c.sched_addr), .pri_code,
    .vs_valid (), .vs_gen (), .vs_written (), .vs_banks (), .vs_txp (), .vs_rxp (), .vs_lnp (),
    .vs_ln_pend (), .vs_kn (),
    .tx_q (tx_copy[2]), .rx_q (rx_copy[2]), .ln_q (ln_copy[2]),
    .tick_next (tick_next[2]), .mark_next (mark_next[2]),
    .tx_valid (out_c.tx_valid), .rx_valid (out_c.rx_valid), .ln_valid (out_c.ln_valid),
    .tx_valid_next (tx_valid_next[2]), .rx_valid_next (rx_valid_next[2]),
    .slot_valid (out_c.slot_valid), .cur_banks (out_c.cur_banks),
    .trm_tx_gate (out_c.trm_tx_gate), .trm_rx_gate (out_c.trm_rx_gate),
    .trm_cal_en (out_c.trm_cal_en), .trm_atten (out_c.trm_atten),
    .ref_lost (out_c.ref_lost), .time_unconf (out_c.time_unconf), .running (out_c.running),
    .kn (out_c.kn), .t_ok (out_c.t_ok), .status (out_c.status),
    .epoch_time_rec (out_c.epoch_time_rec), .epoch_count_rec (out_c.epoch_count_rec),
    .epoch_index_rec (out_c.epoch_index_rec), .pps_latch (out_c.pps_latch)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // OUTPUT VOTERS
  tmr_vote #(.W($bits(out_t))) u_out_vote (.a(out_a), .b(out_b), .c(out_c), .y(out_v));

  // DESCRIPTOR PIPELINES
  // One pipeline from the vote formed in u_copy_a. Its results reach the copies
  // and the ports through three kept copies that load only agreeing results.
  // The slot table inside it is written from the vote of all three copies.
  (* keep_hierarchy *)
  seq_events u_events (
    .clk, .rst,
    .sv_v (vs_valid), .sg_v (vs_gen), .sw_v (vs_written), .sb_v (vs_banks), .txp_v (vs_txp),
    .rxp_v (vs_rxp), .lnp_v (vs_lnp), .ln_pend_v (vs_ln_pend), .kn_v (vs_kn),
    .slot_we (out_v.slot_we), .slot_addr (out_v.slot_addr), .slot_time (out_v.slot_time),
    .slot_rest (out_v.slot_rest), .slot_single, .slot_double,
    .prm_tx_len, .prm_range_delay, .prm_win_delay, .prm_win_len, .prm_chan_en, .prm_atten,
    .prm_tone_len, .prm_int_delay,
    .tx_copy, .rx_copy, .ln_copy, .tx (tx_v), .rx (rx_v), .ln (ln_v)
  );

  // COMMIT CHECK
  // One engine, run at least twice on every request by the copies.
  (* keep_hierarchy *)
  commit_check u_check (
    .clk, .rst,
    .start           (out_v.cc_start),
    .boundary        (out_v.cc_boundary),
    .bank_old_v      (out_v.cc_bank_old),
    .bank_new_v      (out_v.cc_bank_new),
    .trans_v         (out_v.cc_trans),
    .prm_pri_len, .prm_tx_len, .prm_range_delay, .prm_win_delay, .prm_win_len, .prm_chan_en,
    .prm_int_delay,
    .rd_slot         (out_v.cc_slot),
    .rd_req          (cc_rd),
    .rd_addr         (cc_addr),
    .rd_code         (pri_code),
    .busy            (cc_busy),
    .done            (cc_done),
    .fail            (cc_fail),
    .reason          (cc_reason),
    .entry           (cc_entry),
    .offset          (cc_offset)
  );

  // PRI TABLE
  // Register, RAM, register on the datapath port. The copies and the engine
  // decode the registered word and register the result, four ticks after the request.
  // Even ticks belong to the schedule and odd ticks to the check. The maintenance port acknowledges
  // reads only, because a write returns the old word on port B.
  logic        ram_en_a;
  logic [6:0]  ram_addr_a;
  logic [22:0] ram_rdata_a, ram_rdata_b;
  logic        mp_req_q, mp_we_q, mp_read_q, mp_read_qq;
  logic [6:0]  mp_addr_q;
  logic [22:0] mp_wcode_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ram_en_a   <= 1'b0;
      ram_addr_a <= '0;
      pri_code   <= '0;
      mp_wcode_q <= '0;
      mp_rcode   <= '0;
    end else begin
      ram_en_a   <= out_v.sched_rd | cc_rd;
      ram_addr_a <= out_v.sched_rd ? out_v.sched_addr : cc_addr;
      pri_code   <= ram_rdata_a;
      mp_wcode_q <= mp_wcode;
      if (mp_read_q) mp_rcode <= ram_rdata_b;
    end
  end

  // Request, write flag, address and read flags are voted, because an upset of them can write a
  // valid word where the scrubber cannot find it, or hand the scrubber an old word to write back.
  tmr_reg #(.W(9)) u_mp_request (
    .clk, .rst, .en(1'b1), .d({mp_req, mp_we, mp_addr}), .q({mp_req_q, mp_we_q, mp_addr_q})
  );

  tmr_reg #(.W(2)) u_mp_read (
    .clk, .rst, .en(1'b1), .d({mp_req_q && !mp_we_q, mp_read_q}), .q({mp_read_q, mp_read_qq})
  );

  assign mp_ack = mp_read_qq;

  ram_tdp #(.DEPTH(128), .WIDTH(23)) u_pri_table (
    .clk_a   (clk),
    .en_a    (ram_en_a),
    .we_a    (1'b0),
    .addr_a  (ram_addr_a),
    .wdata_a ('0),
    .rdata_a (ram_rdata_a),
    .clk_b   (clk),
    .en_b    (mp_req_q),
    .we_b    (mp_we_q),
    .addr_b  (mp_addr_q),
    .wdata_b (mp_wcode_q),
    .rdata_b (ram_rdata_b)
  );

  // TIME COPIES
  // Each consumer region has its own three registers, one loaded from each copy's next count,
  // so they hold today's tick and mark, and only the region's vote sits between them and the
  // logic that reads them. The register file, sum and framer share the 64-bit set. The mark
  // resets high, as the phase resets to 0.
  seq_time_copy #(.W(64)) u_time_core (
    .clk, .rst, .d_a (tick_next[0]), .d_b (tick_next[1]), .d_c (tick_next[2]), .q (tick)
  );

  for (genvar c = 0; c < 4; c++) begin : g_chan
    seq_time_copy #(.W(34), .INIT({1'b1, 33'd0})) u_time (
      .clk, .rst,
      .d_a ({mark_next[0], tick_next[0][32:0]}),
      .d_b ({mark_next[1], tick_next[1][32:0]}),
      .d_c ({mark_next[2], tick_next[2][32:0]}),
      .q   ({chan_mark[c], chan_tick[c]})
    );

    // The event valids are copied the same way, so each channel votes its own next to its
    // descriptor taps, in the same cycle as the copies' output registers.
    seq_time_copy #(.W(2)) u_valid (
      .clk, .rst,
      .d_a ({tx_valid_next[0], rx_valid_next[0][c]}),
      .d_b ({tx_valid_next[1], rx_valid_next[1][c]}),
      .d_c ({tx_valid_next[2], rx_valid_next[2][c]}),
      .q   ({tx_valid[c], rx_valid[c]})
    );
  end

  // OUTPUTS
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      tx_start[c] = tx_v[c].start;
      tx_len[c]   = tx_v[c].len;
      tx_slot[c]  = tx_v[c].slot;
      tx_banks[c] = {1'b0, tx_v[c].banks};
      rx_start[c] = rx_v[c].start;
      rx_len[c]   = rx_v[c].len;
      rx_slot[c]  = rx_v[c].slot;
      rx_banks[c] = {1'b0, rx_v[c].banks};
    end
    ln_valid        = out_v.ln_valid;
    ln_slot         = ln_v.slot;
    ln_ustart       = ln_v.ustart;
    ln_len          = ln_v.len;
    ln_banks        = {1'b0, ln_v.banks};
    ln_count        = ln_v.count;
    ln_pri_index    = ln_v.index;
    ln_pri          = ln_v.pri;
    slot_valid      = out_v.slot_valid;
    cur_banks       = out_v.cur_banks;
    cm_ack          = out_v.cm_ack;
    cm_accept       = out_v.cm_accept;
    cm_entry        = out_v.cm_entry;
    cm_reason       = out_v.cm_reason;
    cm_done         = out_v.cm_done;
    bank_used0      = out_v.bank_used0;
    bank_used1      = out_v.bank_used1;
    ref_lost        = out_v.ref_lost;
    time_unconf     = out_v.time_unconf;
    running         = out_v.running;
    pulse_count     = out_v.kn - {31'b0, out_v.t_ok};
    status          = out_v.status;
    epoch_time_rec  = out_v.epoch_time_rec;
    epoch_count_rec = out_v.epoch_count_rec;
    epoch_index_rec = out_v.epoch_index_rec;
    pps_latch       = out_v.pps_latch;
  end

  // TRM PINS
  // The voted gates are registered once more here, so they can be placed in the I/O cells.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      trm_tx_gate <= '0;
      trm_rx_gate <= '0;
      trm_cal_en  <= '0;
      trm_atten   <= '0;
    end else begin
      trm_tx_gate <= out_v.trm_tx_gate;
      trm_rx_gate <= out_v.trm_rx_gate;
      trm_cal_en  <= out_v.trm_cal_en;
      trm_atten   <= out_v.trm_atten;
    end
  end

  logic unused;
  assign unused = ^{cc_busy, tx_v[0].valid, tx_v[0].drop, tx_v[0].gen, rx_v[0].valid, rx_v[0].gen, rx_v[0].en,
                    rx_v[0].stop, rx_v[0].cal, rx_v[0].atten, ln_v.valid, ln_v.gen, out_v.tx_valid, out_v.rx_valid};

endmodule

// Three registers of one region's tick, each loaded from one sequencer copy, and their vote.
/* verilator lint_off DECLFILENAME */
module seq_time_copy #(
  parameter int           W    = 64,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [W-1:0] d_a,
  input  logic [W-1:0] d_b,
  input  logic [W-1:0] d_c,
  output logic [W-1:0] q
);

  // The regions load the same values, so keep on the flip-flops stops yosys from merging them.
  (* keep *) logic [W-1:0] copy_a;
  (* keep *) logic [W-1:0] copy_b;
  (* keep *) logic [W-1:0] copy_c;

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) copy_a <= INIT;
    else     copy_a <= d_a;
  end

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) copy_b <= INIT;
    else     copy_b <= d_b;
  end

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) copy_c <= INIT;
    else     copy_c <= d_c;
  end

  tmr_vote #(.W(W)) u_vote (.a (copy_a), .b (copy_b), .c (copy_c), .y (q));
  /* verilator lint_on DECLFILENAME */

`ifdef BF_SIM
  // UPSET HOOK
  task automatic upset(input int copy, input int index);
    case (copy)
      0:       copy_a[index] = ~copy_a[index];
      1:       copy_b[index] = ~copy_b[index];
      default: copy_c[index] = ~copy_c[index];
    endcase
  endtask
`endif

endmodule

`default_nettype wire
