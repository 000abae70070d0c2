Squarer stage of scaled values, and the closed set against register access
==========================================================================

This run brings the squarer's stage of scaled values of run 018 into the
main line and measures it, and takes the closed set in the loop state of
run 021 as far as its collisions with the main line. Figures are from commit
b19549b, the bank alone with 3 threads, against the release (run 025, whose
bank layout is that of run 023).

Squarer
-------

The stage of squares (82 flops) is replaced by a stage of the taken scaled
values (54 flops). The products are squared and combined in the next cycle,
so a dump still takes two cycles from the queue to the products. Both stages
load behind clock gates on their valid, and the products are held at the
widths that a scaled value of +-127 allows. The clamp is the compare on the
whole shifted sum, as in run 018's second version.

.. list-table:: Routed cell area by unit, ``make area`` at final (um2)
   :header-rows: 1

   * - Unit
     - Flops before
     - Flops after
     - Before
     - After
   * - lane 0
     - 1,279
     - 1,279
     - 139,342
     - 139,324
   * - lane 1
     - 1,279
     - 1,279
     - 138,916
     - 140,211
   * - integrators
     - 1,165
     - 1,165
     - 99,482
     - 100,505
   * - squarer
     - 493
     - 459
     - 66,930
     - 63,854
   * - window ring and moments
     - 423
     - 423
     - 72,752
     - 72,525
   * - loop unit
     - 380
     - 380
     - 73,242
     - 74,454
   * - bank controller
     - 672
     - 672
     - 88,987
     - 88,327
   * - port buffers and trees
     -
     -
     - 15,506
     - 14,740
   * - bank cells
     - 5,691
     - 5,657
     - 695,157
     - 694,075

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - This run
   * - squarer, synthesis (``make synth-bank``)
     - 57,556 um2
     - 55,597 um2
   * - bank, synthesis
     - 732,543 um2, estimate +0.02 ns
     - 729,987 um2, estimate +0.06 ns
   * - routed utilization
     - 71.1%
     - 71.0%
   * - setup WNS at final, slow (ns)
     - +0.211
     - +0.212
   * - hold at final (ns)
     - +0.080
     - +0.108
   * - clock latency, skew at final (ns)
     -
     - 1.236 to 1.542, 0.306

The squarer saves 3,076 um2 routed, as run 018 measured (3,085). The other
units move by up to 1,300 um2 with the new placement alone, so the bank's
cells fall by 1,082 um2 only. Utilization is the routed cells and the three
SRAMs (171,797 um2) over the core of 1,219,157 um2.

.. code-block:: text

   area: cells 694075 um2 at final, written to build/l2trk_bank/area_final.rpt
   record: final wns_ns 0.212 tns_ns 0.000 hold_ns 0.108 utilization_pct 71.0 latency_ns 1.236-1.542 skew_ns 0.306

Closed set in the loop state
----------------------------

The closed set of run 021 was not brought into the RTL. Two collisions with
the main line stand in its way.

The copies take the loop state port from cycle 5 after the epoch sample was
at the bank's port register to about cycle 29. The moment unit reads and
writes the loop state in four cycles of five and can only be kept off the
port by a hold input that stops it starting an entry. Run 021 added that
input to the window ring. The window ring is outside this change, so the
closed set needs that input first.

Finding 23 gives a register access to the loop state 24 cycles for its
answer, so it cannot wait for every copy. The cycle model of the lanes, the
squarer's queues and the copy sequencer (``scripts/closed_set_model.py``)
now takes a cycle in which a register access holds the port:

.. code-block:: text

   closed_set_model: PASS 20000 random cases, samples -2 to 4, 3 to 5 cycles apart, queue of 3, 0 failing, worst dump to add 7 cycles (bound 7)
   closed_set_model: PASS 1120 full-bank bursts, samples -1 to 3, 3 or 4 cycles apart, queue of 3, register access in cycle 17 18 19 20 21 22 23 24 25 26 27 28 29 30, 0 failing, worst dump to add 7 cycles (bound 7)
   closed_set_model: PASS 12000 random cases, samples -2 to 4, 3 to 5 cycles apart, queue of 3, register access in cycle 17 20 24 28, 0 failing, worst dump to add 7 cycles (bound 7)
   closed_set_model: FAIL 960 full-bank bursts, samples -1 to 3, 3 or 4 cycles apart, queue of 3, register access in cycle 5 6 7 8 9 10 11 12 13 14 15 16, 144 failing, worst dump to add 9 cycles (bound 7)
   closed_set_model: FAIL 3000 random cases, samples -2 to 4, 3 to 5 cycles apart, queue of 3, register access in cycle 10, 6 failing, worst dump to add 9 cycles (bound 7)

One cycle given to a register access anywhere from cycle 5 to cycle 16 takes
the last product of a full-bank burst on the sample after the epoch sample
one or two cycles past the close bound. From cycle 17 on it changes nothing.
The copies must therefore keep the port up to cycle 16, and a register access
may go ahead of them from cycle 17, which keeps its wait to about 12 cycles.
The full sweep of 746,496 cases was not run with a register access.

Checks
------

On commit b19549b:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 331 s
   PASS  mutants      2 of 2 items passed, 884 s
   window_close: PASS worst 9 cycles from close_0 to u_integ.add (bound 10), 12303 windows and 535 full-bank bursts in 7 tests, 9 s
   reset_x: PASS control outputs known after a 200 ns reset, 0 s
   unit_benches: PASS 11 benches, 2 s

The function checks are ``signoff run signoff/l2trk_bank.toml --only
design,bench,coverage,mutants -j 3``. Coverage is 98.7% of lines and 96.8%
of branches. Mutants are 28 of 30 (3 proved equivalent) and 19 of 20
control. The survivors are survivor 1 of run 012 (the loop state read in
every idle cycle), a BIST collar compare and a constant of the bank
controller's observable return. None is in the squarer, whose three drawn
mutants were caught. The Verilator bench passed its twelve runs at ``LANES``
2, 4 and 5, and the four-state bench its twelve runs at 2.

Not run: the top level, the whole sign-off of the bank, the flat timing, skew
and IR checks, equivalence and the gate-level simulations.
