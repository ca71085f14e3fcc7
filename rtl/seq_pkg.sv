// Descriptor records passed from the sequencer's derived pipeline to its copies and ports.
`default_nettype none

package seq_pkg;

  // Event distances are kept to EW bits of samples, enough for the longest transmit-to-line-end
  // span that the registers allow (RANGE_DELAY + WIN_DELAY + WIN_LEN + INT_DELAY < 2^21).
  localparam int EW = 22;

  typedef struct packed {
    logic        valid;        // slot valid in the snapshot
    logic        drop;         // double error in the slot's time word, the transmit is skipped
    logic [2:0]  slot;
    logic        gen;          // bit 3 of the pulse count, tells a reused slot apart
    logic [31:0] start;        // T_k/2
    logic [15:0] len;
    logic [6:0]  banks;
  } tx_desc_t;

  typedef struct packed {
    logic        valid;
    logic [2:0]  slot;
    logic        gen;
    logic [31:0] start;        // M_c
    logic [15:0] len;
    logic        en;
    logic [4:0]  atten;
    logic [6:0]  banks;
    logic [EW-1:0] stop;       // start + len
    logic [EW-1:0] cal;        // start + TONE_LEN
  } rx_desc_t;

  typedef struct packed {
    logic        valid;        // slot valid and its PRI entry written
    logic [2:0]  slot;
    logic        gen;
    logic [31:0] ustart;
    logic [15:0] len;
    logic [6:0]  banks;
    logic [31:0] count;
    logic [5:0]  index;
    logic [15:0] pri;
  } ln_desc_t;

  // configuration summary of one bank vector for the commit check
  typedef struct packed {
    logic [6:0]       len;
    logic [15:0]      tx;
    logic [3:0]       en;
    logic [3:0][20:0] a;       // window start after the transmit
    logic [3:0][21:0] b;       // window end after the transmit
    logic [22:0]      us;      // line start after the transmit
    logic [22:0]      ue;      // line end after the transmit
  } cc_sum_t;

endpackage

`default_nettype wire
