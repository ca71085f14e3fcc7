  // ---------------------------------------------------------------------------------------
  // UPSET CAMPAIGN
  // ---------------------------------------------------------------------------------------

  // The event "upset_campaign <to> <parts> <bank> <shards>" starts it. Parts bit 0 selects the
  // triplicated registers of the generated target list, shard +campaign_shard of <shards>, bit 1
  // every bit position of every table word kind of <bank>, and bits 8:2 the slot replicas.
  // Register upsets are one at a time, each repaired before the next. Table upsets are one per
  // word, and each word is upset again only after the scrubber has repaired it.
  `include "upset_dispatch.svh"

  localparam int CAMP_TIMEOUT = 4096;      // ticks a register copy may stay apart
  localparam int CAMP_PASS    = 230000;    // ticks of one scrub pass, with margin

  bit     camp_on = 1'b0;
  bit     camp_regs = 1'b0, camp_tables = 1'b0;
  bit     [6:0] camp_slots = '0;         // slot replicas
  int     camp_shard = 0, camp_shards = 1, camp_bank = 0, camp_skip = -1;
  longint camp_from = 0, camp_to = 0;
  int     camp_fd = 0;

  task automatic campaign_start(input string line);
    longint at, to_tick;
    string  kind;
    int     parts, bank, shards;
    if ($sscanf(line, "%d %s %d %d %d %d", at, kind, to_tick, parts, bank, shards) != 6 || shards < 1) begin
      fail($sformatf("events.txt: cannot parse '%s'", line));
      return;
    end
    camp_from   = at;
    camp_to     = to_tick;
    camp_regs   = parts[0];
    camp_tables = parts[1];
    camp_slots  = 7'(parts >> 2);
    camp_bank   = bank;
    camp_shards = shards;
    void'($value$plusargs("campaign_shard=%d", camp_shard));
    void'($value$plusargs("campaign_shards=%d", camp_shards));
    void'($value$plusargs("upset_skip=%d", camp_skip));
    camp_fd = $fopen("upsets.txt", "w");
    $fdisplay(camp_fd, "# R target copy bit tick latency context | T kind chan bank word bit tick context | S replica slot bit tick context");
    camp_on = 1'b1;
    $display("tb_top: tick %0d: upset campaign to tick %0d, registers %0d (shard %0d of %0d), tables %0d (bank %0d), slot replicas %b",
             tick, camp_to, camp_regs, camp_shard, camp_shards, camp_tables, camp_bank, camp_slots);
  endtask

  // CONTEXT
  // Bit 0 a commit is checking or pending, bit 1 a TRM gate is open, bit 2 the scrubber is
  // writing back a corrected word (encode, write and quiet states after a scrub read).
  function automatic int upset_context();
    int ctx;
    ctx = 0;
    if (u_top.u_regs.commit_locked) ctx |= 1;
    if (|{trm_tx_gate, trm_rx_gate}) ctx |= 2;
    if (!u_top.u_scrub.by_host && u_top.u_scrub.state >= 3'd4 && u_top.u_scrub.state <= 3'd6) ctx |= 4;
    return ctx;
  endfunction

  int camp_landed [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};   // registers, table and slot words

  function automatic void count_context(input int part, input int ctx);
    for (int k = 0; k < 3; k++)
      if (ctx[k]) camp_landed[part][k]++;
  endfunction

  // REGISTERS
  longint reg_camp_total = 0;
  longint reg_camp_done = 0;
  longint reg_camp_repaired = 0;
  int     reg_camp_slowest = 0;
  string  reg_camp_slowest_name = "";
  int     reg_camp_cells [UPSET_CELLS];
  int     reg_camp_latency [UPSET_CELLS];
  bit     scrub_writing = 1'b0;

  initial
    for (int k = 0; k < UPSET_CELLS; k++) begin
      reg_camp_cells[k]   = 0;
      reg_camp_latency[k] = -1;
    end

  always @(posedge u_top.core_clk)
    scrub_writing <= !u_top.u_scrub.by_host && u_top.u_scrub.state == 3'd4;

  task automatic register_flip(input int n, input int copy, input int index);
    int     ctx, latency;
    longint at;

    // the copies must agree before the upset, or it is not a single one
    for (int t = 0; !target_agree(n); t++) begin
      if (t == CAMP_TIMEOUT) begin
        fail($sformatf("copies of %s are apart before the upset of copy %0d bit %0d", target_name(n), copy, index));
        return;
      end
      @(posedge u_top.core_clk);
      #1;
    end

    ctx = upset_context();
    at  = longint'(tick);
    target_flip(n, copy, index);
    count_context(0, ctx);
    reg_camp_done++;

    latency = -1;
    for (int t = 1; t <= CAMP_TIMEOUT; t++) begin
      @(posedge u_top.core_clk);
      #1;
      if (target_agree(n)) begin
        latency = t;
        break;
      end
    end
    if (latency < 0) begin
      target_flip(n, copy, index);
      fail($sformatf("%s copy %0d bit %0d: copies still apart %0d ticks after the upset", target_name(n), copy, index,
                     CAMP_TIMEOUT));
    end else begin
      reg_camp_repaired++;
      if (latency > reg_camp_latency[target_cell(n)]) reg_camp_latency[target_cell(n)] = latency;
      if (latency > reg_camp_slowest) begin
        reg_camp_slowest      = latency;
        reg_camp_slowest_name = target_name(n);
      end
    end
    $fdisplay(camp_fd, "R %0d %0d %0d %0d %0d %0d", n, copy, index, at, latency, ctx);
  endtask

  // Upsets are spread evenly over the campaign, and one goes in early whenever the scrubber
  // starts a write-back, so that some land in that short window.
  initial begin
    int     targets [$];
    longint gap, next_at;
    #1;
    wait (camp_on);
    if (camp_regs) begin
      for (int n = 0; n < UPSET_TARGETS; n++)
        if (n % camp_shards == camp_shard) begin
          if (n != camp_skip) targets.push_back(n);
          reg_camp_total += 3 * target_width(n);
          reg_camp_cells[target_cell(n)] += 3 * target_width(n);
        end
      gap = (camp_to - 6000 - camp_from) / (reg_camp_total > 0 ? reg_camp_total : 1);
      if (gap < 3) gap = 3;
      next_at = camp_from;
      foreach (targets[i])
        for (int copy = 0; copy < 3; copy++)
          for (int b = 0; b < target_width(targets[i]); b++) begin
            while (!(longint'(tick) >= next_at || (scrub_writing && longint'(tick) + gap / 2 >= next_at))) begin
              @(posedge u_top.core_clk);
              #1;
            end
            next_at = longint'(tick) + gap;
            register_flip(targets[i], copy, b);
          end
    end
  end

  // TABLES
  // The unit's own reads are learned as the run goes. A word is upset right after the scrubber
  // has finished it, so that the unit has a whole pass to read it while wrong before the
  // scrubber comes back and repairs it.
  localparam int CAMP_KINDS = 7;           // PRI to TONE_NCO

  bit  camp_learned [CAMP_KINDS][4][2048];
  int  camp_pending [CAMP_KINDS][4][2048];
  int  camp_next [CAMP_KINDS][4];
  int  camp_table_ups = 0;
  int  camp_prev_table = -1;
  int  camp_prev_word = 0;
  int  camp_cand_table = -1;
  int  camp_cand_word = 0;

  initial
    for (int k = 0; k < CAMP_KINDS; k++)
      for (int c = 0; c < 4; c++) begin
        camp_next[k][c] = 0;
        for (int w = 0; w < 2048; w++) begin
          camp_learned[k][c][w] = 1'b0;
          camp_pending[k][c][w] = -1;
        end
      end

  // word the unit reads for its own use in this tick, or -1; maintenance reads excluded
  function automatic int used_read(input int kind, input int c);
    case (kind)
      K_PRI: return u_top.u_seq.u_pri_table.en_a ? int'(u_top.u_seq.u_pri_table.addr_a) : -1;
      K_HB:
        case (c)
          0:       return int'(u_top.u_chan0.u_ddc.u_coef.u_table.addr_a);
          1:       return int'(u_top.u_chan1.u_ddc.u_coef.u_table.addr_a);
          2:       return int'(u_top.u_chan2.u_ddc.u_coef.u_table.addr_a);
          default: return int'(u_top.u_chan3.u_ddc.u_coef.u_table.addr_a);
        endcase
      K_FRAC:
        case (c)
          0:       return u_top.u_chan0.u_align.coefs.rd_host ? -1 : int'(u_top.u_chan0.u_align.coefs.table_ram.raddr);
          1:       return u_top.u_chan1.u_align.coefs.rd_host ? -1 : int'(u_top.u_chan1.u_align.coefs.table_ram.raddr);
          2:       return u_top.u_chan2.u_align.coefs.rd_host ? -1 : int'(u_top.u_chan2.u_align.coefs.table_ram.raddr);
          default: return u_top.u_chan3.u_align.coefs.rd_host ? -1 : int'(u_top.u_chan3.u_align.coefs.table_ram.raddr);
        endcase
      K_REPLICA:
        case (c)
          0:       return u_top.u_chan0.u_calib.sb_v[2] && u_top.u_chan0.u_calib.sb_rok[2] ? int'(u_top.u_chan0.u_calib.rep_addr) : -1;
          1:       return u_top.u_chan1.u_calib.sb_v[2] && u_top.u_chan1.u_calib.sb_rok[2] ? int'(u_top.u_chan1.u_calib.rep_addr) : -1;
          2:       return u_top.u_chan2.u_calib.sb_v[2] && u_top.u_chan2.u_calib.sb_rok[2] ? int'(u_top.u_chan2.u_calib.rep_addr) : -1;
          default: return u_top.u_chan3.u_calib.sb_v[2] && u_top.u_chan3.u_calib.sb_rok[2] ? int'(u_top.u_chan3.u_calib.rep_addr) : -1;
        endcase
      K_WEIGHT:
        // the address rests on word 1023 of the bank between lines
        case (c)
          0:       return u_top.u_sum.g_table[0].weights.addr_a[9:0] == 10'd1023 ? -1 : int'(u_top.u_sum.g_table[0].weights.addr_a);
          1:       return u_top.u_sum.g_table[1].weights.addr_a[9:0] == 10'd1023 ? -1 : int'(u_top.u_sum.g_table[1].weights.addr_a);
          2:       return u_top.u_sum.g_table[2].weights.addr_a[9:0] == 10'd1023 ? -1 : int'(u_top.u_sum.g_table[2].weights.addr_a);
          default: return u_top.u_sum.g_table[3].weights.addr_a[9:0] == 10'd1023 ? -1 : int'(u_top.u_sum.g_table[3].weights.addr_a);
        endcase
      K_NCO:
        case (c)
          0:       return int'(u_top.u_chan0.u_ddc.u_nco.u_table.addr_a);
          1:       return int'(u_top.u_chan1.u_ddc.u_nco.u_table.addr_a);
          2:       return int'(u_top.u_chan2.u_ddc.u_nco.u_table.addr_a);
          default: return int'(u_top.u_chan3.u_ddc.u_nco.u_table.addr_a);
        endcase
      default:
        case (c)
          0:       return u_top.u_chan0.u_calib.sb_v[2] && u_top.u_chan0.u_calib.sb_tin[2] ? int'(u_top.u_chan0.u_calib.tone_addr) : -1;
          1:       return u_top.u_chan1.u_calib.sb_v[2] && u_top.u_chan1.u_calib.sb_tin[2] ? int'(u_top.u_chan1.u_calib.tone_addr) : -1;
          2:       return u_top.u_chan2.u_calib.sb_v[2] && u_top.u_chan2.u_calib.sb_tin[2] ? int'(u_top.u_chan2.u_calib.tone_addr) : -1;
          default: return u_top.u_chan3.u_calib.sb_v[2] && u_top.u_chan3.u_calib.sb_tin[2] ? int'(u_top.u_chan3.u_calib.tone_addr) : -1;
        endcase
    endcase
  endfunction

  function automatic int kind_of_table(input int id);
    return id == 0 ? K_PRI : id < 5 ? K_HB : id < 9 ? K_FRAC : id < 13 ? K_REPLICA : id < 17 ? K_WEIGHT :
           id < 21 ? K_NCO : K_TONE;
  endfunction

  function automatic bit kind_banked(input int kind);
    return kind != K_NCO && kind != K_TONE;
  endfunction

  // register group whose bank selects the table's bank, or its configuration for NCO and tone
  function automatic int kind_group(input int kind);
    case (kind)
      K_PRI:     return 0;
      K_HB:      return 2;
      K_NCO:     return 2;
      K_TONE:    return 3;
      K_REPLICA: return 4;
      K_FRAC:    return 5;
      default:   return 6;
    endcase
  endfunction

  function automatic int camp_bits(input int kind);
    return code_width(kind, 0);
  endfunction

  // A group counts as in use on the campaign's bank 20,000 ticks after it switched, when the
  // pulses in flight at the switch have ended. Reads are learned and words upset only then,
  // because a word read under the old configuration may not be read again.
  localparam int CAMP_SETTLE = 20000;
  longint group_since [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};

  function automatic bit group_ready(input int kind);
    return group_since[kind_group(kind)] >= 0 && longint'(tick) >= group_since[kind_group(kind)] + CAMP_SETTLE;
  endfunction

  always @(posedge u_top.core_clk)
    if (camp_on && camp_tables && ticking) begin
      int  a, ctx;
      bit  scrub_start;

      for (int g = 0; g < 8; g++)
        if (int'(u_top.u_regs.active_banks[g]) != camp_bank) group_since[g] = -1;
        else if (group_since[g] < 0)                         group_since[g] = longint'(tick);

      // learning
      for (int k = 0; k < CAMP_KINDS; k++)
        for (int ch = 0; ch < (k == K_PRI ? 1 : 4); ch++) begin
          a = used_read(k, ch);
          if (a >= 0 && a < 2048 && group_ready(k)) camp_learned[k][ch][a] = 1'b1;
        end

      // A scrub read starts, so the word before it is finished and becomes the candidate. It
      // goes in while the scrubber writes back the word after it, if that word was wrong, or
      // else when the next scrub read starts.
      scrub_start = |u_top.u_scrub.mp_req && !u_top.u_scrub.mp_we && !u_top.u_scrub.by_host;
      ctx = upset_context();
      if (camp_cand_table >= 0 && (scrub_start || ctx[2])) begin
        table_try(camp_cand_table, camp_cand_word);
        camp_cand_table = -1;
      end
      if (scrub_start) begin
        camp_cand_table = camp_prev_table;
        camp_cand_word  = camp_prev_word;
        camp_prev_table = int'(u_top.u_scrub.table_id);
        camp_prev_word  = int'(u_top.u_scrub.word);
      end
    end

  task automatic table_try(input int id, input int w);
    int kind, c, bank, a, ctx;
    if (longint'(tick) < camp_from || longint'(tick) >= camp_to - CAMP_PASS) return;
    kind = kind_of_table(id);
    c    = kind == K_PRI ? 0 : (id - 1) % 4;
    bank = w / table_depth(kind);
    a    = camp_pending[kind][c][w];
    if (a >= 0 && up_repaired[a] >= 0) begin
      camp_pending[kind][c][w] = -1;
      a = -1;
    end
    if (a < 0 && camp_learned[kind][c][w] && bank == (kind_banked(kind) ? camp_bank : 0) && group_ready(kind) &&
        camp_next[kind][c] < camp_bits(kind)) begin
      ctx = upset_context();
      count_context(1, ctx);
      camp_pending[kind][c][w] = up_kind.size();
      table_upset(up_names[kind], c, bank, w % table_depth(kind), camp_next[kind][c], 1'b0);
      $fdisplay(camp_fd, "T %s %0d %0d %0d %0d %0d %0d", up_names[kind], c, bank, w, camp_next[kind][c], tick, ctx);
      camp_next[kind][c]++;
      camp_table_ups++;
    end
  endtask

  // SLOT WORDS
  // Replica 0 is the transmit word, 1 to 4 the receive words of channels 0 to 3, 5 and 6 the
  // line time and rest words. A slot word is checked and rewritten only while a pointer rests on
  // a valid slot, and a line word only until the sum takes the line, so a bit goes in after the
  // pointer has rested 4 ticks and the slot was last written 4 ticks before. It must be repaired
  // within SLOT_REPAIR ticks, else the testbench puts it back and fails. The line time and rest
  // words take turns, because the time word wins every tick of the shared rewrite.
  localparam int SLOT_REPAIR = 64;

  int     slot_next [7] = '{0, 0, 0, 0, 0, 0, 0};
  int     slot_up [7] = '{-1, -1, -1, -1, -1, -1, -1};
  int     slot_at [7] = '{-1, -1, -1, -1, -1, -1, -1};
  longint slot_rest_from [7];
  longint slot_upset_at [7];
  longint slot_written [8];
  bit     line_turn = 1'b0;
  int     camp_slot_ups = 0;

  function automatic int slot_pointer(input int r);
    case (r)
      0:       return int'(u_top.u_seq.u_events.u_slots.u_tx.raddr);
      1:       return int'(u_top.u_seq.u_events.u_slots.g_rx[0].u_rx.raddr);
      2:       return int'(u_top.u_seq.u_events.u_slots.g_rx[1].u_rx.raddr);
      3:       return int'(u_top.u_seq.u_events.u_slots.g_rx[2].u_rx.raddr);
      4:       return int'(u_top.u_seq.u_events.u_slots.g_rx[3].u_rx.raddr);
      default: return int'(u_top.u_seq.u_events.u_slots.u_ln.raddr);
    endcase
  endfunction

  always @(posedge u_top.core_clk)
    if (camp_on && camp_slots != '0 && ticking) begin
      int p, ctx;
      if (u_top.u_seq.u_events.u_slots.time_we || u_top.u_seq.u_events.u_slots.rest_we)
        slot_written[u_top.u_seq.u_events.u_slots.waddr] = longint'(tick);
      for (int r = 0; r < 7; r++) begin
        p = slot_pointer(r);
        if (p != slot_at[r]) begin
          slot_at[r]        = p;
          slot_rest_from[r] = longint'(tick);
        end
        if (slot_up[r] >= 0 && up_repaired[slot_up[r]] >= 0) slot_up[r] = -1;
        if (slot_up[r] >= 0 && longint'(tick) > slot_upset_at[r] + SLOT_REPAIR) begin
          fail($sformatf("SLOT %0d word %0d bit %0d not repaired in %0d ticks", r, up_addr[slot_up[r]],
                         up_bit[slot_up[r]], SLOT_REPAIR));
          ram_flip(K_SLOT, r, up_addr[slot_up[r]], up_bit[slot_up[r]]);
          slot_up[r] = -1;
        end
        if (slot_up[r] < 0 && camp_slots[r] &&
            (r < 5 || (slot_up[11 - r] < 0 && u_top.u_seq.ln_valid &&
                       (line_turn == (r == 6) || !camp_slots[11 - r] ||
                        slot_next[11 - r] == code_width(K_SLOT, 11 - r)))) &&
            slot_next[r] < code_width(K_SLOT, r) && longint'(tick) >= camp_from && longint'(tick) < camp_to - 30000 &&
            u_top.u_seq.u_events.sv[p] && longint'(tick) >= slot_rest_from[r] + 4 &&
            longint'(tick) >= slot_written[p] + 4) begin
          ctx = upset_context();
          count_context(1, ctx);
          if (r >= 5) line_turn = !line_turn;
          slot_upset_at[r] = longint'(tick);
          slot_up[r] = up_kind.size();
          table_upset("SLOT", r, 0, p, slot_next[r], 1'b0);
          $fdisplay(camp_fd, "S %0d %0d %0d %0d %0d", r, p, slot_next[r], tick, ctx);
          slot_next[r]++;
          camp_slot_ups++;
        end
      end
    end

  // SUMMARY
  // Every register flip of the shard must have been made and repaired, and every bit position
  // of every table word kind of the bank and of every slot replica upset. The checks of each
  // table word (read while wrong, clean again, ECC_SINGLE, no double error) are those of every
  // upset run.
  function automatic void campaign_summary();
    int    failed_before;
    string line;
    failed_before = failed;
    if (camp_regs) begin
      if (reg_camp_done != reg_camp_total)
        fail($sformatf("register campaign ended after %0d of %0d upsets", reg_camp_done, reg_camp_total));
      for (int k = 0; k < UPSET_CELLS; k++)
        $display("tb_top: campaign: %-15s %6d upsets, slowest repair %0d ticks", cell_name(k), reg_camp_cells[k],
                 reg_camp_latency[k]);
    end
    if (camp_tables) begin
      line = "";
      for (int k = 0; k < CAMP_KINDS; k++)
        for (int c = 0; c < (k == K_PRI ? 1 : 4); c++) begin
          line = {line, $sformatf(" %s/%0d %0d", up_names[k], c, camp_next[k][c])};
          if (camp_next[k][c] != camp_bits(k))
            fail($sformatf("%s %0d bank %0d: %0d of %0d bit positions upset", up_names[k], c,
                           kind_banked(k) ? camp_bank : 0, camp_next[k][c], camp_bits(k)));
        end
      $display("tb_top: campaign: table bit positions upset, bank %0d:%s", camp_bank, line);
    end
    for (int r = 0; r < 7; r++)
      if (camp_slots[r] && slot_next[r] != code_width(K_SLOT, r))
        fail($sformatf("SLOT replica %0d: %0d of %0d bit positions upset", r, slot_next[r], code_width(K_SLOT, r)));
    if (failed == failed_before) passed++;
    $display("tb_top: campaign: %0d of %0d register upsets made, %0d repaired, slowest %0d ticks (%s), %0d table and %0d slot words upset",
             reg_camp_done, reg_camp_total, reg_camp_repaired, reg_camp_slowest, reg_camp_slowest_name, camp_table_ups,
             camp_slot_ups);
    $display("tb_top: campaign: register upsets during a commit %0d, with a TRM gate open %0d, during a scrub write-back %0d",
             camp_landed[0][0], camp_landed[0][1], camp_landed[0][2]);
    $display("tb_top: campaign: table and slot upsets during a commit %0d, with a TRM gate open %0d, during a scrub write-back %0d",
             camp_landed[1][0], camp_landed[1][1], camp_landed[1][2]);
    $fclose(camp_fd);
  endfunction
