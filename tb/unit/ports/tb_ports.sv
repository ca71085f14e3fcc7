// Upsets of the maintenance request registers of every table port, checked against a shadow table.
`timescale 1ns/1ps
`default_nettype none

module tb_ports;

  // PORTS
  // hb, nco, frac, tone, replica, weight 0 to 3, pri
  localparam int NPORT = 10;
  localparam int LATENCY = 3;                 // edges from the one that takes a request to its acknowledge

  localparam string NAME   [NPORT] = '{"hb", "nco", "frac", "tone", "replica",
                                       "weight0", "weight1", "weight2", "weight3", "pri"};
  localparam int    AW     [NPORT] = '{5, 10, 9, 10, 11, 11, 11, 11, 11, 7};
  localparam int    CW     [NPORT] = '{18, 39, 22, 35, 35, 39, 39, 39, 39, 23};
  localparam int    REQ_W  [NPORT] = '{7, 12, 10, 12, 13, 13, 13, 13, 13, 9};
  localparam int    READ_W [NPORT] = '{2, 2, 3, 2, 2, 2, 2, 2, 2, 2};

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4.1667 clk = ~clk;

  // MAINTENANCE BUS
  logic [NPORT-1:0]       mp_req = '0;
  logic                   mp_we = 1'b0;
  logic [10:0]            mp_addr = '0;
  logic [38:0]            mp_wcode = '0;
  logic [NPORT-1:0]       mp_ack;
  logic [NPORT-1:0][38:0] mp_rcode;

  /* verilator lint_off PINMISSING */
  ddc_coef dut_hb (
    .clk, .rst, .coef (), .loaded (), .ecc_single (), .ecc_double (),
    .mp_req (mp_req[0]), .mp_we, .mp_addr (mp_addr[4:0]), .mp_wcode (mp_wcode[17:0]),
    .mp_ack (mp_ack[0]), .mp_rcode (mp_rcode[0][17:0])
  );

  ddc_nco dut_nco (
    .clk, .rst, .tick (32'd0), .ftw ('0), .bank (1'b0), .seeded (), .cos_out (), .nsin_out (),
    .ecc_single (), .ecc_double (),
    .mp_req (mp_req[1]), .mp_we, .mp_addr (mp_addr[9:0]), .mp_wcode (mp_wcode),
    .mp_ack (mp_ack[1]), .mp_rcode (mp_rcode[1])
  );

  aligner_coef dut_frac (
    .clk, .rst, .frac_sel ('0), .coef (), .ecc_double (),
    .mp_req (mp_req[2]), .mp_we, .mp_addr (mp_addr[8:0]), .mp_wcode (mp_wcode[21:0]),
    .mp_ack (mp_ack[2]), .mp_rcode (mp_rcode[2][21:0])
  );

  // The units below run with their other inputs left open (zero). Their datapaths only read the
  // tables, so every change of a table word comes from its maintenance port.
  calib dut_calib (
    .clk, .rst,
    .tone_mp_req (mp_req[3]), .tone_mp_we (mp_we), .tone_mp_addr (mp_addr[9:0]),
    .tone_mp_wcode (mp_wcode[34:0]), .tone_mp_ack (mp_ack[3]), .tone_mp_rcode (mp_rcode[3][34:0]),
    .rep_mp_req (mp_req[4]), .rep_mp_we (mp_we), .rep_mp_addr (mp_addr),
    .rep_mp_wcode (mp_wcode[34:0]), .rep_mp_ack (mp_ack[4]), .rep_mp_rcode (mp_rcode[4][34:0])
  );

  wsum dut_sum (
    .clk, .rst,
    .mp_req (mp_req[8:5]), .mp_we ({4{mp_we}}), .mp_addr ({4{mp_addr}}), .mp_wcode ({4{mp_wcode}}),
    .mp_ack (mp_ack[8:5]), .mp_rcode (mp_rcode[8:5])
  );

  sequencer dut_seq (
    .clk, .rst,
    .mp_req (mp_req[9]), .mp_we, .mp_addr (mp_addr[6:0]), .mp_wcode (mp_wcode[22:0]),
    .mp_ack (mp_ack[9]), .mp_rcode (mp_rcode[9][22:0])
  );
  /* verilator lint_on PINMISSING */

  for (genvar p = 0; p < 5; p++) begin : g_pad
    if (CW[p] < 39) begin : g_narrow
      assign mp_rcode[p][38:CW[p]] = '0;
    end
  end
  assign mp_rcode[9][38:23] = '0;

  // TABLE ACCESS
  function automatic logic [38:0] peek(input int p, input int a);
    case (p)
      0:       return 39'(dut_hb.u_table.mem[a]);
      1:       return dut_nco.u_table.mem[a];
      2:       return 39'(dut_frac.table_ram.mem[a]);
      3:       return 39'(dut_calib.tone_ram.mem[a]);
      4:       return 39'(dut_calib.rep_ram.mem[a]);
      5:       return dut_sum.g_table[0].weights.mem[a];
      6:       return dut_sum.g_table[1].weights.mem[a];
      7:       return dut_sum.g_table[2].weights.mem[a];
      8:       return dut_sum.g_table[3].weights.mem[a];
      default: return 39'(dut_seq.u_pri_table.mem[a]);
    endcase
  endfunction

  // UPSET HOOKS
  // Group 0 is the request register, {request or read flag, write flag, address} from the top bit
  // down, and group 1 the read pipeline, last stage at bit 0. The RTL before the triplication is
  // reached with +define+OLD_RTL, where the copy is ignored and the single flip-flop is inverted.
`ifndef OLD_RTL
  task automatic upset(input int p, input int group, input int copy, input int index);
    case (p)
      0:       if (group == 0) dut_hb.u_request.upset(copy, index);
               else            dut_hb.u_read.upset(copy, index);
      1:       if (group == 0) dut_nco.u_request.upset(copy, index);
               else            dut_nco.u_read.upset(copy, index);
      2:       if (group == 0) dut_frac.u_write.upset(copy, index);
               else            dut_frac.u_host.upset(copy, index);
      3:       if (group == 0) dut_calib.u_tone_request.upset(copy, index);
               else            dut_calib.u_tone_read.upset(copy, index);
      4:       if (group == 0) dut_calib.u_rep_request.upset(copy, index);
               else            dut_calib.u_rep_read.upset(copy, index);
      5:       if (group == 0) dut_sum.g_table[0].u_request.upset(copy, index);
               else            dut_sum.g_table[0].u_read.upset(copy, index);
      6:       if (group == 0) dut_sum.g_table[1].u_request.upset(copy, index);
               else            dut_sum.g_table[1].u_read.upset(copy, index);
      7:       if (group == 0) dut_sum.g_table[2].u_request.upset(copy, index);
               else            dut_sum.g_table[2].u_read.upset(copy, index);
      8:       if (group == 0) dut_sum.g_table[3].u_request.upset(copy, index);
               else            dut_sum.g_table[3].u_read.upset(copy, index);
      default: if (group == 0) dut_seq.u_mp_request.upset(copy, index);
               else            dut_seq.u_mp_read.upset(copy, index);
    endcase
  endtask
`else
  `define FLIP(r) r = ~r
  `define FLIP_REQUEST(u, rq, wq, aq, n) \
    if (index == n + 1) `FLIP(u.rq); else if (index == n) `FLIP(u.wq); else `FLIP(u.aq[index])

  task automatic upset(input int p, input int group, input int copy, input int index);
    case (p)
      0:       if (group == 0) `FLIP_REQUEST(dut_hb, mp_req_q, mp_we_q, mp_addr_q, 5);
               else if (index == 1) `FLIP(dut_hb.mp_read_q); else `FLIP(dut_hb.mp_ack);
      1:       if (group == 0) `FLIP_REQUEST(dut_nco, mp_req_q, mp_we_q, mp_addr_q, 10);
               else if (index == 1) `FLIP(dut_nco.mp_read_q); else `FLIP(dut_nco.mp_ack);
      2:       if (group == 0) begin
                 if (index == 9) `FLIP(dut_frac.wr_en); else `FLIP(dut_frac.wr_addr[index]);
               end else if (index == 2) `FLIP(dut_frac.rd_host);
               else if (index == 1) `FLIP(dut_frac.ram_host); else `FLIP(dut_frac.code_host);
      3:       if (group == 0) `FLIP_REQUEST(dut_calib, tmp_req, tmp_we, tmp_addr, 10);
               else if (index == 1) `FLIP(dut_calib.tmp_ack); else `FLIP(dut_calib.tone_mp_ack);
      4:       if (group == 0) `FLIP_REQUEST(dut_calib, rmp_req, rmp_we, rmp_addr, 11);
               else if (index == 1) `FLIP(dut_calib.rmp_ack); else `FLIP(dut_calib.rep_mp_ack);
      5:       if (group == 0) `FLIP_REQUEST(dut_sum.g_table[0], mp_rd_en, mp_wr_en, mp_addr_r, 11);
               else if (index == 1) `FLIP(dut_sum.g_table[0].mp_rd_1); else `FLIP(dut_sum.g_table[0].mp_rd_2);
      6:       if (group == 0) `FLIP_REQUEST(dut_sum.g_table[1], mp_rd_en, mp_wr_en, mp_addr_r, 11);
               else if (index == 1) `FLIP(dut_sum.g_table[1].mp_rd_1); else `FLIP(dut_sum.g_table[1].mp_rd_2);
      7:       if (group == 0) `FLIP_REQUEST(dut_sum.g_table[2], mp_rd_en, mp_wr_en, mp_addr_r, 11);
               else if (index == 1) `FLIP(dut_sum.g_table[2].mp_rd_1); else `FLIP(dut_sum.g_table[2].mp_rd_2);
      8:       if (group == 0) `FLIP_REQUEST(dut_sum.g_table[3], mp_rd_en, mp_wr_en, mp_addr_r, 11);
               else if (index == 1) `FLIP(dut_sum.g_table[3].mp_rd_1); else `FLIP(dut_sum.g_table[3].mp_rd_2);
      default: if (group == 0) `FLIP_REQUEST(dut_seq, mp_req_q, mp_we_q, mp_addr_q, 7);
               else if (index == 1) `FLIP(dut_seq.mp_read_q); else `FLIP(dut_seq.mp_read_qq);
    endcase
  endtask
`endif

  // SHADOW TABLES
  logic [38:0] shadow [NPORT][2048];

  task automatic take_shadow(input int p);
    for (int a = 0; a < (1 << AW[p]); a++) shadow[p][a] = peek(p, a);
  endtask

  function automatic int table_differences(input int p);
    int count = 0;
    for (int a = 0; a < (1 << AW[p]); a++)
      if (peek(p, a) !== shadow[p][a]) count++;
    return count;
  endfunction

  function automatic logic [38:0] random_code(input int p, input logic [38:0] unlike);
    logic [38:0] code;
    do code = {$urandom, $urandom} & ((39'd1 << CW[p]) - 39'd1);
    while (code == unlike);
    return code;
  endfunction

  // ACKNOWLEDGE MONITOR
  // The bus changes on falling edges and the ports on rising ones, so the monitor samples both
  // on the rising edge, before the port registers change.
  int          ack_count;
  int          ack_cycle;
  int          request_cycle;
  logic [38:0] ack_code;
  int          cycle = 0;
  int          watched = 0;

  always @(posedge clk) begin
    cycle++;
    if (mp_req[watched]) request_cycle = cycle;
    if (mp_ack[watched]) begin
      ack_count++;
      ack_cycle = cycle;
      ack_code  = mp_rcode[watched];
    end
  end

  // TRIALS
  // A trial drives one bus request, or none, and upsets one flip-flop in the cycle after the port
  // takes the request. The bus then rests as the scrubber leaves it after a write to another
  // table: write flag high, the address of this trial and a code word the addressed word does not
  // hold.
  typedef enum int {READ, WRITE, IDLE} moment_t;

  int trials = 0;
  int disturbed = 0;
  int errors = 0;

  task automatic trial(input int p, input moment_t moment, input int group, input int copy,
                       input int index);
    int          address;
    int          changed;
    logic [38:0] rest_code;
    string       what;

    address   = $urandom_range((1 << AW[p]) - 1);
    rest_code = random_code(p, shadow[p][address]);
    what      = $sformatf("%s %s group %0d copy %0d bit %0d", NAME[p], moment.name(), group, copy, index);

    @(negedge clk);
    watched   = p;
    ack_count = 0;
    mp_req    = '0;
    mp_we     = moment != READ;
    mp_addr   = 11'(address);
    mp_wcode  = moment == WRITE ? random_code(p, shadow[p][address]) : rest_code;
    if (moment != IDLE) mp_req[p] = 1'b1;
    if (moment == WRITE) shadow[p][address] = mp_wcode;

    @(negedge clk);
    mp_req   = '0;
    mp_we    = 1'b1;
    mp_wcode = rest_code;
    if (group >= 0) upset(p, group, copy, index);

    repeat (8) @(negedge clk);
    trials++;
    changed = table_differences(p);
    if (changed != 0 || ack_count != (moment == READ ? 1 : 0) ||
        (moment == READ && (ack_cycle - request_cycle != LATENCY || ack_code !== shadow[p][address]))) begin
      disturbed++;
      if (group < 0) errors++;
      if (disturbed <= 40)
        $display("tb_ports: %s: %0d table words changed, %0d acknowledges, latency %0d",
                 what, changed, ack_count, ack_count != 0 ? ack_cycle - request_cycle : -1);
      take_shadow(p);
    end
  endtask

  initial begin
    int copies;
`ifdef OLD_RTL
    copies = 1;
`else
    copies = 3;
`endif

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    for (int p = 0; p < NPORT; p++) begin
      int first_trial;
      int first_disturbed;

      first_trial     = trials;
      first_disturbed = disturbed;
      take_shadow(p);

      // Trials without upsets check the latency and the word read.
      for (int m = READ; m <= IDLE; m++)
        repeat (4) trial(p, moment_t'(m), -1, 0, 0);

      for (int m = READ; m <= IDLE; m++)
        for (int k = 0; k < copies; k++) begin
          for (int b = 0; b < REQ_W[p]; b++)  trial(p, moment_t'(m), 0, k, b);
          for (int b = 0; b < READ_W[p]; b++) trial(p, moment_t'(m), 1, k, b);
        end

      $display("tb_ports: %s %0d trials, %0d disturbed", NAME[p], trials - first_trial,
               disturbed - first_disturbed);
    end

    $display("tb_ports: %0d trials, %0d disturbed a port, %0d of them without an upset",
             trials, disturbed, errors);
    if (disturbed != 0) $display("tb_ports: FAIL");
    else                $display("tb_ports: PASS");
    $finish;
  end

  initial begin
    #5ms;
    $display("tb_ports: FAIL, time-out");
    $finish;
  end

endmodule

`default_nettype wire
