// Unit testbench of the sequencer, replaying a stimulus file and logging what the outputs do.
`default_nettype none
`timescale 1ps / 1ps

module tb_sequencer #(
  parameter logic [31:0] TICKS_PER_PPS = 32'd12_000
);

  localparam int PERIOD = 8334;
  localparam int T0     = 10_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ref_pin = 1'b0;
  logic pps_pin = 1'b0;
  longint cycle = -1;

  // HOST AND FRAMER SIDE
  logic                  time_load = 1'b0;
  logic [63:0]           time_value = '0;
  logic                  sched_run = 1'b0;
  logic                  sched_start = 1'b0;
  logic [63:0]           epoch_time = '0;
  logic [31:0]           epoch_count = '0;
  logic [5:0]            epoch_index = '0;
  logic                  check_off = 1'b0;
  logic                  cm_req = 1'b0;
  logic [31:0]           cm_count = '0;
  logic [16:0]           cm_transition = '0;
  logic [7:0]            cm_groups = '0;
  logic                  cm_ack, cm_accept, cm_done;
  logic [7:0]            cm_entry;
  logic [3:0]            cm_reason;
  logic [7:0]            bank_used0, bank_used1;
  logic [1:0][6:0]       prm_pri_len = '0;
  logic [1:0][15:0]      prm_tx_len = '0;
  logic [1:0][19:0]      prm_range_delay = '0;
  logic [1:0][3:0][15:0] prm_win_delay = '0;
  logic [1:0][3:0][15:0] prm_win_len = '0;
  logic [1:0][3:0]       prm_chan_en = '0;
  logic [1:0][3:0][4:0]  prm_atten = '0;
  logic [1:0][3:0][10:0] prm_tone_len = '0;
  logic [1:0][3:0][10:0] prm_int_delay = '0;
  logic                  mp_req = 1'b0;
  logic                  mp_we = 1'b0;
  logic [6:0]            mp_addr = '0;
  logic [22:0]           mp_wcode = '0;
  logic                  mp_ack;
  logic [22:0]           mp_rcode;
  logic [63:0]           tick;
  logic [3:0][32:0]      chan_tick;
  logic [3:0]            chan_mark;
  logic [3:0]            tx_valid, rx_valid;
  logic [3:0][31:0]      tx_start, rx_start;
  logic [3:0][15:0]      tx_len, rx_len;
  logic [3:0][2:0]       tx_slot, rx_slot;
  logic [3:0][7:0]       tx_banks, rx_banks;
  logic                  ln_valid;
  logic                  ln_ready = 1'b1;
  logic [2:0]            ln_slot;
  logic [31:0]           ln_ustart, ln_count;
  logic [15:0]           ln_len, ln_pri;
  logic [7:0]            ln_banks;
  logic [5:0]            ln_pri_index;
  logic                  rel_valid = 1'b0;
  logic [2:0]            rel_slot = '0;
  logic [7:0]            slot_valid, cur_banks;
  logic [3:0]            trm_tx_gate, trm_rx_gate, trm_cal_en;
  logic [19:0]           trm_atten;
  logic                  ref_lost, time_unconf, running;
  logic [31:0]           pulse_count;
  logic [15:0]           status;
  logic [63:0]           epoch_time_rec, pps_latch;
  logic [31:0]           epoch_count_rec;
  logic [5:0]            epoch_index_rec;

  sequencer #(.TICKS_PER_PPS(TICKS_PER_PPS)) dut (.*, .rst (!rst_n));

  // CLOCK AND RESET
  initial begin
    #(T0);
    forever begin
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD - PERIOD / 2);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #(T0 + PERIOD / 4);
    rst_n = 1'b1;
  end

  // STIMULUS
  int    stim, logf, code;
  string op;
  longint at_ps, a0, a1, a2, a3, a4;
  logic  [63:0] v64;
  bit    drop_req = 1'b0;

  task automatic set_param(input int bank, input int name, input int chan, input longint value);
    case (name)
      0: prm_pri_len[bank]           = 7'(value);
      1: prm_tx_len[bank]            = 16'(value);
      2: prm_range_delay[bank]       = 20'(value);
      3: prm_win_delay[bank][chan]   = 16'(value);
      4: prm_win_len[bank][chan]     = 16'(value);
      5: prm_chan_en[bank]           = 4'(value);
      6: prm_atten[bank][chan]       = 5'(value);
      7: prm_tone_len[bank][chan]    = 11'(value);
      default: prm_int_delay[bank][chan] = 11'(value);
    endcase
  endtask

  initial begin
    string stim_name, log_name;
    if (!$value$plusargs("stim=%s", stim_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("log=%s", log_name)) $fatal(1, "no +log");
    stim = $fopen(stim_name, "r");
    logf = $fopen(log_name, "w");
    if (stim == 0 || logf == 0) $fatal(1, "cannot open stimulus or log");
    forever begin
      code = $fscanf(stim, "%d %s", at_ps, op);
      if (code != 2) $fatal(1, "bad stimulus line");
      if (at_ps > $time) #(at_ps - $time);
      case (op)
        "W": begin
          code = $fscanf(stim, "%d %d %d %d", a0, a1, a2, a3);
          set_param(int'(a0), int'(a1), int'(a2), a3);
        end
        "P": begin
          code = $fscanf(stim, "%d %d", a0, a1);
          mp_req = 1'b1; mp_we = 1'b1; mp_addr = 7'(a0); mp_wcode = 23'(a1);
          @(posedge clk); #1000;
          mp_req = 1'b0; mp_we = 1'b0;
        end
        "L": begin
          code = $fscanf(stim, "%d", v64);
          time_load = 1'b1; time_value = v64;
          @(posedge clk); #1000;
          time_load = 1'b0;
        end
        "R": begin
          code = $fscanf(stim, "%d", a0);
          sched_run = a0 != 0;
        end
        "S": begin
          code = $fscanf(stim, "%d %d %d", v64, a1, a2);
          epoch_time = v64; epoch_count = 32'(a1); epoch_index = 6'(a2);
          sched_start = 1'b1;
          @(posedge clk); #1000;
          sched_start = 1'b0;
        end
        "C": begin
          code = $fscanf(stim, "%d %d %d", a0, a1, a2);
          cm_count = 32'(a0); cm_transition = 17'(a1); cm_groups = 8'(a2);
          cm_req = 1'b1;
        end
        "O": begin
          code = $fscanf(stim, "%d", a0);
          check_off = a0 != 0;
        end
        "F": begin
          code = $fscanf(stim, "%d", a0);
          rel_valid = 1'b1; rel_slot = 3'(a0);
          @(posedge clk); #1000;
          rel_valid = 1'b0;
        end
        "N": begin
          code = $fscanf(stim, "%d", a0);
          ln_ready = a0 != 0;
        end
        "REF": begin
          code = $fscanf(stim, "%d", a0);
          ref_pin = a0 != 0;
        end
        "PPS": begin
          code = $fscanf(stim, "%d", a0);
          pps_pin = a0 != 0;
        end
        "U": begin
          code = $fscanf(stim, "%d %d", a0, a1);
          case (a0)
            0:       dut.u_copy_a.upset(int'(a1));
            1:       dut.u_copy_b.upset(int'(a1));
            default: dut.u_copy_c.upset(int'(a1));
          endcase
          $fdisplay(logf, "UPSET %0d %0d %0d", cycle, a0, a1);
          // edges until the copies agree again, in all and in the time counter, 0 when not within 12
          fork
            begin
              automatic longint hit_cycle = cycle;
              automatic int     edges = 0, edges_time = 0;
              for (int k = 1; k <= 12 && (edges == 0 || edges_time == 0); k++) begin
                @(posedge clk); #1000;
                if (edges == 0 && dut.state_a == dut.state_b && dut.state_b == dut.state_c) edges = k;
                if (edges_time == 0 && dut.state_a[686:474] == dut.state_b[686:474] &&
                    dut.state_b[686:474] == dut.state_c[686:474]) edges_time = k;
              end
              $fdisplay(logf, "REPAIRED %0d %0d %0d", hit_cycle, edges, edges_time);
            end
          join_none
        end
        "G": begin
          // time copy: region 0..3 channel, 4 sum, framer and register file
          code = $fscanf(stim, "%d %d %d", a0, a1, a2);
          case (a0)
            0:       dut.g_chan[0].u_time.upset(int'(a1), int'(a2));
            1:       dut.g_chan[1].u_time.upset(int'(a1), int'(a2));
            2:       dut.g_chan[2].u_time.upset(int'(a1), int'(a2));
            3:       dut.g_chan[3].u_time.upset(int'(a1), int'(a2));
            default: dut.u_time_core.upset(int'(a1), int'(a2));
          endcase
          $fdisplay(logf, "TIME_UPSET %0d %0d %0d %0d", cycle, a0, a1, a2);
        end
        "H": begin
          // descriptor hold: 0 tx, 1..4 rx of channel 0..3, 5 line; copy 3 is the compare register;
          // 6..9 the transmit taps of channels 0..3 and 10..13 the receive taps (copies 0..2)
          code = $fscanf(stim, "%d %d %d", a0, a1, a2);
          case (a0)
            6:       dut.u_events.g_tx_tap[0].u_tap.upset(int'(a1), int'(a2));
            7:       dut.u_events.g_tx_tap[1].u_tap.upset(int'(a1), int'(a2));
            8:       dut.u_events.g_tx_tap[2].u_tap.upset(int'(a1), int'(a2));
            9:       dut.u_events.g_tx_tap[3].u_tap.upset(int'(a1), int'(a2));
            10:      dut.u_events.g_rx[0].u_tap.upset(int'(a1), int'(a2));
            11:      dut.u_events.g_rx[1].u_tap.upset(int'(a1), int'(a2));
            12:      dut.u_events.g_rx[2].u_tap.upset(int'(a1), int'(a2));
            13:      dut.u_events.g_rx[3].u_tap.upset(int'(a1), int'(a2));
            0:       dut.u_events.u_tx.upset(int'(a1), int'(a2));
            1:       dut.u_events.g_rx[0].u_rx.upset(int'(a1), int'(a2));
            2:       dut.u_events.g_rx[1].u_rx.upset(int'(a1), int'(a2));
            3:       dut.u_events.g_rx[2].u_rx.upset(int'(a1), int'(a2));
            4:       dut.u_events.g_rx[3].u_rx.upset(int'(a1), int'(a2));
            default: dut.u_events.u_ln.upset(int'(a1), int'(a2));
          endcase
          $fdisplay(logf, "HOLD_UPSET %0d %0d %0d %0d", cycle, a0, a1, a2);
        end
        "Y": begin
          // slot table: replica 0 tx, 1..4 rx of channel 0..3, 5 line
          code = $fscanf(stim, "%d %d %d", a0, a1, a2);
          dut.u_events.u_slots.flip(int'(a0), int'(a1), int'(a2));
          $fdisplay(logf, "TABLE_UPSET %0d %0d %0d %0d", cycle, a0, a1, a2);
        end
        "K": begin
          // raw slot table word: replica 0 tx, 1..4 rx of channel 0..3, 5 line
          code = $fscanf(stim, "%d %d", a0, a1);
          $fdisplay(logf, "WORD %0d %0d %0d %0d", cycle, a0, a1,
                    dut.u_events.u_slots.peek(int'(a0), int'(a1)));
        end
        "E": begin
          // register after the slot word decoder in channel 1's receive pipeline: field 0 the
          // window length, 1 the start; one bit is inverted for every new descriptor
          code = $fscanf(stim, "%d %d", a0, a1);
          decode_field = int'(a0);
          decode_bit   = int'(a1);
          decode_armed = 1'b1;
        end
        "T": begin
          $fdisplay(logf, "TICK %0d %0d", cycle, tick);
        end
        "END": begin
          $fdisplay(logf, "END %0d %0d %0d %0d %0d %0d", cycle, epoch_time_rec, epoch_count_rec,
                    epoch_index_rec, status, cur_banks);
          $fclose(logf);
          $finish;
        end
        default: $fatal(1, "unknown stimulus op %s", op);
      endcase
    end
  end

  // The register file drops its request in the cycle after the acknowledge.
  always @(posedge clk) begin
    if (drop_req) cm_req <= 1'b0;
    drop_req <= cm_ack;
  end

  // DECODED VALUE UPSETS
  // The inversion lands 0 to 3 edges after the descriptor first reaches the register, in turn,
  // so it meets the result that the hold copies would load first and the ones after it.
  bit         decode_armed = 1'b0;
  int         decode_field, decode_bit, decode_count = 0;
  logic [3:0] decode_id = '1;

  always @(posedge clk) begin
    #1000;
    if (decode_armed && dut.u_events.g_rx[1].rx2.valid &&
        {dut.u_events.g_rx[1].rx2.slot, dut.u_events.g_rx[1].rx2.gen} != decode_id) begin
      automatic int wait_edges = decode_count % 4;
      decode_id = {dut.u_events.g_rx[1].rx2.slot, dut.u_events.g_rx[1].rx2.gen};
      decode_count++;
      repeat (wait_edges) begin
        @(posedge clk);
        #1000;
      end
      if (decode_field == 0)
        dut.u_events.g_rx[1].rx2.len[decode_bit] = !dut.u_events.g_rx[1].rx2.len[decode_bit];
      else
        dut.u_events.g_rx[1].rx2.start[decode_bit] = !dut.u_events.g_rx[1].rx2.start[decode_bit];
      $fdisplay(logf, "DECODE_UPSET %0d %0d %0d %0d", cycle, decode_field, decode_bit, wait_edges);
    end
  end

  // MONITORS
  logic [11:0] last_pins;
  logic [31:0] last_tx_start;
  logic [2:0]  last_tx_slot;
  logic        last_tx_valid = 1'b0;
  logic [3:0]  last_rx_valid = '0;
  logic [3:0][31:0] last_rx_start;
  logic [3:0][2:0]  last_rx_slot;
  logic [11:0] pins;
  logic        last_lost = 1'bx, last_unconf = 1'bx;
  logic [63:0] last_latch = '0;
  logic [19:0] last_atten = 'x;
  logic [17:0] pointers, last_pointers = 'x;

  assign pins = {trm_tx_gate[0], trm_rx_gate, trm_cal_en, 3'b0};
  assign pointers = {dut.vs_lnp, dut.vs_rxp, dut.vs_txp};      // voted state of u_copy_a

  // Every region's tick and mark must equal the count the copies vote on. They are looked at
  // on the falling edge, after the upsets of the tick.
  always @(negedge clk)
    if (cycle >= 0) begin
      if (tick !== dut.u_copy_a.u_time.v.tick) $fdisplay(logf, "ERROR tick at cycle %0d", cycle);
      for (int c = 0; c < 4; c++)
        if (chan_tick[c] !== dut.u_copy_a.u_time.v.tick[32:0] ||
            chan_mark[c] !== (dut.u_copy_a.u_time.v.phase == 4'd0))
          $fdisplay(logf, "ERROR tick or mark of channel %0d at cycle %0d", c, cycle);
    end

  // A line is taken at the rising edge that sees valid and ready. Both are looked at on
  // the falling edge before it, because the stimulus moves ln_ready after a rising edge.
  always @(negedge clk)
    if (cycle >= 0 && ln_valid && ln_ready)
      $fdisplay(logf, "LN %0d %0d %0d %0d %0d %0d %0d", ln_slot, ln_ustart, ln_len, ln_banks,
                ln_count, ln_pri_index, ln_pri);

  // Each channel's descriptor taps must equal the vote of their hold at every edge, the edge at
  // which a channel registers them, so a tap copy upset between two edges must be outvoted.
  always @(posedge clk) begin
    if (cycle >= 0 && {tx_slot[0], tx_start[0], tx_len[0], tx_banks[0][6:0]} !==
        {dut.u_events.tx_vote.slot, dut.u_events.tx_vote.start, dut.u_events.tx_vote.len,
         dut.u_events.tx_vote.banks})
      $fdisplay(logf, "ERROR tx tap of channel 0 differs from its hold at cycle %0d", cycle);
    if (cycle >= 0 && (tx_start != {4{tx_start[0]}} || tx_len != {4{tx_len[0]}} ||
                       tx_slot != {4{tx_slot[0]}} || tx_banks != {4{tx_banks[0]}}))
      $fdisplay(logf, "ERROR tx taps differ between channels at cycle %0d", cycle);
    if (cycle >= 0 && (tx_valid !== {4{dut.out_v.tx_valid}} || rx_valid !== dut.out_v.rx_valid))
      $fdisplay(logf, "ERROR channel valids differ from the copies' vote at cycle %0d", cycle);
  end

  for (genvar c = 0; c < 4; c++) begin : g_rx_tap_check
    always @(posedge clk) begin
      if (cycle >= 0 && {rx_slot[c], rx_start[c], rx_len[c], rx_banks[c][6:0]} !==
          {dut.u_events.g_rx[c].rx_vote.slot, dut.u_events.g_rx[c].rx_vote.start,
           dut.u_events.g_rx[c].rx_vote.len, dut.u_events.g_rx[c].rx_vote.banks})
        $fdisplay(logf, "ERROR rx tap of channel %0d differs from its hold at cycle %0d", c, cycle);
    end
  end

  always @(posedge clk) begin
    #10;
    if (cycle >= 0) begin
      if (pins !== last_pins) begin
        $fdisplay(logf, "PIN %0d %0d %0d %0d %0d", cycle, tick, trm_tx_gate[0], trm_rx_gate, trm_cal_en);
        if (trm_tx_gate != {4{trm_tx_gate[0]}}) $fdisplay(logf, "ERROR tx gates differ");
        last_pins = pins;
      end

      if (tx_valid[0] && (!last_tx_valid || tx_start[0] != last_tx_start || tx_slot[0] != last_tx_slot)) begin
        $fdisplay(logf, "TX %0d %0d %0d %0d", tx_slot[0], tx_start[0], tx_len[0], tx_banks[0]);
        if (2 * (tx_start[0] - tick[32:1]) < 512) $fdisplay(logf, "ERROR tx lead %0d", cycle);
      end
      last_tx_valid = tx_valid[0];
      last_tx_start = tx_start[0];
      last_tx_slot  = tx_slot[0];
      for (int c = 0; c < 4; c++) begin
        if (rx_valid[c] && (!last_rx_valid[c] || rx_start[c] != last_rx_start[c] ||
                            rx_slot[c] != last_rx_slot[c])) begin
          $fdisplay(logf, "RX %0d %0d %0d %0d %0d", c, rx_slot[c], rx_start[c], rx_len[c], rx_banks[c]);
          if (rx_start[c] - tick[32:1] < 256) $fdisplay(logf, "ERROR rx lead %0d", cycle);
        end
        last_rx_valid[c] = rx_valid[c];
        last_rx_start[c] = rx_start[c];
        last_rx_slot[c]  = rx_slot[c];
      end
      if (trm_atten !== last_atten) $fdisplay(logf, "ATT %0d %0d %0d", cycle, tick, trm_atten);
      last_atten = trm_atten;
      if (pointers !== last_pointers)
        $fdisplay(logf, "PTR %0d %0d %0d %0d %0d %0d %0d", cycle, pointers[2:0], pointers[5:3],
                  pointers[8:6], pointers[11:9], pointers[14:12], pointers[17:15]);
      last_pointers = pointers;
      if (cm_ack)
        $fdisplay(logf, "ACK %0d %0d %0d %0d", cycle, cm_accept, cm_reason, cm_entry);
      if (cm_done) $fdisplay(logf, "DONE %0d", cycle);
      if (ref_lost !== last_lost) $fdisplay(logf, "LOST %0d %0d", cycle, ref_lost);
      if (time_unconf !== last_unconf) $fdisplay(logf, "UNCONF %0d %0d", cycle, time_unconf);
      if (pps_latch != last_latch) $fdisplay(logf, "LATCH %0d %0d", cycle, pps_latch);
      last_lost   = ref_lost;
      last_unconf = time_unconf;
      last_latch  = pps_latch;
      if (dut.state_a != dut.state_b || dut.state_b != dut.state_c)
        $fdisplay(logf, "DIVERGE %0d", cycle);
    end
  end

endmodule

`default_nettype wire
