// Small top for checking that synthesis keeps the three copies of a working register.
`default_nettype none

module synth_tri (
  input  logic       clk,
  input  logic       en,
  input  logic [7:0] d,
  output logic [7:0] q
);

  tmr_reload_reg #(.W(8)) work (.clk(clk), .rst(1'b0), .en(en), .d(d), .q(q));

endmodule

`default_nettype wire
