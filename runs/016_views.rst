Hand-off views
==============

``make views`` on commit 568bdb6 builds the views of both levels from the
same layout as run 013 (both levels' ``final.def`` are byte for byte those
of eed0d36), and then reads the top's views back as the chip would. It took
4 min 39 s at 4 threads after ``make flow``. Every file is listed in its
folder's ``manifest.csv`` with stage, commit and SHA-256.

.. list-table::
   :header-rows: 1

   * - File
     - Stage
     - Top
     - Bank
   * - ``LEVEL.gds``
     - layout stream, copied
     - 85.0 MB
     - 61.3 MB
   * - ``LEVEL.lef``
     - abstract, completed from the routed level
     - 183 kB
     - 116 kB
   * - ``LEVEL_func_CORNER.lib``, ``LEVEL_shift_CORNER.lib``
     - timing model, one session a mode and corner, area set to the outline
     - 6 files, 0.92 MB each
     - 6 files, 0.87 MB each
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - netlist written from the routed DEF, without fill
     - 1.6 and 1.9 MB
     - 7.5 and 8.8 MB
   * - ``LEVEL_CORNER.spef``
     - one extraction scaled by 1.12, 1.0 and 0.88
     - 3 files, 15.6 MB each
     - 3 files, 50.8 MB each
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints generated from ``constraints/LEVEL.sdc``
     - 44 and 36 constraints
     - 32 and 32 constraints

Abstracts
---------

The layout tool's abstract of the top left three faults, which a new step
(``flow/finish_abstract.py``) mends from the routed DEF. Its supply pins held
only the top's short TopMetal1 pieces, without the straps that the top lays
over the banks' own, so 8 of the 12 taps from the chip grid stood on no pin.
Its obstructions covered the whole bounding box, the notch included, and
TopMetal2, LOCKED and GatPoly as well, because the notch's blockages count as
layers in use. The same step writes every pin's gate and diffusion area. On
both levels the layout tool had already stated all of them (269 on the bank,
295 on the top), and the step's own sums from the gates and diodes of each
net agree with every one, value and layer. From an abstract with every
antenna statement deleted, it wrote back the same 269 lines on the bank.
OpenROAD's own abstract of the top, which states no antenna figures, came
out of the step with the same 282 pins, figures and obstructions, less the
partial metal areas and ratios that only the layout tool writes.

.. list-table::
   :header-rows: 1

   * - Top abstract
     - As written
     - Completed
   * - VDD and VSS pin rectangles on TopMetal1
     - 170 and 102
     - 266 and 198 (6 of each 16 um wide, under the taps)
   * - taps that stand on a pin of their net
     - 4 of 12
     - 12 of 12
   * - obstructed layers
     - LOCKED, LOCKED1, LOCKED2, GatPoly, Metal1 to TopMetal2
     - Metal1 to TopMetal1, and the outline on OVERLAP
   * - obstructed area a layer
     - 8.327 mm2, the bounding box
     - 6.994 mm2, the L
   * - pins with antenna figures
     - 280 of 280
     - 280 of 280, unchanged

The bank's abstract came out unchanged, so the top's flow did not move.

Constraints and parasitics
--------------------------

Each mode's SDC is generated in the timer with the slow, typical and fast
corners loaded. The source runs as in sign-off, every constraint is written
with its arguments as evaluated, so the sign-off's budget procedure's reference pin stands
by name, and a comment block is kept where a line below it ran in that mode.
A second session reads the written file alone and must give the same worst
slack at every corner:

.. code-block:: text

   view_constraints: l2trk func: parasitics on every driven net, 0 inputs drive nothing
   view_constraints: l2trk func: 44 constraints, 26 comment blocks
   view_constraints: l2trk func: setup and hold slack at slow, typ, fast: 0.0547 0.2038 1.4278 0.1165 1.9378 0.0626
   view_constraints: l2trk_bank func: parasitics on every driven net, 25 inputs drive nothing
   view_constraints: l2trk_bank func: setup and hold slack at slow, typ, fast: 0.1625 0.3194 1.2960 0.1604 1.9395 0.0693

These slacks are not sign-off's (+0.075 ns top setup, +0.076 ns top hold).
The sign-off's budget procedure picks one reference register a clock for all
three corners here, where sign-off picks one for each corner. The 25 bare inputs of the bank are
``aid_data[64]`` to ``[87]`` and ``test_mode``, which no logic reads.

Read back
---------

``scripts/check_views.sh`` checks both manifests, reads each of the top's
six Liberty files in the timer beside the kit's cells, with a wrapper that
instantiates ``l2trk``, and reads the top's LEF and GDS in KLayout:

.. code-block:: text

   check_views: l2trk_func_slow: 280 pins, the netlist's 280 port bits
   check_views: l2trk_func_slow: area 6994344.000, arcs setup_rising 160, hold_rising 157, rising_edge 230, min_clock_tree_path 3, max_clock_tree_path 3
   check_views: PASS l2trk_func_slow: clocks clk_core clk_smp clk_ring, worst setup 0.517 ns, hold 0.350 ns at the ports
   check_views: PASS l2trk_shift_fast: clocks clk_core clk_smp clk_ring, worst setup 22.873 ns, hold 0.093 ns at the ports
   check_views: l2trk.lef: 280 signal pins and 2 supply pins, 744 pin shapes on Metal2 53, Metal3 103, Metal4 55, Metal5 69, TopMetal1 464
   check_views: l2trk.lef: obstructions on Metal1 6994344 um2, ..., OVERLAP 6994344 um2, TopMetal1 6994344 um2
   check_views: l2trk.gds: l2trk_bank placed 4 times, each with 44320 cells, 40205 fill cells and 3 memories
   check_views: l2trk.gds: 10623 cells, 89149 fill cells, memories {'RM_IHPSG13_1P_64x64_c2_bm_bist': 2, 'RM_IHPSG13_1P_256x32_c2_bm_bist': 1}, 361 cell definitions
   check_views: 9 passed, 0 failed

The port slacks of the read-back time the model from its clock pins, with
the budgets but without their reference pins, so they judge nothing. The
GDS holds the banks' cells, all 15 SRAMs and the fill cells, and no metal
fill.

The check was seen to fail (exit 1) on a copy of the views with a Liberty
file missing, one cut short, the LEF cut short, the bank's GDS in place of
the top's, the early clock insertion delays taken out of a Liberty file, and
an obstruction moved to TopMetal2. The generator failed on a reference pin
renamed in its written SDC and on a SPEF with three nets taken out, and the
manifest on a view without its record.

Not checked
-----------

* The bank's views are built and listed but not read back, since the chip
  needs only the top's. The top's flow reads the bank's own abstract and
  functional views.
* The Liberty models were not compared with flat timing across the hand-off
  boundary, and the whole sign-off was not run on this commit.
* In the timer the model's clock-to-output at the early corner counts from
  the clock pin less the early insertion delay (0.785 ns against an arc of
  2.63 ns on ``meas_data[13]``, slow). That is the timer's reading of a
  model with clock tree paths, and it is pessimistic for hold at the
  receiver.
