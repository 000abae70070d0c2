Register inventory
==================

A bank has 0.60 mm2 for its cells, because its outline is fixed by the
die at 1,025 by 1,220 um and its three SRAMs take 0.172 mm2 of the 0.775 mm2
that 62% utilization allows (*Design plan*, section Bank size). Most of
that area goes to registers, and most registers are fixed by the
specification. This page counts them by unit for the bank and the top, at
``LANES`` of 4 and 3, and checks the total against the budget.

Every figure on this page is an estimate until the first synthesis replaces
it. The measured figures will be added beside these, unit by unit.

Assumptions
-----------

You can reproduce the counts from these rules.

* State that the specification defines is counted bit by bit from it (the
  lane contexts, the weights, the integrators and the bank's port registers).
* Pipeline registers, queues and working registers are counted from the
  smallest structure that meets the specification's throughput and latency.
  The basis of each is given in the tables.
* Every flop is a scan flop, ``sg13g2_sdfrbpq_1``, 63.5 um2.
* Logic is estimated at 1.5 to 2 cells a flop at about 10 um2 a cell, that
  is 15 to 20 um2 a flop. Clock gates, the CORDIC, the divider, the
  multipliers, the squarers and the read multiplexers are all in this
  allowance. A flop with its logic is therefore 78.5 to 83.5 um2, and
  0.60 mm2 holds 7,190 to 7,640 flops.
* ``SQUARE_PORTS = (LANES+1)/2`` is 2 at both values of ``LANES``.

Bank
----

.. list-table:: Bank summary
   :header-rows: 1

   * - Unit
     - Flops, ``LANES`` = 4
     - Area (mm2)
     - Flops, ``LANES`` = 3
     - Area (mm2)
   * - lanes (``l2trk_lane``)
     - 4,620
     - 0.363 to 0.386
     - 3,465
     - 0.272 to 0.289
   * - squarer (``l2trk_square``)
     - 1,090
     - 0.086 to 0.091
     - 739
     - 0.058 to 0.062
   * - integrators (``l2trk_integ``)
     - 2,400
     - 0.188 to 0.200
     - 1,824
     - 0.143 to 0.152
   * - window ring and moments (``l2trk_wring``)
     - 729
     - 0.057 to 0.061
     - 621
     - 0.049 to 0.052
   * - loops (``l2trk_loop``)
     - 779
     - 0.061 to 0.065
     - 779
     - 0.061 to 0.065
   * - bank controller (``l2trk_bank_ctl``)
     - 838
     - 0.066 to 0.070
     - 838
     - 0.066 to 0.070
   * - total
     - 10,456
     - 0.821 to 0.873
     - 8,266
     - 0.649 to 0.690
   * - budget
     - 7,190 to 7,640
     - 0.60
     - 7,190 to 7,640
     - 0.60

Lanes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Basis
     - 4
     - 3
   * - contexts
     - three a lane of 347 bits: ``enable`` 1, ``car_rate`` 32,
       ``car_phase`` 32, ``car_cycles`` 16, ``code_rate`` 32,
       ``code_phase`` 32, ``half`` 1, replica 3, ``win_len`` 6,
       ``win_left`` 6, P-code state 96, sums 6 x 15
     - 4,164
     - 3,123
   * - pipeline
     - a stage after the context read (I and Q 12, replica 3, close,
       slot, valid and period 5) and the dump register (sums 90, slot,
       period and valid 4), 114 a lane
     - 456
     - 342

Squarer
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Basis
     - 4
     - 3
   * - weights
     - two of 11 bits for each channel
     - 264
     - 198
   * - dump queue
     - a full-bank burst brings ``LANES`` dumps a cycle for three cycles and
       two leave a cycle, so ``3*(LANES-2)`` wait, entries of 95 bits (sums
       90, channel 4, period 1)
     - 570
     - 285
   * - pipeline
     - a stage of scaled values (6 x 8 bits and 6 of control) and a stage
       of products (4 x 17 bits and 6 of control), 128 a port
     - 256
     - 256

Integrators
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Basis
     - 4
     - 3
   * - accumulators
     - two sets of four 24-bit accumulators for each of ``3*LANES``
       channels
     - 2,304
     - 1,728
   * - read register
     - the four accumulators of one channel for the loop unit
     - 96
     - 96

The read register has been gone since run 020, where the loop unit reads a
channel's accumulators through the products' selection multiplexer. At
``LANES`` = 2 release 1.1 keeps one set in flops (576) and writes the closed
set into loop state words 24 to 35 after each epoch sample (run 032). The
counts above are the first estimate, and the measured figures by unit are in
the bank area records in ``runs/``.

Window ring and moments
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Basis
     - 4
     - 3
   * - staging queue
     - one SRAM write a cycle against ``LANES`` dumps a cycle for three
       cycles leaves ``3*(LANES-1)`` waiting, plus the loop unit's read
       entry, entries of 36 bits
     - 360
     - 252
   * - pointers and arbitration
     - 8-bit read and write pointers with wrap bits, port arbitration
     - 24
     - 24
   * - SRAM wrapper
     - read register 64, collar and control 12
     - 76
     - 76
   * - moment unit
     - entry 36, ``a`` and ``b`` 22, ``m`` 23, ``m*m`` 46, ``count``,
       ``m2`` and ``m4`` 128, channel, state and interlock 14
     - 269
     - 269

Loops
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Basis
     - 4
     - 3
   * - CORDIC
     - ``x`` and ``y`` 26 each, ``z`` 16, step 4
     - 72
     - 72
   * - divider
     - dividend and quotient 56, divisor 32, remainder 33, step 6, shared
       by the code discriminator and the C/N0 estimate
     - 127
     - 127
   * - multiplier
     - operands 2 x 32, product 64
     - 128
     - 128
   * - working registers
     - ``F``, ``AID_CAR``, ``AID_CODE``, ``car_rate`` and ``code_rate``
       5 x 32, ``e`` and ``d`` 32, ``cn0`` 8, ``count`` 16, ``a`` 16,
       ``b`` 32, code rate received 1
     - 265
     - 265
   * - loop registers
     - ``LOOP_ENABLE`` 1, ``KP``, ``KI`` and ``KC`` 12, ``CAR_IF`` 32
     - 45
     - 45
   * - schedule
     - channel 4, samples since the epoch 11, state 6, period 1
     - 22
     - 22
   * - weight write
     - channel 4, period 1, weight 11
     - 16
     - 16
   * - SRAM wrappers
     - loop state 64 + 12, weight table 16 + 12
     - 104
     - 104

Bank controller
~~~~~~~~~~~~~~~

Every bank input is registered at the port and every output comes from a
register. ``test_mode`` and ``scan_en`` are not registered, and ``scan_out``
comes from the last flop of each chain.

.. list-table::
   :header-rows: 1

   * - Item
     - Basis
     - 4
     - 3
   * - input port registers
     - ``smp_*`` 10, ``aid_*`` 97, ``cfg_*`` 46, ``bist_*`` 14
     - 167
     - 167
   * - output port registers
     - ``cfg_rdata`` and ``cfg_rvalid`` 33, ``obs_*`` 65, ``bist_fail`` 3
     - 101
     - 101
   * - aiding buffer
     - two entries of 70 bits (channel 4, type 1, data 64, valid 1),
       because a rates message waits for two loop-state writes at third
       priority
     - 140
     - 140
   * - register bus
     - held NCO write (address 12, data 32, valid 1) and sequencing 8
     - 53
     - 53
   * - observable reconstruction
     - ``n`` 7, captured carrier and code phases 105, rates 64, two
       products ``n`` x rate 78, pending code word 64, channel and state 8
     - 326
     - 326
   * - counters and status
     - slot count 2, samples received 32, ``AID_WINDOW_REJECTS`` 16, epoch
       pending 1
     - 51
     - 51

Verdict
~~~~~~~

The bank does not fit at ``LANES`` of 4. The estimate is 10,456 flops and
0.821 to 0.873 mm2 of cells, 37 to 46% over the 0.60 mm2 budget. The flops
alone take 0.664 mm2 before any logic is counted. State that the
specification fixes (contexts, accumulators, weights and port registers)
comes to 7,000 flops, 0.55 to 0.58 mm2 with its logic, and leaves almost
nothing for the rest of the bank.

At ``LANES`` of 3 (36 channels) the estimate is 8,266 flops and 0.649 to
0.690 mm2, still 8 to 15% over. It would close only if the logic averaged
9.1 um2 a flop or less, which is under one cell a flop. The fixed state comes
to 5,317 flops at this value, and the contexts and accumulators alone are
64% of all flops. For comparison, ``LANES`` of 2 (24 channels) comes to 6,233
flops and 0.489 to 0.520 mm2, within the budget.

As the plan states, ``LANES`` becomes 3 (36 channels) if the bank does not
fit at 4, and the documents then give the figures at 3. Because the
estimate at 3 has no margin either, the first synthesis is run at both
values. A bank that does not fit at 3 changes the architecture and goes
through the design review again.

Measured
~~~~~~~~

The first synthesis (run 001 in ``runs/``) measured the bank at 0.578 mm2 of
cells before scan at ``LANES`` of 2, 0.802 at 3 and 0.971 at 4. The lanes are
as estimated (1,279 flops and about 0.116 mm2 each), but the shared units
(integrators, squarer, window ring, loop unit and controller) take about
0.45 mm2, more than this inventory allowed for them. ``LANES`` of 3 therefore
does not fit, and the engine is built at ``LANES`` of 2 (24 channels), the
lowest value that the requirements accept. The placed bank then reaches
71.6% utilization against the 62% target, which stays open until the shared
units are made smaller.

Release 1.1 (runs 035 and 036, one RTL) routes the bank with these flops by unit, against
release 1.0 (run 025):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Release 1.1
     - Change
   * - each lane
     - 1,279
     - 1,190
     - no pure delay stage (run 028)
   * - squarer
     - 493
     - 565
     - a third dump a lane for the closed set, one stage of scaled values
   * - integrators
     - 1,165
     - 631
     - one set in flops, the closed set in the loop state
   * - window ring and moments
     - 423
     - 425
     - one multiplier, a clock gate a staging entry
   * - loop unit
     - 380
     - 381
     - the closed set reads
   * - bank controller
     - 672
     - 670
     - history one cycle shorter
   * - reset stage and march flag
     - 0
     - 8
     - one flop a unit and the stop after the march
   * - bank
     - 5,691
     - 5,060
     -

Release 1.2 (run 038) adds eight flops to the bank, beside the reset stage:
the drain counter of the stop for the memory test (six) and the two copies
of the collars' enable that hold the units until the functional port is open
again. The bank then has 5,068 flops. The top gains 32, 29 of them in the
BIST controller (the pause counter and the longer wait before a level's first
operation) and one for ``BIST_PAUSE`` in the ring node, 2,523 in all.

Release 1.3 (run 040) adds one spare scan flop with reset to each of the
bank's nine spare clusters and the top's 24 (*Design plan*, section Spare
cells). They hold no state of the design: their data inputs are tied low
until a metal-only change uses them, and they sit in the scan chains. With
the clusters' gates and ties they take 1,911 um2 of the bank, 0.16 points
of its core, and 5,095 um2 of the top. Release 1.3.1 (run 041) uses three
spare gates of the top and no spare flop.

The hold of context writes has one entry at ``LANES`` = 2 (channel, word
and data, 40 flops, and a valid bit). At ``LANES`` = 3 to 5 it has a second
entry, which adds 42 flops to the bank controller: the entry, its valid bit
and the bit that names the older entry. At ``LANES`` = 2 the bank
controller therefore has 670 flops and the bank 5,068 before its spares.
The ring node has a late flag for each bank, and the top has 2,527 flops.

The first synthesis was to confirm:

* the flop count of every unit against the tables above, at ``LANES`` of 4
  and 3
* the logic cells a flop, above all for the contexts and accumulators,
  whose inputs come from shared datapaths through clock gates and may need
  less logic than the average assumed here
* the area of the logic that has few registers (the squarers' 8-bit
  multipliers, the moment unit's 23-bit square, the loop multiplier, the
  read multiplexers over the contexts and accumulators)
* the placed utilization of the bank at 62% in the 1,025 by 1,220 um
  outline.

Top
---

The top's registers do not depend on ``LANES`` beyond a few bits, so one
column serves both values.

.. list-table::
   :header-rows: 1

   * - Unit
     - Basis
     - Flops
   * - port registers
     - inputs ``smp_*`` 9, ``aid_*`` 97, ``epoch`` 1 and ``ring_rx_*`` 9,
       outputs ``aid_ready`` 1, ``meas_*`` 65 and ``ring_tx_*`` 9
     - 191
   * - sample FIFO (``l2trk_smp_fifo``)
     - 16 entries of sample 8 and ``gap`` 8, pointers 20, three-stage
       pointer synchronizers 30, reset crossings 4, gap count 8,
       ``SMP_DROPS`` 16, drops for the header 8
     - 342
   * - fan-out (``l2trk_fanout``)
     - sample and tag 10, spacing 2, epoch pending 1, sample index 32,
       epoch sample index 32, epoch count 16
     - 93
   * - spine taps
     - one stage of the broadcast buses (samples 10, aiding 97, register
       bus 46, BIST 14) for each of four banks
     - 668
   * - aiding (``l2trk_aid``)
     - spare entry 97, spacing for four banks 8, ``AID_REJECTS`` 16,
       reject flag 1
     - 122
   * - observables (``l2trk_obs``)
     - inputs from four banks 4 x 65, write staging 78, two SRAM wrappers
       152
     - 490
   * - measurement (``l2trk_meas``)
     - formatter 16, write data and low half 64, FIFO pointers 20,
       ``REC_DROPS`` and header drops 20, SRAM wrapper 44
     - 164
   * - ring node (``l2trk_ring``)
     - ring side 111, core side and register bus 174
     - 285
   * - BIST controller (``l2trk_bist``)
     - state, level, element, address and wait 21, done and running 2, fail
       bits 15, broadcast 23
     - 61
   * - reset synchronizers
     - two flops for each of three domains
     - 6
   * - total
     -
     - 2,422

The top comes to 0.190 to 0.202 mm2 of cells and 0.150 mm2 of SRAMs. The
spine, the band and the pocket give it about 1.7 mm2, so the top fits with
a wide margin. The observable inputs are four full words because the banks
run in step and send their words in the same cycles.
