Closed set in the loop state
============================

At ``LANES`` = 2 the integrators now keep one set of accumulators a channel
in flops and copy the closed set into loop state words 24 to 35 after every
epoch sample, where the loop unit reads it. At 3 lanes and more both sets
stay in flops with the shared read of run 020. Figures are from commit
0c54889 (RTL) with the benches up to commit 896764a, the bank alone with 3
threads.

Port order
----------

Run 021's sequencer and squarer queue are taken over as they were: the queue
holds three dumps a lane, a product of the new period waits until its
channel's copy is picked, and the pick order is a blocking product, the
oldest waiting products, the channels without a closing product in flight,
then the others. Three things are new against run 021.

The window ring gains a ``moment_hold`` input, which stops the moment unit
from starting an entry. The loop unit raises it from the epoch sample until
the last copy, and while it waits for its first read of a channel's closed
set.

A loop state access of the bank controller (register access or aiding)
that waits in cycle 16 or later after the epoch sample stops the
sequencer's picks, so it takes the next cycle without a copy write. Before
that it waits. The cycle model now serves such an access as the RTL does
(``--arrive``):

.. code-block:: text

   closed_set_model: PASS 2400 full-bank bursts, samples -1 to 3, 3 or 4 cycles apart, queue of 3, register access waiting from cycle 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30, longest wait 12 cycles, 0 failing, worst dump to add 7 cycles (bound 7)
   closed_set_model: PASS 27000 random cases, samples -2 to 4, 3 to 5 cycles apart, queue of 3, register access waiting from cycle 1 4 8 12 16 17 20 24 28, longest wait 10 cycles, 0 failing, worst dump to add 7 cycles (bound 7)
   closed_set_model: FAIL 80 full-bank bursts, samples -1 to 3, 3 or 4 cycles apart, queue of 3, register access in cycle 10, 16 failing, worst dump to add 9 cycles (bound 7)

With the picks stopped from cycle 10 instead, the first sweep fails 80
cases. The loop unit reads a channel's two closed words in consecutive
cycles, ahead of the observable return, with the moment unit held
(finding 32). Its service takes two cycles more than with the shared read.

Checks
------

.. code-block:: text

   window_close: windows by latency in cycles 6:8324,7:1968,8:1475,9:534,10:2
   window_close: worst in test windows, l2trk_tb.dut.u_bank0 channel 5, closed in monitor cycle 19834
   window_close: PASS worst 10 cycles from close_0 to u_integ.add (bound 10), 12303 windows and 535 full-bank bursts in 7 tests, 8 s
   unit_benches: PASS 12 benches, 2 s

The worst window is channel 5 on the sample after the epoch sample, at the
bound, as in run 021 (9 cycles before the change). The Verilator bench
(``scripts/run_bench.sh``) passes its twelve runs at ``LANES`` 2, 4 and 5. The
four-state bench passes its twelve runs at 2, and ``make reset-x`` passes.

The new bench of the bank, ``tb/unit/bank_closed_set_tb.sv``, compares every
copy write with a model of the products added by period, times every dump to
its add, checks the loop unit's two closed reads and the closed set
registers, and starts a loop state register read in cycles 2 to 30 after the
epoch sample:

.. code-block:: text

   bank_closed_set: 1608 copy writes checked, 495 closed reads, 45 register waits from cycle 16
   bank_closed_set: worst dump to add 6 cycles (bound 7), worst register answer 22 cycles
   unit_benches: bank_closed_set_tb passed, 3879 checks, 1 s

A register read with the copies in front is answered in 22 cycles at
worst, against the bound of 24 (findings 23 and 29). The bench saw lane 1's
dump period read as 0 in the sequencer's sort (survivor 3 below): the
integrators' and the squarer's assertions stop all three traffic tests.
Note that it watches signals inside the bank, so the sign-off's mutant run,
which builds its benches without the bank's hierarchy, cannot use it. It
runs with ``make unit-benches``.

Area and timing
---------------

