// Table maintenance bus: host table reads and writes, and the background SECDED scrubber.
`default_nettype none

module scrubber
  import bf_regmap_pkg::*;
#(
  parameter int TIMEOUT = 31               // core cycles a port may take to answer a read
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
  input  logic [NTAB-1:0]                 mp_ack,     // reads only
  input  logic [NTAB-1:0][TAB_CW_MAX-1:0] mp_rcode,

  // EVENTS
  output logic                            sc_single,
  output logic                            sc_double,
  output logic [16:0]                     sc_where,   // {bank, host address}
  output logic                            sc_pass
);

  localparam int TIW = $clog2(NTAB);
  localparam int CIW = NCLASS > 1 ? $clog2(NCLASS) : 1;

  typedef enum logic [2:0] {M_IDLE, M_READ, M_WAIT, M_DECODE, M_CHECK, M_ENCODE, M_WRITE} state_t;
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
  logic [$clog2(TIMEOUT + 1)-1:0] wait_count;

  // CODECS, one per data width, with registers before and after
  logic [TAB_CW_MAX-1:0] rcode;
  logic [TAB_DW_MAX-1:0] enc_data;
  logic [TAB_DW_MAX-1:0] dec_data  [NCLASS];
  logic                  dec_single [NCLASS];
  logic                  dec_double [NCLASS];
  logic [TAB_CW_MAX-1:0] enc_code  [NCLASS];

  for (genvar k = 0; k < NCLASS; k++) begin : g_codec
    localparam int DW = class_dw(k);
    localparam int CW = class_cw(k);
    logic [DW-1:0] data;
    logic [CW-1:0] code;
    secded_dec #(.DW(DW)) decoder (
      .code(rcode[CW-1:0]), .data(data), .single(dec_single[k]), .double(dec_double[k])
    );
    secded_enc #(.DW(DW)) encoder (.data(enc_data[DW-1:0]), .code(code));
    assign dec_data[k] = TAB_DW_MAX'(data);
    assign enc_code[k] = TAB_CW_MAX'(code);
  end

  logic [TAB_DW_MAX-1:0] data_q;
  logic                  single_q;
  logic                  double_q;
  logic [TAB_CW_MAX-1:0] code_q;

  // WALK
  // The last-word compare is registered. The walk position moves at most once in five cycles, so the
  // flag is always current when the walk moves on.
  logic last_word;
  logic last_word_d;

  always_comb begin
    last_word_d = 1'b0;
    for (int t = 0; t < NTAB; t++)
      if (scrub_table == 6'(t))
        last_word_d = scrub_word == TAB_AW_MAX'((tab_depth(t) << tab_banked(t)) - 1);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) last_word <= 1'b0;
    else     last_word <= last_word_d;

  logic [15:0] where_addr;
  logic        where_bank;
  always_comb begin
    where_addr = tab_base(int'(table_id)) | 16'(word & TAB_AW_MAX'(tab_depth(int'(table_id)) - 1));
    where_bank = tab_banked(int'(table_id)) && word[tab_aw(int'(table_id)) - 1];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= M_IDLE;
      host_pending <= 1'b0;
      host_write   <= 1'b0;
      host_table   <= '0;
      host_addr    <= '0;
      host_wdata   <= '0;
      by_host      <= 1'b0;
      table_id     <= '0;
      word         <= '0;
      cls          <= '0;
      scrub_table  <= '0;
      scrub_word   <= '0;
      wait_count   <= '0;
      rcode        <= '0;
      enc_data     <= '0;
      data_q       <= '0;
      single_q     <= 1'b0;
      double_q     <= 1'b0;
      code_q       <= '0;
      mp_req       <= '0;
      mp_we        <= 1'b0;
      mp_addr      <= '0;
      mp_wcode     <= '0;
      ts_valid     <= 1'b0;
      ts_ok        <= 1'b0;
      ts_rdata     <= '0;
      sc_single    <= 1'b0;
      sc_double    <= 1'b0;
      sc_where     <= '0;
      sc_pass      <= 1'b0;
    end else begin
      mp_req    <= '0;
      ts_valid  <= 1'b0;
      sc_single <= 1'b0;
      sc_double <= 1'b0;
      sc_pass   <= 1'b0;

      if (tq_valid) begin
        host_pending <= 1'b1;
        host_write   <= tq_write;
        host_table   <= tq_table;
        host_addr    <= tq_addr;
        host_wdata   <= tq_wdata;
      end

      case (state)
        // The host goes first between words. A scrub word holds the port from its read to its write-back.
        M_IDLE: begin
          if (host_pending) begin
            host_pending <= 1'b0;
            by_host      <= 1'b1;
            table_id     <= host_table;
            word         <= host_addr;
            cls          <= CIW'(tab_class(int'(host_table)));
            enc_data     <= host_wdata[TAB_DW_MAX-1:0] & TAB_DW_MAX'((64'd1 << tab_dw(int'(host_table))) - 1);
            if (host_write) state <= M_ENCODE;
            else            state <= M_READ;
          end else if (scrub_en) begin
            by_host  <= 1'b0;
            table_id <= scrub_table;
            word     <= scrub_word;
            cls      <= CIW'(tab_class(int'(scrub_table)));
            state    <= M_READ;
          end
        end
        M_READ: begin
          mp_req[table_id[TIW-1:0]] <= 1'b1;
          mp_we            <= 1'b0;
          mp_addr          <= word;
          wait_count       <= '0;
          state            <= M_WAIT;
        end
        M_WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (mp_ack[table_id[TIW-1:0]]) begin
            rcode <= mp_rcode[table_id[TIW-1:0]];
            state <= M_DECODE;
          end else if (wait_count == $bits(wait_count)'(TIMEOUT)) begin
            // No answer: the host is refused, the scrubber skips the word.
            if (by_host) begin
              ts_valid <= 1'b1;
              ts_ok    <= 1'b0;
              ts_rdata <= '0;
            end
            state <= M_IDLE;
          end
        end
        M_DECODE: begin
          data_q   <= dec_data[cls];
          single_q <= dec_single[cls];
          double_q <= dec_double[cls];
          state    <= M_CHECK;
        end
        M_CHECK: begin
          if (by_host) begin
            ts_valid <= 1'b1;
            ts_ok    <= 1'b1;
            ts_rdata <= 32'(data_q);
            state    <= M_IDLE;
          end else if (single_q) begin
            sc_single <= 1'b1;
            enc_data  <= data_q;
            state     <= M_ENCODE;
          end else begin
            if (double_q) begin
              sc_double <= 1'b1;
              sc_where  <= {where_bank, where_addr};
            end
            state <= M_IDLE;
          end
        end
        M_ENCODE: begin
          code_q <= enc_code[cls];
          state  <= M_WRITE;
        end
        default: begin
          mp_req[table_id[TIW-1:0]] <= 1'b1;
          mp_we            <= 1'b1;
          mp_addr          <= word;
          mp_wcode         <= code_q;
          if (by_host) begin
            ts_valid <= 1'b1;
            ts_ok    <= 1'b1;
            ts_rdata <= '0;
          end
          state <= M_IDLE;
        end
      endcase

      // NEXT SCRUB WORD
      // The walk moves on once a scrub word is finished, whatever its outcome.
      if (!by_host && ((state == M_CHECK && !single_q) || state == M_WRITE ||
                       (state == M_WAIT && !mp_ack[table_id[TIW-1:0]] && wait_count == $bits(wait_count)'(TIMEOUT)))) begin
        if (last_word) begin
          scrub_word <= '0;
          if (scrub_table == 6'(NTAB - 1)) begin
            scrub_table <= '0;
            sc_pass     <= 1'b1;
          end else begin
            scrub_table <= scrub_table + 6'd1;
          end
        end else begin
          scrub_word <= scrub_word + 1'b1;
        end
      end
    end
  end

endmodule

`default_nettype wire
