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

  // Index widths of the word arrays
  localparam int LIW = $clog2(NLIVE);
  localparam int BIW = $clog2(NBANK);
  localparam int VIW = $clog2(NVALUE);
  localparam int EIW = $clog2(NEVENT);
  localparam int SIW = $clog2(NSTROBE);

  logic [7:0] locked;
  assign locked = (commit_state == ST_CHECKING || commit_state == ST_PENDING) ? commit_groups : 8'h00;

  assign active_banks = active;
  assign cm_req       = commit_state == ST_CHECKING;
  assign cm_groups    = commit_groups;

  // HOST REQUEST SEQUENCE
  typedef enum logic [2:0] {R_IDLE, R_DECODE, R_CHECK, R_EXECUTE, R_TABLE} req_state_t;
  req_state_t  req_state;
  logic [2:0]  kind;
  logic [7:0]  index;
  logic        tab_hit;
  logic [5:0]  tab_id;
  logic [9:0]  tab_offset;
  logic        execute;
  logic        tq_valid_d;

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
        R_IDLE:    if (hq_valid) req_state <= R_DECODE;
        R_DECODE: begin
          {kind, index}                 <= reg_decode(hq_addr);
          {tab_hit, tab_id, tab_offset} <= tab_decode(hq_addr);
          req_state                     <= R_CHECK;
        end
        R_CHECK:   req_state <= R_EXECUTE;
        R_EXECUTE: begin
          if (tq_valid_d) req_state <= R_TABLE;
          else            req_state <= R_IDLE;
        end
        default:   if (ts_valid) req_state <= R_IDLE;
      endcase
    end
  end

  assign execute = req_state == R_EXECUTE;

  // LIVE REGISTERS (triplicated)
  logic [NLIVE-1:0] live_we;
  logic [31:0]      live_word [NLIVE];

  for (genvar i = 0; i < NLIVE; i++) begin : g_live
    localparam int OFF = live_off(i);
    localparam int W   = live_width(i);
    localparam logic [W-1:0] INIT = W'(live_reset(i));
    tmr_reg #(.W(W), .INIT(INIT)) word (
      .clk, .rst, .en(live_we[i]), .d(hq_wdata[W-1:0]), .q(live[OFF +: W])
    );
    assign live_word[i] = 32'(live[OFF +: W]);
  end

  logic rd_active;
  logic [31:0] commit_count_word;
  assign rd_active         = live_word[L_CTRL][F_CTRL_RD_ACTIVE];
  assign scrub_en          = live_word[L_CTRL][F_CTRL_SCRUB_EN];
  assign commit_count_word = live_word[L_COMMIT_COUNT];
  assign cm_count          = commit_count_word;
  assign cm_transition     = live[LO_TRANSITION +: 17];

  // BANKED REGISTERS (both banks triplicated)
  logic [NBANK-1:0] bank_we0;
  logic [NBANK-1:0] bank_we1;
  logic [31:0]      bank_word0 [NBANK];
  logic [31:0]      bank_word1 [NBANK];

  for (genvar i = 0; i < NBANK; i++) begin : g_bank
    localparam int OFF = bank_off(i);
    localparam int W   = bank_width(i);
    localparam logic [W-1:0] INIT = W'(bank_reset(i));
    tmr_reg #(.W(W), .INIT(INIT)) word0 (
      .clk, .rst, .en(bank_we0[i]), .d(hq_wdata[W-1:0]), .q(prm_bank0[OFF +: W])
    );
    tmr_reg #(.W(W), .INIT(INIT)) word1 (
      .clk, .rst, .en(bank_we1[i]), .d(hq_wdata[W-1:0]), .q(prm_bank1[OFF +: W])
    );
    assign bank_word0[i] = 32'(prm_bank0[OFF +: W]);
    assign bank_word1[i] = 32'(prm_bank1[OFF +: W]);
  end

  // ACCESS RULES
  // Checked one cycle ahead of the access to keep the group lookup off the commit state path. A group
  // can only become closed in between by a commit of that group, which locks it beforehand.
  logic [2:0] group_d;
  logic [2:0] group;
  logic       group_open;
  logic       write_bank;      // inactive bank of the group
  logic       read_bank;
  logic       table_ro;
  logic       table_banked;
  logic [3:0] table_top;       // bank bit position of a banked table
  logic       commit_locked;

  always_comb begin
    group_d = 3'd7;
    if (kind == K_BANK) group_d = 3'(bank_group(int'(index)));
    else if (tab_hit)   group_d = 3'(tab_group(int'(tab_id)));
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      group        <= 3'd7;
      group_open   <= 1'b0;
      write_bank   <= 1'b0;
      read_bank    <= 1'b0;
      table_ro     <= 1'b1;
      table_banked <= 1'b0;
      table_top    <= '0;
    end else if (req_state == R_CHECK) begin
      group        <= group_d;
      group_open   <= BANKED_GROUPS[group_d] && !locked[group_d] &&
                      !(active[group_d] ? bank_used0[group_d] : bank_used1[group_d]);
      write_bank   <= !active[group_d];
      read_bank    <= rd_active ? active[group_d] : !active[group_d];
      table_ro     <= tab_ro(int'(tab_id));
      table_banked <= tab_banked(int'(tab_id));
      table_top    <= 4'(tab_aw(int'(tab_id)) - 1);
    end
  end

  assign commit_locked = commit_state == ST_CHECKING || commit_state == ST_PENDING;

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
  // The words of each kind are selected a cycle before the access and the kinds merged in it, because one
  // multiplexer over all words does not fit in a cycle.
  logic [31:0] part_live;
  logic [31:0] part_bank0;
  logic [31:0] part_bank1;
  logic [31:0] part_value;
  logic [31:0] part_event;
  logic [31:0] part_internal;

  always_ff @(posedge clk) begin
    if (req_state == R_CHECK) begin
      part_live  <= live_word[index[LIW-1:0]];
      part_bank0 <= bank_word0[index[BIW-1:0]];
      part_bank1 <= bank_word1[index[BIW-1:0]];
      part_value <= tlm_value[index[VIW-1:0]];
      part_event <= 32'(event_count[index[EIW-1:0]]);
      case (hq_addr)
        A_PPS_LATCH_HI:     part_internal <= pps_hi;
        A_PPS_LATCH_LO:     part_internal <= pps_latch[31:0];
        A_TIME_NOW_HI:      part_internal <= time_hi;
        A_TIME_NOW_LO:      part_internal <= tick[31:0];
        A_COMMIT_STATUS:    part_internal <= {8'h00, commit_groups, commit_entry, commit_reason, 1'b0, commit_state};
        A_FLAGS:            part_internal <= 32'(ecc_double_flag);
        A_ACTIVE_BANKS:     part_internal <= 32'(active);
        A_DIRTY_GROUPS:     part_internal <= 32'(dirty);
        A_BANKS_IN_USE:     part_internal <= {16'h0000, bank_used1, bank_used0};
        A_ECC_SINGLE:       part_internal <= {dp_single_count, scrub_single_count};
        A_ECC_DOUBLE:       part_internal <= {dp_double_count, scrub_double_count};
        A_ECC_DOUBLE_WHERE: part_internal <= 32'(double_where);
        A_SCRUB_PASSES:     part_internal <= scrub_passes;
        default:            part_internal <= '0;
      endcase
    end
  end

  // EXECUTE
  logic        accept;
  logic        refuse;
  logic        commit_go;
  logic [31:0] read_value;

  always_comb begin
    accept     = 1'b0;
    refuse     = 1'b0;
    tq_valid_d = 1'b0;
    commit_go  = 1'b0;
    live_we    = '0;
    bank_we0   = '0;
    bank_we1   = '0;
    read_value = '0;
    if (execute) begin
      case (kind)
        K_LIVE: begin
          if (hq_write && commit_locked && (index == 8'(L_COMMIT_COUNT) || index == 8'(L_TRANSITION))) begin
            refuse = 1'b1;
          end else begin
            accept = 1'b1;
            live_we[index[LIW-1:0]] = hq_write;
          end
          read_value = part_live;
        end
        K_BANK: begin
          if (hq_write) begin
            if (group_open) begin
              accept = 1'b1;
              if (write_bank) bank_we1[index[BIW-1:0]] = 1'b1;
              else            bank_we0[index[BIW-1:0]] = 1'b1;
            end else begin
              refuse = 1'b1;
            end
          end else begin
            accept     = 1'b1;
            read_value = read_bank ? part_bank1 : part_bank0;
          end
        end
        K_STROBE: begin
          if (!hq_write) begin
            accept = 1'b1;
          end else if (index == 8'(ST_COMMIT) && commit_locked) begin
            refuse = 1'b1;
          end else begin
            accept    = 1'b1;
            commit_go = index == 8'(ST_COMMIT);
          end
        end
        K_VALUE, K_EVENT, K_INTERNAL: begin
          if (hq_write) refuse = 1'b1;
          else          accept = 1'b1;
          case (kind)
            K_VALUE: read_value = part_value;
            K_EVENT: read_value = part_event;
            default: read_value = part_internal;
          endcase
        end
        K_LOCAL: refuse = 1'b1;
        default: begin
          if (tab_hit) begin
            if (hq_write && (table_ro || !group_open)) refuse = 1'b1;
            else tq_valid_d = 1'b1;
          end
        end
      endcase
    end
  end

  // COMMIT NEXT STATE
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

    // A table write marks its group when it is issued, because the port never refuses it afterwards.
    if (hq_write && ((kind == K_BANK && accept) || tq_valid_d) && BANKED_GROUPS[group]) dirty_d[group] = 1'b1;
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
      strobe    <= '0;
      time_hi   <= '0;
      pps_hi    <= '0;
    end else begin
      hs_valid <= 1'b0;
      tq_valid <= tq_valid_d;
      strobe   <= '0;
      if (execute && !tq_valid_d) begin
        hs_valid  <= 1'b1;
        hs_status <= accept ? ACCEPTED : refuse ? REFUSED : UNKNOWN;
        hs_rdata  <= hq_write ? 32'h0 : read_value;   // a read that is not accepted selects zero
        if (kind == K_STROBE && hq_write && accept) strobe[index[SIW-1:0]] <= 1'b1;
      end
      if (req_state == R_CHECK && kind == K_INTERNAL && !hq_write) begin
        if (hq_addr == A_TIME_NOW_LO)  time_hi <= tick[63:32];
        if (hq_addr == A_PPS_LATCH_LO) pps_hi  <= pps_latch[63:32];
      end
      if (tq_valid_d) begin
        tq_write  <= hq_write;
        tq_table  <= tab_id;
        tq_wdata  <= hq_wdata;
        tq_addr   <= TAB_AW_MAX'(tab_offset);
        // Banked tables take the bank above the word address: writes the inactive bank, reads per RD_ACTIVE.
        if (table_banked) tq_addr[table_top] <= hq_write ? write_bank : read_bank;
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
