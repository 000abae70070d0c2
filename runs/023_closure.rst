Closure of the bank area and the supply drop
============================================

This run is a clean ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` of
commit 1171ee6, with the locked limits beside the checkout, in 43 minutes.
It carries the bank area changes that passed every run (run 020), the
fixes of the area review's findings 23 and 25, the bank's clock tree bound
of 0.1 ns (run 015) and the repairs under the worst supply drop (run 022).
Both levels give SIGNOFF PASS. The project's own checks pass except the
bank's utilization and the timing with the grid's drop.

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS l2trk: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_timing: PASS func_slow setup 0.057 ns hold 0.305 ns (103 s)
   flat_skew: PASS func_slow target 2.443 ns, spread 0.138 ns, skew 0.372 ns, offsets +0.192/-0.179 ns, 24903 sinks (106 s)
   flat_ir: PASS at 1.25 x workload power, VDD 0.802 % (clock 0.802 %, bound 0.847 % and 0.847 %), VSS 0.928 % (clock 0.928 %, bound 0.974 % and 0.974 %), limits 2.0 % and 1.5 % at clock cells
   ir_timing: FAIL l2trk_bank_func_slow setup -0.080 ns hold 0.289 ns with the drop, 0.182 and 0.305 ns without, 31 and 0 endpoints failing (28 s)
   ir_timing: FAIL l2trk_func_slow setup -0.004 ns hold 0.290 ns with the drop, 0.057 and 0.330 ns without, 1 and 0 endpoints failing (10 s)
   ir_timing: FAIL flat_func_slow setup -0.080 ns hold 0.289 ns with the drop, 0.057 and 0.305 ns without, 32 and 0 endpoints failing (112 s)
   march: PASS 15 memories marched in 12946 core cycles, done, fail bits 000000000000000, 4 s
   bist_faults: PASS 36 runs in rtl gates, every fault in its own SRAM's fail bit alone and the fault-free marches clear, 38 s
   window_close: PASS worst 9 cycles from close_0 to u_integ.add (bound 10), 12303 windows and 535 full-bank bursts in 7 tests, 9 s
   check_floorplan: FAIL  utilization: 71.1% of the core, planned 62% within 3 points

The other nine scenes of the timing with the drop pass, and so do scan
shift, the reset check and the unit testbenches.

Bank area by unit
-----------------

Routed cell area from ``make area`` at the final stage, against the same
report on run 013's layout (commit eed0d36). Cells exclude fill and SRAMs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops before
     - Flops after
     - Cells before
     - Cells after
     - um2 before
     - um2 after
     - Budget
   * - lane 0
     - 1,279
     - 1,279
     - 7,631
     - 7,695
     - 139,457
     - 139,342
     - 120,000
   * - lane 1
     - 1,279
     - 1,279
     - 7,676
     - 7,635
     - 140,173
     - 138,916
     - 120,000
   * - integrators
     - 1,260
     - 1,165
     - 4,682
     - 3,768
     - 113,344
     - 99,482
     - 52,000
   * - squarer
     - 493
     - 493
     - 4,344
     - 4,416
     - 66,496
     - 66,930
     - 54,000
   * - window ring and moments
     - 423
     - 423
     - 5,300
     - 5,465
     - 71,888
     - 72,752
     - 52,000
   * - loop unit
     - 412
     - 380
     - 7,121
     - 6,047
     - 85,542
     - 73,242
     - 70,000
   * - bank controller
     - 672
     - 672
     - 6,030
     - 5,893
     - 90,437
     - 88,987
     - 74,000
   * - port buffers and trees
     -
     -
     - 2,267
     - 2,151
     - 15,989
     - 15,506
     - 12,000
   * - total
     - 5,818
     - 5,691
     - 45,051
     - 43,070
     - 723,325
     - 695,157
     - 584,000

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - This run
   * - placed utilization
     - 71.6%
     - 69.3%
   * - routed utilization
     - 73.4%
     - 71.1%
   * - bank setup and hold (sign-off)
     - +0.235 and +0.093 ns
     - +0.211 and +0.080 ns
   * - top setup and hold (sign-off)
     - +0.075 and +0.076 ns
     - +0.062 and +0.099 ns
   * - cells over all levels
     - 155,936
     - 146,901
   * - bank and top power at workload
     - 32.1 and 138.8 mW
     - 29.9 and 129.7 mW
   * - mutants, bank and top
     - 86.7%/95% and 93.3%/100%
     - 90%/95% and 90%/100%

The loop unit and the integrators came down by 26,200 um2 (run 020). The
repairs under the worst supply drop gave back 2,600 um2. The lanes, the
squarer, the window ring and the bank controller did not change: their
flops are state and pipeline that the specification and the units around
them fix (run 018), and the changes that shrank the controller and the
window ring (run 019) and the integrators' closed set in the loop state
(run 021) each left mutants that no test at the ports reaches, so none was
taken. Taken together those two would have brought the bank to about 66%.
The target of 62% stays open in ``signoff/pending``.

Timing with the grid's drop
---------------------------

The bank and flat scenes miss by 0.080 ns at the slow corner in ``func``.
The bank is timed at the drop of ``u_bank1``, the bank that only the two
north taps feed. Its 31 failing endpoints are the window ring, weight table
and loop state SRAM reads, the lanes' slot paths, and 20 paths from the
bank's ``rst_core_n`` port into the enables of the controller's registers,
whose input budget counts the top's synchronizer and the spine without the
drop. The top's one failing endpoint (-0.004 ns) runs from the core reset
synchronizer to the BIST fail bits. Run 022's repairs under the worst drop
brought run 015's layout to -0.031 ns, and the RTL changes of this run moved
the paths that the repairs had reached.

What was not run
----------------

The release runs (``signoff run ... --release``) were not made. The views
and the integration tables were built from this run's build afterwards.

.. image:: pictures/l2trk_routed.png
   :alt: routed top level of this run
   :width: 400

.. image:: pictures/l2trk_bank_routed.png
   :alt: routed bank of this run
   :width: 300
