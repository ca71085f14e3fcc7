// Testbench ADC: serializes 12-bit samples onto three lanes with FCO and DCO at 480 Mb/s.
`timescale 1ps / 1ps
`default_nettype none

module adc_lvds_source #(
  parameter string  HEX_FILE  = "",
  parameter longint HEX_FIRST = 0,      // sample index of the first line of HEX_FILE
  parameter int     HEX_DEPTH = 65536,
  parameter int     SEED      = 0       // pattern for indices the file does not cover
) (
  output logic       dco  = 1'b0,
  output logic       fco  = 1'b0,
  output logic [2:0] data = '0
);

  localparam real TICK_PS = 100000.0 / 12.0;
  localparam real HALF_BIT_PS = TICK_PS / 8.0;

  // SETTINGS, written by the testbench at run time
  real    origin_ps       = 0.0;   // reference time of tick 0
  real    phase_ns        = 0.0;   // phi: frame n starts at origin + n ticks + phi
  real    drift_ps_per_us = 0.0;
  real    stop_from_ps [4] = '{-1.0, -1.0, -1.0, -1.0};
  real    stop_to_ps   [4] = '{-1.0, -1.0, -1.0, -1.0};
  longint fco_error_at = -1;       // sample index sent with an inverted FCO frame

  logic [11:0] samples [HEX_DEPTH];
  bit          have_file = 1'b0;

  initial
    if (HEX_FILE != "") begin
      $readmemh(HEX_FILE, samples);
      have_file = 1'b1;
    end

  function automatic logic [11:0] pattern(input longint n, input int seed);
    longint unsigned x;
    x = longint'(n) * 64'd2654435761 + longint'(seed) * 64'd40503 + 64'd12345;
    return x[18:7];
  endfunction

  function automatic logic [11:0] sample_at(input longint n);
    if (have_file && n >= HEX_FIRST && n < HEX_FIRST + HEX_DEPTH)
      return samples[n - HEX_FIRST];
    return pattern(n, SEED);
  endfunction

  function automatic bit stopped(input real t);
    for (int i = 0; i < 4; i++)
      if (stop_from_ps[i] >= 0.0 && t >= stop_from_ps[i] && t < stop_to_ps[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // HALF-BIT EVENTS
  // Even half-bit steps start a bit, odd ones are DCO edges in the bit centre. The DCO rises
  // in the centre of bits 0 and 2 of every frame.
  initial begin
    longint      step;
    longint      frame;
    int          slot;
    real         nominal, at;
    logic [11:0] value;

    step  = 0;
    value = '0;
    forever begin
      nominal = origin_ps + step * HALF_BIT_PS;
      at      = nominal + 1000.0 * phase_ns + drift_ps_per_us * nominal / 1.0e6;
      if (at > $realtime)
        #(at - $realtime);
      frame = step / 8;
      slot  = int'(step % 8);
      if (stopped(at)) begin
        dco  <= 1'b0;
        fco  <= 1'b0;
        data <= '0;
      end else if (slot % 2 == 0) begin
        if (slot == 0)
          value = sample_at(frame);
        fco <= (slot < 4) ^ (frame == fco_error_at);
        for (int l = 0; l < 3; l++)
          data[l] <= value[11 - 4 * l - slot / 2];
      end else
        dco <= (slot == 1 || slot == 5);
      step = step + 1;
    end
  end

endmodule

`default_nettype wire
