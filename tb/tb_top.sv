// Top-level testbench: drives the pins of bf_top from a model case and checks every output against it.
`timescale 1ps / 1ps
`default_nettype none

module tb_top;

  import bf_regmap_pkg::*;

  localparam real TICK_PS  = 100000.0 / 12.0;
  localparam real REF_PS   = 100000.0;
  localparam real ORIGIN   = 100.0 * REF_PS;     // tick 0 starts on the 100th reference edge

  // ---------------------------------------------------------------------------------------
  // PINS
  // ---------------------------------------------------------------------------------------

  logic        ref_clk = 1'b0;
  logic        pps     = 1'b0;
  logic        rst_n   = 1'b1;
  wire         spi_sclk, spi_cs_n, spi_mosi, spi_miso;
  wire  [3:0]  trm_tx_gate, trm_rx_gate, trm_cal_en;
  wire  [19:0] trm_atten;
  wire  [3:0]  adc_dco, adc_fco;
  wire  [11:0] adc_data;
  wire  [9:0]  link_data;
  wire         link_clk;

  bf_top u_top (
    .ref_clk, .pps, .rst_n,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso,
    .trm_tx_gate, .trm_rx_gate, .trm_cal_en, .trm_atten,
    .adc_dco, .adc_fco, .adc_data,
    .link_data, .link_clk
  );

  // ---------------------------------------------------------------------------------------
  // TICKS
  // ---------------------------------------------------------------------------------------

  // Tick 0 lies on a reference edge, and every pin time is placed from there. The board reset is
  // released so that the first core cycle after the power-up reset is tick reset_end (0 unless
  // events.txt moves it into the low half of the reference period), and the tick holds that value
  // until then. The tick runs on through a reload.
  logic [63:0] tick = '0;
  logic        ticking = 1'b0;
  longint      reset_end = 0;
  bit          time_zero_read = 1'b0;       // events.txt has been read up to its first later tick

  always @(posedge u_top.core_clk)
    if (!ticking && (u_top.core_rst || !rst_n)) begin
      tick    <= 64'(reset_end);
      ticking <= 1'b0;
    end else begin
      tick    <= tick + 64'd1;
      ticking <= 1'b1;
    end

  function automatic real tick_time(input longint t);
    return ORIGIN + real'(t) * TICK_PS;
  endfunction

  // ---------------------------------------------------------------------------------------
  // RESULTS
  // ---------------------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  function automatic void fail(input string text);
    failed++;
    if (failed <= 20)
      $display("tb_top: FAIL at tick %0d: %s", tick, text);
  endfunction

  // ---------------------------------------------------------------------------------------
  // REFERENCE, 1PPS AND BOARD RESET
  // ---------------------------------------------------------------------------------------

  real ref_stop_from = -1.0;
  real ref_stop_to   = -1.0;

  initial
    forever begin
      #(REF_PS / 2.0);
      ref_clk = 1'b0;
      #(REF_PS / 2.0);
      ref_clk = !($realtime >= ref_stop_from && $realtime < ref_stop_to);
    end

  // rst_n falls in the first picosecond, so every asynchronous reset sees an edge
  initial begin
    ref_clk = 1'b1;
    #1;
    rst_n = 1'b0;
    wait (time_zero_read);
    #(tick_time(reset_end) - 5.5 * TICK_PS - $realtime);
    rst_n = 1'b1;
  end

  // the core reset must end on the tick chosen above
  initial begin
    #1;
    wait (ticking);
    if ($realtime - TICK_PS > tick_time(reset_end) + 200.0 || $realtime - TICK_PS < tick_time(reset_end) - 200.0)
      fail($sformatf("core reset ended at %0.1f ns, expected %0.1f ns", ($realtime - TICK_PS) / 1000.0,
                     tick_time(reset_end) / 1000.0));
    else
      passed++;
  end

  // ---------------------------------------------------------------------------------------
  // ADC SOURCES
  // ---------------------------------------------------------------------------------------

  adc_lvds_source #(.HEX_FILE("adc0.hex"), .HEX_DEPTH(1 << 20), .SEED(1)) u_adc0 (
    .dco (adc_dco[0]), .fco (adc_fco[0]), .data (adc_data[2:0]));
  adc_lvds_source #(.HEX_FILE("adc1.hex"), .HEX_DEPTH(1 << 20), .SEED(2)) u_adc1 (
    .dco (adc_dco[1]), .fco (adc_fco[1]), .data (adc_data[5:3]));
  adc_lvds_source #(.HEX_FILE("adc2.hex"), .HEX_DEPTH(1 << 20), .SEED(3)) u_adc2 (
    .dco (adc_dco[2]), .fco (adc_fco[2]), .data (adc_data[8:6]));
  adc_lvds_source #(.HEX_FILE("adc3.hex"), .HEX_DEPTH(1 << 20), .SEED(4)) u_adc3 (
    .dco (adc_dco[3]), .fco (adc_fco[3]), .data (adc_data[11:9]));

  task automatic adc_setup(input int c, input real phase_ns, input real drift_ppm);
    case (c)
      0: begin u_adc0.origin_ps = ORIGIN; u_adc0.phase_ns = phase_ns; u_adc0.drift_ps_per_us = drift_ppm; end
      1: begin u_adc1.origin_ps = ORIGIN; u_adc1.phase_ns = phase_ns; u_adc1.drift_ps_per_us = drift_ppm; end
      2: begin u_adc2.origin_ps = ORIGIN; u_adc2.phase_ns = phase_ns; u_adc2.drift_ps_per_us = drift_ppm; end
      default: begin u_adc3.origin_ps = ORIGIN; u_adc3.phase_ns = phase_ns; u_adc3.drift_ps_per_us = drift_ppm; end
    endcase
  endtask

  task automatic adc_stop(input int c, input int k, input real from_ps, input real to_ps);
    case (c)
      0: begin u_adc0.stop_from_ps[k] = from_ps; u_adc0.stop_to_ps[k] = to_ps; end
      1: begin u_adc1.stop_from_ps[k] = from_ps; u_adc1.stop_to_ps[k] = to_ps; end
      2: begin u_adc2.stop_from_ps[k] = from_ps; u_adc2.stop_to_ps[k] = to_ps; end
      default: begin u_adc3.stop_from_ps[k] = from_ps; u_adc3.stop_to_ps[k] = to_ps; end
    endcase
  endtask

  task automatic adc_fco_error(input int c, input longint n);
    case (c)
      0: u_adc0.fco_error_at = n;
      1: u_adc1.fco_error_at = n;
      2: u_adc2.fco_error_at = n;
      default: u_adc3.fco_error_at = n;
    endcase
  endtask

  // ---------------------------------------------------------------------------------------
  // HOST
  // ---------------------------------------------------------------------------------------

  logic   spi_done;
  integer spi_frames, spi_errors;

  spi_host u_spi (
    .now_tick (tick), .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso,
    .done (spi_done), .frames (spi_frames), .errors (spi_errors)
  );

  // ---------------------------------------------------------------------------------------
  // LINK
  // ---------------------------------------------------------------------------------------

  logic run_done = 1'b0;
  int   link_matched, link_idle;

  link_rx u_link (
    .link_clk, .link_data, .enable (ticking), .done (run_done),
    .matched (link_matched), .idle_words (link_idle)
  );

  // WORD PHASE AT THE PINS
  // The framer's word of tick t must be on the pins from the middle of tick t + 2 to the middle of
  // tick t + 3, with link_clk high in its first half. From the first rise of link_clk after each core
  // reset, every lane and link_clk is sampled in the middle of each bit time on that grid of core_clk
  // edges. A gearbox started on the other edge-clock phase fails here even where all eleven moved
  // together and link_rx still decodes whole words.
  realtime     core_edge = 0.0;
  logic [39:0] word_last = '0;    // link_word_en of the tick that just ended
  logic [39:0] word_want = '0;
  bit          link_up = 1'b0;    // link_clk has risen since the last core reset
  longint      grid_words = 0;
  longint      grid_bad = 0;
  realtime     link_reset_at = -1.0;

  always @(posedge u_top.core_rst)
    link_reset_at = $realtime;

  // A word that a core reset cuts short is not checked.
  task automatic grid_check(input logic [39:0] want, input realtime period, input longint at);
    realtime     start;
    logic [10:0] bits [4];
    logic [39:0] word;
    logic [3:0]  clk_bits;

    start = $realtime;
    #(period * 5.0 / 8.0);
    for (int b = 0; b < 4; b++) begin
      if (b > 0) #(period / 4.0);
      bits[b] = {link_clk, link_data};
    end
    if (link_reset_at >= start)
      return;
    for (int k = 0; k < 10; k++)
      word[4*k +: 4] = {bits[0][k], bits[1][k], bits[2][k], bits[3][k]};
    clk_bits = {bits[0][10], bits[1][10], bits[2][10], bits[3][10]};

    grid_words++;
