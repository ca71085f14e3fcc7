// Unit testbench of the host port, register file and maintenance bus against the host model.
`timescale 1ns / 1fs
`default_nettype none

module tb_host;
  import bf_regmap_pkg::*;

  localparam int  TIMEOUT    = 4095;
  localparam int  SEQ_ANSWER = 40;      // core cycles from a commit request to the check's answer
  localparam real CORE_HALF  = 25.0 / 6.0;
  localparam real CTRL_HALF  = 10.0;

  // CLOCKS AND TIME
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic [63:0] tick = '0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(CTRL_HALF) ctrl_clk = !ctrl_clk;
  always @(posedge core_clk) tick <= tick + 64'd1;

  logic core_rst = 1'b1;
  logic ctrl_rst = 1'b1;

  // SPI MASTER
  wire spi_sclk, spi_cs_n, spi_mosi, spi_miso;
  wire    spi_done;
  integer spi_frames;
  integer spi_errors;

  spi_host master (
    .now_tick(tick), .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso,
    .done(spi_done), .frames(spi_frames), .errors(spi_errors)
  );

  // DUT
  logic        rq_ready, rq_valid, rq_write, rs_valid, core_ready;
  logic [15:0] rq_addr;
  logic [31:0] rq_wdata, rs_rdata;
  logic [2:0]  rs_status;
  logic        hq_valid, hq_write, hs_valid;
  logic [15:0] hq_addr;
  logic [31:0] hq_wdata, hs_rdata;
  logic [2:0]  hs_status;

  host_spi spi (
    .clk(ctrl_clk), .rst(ctrl_rst), .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso,
    .rq_ready, .rq_valid, .rq_write, .rq_addr, .rq_wdata, .rs_valid, .rs_status, .rs_rdata, .core_ready
  );

  host_cdc cdc (
    .ctrl_clk, .ctrl_rst, .rq_ready, .rq_valid, .rq_write, .rq_addr, .rq_wdata,
    .rs_valid, .rs_status, .rs_rdata, .core_ready,
    .core_clk, .core_rst, .hq_valid, .hq_write, .hq_addr, .hq_wdata, .hs_valid, .hs_status, .hs_rdata
  );

  logic        cm_req, cm_ack, cm_accept, cm_done;
  logic [31:0] cm_count;
  logic [16:0] cm_transition;
  logic [7:0]  cm_groups, cm_entry, active_banks;
  logic [3:0]  cm_reason;
  logic [7:0]  bank_used0 = '0;
  logic [7:0]  bank_used1 = '0;
  logic [LIVE_BITS-1:0] live;
  logic [BANK_BITS-1:0] prm_bank0, prm_bank1;
  logic [NSTROBE-1:0]   strobe;
  logic [NVALUE-1:0][31:0] tlm_value;
  logic        tq_valid, tq_write, ts_valid, ts_ok, scrub_en;
  logic [5:0]  tq_table;
  logic [TAB_AW_MAX-1:0] tq_addr;
  logic [31:0] tq_wdata, ts_rdata;
  logic        sc_single, sc_double, sc_pass;
  logic [16:0] sc_where;

  for (genvar i = 0; i < NVALUE; i++) begin : g_value
    assign tlm_value[i] = 32'h5A000000 | (i * 32'h00010101);
  end

  regfile registers (
    .clk(core_clk), .rst(core_rst),
    .cm_req, .cm_count, .cm_transition, .cm_groups, .cm_ack, .cm_accept, .cm_entry, .cm_reason, .cm_done,
    .bank_used0, .bank_used1, .active_banks,
    .hq_valid, .hq_write, .hq_addr, .hq_wdata, .hs_valid, .hs_status, .hs_rdata,
    .live, .prm_bank0, .prm_bank1, .strobe,
    .tick, .pps_latch(64'h00000012_3456789A), .tlm_value, .tlm_event('0),
    .dp_ecc_single(1'b0), .dp_ecc_double(1'b0),
    .tq_valid, .tq_write, .tq_table, .tq_addr, .tq_wdata, .ts_valid, .ts_ok, .ts_rdata,
    .sc_single, .sc_double, .sc_where, .sc_pass, .scrub_en
  );

  logic [NTAB-1:0]                 mp_req, mp_ack;
  logic                            mp_we;
  logic [TAB_AW_MAX-1:0]           mp_addr;
  logic [TAB_CW_MAX-1:0]           mp_wcode;
  logic [NTAB-1:0][TAB_CW_MAX-1:0] mp_rcode;

  scrubber #(.TIMEOUT(TIMEOUT)) maintenance (
    .clk(core_clk), .rst(core_rst), .scrub_en,
    .tq_valid, .tq_write, .tq_table, .tq_addr, .tq_wdata, .ts_valid, .ts_ok, .ts_rdata,
    .mp_req, .mp_we, .mp_addr, .mp_wcode, .mp_ack, .mp_rcode,
    .sc_single, .sc_double, .sc_where, .sc_pass
  );

  // STAND-IN TABLES
  logic [NTAB-1:0] ack_writes = '0;
  logic [NTAB-1:0] trap_en = '0;
  logic [10:0]     trap_addr = '0;
  logic [10:0]     trap_release = '0;
  logic            trap_hold;
  logic [NTAB-1:0] trapped;
  logic [15:0]     late [NTAB];

  initial for (int t = 0; t < NTAB; t++) late[t] = '0;

  // Hold a trapped scrub read until the host has a write waiting for the release word.
  assign trap_hold = !(maintenance.host_pending && maintenance.host_write &&
                       trap_en[maintenance.host_table] && maintenance.host_addr == trap_release);

  for (genvar t = 0; t < NTAB; t++) begin : g_table
    localparam int AW = tab_aw(t);
    localparam int CW = tab_cw(t);
    logic [CW-1:0] rcode;
    table_stub #(.WORDS(tab_depth(t) << tab_banked(t)), .CW(CW), .AW(AW)) stub (
      .clk(core_clk), .mp_req(mp_req[t]), .mp_we, .mp_addr(mp_addr[AW-1:0]), .mp_wcode(mp_wcode[CW-1:0]),
      .mp_ack(mp_ack[t]), .mp_rcode(rcode), .ack_writes(ack_writes[t]),
      .trap_en(trap_en[t]), .trap_addr(trap_addr[AW-1:0]), .trap_hold, .trapped(trapped[t]),
      .late(late[t])
    );
    assign mp_rcode[t] = TAB_CW_MAX'(rcode);

    initial begin
      string dir;
      if (!$value$plusargs("tables=%s", dir)) dir = ".";
      #0 stub.load($sformatf("%s/tab%0d.hex", dir, t));
    end
  end

  // STAND-IN SEQUENCER
  // The check refuses a commit whose count has bit 31 set, naming count[7:0] with reason 5.
  integer seq_wait = 0;
  always @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      seq_wait  <= 0;
      cm_ack    <= 1'b0;
      cm_accept <= 1'b0;
      cm_entry  <= '0;
      cm_reason <= '0;
    end else begin
      cm_ack <= 1'b0;
      if (!cm_req) begin
        seq_wait <= 0;
      end else if (seq_wait == SEQ_ANSWER) begin
        seq_wait  <= seq_wait + 1;
        cm_ack    <= 1'b1;
        cm_accept <= !cm_count[31];
        cm_entry  <= cm_count[31] ? cm_count[7:0] : 8'h00;
        cm_reason <= cm_count[31] ? 4'd5 : 4'd0;
      end else if (seq_wait < SEQ_ANSWER) begin
        seq_wait <= seq_wait + 1;
      end
    end
  end

  logic done_pulse = 1'b0;
  assign cm_done = done_pulse;

  // EVENTS
  integer errors = 0;
  integer fd;
  string  line;
  string  kind;
  logic [63:0] at;
  logic [63:0] arg0, arg1, arg2;
  integer fields;
  bit     ended = 1'b0;

  task automatic table_flip(input int t, input int addr, input int index);
    case (t)
      0:  g_table[0].stub.flip(addr, index);
      1:  g_table[1].stub.flip(addr, index);
      2:  g_table[2].stub.flip(addr, index);
      3:  g_table[3].stub.flip(addr, index);
      4:  g_table[4].stub.flip(addr, index);
      5:  g_table[5].stub.flip(addr, index);
      6:  g_table[6].stub.flip(addr, index);
      7:  g_table[7].stub.flip(addr, index);
      8:  g_table[8].stub.flip(addr, index);
      9:  g_table[9].stub.flip(addr, index);
      10: g_table[10].stub.flip(addr, index);
      11: g_table[11].stub.flip(addr, index);
      12: g_table[12].stub.flip(addr, index);
      13: g_table[13].stub.flip(addr, index);
      14: g_table[14].stub.flip(addr, index);
      15: g_table[15].stub.flip(addr, index);
      16: g_table[16].stub.flip(addr, index);
      17: g_table[17].stub.flip(addr, index);
      18: g_table[18].stub.flip(addr, index);
      19: g_table[19].stub.flip(addr, index);
      20: g_table[20].stub.flip(addr, index);
      21: g_table[21].stub.flip(addr, index);
      22: g_table[22].stub.flip(addr, index);
      23: g_table[23].stub.flip(addr, index);
      default: g_table[24].stub.flip(addr, index);
    endcase
  endtask

  // Flip bit 0 of the data of the next refill copy write, in the cycle that writes it.
  integer refill_upsets = 0;

  task automatic refill_upset();
    wait (registers.refill_copy_read);
    @(negedge core_clk);
    @(negedge core_clk);
    registers.part_bank[0] = !registers.part_bank[0];
    refill_upsets = refill_upsets + 1;
  endtask

  initial begin
    string events_file;
    if (!$value$plusargs("events=%s", events_file)) events_file = "events.txt";
    fd = $fopen(events_file, "r");
    if (fd == 0) begin
      $display("tb_host: cannot open %s", events_file);
      $fatal(1);
    end
    #(100.0);
    @(posedge core_clk) core_rst <= 1'b0;
    @(posedge ctrl_clk) ctrl_rst <= 1'b0;

    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") continue;
      arg0 = 0;
      arg1 = 0;
      arg2 = 0;
      fields = master.tokens(line);
      void'($sscanf(line, "%d %s %h %h %h", at, kind, arg0, arg1, arg2));
      if (fields < 2) begin
        $display("tb_host: cannot parse event '%s'", line);
        errors = errors + 1;
        continue;
      end
      wait (tick >= at);
      if (kind == "used") begin
        bank_used0 = arg0[7:0];
        bank_used1 = arg1[7:0];
      end else if (kind == "done") begin
        @(posedge core_clk) done_pulse <= 1'b1;
        @(posedge core_clk) done_pulse <= 1'b0;
      end else if (kind == "rst_ctrl") begin
        ctrl_rst = 1'b1;
        wait (tick >= at + arg0);
        @(posedge ctrl_clk) ctrl_rst <= 1'b0;
      end else if (kind == "rst_core") begin
        core_rst = 1'b1;
        wait (tick >= at + arg0);
        @(posedge core_clk) core_rst <= 1'b0;
      end else if (kind == "flip") begin
        table_flip(int'(arg0), int'(arg1), int'(arg2));
      end else if (kind == "trap" || kind == "trap_until") begin
        trap_en       = '0;
        trap_en[arg0] = 1'b1;
        trap_addr     = arg1[10:0];
        trap_release  = kind == "trap" ? arg1[10:0] : arg2[10:0];
      end else if (kind == "untrap") begin
        trap_en = '0;
      end else if (kind == "write_ack") begin
        ack_writes[arg0] = 1'b1;
      end else if (kind == "no_write_ack") begin
        ack_writes = '0;
      end else if (kind == "late") begin
        late[arg0] = arg1[15:0];
      end else if (kind == "no_late") begin
        for (int t = 0; t < NTAB; t++) late[t] = '0;
      end else if (kind == "refill_upset") begin
        fork
          refill_upset();
        join_none
      end else if (kind == "end") begin
        ended = 1'b1;
        break;
      end else begin
        $display("tb_host: unknown event '%s'", kind);
        errors = errors + 1;
      end
    end
    if (!ended) begin
      $display("tb_host: FAIL, event file ended without an end event");
      $fatal(1);
    end
    wait (spi_done);
    if (errors == 0 && spi_errors == 0 && spi_frames > 0) begin
      $display("tb_host: PASS, %0d frames, %0d refill upsets", spi_frames, refill_upsets);
      $finish;
    end else begin
      $display("tb_host: FAIL, %0d frame errors, %0d other errors, %0d frames", spi_errors, errors, spi_frames);
      $fatal(1);
    end
  end

  // HELD REQUEST
  // The register file decodes a request over several cycles from the crossing's registers, so the
  // request must not change from hq_valid to its answer.
  logic        serving = 1'b0;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  always @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      serving <= 1'b0;
    end else begin
      if (hq_valid) begin
        serving    <= 1'b1;
        held_write <= hq_write;
        held_addr  <= hq_addr;
        held_wdata <= hq_wdata;
      end else if (serving && {hq_write, hq_addr, hq_wdata} != {held_write, held_addr, held_wdata}) begin
        $display("tb_host: tick %0d: request changed while served, address %h to %h", tick, held_addr, hq_addr);
        errors = errors + 1;
      end
      if (hs_valid) serving <= 1'b0;
    end
  end

  // Watchdog
  initial begin
    #(50_000_000.0);
    $display("tb_host: FAIL, time-out");
    $fatal(1);
  end

endmodule

`default_nettype wire
