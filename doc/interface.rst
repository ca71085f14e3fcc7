Receive beamformer slice: interface
===================================

The slice sits on one LFE5U-85F-8BG381 between the ADC board and the downstream processor. Four ADCs
deliver their samples on LVDS lanes at the left and right edges of the device, the output link leaves on
the right edge, and the host port, TRM lines, reference and 1PPS use the 3.3 V banks on the top edge. This
document states what is seen at the pins and registers of the top-level module ``bf_top``.

Pins and banks
--------------

:Device: LFE5U-85F-8BG381

The pin table below is the single source for the pinout. ``scripts/gen_lpf.py`` writes
``constraints/bf_top.lpf`` from it, and ``make check-pins`` compares the LPF, the Makefile device options
and the Trellis I/O database for the CABGA381 package against these tables.

Banks
~~~~~

=====  ============  =====  ==================================================================
Bank   Side          VCCIO  Contents
=====  ============  =====  ==================================================================
0      top, left     3.3    TRM 0 and 1
1      top, right    3.3    reference, 1PPS, reset, host SPI, TRM 2 and 3
2      right, upper  2.5    ADC 2 on C/D pairs, link lanes 0 to 4 on A/B pairs
3      right, lower  2.5    ADC 3 on C/D pairs, link lanes 5 to 9 and link clock on A/B pairs
6      left, lower   2.5    ADC 1 on C/D pairs
7      left, upper   2.5    ADC 0 on C/D pairs
8      bottom        3.3    configuration flash only, no user I/O
=====  ============  =====  ==================================================================

The CABGA381 package bonds no balls of banks 4 and 5.

Placement rules
~~~~~~~~~~~~~~~

- ADC c sits in one bank of its own (7, 6, 2, 3 for c = 0 to 3) on C/D pairs, with C as the true pin.
  Its DCO is on the bank's ``PCLKT<bank>_0`` ball, so it reaches the bank's ECLKSYNCB and the primary
  clock network. The three data lanes take the next three C/D pairs of the same DQS group, and the FCO
  takes the nearest C/D pair of the neighbouring group.
- The link uses true LVDS outputs, which exist only on A/B pairs of the left and right banks (A is the
  true pin). Lanes 0 to 4 are in bank 2 and lanes 5 to 9 with ``link_clk`` in bank 3. Each group stays
  inside one bank, because a bank's ECLKSYNCB drives the edge clock of the ODDRX2F in that bank only,
  and sits toward the middle of the right edge. The ADC takes ECLK0 in bank 2 and ECLK1 in bank 3, and
  the link takes the other one.
- ``ref_clk`` is on B12 (``PCLKT1_0``) so it reaches the primary clock network. Its complement C12 is
  left unused.
- Balls with a PLL input, configuration or ``PCLK`` function are not used for other signals. The
  ``GR_PCLK`` balls are ordinary I/O with an optional general routing clock entry, and the ``VREF1``
  balls are ordinary I/O because no bank uses a referenced standard.
- The partner ball of every differential pair carries no other signal.
- LVCMOS33 outputs use the default drive strength and slew rate.
- The differential standard is 2.5 V LVDS on VCCIO 2.5 V. Its ECP5 name is ``LVDS``, which is what the
  LPF and nextpnr use (``LVDS25`` is not an ECP5 I/O type and nextpnr rejects it when writing the bitstream).

Pins
~~~~

Every port bit has one row, named as in the LPF. For differential ports the ball is the true (P) pin and
the partner is the complement. For single-ended ports the partner column names the other ball of the
PIO pair, if it is bonded. ADC c lane l is ``adc_data[3c+l]`` and TRM c attenuation is
``trm_atten[5c+4:5c]``.

