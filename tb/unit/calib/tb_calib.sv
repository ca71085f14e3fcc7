// Unit testbench of the calibration unit, driven from model-generated files and logging every output.
`default_nettype none

module tb_calib;

  localparam int MAX_EVENTS = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4.166 clk = ~clk;

  // DUT PORTS
  logic               y_valid = 1'b0;
  logic signed [15:0] y_i = '0, y_q = '0;
  logic [31:0]        y_m = '0;
  logic               y_ok = 1'b0;
  logic               started = 1'b0;   // first sample driven
  logic               tx_valid, rx_valid;
  logic [31:0]        tx_start, rx_start;
  logic [15:0]        tx_len, rx_len;
  logic [2:0]         tx_slot, rx_slot;
  logic [7:0]         tx_banks, rx_banks;
  logic               tx_done, rx_done;
  logic [1:0][31:0]   prm_tone_ftw, prm_tone_ref;
  logic [1:0][10:0]   prm_tone_len, prm_replica_len;
  logic               corr_valid;
  logic [2:0]         corr_slot;
  logic signed [17:0] corr_i, corr_q;
  logic               tr_we;
  logic [2:0]         tr_slot, tr_word;
  logic [31:0]        tr_data;
  logic [7:0]         fl_set;
  logic [2:0]         fl_slot;
  logic               tone_mp_req = 1'b0, tone_mp_we = 1'b0, tone_mp_ack;
  logic [9:0]         tone_mp_addr = '0;
  logic [34:0]        tone_mp_wcode = '0, tone_mp_rcode;
  logic               rep_mp_req = 1'b0, rep_mp_we = 1'b0, rep_mp_ack;
  logic [10:0]        rep_mp_addr = '0;
  logic [34:0]        rep_mp_wcode = '0, rep_mp_rcode;
  logic [1:0]         ecc_single, ecc_double;

  calib #(.TONE_INIT("rtl/calib_tone_table.mem")) dut (.*);

  // EVENT QUEUES
  logic [31:0] ev_start   [2][MAX_EVENTS];
  logic [15:0] ev_len     [2][MAX_EVENTS];
  logic [2:0]  ev_slot    [2][MAX_EVENTS];
  logic [7:0]  ev_banks   [2][MAX_EVENTS];
  logic [31:0] ev_present [2][MAX_EVENTS];
  int          ev_count   [2];
  int          ev_next    [2];

  task automatic read_events(input string path, input int kind);
    int fd, code, count;
    logic [31:0] start, present;
    logic [15:0] len;
    int          slot;
    logic [7:0]  banks;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    code = $fscanf(fd, "%d\n", count);
    if (code != 1 || count > MAX_EVENTS) $fatal(1, "%s: bad event count", path);
    ev_count[kind] = count;
    for (int e = 0; e < count; e++) begin
      code = $fscanf(fd, "%h %h %d %h %h\n", start, len, slot, banks, present);
      if (code != 5) $fatal(1, "%s: event %0d unparsed", path, e);
      ev_start[kind][e]   = start;
      ev_len[kind][e]     = len;
      ev_slot[kind][e]    = 3'(slot);
      ev_banks[kind][e]   = banks;
      ev_present[kind][e] = present;
    end
    $fclose(fd);
  endtask

  // An event is shown from its present time until the unit reports it done.
  function automatic logic shown(input int kind, input logic [31:0] m);
    int e;
    e = ev_next[kind];
    return started && e < ev_count[kind] && $signed(m - ev_present[kind][e]) >= 0;
  endfunction

  always_comb begin
    tx_valid = shown(0, y_m);
    tx_start = ev_start[0][ev_next[0]];
    tx_len   = ev_len[0][ev_next[0]];
    tx_slot  = ev_slot[0][ev_next[0]];
    tx_banks = ev_banks[0][ev_next[0]];
    rx_valid = shown(1, y_m);
    rx_start = ev_start[1][ev_next[1]];
    rx_len   = ev_len[1][ev_next[1]];
    rx_slot  = ev_slot[1][ev_next[1]];
    rx_banks = ev_banks[1][ev_next[1]];
  end

  // OUTPUT LOG
  int          log_fd;
  int          errors = 0;
  logic        tone_mp_waiting = 1'b0, rep_mp_waiting = 1'b0;

  // MAINTENANCE ANSWERS
  // The first acknowledge after a read request is taken as its answer, as the scrubber does. An
  // acknowledge with no read waiting is an error.
  always @(posedge clk) begin
    if (!rst) begin
      if (tone_mp_ack && tone_mp_waiting) $fdisplay(log_fd, "M T %09x", tone_mp_rcode);
      if (rep_mp_ack && rep_mp_waiting) $fdisplay(log_fd, "M R %09x", rep_mp_rcode);
      if ((tone_mp_ack && !tone_mp_waiting) || (rep_mp_ack && !rep_mp_waiting)) begin
        $display("tb_calib: maintenance acknowledge without a read (tone %b, replica %b)", tone_mp_ack, rep_mp_ack);
        errors <= errors + 1;
      end
      if (tone_mp_req && !tone_mp_we) tone_mp_waiting <= 1'b1;
      else if (tone_mp_ack)           tone_mp_waiting <= 1'b0;
      if (rep_mp_req && !rep_mp_we) rep_mp_waiting <= 1'b1;
      else if (rep_mp_ack)          rep_mp_waiting <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (corr_valid) $fdisplay(log_fd, "C %0d %0d %0d", corr_slot, corr_i, corr_q);
      if (tr_we) $fdisplay(log_fd, "T %0d %0d %08x", tr_slot, tr_word, tr_data);
      if (fl_set != '0) $fdisplay(log_fd, "F %0d %0d", fl_slot, fl_set);
      if (ecc_single != '0) $fdisplay(log_fd, "E single %0d", ecc_single);
      if (ecc_double != '0) $fdisplay(log_fd, "E double %0d", ecc_double);
    end
  end

  // No control output may be unknown once reset has been applied. The outputs are gathered in a
  // variable first, because Icarus 13 reports $isunknown of a long concatenation as true.
  logic [17:0] controls;

  assign controls = {corr_valid, tr_we, fl_set, rx_done, tx_done, tone_mp_ack, rep_mp_ack, ecc_single, ecc_double};

  always @(posedge clk) begin
    if (!rst && $isunknown(controls)) begin
      $display("tb_calib: unknown control output at y_m %08x", y_m);
      errors <= errors + 1;
    end
  end

  // EVENT HANDSHAKE
  // An event must be done before its last sample is 200 samples old.
  always @(posedge clk) begin
    if (!rst) begin
      if (tx_done) begin
        $fdisplay(log_fd, "D tx %0d", ev_next[0]);
        ev_next[0] <= ev_next[0] + 1;
      end else if (late(0)) begin
        $display("tb_calib: tx event %0d never done", ev_next[0]);
        errors <= errors + 1;
        ev_next[0] <= ev_next[0] + 1;
      end
      if (rx_done) begin
        $fdisplay(log_fd, "D rx %0d", ev_next[1]);
        ev_next[1] <= ev_next[1] + 1;
      end else if (late(1)) begin
        $display("tb_calib: rx event %0d never done", ev_next[1]);
        errors <= errors + 1;
        ev_next[1] <= ev_next[1] + 1;
      end
    end
  end

  function automatic logic late(input int kind);
    int e;
    e = ev_next[kind];
    return started && e < ev_count[kind] && $signed(y_m - (ev_start[kind][e] + 32'(ev_len[kind][e]) + 32'd200)) > 0;
  endfunction

  // STIMULUS
  initial begin
    int fd, code, samples;
    logic [31:0] m;
    logic [15:0] si, sq;
    int ok, op, table_id, we;
    logic [10:0] addr;
    logic [34:0] wcode;
    logic [31:0] ftw, ref_word;
    logic [10:0] tone_len, replica_len;
    string dir;

    if (!$value$plusargs("dir=%s", dir)) dir = "build/calib/unit";
    read_events({dir, "/tx.txt"}, 0);
    read_events({dir, "/rx.txt"}, 1);
    ev_next[0] = 0;
    ev_next[1] = 0;

    fd = $fopen({dir, "/prm.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open prm.txt");
    for (int b = 0; b < 2; b++) begin
      code = $fscanf(fd, "%h %h %h %h\n", ftw, tone_len, ref_word, replica_len);
      if (code != 4) $fatal(1, "prm.txt line %0d unparsed", b + 1);
      prm_tone_ftw[b]    = ftw;
      prm_tone_len[b]    = tone_len;
      prm_tone_ref[b]    = ref_word;
      prm_replica_len[b] = replica_len;
    end
    $fclose(fd);

    log_fd = $fopen({dir, "/rtl.txt"}, "w");
    fd = $fopen({dir, "/samples.txt"}, "r");
    if (fd == 0 || log_fd == 0) $fatal(1, "cannot open samples.txt or rtl.txt");
    code = $fscanf(fd, "%d\n", samples);

    repeat (5) @(posedge clk);
    #1 rst = 1'b0;
    repeat (3) @(posedge clk);

    for (int n = 0; n < samples; n++) begin
      code = $fscanf(fd, "%h %h %h %d %d %d %d %h %h\n", m, si, sq, ok, op, table_id, we, addr, wcode);
      if (code != 9) $fatal(1, "samples.txt line %0d unparsed", n + 2);

      // cycle A: the sample
      #1;
      y_valid = 1'b1;
      y_m     = m;
      y_i     = si;
      y_q     = sq;
      y_ok    = ok[0];
      started = 1'b1;
      @(posedge clk);

      // cycle B: a table operation, if any
      #1;
      y_valid = 1'b0;
      if (op != 0 && table_id == 1) begin
        tone_mp_req   = 1'b1;
        tone_mp_we    = we[0];
        tone_mp_addr  = addr[9:0];
        tone_mp_wcode = wcode;
      end
      if (op != 0 && table_id == 2) begin
        rep_mp_req   = 1'b1;
        rep_mp_we    = we[0];
        rep_mp_addr  = addr;
        rep_mp_wcode = wcode;
      end
      @(posedge clk);
      #1;
      tone_mp_req = 1'b0;
      rep_mp_req  = 1'b0;
    end
    $fclose(fd);
    repeat (400) @(posedge clk);
    $fdisplay(log_fd, "END %0d", errors);
    $fclose(log_fd);
    $finish;
  end

endmodule

`default_nettype wire