Before is the main line's commit 83a2065, built and routed the same way.
Synthesis by unit, ``make synth-bank``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops before
     - Flops after
     - um2 before
     - um2 after
   * - integrators
     - 1,165
     - 631
     - 74,286
     - 50,528
   * - squarer
     - 459
     - 565
     - 55,405
     - 61,850
   * - loop unit (with its two SRAMs)
     - 380
     - 381
     - 138,005
     - 137,973
   * - window ring (with its SRAM)
     - 425
     - 425
     - 138,135
     - 139,325
   * - bank
     - 5,479
     - 5,052
     - 695,567
     - 680,795

Synthesis estimates the clock met with 0.02 ns to spare (0.04 before), the
latest path in lane 1.

.. code-block:: text

   area: cells 634182 um2 at final, written to build/l2trk_bank/area_final.rpt
   record: final wns_ns 0.263 tns_ns 0.000 hold_ns 0.104 utilization_pct 66.1 latency_ns 1.252-1.542 skew_ns 0.291

Routed cell area at final, ``make area`` (um2):

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - lane 0
     - 135,231
     - 134,159
   * - lane 1
     - 135,567
     - 133,378
   * - integrators
     - 100,797
     - 62,860
   * - squarer
     - 64,451
     - 72,306
   * - window ring and moments
     - 58,631
     - 58,132
   * - loop unit
     - 72,875
     - 73,089
   * - bank controller
     - 85,161
     - 86,066
   * - port buffers and trees
     - 14,887
     - 14,192
   * - bank cells
     - 667,599
     - 634,182

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - routed utilization
     - 68.9%
     - 66.1%
   * - setup WNS at final, slow (ns)
     - +0.137
     - +0.263
   * - hold at final (ns)
     - +0.112
     - +0.104
   * - clock latency, skew at final (ns)
     - 1.244 to 1.510, 0.266
     - 1.252 to 1.542, 0.291

The integrators save 37,900 um2 routed and the squarer's third queue entry
and release cost 7,900, so the bank's cells fall by 33,400 um2, 2.8 points,
close to run 021's 31,600.

Utilization is the routed cells and the three SRAMs (171,797 um2) over the
core of 1,219,157 um2. The bank is 50,200 um2 above the 584,000 of the
plan's 62%.

Mutants
-------

The sign-off's function checks of the bank, ``signoff run
signoff/l2trk_bank.toml --only design,bench,coverage,mutants -j 3``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 369 s
   PASS  bench        15 of 15 items passed, 379 s
         note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   FAIL  mutants      1 of 2 items passed, 1107 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

Coverage is 98.7% of lines and 97.2% of branches. Control mutants are 18 of
20. Four of the seven survivors of the full set are in the changed code:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Outcome
   * - 2
     - loop unit's port request forced high while the memory test stops it
     - No port shows it. ``stop`` is the bank's ``bist_en``, and the BIST
       collar enables the macro only with ``bist_en`` low, so the request
       never reaches the SRAM.
   * - 3
     - lane 1's dump period read as 0 in the sequencer's sort
     - Caught by ``bank_closed_set_tb`` on the RTL, not in the sign-off
   * - 21
     - bit 22 of the integrators' sum inverted in the lower saturation
       compare
     - No port shows it. The sum has 25 bits and lies below -2^23 exactly
       when bits 24 and 23 are 1 and 0, so bit 22 never changes the compare.
   * - 95 (control)
     - a dump of channel 2 clearing the order bit of channel 1's products
     - Not caught, no argument yet

The other three survivors are in the window ring's stop and moment start,
the bank controller's observable return and a BIST collar compare, outside
this change.

Not run or open
---------------

* The mutant bar of the bank (26 of 30) is not met. Survivors 2 and 21 have
  no test at the ports, and survivor 3 needs a test at the ports to count.
* The bench runs take 43 s, over the 40 s that keeps the mutant run short.
* The full sweep of the cycle model (746,496 cases) was not rerun. The burst
  sweep and 27,000 random cases were.
* An aiding write also goes ahead of the copies from cycle 17, like a
  register access, because the loop unit cannot tell them apart. Each takes
  at most two cycles. The model holds one access only.
* The bank's utilization of 66.1% is above the plan's 62%.
* Not run: the top level, the whole sign-off of the bank, flat timing, skew
  and IR checks, equivalence and the gate-level simulations.
