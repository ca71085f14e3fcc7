// Register file in core_clk: live and banked registers, commit requests, telemetry and host table access.
`default_nettype none

module regfile
  import bf_regmap_pkg::*;
(
  input  logic                          clk,             // core_clk
  input  logic                          rst,             // asynchronous, active high

  // COMMIT PORT TO THE SEQUENCER
  output logic                          cm_req,          // level, from COMMIT until cm_ack
  output logic [31:0]                   cm_count,        // pulse count K, stable while checking or pending
  output logic [16:0]                   cm_transition,   // one-time extra interval, stable likewise
  output logic [7:0]                    cm_groups,       // groups to toggle at K, stable likewise
  input  logic                          cm_ack,          // one cycle, check finished
  input  logic                          cm_accept,       // with cm_ack
  input  logic [7:0]                    cm_entry,        // with cm_ack, offending entry
  input  logic [3:0]                    cm_reason,       // with cm_ack, refusal reason
  input  logic                          cm_done,         // one cycle, pulse K took the new banks
  input  logic [7:0]                    bank_used0,      // bank 0 of group g named by a valid slot
  input  logic [7:0]                    bank_used1,      // bank 1 of group g named by a valid slot
  output logic [7:0]                    active_banks,    // bank of each group for new pulses

  // HOST REQUESTS
  input  logic                          hq_valid,
  input  logic                          hq_write,
  input  logic [15:0]                   hq_addr,
  input  logic [31:0]                   hq_wdata,
  output logic                          hs_valid,
  output logic [2:0]                    hs_status,       // {unknown, refused, accepted}
  output logic [31:0]                   hs_rdata,

  // REGISTER VALUES
  output logic [LIVE_BITS-1:0]          live,
  output logic [BANK_BITS-1:0]          prm_bank0,
  output logic [BANK_BITS-1:0]          prm_bank1,
  output logic [NSTROBE-1:0]            strobe,

  // TIME AND TELEMETRY
  input  logic [63:0]                   tick,
  input  logic [63:0]                   pps_latch,
  input  logic [NVALUE-1:0][31:0]       tlm_value,
  input  logic [NEVENT-1:0]             tlm_event,
  input  logic                          dp_ecc_single,   // datapath decoders, one cycle each
  input  logic                          dp_ecc_double,

  // TABLE ACCESS THROUGH THE MAINTENANCE BUS
  output logic                          tq_valid,
  output logic                          tq_write,
  output logic [5:0]                    tq_table,
  output logic [TAB_AW_MAX-1:0]         tq_addr,
  output logic [31:0]                   tq_wdata,
  input  logic                          ts_valid,
  input  logic                          ts_ok,           // port answered in time
  input  logic [31:0]                   ts_rdata,
  input  logic                          sc_single,       // scrubber or host read corrected a word
  input  logic                          sc_double,       // scrubber or host read found a double error
  input  logic [16:0]                   sc_where,        // {bank, host address} with sc_double
  input  logic                          sc_pass,         // scrubber finished a walk
  output logic                          scrub_en
);

  localparam logic [2:0] ST_CHECKING = 3'd1;
  localparam logic [2:0] ST_PENDING  = 3'd2;
  localparam logic [2:0] ST_DONE     = 3'd3;
  localparam logic [2:0] ST_REFUSED  = 3'd4;

  localparam logic [2:0] ACCEPTED = 3'b001;
  localparam logic [2:0] REFUSED  = 3'b010;
  localparam logic [2:0] UNKNOWN  = 3'b100;

  localparam logic [7:0] BANKED_GROUPS = 8'h7F;   // the spare group stays in bank 0

  // COMMIT STATE (triplicated)
  logic [2:0]  commit_state;
  logic [7:0]  commit_groups;
  logic [3:0]  commit_reason;
  logic [7:0]  commit_entry;
  logic [7:0]  active;
  logic [7:0]  dirty;
  logic [2:0]  commit_state_d;
  logic [7:0]  commit_groups_d;
  logic [3:0]  commit_reason_d;
  logic [7:0]  commit_entry_d;
  logic [7:0]  active_d;
  logic [7:0]  dirty_d;

  tmr_reg #(.W(39)) commit_reg (
    .clk, .rst, .en(1'b1),
    .d({commit_state_d, commit_groups_d, commit_reason_d, commit_entry_d, active_d, dirty_d}),
    .q({commit_state, commit_groups, commit_reason, commit_entry, active, dirty})
  );

  logic       commit_locked;
  logic [7:0] locked;
  logic [7:0] inactive_used;   // inactive bank named by a valid slot
  logic [7:0] group_open;      // inactive bank may be written now
  logic [7:0] refill_stale;    // inactive bank waits for its refill or is being refilled

  assign commit_locked = commit_state == ST_CHECKING || commit_state == ST_PENDING;
  assign locked        = commit_locked ? commit_groups : 8'h00;

  always_comb
    for (int g = 0; g < 8; g++) begin
      inactive_used[g] = active[g] ? bank_used0[g] : bank_used1[g];
      group_open[g]    = BANKED_GROUPS[g] && !locked[g] && !inactive_used[g] && !refill_stale[g];
    end

  // REFILL ENGINE STATE (triplicated)
  localparam logic [1:0] F_COPY  = 2'd0;
  localparam logic [1:0] F_CHECK = 2'd1;
  localparam logic [1:0] F_DRAIN = 2'd2;
  localparam logic [1:0] F_START = 2'd3;

  logic       refill_busy;
  logic [1:0] refill_phase;
  logic       refill_second;     // inactive-bank read of a check step
  logic [2:0] refill_group;
  logic [5:0] refill_index;      // banked word, or drain count
  logic       refill_mismatch;
  logic [7:0] refill_stale_d;
  logic       refill_busy_d;
  logic [1:0] refill_phase_d;
  logic       refill_second_d;
  logic [2:0] refill_group_d;
  logic [5:0] refill_index_d;
  logic       refill_mismatch_d;

  tmr_reg #(.W(22)) refill_reg (
    .clk, .rst, .en(1'b1),
    .d({refill_stale_d, refill_busy_d, refill_phase_d, refill_second_d, refill_group_d, refill_index_d,
        refill_mismatch_d}),
    .q({refill_stale, refill_busy, refill_phase, refill_second, refill_group, refill_index, refill_mismatch})
  );

  logic             refill_issue;       // engine reads a word through the read tree this cycle
  logic             refill_inactive;    // the read is of the inactive bank
  logic [NBANK-1:0] refill_hot;
  logic             refill_copy_read;   // copy read select in this cycle
  logic [NBANK-1:0] refill_copy_hot;    // copy target, one cycle behind the issue
  logic [31:0]      part_bank;

  assign active_banks = active;
  assign cm_req       = commit_state == ST_CHECKING;
  assign cm_groups    = commit_groups;

  // HOST REQUEST SEQUENCE
  // The address is decoded over three cycles: the register page and the table regions, the register
  // decode in four parts of eight pages, then kind, index and table word.
  typedef enum logic [2:0] {
    R_IDLE, R_REGION, R_DECODE, R_SELECT, R_DECIDE, R_EXECUTE, R_TABLE
  } req_state_t;
  req_state_t      req_state;
  logic [31:0]     page;           // 64-word page below 0x0800
  logic [NTAB-1:0] region;         // table region
  logic [10:0]     page_decode;
  logic [16:0]     region_decode;
  logic [2:0]      kind;
  logic [7:0]      index;
  logic            tab_hit;
  logic [5:0]      tab_id;
  logic [9:0]      tab_offset;
  logic            decide;
  logic            execute;
  logic            table_go;

  logic [3:0][10:0] page_part;    // page decode of eight pages each
  logic [3:0][10:0] page_part_d;

  always_comb begin
    page_part_d   = '0;
    page_decode   = '0;
    region_decode = '0;
    for (int p = 0; p < 32; p++)
      if (page[p]) page_part_d[p / 8] |= reg_decode({5'd0, 5'(p), hq_addr[5:0]});
    for (int q = 0; q < 4; q++) page_decode |= page_part[q];
    for (int t = 0; t < NTAB; t++)
      if (region[t]) region_decode |= {1'b1, 6'(t), hq_addr[9:0] & 10'(tab_depth(t) - 1)};
  end

  // Page, region and the page decode follow the address every cycle. The address is held from hq_valid to
  // the end of the request, so they are current from the region and decode cycles on.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      page      <= '0;
      region    <= '0;
      page_part <= '0;
    end else begin
      for (int p = 0; p < 32; p++) page[p] <= hq_addr[15:11] == 5'd0 && hq_addr[10:6] == 5'(p);
      for (int t = 0; t < NTAB; t++)
        region[t] <= (hq_addr & ~16'(tab_depth(t) - 1)) == tab_base(t);
      page_part <= page_part_d;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      req_state  <= R_IDLE;
      kind       <= K_NONE;
      index      <= '0;
      tab_hit    <= 1'b0;
      tab_id     <= '0;
      tab_offset <= '0;
    end else begin
      case (req_state)
        R_IDLE:    if (hq_valid) req_state <= R_REGION;
        R_REGION:  req_state <= R_DECODE;
        R_DECODE: begin
          {kind, index}                 <= page_decode;
          {tab_hit, tab_id, tab_offset} <= region_decode;
          req_state                     <= R_SELECT;
        end
        R_SELECT:  req_state <= R_DECIDE;
        R_DECIDE:  req_state <= R_EXECUTE;
        R_EXECUTE: req_state <= req_state_t'(table_go ? R_TABLE : R_IDLE);
        R_TABLE:   if (ts_valid) req_state <= R_IDLE;
        default:   req_state <= R_IDLE;
      endcase
    end
  end

  assign decide  = req_state == R_DECIDE;
  assign execute = req_state == R_EXECUTE;

  // WORD SELECTS
  // One-hot word selects, set for the decide cycle only. They feed the read multiplexers and the
  // write enables, so neither needs the address decode in its own cycle.
  localparam int NINTERNAL = 13;
  localparam int I_PPS_HI = 0, I_PPS_LO = 1, I_TIME_HI = 2, I_TIME_LO = 3, I_COMMIT_STATUS = 4,
                 I_FLAGS = 5, I_ACTIVE = 6, I_DIRTY = 7, I_IN_USE = 8, I_ECC_SINGLE = 9,
                 I_ECC_DOUBLE = 10, I_DOUBLE_WHERE = 11, I_SCRUB_PASSES = 12;

  logic [NLIVE-1:0]     sel_live;
  logic [NBANK-1:0]     sel_bank;
  logic [NVALUE-1:0]    sel_value;
  logic [NEVENT-1:0]    sel_event;
  logic [NSTROBE-1:0]   sel_strobe;
  logic [NINTERNAL-1:0] sel_internal;
  logic [2:0]           group;
  logic                 count_guard;    // COMMIT_COUNT or TRANSITION
  logic                 table_ro;
  logic                 table_banked;
  logic [3:0]           table_top;      // bank bit position of a banked table

  // The internal words take their select from the decoded index, which must follow the I_ order.
  function automatic logic [15:0] internal_addr(int i);
    case (i)
      I_PPS_HI:        return A_PPS_LATCH_HI;
      I_PPS_LO:        return A_PPS_LATCH_LO;
      I_TIME_HI:       return A_TIME_NOW_HI;
      I_TIME_LO:       return A_TIME_NOW_LO;
      I_COMMIT_STATUS: return A_COMMIT_STATUS;
      I_FLAGS:         return A_FLAGS;
      I_ACTIVE:        return A_ACTIVE_BANKS;
      I_DIRTY:         return A_DIRTY_GROUPS;
      I_IN_USE:        return A_BANKS_IN_USE;
      I_ECC_SINGLE:    return A_ECC_SINGLE;
      I_ECC_DOUBLE:    return A_ECC_DOUBLE;
      I_DOUBLE_WHERE:  return A_ECC_DOUBLE_WHERE;
      default:         return A_SCRUB_PASSES;
    endcase
  endfunction

  for (genvar i = 0; i < NINTERNAL; i++) begin : g_internal_check
    if (reg_decode(internal_addr(i)) != {K_INTERNAL, 8'(i)}) begin : g_bad
      $error("regfile: internal word %0d is not at index %0d", i, i);
    end
  end

  if (NBANK > 64 || NLIVE > 64 || NVALUE > 64 || NEVENT > 64 || NSTROBE > 64) begin : g_bad_index
    $error("regfile: the one-hot index covers 64 words of a kind");
  end

  // Word selects from one-hot kind and index lines, one LUT each after the shared line decoders.
  logic [7:0]  kind_hot;     // select cycle only
  logic [15:0] index_low;    // index[3:0]
  logic [3:0]  index_high;   // index[5:4]

  logic [63:0] index_hot;

  assign kind_hot   = req_state == R_SELECT ? 8'(1) << kind : 8'h00;
  assign index_low  = 16'(1) << index[3:0];
  assign index_high = 4'(1) << index[5:4];

  for (genvar i = 0; i < 64; i++) begin : g_index
    assign index_hot[i] = index_low[i % 16] && index_high[i / 16];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sel_live     <= '0;
      sel_bank     <= '0;
      sel_value    <= '0;
      sel_event    <= '0;
      sel_strobe   <= '0;
      sel_internal <= '0;
      group        <= 3'd7;
      count_guard  <= 1'b0;
      table_ro     <= 1'b1;
      table_banked <= 1'b0;
      table_top    <= '0;
    end else begin
      for (int i = 0; i < NLIVE; i++)     sel_live[i]     <= kind_hot[K_LIVE] && index_hot[i];
      for (int i = 0; i < NBANK; i++)     sel_bank[i]     <= (kind_hot[K_BANK] && index_hot[i]) ||
                                                         (refill_issue && refill_hot[i]);
      for (int i = 0; i < NVALUE; i++)    sel_value[i]    <= kind_hot[K_VALUE] && index_hot[i];
      for (int i = 0; i < NEVENT; i++)    sel_event[i]    <= kind_hot[K_EVENT] && index_hot[i];
      for (int i = 0; i < NSTROBE; i++)   sel_strobe[i]   <= kind_hot[K_STROBE] && index_hot[i];
      for (int i = 0; i < NINTERNAL; i++) sel_internal[i] <= kind_hot[K_INTERNAL] && index_hot[i];
      if (req_state == R_SELECT) begin
        group        <= 3'd7;
        if (kind == K_BANK) group <= 3'(bank_group(int'(index)));
        else if (tab_hit)   group <= 3'(tab_group(int'(tab_id)));
        count_guard  <= kind == K_LIVE && (index == 8'(L_COMMIT_COUNT) || index == 8'(L_TRANSITION));
        table_ro     <= tab_ro(int'(tab_id));
        table_banked <= tab_banked(int'(tab_id));
        table_top    <= 4'(tab_aw(int'(tab_id)) - 1);
      end
    end
  end

  // WRITE ENABLES
  // Each word has its own pair of enable flip-flops, so an enable drives at most 3 x 32 loads nearby.
  // A write needs both, and one comes from the decide state, so a single upset never writes a word.
  // A refill write takes one from its read select and the other from the engine's voted index and group.
  // The decision uses the commit state and banks in use of the decide cycle. Between it and the write
  // one edge passes, in which only a commit of the same group could close the group or move its
  // inactive bank, and that group is then already locked and refused.
  logic [7:0]       host_open;    // host write decided into an open group
  logic [NLIVE-1:0] live_go;
  logic [NLIVE-1:0] live_we;
  logic [NBANK-1:0] bank_go;
  logic [NBANK-1:0] bank_we0;
  logic [NBANK-1:0] bank_we1;

  assign host_open = decide && hq_write ? group_open : 8'h00;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      live_go  <= '0;
      live_we  <= '0;
      bank_go  <= '0;
      bank_we0 <= '0;
      bank_we1 <= '0;
    end else begin
      for (int i = 0; i < NLIVE; i++) begin
        live_go[i] <= decide && sel_live[i];
        live_we[i] <= sel_live[i] && hq_write &&
                      !(commit_locked && (i == L_COMMIT_COUNT || i == L_TRANSITION));
      end
      for (int i = 0; i < NBANK; i++) begin
        bank_go[i]  <= (decide || refill_copy_read) && sel_bank[i];
        bank_we0[i] <= ((sel_bank[i] && host_open[bank_group(i)]) || refill_copy_hot[i]) && active[bank_group(i)];
        bank_we1[i] <= ((sel_bank[i] && host_open[bank_group(i)]) || refill_copy_hot[i]) && !active[bank_group(i)];
      end
    end
  end

  // LIVE REGISTERS (triplicated)
  logic [31:0] live_word [NLIVE];

  for (genvar i = 0; i < NLIVE; i++) begin : g_live
    localparam int OFF = live_off(i);
    localparam int W   = live_width(i);
    localparam logic [W-1:0] INIT = W'(live_reset(i));
    tmr_reg #(.W(W), .INIT(INIT)) word (
      .clk, .rst, .en(live_go[i] && live_we[i]), .d(hq_wdata[W-1:0]), .q(live[OFF +: W])
    );
    assign live_word[i] = 32'(live[OFF +: W]);
  end

  logic rd_active;
  assign rd_active     = live_word[L_CTRL][F_CTRL_RD_ACTIVE];
  assign scrub_en      = live_word[L_CTRL][F_CTRL_SCRUB_EN];
  assign cm_count      = live_word[L_COMMIT_COUNT];
  assign cm_transition = live[LO_TRANSITION +: 17];

  // BANKED REGISTERS (both banks triplicated)
  logic [31:0] bank_word0 [NBANK];
  logic [31:0] bank_word1 [NBANK];
  logic [31:0] bank_wdata;

  assign bank_wdata = execute ? hq_wdata : part_bank;    // refill writes outside execute

  for (genvar i = 0; i < NBANK; i++) begin : g_bank
    localparam int OFF = bank_off(i);
    localparam int W   = bank_width(i);
    localparam logic [W-1:0] INIT = W'(bank_reset(i));
    tmr_reg #(.W(W), .INIT(INIT)) word0 (
      .clk, .rst, .en(bank_go[i] && bank_we0[i]), .d(bank_wdata[W-1:0]), .q(prm_bank0[OFF +: W])
    );
    tmr_reg #(.W(W), .INIT(INIT)) word1 (
      .clk, .rst, .en(bank_go[i] && bank_we1[i]), .d(bank_wdata[W-1:0]), .q(prm_bank1[OFF +: W])
    );
    assign bank_word0[i] = 32'(prm_bank0[OFF +: W]);
    assign bank_word1[i] = 32'(prm_bank1[OFF +: W]);
  end

  // DECISION
  logic accept;
  logic refuse;
  logic accept_d;
  logic refuse_d;
  logic table_d;
  logic dirty_go;
  logic table_bank;

  always_comb begin
    accept_d = 1'b0;
    refuse_d = 1'b0;
    table_d  = 1'b0;
    case (kind)
      K_LIVE:   if (hq_write && count_guard && commit_locked) refuse_d = 1'b1;
                else                                          accept_d = 1'b1;
      K_BANK:   if (hq_write && !group_open[group]) refuse_d = 1'b1;
                else                                accept_d = 1'b1;
      K_STROBE: if (hq_write && index == 8'(ST_COMMIT) && commit_locked) refuse_d = 1'b1;
                else                                                      accept_d = 1'b1;
      K_VALUE, K_EVENT, K_INTERNAL: begin
        if (hq_write) refuse_d = 1'b1;
        else          accept_d = 1'b1;
      end
      K_LOCAL:  refuse_d = 1'b1;
      default: begin
        if (tab_hit) begin
          if (hq_write && (table_ro || !group_open[group])) refuse_d = 1'b1;
          else                                              table_d  = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      accept     <= 1'b0;
      refuse     <= 1'b0;
      table_go   <= 1'b0;
      dirty_go   <= 1'b0;
      table_bank <= 1'b0;
      strobe     <= '0;
    end else begin
      strobe   <= '0;
      dirty_go <= 1'b0;
      if (decide) begin
        accept     <= accept_d;
        refuse     <= refuse_d;
        table_go   <= table_d;
        // A table write marks its group when it is issued, because the port never refuses it afterwards.
        dirty_go   <= hq_write && ((kind == K_BANK && accept_d) || table_d) && BANKED_GROUPS[group];
        table_bank <= hq_write || !rd_active ? !active[group] : active[group];
        if (hq_write && accept_d) strobe <= sel_strobe;
      end
    end
  end

  // COMMIT NEXT STATE
  logic commit_go;
  assign commit_go = strobe[ST_COMMIT];

  always_comb begin
    commit_state_d  = commit_state;
    commit_groups_d = commit_groups;
    commit_reason_d = commit_reason;
    commit_entry_d  = commit_entry;
    active_d        = active & BANKED_GROUPS;
    dirty_d         = dirty & BANKED_GROUPS;

    if (commit_go) begin
      commit_state_d  = ST_CHECKING;
      commit_groups_d = dirty & BANKED_GROUPS;
      commit_reason_d = '0;
      commit_entry_d  = '0;
    end else if (commit_state == ST_CHECKING && cm_ack) begin
      commit_state_d  = cm_accept ? ST_PENDING : ST_REFUSED;
      commit_reason_d = cm_accept ? 4'd0 : cm_reason;
      commit_entry_d  = cm_accept ? 8'd0 : cm_entry;
    end else if (commit_state == ST_PENDING && cm_done) begin
      commit_state_d = ST_DONE;
      active_d       = (active ^ commit_groups) & BANKED_GROUPS;
      dirty_d        = dirty & ~commit_groups & BANKED_GROUPS;
    end

    if (dirty_go) dirty_d[group] = 1'b1;
  end

  // REFILL ENGINE
  // The copy pass borrows the read tree and the bank write enables, and a compare pass that reads both
  // banks of every word repeats the copy on any difference. The engine issues only while the request
  // pipeline is idle or waits for a table. A request needs four cycles from idle to its decide cycle and
  // a refill word leaves the tree two cycles after its issue, so the two never meet.
  function automatic logic [5:0] group_first(logic [2:0] g);
    group_first = '0;
    for (int i = NBANK - 1; i >= 0; i--)
      if (3'(bank_group(i)) == g) group_first = 6'(i);
  endfunction

  function automatic logic [5:0] group_last(logic [2:0] g);
    group_last = '0;
    for (int i = 0; i < NBANK; i++)
      if (3'(bank_group(i)) == g) group_last = 6'(i);
  endfunction

  for (genvar i = 1; i < NBANK; i++) begin : g_group_order
    if (bank_group(i) < bank_group(i - 1)) begin : g_bad
      $error("regfile: banked word %0d breaks the group order the refill walks", i);
    end
  end

  logic [7:0] refill_ready;
  logic [2:0] refill_next;
  logic [5:0] refill_first;
  logic [5:0] refill_last;
  logic       refill_pipe_free;

  assign refill_ready     = refill_stale & ~inactive_used & BANKED_GROUPS;
  assign refill_first     = group_first(refill_group);
  assign refill_last      = group_last(refill_group);
  assign refill_pipe_free = req_state == R_IDLE || req_state == R_TABLE;
  assign refill_issue     = refill_busy && (refill_phase == F_COPY || refill_phase == F_CHECK) && refill_pipe_free;
  assign refill_inactive  = refill_phase == F_CHECK && refill_second;

  always_comb begin
    refill_next = 3'd0;
    for (int g = 7; g >= 0; g--)
      if (refill_ready[g]) refill_next = 3'(g);
  end

  logic [15:0] refill_low;
  logic [3:0]  refill_high;

  assign refill_low  = 16'(1) << refill_index[3:0];
  assign refill_high = 4'(1) << refill_index[5:4];

  for (genvar i = 0; i < NBANK; i++) begin : g_refill_hot
    assign refill_hot[i] = refill_low[i % 16] && refill_high[i / 16];
  end

  logic        refill_active_read;     // read selects in this cycle
  logic        refill_inactive_read;
  logic        refill_active_data;     // part_bank holds the word of that read
  logic        refill_inactive_data;
  logic [31:0] refill_hold;
  logic        refill_bad;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      refill_copy_read     <= 1'b0;
      refill_copy_hot      <= '0;
      refill_active_read   <= 1'b0;
      refill_inactive_read <= 1'b0;
      refill_active_data   <= 1'b0;
      refill_inactive_data <= 1'b0;
      refill_hold          <= '0;
      refill_bad           <= 1'b0;
    end else begin
      refill_copy_read     <= refill_issue && refill_phase == F_COPY;
      refill_active_read   <= refill_issue && refill_phase == F_CHECK && !refill_second;
      refill_inactive_read <= refill_issue && refill_inactive;
      for (int i = 0; i < NBANK; i++)
        refill_copy_hot[i] <= refill_issue && refill_phase == F_COPY && refill_hot[i] &&
                              refill_group == 3'(bank_group(i));
      refill_active_data   <= refill_active_read;
      refill_inactive_data <= refill_inactive_read;
      if (refill_active_data) refill_hold <= part_bank;
      refill_bad <= refill_inactive_data && part_bank != refill_hold;
    end
  end

  always_comb begin
    refill_stale_d    = refill_stale & BANKED_GROUPS;
    refill_busy_d     = refill_busy;
    refill_phase_d    = refill_phase;
    refill_second_d   = refill_second;
    refill_group_d    = refill_group;
    refill_index_d    = refill_index;
    refill_mismatch_d = refill_mismatch || refill_bad;

    // The start takes a tick of its own, to keep the group's first word off the path from the
    // priority choice.
    if (!refill_busy) begin
      if (refill_ready != 8'h00) begin
        refill_busy_d     = 1'b1;
        refill_phase_d    = F_START;
        refill_second_d   = 1'b0;
        refill_group_d    = refill_next;
        refill_mismatch_d = 1'b0;
      end
    end else begin
      case (refill_phase)
        F_START: begin
          refill_phase_d = F_COPY;
          refill_index_d = refill_first;
        end
        F_COPY: if (refill_issue) begin
          if (refill_index == refill_last) begin
            refill_phase_d = F_CHECK;
            refill_index_d = refill_first;
          end else begin
            refill_index_d = refill_index + 6'd1;
          end
        end
        F_CHECK: if (refill_issue) begin
          refill_second_d = !refill_second;
          if (refill_second && refill_index == refill_last) begin
            refill_phase_d = F_DRAIN;
            refill_index_d = '0;
          end else if (refill_second) begin
            refill_index_d = refill_index + 6'd1;
          end
        end
        default: begin
          // The last comparison lands three cycles after the last issue.
          if (refill_index != 6'd3) begin
            refill_index_d = refill_index + 6'd1;
          end else if (refill_mismatch || refill_bad) begin
            refill_phase_d    = F_COPY;
            refill_index_d    = refill_first;
            refill_mismatch_d = 1'b0;
          end else begin
            refill_busy_d                = 1'b0;
            refill_stale_d[refill_group] = 1'b0;
          end
        end
      endcase
    end

    if (commit_state == ST_PENDING && cm_done) refill_stale_d |= commit_groups & BANKED_GROUPS;
  end

  // TELEMETRY STATE
  logic [31:0] time_hi;
  logic [31:0] pps_hi;
  logic        ecc_double_flag;
  logic [15:0] event_count [NEVENT];
  logic [15:0] scrub_single_count;
  logic [15:0] scrub_double_count;
  logic [15:0] dp_single_count;
  logic [15:0] dp_double_count;
  logic [16:0] double_where;
  logic [31:0] scrub_passes;

  // READ SELECTION
  // The words are reduced by AND-OR over their one-hot selects in the decide cycle into four registered
  // parts of at most 49 words each, and the parts are merged in the execute cycle. Unselected parts are
  // zero.
  logic [31:0] internal_word [NINTERNAL];
  logic [31:0] or_live;
  logic [31:0] or_bank;
  logic [7:0]  bank_pick;     // bank of each group that a read returns
  logic [31:0] or_value;
  logic [15:0] or_event;
  logic [31:0] or_internal;
  logic [31:0] part_register;   // live and internal words
  logic [15:0] part_event;
  logic [31:0] part_value;

  assign internal_word[I_PPS_HI]        = pps_hi;
  assign internal_word[I_PPS_LO]        = pps_latch[31:0];
  assign internal_word[I_TIME_HI]       = time_hi;
  assign internal_word[I_TIME_LO]       = tick[31:0];
  assign internal_word[I_COMMIT_STATUS] = {refill_stale, commit_groups, commit_entry, commit_reason, 1'b0,
                                           commit_state};
  assign internal_word[I_FLAGS]         = 32'(ecc_double_flag);
  assign internal_word[I_ACTIVE]        = 32'(active);
  assign internal_word[I_DIRTY]         = 32'(dirty);
  assign internal_word[I_IN_USE]        = {16'h0000, bank_used1, bank_used0};
  assign internal_word[I_ECC_SINGLE]    = {dp_single_count, scrub_single_count};
  assign internal_word[I_ECC_DOUBLE]    = {dp_double_count, scrub_double_count};
  assign internal_word[I_DOUBLE_WHERE]  = 32'(double_where);
  assign internal_word[I_SCRUB_PASSES]  = scrub_passes;

  // The bank of a register read is that of the decide cycle, as its data is. It is registered from the
  // next active banks to keep the vote and the bank choice out of the read tree. RD_ACTIVE cannot change
  // between the select and decide cycles, because only the request being served writes registers.
  always_ff @(posedge clk or posedge rst)
    if (rst)               bank_pick <= R_CTRL[F_CTRL_RD_ACTIVE] ? 8'h00 : 8'hFF;
    else if (refill_issue) bank_pick <= refill_inactive ? ~active_d : active_d;
    else                   bank_pick <= rd_active ? active_d : ~active_d;

  logic [NBANK-1:0] word_pick;

  for (genvar i = 0; i < NBANK; i++) begin : g_pick
    assign word_pick[i] = bank_pick[bank_group(i)];
  end

  always_comb begin
    or_live  = '0;
    or_bank  = '0;
    or_value = '0;
    or_event = '0;
    for (int i = 0; i < NLIVE; i++)  or_live  |= sel_live[i] ? live_word[i] : 32'h0;
    for (int i = 0; i < NBANK; i++)  or_bank  |= !sel_bank[i] ? 32'h0 : word_pick[i] ? bank_word1[i] : bank_word0[i];
    for (int i = 0; i < NVALUE; i++) or_value |= sel_value[i] ? tlm_value[i] : 32'h0;
    for (int i = 0; i < NEVENT; i++) or_event |= sel_event[i] ? event_count[i] : 16'h0;
  end

  // The internal words follow the tick, so they are reduced apart to keep the larger trees from being
  // evaluated every cycle in simulation.
  always_comb begin
    or_internal = '0;
    for (int i = 0; i < NINTERNAL; i++) or_internal |= sel_internal[i] ? internal_word[i] : 32'h0;
  end

  always_ff @(posedge clk) begin
    part_register <= or_live | or_internal;
    part_event    <= or_event;
    part_bank     <= or_bank;
    part_value    <= or_value;
  end

  // ANSWER
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hs_valid  <= 1'b0;
      hs_status <= '0;
      hs_rdata  <= '0;
      tq_valid  <= 1'b0;
      tq_write  <= 1'b0;
      tq_table  <= '0;
      tq_addr   <= '0;
      tq_wdata  <= '0;
      time_hi   <= '0;
      pps_hi    <= '0;
    end else begin
      hs_valid <= 1'b0;
      tq_valid <= execute && table_go;
      if (execute && !table_go) begin
        hs_valid  <= 1'b1;
        hs_status <= accept ? ACCEPTED : refuse ? REFUSED : UNKNOWN;
        // A write, or a read that is not accepted, answers zero.
        hs_rdata  <= hq_write ? 32'h0 : part_register | part_bank | part_value | 32'(part_event);
      end
      if (!hq_write) begin
        if (sel_internal[I_TIME_LO]) time_hi <= tick[63:32];
        if (sel_internal[I_PPS_LO])  pps_hi  <= pps_latch[63:32];
      end
      if (execute && table_go) begin
        tq_write  <= hq_write;
        tq_table  <= tab_id;
        tq_wdata  <= hq_wdata;
        tq_addr   <= TAB_AW_MAX'(tab_offset);
        // Banked tables take the bank above the word address: writes the inactive bank, reads per RD_ACTIVE.
        if (table_banked) tq_addr[table_top] <= table_bank;
      end
      if (req_state == R_TABLE && ts_valid) begin
        hs_valid  <= 1'b1;
        hs_status <= ts_ok ? ACCEPTED : REFUSED;
        hs_rdata  <= ts_ok && !hq_write ? ts_rdata : 32'h0;
      end
    end
  end

  // TELEMETRY COUNTERS
  // Counters and flags are diagnostic and not triplicated. An upset changes a count, never the schedule.
  logic [NEVENT-1:0] event_in;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      event_in           <= '0;
      ecc_double_flag    <= 1'b0;
      scrub_single_count <= '0;
      scrub_double_count <= '0;
      dp_single_count    <= '0;
      dp_double_count    <= '0;
      double_where       <= '0;
      scrub_passes       <= '0;
      for (int i = 0; i < NEVENT; i++) event_count[i] <= '0;
    end else begin
      event_in <= tlm_event;
      for (int i = 0; i < NEVENT; i++) if (event_in[i]) event_count[i] <= event_count[i] + 16'd1;
      if (sc_single) scrub_single_count <= scrub_single_count + 16'd1;
      if (sc_double) begin
        scrub_double_count <= scrub_double_count + 16'd1;
        double_where       <= sc_where;
      end
      if (dp_ecc_single) dp_single_count <= dp_single_count + 16'd1;
      if (dp_ecc_double) dp_double_count <= dp_double_count + 16'd1;
      if (sc_pass) scrub_passes <= scrub_passes + 32'd1;
      if (strobe[ST_FLAG_CLEAR]) ecc_double_flag <= 1'b0;
      else if (sc_double || dp_ecc_double) ecc_double_flag <= 1'b1;
    end
  end

endmodule

`default_nettype wire
