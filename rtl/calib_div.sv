// One component of the correction divider: restoring long division with rounding and saturation.
`default_nettype none

module calib_div (
  input  logic               clk,
  input  logic               load,       // take numerator and denominator, then -numerator next cycle
  input  logic               iterate,    // one quotient bit
  input  logic               feed,       // next numerator bit enters the remainder
  input  logic               finish,     // round and saturate, g is valid from the next cycle on
  input  logic signed [34:0] numerator,
  input  logic [33:0]        denominator,
  output logic signed [17:0] g
);

  localparam logic [16:0] G_MAX = 17'h1FFFF;

  logic        negative;
  logic        fresh;                    // the cycle after load
  logic [33:0] magnitude;                // shifted out MSB first
  logic [33:0] divisor;
  logic [33:0] remainder;
  logic [19:0] quotient;
  logic        overflow;

  logic [34:0] trial;
  logic [35:0] difference;
  logic        saturate;
  logic [16:0] result;                   // truncated or saturated magnitude, one cycle after finish
  logic        round_up;

  assign trial      = {remainder, feed ? magnitude[33] : 1'b0};
  assign difference = {1'b0, trial} - {2'b0, divisor};
  // (q + 4) >> 3 reaches 2^17 exactly when q[19:2] is all ones
  assign saturate   = overflow || &quotient[19:2];

  // A negative numerator is replaced by its negation in the cycle after load.
  always_ff @(posedge clk) begin
    fresh <= load;
    if (load) begin
      negative  <= numerator[34];
      magnitude <= numerator[33:0];
      divisor   <= denominator;
      remainder <= '0;
      quotient  <= '0;
      overflow  <= 1'b0;
    end else begin
      // the first numerator bit enters three or more iterations after the reload
      if ((iterate && feed) || (fresh && negative))
        magnitude <= (iterate && feed) ? {magnitude[32:0], 1'b0} : numerator[33:0];
      if (iterate) begin
        remainder <= difference[35] ? trial[33:0] : 34'(difference[34:0]);
        quotient  <= {quotient[18:0], !difference[35]};
        overflow  <= overflow | quotient[19];
      end
    end

    if (finish) begin
      result   <= saturate ? G_MAX : quotient[19:3];
      round_up <= !saturate && quotient[2];
    end
  end

  // Rounding and sign share one adder, since -(r + c) = ~r + !c. The output is not registered here
  // because every reader registers it.
  assign g = {negative, result ^ {17{negative}}} + 18'(round_up ^ negative);

endmodule

`default_nettype wire
