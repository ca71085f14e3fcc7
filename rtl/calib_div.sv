// One component of the correction divider: restoring long division with rounding and saturation.
`default_nettype none

module calib_div (
  input  logic               clk,
  input  logic               load,       // take numerator and denominator
  input  logic               iterate,    // one quotient bit
  input  logic               feed,       // next numerator bit enters the remainder
  input  logic               finish,     // round and saturate, g follows two cycles later
  input  logic signed [34:0] numerator,
  input  logic [33:0]        denominator,
  output logic signed [17:0] g
);

  localparam logic [16:0] G_MAX = 17'h1FFFF;

  logic        negative;
  logic [33:0] magnitude;                // shifted out MSB first
  logic [33:0] divisor;
  logic [33:0] remainder;
  logic [19:0] quotient;
  logic        overflow;

  logic [34:0] trial;
  logic [35:0] difference;
  logic [16:0] rounded;
  logic [16:0] result;                   // rounded magnitude, one cycle after finish

  assign trial      = {remainder, feed ? magnitude[33] : 1'b0};
  assign difference = {1'b0, trial} - {2'b0, divisor};
  // (q + 4) >> 3 reaches 2^17 exactly when q[19:2] is all ones
  assign rounded    = (overflow || &quotient[19:2]) ? G_MAX : quotient[19:3] + 17'(quotient[2]);

  always_ff @(posedge clk) begin
    if (load) begin
      negative  <= numerator[34];
      magnitude <= numerator[34] ? 34'(-numerator) : numerator[33:0];
      divisor   <= denominator;
      remainder <= '0;
      quotient  <= '0;
      overflow  <= 1'b0;
    end else if (iterate) begin
      if (feed) magnitude <= {magnitude[32:0], 1'b0};
      remainder <= difference[35] ? trial[33:0] : 34'(difference[34:0]);
      quotient  <= {quotient[18:0], !difference[35]};
      overflow  <= overflow | quotient[19];
    end

    if (finish) result <= rounded;
    g <= negative ? -{1'b0, result} : {1'b0, result};
  end

endmodule

`default_nettype wire
