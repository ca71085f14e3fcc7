// Table maintenance bus: host table reads and writes, and the background SECDED scrubber.
`default_nettype none

module scrubber
  import bf_regmap_pkg::*;
#(
  parameter int TIMEOUT = 31,              // core cycles a port may take to answer a read
  parameter int QUIET   = 31               // core cycles after a write before the next request, 1 or more
) (
  input  logic                            clk,        // core_clk
  input  logic                            rst,        // asynchronous, active high
  input  logic                            scrub_en,

  // HOST TABLE ACCESS
  input  logic                            tq_valid,
  input  logic                            tq_write,
  input  logic [5:0]                      tq_table,
  input  logic [TAB_AW_MAX-1:0]           tq_addr,
  input  logic [31:0]                     tq_wdata,
  output logic                            ts_valid,
  output logic                            ts_ok,
  output logic [31:0]                     ts_rdata,

  // MAINTENANCE PORTS (address and write code shared, request per table)
  output logic [NTAB-1:0]                 mp_req,
  output logic                            mp_we,
  output logic [TAB_AW_MAX-1:0]           mp_addr,
  output logic [TAB_CW_MAX-1:0]           mp_wcode,
  input  logic [NTAB-1:0]                 mp_ack,     // reads only, a write's is ignored
  input  logic [NTAB-1:0][TAB_CW_MAX-1:0] mp_rcode,

  // EVENTS
  output logic                            sc_single,
  output logic                            sc_double,
  output logic [16:0]                     sc_where,   // {bank, host address}
  output logic                            sc_pass
);

  localparam int CIW   = NCLASS > 1 ? $clog2(NCLASS) : 1;
  localparam int COUNT = TIMEOUT > QUIET ? TIMEOUT : QUIET;

  typedef enum logic [2:0] {M_IDLE, M_WAIT, M_DECODE, M_CHECK, M_ENCODE, M_WRITE, M_QUIET} state_t;
  state_t state;

  // HOST REQUEST HOLD
  logic                  host_pending;
  logic                  host_write;
  logic [5:0]            host_table;
  logic [TAB_AW_MAX-1:0] host_addr;
  logic [31:0]           host_wdata;

  // CURRENT OPERATION
  logic                  by_host;
  logic [5:0]            table_id;
  logic [TAB_AW_MAX-1:0] word;
  logic [CIW-1:0]        cls;
  logic [5:0]            scrub_table;
  logic [TAB_AW_MAX-1:0] scrub_word;
  logic [$clog2(COUNT + 1)-1:0] wait_count;
  logic                  timed_out;   // a port answer is now later than TIMEOUT

  // CODECS
  // Reads are decoded by one decoder of the widest class. The port's code word is moved into that
  // layout on the way in (data zero-extended, check bits and overall parity at their places), which
  // gives the same syndrome, and the class sets the last known position and the data mask.
  localparam int DMAX = TAB_DW_MAX;
  localparam int PMAX = TAB_CW_MAX - TAB_DW_MAX - 1;

  function automatic int wide_pos(int t, int j);
    if (j < tab_dw(t))          return j;
    if (j < tab_cw(t) - 1)      return DMAX + j - tab_dw(t);
    return TAB_CW_MAX - 1;
  endfunction

  function automatic logic [DMAX-1:0] taps(int k);
    logic [DMAX-1:0] mask;
    for (int j = 0; j < DMAX; j++) mask[j] = ((secded_pkg::pos(j) >> k) & 1) != 0;
    return mask;
  endfunction

  logic [TAB_CW_MAX-1:0] rcode;
  logic [TAB_CW_MAX-1:0] rcode_d;
  logic [TAB_DW_MAX-1:0] enc_data;
  logic [TAB_CW_MAX-1:0] enc_code  [NCLASS];

  for (genvar k = 0; k < NCLASS; k++) begin : g_codec
    localparam int DW = class_dw(k);
    localparam int CW = class_cw(k);
    logic [CW-1:0] code;
    secded_enc #(.DW(DW)) encoder (.data(enc_data[DW-1:0]), .code(code));
    assign enc_code[k] = TAB_CW_MAX'(code);
  end

  // The syndrome and parity are registered in the decode cycle, and the correction is finished in the
  // check cycle from them and the held code word. Syndromes below the class's code width name a bit
  // and are known.
  function automatic logic [NCLASS*(PMAX+1)-1:0] known_limits();
    for (int k = 0; k < NCLASS; k++) known_limits[k * (PMAX + 1) +: PMAX + 1] = (PMAX + 1)'(class_cw(k));
  endfunction

  function automatic logic [NCLASS*DMAX-1:0] class_masks();
    for (int k = 0; k < NCLASS; k++) class_masks[k * DMAX +: DMAX] = DMAX'((64'd1 << class_dw(k)) - 1);
  endfunction

  localparam logic [NCLASS*(PMAX+1)-1:0] KNOWN_LIMITS = known_limits();
  localparam logic [NCLASS*DMAX-1:0]     CLASS_MASKS  = class_masks();

  logic [PMAX-1:0] syndrome_d;
  logic            parity_d;
  logic [PMAX-1:0] syndrome;
  logic            parity;
  logic [PMAX:0]   known_limit;
  logic [DMAX-1:0] class_mask;
  logic            known;
  logic [DMAX-1:0] flip;
  logic [DMAX-1:0] dec_data;
  logic            dec_single;
  logic            dec_double;

  for (genvar k = 0; k < PMAX; k++) begin : g_syndrome
    localparam logic [DMAX-1:0] TAPS = taps(k);
    assign syndrome_d[k] = rcode[DMAX+k] ^ ^(rcode[DMAX-1:0] & TAPS);
  end

  assign parity_d = ^rcode;

  // The class masks follow the class every cycle. The class is set in the idle cycle, at least three
  // cycles before the check cycle uses them. They are three copies reloaded every cycle, because a
  // wrong mask in the check cycle writes back a wrong word with a valid code.
  logic [PMAX:0]   known_limit_next;
  logic [DMAX-1:0] class_mask_next;

  always_comb begin
    known_limit_next = '0;
    class_mask_next  = '0;
    for (int k = 0; k < NCLASS; k++)
      if (cls == CIW'(k)) begin
        known_limit_next = KNOWN_LIMITS[k * (PMAX + 1) +: PMAX + 1];
        class_mask_next  = CLASS_MASKS[k * DMAX +: DMAX];
      end
  end

  tmr_reload_reg #(.W(PMAX + 1 + DMAX), .INIT('0)) mask_reg (
    .clk, .rst, .en(int'(cls) < NCLASS), .d({known_limit_next, class_mask_next}),
    .q({known_limit, class_mask}));

  for (genvar j = 0; j < DMAX; j++) begin : g_flip
    localparam int POS = secded_pkg::pos(j);
    assign flip[j] = parity && int'(syndrome) == POS;
  end

  assign known      = {1'b0, syndrome} < known_limit;
  assign dec_data   = (rcode[DMAX-1:0] ^ flip) & class_mask;
  assign dec_single = parity && known;
  assign dec_double = (!parity && syndrome != '0) || (parity && !known);

  logic [TAB_CW_MAX-1:0] code_q;

  // PORT SELECT
  // The table of the current operation is held one-hot, so the request, acknowledge and read code
  // need no index decode in their own cycle. The acknowledges come from ports all over the die, so the
  // selected one is registered (ack) together with the code word before the state machine sees it.
  logic [NTAB-1:0] port;
  logic [5:0]      next_table;
  logic [NTAB-1:0] next_port;
  logic            ack;

  assign next_table = host_pending ? host_table : scrub_table;

  always_comb
    for (int t = 0; t < NTAB; t++) next_port[t] = next_table == 6'(t);

  function automatic logic [TAB_CW_MAX-1:0] widen(int t, logic [TAB_CW_MAX-1:0] code);
    widen = '0;
    for (int j = 0; j < TAB_CW_MAX; j++)
      if (j < tab_cw(t)) widen[wide_pos(t, j)] = code[j];
  endfunction

  logic [NTAB-1:0][TAB_CW_MAX-1:0] wide_rcode;

  for (genvar t = 0; t < NTAB; t++) begin : g_port
    assign wide_rcode[t] = widen(t, mp_rcode[t]);
  end

  always_comb begin
    rcode_d = '0;
    for (int t = 0; t < NTAB; t++) rcode_d |= port[t] ? wide_rcode[t] : '0;
  end

  // TABLE CONSTANTS
  // Per-table masks are kept as constant vectors indexed by the table, because synthesis otherwise shares
  // the subtraction of each table's expression behind the table multiplexer and builds a carry chain.
  localparam int AW = TAB_AW_MAX;

  function automatic logic [NTAB*AW-1:0] table_lasts();
    for (int t = 0; t < NTAB; t++) table_lasts[t * AW +: AW] = AW'((tab_depth(t) << tab_banked(t)) - 1);
  endfunction

  function automatic logic [NTAB*AW-1:0] depth_masks();
    for (int t = 0; t < NTAB; t++) depth_masks[t * AW +: AW] = AW'(tab_depth(t) - 1);
  endfunction

  function automatic logic [NTAB*AW-1:0] bank_masks();
    for (int t = 0; t < NTAB; t++) bank_masks[t * AW +: AW] = tab_banked(t) ? AW'(1) << (tab_aw(t) - 1) : '0;
  endfunction

  function automatic logic [NTAB*DMAX-1:0] data_masks();
    for (int t = 0; t < NTAB; t++) data_masks[t * DMAX +: DMAX] = DMAX'((64'd1 << tab_dw(t)) - 1);
  endfunction

  localparam logic [NTAB*AW-1:0]   TABLE_LASTS = table_lasts();
  localparam logic [NTAB*AW-1:0]   DEPTH_MASKS = depth_masks();
  localparam logic [NTAB*AW-1:0]   BANK_MASKS  = bank_masks();
  localparam logic [NTAB*DMAX-1:0] DATA_MASKS  = data_masks();

  // WALK
  // The last word of the table under scrub is held with the table, and the compare with it is registered.
  // The walk position moves at most once in five cycles, so the flag is always current when the walk
  // moves on.
  logic                  last_word;
  logic [TAB_AW_MAX-1:0] scrub_last;   // last word of scrub_table
  logic [TAB_AW_MAX-1:0] next_last;    // last word of the table after it

  always_comb begin
    next_last = TABLE_LASTS[0 +: AW];
    for (int t = 0; t < NTAB - 1; t++)
      if (scrub_table == 6'(t)) next_last = TABLE_LASTS[(t + 1) * AW +: AW];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) last_word <= 1'b0;
    else     last_word <= scrub_word == scrub_last;

  logic [15:0] where_addr;
  logic        where_bank;
  logic [AW-1:0] depth_mask;
  logic [AW-1:0] bank_mask;

  always_comb begin
    depth_mask = '0;
    bank_mask  = '0;
    for (int t = 0; t < NTAB; t++)
      if (table_id == 6'(t)) begin
        depth_mask = DEPTH_MASKS[t * AW +: AW];
        bank_mask  = BANK_MASKS[t * AW +: AW];
      end
    where_addr = tab_base(int'(table_id)) | 16'(word & depth_mask);
    where_bank = |(word & bank_mask);
  end

  logic [DMAX-1:0] host_mask;

  always_comb begin
    host_mask = '0;
    for (int t = 0; t < NTAB; t++)
      if (host_table == 6'(t)) host_mask = DATA_MASKS[t * DMAX +: DMAX];
  end

  // NEXT STATE
  state_t                       state_next;
  logic                         host_pending_next;
  logic                         host_write_next;
  logic [5:0]                   host_table_next;
  logic [TAB_AW_MAX-1:0]        host_addr_next;
  logic                         by_host_next;
  logic [5:0]                   table_id_next;
  logic [TAB_AW_MAX-1:0]        word_next;
  logic [CIW-1:0]               cls_next;
  logic [5:0]                   scrub_table_next;
  logic [TAB_AW_MAX-1:0]        scrub_last_next;
  logic [TAB_AW_MAX-1:0]        scrub_word_next;
  logic [$clog2(COUNT + 1)-1:0] wait_count_next;
  logic                         timed_out_next;
  logic [NTAB-1:0]              port_next;
  logic                         ack_next;
  logic [TAB_CW_MAX-1:0]        rcode_next;
  logic [PMAX-1:0]              syndrome_next;
  logic                         parity_next;
  logic [TAB_CW_MAX-1:0]        code_q_next;
  logic [NTAB-1:0]              mp_req_next;
  logic                         mp_we_next;
  logic [TAB_AW_MAX-1:0]        mp_addr_next;
  logic [TAB_CW_MAX-1:0]        mp_wcode_next;
  logic                         ts_valid_next;
  logic                         ts_ok_next;
  logic [31:0]                  ts_rdata_next;
  logic                         sc_single_next;
  logic                         sc_double_next;
  logic [16:0]                  sc_where_next;
  logic                         sc_pass_next;

  always_comb begin
    state_next        = state;
    host_pending_next = host_pending;
    host_write_next   = host_write;
    host_table_next   = host_table;
    host_addr_next    = host_addr;
    by_host_next      = by_host;
    table_id_next     = table_id;
    word_next         = word;
    cls_next          = cls;
    scrub_table_next  = scrub_table;
    scrub_last_next   = scrub_last;
    scrub_word_next   = scrub_word;
    wait_count_next   = wait_count;
    timed_out_next    = timed_out;
    port_next         = port;
    ack_next          = ack;
    rcode_next        = rcode;
    syndrome_next     = syndrome;
    parity_next       = parity;
    code_q_next       = code_q;
    mp_we_next        = mp_we;
    mp_addr_next      = mp_addr;
    mp_wcode_next     = mp_wcode;
    ts_ok_next        = ts_ok;
    ts_rdata_next     = ts_rdata;
    sc_where_next     = sc_where;

    mp_req_next    = '0;
    ts_valid_next  = 1'b0;
    sc_single_next = 1'b0;
    sc_double_next = 1'b0;
    sc_pass_next   = 1'b0;

    // The code word is taken in every waiting cycle up to the acknowledge, so the acknowledge does not
    // drive its enables in its own cycle. The last one taken is that of the acknowledge cycle.
    ack_next = state == M_WAIT && |(mp_ack & port);
    if (state == M_WAIT && !ack) rcode_next = rcode_d;

    if (tq_valid) begin
      host_pending_next = 1'b1;
      host_write_next   = tq_write;
      host_table_next   = tq_table;
      host_addr_next    = tq_addr;
    end

    case (state)
      // The host goes first between words. A scrub word holds the port from its read to its write-back.
      // A read is requested from here, so the registered acknowledge costs no cycle.
      M_IDLE: begin
        port_next       = next_port;
        wait_count_next = '0;
        timed_out_next  = 1'b0;
        if (host_pending) begin
          host_pending_next = 1'b0;
          by_host_next      = 1'b1;
          table_id_next     = host_table;
          word_next         = host_addr;
          cls_next          = CIW'(tab_class(int'(host_table)));
          if (host_write) begin
            state_next = M_ENCODE;
          end else begin
            mp_req_next  = next_port;
            mp_we_next   = 1'b0;
            mp_addr_next = host_addr;
            state_next   = M_WAIT;
          end
        end else if (scrub_en) begin
          by_host_next  = 1'b0;
          table_id_next = scrub_table;
          word_next     = scrub_word;
          cls_next      = CIW'(tab_class(int'(scrub_table)));
          mp_req_next   = next_port;
          mp_we_next    = 1'b0;
          mp_addr_next  = scrub_word;
          state_next    = M_WAIT;
        end
      end
      // A port may answer TIMEOUT cycles after it sees the request, and ack follows one cycle later.
      M_WAIT: begin
        wait_count_next = wait_count + 1'b1;
        timed_out_next  = wait_count == $bits(wait_count)'(TIMEOUT);
        if (ack) begin
          state_next = M_DECODE;
        end else if (timed_out) begin
          // No answer: the host is refused, the scrubber skips the word.
          if (by_host) begin
            ts_valid_next = 1'b1;
            ts_ok_next    = 1'b0;
            ts_rdata_next = '0;
          end
          state_next = M_IDLE;
        end
      end
      M_DECODE: begin
        syndrome_next = syndrome_d;
        parity_next   = parity_d;
        state_next    = M_CHECK;
      end
      M_CHECK: begin
        if (by_host) begin
          ts_valid_next = 1'b1;
          ts_ok_next    = 1'b1;
          ts_rdata_next = 32'(dec_data);
          state_next    = M_IDLE;
        end else if (dec_single) begin
          sc_single_next = 1'b1;
          state_next     = M_ENCODE;
        end else begin
          if (dec_double) begin
            sc_double_next = 1'b1;
            sc_where_next  = {where_bank, where_addr};
          end
          state_next = M_IDLE;
        end
      end
      M_ENCODE: begin
        code_q_next = enc_code[cls];
        state_next  = M_WRITE;
      end
      M_WRITE: begin
        mp_req_next     = port;
        mp_we_next      = 1'b1;
        mp_addr_next    = word;
        mp_wcode_next   = code_q;
        wait_count_next = '0;
        if (by_host) begin
          ts_valid_next = 1'b1;
          ts_ok_next    = 1'b1;
          ts_rdata_next = '0;
        end
        state_next = M_QUIET;
      end
      // A port that wrongly acknowledges a write returns the word it replaced. The bus waits until
      // such an acknowledge has passed, because the next read would otherwise take it as its answer.
      default: begin
        wait_count_next = wait_count + 1'b1;
        if (wait_count == $bits(wait_count)'(QUIET - 1)) state_next = M_IDLE;
      end
    endcase

    // NEXT SCRUB WORD
    // The walk moves on once a scrub word is finished, whatever its outcome.
    if (!by_host && ((state == M_CHECK && !dec_single) || state == M_WRITE ||
                     (state == M_WAIT && !ack && timed_out))) begin
      if (last_word) begin
        scrub_word_next = '0;
        scrub_last_next = next_last;
        if (scrub_table == 6'(NTAB - 1)) begin
          scrub_table_next = '0;
          sc_pass_next     = 1'b1;
        end else begin
          scrub_table_next = scrub_table + 6'd1;
        end
      end else begin
        scrub_word_next = scrub_word + 1'b1;
      end
    end
  end

  // VOTED CONTROL
  // The operation, the host request, the answer flags and the port request are voted, because one
  // upset there can write a table word or answer the host twice. Code words and events stay
  // single, an upset there gives one bit in error or one wrong event.
  logic [2:0] state_q;

  localparam int VW = 3 * TAB_AW_MAX + 2 * NTAB + CIW + $bits(wait_count) + PMAX + 18;

  tmr_reg #(.W(VW), .INIT('0)) control_reg (
    .clk, .rst, .en(1'b1),
    .d({ts_ok_next, ts_valid_next, 3'(state_next),
        host_pending_next, host_write_next, host_table_next, host_addr_next, by_host_next,
        word_next, cls_next, wait_count_next, timed_out_next, port_next, ack_next, syndrome_next,
        parity_next, mp_req_next, mp_we_next, mp_addr_next}),
    .q({ts_ok, ts_valid, state_q, host_pending, host_write, host_table,
        host_addr, by_host, word, cls, wait_count, timed_out, port, ack, syndrome, parity, mp_req,
        mp_we, mp_addr}));

  assign state = state_t'(state_q);

  // The held write data stays single like the host crossing in front of it.
  always_ff @(posedge clk or posedge rst)
    if (rst)           host_wdata <= '0;
    else if (tq_valid) host_wdata <= tq_wdata;

  // The encoder input is three copies without voted feedback, read only in M_ENCODE right after
  // the load that precedes it. The copies also load in every other M_IDLE cycle, which repairs an
  // upset copy within one word of the walk and keeps the vote off the correction path.
  tmr_reload_reg #(.W(TAB_DW_MAX), .INIT('0)) enc_reg (
    .clk, .rst, .en(state == M_IDLE || (state == M_CHECK && !by_host && dec_single)),
    .d(state == M_CHECK ? dec_data : host_wdata[TAB_DW_MAX-1:0] & host_mask), .q(enc_data));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      table_id    <= '0;
      scrub_table <= '0;
      scrub_last  <= TABLE_LASTS[0 +: AW];
      scrub_word  <= '0;
      rcode       <= '0;
      code_q      <= '0;
      mp_wcode    <= '0;
      ts_rdata    <= '0;
      sc_single   <= 1'b0;
      sc_double   <= 1'b0;
      sc_where    <= '0;
      sc_pass     <= 1'b0;
    end else begin
      table_id    <= table_id_next;
      scrub_table <= scrub_table_next;
      scrub_last  <= scrub_last_next;
      scrub_word  <= scrub_word_next;
      rcode       <= rcode_next;
      code_q      <= code_q_next;
      mp_wcode    <= mp_wcode_next;
      ts_rdata    <= ts_rdata_next;
      sc_single   <= sc_single_next;
      sc_double   <= sc_double_next;
      sc_where    <= sc_where_next;
      sc_pass     <= sc_pass_next;
    end

endmodule

`default_nettype wire
