Closed set in the loop state
============================

At ``LANES`` = 2 the integrators now keep one set of accumulators a channel
in flops and copy the closed set into loop state words 24 to 35 after every
epoch sample, as the plan's bank area budget asks (design review findings 21
and 25). At 3 lanes and more both sets stay in flops, and the set that opens
at the epoch sample is marked stale. Figures are from commit 7fe842f, the
bank alone with 2 threads, against commit dd0b2a3 (same RTL as run 013).

Schedule and queue
------------------

The plan's worst case, every channel closing on the sample after the epoch
sample, added the last product one cycle after the close bound when the
product waited for the end of its channel's copy. The RTL releases a waiting
product when its channel's copy is picked, so that it is added in the cycle
of the second write, and the last channel then meets the bound exactly.

A cycle model of the lanes, the squarer's queues and the sequencer
(``scripts/closed_set_model.py``) then showed that a queue of two dumps a
lane overflows when one lane's channels close on two successive samples
behind a waiting product, and that a channel whose closing product had just
been added could take a copy slot ahead of a channel with a product due.
The queue now holds three dumps a lane at ``LANES`` = 2, and the pick order
is a blocking product, the oldest waiting products, the channels without a
closing product in flight, then the others.

.. code-block:: text

   closed_set_model: PASS 746496 cases, samples -1 to 3, 3 or 4 cycles apart, queue of 3, 0 failing, worst dump to add 7 cycles (bound 7)
   closed_set_model: PASS 200000 random cases, samples -2 to 4, 3 to 5 cycles apart, queue of 3, 0 failing, worst dump to add 7 cycles (bound 7)
   closed_set_model: FAIL 746496 cases, samples -1 to 3, 3 or 4 cycles apart, queue of 2, 24 failing, worst dump to add 7 cycles (bound 7)

Window close to integrator, ``make window-close``:

.. code-block:: text

   window_close: windows by latency in cycles 6:7691,7:1872,8:1400,9:543,10:2
   window_close: worst in test windows, l2trk_tb.dut.u_bank0 channel 5, closed in monitor cycle 19834
   window_close: PASS worst 10 cycles from close_0 to u_integ.add (bound 10), 11508 windows and 544 full-bank bursts in 7 tests, 7 s

The worst case is channel 5 (lane 1, slot 2) on the sample after the epoch
sample, as the plan predicts, at the bound of 10 cycles (9 before the
change).

Area and timing
---------------

Synthesis by unit, ``make synth-bank``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flops before
     - Flops after
     - um2 before
     - um2 after
   * - integrators
     - 4,026
     - 3,005
     - 1,260
     - 629
     - 89,681
     - 54,409
   * - squarer
     - 4,136
     - 5,219
     - 493
     - 599
     - 57,595
     - 73,950
   * - loop unit (with its two SRAMs)
     - 6,318
     - 6,327
     - 412
     - 415
     - 153,040
     - 152,773
   * - window ring (with its SRAM)
     - 4,816
     - 4,792
     - 423
     - 423
     - 154,876
     - 155,052
   * - bank
     - 38,856
     - 38,656
     - 5,818
     - 5,296
     - 761,668
     - 740,829

Routed cell area by unit, ``make area`` at the final stage, against the
routed bank of the same RTL as run 013:

.. list-table::
   :header-rows: 1

   * - Unit
     - Before (um2)
     - After (um2)
   * - integrators
     - 113,344
     - 66,340
   * - squarer
     - 66,496
     - 84,183
   * - loop unit
     - 85,542
     - 85,714
   * - bank cells
     - 723,325
     - 691,676

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - routed utilization
     - 73.3%
     - 70.8%
   * - setup WNS, final (ns)
     - +0.226
     - +0.128
   * - hold, final (ns)
     - +0.091
     - +0.093
   * - synthesis estimate of the clock (ns)
     - +0.07
     - +0.03

The integrators save 47,000 um2 routed, but the squarer grows by 17,700:
the third queue entry of each lane (106 flops) and the longer path from the
lanes' dumps through the sequencer's pick into the squarer's multipliers.
With the whole pick on that path synthesis missed the clock by 0.33 ns, so
the squarer's release is taken from the pick's first two classes only.

Functional checks
-----------------

Every bench test passes at ``LANES`` 2 and 4 in the two-state simulator and
at 2 in the four-state one, and all but ``ring+holds`` at 5, which stops at
the watchdog as it does on commit dd0b2a3. With the bench of the main line,
which adds ``early_epoch``, ``state_load`` and ``window_rate``, every test
passes at 2, 4 and 5 but ``backpressure+state_load``, whose register bound
fails at the same time as on the unchanged RTL (finding 23). The unit
testbenches, the memory fault check on the RTL and the reset check pass.

The sign-off's functional checks of the bank:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 336 s
   PASS  coverage     3 of 3 items passed, 338 s
   FAIL  mutants      1 of 2 items passed, 1147 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

Coverage is 98.4% of lines and 96.4% of branches (98.3% and 96.0% before).
Control mutants are 90% (95% before). Four of the seven survivors are in the
new code, and no test of the top-level bench reaches them:

* the loop state request held high while the memory test stops the loop unit;
* lane 1's dump period read as 0 when the sequencer sorts dumps into those
  added now and those that wait;
* one bit of the integrators' lower saturation compare, which no bench sum
  comes near;
* a dump of channel 2 always clearing the order bit of channel 1's products.

Left open
---------

The mutant bar of the bank is not met, and the register bound under aiding
at its highest rate fails as before. The bank's utilization of 70.8% is
still above the plan's 62%.
