// Upsets of the channel fault-level and clock-status registers, each compared with an unhit twin channel.
`timescale 1ns/1ps
`default_nettype none

module tb_faults;

  import bf_pkg::*;

  localparam int CASE_TICKS = 12000;
  localparam int DELAY      = 1500;            // INT_DELAY of both banks
  localparam int LOST_W     = $clog2(LAT_ALIGN - 1);  // width of a lost count in bf_chan

  // STIMULUS TIMES (ticks after reset)
  localparam int LOST_RISE  = 100;
  localparam int FCO_FIRST  = 200;
  localparam int LOST_FALL  = 400;
  localparam int FCO_SECOND = 600;             // dropped, the first one still waits

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [63:0] tick = 64'h0000_0001_0000_0000 - 64'd3000;
  logic        lost_in = 1'b0;
  logic        fco_in = 1'b0;
  logic [1:0]  lost_late, fco_late;

  always #4.1667 clk = ~clk;

  // TWIN CHANNELS
  // Channel 0 is the reference, channel 1 takes the upset. Both see the same fault inputs, which
  // are forced over the outputs of the capture and the FIFO.
  for (genvar c = 0; c < 2; c++) begin : g_twin
    /* verilator lint_off PINCONNECTEMPTY */
    bf_chan dut (
      .fco_pin (1'b0), .data_pin (3'b0),
      .adc_eclk (1'b0), .adc_sclk (1'b0), .eclk_stop (), .cdiv_rst (), .cdiv_align (),
      .clk, .clk_q (clk), .rst, .tick, .mark (1'b0), .clk_unsettled (1'b0), .retrain_req (1'b0),
      .lane_trim ('0), .mark_edge (3'd0),
      .tx_valid (1'b0), .tx_start (32'd0), .tx_len (16'd0), .tx_slot (3'd0), .tx_banks (8'd0),
      .rx_valid (1'b0), .rx_start (32'd0), .rx_len (16'd0), .rx_slot (3'd0), .rx_banks (8'd0),
      .prm_ftw ('0), .prm_half (2'b0), .prm_tone_ftw ('0), .prm_tone_len ('0), .prm_tone_ref ('0),
      .prm_replica_len ('0), .prm_int_delay ({11'(DELAY), 11'(DELAY)}), .prm_frac_sel ('0),
      .nco_mp_req (1'b0), .coef_mp_req (1'b0), .tone_mp_req (1'b0), .rep_mp_req (1'b0),
      .frac_mp_req (1'b0), .mp_we (1'b0), .mp_addr (11'd0), .mp_wcode (39'd0),
      .nco_mp_ack (), .nco_mp_rcode (), .coef_mp_ack (), .coef_mp_rcode (), .tone_mp_ack (),
      .tone_mp_rcode (), .rep_mp_ack (), .rep_mp_rcode (), .frac_mp_ack (), .frac_mp_rcode (),
      .a_valid (), .a_i (), .a_q (), .a_in (), .a_flag (), .a_blank (), .a_perr (),
      .tr_we (), .tr_slot (), .tr_word (), .tr_data (), .fl_set (), .fl_slot (),
      .lost (), .lost_late (lost_late[c]), .fco_late (fco_late[c]), .fco_error (), .fill_error (),
      .running (), .fill (), .phase (), .phase_warn (),
`ifndef OLD_RTL
      .next_edge (), .edge_wait (),
`endif
      .ecc_single (), .ecc_double (), .par_err ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    initial begin
      force dut.lost  = lost_in;
      force dut.x_fco = fco_in;
    end
  end

  // UPSET HOOKS
  task automatic inject(input int register, input int copy, input int index);
    case (register)
      0:       g_twin[1].dut.u_lost_q.upset(copy, index);
      1:       g_twin[1].dut.u_fco_q.upset(copy, index);
      2:       g_twin[1].dut.u_pend_valid.upset(copy, index);
      3:       g_twin[1].dut.u_pend_lost.upset(copy, index);
      4:       g_twin[1].dut.u_pend_wait.upset(copy, index);
      5:       g_twin[1].dut.u_pend_due.upset(copy, index);
      6:       g_twin[1].dut.u_lost_late.upset(copy, index);
      7:       g_twin[1].dut.u_fco_wait.upset(copy, index);
      8:       g_twin[1].dut.u_fco_pending.upset(copy, index);
      9:       g_twin[1].dut.u_fco_due.upset(copy, index);
      10:      g_twin[1].dut.u_fco_over.upset(copy, index);
      default: g_twin[1].dut.u_fco_late.upset(copy, index);
    endcase
  endtask

  // The copies of a register differ right after its upset and agree again one tick later.
  `define AGREE(r) r.copy_a == r.copy_b && r.copy_b == r.copy_c

  function automatic bit copies_agree(input int register);
    case (register)
      0:       return `AGREE(g_twin[1].dut.u_lost_q);
      1:       return `AGREE(g_twin[1].dut.u_fco_q);
      2:       return `AGREE(g_twin[1].dut.u_pend_valid);
      3:       return `AGREE(g_twin[1].dut.u_pend_lost);
      4:       return `AGREE(g_twin[1].dut.u_pend_wait);
      5:       return `AGREE(g_twin[1].dut.u_pend_due);
      6:       return `AGREE(g_twin[1].dut.u_lost_late);
      7:       return `AGREE(g_twin[1].dut.u_fco_wait);
      8:       return `AGREE(g_twin[1].dut.u_fco_pending);
      9:       return `AGREE(g_twin[1].dut.u_fco_due);
      10:      return `AGREE(g_twin[1].dut.u_fco_over);
      default: return `AGREE(g_twin[1].dut.u_fco_late);
    endcase
  endfunction

  `undef AGREE

  // CASES
  // Each upset lands where it would change a flag: an invented entry that fills the queue before
  // the fall, a rising FCO sample that is not taken, a moved, dropped or early change, and a late
  // level set or cleared. An upset tick of -1 means the tick after fco_late of the reference rose.
  typedef struct {
    string name;
    int    register;
    int    index;
    int    at;
  } case_t;

  case_t cases [13] = '{
    '{"lost_q",         0,  0,          250},
    '{"fco_q",          1,  0,          FCO_FIRST},
    '{"pend_valid",     2,  0,          300},
    '{"pend_lost",      3,  0,          300},
    '{"pend_wait head", 4,  LOST_W - 1, 300},
    '{"pend_wait tail", 4,  LOST_W + 5, LOST_FALL + 10},
    '{"pend_due",       5,  0,          300},
    '{"lost_late",      6,  0,          2000},
    '{"fco_wait",       7,  10,         1000},
    '{"fco_pending",    8,  0,          1000},
    '{"fco_due",        9,  0,          1000},
    '{"fco_over",       10, 0,          -1},
    '{"fco_late",       11, 0,          1000}
  };

  int errors = 0;
  int runs = 0;

  // Reference times, in ticks of the time counter: a change of lost arrives LAT_ALIGN ticks
  // later, and the FCO flag of sample n stays high for two ticks from the arrival of composite
  // position n / 2 + INT_DELAY.
  task automatic check_reference(input logic [63:0] lost_tick, input logic [63:0] fco_tick,
                                 input logic [63:0] lost_rise, input logic [63:0] lost_fall,
                                 input logic [63:0] fco_rise, input int fco_high);
    logic [63:0] sample, fco_expected;
    sample       = fco_tick - 64'(LAT_CAPTURE);
    fco_expected = 2 * (sample / 2 + 64'(DELAY)) + 64'(LAT_ALIGN + 12);
    if (lost_rise !== lost_tick + 64'(LAT_ALIGN) ||
        lost_fall !== lost_tick + 64'(LOST_FALL - LOST_RISE + LAT_ALIGN) ||
        fco_rise !== fco_expected || fco_high != 2) begin
      $display("tb_faults: reference lost_late %0d to %0d (expected from %0d), fco_late %0d for %0d ticks (expected %0d for 2)",
               lost_rise, lost_fall, lost_tick + 64'(LAT_ALIGN), fco_rise, fco_high, fco_expected);
      errors++;
    end
  endtask

  // An odd number of reset ticks alternates the parity of the FCO sample from run to run.
  task automatic reset_channels();
    rst = 1'b1;
    repeat (5) begin
      @(negedge clk);
      tick++;
    end
    rst = 1'b0;
  endtask

  task automatic run_case(input case_t item, input int copy);
    bit          hit_done;
    bit          checked;
    int          differ;
    int          fco_high;
    int          fco_rise_at;
    logic [63:0] lost_tick, fco_tick, lost_rise, lost_fall, fco_rise;

    differ      = 0;
    fco_high    = 0;
    fco_rise_at = -1;
    lost_rise   = '0;
    lost_fall   = '0;
    fco_rise    = '0;
    hit_done    = 1'b0;
    checked     = 1'b0;

    reset_channels();

    // The levels read after a falling edge are those of the tick before.
    for (int t = 0; t < CASE_TICKS; t++) begin
      @(negedge clk);
      tick++;
      lost_in = t >= LOST_RISE && t < LOST_FALL;
      fco_in  = t == FCO_FIRST || t == FCO_SECOND || t == FCO_SECOND + 1;
      if (t == LOST_RISE) lost_tick = tick;
      if (t == FCO_FIRST) fco_tick = tick;

      if (!hit_done && (item.at == t || (item.at < 0 && fco_rise_at >= 0 && t == fco_rise_at + 1))) begin
        inject(item.register, copy, item.index);
        hit_done = 1'b1;
        if (copies_agree(item.register)) begin
          $display("tb_faults: %s copy %0d: upset did not land", item.name, copy);
          errors++;
        end
      end else if (hit_done && !checked) begin
        checked = 1'b1;
        if (!copies_agree(item.register)) begin
          $display("tb_faults: %s copy %0d: copies differ one tick after the upset", item.name, copy);
          errors++;
        end
      end

      if (lost_late[0] && lost_rise == '0) lost_rise = tick - 64'd1;
      if (!lost_late[0] && lost_rise != '0 && lost_fall == '0) lost_fall = tick - 64'd1;
      if (fco_late[0] && fco_rise_at < 0) begin
        fco_rise_at = t;
        fco_rise    = tick - 64'd1;
      end
      if (fco_late[0]) fco_high++;

      if (lost_late[1] !== lost_late[0] || fco_late[1] !== fco_late[0]) begin
        if (differ == 0)
          $display("tb_faults: %s copy %0d: %0d ticks after reset lost_late %b fco_late %b, reference %b %b",
                   item.name, copy, t, lost_late[1], fco_late[1], lost_late[0], fco_late[0]);
        differ++;
      end
    end

    check_reference(lost_tick, fco_tick, lost_rise, lost_fall, fco_rise, fco_high);
    if (differ != 0) errors++;
    runs++;
  endtask

  // THIRD CHANGE
  // Three or four changes of lost within LAT_ALIGN, more than the queue holds. The late level
  // must be high in every tick where lost, moved by LAT_ALIGN, is high, and it may be high in
  // `extra` further ticks, the gap that the merge closes.
  task automatic run_flap(input string name, input int rise1, input int fall1, input int rise2,
                          input int fall2, input int ticks, input int extra);
    int  missed, over;
    bit  history [];

    history = new[ticks];
    missed  = 0;
    over    = 0;
    reset_channels();

    for (int t = 0; t < ticks; t++) begin
      @(negedge clk);
      tick++;
      lost_in    = (t >= rise1 && t < fall1) || (t >= rise2 && (fall2 < 0 || t < fall2));
      history[t] = lost_in;
      if (t >= 1) begin
        bit want;
        want = t - 1 - LAT_ALIGN >= 0 && history[t - 1 - LAT_ALIGN];
        if (want && !lost_late[0]) missed++;
        if (!want && lost_late[0]) over++;
      end
    end
    lost_in = 1'b0;

    if (missed != 0 || over != extra) begin
      $display("tb_faults: %s: late level low in %0d lost ticks, high in %0d other ticks (expected 0 and %0d)",
               name, missed, over, extra);
      errors++;
    end
    runs++;
  endtask

  // CLOCK STATUS REGISTER
  // An upset copy of the channel's clock-status register must not raise the FIFO hold, which
  // would stop and retrain the channel. With +define+OLD_RTL the single register of the earlier
  // RTL is inverted instead.
  task automatic run_unsettled(input int copy);
    int raised;
    raised = 0;
    reset_channels();
    repeat (20) begin
      @(negedge clk);
      tick++;
    end

`ifndef OLD_RTL
    g_twin[1].dut.u_unsettled.upset(copy, 0);
`else
    g_twin[1].dut.unsettled_q = ~g_twin[1].dut.unsettled_q;
`endif

    repeat (10) begin
      #1;
      if (g_twin[1].dut.u_fifo.hold) raised++;
      @(negedge clk);
      tick++;
    end
    if (raised != 0) begin
      $display("tb_faults: clock status copy %0d: FIFO hold raised for %0d ticks", copy, raised);
      errors++;
    end
    runs++;
  endtask

  initial begin
    for (int copy = 0; copy < 3; copy++)
      run_unsettled(copy);

    if (!$test$plusargs("unsettled_only")) begin
      for (int k = 0; k < 13; k++)
        for (int copy = 0; copy < 3; copy++)
          run_case(cases[k], copy);

      run_flap("rise, fall, rise", 100, 400, 700, -1, 6000, 300);
      run_flap("rise, fall, rise, fall", 100, 5000, 5300, 5600, 10500, 300);
    end

    $display("tb_faults: %0d runs, %0d errors", runs, errors);
    if (errors == 0) $display("tb_faults: PASS");
    else             $display("tb_faults: FAIL");
    $finish;
  end

endmodule

`default_nettype wire
