Flow area of the bank on the RTL of release 1.1
===============================================

This run looks for bank area that the flow adds on top of the design, on
the RTL of release 1.1 so far (controller and window ring, the lane without
its delay stage, the squarer's stage of scaled values, the reset stage in
each bank) with run 029's flow. Every kind of added cell was traced to its
nets in the routed bank, and each candidate change was judged on the routed
bank. The bank was built with 4 threads on top of commit 958b86b and
measured with ``make build/l2trk_bank/final.odb`` and ``make area``. Two
changes to the bank's area were taken, one in the synthesis script and one
in the layout tool's hook file. The area report now counts the repairs'
cells inside the units as added cells, and the top's balance stage routes
again when it keeps no buffer.

Where the added area sits
-------------------------

Before the changes the routed bank held 662,503 um2 of cells at the flow's
placement seed (68.4% of the core with the SRAMs). ``make area`` counted
every cell with a unit's name as synthesized, so the buffers, inverters and
delay cells that the repairs put inside the units showed as synthesis
buffers (11,982 um2) and logic. Placement in fact takes out nearly every
buffer of synthesis (942 in the bank), and the report now goes by the last
part of each name. The added kinds of the bank before the changes, at
placement seed 2 with the corrected report, have these causes:

.. list-table::
   :header-rows: 1

   * - Kind
     - um2
     - Cause
   * - repair buffers
     - 36,836
     - 10,641 um2 at the ports, mostly the tree of ``scan_en`` (748 cells,
       4,988 um2 at seed 1) and the unit resets behind the test mode
       selection (488 cells, 3,741 um2), both set by the fanout limit of 8.
       The rest (26,195 um2) rebuilds the fanout trees of the units, which
       synthesis handed over as plain buffers.
   * - clock tree
     - 14,940
     - About 1,116 cells. The count stays within 1,110 to 1,117 from one
       placement to the next, but the area swings from 14,500 to 19,000 um2
       with the leaves' polarity: at the low end most leaves are
       ``inv_4`` and ``inv_2``, at the high end ``buf_4`` and ``buf_8``.
   * - hold
     - 6,637
     - The bank controller (2,293 um2) and the SRAM inputs of the loop unit
       and the window ring (3,442 um2), which keep a margin of 0.1 ns.
   * - ties
     - 4,892
     - About 670 ties, 309 of them with one load and 303 with eight.
   * - resized
     - -644
     - Setup repairs that size cells up and down, +1,437 um2 at seed 1.

The ``scan_en`` tree holds about one buffer for every seven scan enables,
which is what a fanout of 8 allows, and the reset trees are near their own
bound, so neither was changed.

Changes taken
-------------

Synthesis now builds timed fanout trees for the layout to keep, in place of
plain buffer trees for placement to rebuild. The bank's netlist has 185
buffers against 901, and 33,052 cells and 695,625 um2 against 33,200 cells
and 698,849 um2.

The bank's placement and setup repairs now give slack beyond the target back
as area. Resizing went from +1,437 to -958 um2. The top keeps its repairs as
they were, because it was not measured with the setting.

Because the clock tree moves by several thousand um2 between placements,
both were also run at placement seed 2:

