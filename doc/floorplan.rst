Receive beamformer slice: floorplan
===================================

The LFE5U-85F fabric is 126 columns by 95 rows of logic tiles. Multipliers sit in three rows
(y = 10, 34 and 58) and EBRs in four (y = 22, 46, 70 and 82), so region edges are drawn on the gaps
between DSP columns at x = 46/47 and 76/77. The ADC banks lie on the left (banks 7 and 6, channels 0
and 1) and on the right (banks 2 and 3, channels 2 and 3), and the link pins share banks 2 and 3
(interface document, Pins and banks).

Regions
-------

``scripts/floorplan.py`` holds the regions, and ``scripts/preplace.py`` applies them before placement
and counts demand against the bels of each region. ``make pnr`` uses ``PNR_REGIONS=hard``, which holds
only the multipliers and EBRs and leaves every fabric cell free:

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Multipliers and EBRs of
   * - left
     - 0 to 46
     - all
     - channel 0
   * - left_middle
     - 0 to 76
     - all
     - channel 1
   * - middle_right
     - 47 to 126
     - all
     - channel 2
   * - right
     - 77 to 126
     - all
     - channel 3
   * - middle
     - 47 to 76
     - all
     - the sum, the framer, the register file and every other unit

Channels 1 and 2 may use the middle columns, so no multiplier row fills up under one channel. With
these regions the hard cells fill at most 79% of a region (38 of the middle's 48 EBR sites).

The control copies have three regions of their own, used with ``PNR_REGIONS=hard_ctrl``:

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Contents
   * - ctrl0
     - 25 to 44
     - 0 to 40
     - ``u_seq.u_copy_a``
   * - ctrl1
     - 47 to 76
     - 28 to 62
     - ``u_seq.u_copy_b``
   * - ctrl2
     - 79 to 98
     - 0 to 40
     - ``u_seq.u_copy_c``

The regions leave two free columns between neighbours. Each copy takes 4,193 LUT positions and 1,774
flip-flops, 73% of ctrl0 and ctrl2 and 55% of ctrl1.

Check of the placed netlist
---------------------------

``scripts/check_regions.py`` reads the placed netlist and fails unless every cell of each copy lies
inside its own region, no logic tile holds cells of two copies, and the regions of any two copies
leave at least two free columns or rows. ``make pnr-seed`` runs it after the timing reports, so a
placement that does not keep the copies apart fails the run.

Status
------

The plan puts the three copies in adjacent bands of the middle columns, the framer and line buffers
beside the link pins on the right, a region for the fabric of every unit, and no region above 70%.
This is not built:

- The slice takes 81% of the device's LUT positions, so no floorplan can keep every region at 70%.
  The copies alone (12,580 LUT positions) would take 61% of the middle columns.
- In the default flow the copies are placed freely, and the check fails (1,142 tiles with cells of
  two copies on seed 3 of the seventh campaign).
- With the copy regions, the static placer left 150, 121 and 179 cells of the three copies outside
  them, some up to six columns away. Router1 on that placement took up to 66 s for a thousand arcs
  where the placements without copy regions took 5 to 15 s, and it was stopped (runs/pnr-seventh.md).
- Fabric regions for the channels' time copies and taps slowed routing about threefold
  (runs/pnr-sixth.md).

Placement pictures
------------------

Each campaign record in runs/ carries a picture of one placement. Each tile is drawn in the colour of
the unit with most cells in it.

.. image:: ../runs/pnr-seventh-hard-ctrl-placement.png