==============  ====  ====  ===  =======  ========  ===  ==========
Port            Ball  Bank  PIO  Partner  Standard  Dir  Function
==============  ====  ====  ===  =======  ========  ===  ==========
adc_dco[0]      F2    7     C    E2       LVDS      in   PCLKT7_0
adc_fco[0]      E5    7     C    F5       LVDS      in
adc_data[0]     H5    7     C    H3       LVDS      in   GR_PCLK7_0
adc_data[1]     D2    7     C    E1       LVDS      in
adc_data[2]     B2    7     C    C2       LVDS      in   VREF1_7
adc_dco[1]      H2    6     C    G1       LVDS      in   PCLKT6_0
adc_fco[1]      N4    6     C    P5       LVDS      in
adc_data[3]     J3    6     C    K3       LVDS      in   GR_PCLK6_1
adc_data[4]     H1    6     C    K1       LVDS      in
adc_data[5]     L4    6     C    L5       LVDS      in
adc_dco[2]      J20   2     C    K20      LVDS      in   PCLKT2_0
adc_fco[2]      J17   2     C    J16      LVDS      in
adc_data[6]     J18   2     C    K18      LVDS      in   GR_PCLK2_0
adc_data[7]     F20   2     C    G20      LVDS      in
adc_data[8]     D20   2     C    E19      LVDS      in   VREF1_2
adc_dco[3]      L19   3     C    M19      LVDS      in   PCLKT3_0
adc_fco[3]      P19   3     C    P18      LVDS      in
adc_data[9]     L18   3     C    M18      LVDS      in   GR_PCLK3_1
adc_data[10]    N18   3     C    P17      LVDS      in
adc_data[11]    R16   3     C    R17      LVDS      in
link_data[0]    H18   2     A    H17      LVDS      out
link_data[1]    K16   2     A    K17      LVDS      out
link_data[2]    C20   2     A    D19      LVDS      out
link_data[3]    E20   2     A    F19      LVDS      out
link_data[4]    G19   2     A    H20      LVDS      out  GR_PCLK2_1
link_clk        L16   3     A    L17      LVDS      out  GR_PCLK3_0
link_data[5]    N16   3     A    M17      LVDS      out
link_data[6]    N17   3     A    P16      LVDS      out
link_data[7]    N19   3     A    N20      LVDS      out
link_data[8]    P20   3     A    R20      LVDS      out
link_data[9]    T19   3     A    R18      LVDS      out
ref_clk         B12   1     A    C12      LVCMOS33  in   PCLKT1_0
pps             A12   1     A    A13      LVCMOS33  in
rst_n           A13   1     B    A12      LVCMOS33  in
spi_sclk        B13   1     A    C13      LVCMOS33  in
spi_cs_n        C13   1     B    B13      LVCMOS33  in
spi_mosi        D13   1     A    E13      LVCMOS33  in
spi_miso        E13   1     B    D13      LVCMOS33  out
trm_tx_gate[0]  E6    0     A    D6       LVCMOS33  out
trm_rx_gate[0]  D6    0     B    E6       LVCMOS33  out
trm_cal_en[0]   E7    0     A    D7       LVCMOS33  out
trm_atten[0]    D7    0     B    E7       LVCMOS33  out
trm_atten[1]    C6    0     A    C7       LVCMOS33  out
trm_atten[2]    C7    0     B    C6       LVCMOS33  out
trm_atten[3]    E8    0     A    D8       LVCMOS33  out
trm_atten[4]    D8    0     B    E8       LVCMOS33  out
trm_tx_gate[1]  C8    0     A    B8       LVCMOS33  out
trm_rx_gate[1]  B8    0     B    C8       LVCMOS33  out
trm_cal_en[1]   A7    0     A    A8       LVCMOS33  out
trm_atten[5]    A8    0     B    A7       LVCMOS33  out
trm_atten[6]    D9    0     A    E9       LVCMOS33  out
trm_atten[7]    E9    0     B    D9       LVCMOS33  out
trm_atten[8]    C9    0     A             LVCMOS33  out
trm_atten[9]    D10   0     A    E10      LVCMOS33  out
trm_tx_gate[2]  A14   1     A    C14      LVCMOS33  out
trm_rx_gate[2]  C14   1     B    A14      LVCMOS33  out
trm_cal_en[2]   D14   1     A    E14      LVCMOS33  out
trm_atten[10]   E14   1     B    D14      LVCMOS33  out
trm_atten[11]   A15   1     A             LVCMOS33  out
trm_atten[12]   B15   1     A    C15      LVCMOS33  out
trm_atten[13]   C15   1     B    B15      LVCMOS33  out
trm_atten[14]   D15   1     A    E15      LVCMOS33  out
trm_tx_gate[3]  E15   1     B    D15      LVCMOS33  out
trm_rx_gate[3]  A16   1     A    B16      LVCMOS33  out
trm_cal_en[3]   B16   1     B    A16      LVCMOS33  out
trm_atten[15]   C16   1     A    D16      LVCMOS33  out
trm_atten[16]   D16   1     B    C16      LVCMOS33  out
trm_atten[17]   B17   1     A    C17      LVCMOS33  out
trm_atten[18]   C17   1     B    B17      LVCMOS33  out
trm_atten[19]   A17   1     A    B18      LVCMOS33  out
==============  ====  ====  ===  =======  ========  ===  ==========

Clocks
~~~~~~

Clocks of kind ``port`` get a ``FREQUENCY PORT`` line in the LPF. Internal clocks are listed for
reference only, because nextpnr derives their constraints from the PLL and divider settings.

===========  ======  ========  ================================================================
Clock        MHz     Kind      Source
===========  ======  ========  ================================================================
ref_clk      10      port      board reference, 10 MHz
adc_dco[0]   240     port      ADC 0 DDR bit clock
adc_dco[1]   240     port      ADC 1 DDR bit clock
adc_dco[2]   240     port      ADC 2 DDR bit clock
adc_dco[3]   240     port      ADC 3 DDR bit clock
adc_eclk[0]  240     internal  ECLKSYNCB of ``adc_dco[0]``, bank 7
adc_eclk[1]  240     internal  ECLKSYNCB of ``adc_dco[1]``, bank 6
adc_eclk[2]  240     internal  ECLKSYNCB of ``adc_dco[2]``, bank 2 ECLK0
adc_eclk[3]  240     internal  ECLKSYNCB of ``adc_dco[3]``, bank 3 ECLK1
adc_sclk[0]  120     internal  CLKDIVF of ``adc_eclk[0]``
adc_sclk[1]  120     internal  CLKDIVF of ``adc_eclk[1]``
adc_sclk[2]  120     internal  CLKDIVF of ``adc_eclk[2]``
adc_sclk[3]  120     internal  CLKDIVF of ``adc_eclk[3]``
core_clk     120     internal  PLL A ``CLKOS`` (VCO 720 MHz, divide by 6)
link_eclk    240     internal  PLL A ``CLKOP`` (divide by 3) through ECLKSYNCB in banks 2 and 3
ctrl_clk     50      internal  PLL B
===========  ======  ========  ================================================================
