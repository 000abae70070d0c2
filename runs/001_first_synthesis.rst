First synthesis of the bank
===========================

The bank was synthesized at full size from the complete RTL at the slow corner
(1.08 V, 125 C) with a 6.45 ns clock, before scan insertion, for ``LANES`` of
2, 3 and 4. The figures are synthesis estimates, with the SRAMs at their LEF
area.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flops
     - Area with SRAMs (um2)
     - Cell area (mm2)
     - Scan flops added (mm2)
     - Utilization of 1,025 x 1,220 um
   * - 2
     - 37,537
     - 5,763
     - 750,384
     - 0.578
     - about 0.083
     - about 67%
   * - 3
     - 51,791
     - 8,119
     - 973,829
     - 0.802
     - about 0.117
     - about 87%
   * - 4
     - 60,575
     - 10,166
     - 1,142,439
     - 0.971
     - about 0.146
     - about 102%

At ``LANES`` of 3 the units measured as follows (area in um2, SRAMs
included where a unit holds one).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area
   * - each lane
     - 7,131
     - 1,279
     - 116,174
   * - integrators
     - 6,251
     - 1,842
     - 135,102
   * - squarer
     - 6,792
     - 813
     - 95,650
   * - loop unit (two SRAMs)
     - 6,423
     - 412
     - 153,614
   * - window ring (one SRAM)
     - 5,389
     - 540
     - 164,885
   * - bank controller
     - 5,208
     - 675
     - 73,855

A lane is 1,279 flops (1,041 of context and 238 of pipeline) and about
0.116 mm2 before scan, so the lanes alone take 0.35 mm2 at ``LANES`` of 3
and 0.46 mm2 at 4. The units that serve all lanes (integrators, squarer,
loop unit, window ring and controller) take about 0.45 mm2 of cells, far more
than the plan's inventory allowed for them.

Decision
--------

``LANES`` is set to 2 (24 channels). It is the only value in range whose bank
comes near the 0.60 mm2 of cells that the outline holds at 62%, and its total
of about 4 x 37,500 + the top's cells also comes nearest the planned 125,000
cells. The plan's first fallback, ``LANES`` of 3, needs 0.80 mm2 before scan
and cannot fit. At 2 lanes the bank is still about 5 points over the 62%
utilization target once scan flops are in, so the target stays open in
``signoff/pending`` until the shared units are made smaller.

Not run here: placement at 2 lanes (the next run), and synthesis of the top
with the final bank views.