.. list-table::
   :header-rows: 1

   * - Seed
     - Cells without and with (um2)
     - Clock tree without and with (um2)
     - Rest without and with (um2)
     - Final setup without and with (ns)
   * - 1 (the flow's)
     - 662,503 and 656,210
     - 17,259 and 18,999
     - 645,244 and 637,211
     - +0.126 and +0.157
   * - 2
     - 658,662 and 654,695
     - 14,940 and 14,517
     - 643,722 and 640,178
     - +0.098 and +0.147

The slack given back alone (seed 1) saved 3,300 um2 outside the clock tree.

Changes tried and left out
--------------------------

Each was tried on the routed bank or on the tree, at seed 1:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - leaves of the clock tree driven by ``buf_2``
     - 1,747 tree cells, 21,403 um2, latency 0.14 ns later
   * - leaves driven by ``inv_4``
     - 1,395 tree cells, 19,361 um2, setup -0.116 ns after the repairs
   * - the tree of inverters alone, also with a ``buf_16`` root
     - the tree builder stops (the tree does not reach its root)
   * - no 8 and 16 drive cells in the tree
     - latency 1.78 to 2.20 ns, spread 0.42 ns
   * - slew aim of the tree raised by a third
     - latency 1.34 to 1.64 ns, against 1.12 to 1.45 ns
   * - placement density 0.80, against 0.72
     - with the slack given back, 658,925 um2 and 200 overflow edges,
       against 656,659 um2 and 106
   * - ties with one load merged into a neighbour with room, after
       placement
     - 20 ties within 25 um and 65 within 60 um, 470 um2 at best

Routed bank
-----------

.. code-block:: text

   record: place wns_ns 0.067 tns_ns 0.000 utilization_pct 65.9 instances 36928
   record: cts_tree wns_ns -0.097 tns_ns -2.319 hold_ns -0.443 utilization_pct 67.5 latency_ns 1.159-1.453 skew_ns 0.294
   record: grt wns_ns 0.008 tns_ns 0.000 hold_ns 0.100 utilization_pct 67.9 overflow_edges 110
   record: route wns_ns 0.137 tns_ns 0.000 hold_ns 0.107 utilization_pct 67.9 router_violations 0 antennas 0
   record: final wns_ns 0.157 tns_ns 0.000 hold_ns 0.088 utilization_pct 67.9 latency_ns 1.151-1.425 skew_ns 0.274

By kind, with the corrected report, at placement seed 2:

.. list-table::
   :header-rows: 1

   * - Kind
     - Before (um2)
     - After (um2)
   * - logic
     - 242,554
     - 242,660
   * - resized
     - -644
     - +341
   * - repair buffers
     - 36,836
     - 32,447
   * - clock tree
     - 14,940
     - 14,517
   * - hold
     - 6,637
     - 6,412
   * - ties
     - 4,892
     - 4,834
   * - cells
     - 658,662
     - 654,695

At the flow's seed the routed bank after the changes holds 242,046 um2 of
logic, 32,685 of repair buffers, 18,999 of clock tree, 5,171 of hold cells
and 4,739 of ties.

.. list-table::
   :header-rows: 1

   * - Figure, seed 1
     - Before
     - After
   * - cells, routed (fill and SRAMs apart)
     - 662,503 um2
     - 656,210 um2
   * - utilization, placed and routed
     - 66.2% and 68.4%
     - 65.9% and 67.9%
   * - final setup, worst path
     - +0.126 ns, ``u_wring`` ring SRAM to ``rdata[1]``
     - +0.157 ns, the same SRAM to ``rdata[57]``
   * - final hold, worst path
     - +0.091 ns, into ``u_loop/u_state``'s SRAM
     - +0.088 ns, the same SRAM
   * - core clock latency and spread, slow corner
     - 1.123 to 1.452 ns, 0.330 ns
     - 1.151 to 1.425 ns, 0.274 ns
   * - router violations and antennas
     - 0 and 0
     - 0 and 0

Both levels
-----------

``make flow`` then built the top on the new bank, with synthesis changed
at the top too and its repairs as before. No bank needed a balance buffer
(mean arrivals 2.060 to 2.082 ns), and the balance stage's check found one
open on ``clknet_leaf_1_clk_core`` at ``u_bank1``'s clock pin. The stage's
trial buffers take the detailed wires off a bank's clock net, and it routed
again only where a buffer was kept. It now always routes again, and the
open is gone. ``make flat-skew flat-timing`` then timed both levels flat:

.. code-block:: text

   record: balance wns_ns 0.266 tns_ns 0.000 hold_ns 0.306 utilization_pct 65.3 router_violations 0 antennas 0
   record: final wns_ns 0.250 tns_ns 0.000 hold_ns 0.080 utilization_pct 65.3 latency_ns 1.783-2.148 skew_ns 0.365
   flat_skew: PASS func_slow target 2.127 ns, spread 0.193 ns, skew 0.397 ns, offsets +0.176/-0.221 ns, 24087 sinks (88 s)
   flat_skew: PASS func_fast target 0.942 ns, spread 0.118 ns, skew 0.220 ns, offsets +0.090/-0.130 ns, 24087 sinks (93 s)
   flat_timing: PASS func_slow setup 0.139 ns hold 0.263 ns (98 s)
   flat_timing: PASS func_fast setup 1.743 ns hold 0.042 ns (97 s)
   flat_timing: PASS shift_slow setup 16.364 ns hold 0.263 ns (99 s)
   flat_timing: PASS shift_fast setup 21.561 ns hold 0.042 ns (96 s)

The slow flat skew leaves 0.029 ns to its 0.25 ns window, against 0.013 ns
at release 1.0.

Not run
-------

The whole sign-off of either level, ``make flat`` (its IR part needs both
levels' sign-off), equivalence, scan shift and the drop timing. The supply
drop table keeps run 025's figures. The top was not built without the
change of synthesis, so its share in the top's figures is not known.