`ifdef BF_NETLIST
    // the framer's word has no fixed name in the netlist, so only link_clk is checked there
    word = want;
`endif
    if (word !== want || clk_bits !== 4'b1100) begin
      grid_bad++;
      if (grid_bad <= 3)
        fail($sformatf("word of tick %0d off the core_clk grid at the pins: %010x, link_clk %b, expected %010x, 1100",
                       at, word, clk_bits, want));
    end
  endtask

  // The word of the tick before is handed over in a static variable, because the forked call takes
  // its arguments only once this block has ended.
  always @(posedge u_top.core_clk) begin
    realtime period;
    period    = $realtime - core_edge;
    core_edge = $realtime;
    word_want = word_last;
`ifndef BF_NETLIST
    word_last = u_top.link_word_en;
`endif
    if (u_top.core_rst)
      link_up = 1'b0;
    else if (ticking && link_up)
      fork
        grid_check(word_want, period, longint'(tick) - 1);
      join_none
  end

  function automatic void grid_summary();
    $display("tb_top: link word phase, %0d words on the core_clk grid, %0d off it", grid_words, grid_bad);
    if (grid_words == 0)
      fail("no link word was checked on the core_clk grid");
    else if (grid_bad > 3)
      fail($sformatf("%0d more link words off the core_clk grid", grid_bad - 3));
    else if (grid_bad == 0)
      passed++;
  endfunction

`ifndef BF_NETLIST
  // GEARBOX START
  // At the first rise of link_clk after each core reset, all eleven link ODDRX2F must have loaded their
  // first word on one ECLK edge, half a core_clk period after a core_clk rising edge.
  localparam real GEAR_PHASE = TICK_PS / 2.0;

  realtime gear_load [11];
  realtime gear_phase [11];
  realtime gear_late [11];
  int      gear_starts = 0;

  `define LINK_GEAR(g, path) \
    begin gear_load[g] = path.first_load; gear_phase[g] = path.first_phase; gear_late[g] = path.release_delay; end

  function automatic void gear_check();
    realtime first;
    bit      matched;
    string   name;

    `LINK_GEAR(0, u_top.u_bank2_link.g_lane[0].g_own.gear)
    `LINK_GEAR(1, u_top.u_bank2_link.g_lane[1].g_own.gear)
    `LINK_GEAR(2, u_top.u_bank2_link.g_lane[2].g_own.gear)
    `LINK_GEAR(3, u_top.u_bank2_link.g_lane[3].g_own.gear)
    `LINK_GEAR(4, u_top.u_bank2_link.g_lane[4].g_own.gear)
    `LINK_GEAR(5, u_top.u_link.g_lane[5].g_own.gear)
    `LINK_GEAR(6, u_top.u_link.g_lane[6].g_own.gear)
    `LINK_GEAR(7, u_top.u_link.g_lane[7].g_own.gear)
    `LINK_GEAR(8, u_top.u_link.g_lane[8].g_own.gear)
    `LINK_GEAR(9, u_top.u_link.g_lane[9].g_own.gear)
    `LINK_GEAR(10, u_top.u_link.g_clk.gear_clk)

    first   = -1.0;
    matched = 1'b0;
    for (int g = 0; g < 11; g++) begin
      if (gear_load[g] >= 0.0 && (first < 0.0 || gear_load[g] < first))
        first = gear_load[g];
      if (gear_late[g] > 0.0)
        matched = 1'b1;
    end
    if ($test$plusargs("oddr_release_match") && !matched && gear_starts == 0)
      fail("+oddr_release_match names no link gearbox");

    gear_starts++;
    for (int g = 0; g < 11; g++) begin
      name = $sformatf("lane %0d", g);
      if (g == 10) name = "link_clk";
      if (gear_load[g] < 0.0)
        fail($sformatf("the %s gearbox has loaded no word since the core reset", name));
      else if (gear_load[g] > first + 1.0 || gear_phase[g] < GEAR_PHASE - TICK_PS / 8.0 ||
               gear_phase[g] > GEAR_PHASE + TICK_PS / 8.0)
        fail($sformatf("the %s gearbox loaded its first word at %0.3f ns, %0.3f ns after core_clk rose, the first of the link at %0.3f ns",
                       name, gear_load[g] / 1000.0, gear_phase[g] / 1000.0, first / 1000.0));
      else
        passed++;
    end
  endfunction

`endif

  // The first rise of link_clk after each core reset starts the grid and the gearbox check.
  always @(posedge link_clk)
    if (!link_up && !u_top.core_rst) begin
      link_up = 1'b1;
`ifndef BF_NETLIST
      gear_check();
`endif
    end

  // ---------------------------------------------------------------------------------------
  // TABLE AND REGISTER PRELOADS
  // ---------------------------------------------------------------------------------------

  task automatic preload_table(input string name, input int c, input string file);
    string key;
`ifdef BF_NETLIST
    // The netlist's block RAMs take the case's tables at time 0 from the file that
    // scripts/netlist_preload.py writes, as a bitstream would hold them.
    if (!$test$plusargs("ebr_preload"))
      fail($sformatf("preload of %s %0d needs +ebr_preload on the netlist", name, c));
`else
    key = $sformatf("%s/%0d", name, c);
    if (key == "HB/0") $readmemh(file, u_top.u_chan0.u_ddc.u_coef.u_table.mem);
    else if (key == "HB/1") $readmemh(file, u_top.u_chan1.u_ddc.u_coef.u_table.mem);
    else if (key == "HB/2") $readmemh(file, u_top.u_chan2.u_ddc.u_coef.u_table.mem);
    else if (key == "HB/3") $readmemh(file, u_top.u_chan3.u_ddc.u_coef.u_table.mem);
    else if (key == "FRAC/0") $readmemh(file, u_top.u_chan0.u_align.coefs.table_ram.mem);
    else if (key == "FRAC/1") $readmemh(file, u_top.u_chan1.u_align.coefs.table_ram.mem);
    else if (key == "FRAC/2") $readmemh(file, u_top.u_chan2.u_align.coefs.table_ram.mem);
    else if (key == "FRAC/3") $readmemh(file, u_top.u_chan3.u_align.coefs.table_ram.mem);
    else if (key == "REPLICA/0") $readmemh(file, u_top.u_chan0.u_calib.rep_ram.mem);
    else if (key == "REPLICA/1") $readmemh(file, u_top.u_chan1.u_calib.rep_ram.mem);
    else if (key == "REPLICA/2") $readmemh(file, u_top.u_chan2.u_calib.rep_ram.mem);
    else if (key == "REPLICA/3") $readmemh(file, u_top.u_chan3.u_calib.rep_ram.mem);
    else if (key == "WEIGHT/0") $readmemh(file, u_top.u_sum.g_table[0].weights.mem);
    else if (key == "WEIGHT/1") $readmemh(file, u_top.u_sum.g_table[1].weights.mem);
    else if (key == "WEIGHT/2") $readmemh(file, u_top.u_sum.g_table[2].weights.mem);
    else if (key == "WEIGHT/3") $readmemh(file, u_top.u_sum.g_table[3].weights.mem);
    else if (key == "PRI/0") $readmemh(file, u_top.u_seq.u_pri_table.mem);
    else fail($sformatf("preload of unknown table %s %0d", name, c));
`endif
  endtask

  // Banked registers go into both banks through the upset hooks of all three copies.
  logic [NBANK-1:0]       reg_load  = '0;
  logic [31:0]            reg_value [NBANK];
  event                   reg_go;
  logic [NLIVE-1:0]       live_load = '0;
  logic [31:0]            live_value [NLIVE];

`ifdef BF_NETLIST
  // NETLIST STAND-IN
  // The netlist has no copy hooks. MARK_EDGE is forced on each channel's input port, which the
  // netlist keeps because every channel is a module of its own, so the channels see what the three
  // loaded copies give in the RTL. A host read of MARK_EDGE still returns the reset value, and any
  // other register preload fails.
  always @(reg_go) begin
    if (reg_load != '0)
      fail("banked register preloads need the RTL hooks");
    if ((live_load & ~(NLIVE'(4'hF) << L_MARK_EDGE)) != '0)
      fail("live register preloads other than MARK_EDGE need the RTL hooks");
    if (live_load[L_MARK_EDGE + 0]) force u_top.u_chan0.mark_edge = live_value[L_MARK_EDGE + 0][2:0];
    if (live_load[L_MARK_EDGE + 1]) force u_top.u_chan1.mark_edge = live_value[L_MARK_EDGE + 1][2:0];
    if (live_load[L_MARK_EDGE + 2]) force u_top.u_chan2.mark_edge = live_value[L_MARK_EDGE + 2][2:0];
    if (live_load[L_MARK_EDGE + 3]) force u_top.u_chan3.mark_edge = live_value[L_MARK_EDGE + 3][2:0];
  end
`else
  for (genvar i = 0; i < NBANK; i++) begin : g_reg
    localparam int OFF = bank_off(i);
    localparam int W   = bank_width(i);

    always @(reg_go)
      if (reg_load[i])
        for (int j = 0; j < W; j++) begin
          if (u_top.prm_bank0[OFF + j] != reg_value[i][j]) begin
            u_top.u_regs.g_bank[i].word0.upset(0, j);
            u_top.u_regs.g_bank[i].word0.upset(1, j);
            u_top.u_regs.g_bank[i].word0.upset(2, j);
          end
          if (u_top.prm_bank1[OFF + j] != reg_value[i][j]) begin
            u_top.u_regs.g_bank[i].word1.upset(0, j);
            u_top.u_regs.g_bank[i].word1.upset(1, j);
            u_top.u_regs.g_bank[i].word1.upset(2, j);
          end
        end
  end

  // MARK_EDGE of each channel is set the same way from its ADC phase, by the rule of the capture
  // section for the simulation models (K = T/8): what a host does from the board's phase.
  for (genvar i = 0; i < NLIVE; i++) begin : g_live
    localparam int OFF = live_off(i);
    localparam int W   = live_width(i);

    always @(reg_go)
      if (live_load[i])
        for (int j = 0; j < W; j++)
          if (u_top.live[OFF + j] != live_value[i][j]) begin
            u_top.u_regs.g_live[i].word.upset(0, j);
            u_top.u_regs.g_live[i].word.upset(1, j);
            u_top.u_regs.g_live[i].word.upset(2, j);
          end
  end
`endif

  // +skew_rule=<quarters> moves the rule by whole quarter periods, a bad input the checks must catch
  function automatic void mark_edge_for(input int c, input real phase_ns);
    int quarter, skew;
    quarter = int'($floor((phase_ns + TICK_PS / 8000.0) / (TICK_PS / 4000.0)));
    if (phase_ns < 0.0 || quarter > 7)
      fail($sformatf("ADC %0d phase %0.3f ns is outside the phase window", c, phase_ns));
    else begin
      if ($value$plusargs("skew_rule=%d", skew))
        quarter += skew;
      live_load[L_MARK_EDGE + c]  = 1'b1;
      case (quarter)
        0:       live_value[L_MARK_EDGE + c] = 32'd5;
        1, 2:    live_value[L_MARK_EDGE + c] = 32'd2;
        3, 4:    live_value[L_MARK_EDGE + c] = 32'd3;
        5, 6:    live_value[L_MARK_EDGE + c] = 32'd0;
        default: live_value[L_MARK_EDGE + c] = 32'd1;
      endcase
    end
  endfunction

  task automatic preload_registers(input string file);
    int    fd, index;
    string line, addr, name;
    int    channel;
    logic [31:0] value;

    fd = $fopen(file, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", file));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%s %s %d %d %h", addr, name, channel, index, value) != 5 || index >= NBANK) begin
        fail($sformatf("%s: cannot parse '%s'", file, line));
        continue;
      end
      reg_load[index]  = 1'b1;
      reg_value[index] = value;
    end
    $fclose(fd);
  endtask

  // ---------------------------------------------------------------------------------------
  // FAULTS
  // ---------------------------------------------------------------------------------------

`ifdef BF_NETLIST
  // NETLIST STAND-IN
  // Domain resets, upsets and restarts reach into RTL instances, so a case that uses them fails.
  bit     walk_run = 1'b0;
  bit     restart_run = 1'b0;
  int     reg_upsets = 0;
  int     echo_upsets = 0;
  int     up_kind [$];

  initial begin
    int fd;
    #1;
    fd = $fopen("restarts.txt", "r");
    if (fd != 0) begin
      $fclose(fd);
      fail("restarts.txt needs the RTL hooks");
    end
    if ($test$plusargs("walk_table") || $test$plusargs("walk_regs"))
      fail("walks need the RTL hooks");
  end

  task automatic reset_domain(input string domain, input longint to_tick);
    fail($sformatf("reset of %s to tick %0d needs the RTL hooks", domain, to_tick));
  endtask

  task automatic table_upset(input string name, input int c, input int bank, input int addr, input int index,
                             input bit walked);
    fail($sformatf("table upset %s %0d %0d %0d %0d needs the RTL hooks", name, c, bank, addr, index));
  endtask

  task automatic reg_upset(input string path, input int copy, input int index);
    fail($sformatf("register upset %s %0d %0d needs the RTL hooks", path, copy, index));
  endtask

  task automatic echo_upset(input int c, input longint u, input int index);
    fail($sformatf("echo upset %0d %0d %0d needs the RTL hooks", c, u, index));
  endtask

  function automatic void upset_summary();
  endfunction

  function automatic void restart_summary();
  endfunction
`else
  // domain 0 is ctrl_clk, 1 to 4 the ADC domains
  longint reset_to [5] = '{-1, -1, -1, -1, -1};
  longint core_reset_to = -1;

  task automatic reset_domain(input string domain, input longint to_tick);
    if (domain == "ctrl")      reset_to[0] = to_tick;
    else if (domain == "adc0") reset_to[1] = to_tick;
    else if (domain == "adc1") reset_to[2] = to_tick;
    else if (domain == "adc2") reset_to[3] = to_tick;
    else if (domain == "adc3") reset_to[4] = to_tick;
    else if (domain == "core") core_reset_to = to_tick;
    else fail($sformatf("reset of unknown domain %s", domain));
  endtask

  initial forever begin
    #1;
    wait (reset_to[0] >= 0);
    force u_top.ctrl_rst = 1'b1;
    wait (tick >= 64'(reset_to[0]));
    release u_top.ctrl_rst;
    reset_to[0] = -1;
  end

  initial forever begin
    #1;
    wait (reset_to[1] >= 0);
    force u_top.u_chan0.adc_rst = 1'b1;
    wait (tick >= 64'(reset_to[1]));
    release u_top.u_chan0.adc_rst;
    reset_to[1] = -1;
  end

  initial forever begin
    #1;
    wait (reset_to[2] >= 0);
    force u_top.u_chan1.adc_rst = 1'b1;
    wait (tick >= 64'(reset_to[2]));
    release u_top.u_chan1.adc_rst;
    reset_to[2] = -1;
  end

  initial forever begin
    #1;
    wait (reset_to[3] >= 0);
    force u_top.u_chan2.adc_rst = 1'b1;
    wait (tick >= 64'(reset_to[3]));
    release u_top.u_chan2.adc_rst;
    reset_to[3] = -1;
  end

  initial forever begin
    #1;
    wait (reset_to[4] >= 0);
    force u_top.u_chan3.adc_rst = 1'b1;
    wait (tick >= 64'(reset_to[4]));
    release u_top.u_chan3.adc_rst;
    reset_to[4] = -1;
  end

  // CORE RESET IN MID-RUN
  // The tick keeps counting through it. The backdoor registers of the power-up are loaded again
  // in the first cycle after it, in place of the host writes that would restore them. The load
  // waits 1 ps past the clock edge so that the edge's own updates cannot overwrite it.
  initial forever begin
    #1;
    wait (core_reset_to >= 0);
    force u_top.core_rst = 1'b1;
    wait (tick >= 64'(core_reset_to));
    release u_top.core_rst;
    core_reset_to = -1;
    @(posedge u_top.core_clk);
    #1;
    ->reg_go;
  end

  // ---------------------------------------------------------------------------------------
  // RELOAD
  // ---------------------------------------------------------------------------------------

  // A reload pulls rst_n low and releases it so that the core reset ends on the reference edge
  // of tick reload_to, as at power-up. The tables and registers that follow the reload line in
  // events.txt are the bitstream's and the host's, and the registers are loaded once the core
  // is out of reset. +pps_late=<ticks> moves the 1PPS after a reload that far, a bad input.
  longint reload_to = -1;
  longint reload_end = -1;
  bit     reload_run = 1'b0;
  int     pps_late = 0;

  initial void'($value$plusargs("pps_late=%d", pps_late));

  task automatic reload_slice(input longint to_tick);
    reload_to = to_tick;
    rst_n = 1'b0;
  endtask

  initial forever begin
    #1;
    wait (reload_to >= 0);
    #(tick_time(reload_to) - 5.5 * TICK_PS - 1.0 - $realtime);
    rst_n = 1'b1;
    wait (!u_top.core_rst);
    @(posedge u_top.core_clk);
    #1;
    ->reg_go;
    reload_end = reload_to;
    reload_to  = -1;
  end

  task automatic pps_skewed(input longint at, input int skew_ps);
    fork
      begin
        #(tick_time(at + longint'(pps_late)) + real'(skew_ps) - $realtime);
        pps = 1'b1;
        #(1000.0 * TICK_PS);
        pps = 1'b0;
      end
    join_none
  endtask

  // RESUMED PULSES
  // After a reload the transmit gate rises, the window start of every channel's receive
  // descriptor and the pulse count and time tag of every line header must be those of the run
  // without the reload from its START frame on, as reload_reference.txt lists them.
  longint      ref_tx [$], got_tx [$];
  longint      ref_rx [$], got_rx [$];             // channel x 2^32 + window start
  longint      ref_line [$], got_line [$];
  longint      ref_tag [$], got_tag [$];
  longint      want [$], got [$];
  bit          tx_was = 1'b0;
  logic [3:0]  rx_was = '0;
  logic [31:0] rx_was_start [4];
  int          header_word = 0;
  logic [31:0] header_count, header_tag_hi;

  always @(posedge u_top.core_clk)
    if (reload_end >= 0 && tick >= 64'(reload_end)) begin
      if ((|trm_tx_gate) && !tx_was) got_tx.push_back(longint'(tick));
      tx_was = |trm_tx_gate;
      for (int c = 0; c < 4; c++) begin
        if (u_top.rx_valid[c] && (!rx_was[c] || u_top.rx_start[c] != rx_was_start[c]))
          got_rx.push_back({longint'(c), u_top.rx_start[c]});
        rx_was[c]       = u_top.rx_valid[c];
        rx_was_start[c] = u_top.rx_start[c];
      end
      if (u_top.link_word_en[39:38] == 2'd1) begin
        header_word = u_top.link_word_en[36] ? 0 : header_word + 1;
        if (header_word == 1) header_count = u_top.link_word_en[31:0];
        if (header_word == 2) header_tag_hi = u_top.link_word_en[31:0];
        if (header_word == 3) begin
          got_line.push_back(longint'(header_count));
          got_tag.push_back(longint'({header_tag_hi, u_top.link_word_en[31:0]}));
        end
      end
    end

  // Compares the queues want and got.
  function automatic void reload_compare(input string what);
    int n;
    n = want.size() < got.size() ? want.size() : got.size();
    for (int i = 0; i < n; i++)
      if (want[i] != got[i]) begin
        fail($sformatf("reload: %s %0d of %0d is %0d, %0d without the reload", what, i, want.size(), got[i],
                       want[i]));
        return;
      end
    if (want.size() != got.size() || want.size() == 0)
      fail($sformatf("reload: %0d %s after the reload, %0d without it", got.size(), what, want.size()));
    else
      passed++;
  endfunction

  function automatic void reload_summary();
    int     fd;
    string  line, kind;
    longint a, b;
    fd = $fopen("reload_reference.txt", "r");
    if (fd == 0) begin
      fail("cannot open reload_reference.txt");
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%s %d", kind, a) != 2) kind = "";
      if ((kind == "rx" || kind == "line") && $sscanf(line, "%s %d %d", kind, a, b) != 3) kind = "";
      if (kind == "tx") ref_tx.push_back(a);
      else if (kind == "rx" && a >= 0 && a < 4) ref_rx.push_back({a[31:0], b[31:0]});
      else if (kind == "line") begin
        ref_line.push_back(a);
        ref_tag.push_back(b);
      end else if (kind != "start") fail($sformatf("reload_reference.txt: cannot parse '%s'", line));
    end
    $fclose(fd);
    want = ref_tx;
    got  = got_tx;
    reload_compare("transmit");
    for (int c = 0; c < 4; c++) begin
      want.delete();
      got.delete();
      foreach (ref_rx[i]) if (ref_rx[i] >> 32 == c) want.push_back(ref_rx[i] & 64'hFFFF_FFFF);
      foreach (got_rx[i]) if (got_rx[i] >> 32 == c) got.push_back(got_rx[i] & 64'hFFFF_FFFF);
      if (want.size() > 0 || got.size() > 0)
        reload_compare($sformatf("channel %0d window", c));
    end
    want = ref_line;
    got  = got_line;
    reload_compare("line count");
    want = ref_tag;
    got  = got_tag;
    reload_compare("line time tag");
    $display("tb_top: reload, %0d transmits, %0d windows and %0d lines resumed against the run without it",
             got_tx.size(), got_rx.size(), got_line.size());
  endfunction

  // ---------------------------------------------------------------------------------------
  // UPSETS
  // ---------------------------------------------------------------------------------------

  // A table upset inverts one bit of a stored code word through the flip hook of its RAM, at
  // address bank x depth + addr of the table's port space. The slot table takes the replica in
  // the channel field (0 tx, 1 to 4 rx of channel 0 to 3, 5 line time, 6 line rest) and the
  // slot in addr. Each word is then watched until it holds its clean code again, and every
  // read by its own unit while it is wrong is counted.
  localparam int K_PRI = 0, K_HB = 1, K_FRAC = 2, K_REPLICA = 3, K_WEIGHT = 4, K_NCO = 5, K_TONE = 6,
                 K_SLOT = 7, K_ECHO = 8;
  localparam int SLOT_TW = 39;

  int          up_kind [$];
  int          up_chan [$];
  int          up_addr [$];
  int          up_bit [$];
  longint      up_at [$];
  logic [63:0] up_clean [$];
  int          up_reads [$];
  int          up_pulses [$];        // ecc_single pulses of the unit's channel while wrong
  longint      up_repaired [$];      // -1 while the word is wrong
  bit          up_walked [$];        // restored by the testbench after its step
  int          up_pending [$];
  string       up_names [9] = '{"PRI", "HB", "FRAC", "REPLICA", "WEIGHT", "NCO", "TONE_NCO", "SLOT", "ECHO"};

  int reg_upsets = 0;
  int reg_agreed = 0;
  int echo_upsets = 0;
  int par_errors [4] = '{0, 0, 0, 0};
  int dp_pulses = 0;

  function automatic int table_kind(input string name);
    for (int k = 0; k < K_ECHO; k++)
      if (up_names[k] == name) return k;
    return -1;
  endfunction

  function automatic int table_depth(input int kind);
    case (kind)
      K_PRI:     return 64;
      K_HB:      return 16;
      K_FRAC:    return 256;
      K_SLOT:    return 8;
      default:   return 1024;
    endcase
  endfunction

  function automatic int code_width(input int kind, input int c);
    case (kind)
      K_PRI:     return 23;
      K_HB:      return 18;
      K_FRAC:    return 22;
      K_REPLICA: return 35;
      K_TONE:    return 35;
      K_SLOT:    return c == 6 ? 37 : SLOT_TW;
      K_ECHO:    return 36;
      default:   return 39;
    endcase
  endfunction

  // stored word of a table
  function automatic logic [63:0] ram_word(input int kind, input int c, input int addr);
    case (kind)
      K_PRI: return 64'(u_top.u_seq.u_pri_table.mem[addr]);
      K_HB:
        case (c)
          0:       return 64'(u_top.u_chan0.u_ddc.u_coef.u_table.mem[addr]);
          1:       return 64'(u_top.u_chan1.u_ddc.u_coef.u_table.mem[addr]);
          2:       return 64'(u_top.u_chan2.u_ddc.u_coef.u_table.mem[addr]);
          default: return 64'(u_top.u_chan3.u_ddc.u_coef.u_table.mem[addr]);
        endcase
      K_FRAC:
        case (c)
          0:       return 64'(u_top.u_chan0.u_align.coefs.table_ram.mem[addr]);
          1:       return 64'(u_top.u_chan1.u_align.coefs.table_ram.mem[addr]);
          2:       return 64'(u_top.u_chan2.u_align.coefs.table_ram.mem[addr]);
          default: return 64'(u_top.u_chan3.u_align.coefs.table_ram.mem[addr]);
        endcase
      K_REPLICA:
        case (c)
          0:       return 64'(u_top.u_chan0.u_calib.rep_ram.mem[addr]);
          1:       return 64'(u_top.u_chan1.u_calib.rep_ram.mem[addr]);
          2:       return 64'(u_top.u_chan2.u_calib.rep_ram.mem[addr]);
          default: return 64'(u_top.u_chan3.u_calib.rep_ram.mem[addr]);
        endcase
      K_WEIGHT:
        case (c)
          0:       return 64'(u_top.u_sum.g_table[0].weights.mem[addr]);
          1:       return 64'(u_top.u_sum.g_table[1].weights.mem[addr]);
          2:       return 64'(u_top.u_sum.g_table[2].weights.mem[addr]);
          default: return 64'(u_top.u_sum.g_table[3].weights.mem[addr]);
        endcase
      K_NCO:
        case (c)
          0:       return 64'(u_top.u_chan0.u_ddc.u_nco.u_table.mem[addr]);
          1:       return 64'(u_top.u_chan1.u_ddc.u_nco.u_table.mem[addr]);
          2:       return 64'(u_top.u_chan2.u_ddc.u_nco.u_table.mem[addr]);
          default: return 64'(u_top.u_chan3.u_ddc.u_nco.u_table.mem[addr]);
        endcase
      K_TONE:
        case (c)
          0:       return 64'(u_top.u_chan0.u_calib.tone_ram.mem[addr]);
          1:       return 64'(u_top.u_chan1.u_calib.tone_ram.mem[addr]);
          2:       return 64'(u_top.u_chan2.u_calib.tone_ram.mem[addr]);
          default: return 64'(u_top.u_chan3.u_calib.tone_ram.mem[addr]);
        endcase
      K_SLOT:
        case (c)
          0:       return 64'(u_top.u_seq.u_events.u_slots.u_tx.mem[addr]);
          1:       return 64'(u_top.u_seq.u_events.u_slots.g_rx[0].u_rx.mem[addr]);
          2:       return 64'(u_top.u_seq.u_events.u_slots.g_rx[1].u_rx.mem[addr]);
          3:       return 64'(u_top.u_seq.u_events.u_slots.g_rx[2].u_rx.mem[addr]);
          4:       return 64'(u_top.u_seq.u_events.u_slots.g_rx[3].u_rx.mem[addr]);
          5:       return 64'(u_top.u_seq.u_events.u_slots.u_ln.mem[addr]);
          default: return 64'(u_top.u_seq.u_events.u_slots.u_ln_rest.mem[addr]);
        endcase
      default: return '0;
    endcase
  endfunction

  // the unit's own read port addresses the word in this tick
  function automatic bit ram_read(input int kind, input int c, input int addr);
    case (kind)
      K_PRI: return u_top.u_seq.u_pri_table.en_a && int'(u_top.u_seq.u_pri_table.addr_a) == addr;
      K_HB:
        case (c)
          0:       return int'(u_top.u_chan0.u_ddc.u_coef.u_table.addr_a) == addr;
          1:       return int'(u_top.u_chan1.u_ddc.u_coef.u_table.addr_a) == addr;
          2:       return int'(u_top.u_chan2.u_ddc.u_coef.u_table.addr_a) == addr;
          default: return int'(u_top.u_chan3.u_ddc.u_coef.u_table.addr_a) == addr;
        endcase
      K_FRAC:
        case (c)
          0:       return u_top.u_chan0.u_align.coefs.table_ram.re && int'(u_top.u_chan0.u_align.coefs.table_ram.raddr) == addr;
          1:       return u_top.u_chan1.u_align.coefs.table_ram.re && int'(u_top.u_chan1.u_align.coefs.table_ram.raddr) == addr;
          2:       return u_top.u_chan2.u_align.coefs.table_ram.re && int'(u_top.u_chan2.u_align.coefs.table_ram.raddr) == addr;
          default: return u_top.u_chan3.u_align.coefs.table_ram.re && int'(u_top.u_chan3.u_align.coefs.table_ram.raddr) == addr;
        endcase
      K_REPLICA:
        case (c)
          0:       return int'(u_top.u_chan0.u_calib.rep_ram.addr_a) == addr;
          1:       return int'(u_top.u_chan1.u_calib.rep_ram.addr_a) == addr;
          2:       return int'(u_top.u_chan2.u_calib.rep_ram.addr_a) == addr;
          default: return int'(u_top.u_chan3.u_calib.rep_ram.addr_a) == addr;
        endcase
      K_WEIGHT:
        case (c)
          0:       return int'(u_top.u_sum.g_table[0].weights.addr_a) == addr;
          1:       return int'(u_top.u_sum.g_table[1].weights.addr_a) == addr;
          2:       return int'(u_top.u_sum.g_table[2].weights.addr_a) == addr;
          default: return int'(u_top.u_sum.g_table[3].weights.addr_a) == addr;
        endcase
      K_NCO:
        case (c)
          0:       return int'(u_top.u_chan0.u_ddc.u_nco.u_table.addr_a) == addr;
          1:       return int'(u_top.u_chan1.u_ddc.u_nco.u_table.addr_a) == addr;
          2:       return int'(u_top.u_chan2.u_ddc.u_nco.u_table.addr_a) == addr;
          default: return int'(u_top.u_chan3.u_ddc.u_nco.u_table.addr_a) == addr;
        endcase
      K_TONE:
        case (c)
          0:       return int'(u_top.u_chan0.u_calib.tone_ram.addr_a) == addr;
          1:       return int'(u_top.u_chan1.u_calib.tone_ram.addr_a) == addr;
          2:       return int'(u_top.u_chan2.u_calib.tone_ram.addr_a) == addr;
          default: return int'(u_top.u_chan3.u_calib.tone_ram.addr_a) == addr;
        endcase
      K_SLOT:
        case (c)
          0:       return int'(u_top.u_seq.u_events.u_slots.u_tx.raddr) == addr;
          1:       return int'(u_top.u_seq.u_events.u_slots.g_rx[0].u_rx.raddr) == addr;
          2:       return int'(u_top.u_seq.u_events.u_slots.g_rx[1].u_rx.raddr) == addr;
          3:       return int'(u_top.u_seq.u_events.u_slots.g_rx[2].u_rx.raddr) == addr;
          4:       return int'(u_top.u_seq.u_events.u_slots.g_rx[3].u_rx.raddr) == addr;
          5:       return int'(u_top.u_seq.u_events.u_slots.u_ln.raddr) == addr;
          default: return int'(u_top.u_seq.u_events.u_slots.u_ln_rest.raddr) == addr;
        endcase
      default:
        case (c)
          0:       return u_top.u_chan0.u_align.echo.re && int'(u_top.u_chan0.u_align.echo.raddr) == addr;
          1:       return u_top.u_chan1.u_align.echo.re && int'(u_top.u_chan1.u_align.echo.raddr) == addr;
          2:       return u_top.u_chan2.u_align.echo.re && int'(u_top.u_chan2.u_align.echo.raddr) == addr;
          default: return u_top.u_chan3.u_align.echo.re && int'(u_top.u_chan3.u_align.echo.raddr) == addr;
        endcase
    endcase
  endfunction

  task automatic ram_flip(input int kind, input int c, input int addr, input int index);
    case (kind)
      K_PRI: u_top.u_seq.u_pri_table.flip(addr, index);
      K_HB:
        case (c)
          0:       u_top.u_chan0.u_ddc.u_coef.u_table.flip(addr, index);
          1:       u_top.u_chan1.u_ddc.u_coef.u_table.flip(addr, index);
          2:       u_top.u_chan2.u_ddc.u_coef.u_table.flip(addr, index);
          default: u_top.u_chan3.u_ddc.u_coef.u_table.flip(addr, index);
        endcase
      K_FRAC:
        case (c)
          0:       u_top.u_chan0.u_align.coefs.table_ram.flip(addr, index);
          1:       u_top.u_chan1.u_align.coefs.table_ram.flip(addr, index);
          2:       u_top.u_chan2.u_align.coefs.table_ram.flip(addr, index);
          default: u_top.u_chan3.u_align.coefs.table_ram.flip(addr, index);
        endcase
      K_REPLICA:
        case (c)
          0:       u_top.u_chan0.u_calib.rep_ram.flip(addr, index);
          1:       u_top.u_chan1.u_calib.rep_ram.flip(addr, index);
          2:       u_top.u_chan2.u_calib.rep_ram.flip(addr, index);
          default: u_top.u_chan3.u_calib.rep_ram.flip(addr, index);
        endcase
      K_WEIGHT:
        case (c)
          0:       u_top.u_sum.g_table[0].weights.flip(addr, index);
          1:       u_top.u_sum.g_table[1].weights.flip(addr, index);
          2:       u_top.u_sum.g_table[2].weights.flip(addr, index);
          default: u_top.u_sum.g_table[3].weights.flip(addr, index);
        endcase
      K_NCO:
        case (c)
          0:       u_top.u_chan0.u_ddc.u_nco.u_table.flip(addr, index);
          1:       u_top.u_chan1.u_ddc.u_nco.u_table.flip(addr, index);
          2:       u_top.u_chan2.u_ddc.u_nco.u_table.flip(addr, index);
          default: u_top.u_chan3.u_ddc.u_nco.u_table.flip(addr, index);
        endcase
      K_TONE:
        case (c)
          0:       u_top.u_chan0.u_calib.tone_ram.flip(addr, index);
          1:       u_top.u_chan1.u_calib.tone_ram.flip(addr, index);
          2:       u_top.u_chan2.u_calib.tone_ram.flip(addr, index);
          default: u_top.u_chan3.u_calib.tone_ram.flip(addr, index);
        endcase
      K_SLOT:
        if (c == 6) u_top.u_seq.u_events.u_slots.flip(5, addr, index + SLOT_TW);
        else        u_top.u_seq.u_events.u_slots.flip(c, addr, index);
      default:
        case (c)
          0:       u_top.u_chan0.u_align.echo.flip(addr, index);
          1:       u_top.u_chan1.u_align.echo.flip(addr, index);
          2:       u_top.u_chan2.u_align.echo.flip(addr, index);
          default: u_top.u_chan3.u_align.echo.flip(addr, index);
        endcase
    endcase
  endtask

  // The decoder of the word's own table, so that upsets of other tables of the channel at the
  // same time are not counted for it.
  function automatic bit chan_corrected(input int kind, input int c);
    case (kind)
      K_HB:
        case (c)
          0:       return u_top.u_chan0.u_ddc.coef_single;
          1:       return u_top.u_chan1.u_ddc.coef_single;
          2:       return u_top.u_chan2.u_ddc.coef_single;
          default: return u_top.u_chan3.u_ddc.coef_single;
        endcase
      K_NCO:
        case (c)
          0:       return u_top.u_chan0.u_ddc.nco_single;
          1:       return u_top.u_chan1.u_ddc.nco_single;
          2:       return u_top.u_chan2.u_ddc.nco_single;
          default: return u_top.u_chan3.u_ddc.nco_single;
        endcase
      K_TONE, K_REPLICA:
        case (c)
          0:       return u_top.u_chan0.u_calib.ecc_single[kind == K_REPLICA];
          1:       return u_top.u_chan1.u_calib.ecc_single[kind == K_REPLICA];
          2:       return u_top.u_chan2.u_calib.ecc_single[kind == K_REPLICA];
          default: return u_top.u_chan3.u_calib.ecc_single[kind == K_REPLICA];
        endcase
      default: return 1'b0;
    endcase
  endfunction

  // +upset_double also inverts the next bit of every table word, a bad input the checks must catch
  task automatic table_upset(input string name, input int c, input int bank, input int addr, input int index,
                             input bit walked);
    int kind, word, width;
    kind = table_kind(name);
    if (kind < 0 || c < 0 || c > (kind == K_SLOT ? 6 : kind == K_PRI ? 0 : 3) || bank < 0 || bank > 1 ||
        (bank > 0 && (kind == K_NCO || kind == K_TONE || kind == K_SLOT)) ||
        addr < 0 || addr >= table_depth(kind) || index < 0 || index >= code_width(kind, c)) begin
      fail($sformatf("table upset %s %0d %0d %0d %0d is outside the table", name, c, bank, addr, index));
      return;
    end
    width = code_width(kind, c);
    word = bank * table_depth(kind) + addr;
    up_kind.push_back(kind);
    up_chan.push_back(c);
    up_addr.push_back(word);
    up_bit.push_back(index);
    up_at.push_back(longint'(tick));
    up_clean.push_back(ram_word(kind, c, word));
    up_reads.push_back(0);
    up_pulses.push_back(0);
    up_repaired.push_back(-1);
    up_walked.push_back(walked);
    up_pending.push_back(up_kind.size() - 1);
    ram_flip(kind, c, word, index);
    if ($test$plusargs("upset_double"))
      ram_flip(kind, c, word, (index + 1) % width);
    $display("tb_top: tick %0d: upset %s %0d word %0d bit %0d", tick, name, c, word, index);
  endtask

  always @(posedge u_top.core_clk)
    if (ticking) begin
      int i;
      if (u_top.dp_ecc_single) dp_pulses++;
      if (u_top.sc_single && up_kind.size() > 0)
        $display("tb_top: tick %0d: scrubber corrected a word of table %0d", tick, u_top.u_scrub.table_id);
      for (int c = 0; c < 4; c++)
        if (u_top.par_err[c]) par_errors[c]++;
      i = 0;
      while (i < up_pending.size()) begin
        int n;
        n = up_pending[i];
        if (ram_word(up_kind[n], up_chan[n], up_addr[n]) == up_clean[n]) begin
          up_repaired[n] = longint'(tick);
          $display("tb_top: tick %0d: %s %0d word %0d clean again, %0d reads by its unit, %0d ecc_single pulses",
                   tick, up_names[up_kind[n]], up_chan[n], up_addr[n], up_reads[n], up_pulses[n]);
          up_pending.delete(i);
          continue;
        end
        if (ram_read(up_kind[n], up_chan[n], up_addr[n])) up_reads[n]++;
        if (chan_corrected(up_kind[n], up_chan[n])) up_pulses[n]++;
        i++;
      end
    end

  // The echo buffer word of composite u is written by tick 2u + 50 and read near tick 2u + 4,146,
  // so the flip is made between the two, not at the event's own tick 2u.
  longint echo_at [$];
  int     echo_chan [$];
  int     echo_bit [$];

  task automatic echo_upset(input int c, input longint u, input int index);
    if (c < 0 || c > 3 || index < 0 || index > 35) begin
      fail($sformatf("echo upset %0d %0d %0d is outside the buffer", c, u, index));
      return;
    end
    echo_at.push_back(2 * u + 2100);
    echo_chan.push_back(c);
    echo_bit.push_back(index);
  endtask

  always @(posedge u_top.core_clk)
    while (echo_at.size() > 0 && longint'(tick) >= echo_at[0]) begin
      ram_flip(K_ECHO, echo_chan[0], int'(((echo_at[0] - 2100) / 2) % 4096), echo_bit[0]);
      echo_upsets++;
      $display("tb_top: tick %0d: upset ECHO %0d word %0d bit %0d", tick, echo_chan[0],
               ((echo_at[0] - 2100) / 2) % 4096, echo_bit[0]);
      void'(echo_at.pop_front());
      void'(echo_chan.pop_front());
      void'(echo_bit.pop_front());
    end

  // Register upsets name a tmr_reg by its path under bf_top, or u_seq for the sequencer's
  // copies (copy 0 to 2 is u_copy_a to u_copy_c). One tick later the copies must agree again,
  // except after an upset of a sequencer copy's counter, lag or drift (see time_wide).
  event        bank_go, live_go;
  int          upset_bank, upset_word, upset_live, upset_copy, upset_index;
  int          bank_bits [NBANK];
  int          live_bits [NLIVE];

  for (genvar i = 0; i < NBANK; i++) begin : g_bank_upset
    initial bank_bits[i] = $bits(u_top.u_regs.g_bank[i].word0.copy_a);

    always @(bank_go)
      if (upset_bank == i) begin
        if (upset_word == 0) u_top.u_regs.g_bank[i].word0.upset(upset_copy, upset_index);
        else                 u_top.u_regs.g_bank[i].word1.upset(upset_copy, upset_index);
        @(posedge u_top.core_clk);
        #1;
        if (upset_word == 0 ? u_top.u_regs.g_bank[i].word0.copy_a == u_top.u_regs.g_bank[i].word0.copy_b &&
                              u_top.u_regs.g_bank[i].word0.copy_b == u_top.u_regs.g_bank[i].word0.copy_c
                            : u_top.u_regs.g_bank[i].word1.copy_a == u_top.u_regs.g_bank[i].word1.copy_b &&
                              u_top.u_regs.g_bank[i].word1.copy_b == u_top.u_regs.g_bank[i].word1.copy_c)
          reg_agreed++;
      end
  end

  for (genvar i = 0; i < NLIVE; i++) begin : g_live_upset
    initial live_bits[i] = $bits(u_top.u_regs.g_live[i].word.copy_a);

    always @(live_go)
      if (upset_live == i) begin
        u_top.u_regs.g_live[i].word.upset(upset_copy, upset_index);
        @(posedge u_top.core_clk);
        #1;
        if (u_top.u_regs.g_live[i].word.copy_a == u_top.u_regs.g_live[i].word.copy_b &&
            u_top.u_regs.g_live[i].word.copy_b == u_top.u_regs.g_live[i].word.copy_c)
          reg_agreed++;
      end
  end

  // Copies a, b and c of a tmr_reg agree.
  `define TMR_AGREE(r) (r.copy_a == r.copy_b && r.copy_b == r.copy_c)

  function automatic bit copies_agree(input string path);
    if (path == "u_seq")
      return u_top.u_seq.u_copy_a.q == u_top.u_seq.u_copy_b.q && u_top.u_seq.u_copy_b.q == u_top.u_seq.u_copy_c.q &&
             u_top.u_seq.u_copy_a.u_time.q == u_top.u_seq.u_copy_b.u_time.q &&
             u_top.u_seq.u_copy_b.u_time.q == u_top.u_seq.u_copy_c.u_time.q;
    if (path == "u_chan0.u_ddc.u_coef.u_data")   return `TMR_AGREE(u_top.u_chan0.u_ddc.u_coef.u_data);
    if (path == "u_chan0.u_align.coefs.u_load_data") return `TMR_AGREE(u_top.u_chan0.u_align.coefs.u_load_data);
    if (path == "u_regs.commit_reg")             return `TMR_AGREE(u_top.u_regs.commit_reg);
    if (path == "u_regs.refill_reg")             return `TMR_AGREE(u_top.u_regs.refill_reg);
    if (path == "u_ln_wp")                       return `TMR_AGREE(u_top.u_ln_wp);
    if (path == "u_ln_sp")                       return `TMR_AGREE(u_top.u_ln_sp);
    if (path == "u_ln_fp")                       return `TMR_AGREE(u_top.u_ln_fp);
    if (path == "u_ln_room")                     return `TMR_AGREE(u_top.u_ln_room);
    if (path == "u_sum.state_reg")               return `TMR_AGREE(u_top.u_sum.state_reg);
    if (path == "u_sum.even_reg")                return `TMR_AGREE(u_top.u_sum.even_reg);
    if (path == "u_sum.alive_reg")               return `TMR_AGREE(u_top.u_sum.alive_reg);
    if (path == "u_sum.front_reg")               return `TMR_AGREE(u_top.u_sum.front_reg);
    if (path == "u_sum.f1_reg")                  return `TMR_AGREE(u_top.u_sum.f1_reg);
    if (path == "u_sum.stale_reg")               return `TMR_AGREE(u_top.u_sum.stale_reg);
    if (path == "u_sum.f2_reg")                  return `TMR_AGREE(u_top.u_sum.f2_reg);
    if (path == "u_framer.level_clock_reg")      return `TMR_AGREE(u_top.u_framer.level_clock_reg);
    if (path == "u_framer.g_level[0].level_reg") return `TMR_AGREE(u_top.u_framer.g_level[0].level_reg);
    if (path == "u_framer.g_level[1].level_reg") return `TMR_AGREE(u_top.u_framer.g_level[1].level_reg);
`ifndef OLD_FIFO
    if (path == "g_flag[0].flag_reg")            return `TMR_AGREE(u_top.g_flag[0].flag_reg);
    if (path == "g_flag[1].flag_reg")            return `TMR_AGREE(u_top.g_flag[1].flag_reg);
    if (path == "g_flag[2].flag_reg")            return `TMR_AGREE(u_top.g_flag[2].flag_reg);
    if (path == "g_flag[3].flag_reg")            return `TMR_AGREE(u_top.g_flag[3].flag_reg);
    if (path == "ecc_double_reg")                return `TMR_AGREE(u_top.ecc_double_reg);
`else
    // single flip-flops have no copies to compare
    if (path == "ecc_double_reg" || path.substr(0, 6) == "g_flag") return 1'b1;
`endif
    return `TMR_AGREE(u_top.u_sum.line_reg);
  endfunction

  // An index past the register would wrap onto another bit in Verilator, so it is refused here
  function automatic int reg_bits(input string path);
    int n, w;
    if ($sscanf(path, "u_regs.g_bank[%d].word%d", n, w) == 2 && n >= 0 && n < NBANK) return bank_bits[n];
    if ($sscanf(path, "u_regs.g_live[%d].word", n) == 1 && n >= 0 && n < NLIVE) return live_bits[n];
    if (path == "u_seq")             return $bits(u_top.u_seq.u_copy_a.q) + $bits(u_top.u_seq.u_copy_a.u_time.q);
    if (path == "u_chan0.u_ddc.u_coef.u_data") return $bits(u_top.u_chan0.u_ddc.u_coef.u_data.copy_a);
    if (path == "u_chan0.u_align.coefs.u_load_data") return $bits(u_top.u_chan0.u_align.coefs.u_load_data.copy_a);
    if (path == "u_regs.commit_reg") return $bits(u_top.u_regs.commit_reg.copy_a);
    if (path == "u_regs.refill_reg") return $bits(u_top.u_regs.refill_reg.copy_a);
    if (path == "u_ln_wp")           return $bits(u_top.u_ln_wp.copy_a);
    if (path == "u_ln_sp")           return $bits(u_top.u_ln_sp.copy_a);
    if (path == "u_ln_fp")           return $bits(u_top.u_ln_fp.copy_a);
    if (path == "u_ln_room")         return $bits(u_top.u_ln_room.copy_a);
    if (path == "u_sum.state_reg")   return $bits(u_top.u_sum.state_reg.copy_a);
    if (path == "u_sum.line_reg")    return $bits(u_top.u_sum.line_reg.copy_a);
    if (path == "u_sum.even_reg") return $bits(u_top.u_sum.even_reg.copy_a);
    if (path == "u_sum.alive_reg") return $bits(u_top.u_sum.alive_reg.copy_a);
    if (path == "u_sum.front_reg") return $bits(u_top.u_sum.front_reg.copy_a);
    if (path == "u_sum.f1_reg") return $bits(u_top.u_sum.f1_reg.copy_a);
    if (path == "u_sum.stale_reg") return $bits(u_top.u_sum.stale_reg.copy_a);
    if (path == "u_sum.f2_reg") return $bits(u_top.u_sum.f2_reg.copy_a);
    if (path == "u_framer.level_clock_reg") return $bits(u_top.u_framer.level_clock_reg.copy_a);
    if (path == "u_framer.g_level[0].level_reg") return $bits(u_top.u_framer.g_level[0].level_reg.copy_a);
    if (path == "u_framer.g_level[1].level_reg") return $bits(u_top.u_framer.g_level[1].level_reg.copy_a);
    if ($sscanf(path, "g_flag[%d].flag_reg", n) == 1 && n >= 0 && n < 4) return 22;
    if (path == "ecc_double_reg") return 1;
    return 0;
  endfunction

  // The counter, lag and drift of a sequencer copy's time counter are repaired from a registered
  // vote within six ticks, and the copy's state can differ for three ticks more.
  function automatic bit time_wide(input int index);
    int bit_index = index - $bits(u_top.u_seq.u_copy_a.q);
    return bit_index >= 149 || (bit_index >= 99 && bit_index <= 130) || (bit_index >= 3 && bit_index <= 34);
  endfunction

  string  agree_path [$];
  longint agree_at [$];

  // Flag port of channel c from bit 0: cal_held_slot, cal_held, fl_slot, fl_set. With
  // +define+OLD_FIFO the single flip-flops of the earlier RTL are inverted instead.
`ifndef OLD_FIFO
  `define FLAG_UPSET(c) u_top.g_flag[c].flag_reg.upset(copy, index)
`else
  `define FLAG_UPSET(c) \
    if (index >= 14)     u_top.fl_set[c][index - 14] = ~u_top.fl_set[c][index - 14]; \
    else if (index >= 11) u_top.fl_slot[c][index - 11] = ~u_top.fl_slot[c][index - 11]; \
    else if (index >= 3) u_top.g_flag[c].cal_held[index - 3] = ~u_top.g_flag[c].cal_held[index - 3]; \
    else                 u_top.g_flag[c].cal_held_slot[index] = ~u_top.g_flag[c].cal_held_slot[index]
`endif

  task automatic flag_upset(input int c, input int copy, input int index);
    case (c)
      0:       `FLAG_UPSET(0);
      1:       `FLAG_UPSET(1);
      2:       `FLAG_UPSET(2);
      default: `FLAG_UPSET(3);
    endcase
  endtask

  task automatic reg_upset(input string path, input int copy, input int index);
    int n, w;
    if (copy < 0 || copy > 2 || index < 0) begin
      fail($sformatf("register upset %s %0d %0d names no copy", path, copy, index));
      return;
    end
    if (index >= reg_bits(path)) begin
      fail($sformatf("register upset %s %0d %0d names no flip-flop with a hook", path, copy, index));
      return;
    end
    upset_copy  = copy;
    upset_index = index;
    reg_upsets++;
    $display("tb_top: tick %0d: upset %s copy %0d bit %0d", tick, path, copy, index);
    if ($sscanf(path, "u_regs.g_bank[%d].word%d", n, w) == 2 && n >= 0 && n < NBANK && (w == 0 || w == 1)) begin
      upset_bank = n;
      upset_word = w;
      ->bank_go;
      return;
    end
    if ($sscanf(path, "u_regs.g_live[%d].word", n) == 1 && n >= 0 && n < NLIVE) begin
      upset_live = n;
      ->live_go;
      return;
    end
    if (path == "u_seq")
      case (copy)
        0:       u_top.u_seq.u_copy_a.upset(index);
        1:       u_top.u_seq.u_copy_b.upset(index);
        default: u_top.u_seq.u_copy_c.upset(index);
      endcase
    else if (path == "u_chan0.u_ddc.u_coef.u_data") u_top.u_chan0.u_ddc.u_coef.u_data.upset(copy, index);
    else if (path == "u_chan0.u_align.coefs.u_load_data") u_top.u_chan0.u_align.coefs.u_load_data.upset(copy, index);
    else if (path == "u_regs.commit_reg") u_top.u_regs.commit_reg.upset(copy, index);
    else if (path == "u_regs.refill_reg") u_top.u_regs.refill_reg.upset(copy, index);
    else if (path == "u_ln_wp")           u_top.u_ln_wp.upset(copy, index);
    else if (path == "u_ln_sp")           u_top.u_ln_sp.upset(copy, index);
    else if (path == "u_ln_fp")           u_top.u_ln_fp.upset(copy, index);
    else if (path == "u_ln_room")         u_top.u_ln_room.upset(copy, index);
    else if (path == "u_sum.state_reg")   u_top.u_sum.state_reg.upset(copy, index);
    else if (path == "u_sum.line_reg")    u_top.u_sum.line_reg.upset(copy, index);
    else if (path == "u_sum.even_reg") u_top.u_sum.even_reg.upset(copy, index);
    else if (path == "u_sum.alive_reg") u_top.u_sum.alive_reg.upset(copy, index);
    else if (path == "u_sum.front_reg") u_top.u_sum.front_reg.upset(copy, index);
    else if (path == "u_sum.f1_reg") u_top.u_sum.f1_reg.upset(copy, index);
    else if (path == "u_sum.stale_reg") u_top.u_sum.stale_reg.upset(copy, index);
    else if (path == "u_sum.f2_reg") u_top.u_sum.f2_reg.upset(copy, index);
    else if (path == "u_framer.level_clock_reg") u_top.u_framer.level_clock_reg.upset(copy, index);
    else if (path == "u_framer.g_level[0].level_reg") u_top.u_framer.g_level[0].level_reg.upset(copy, index);
    else if (path == "u_framer.g_level[1].level_reg") u_top.u_framer.g_level[1].level_reg.upset(copy, index);
    else if ($sscanf(path, "g_flag[%d].flag_reg", n) == 1 && n >= 0 && n < 4) flag_upset(n, copy, index);
    else if (path == "ecc_double_reg") begin
`ifndef OLD_FIFO
      u_top.ecc_double_reg.upset(copy, index);
`else
      u_top.ecc_double_any = ~u_top.ecc_double_any;
`endif
    end
    else begin
      reg_upsets--;
      fail($sformatf("register upset of %s, which has no hook here", path));
      return;
    end
    agree_path.push_back(path);
    agree_at.push_back(longint'(tick) + (path == "u_seq" && time_wide(index) ? 9 : 1));
  endtask

  // read before the edge that ends the tick after the upset, so after one repairing edge
  always @(posedge u_top.core_clk)
    while (agree_at.size() > 0 && longint'(tick) >= agree_at[0]) begin
      if (copies_agree(agree_path[0])) reg_agreed++;
      else $display("tb_top: tick %0d: copies of %s still differ", tick, agree_path[0]);
      void'(agree_at.pop_front());
      void'(agree_path.pop_front());
    end

  // +walk_table=<name> +walk_chan=<c> +walk_bank=<b> +walk_addr=<a> +walk_from=<tick> +walk_step=<ticks>
  // inverts every bit of one word in turn, one each step. At the end of its step the testbench
  // puts back the clean word if nothing has repaired it and stops watching that bit, so each bit
  // is a single error that its unit must read within its own step.
  bit walk_run = 1'b0;
  int walk_bits = 0;
  int walk_width = 0;

  task automatic walk_close(input int n);
    if (up_repaired[n] < 0) begin
      ram_flip(up_kind[n], up_chan[n], up_addr[n], up_bit[n]);
      if (ram_word(up_kind[n], up_chan[n], up_addr[n]) != up_clean[n])
        fail($sformatf("walk: %s %0d word %0d changed under the walk", up_names[up_kind[n]], up_chan[n],
                       up_addr[n]));
    end
    for (int i = 0; i < up_pending.size(); i++)
      if (up_pending[i] == n) begin
        up_pending.delete(i);
        break;
      end
  endtask

  initial begin
    string  name;
    int     c, bank, addr, from, step, kind, last;
    #1;
    if ($value$plusargs("walk_table=%s", name)) begin
      walk_run = 1'b1;
      c = 0; bank = 0; addr = 0; from = 20000; step = 2000; last = -1;
      void'($value$plusargs("walk_chan=%d", c));
      void'($value$plusargs("walk_bank=%d", bank));
      void'($value$plusargs("walk_addr=%d", addr));
      void'($value$plusargs("walk_from=%d", from));
      void'($value$plusargs("walk_step=%d", step));
      kind = table_kind(name);
      walk_width = kind < 0 ? 0 : code_width(kind, c);
      if (walk_width == 0) fail($sformatf("walk of unknown table %s", name));
      for (int b = 0; b < walk_width; b++) begin
        wait (ticking && tick >= 64'(from + b * step));
        if (last >= 0) walk_close(last);
        last = up_kind.size();
        table_upset(name, c, bank, addr, b, 1'b1);
        if (up_kind.size() == last) begin
          last = -1;
          break;
        end
        walk_bits++;
      end
      if (last >= 0) begin
        wait (ticking && tick >= 64'(from + walk_bits * step));
        walk_close(last);
      end
    end
  end

  // +walk_regs=<file> +walk_from=<tick> +walk_step=<ticks> inverts every bit of every copy of each
  // register named in the file (one path a line), one a step. The widths come from the RTL.
  int reg_walk_left = 0;

  initial begin
    string file, path, paths [$];
    int    fd, at, step;
    #1;
    if ($value$plusargs("walk_regs=%s", file)) begin
      at = 20000; step = 10;
      void'($value$plusargs("walk_from=%d", at));
      void'($value$plusargs("walk_step=%d", step));
      fd = $fopen(file, "r");
      if (fd != 0) begin
        while ($fscanf(fd, "%s", path) == 1) paths.push_back(path);
        $fclose(fd);
      end
      if (paths.size() == 0) fail($sformatf("register walk: no register named in %s", file));
      foreach (paths[n]) begin
        if (reg_bits(paths[n]) == 0) fail($sformatf("register walk: %s has no hook here", paths[n]));
        reg_walk_left += 3 * reg_bits(paths[n]);
      end
      foreach (paths[n])
        for (int copy = 0; copy < 3; copy++)
          for (int b = 0; b < reg_bits(paths[n]); b++) begin
            wait (ticking && tick >= 64'(at));
            reg_upset(paths[n], copy, b);
            reg_walk_left--;
            at += step;
          end
    end
  end

  // Every table word must be clean again by the end and have been read while wrong. The scrubber
  // counts each word it repairs, and no double error may be seen anywhere.
  function automatic void upset_summary();
    int scrubbed, repaired, read, slot_read, failed_before;
    scrubbed = 0; repaired = 0; read = 0; slot_read = 0; failed_before = failed;
    foreach (up_kind[n]) begin
      if (up_reads[n] > 0) begin
        read++;
        if (up_kind[n] == K_PRI || up_kind[n] == K_SLOT) slot_read++;
      end else
        fail($sformatf("%s %0d word %0d bit %0d was not read by its unit while wrong", up_names[up_kind[n]],
                       up_chan[n], up_addr[n], up_bit[n]));
      if (up_kind[n] == K_HB || up_kind[n] == K_NCO || up_kind[n] == K_TONE || up_kind[n] == K_REPLICA) begin
        if (up_reads[n] > 0 && up_pulses[n] == 0)
          fail($sformatf("%s %0d word %0d: read while wrong, but no ecc_single from its channel",
                         up_names[up_kind[n]], up_chan[n], up_addr[n]));
      end
      if (up_walked[n]) begin
        if (up_repaired[n] >= 0) repaired++;
        continue;
      end
      if (up_repaired[n] < 0)
        fail($sformatf("%s %0d word %0d bit %0d is still wrong at the end", up_names[up_kind[n]], up_chan[n],
                       up_addr[n], up_bit[n]));
      else begin
        repaired++;
        if (up_kind[n] != K_SLOT) scrubbed++;
      end
    end
    if (reg_walk_left > 0)
      fail($sformatf("register walk ended with %0d upsets left", reg_walk_left));
    if (walk_run && walk_bits != walk_width)
      fail($sformatf("walk ended after %0d of %0d bits", walk_bits, walk_width));
    if (!walk_run && int'(u_top.u_regs.scrub_single_count) != scrubbed)
      fail($sformatf("ECC_SINGLE counts %0d scrubber corrections, %0d table words were repaired",
                     u_top.u_regs.scrub_single_count, scrubbed));
    if (u_top.u_regs.scrub_double_count != 0 || u_top.u_regs.dp_double_count != 0 || u_top.u_regs.ecc_double_flag)
      fail($sformatf("double errors: scrubber %0d, datapath %0d, FLAGS.ECC_DOUBLE %0d", u_top.u_regs.scrub_double_count,
                     u_top.u_regs.dp_double_count, u_top.u_regs.ecc_double_flag));
    if (int'(u_top.u_regs.dp_single_count) != (dp_pulses & 16'hFFFF))
      fail($sformatf("ECC_SINGLE counts %0d datapath corrections, %0d were signalled", u_top.u_regs.dp_single_count,
                     dp_pulses));
    if (u_top.seq_status[4] != (slot_read > 0) || u_top.seq_status[5])
      fail($sformatf("sequencer status bits 5:4 are %b after %0d corrected slot and PRI words", u_top.seq_status[5:4],
                     slot_read));
    if (reg_agreed != reg_upsets)
      fail($sformatf("%0d of %0d register upsets left the copies apart after a tick", reg_upsets - reg_agreed,
                     reg_upsets));
    if (failed == failed_before) passed++;
    $display("tb_top: upsets: %0d table words (%0d read while wrong, %0d clean again, %0d walked), %0d registers (%0d repaired), %0d echo words",
             up_kind.size(), read, repaired, walk_bits, reg_upsets, reg_agreed, echo_upsets);
    $display("tb_top: ECC_SINGLE scrub %0d datapath %0d, ECC_DOUBLE scrub %0d datapath %0d, sequencer status bits 5:4 %b, parity errors %0d %0d %0d %0d",
             u_top.u_regs.scrub_single_count, u_top.u_regs.dp_single_count, u_top.u_regs.scrub_double_count,
             u_top.u_regs.dp_double_count, u_top.seq_status[5:4], par_errors[0], par_errors[1], par_errors[2],
             par_errors[3]);
  endfunction

  `include "upset_campaign.svh"

  // ---------------------------------------------------------------------------------------
  // SINGLE-CHANNEL RESTARTS
  // ---------------------------------------------------------------------------------------

  // A case folder may hold restarts.txt, lines of "<tick> <channel>" or "<tick> <channel> host".
  // The retrain input of that channel's capture is pulsed in that tick, where the RETRAIN strobe
  // would arrive. A host line pulses nothing and names the start of the SPI frame that writes
  // RETRAIN. Such a run also checks every good capture sample against its index, the phase
  // monitor, and that each restart stopped and retrained its own channel outside every gate and
  // nothing else stopped any channel.
  localparam int DECIM_SPAN = 30;  // inputs 2m + p - 30 to 2m + p make output m
  localparam int HOST_MIN   = 880; // earliest tick after a frame start that its request reaches the core

  longint    restart_at [$];
  int        restart_chan [$];
  bit        restart_host [$];
  bit        restart_run = 1'b0;
  int        restarts_planned [4] = '{0, 0, 0, 0};
  int        pulses_planned [4] = '{0, 0, 0, 0};
  int        restarts_pulsed = 0;
  int        restart_stops [4] = '{0, 0, 0, 0};
  int        trainings [4] = '{0, 0, 0, 0};
  bit [11:0] train_residues [4] = '{'0, '0, '0, '0};
  bit [3:0]  ran = '0;
  int        index_checked = 0;
  int        index_errors = 0;
  bit [3:0]  warned = '0;
  bit [3:0]  overlapped = '0;

  wire [3:0] chan_running = {u_top.u_chan3.running, u_top.u_chan2.running, u_top.u_chan1.running,
                             u_top.u_chan0.running};
  wire [3:0] chan_trained = {u_top.u_chan3.trained, u_top.u_chan2.trained, u_top.u_chan1.trained,
                             u_top.u_chan0.trained};
  wire [3:0] chan_warn    = {u_top.u_chan3.phase_warn, u_top.u_chan2.phase_warn, u_top.u_chan1.phase_warn,
                             u_top.u_chan0.phase_warn};
  wire [3:0] chan_ok      = {u_top.u_chan3.x_ok, u_top.u_chan2.x_ok, u_top.u_chan1.x_ok, u_top.u_chan0.x_ok};
  wire [11:0] chan_x [4];
  assign chan_x[0] = u_top.u_chan0.x;
  assign chan_x[1] = u_top.u_chan1.x;
  assign chan_x[2] = u_top.u_chan2.x;
  assign chan_x[3] = u_top.u_chan3.x;

  function automatic logic [11:0] adc_sample(input int c, input longint n);
    case (c)
      0:       return u_adc0.sample_at(n);
      1:       return u_adc1.sample_at(n);
      2:       return u_adc2.sample_at(n);
      default: return u_adc3.sample_at(n);
    endcase
  endfunction

  task automatic retrain_pulse(input int c);
    case (c)
      0:       force u_top.u_chan0.retrain_req = 1'b1;
      1:       force u_top.u_chan1.retrain_req = 1'b1;
      2:       force u_top.u_chan2.retrain_req = 1'b1;
      default: force u_top.u_chan3.retrain_req = 1'b1;
    endcase
    @(posedge u_top.core_clk);
    #1;
    case (c)
      0:       release u_top.u_chan0.retrain_req;
      1:       release u_top.u_chan1.retrain_req;
      2:       release u_top.u_chan2.retrain_req;
      default: release u_top.u_chan3.retrain_req;
    endcase
  endtask

  // plan
  initial begin
    int     fd, c, fields;
    longint at;
    string  line, source;

    fd = $fopen("restarts.txt", "r");
    if (fd != 0) begin
      restart_run = 1'b1;
      while ($fgets(line, fd) > 0) begin
        if (line.len() < 2 || line.substr(0, 0) == "#") continue;
        source = "";
        fields = $sscanf(line, "%d %d", at, c);
        void'($sscanf(line, "%d %d %s", at, c, source));
        if (fields != 2 || c < 0 || c > 3 || (source != "" && source != "host") ||
            (restart_at.size() > 0 && at <= restart_at[$])) begin
          fail($sformatf("restarts.txt: cannot use '%s'", line));
          continue;
        end
        restart_at.push_back(at);
        restart_chan.push_back(c);
        restart_host.push_back(source == "host");
        restarts_planned[c]++;
        if (source != "host")
          pulses_planned[c]++;
      end
      $fclose(fd);
      if (restart_at.size() == 0)
        fail("restarts.txt lists no restart");
      foreach (restart_at[i]) begin
        wait (ticking && tick >= 64'(restart_at[i]));
        if (!restart_host[i])
          retrain_pulse(restart_chan[i]);
        restarts_pulsed++;
      end
    end
  end

  // stops, training ends and their residues, counted from each channel's first run
  longint stop_tick_of [4];
  longint train_tick_of [4];

  for (genvar c = 0; c < 4; c++) begin : g_restart
    always @(posedge chan_trained[c])
      if (restart_run && ran[c]) begin
        trainings[c]++;
        train_residues[c][tick % 12] = 1'b1;
        train_tick_of[c] = longint'(tick);
      end
  end

  // A host restart must not stop its channel before the frame's request can reach the core.
  function automatic void host_stop_check(input int c, input longint at);
    int latest;
    latest = -1;
    foreach (restart_at[i])
      if (restart_chan[i] == c && restart_at[i] < at)
        latest = i;
    if (latest >= 0 && restart_host[latest] && at < restart_at[latest] + HOST_MIN)
      fail($sformatf("ADC %0d stopped %0d ticks after its RETRAIN frame, before the request can reach the core",
                     c, at - restart_at[latest]));
  endfunction

  // Sample n of a channel leaves the capture in tick n + LAT_CAPTURE, and the DDC reads inputs
  // from DECIM_SPAN ticks before a gate opens to its last tick, for a window and for a transmit
  // gate alike. A good sample, then one with x_ok low, marks a loss.
  int     run_length [4] = '{0, 0, 0, 0};
  bit     sampled [4] = '{0, 0, 0, 0};
  longint last_lost [4] = '{-1000000, -1000000, -1000000, -1000000};
  longint last_gate [4] = '{-1000000, -1000000, -1000000, -1000000};
  longint first_lost [4];

  always @(posedge u_top.core_clk)
    if (restart_run && ticking)
      for (int c = 0; c < 4; c++) begin
        longint sample;
        sample = longint'(tick) - bf_pkg::LAT_CAPTURE;

        if (ran[c] && run_length[c] > 0 && !chan_running[c]) begin
          restart_stops[c]++;
          stop_tick_of[c] = longint'(tick);
          host_stop_check(c, longint'(tick));
        end
        run_length[c] = chan_running[c] ? run_length[c] + 1 : 0;
        if (chan_running[c])
          ran[c] = 1'b1;

        // sample index
        if (chan_ok[c]) begin
          index_checked++;
          if (chan_x[c] != adc_sample(c, sample)) begin
            index_errors++;
            if (index_errors <= 10)
              $display("tb_top: FAIL at tick %0d: ADC %0d gives %03x, sample %0d is %03x", tick, c, chan_x[c],
                       sample, adc_sample(c, sample));
          end
        end

        // a plan must keep its restarts out of the gates, because the model does not flag them
        if (trm_tx_gate[c] || trm_rx_gate[c]) begin
          if (last_lost[c] >= longint'(tick) - DECIM_SPAN && !overlapped[c]) begin
            overlapped[c] = 1'b1;
            fail($sformatf("ADC %0d restart overlaps a transmit gate or window, sample %0d lost, gate open in tick %0d",
                           c, last_lost[c], tick));
          end
          last_gate[c] = longint'(tick);
        end
        if (chan_ok[c]) begin
          if (!sampled[c])
            $display("tb_top: ADC %0d first good sample %0d in tick %0d", c, sample, tick);
          if (sampled[c] && last_lost[c] == sample - 1)
            $display("tb_top: ADC %0d stopped at tick %0d, trained at %0d (residue %0d), running at %0d, samples %0d to %0d lost",
                     c, stop_tick_of[c], train_tick_of[c], train_tick_of[c] % 12, tick - run_length[c] + 1,
                     first_lost[c], last_lost[c]);
          sampled[c] = 1'b1;
        end else if (sampled[c]) begin
          if (last_lost[c] != sample - 1)
            first_lost[c] = sample;
          if (last_gate[c] >= sample && !overlapped[c]) begin
            overlapped[c] = 1'b1;
            fail($sformatf("ADC %0d restart overlaps a transmit gate or window, sample %0d lost, gate open in tick %0d",
                           c, sample, last_gate[c]));
          end
          last_lost[c] = sample;
        end

        // the monitor needs a few marks after a start
        if (run_length[c] > 48 && chan_warn[c] && !warned[c]) begin
          warned[c] = 1'b1;
          fail($sformatf("ADC %0d phase warning, quarter %0d", c, c == 0 ? u_top.u_chan0.phase :
                         c == 1 ? u_top.u_chan1.phase : c == 2 ? u_top.u_chan2.phase : u_top.u_chan3.phase));
        end
      end

  function automatic void restart_summary();
    for (int c = 0; c < 4; c++) begin
      if (restart_stops[c] != restarts_planned[c] || trainings[c] != restarts_planned[c])
        fail($sformatf("ADC %0d: %0d restarts planned, %0d stops and %0d training ends seen", c,
                       restarts_planned[c], restart_stops[c], trainings[c]));
      else
        passed++;
      if (!chan_running[c])
        fail($sformatf("ADC %0d is not running at the end", c));
      // Only pulsed restarts can reach every residue, because a host write arrives on one of the
      // five ctrl_clk edges in 12 ticks.
      if (pulses_planned[c] >= 12) begin
        if (train_residues[c] != '1)
          fail($sformatf("ADC %0d: training ended on residues %b only", c, train_residues[c]));
        else
          passed++;
      end
    end
    if (restarts_pulsed != restart_at.size())
      fail($sformatf("%0d of %0d restarts pulsed before the end", restarts_pulsed, restart_at.size()));
    if (index_checked == 0)
      fail("no capture sample was checked against its index");
    else if (index_errors != 0)
      fail($sformatf("%0d of %0d capture samples off their index", index_errors, index_checked));
    else
      passed++;
    $display("tb_top: restarts %0d %0d %0d %0d, training end residues %03x %03x %03x %03x, %0d samples on index",
             restart_stops[0], restart_stops[1], restart_stops[2], restart_stops[3], train_residues[0],
             train_residues[1], train_residues[2], train_residues[3], index_checked - index_errors);
  endfunction
`endif

  // ---------------------------------------------------------------------------------------
  // EVENTS
  // ---------------------------------------------------------------------------------------

  longint end_tick = -1;

  initial begin
    int     fd, c, k, count;
    longint at, first, to_tick;
    string  line, kind, name, file;
    real    phase_ns, drift_ppm;
    int     stops [4];
    bit     regs_pending;
    int     bank, addr, index;

    // The RAMs read their bitstream images at time 0 in no fixed order with this block, so the
    // preloads wait 1 ps to land on top of them.
    #1;
    stops = '{0, 0, 0, 0};
    regs_pending = 1'b0;
    fd = $fopen("events.txt", "r");
    if (fd == 0) begin
      fail("cannot open events.txt");
      end_tick = 0;
      time_zero_read = 1'b1;
    end else begin
      while ($fgets(line, fd) > 0) begin
        if (line.len() < 2 || line.substr(0, 0) == "#") continue;
        if ($sscanf(line, "%d %s", at, kind) != 2) begin
          fail($sformatf("events.txt: cannot parse '%s'", line));
          continue;
        end

        // time-zero setup happens before the core leaves reset
        if (at > 0 || kind == "end") begin
          time_zero_read = 1'b1;
          if (regs_pending) begin
            wait (ticking);
            ->reg_go;
            regs_pending = 1'b0;
          end
          wait (tick >= 64'(at));
        end

        if (kind == "run") begin
        end else if (kind == "reset_end") begin
          void'($sscanf(line, "%d %s %d", at, kind, reset_end));
          if (at != 0 || reset_end < 0 || reset_end > 11) fail($sformatf("events.txt: bad reset_end '%s'", line));
        end else if (kind == "adc") begin
          void'($sscanf(line, "%d %s %d %d %d %f %f", at, kind, c, first, count, phase_ns, drift_ppm));
          if (first != 0) fail("adc samples must start at index 0");
          adc_setup(c, phase_ns, drift_ppm);
          mark_edge_for(c, phase_ns);
          regs_pending = 1'b1;
        end else if (kind == "preload") begin
          void'($sscanf(line, "%d %s %s %d %s %d", at, kind, name, c, file, count));
          preload_table(name, c, file);
        end else if (kind == "preload_regs") begin
          void'($sscanf(line, "%d %s %s", at, kind, file));
          if (reload_to >= 0) reg_load = '0;
          preload_registers(file);
          regs_pending = reload_to < 0;
        end else if (kind == "pps") begin
          fork
            begin
              pps = 1'b1;
              #(1000.0 * TICK_PS);
              pps = 1'b0;
            end
          join_none
        end else if (kind == "clock_stop") begin
          // a stop from tick 0 also covers the board reset, so the ADC sends no edge from power-up
          void'($sscanf(line, "%d %s %d %d", at, kind, c, to_tick));
          if (stops[c] == 4) fail("more than four clock stops on one ADC");
          else begin
            adc_stop(c, stops[c], at == 0 ? 0.0 : tick_time(at), tick_time(to_tick));
            stops[c] = stops[c] + 1;
          end
        end else if (kind == "ref_loss") begin
          void'($sscanf(line, "%d %s %d", at, kind, to_tick));
          ref_stop_from = tick_time(at);
          ref_stop_to   = tick_time(to_tick);
        end else if (kind == "fco_error") begin
          void'($sscanf(line, "%d %s %d", at, kind, c));
          adc_fco_error(c, at);
        end else if (kind == "reset") begin
          void'($sscanf(line, "%d %s %s %d", at, kind, name, to_tick));
          reset_domain(name, to_tick);
        end else if (kind == "reload") begin
          void'($sscanf(line, "%d %s %d", at, kind, to_tick));
          reload_slice(to_tick);
          reload_run = 1'b1;
        end else if (kind == "pps_skew") begin
          void'($sscanf(line, "%d %s %d %d", at, kind, to_tick, index));
          pps_skewed(to_tick, index);
        end else if (kind == "table_upset") begin
          void'($sscanf(line, "%d %s %s %d %d %d %d", at, kind, name, c, bank, addr, index));
          table_upset(name, c, bank, addr, index, 1'b0);
        end else if (kind == "reg_upset") begin
          void'($sscanf(line, "%d %s %s %d %d", at, kind, name, c, index));
          reg_upset(name, c, index);
        end else if (kind == "upset_campaign") begin
          campaign_start(line);
        end else if (kind == "echo_upset") begin
          void'($sscanf(line, "%d %s %d %d %d", at, kind, c, first, index));
          echo_upset(c, first, index);
        end else if (kind == "end") begin
          end_tick = at;
        end else begin
          fail($sformatf("events.txt: event '%s' is not supported", kind));
        end
        if (end_tick >= 0) break;
      end
      $fclose(fd);
      time_zero_read = 1'b1;
      if (end_tick < 0) begin
        fail("events.txt has no end");
        end_tick = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // TRM PINS
  // ---------------------------------------------------------------------------------------

  // Each line of expected_trm.txt holds from its tick until the next line. The pins are
  // sampled at the edge that ends each tick.
  logic [31:0] trm_want = '0, trm_mask = '0;
  longint      trm_next_at = -1;
  logic [31:0] trm_next_want, trm_next_mask;
  int          trm_fd;
  bit          trm_bad = 1'b0;
  bit          trm_started = 1'b0;

  function automatic bit trm_read();
    string  line;
    longint at;
    while ($fgets(line, trm_fd) > 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%d %h %h", at, trm_next_want, trm_next_mask) != 3) begin
        fail($sformatf("expected_trm.txt: cannot parse '%s'", line));
        continue;
      end
      trm_next_at = at;
      return 1'b1;
    end
    trm_next_at = -1;
    return 1'b0;
  endfunction

  initial begin
    trm_fd = $fopen("expected_trm.txt", "r");
    if (trm_fd == 0)
      fail("cannot open expected_trm.txt");
    else
      void'(trm_read());
  end

  always @(posedge u_top.core_clk)
    if (ticking && trm_fd != 0) begin
      if (trm_next_at >= 0 && tick == 64'(trm_next_at)) begin
        if (trm_started) begin
          if (trm_bad) failed++;
          else         passed++;
        end
        trm_started = 1'b1;
        trm_bad     = 1'b0;
        trm_want    = trm_next_want;
        trm_mask    = trm_next_mask;
        void'(trm_read());
      end
      if ((({trm_tx_gate, trm_rx_gate, trm_cal_en, trm_atten} ^ trm_want) & trm_mask) != 32'd0 ||
          $isunknown({trm_tx_gate, trm_rx_gate, trm_cal_en, trm_atten})) begin
        if (!trm_bad)
          $display("tb_top: FAIL at tick %0d: TRM pins %08x, expected %08x mask %08x", tick,
                   {trm_tx_gate, trm_rx_gate, trm_cal_en, trm_atten}, trm_want, trm_mask);
        trm_bad = 1'b1;
      end
    end

  // ---------------------------------------------------------------------------------------
  // CONTROL OUTPUTS AND TIME COUNTER
  // ---------------------------------------------------------------------------------------

  bit x_seen = 1'b0;
  bit time_bad = 1'b0;

  // The outputs are gathered in a net first, because Icarus 13 hands an expression to $isunknown
  // with the bits above its width left over from the previous system call's result.
  wire [43:0] control_pins = {spi_miso, link_clk, link_data, trm_tx_gate, trm_rx_gate, trm_cal_en,
                              trm_atten};

  // The counter follows the tick except where expected_time.txt gives the value that a 1PPS
  // correction, holdover repair or host load steps it to.
  logic [63:0] time_offset = '0;
  longint      time_next_at = -1;
  logic [63:0] time_next_value;
  int          time_fd;

  function automatic bit time_read();
    string  line;
    longint at;
    while ($fgets(line, time_fd) > 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%d %h", at, time_next_value) != 2) begin
        fail($sformatf("expected_time.txt: cannot parse '%s'", line));
        continue;
      end
      time_next_at = at;
      return 1'b1;
    end
    time_next_at = -1;
    return 1'b0;
  endfunction

  initial begin
    time_fd = $fopen("expected_time.txt", "r");
    if (time_fd == 0)
      fail("cannot open expected_time.txt");
    else
      void'(time_read());
  end

  always @(posedge u_top.core_clk)
    if (ticking && tick > 64'd16) begin
      // Steps inside the power-up reset are taken at the first tick checked.
      while (time_next_at >= 0 && tick >= 64'(time_next_at)) begin
        time_offset = time_next_value - 64'(time_next_at);
        void'(time_read());
      end
      if (!x_seen && $isunknown(control_pins)) begin
        x_seen = 1'b1;
        fail("unknown value on a control output");
      end
      if (!time_bad && u_top.tick != tick + time_offset) begin
        time_bad = 1'b1;
        fail($sformatf("time counter reads %0d", u_top.tick));
      end
    end

  // ---------------------------------------------------------------------------------------
  // TRACE
  // ---------------------------------------------------------------------------------------

  // +trace writes channel 0's decimated, correction and aligned samples, the line descriptors
  // and the composite samples for debugging
`ifndef BF_NETLIST
  int trace_fd;

  initial
    if ($test$plusargs("trace"))
      trace_fd = $fopen("trace.txt", "w");
    else
      trace_fd = 0;

  always @(posedge u_top.core_clk)
    if (trace_fd != 0 && ticking) begin
      if (u_top.u_chan0.y_valid && u_top.u_chan0.y_ok)
        $fdisplay(trace_fd, "y %0d %0d %0d", u_top.u_chan0.y_m, $signed(u_top.u_chan0.y_i),
                  $signed(u_top.u_chan0.y_q));
      if (u_top.u_chan0.corr_valid)
        $fdisplay(trace_fd, "corr %0d %0d %0d %0d", tick, u_top.u_chan0.corr_slot,
                  $signed(u_top.u_chan0.corr_i), $signed(u_top.u_chan0.corr_q));
      if (u_top.a_valid[0] && u_top.a_in[0])
        $fdisplay(trace_fd, "a %0d %0d %0d %0d", tick, $signed(u_top.a_i[0]), $signed(u_top.a_q[0]),
                  u_top.a_flag[0]);
      if (u_top.u_chan0.tr_we)
        $fdisplay(trace_fd, "tr %0d %0d %0d %08x", tick, u_top.u_chan0.tr_slot, u_top.u_chan0.tr_word,
                  u_top.u_chan0.tr_data);
      if (u_top.ln_push)
        $fdisplay(trace_fd, "ln %0d slot %0d ustart %0d len %0d banks %02x count %0d", tick, u_top.sq_slot,
                  u_top.sq_ustart, u_top.sq_len, u_top.sq_banks, u_top.sq_count);
      if (u_top.s_valid)
        $fdisplay(trace_fd, "s %0d %0d %0d %0d %0d %0d", tick, u_top.s_slot, $signed(u_top.s_i),
                  $signed(u_top.s_q), u_top.s_first, u_top.s_last);
    end
`endif

  // ---------------------------------------------------------------------------------------
  // RATES
  // ---------------------------------------------------------------------------------------

  // +rates counts each channel's capture samples and DDC outputs in the ticks its receive gate is
  // high, and times them in simulated time, and takes the link's sample words and their line spans
  // from link_rx. The run fails below 120 MSPS into a channel, 60 MSPS complex out of its DDC or
  // 3.84 Gb/s of link payload. The 1 ppm tolerance covers the picosecond rounding of the clock
  // models, far below any lost sample or idle word.
  localparam real ADC_RATE  = 120.0e6;
  localparam real DDC_RATE  = 60.0e6;
  localparam real LINK_RATE = 3.84e9;
  localparam real RATE_TOL  = 1.0e-6;

  bit rate_run = 1'b0;

  initial rate_run = $test$plusargs("rates");

`ifdef BF_NETLIST
  function automatic void rate_summary();
    fail("rate counters need the RTL hooks");
  endfunction
`else
  longint  gate_samples [4] = '{0, 0, 0, 0};
  longint  gate_outputs [4] = '{0, 0, 0, 0};
  longint  gate_count [4] = '{0, 0, 0, 0};
  realtime gate_time [4] = '{0.0, 0.0, 0.0, 0.0};
  realtime gate_from [4];
  bit      gate_open [4] = '{0, 0, 0, 0};

  wire [3:0] chan_y_valid = {u_top.u_chan3.y_valid, u_top.u_chan2.y_valid, u_top.u_chan1.y_valid,
                             u_top.u_chan0.y_valid};

  always @(posedge u_top.core_clk)
    if (rate_run && ticking)
      for (int c = 0; c < 4; c++) begin
        if (trm_rx_gate[c] && !gate_open[c]) begin
          gate_from[c] = $realtime;
          gate_count[c]++;
        end else if (!trm_rx_gate[c] && gate_open[c])
          gate_time[c] += $realtime - gate_from[c];
        gate_open[c] = trm_rx_gate[c];
        if (trm_rx_gate[c]) begin
          if (chan_ok[c])       gate_samples[c]++;
          if (chan_y_valid[c])  gate_outputs[c]++;
        end
      end

  function automatic void rate_summary();
    real adc_rate, ddc_rate, link_rate;
    for (int c = 0; c < 4; c++) begin
      if (gate_open[c] || gate_time[c] == 0.0) begin
        fail($sformatf("ADC %0d: no closed receive gate to time", c));
        continue;
      end
      adc_rate = real'(gate_samples[c]) / (gate_time[c] * 1.0e-12);
      ddc_rate = real'(gate_outputs[c]) / (gate_time[c] * 1.0e-12);
      $display("tb_top: rate ADC %0d: %0d gates, %0.3f us open, %0d samples in (%0.4f MSPS), %0d DDC outputs (%0.4f MSPS complex)",
               c, gate_count[c], gate_time[c] / 1.0e6, gate_samples[c], adc_rate / 1.0e6, gate_outputs[c],
               ddc_rate / 1.0e6);
      if (adc_rate < ADC_RATE * (1.0 - RATE_TOL) || ddc_rate < DDC_RATE * (1.0 - RATE_TOL))
        fail($sformatf("ADC %0d runs below %0.0f MSPS in or %0.0f MSPS out", c, ADC_RATE / 1.0e6,
                       DDC_RATE / 1.0e6));
      else
        passed++;
    end
    if (u_link.sample_span == 0.0) begin
      fail("link: no line's samples to time");
      return;
    end
    link_rate = 32.0 * real'(u_link.sample_words) / (u_link.sample_span * 1.0e-12);
    $display("tb_top: rate link: %0d sample words in %0.3f us of line spans, payload %0.5f Gb/s",
             u_link.sample_words, u_link.sample_span / 1.0e6, link_rate / 1.0e9);
    if (link_rate < LINK_RATE * (1.0 - RATE_TOL))
      fail($sformatf("link payload below %0.2f Gb/s", LINK_RATE / 1.0e9));
    else
      passed++;
  endfunction
`endif

  // ---------------------------------------------------------------------------------------
  // END OF RUN
  // ---------------------------------------------------------------------------------------

  // +stop=<tick> ends a short run there, for the four-state smoke run in Icarus: only the reset,
  // the time counter, the control outputs and the SPI frames played so far are checked.
  longint stop_tick = -1;

  initial begin
    int     stop_arg;
    longint limit;

    // variable initializers run at time 0 in no fixed order with this block
    #1;
    if ($value$plusargs("stop=%d", stop_arg))
      stop_tick = stop_arg;
    if (stop_tick < 0) begin
      wait (end_tick >= 0);
      limit = end_tick;
    end else
      limit = stop_tick;
    fork
      wait (ticking && tick >= 64'(limit));
      begin
        #(ORIGIN + (real'(limit) + 2000.0) * TICK_PS);
        fail("time-out: the core never reached the end tick");
      end
    join_any
    disable fork;

    passed += spi_frames - spi_errors;
    failed += spi_errors;
    if (!x_seen)   passed++;
    if (!time_bad) passed++;
    if (stop_tick < 0) begin
      if (!spi_done) fail("SPI frames left over at the end of the run");
      if (!trm_started) fail("no TRM pin state was checked");
      else if (trm_bad) failed++;
      else              passed++;
      if (trm_next_at >= 0) fail("expected_trm.txt has states after the end of the run");
      if (restart_run) restart_summary();
      if (camp_on) campaign_summary();
      if (reload_run) reload_summary();
      if (up_kind.size() > 0 || reg_upsets > 0 || echo_upsets > 0 || walk_run) upset_summary();
      run_done = 1'b1;
      #1;
      passed += link_matched;
      grid_summary();
`ifndef BF_NETLIST
      if (gear_starts == 0) fail("no start of the link gearboxes was checked");
`endif
      if (rate_run) rate_summary();
    end

    $display("tb_top: %0d link words, %0d SPI frames (%0d wrong), end at tick %0d", link_matched,
             spi_frames, spi_errors, tick);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_top: FAIL");
    $finish;
  end

endmodule

`default_nettype wire
