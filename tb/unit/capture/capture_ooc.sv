// One capture channel with its edge clocking, the top for out-of-context timing.
`default_nettype none

module capture_ooc (
  input  wire        adc_dco,
  input  wire        adc_fco,
  input  wire  [2:0] adc_data,
  input  wire        core_clk,
  input  wire        core_clk_q,
  input  wire        core_rst,
  input  wire        core_mark,
  input  wire  [2:0] mark_edge,
  input  wire        retrain_req,
  input  wire  [2:0][7:0] lane_trim,
  output logic [11:0] x,
  output logic       x_ok,
  output logic       x_fco,
  output logic       lost,
  output logic       running,
  output logic       fill_error,
  output logic [4:0] fill,
  output logic [1:0] phase,
  output logic       phase_warn,
  output logic [2:0] next_edge,
  output logic       edge_wait
);

  wire adc_eclk, adc_sclk, eclk_stop, cdiv_rst, cdiv_align;
  wire adc_rst, trained, word_ok, word_fco, retrain, fco_error;
  wire [11:0] word;
  wire [6:0]  tap_centre;
  wire [1:0]  slip;

  ECLKSYNCB eclksync (.ECLKI(adc_dco), .STOP(eclk_stop), .ECLKO(adc_eclk));
  CLKDIVF #(.DIV("2.0")) clkdiv (.CLKI(adc_eclk), .RST(cdiv_rst), .ALIGNWD(cdiv_align), .CDIVX(adc_sclk));

  adc_capture capture (
    .fco_pin (adc_fco), .data_pin (adc_data),
    .adc_eclk, .adc_sclk, .eclk_stop, .cdiv_rst, .cdiv_align,
    .core_clk, .core_rst, .retrain (retrain || retrain_req), .lane_trim, .lost, .fco_error,
    .adc_rst, .word, .word_ok, .word_fco, .trained, .tap_centre, .slip
  );

  chan_fifo fifo (
    .adc_sclk, .adc_rst, .adc_trained (trained), .adc_word (word), .adc_word_ok (word_ok),
    .adc_word_fco (word_fco), .core_clk, .core_clk_q, .core_rst, .core_mark, .mark_edge,
    .hold (lost), .retrain_req, .retrain, .x, .x_ok, .x_fco, .running, .fill_error, .fill, .phase, .phase_warn,
    .next_edge, .edge_wait
  );

endmodule

`default_nettype wire
