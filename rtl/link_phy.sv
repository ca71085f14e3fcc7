// Ten-lane LVDS output gearing with the forwarded word clock.
`default_nettype none

module link_phy #(
  parameter logic [10:0] BANK3 = 11'b111_1110_0000   // per output, bit 10 = link_clk: bank 3 (1) or bank 2 (0)
) (
  input  logic        core_clk,      // SCLK of every gearbox
  input  logic        rst,
  input  logic        link_pll_clk,  // PLL A CLKOP, 240 MHz
  input  logic [39:0] word,
  output logic [9:0]  link_data,
  output logic        link_clk
);

  // EDGE CLOCKS
  // The link takes the edge-clock sync of each bank that its ADC leaves free.
  logic eclk_bank2, eclk_bank3;

  ECLKSYNCB sync_bank2 (.ECLKI(link_pll_clk), .STOP(1'b0), .ECLKO(eclk_bank2));
  ECLKSYNCB sync_bank3 (.ECLKI(link_pll_clk), .STOP(1'b0), .ECLKO(eclk_bank3));

  // WORD REGISTER
  logic [39:0] word_q;

  always_ff @(posedge core_clk or posedge rst)
    if (rst)
      word_q <= '0;
    else
      word_q <= word;

  // DATA LANES
  // D0 leaves first, so lane k sends word bits 4k+3 down to 4k.
  for (genvar k = 0; k < 10; k++) begin : g_lane
    ODDRX2F gear (
      .SCLK(core_clk),
      .ECLK(BANK3[k] ? eclk_bank3 : eclk_bank2),
      .RST (rst),
      .D0  (word_q[4*k + 3]),
      .D1  (word_q[4*k + 2]),
      .D2  (word_q[4*k + 1]),
      .D3  (word_q[4*k]),
      .Q   (link_data[k])
    );
  end

  // FORWARDED CLOCK, PATTERN 1100
  ODDRX2F gear_clk (
    .SCLK(core_clk),
    .ECLK(BANK3[10] ? eclk_bank3 : eclk_bank2),
    .RST (rst),
    .D0  (1'b1),
    .D1  (1'b1),
    .D2  (1'b0),
    .D3  (1'b0),
    .Q   (link_clk)
  );

endmodule

`default_nettype wire
