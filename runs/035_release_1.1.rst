Release 1.1
===========

This run is release 1.1. A clean clone of commit 4953359, with the locked
limits beside it, ran ``make signoff THREADS=14 SIGNOFF_FLAGS=--record``,
then ``signoff run signoff/l2trk_bank.toml --release`` and ``signoff run
signoff/l2trk.toml --release``, each with a folder of its own (``--out
build/release/NAME``). The commit brings the bank's area changes of runs 026
to 034 together: the closed set in the loop state, the controller's clock
gates and 32 by 4 step, the window ring's one multiplier, the squarer's
stage of scaled values, the lane without its delay stage, a reset stage in
each bank, repairs aimed at the present drop, and new benches of the bank.

An earlier attempt at commit 73918d8 stopped in the top's gate-level
simulation: from a random start (``reset_all``, seed 1) one reset stage flop
of ``u_bank1`` started at 1, so the integrators counted a reset of one edge,
turned their checks on beside a squarer that had never been reset, and the
closed set check fired on its random products 20 ns into the run. Commit
956a5f0 makes a bank unit count a reset only once it has held over a clock
edge. The same run then passes at seeds 1 to 3, and this release passes the
gate-level simulation at both levels.

``make signoff``
----------------

.. code-block:: text

   SIGNOFF OPEN l2trk_bank (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN l2trk (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   flat_ir: PASS at 1.25 x workload power, VDD 0.427 % (clock 0.427 %, bound 0.459 % and 0.455 %), VSS 0.430 % (clock 0.430 %, bound 0.460 % and 0.460 %), limits 2.0 % and 1.5 % at clock cells
   flat_timing: FAIL func_slow setup 0.124 ns hold 0.237 ns (115 s), 8 drivers without parasitics
   flat_timing: FAIL func_fast setup 1.786 ns hold 0.058 ns (117 s), 8 drivers without parasitics
   flat_skew: PASS func_slow target 2.380 ns, spread 0.214 ns, skew 0.446 ns, offsets +0.228/-0.218 ns, 22379 sinks (119 s)
   flat_skew: PASS func_fast target 1.040 ns, spread 0.159 ns, skew 0.265 ns, offsets +0.127/-0.137 ns, 22379 sinks (120 s)
   ir_timing: PASS l2trk_bank_func_slow setup 0.040 ns hold 0.296 ns with the drop, 0.136 and 0.310 ns without, 0 and 0 endpoints failing (30 s)
   ir_timing: PASS l2trk_func_slow setup 0.119 ns hold 0.222 ns with the drop, 0.240 and 0.237 ns without, 0 and 0 endpoints failing (12 s)
   ir_timing: PASS flat_func_slow setup 0.040 ns hold 0.222 ns with the drop, 0.124 and 0.237 ns without, 0 and 0 endpoints failing (130 s)
   ir_timing: PASS flat_func_fast setup 1.783 ns hold 0.053 ns with the drop, 1.786 and 0.058 ns without, 0 and 0 endpoints failing (137 s)
   scan_shift: PASS 40 chains of 633 flops at most, 40 with their exact lengths, 2 s
   march: PASS 15 memories marched in 12946 core cycles, done, fail bits 000000000000000, 4 s
   bist_faults: PASS 36 runs in rtl gates, every fault in its own SRAM's fail bit alone and the fault-free marches clear, 45 s
   reset_x: PASS control outputs known after a 200 ns reset, 0 s
   window_close: PASS worst 10 cycles from close_0 to u_integ.add (bound 10), 12303 windows and 535 full-bank bursts in 7 tests, 12 s
   unit_benches: PASS 17 benches, 4 s
   check_floorplan: FAIL  utilization: 65.5% of the core, planned 62% at most and 3 points below it at least

The bank is open on one check, the mutants (25 of 30 caught, 26 needed),
which ``signoff/pending`` lists with the argument for each survivor. The
top is open only because its bank is. The other twelve scenes of the timing
with the drop pass as well.

The flat timing check fails on its own annotation rule although every
slack is met: two inverters of each bank that the repairs left without a
load (``rebuffer6584`` and ``rebuffer6641``, outputs ``net6584`` and
``net6641``) drive nets with no wire, so they have no parasitics. They cost
about 10 um2 a bank and change no path. The flow should remove such cells
before the final stage. This is listed in ``signoff/pending``. The same nets
stop ``make views`` at the bank's constraint view and ``make
integration-tables`` at its clock scenes, so neither was produced:

.. code-block:: text

   view_constraints: FAIL 2 driven nets have no parasitics, such as rebuffer6584/Y, and 0 are partly annotated
   integration_clocks: FAIL func_slow: drivers without parasitics

``--release``
-------------

.. code-block:: text

   SIGNOFF FAIL l2trk_bank (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL l2trk (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

At a release only the design's own bench counts for mutants and coverage.
The bank's top-level bench alone catches 23 of 30 drawn mutants (76.7%),
under the bar of 26, so the bank fails its release run on mutants, and the
top's release run fails its ``levels`` check on the bank. Every other check
passes at both levels, the gate-level simulations, DRC, LVS and IR drop
included, and the top's own mutants come to 26 of 30. With the bank's
benches (``make signoff``) the figure is 25 of 30. Both figures stand in
``signoff/pending``.

Bank by unit
------------

Routed cell area from ``make area`` at the final stage, against run 023's
report on the bank of release 1.0 (run 025 routed the same bank). Cells
exclude fill and SRAMs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops before
     - Flops after
     - Cells before
     - Cells after
     - um2 before
     - um2 after
   * - lane 0
     - 1,279
     - 1,190
     - 7,695
     - 7,665
     - 139,342
     - 133,752
   * - lane 1
     - 1,279
     - 1,190
     - 7,635
     - 7,624
     - 138,916
     - 133,741
   * - integrators
     - 1,165
     - 631
     - 3,768
     - 3,043
     - 99,482
     - 62,807
   * - squarer
     - 493
     - 565
     - 4,416
     - 4,529
     - 66,930
     - 72,139
   * - window ring and moments
     - 423
     - 425
     - 5,465
     - 3,770
     - 72,752
     - 57,037
   * - loop unit
     - 380
     - 381
     - 6,047
     - 5,836
     - 73,242
     - 72,583
   * - bank controller
     - 672
     - 670
     - 5,893
     - 5,336
     - 88,987
     - 83,568
   * - reset stage, ports and trees
     - 0
     - 8
     - 2,151
     - 1,575
     - 15,506
     - 11,590
   * - total
     - 5,691
     - 5,060
     - 43,070
     - 39,378
     - 695,157
     - 627,218

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 025)
     - Release 1.1
   * - placed utilization
     - 69.3%
     - 63.8%
   * - routed utilization
     - 71.1%
     - 65.5%
   * - bank setup and hold (sign-off)
     - +0.211 and +0.080 ns
     - +0.166 and +0.081 ns
   * - top setup and hold (sign-off)
     - +0.194 and +0.086 ns
     - +0.221 and +0.078 ns
   * - flat setup and hold
     - +0.158 and +0.063 ns
     - +0.124 and +0.058 ns
   * - setup with the drop, bank, top and flat
     - +0.065, +0.012, +0.012 ns
     - +0.040, +0.119, +0.040 ns
   * - flat skew, slow and fast
     - 0.422 and 0.249 ns, offsets +0.185/-0.237 ns
     - 0.446 and 0.265 ns, offsets +0.228/-0.218 ns
   * - flat IR drop, VDD and VSS
     - 0.488% and 0.485%
     - 0.427% and 0.430%
   * - power at workload, bank and top
     - 29.9 and 129.9 mW
     - 23.7 and 105.1 mW
   * - synthesized cells, a bank and all levels
     - 35,179 and 146,901
     - 32,932 and 137,422
   * - coverage, bank, all benches
     - 98.7% and 97.1%
     - 99.2% and 98.3%
   * - mutants, bank, all benches and top-level bench alone
     - 27 and 26 of 30
     - 25 and 23 of 30
   * - mutants, top
     - 90% and 100%
     - 86.7% and 85%

Worst paths
-----------

In release 1.0 the worst setup path with the supply drop, flat, was the
core reset's recovery check from ``u_rst_core/stage[1]`` through the test
bypass and fifteen buffers to ``u_bank0/u_ctl/window_rejects[10]``
(+0.012 ns). The hop from the top now ends at the bank's reset stage, and
the worst recovery path, from ``u_bank1/stage_rst[1]`` to a sum flop of lane
1, has +1.213 ns with the drop. The worst setup path with the drop is now
the bank controller's observable step, ``u_bank1/u_ctl/obs_chan[0]`` to
``u_bank1/u_ctl/obs_data[45]`` (+0.040 ns). Without the drop the flat worst
is the output budget from ``u_bank2/u_ctl/aid_word_q[22]`` to
``scan_out[30]`` (+0.124 ns), and the bank's own worst is the window ring
SRAM's read data into its register (+0.136 ns).

Pictures
--------

.. image:: pictures/l2trk_bank_routed.png
   :alt: routed bank of release 1.1
   :width: 300

.. image:: pictures/l2trk_routed.png
   :alt: routed top of release 1.1
   :width: 400

What was not run
----------------

The antenna check with the kit's stricter deck on the top, and the kit's
extra DRC rules at a release, which the sign-off command leaves out over
10,000 cells (``make signoff`` ran them at both levels). The sign-off's DRC
notes at both levels that metal density was not checked. The bank's
``+test=stop`` case of ``bank_closed_tb`` fails on the RTL and is a listed
miss (``signoff/pending``).
