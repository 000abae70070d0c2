Release 1.0
===========

This run is release 1.0. A clean clone of commit c59098a, with the locked
limits beside it, ran ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` in
43 minutes, then ``signoff run signoff/l2trk_bank.toml --release`` and
``signoff run signoff/l2trk.toml --release``, each with 14 threads and a
folder of its own (``--out build/release/NAME``). The commit carries the
north taps' combs and the top's setup margin (run 024) on top of run 023.

``make signoff``
----------------

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS l2trk: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_ir: PASS at 1.25 x workload power, VDD 0.488 % (clock 0.488 %, bound 0.533 % and 0.533 %), VSS 0.485 % (clock 0.485 %, bound 0.532 % and 0.532 %), limits 2.0 % and 1.5 % at clock cells
   flat_timing: PASS func_slow setup 0.158 ns hold 0.294 ns (87 s)
   flat_timing: PASS func_fast setup 1.925 ns hold 0.063 ns (91 s)
   flat_skew: PASS func_slow target 2.143 ns, spread 0.209 ns, skew 0.422 ns, offsets +0.185/-0.237 ns, 24903 sinks (90 s)
   flat_skew: PASS func_fast target 0.954 ns, spread 0.140 ns, skew 0.249 ns, offsets +0.116/-0.133 ns, 24903 sinks (94 s)
   ir_timing: PASS l2trk_bank_func_slow setup 0.065 ns hold 0.298 ns with the drop, 0.182 and 0.305 ns without, 0 and 0 endpoints failing (25 s)
   ir_timing: PASS l2trk_func_slow setup 0.012 ns hold 0.269 ns with the drop, 0.158 and 0.294 ns without, 0 and 0 endpoints failing (9 s)
   ir_timing: PASS flat_func_slow setup 0.012 ns hold 0.269 ns with the drop, 0.158 and 0.294 ns without, 0 and 0 endpoints failing (96 s)
   march: PASS 15 memories marched in 12946 core cycles, done, fail bits 000000000000000, 4 s
   bist_faults: PASS 36 runs in rtl gates, every fault in its own SRAM's fail bit alone and the fault-free marches clear, 40 s
   window_close: PASS worst 9 cycles from close_0 to u_integ.add (bound 10), 12303 windows and 535 full-bank bursts in 7 tests, 10 s
   scan_shift: PASS 40 chains of 712 flops at most, 40 with their exact lengths, 2 s
   reset_x: PASS control outputs known after a 200 ns reset, 1 s
   unit_benches: PASS 11 benches, 1 s
   check_floorplan: FAIL  utilization: 71.1% of the core, planned 62% within 3 points

The other nine scenes of the timing with the drop pass as well. Every
figure of run 024's top and flat measurements came out the same, and the
bank's layout is run 023's. ``make signoff`` ends with an error because of
the floorplan check's utilization rule, the one item in
``signoff/pending``. ``--record`` wrote ``runs/signoff.csv``.

``--release``
-------------

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l2trk: 31 passed; not applicable: frozen, rebuilt, faults

At a release the bank's own testbench does not count for mutants and
coverage, and the kit's extra DRC rules are left out over 10,000 cells.
The bank's mutants come to 86.7% and 95% against bars of 85% and 70%, and
its coverage to 98.7% of lines and 96.8% of branches, from the top-level
bench alone (90% and 95%, 98.7% and 97.1% with the bank's own bench in
``make signoff``). The release runs' record checks pass against the
figures that ``make signoff`` recorded.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - Release 1.0
   * - setup, sign-off, bank and top (``func``, slow)
     - +0.211, +0.062 ns
     - +0.211, +0.194 ns
   * - hold, sign-off, bank and top
     - +0.080, +0.099 ns
     - +0.080, +0.086 ns
   * - flat setup and hold
     - +0.057, +0.063 ns
     - +0.158, +0.063 ns
   * - setup with the drop, bank, top and flat
     - -0.080, -0.004, -0.080 ns
     - +0.065, +0.012, +0.012 ns
   * - flat skew, slow and fast
     - 0.372 and 0.217 ns
     - 0.422 and 0.249 ns
   * - IR drop, top's own run, VDD and VSS (limit 1.12%)
     - 0.64%, 0.74%
     - 0.39%, 0.39%
   * - flat IR at 1.25 x, VDD and VSS (limit 2%)
     - 0.802%, 0.928%
     - 0.488%, 0.485%
   * - power at workload, top with banks
     - 129.7 mW
     - 129.9 mW
   * - top cell area
     - 0.237 mm2
     - 0.241 mm2
   * - bank utilization, routed
     - 71.1%
     - 71.1%

Layout
------

.. image:: pictures/l2trk_routed.png
   :alt: routed top level of release 1.0
   :width: 400

.. image:: pictures/l2trk_bank_routed.png
   :alt: routed bank of release 1.0
   :width: 300

Not run here
------------

``make views`` and ``make integration-tables INTEGRATION_RUN=025`` ran on
this build afterwards. The views of both levels match their manifests, and
the top's LEF, GDS and Liberty read back in the timer and KLayout:

.. code-block:: text

   check_views: PASS l2trk: 15 files match manifest.csv
   check_views: PASS l2trk_bank: 15 files match manifest.csv
   check_views: PASS l2trk_func_slow: clocks clk_core clk_smp clk_ring, worst setup 0.622 ns, hold 0.348 ns at the ports
   check_views: PASS l2trk_func_fast: clocks clk_core clk_smp clk_ring, worst setup 2.065 ns, hold 0.131 ns at the ports
   check_views: PASS l2trk_shift_fast: clocks clk_core clk_smp clk_ring, worst setup 23.520 ns, hold 0.096 ns at the ports
   check_views: PASS l2trk.lef and l2trk.gds
   check_views: 9 passed, 0 failed
   integration_tables: VSS: 6 taps carry 108.35 mA of 108.26 mA
   integration_tables: shift window 0.292 ns, insertion of clk_core 1.878 to 2.357 ns at slow
   integration_tables: PASS wrote doc/integration_tables.rst from build, commit c59098a, run 025, 280 pins, taps from flow/l2trk_taps.toml

The tables' first run failed its own balance check: the VSS taps summed to
94.97 of 108.26 mA, because the solver left 2.2e-11 A on a dead-end stub
of a comb bar next to a north tap, above the script's threshold for no
current (1e-10 of the block's current). The threshold is now 1e-7 of it,
and the taps sum to within 0.1 mA on both rails.

Not run: the antenna check with the kit's stricter deck, and the kit's
extra DRC rules at a release, which the sign-off command leaves out over
10,000 cells (``make signoff`` ran them at both levels). The sign-off's
DRC notes at both levels that metal density was not checked.