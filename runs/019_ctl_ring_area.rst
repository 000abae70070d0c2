Bank controller and window ring area
====================================

The bank area budget gives the window ring and moments 52,000 um2 and the
bank controller 74,000 um2 of routed cells, against 71,900 and 90,400 in
run 009. This run measures where the two units' area goes, changes their RTL
and routes the bank. The controller's change is commit 345e05a, and commit
9997753 holds the window ring's change as well. Neither is taken, because
the sign-off's mutants check fell below its bar with either of them (see
`Mutants`_), where commit 9cf9a41 passes it. All levels used
the flow of commit 9cf9a41 (tree bound 0.1 ns, run 015), and the before
figures are those of commit 9cf9a41 routed the same way. Synthesis and
layout ran with 2 threads. The area by register group comes from
``scripts/area_groups.py`` on the synthesized netlist, and the operators
from synthesis's estimate report.

Where the area went
-------------------

In the controller, the observable step (``obs_rate * obs_count_part``, then
the 58-bit subtraction) was built as one 58-bit sum of a 32 by 7 product
in radix 4, 14,568 um2, and it sat on the bank's critical path. The aiding
queue and the port registers held most of the flops, and every register
with an enable had a load multiplexer in front of each bit.

.. list-table:: Controller, synthesized, largest groups (um2)
   :header-rows: 1

   * - Group
     - Flops
     - Before
     - After
   * - ``obs_data`` and the step behind it
     - 64
     - 20,930
     - 16,447
   * - ``aid_fifo_word``
     - 192
     - 13,105
     - 9,472
   * - ``cfg_rdata`` and the read multiplexer
     - 32
     - 5,196
     - 4,789
   * - ``aid_word_q``
     - 64
     - 4,366
     - 3,146
   * - ``obs_rate``
     - 32, then 37
     - 2,607
     - 2,835
   * - ``samples_received``
     - 32
     - 2,474
     - 2,327
   * - loop state write data (port)
     - 0
     - 2,300
     - 2,382
   * - ``hold_data``, ``car_if_q``, ``cfg_wdata_q``
     - 96
     - 6,645
     - 4,813
   * - all
     - 672, then 675
     - 72,748
     - 59,913

.. list-table:: Controller flops against the interface
   :header-rows: 1

   * - Registers
     - Flops
   * - port registers (sample, aiding, request, BIST, read data, observables)
     - 242
   * - aiding queue (three entries of 68 bits and their pointers)
     - 212
   * - bank registers and the enable mirror
     - 99
   * - observable engine and sample slots
     - 77 (72 before)
   * - hold and request sequencing
     - 45 (47 before)

In the window ring, the two halves of ``m*m`` were built as two separate 22
by 11 multipliers (8,689 and 10,237 um2) and ``a*a + b*b`` as two small
squarers (4,415 um2).

Changes
-------

.. list-table:: Synthesized area, each step on the one before (um2)
   :header-rows: 1

   * - Step
     - Controller
     - Window ring, without its SRAM
     - Taken
   * - commit 9cf9a41
     - 72,748
     - 61,695
     -
   * - ring: one 22 by 11 multiplier for ``a*a``, ``b*b`` and both halves
       of ``m*m``
     -
     - 60,181
     - no
   * - ring: one 11 by 11 multiplier, ``m*m`` as ``m[10:0]^2``,
       ``m[21:11]^2`` and ``m[10:0]*m[21:11]``, one adder for the m2 and m4
       words, one clock gate a staging entry
     -
     - 47,925
     - no (mutants)
   * - controller: 14 register groups behind clock gates, step multiplier
       32 by 4
     - 66,812
     -
     - no (mutants)
   * - controller: product of one digit registered a cycle ahead
     - 61,545
     -
     - no (36 flops)
   * - controller: four rows of the rate subtracted in the step, no product
     - 60,425
     -
     - no
   * - controller: the rows from the rate and count registers, which shift
       by a digit after the first step
     - 60,125
     -
     - no (mutants)
   * - ring: multiplier operand selects registered from the next state,
       write data not cleared outside its writes
     -
     - 45,783
     - no (mutants)
   * - controller: read data source from the held address
     - 59,913
     -
     - no (mutants)

The shared 22 by 11 multiplier saved nothing, because the squarers it
replaced were small and its operand and adder multiplexers cost as much. The
11 by 11 multiplier fits the five-cycle schedule because the power register
holds ``{|a|, |b|}`` until the entry's two squares are formed, and an entry
is only fetched after the previous one has started, so it arrives in
``M_PH2`` or later when the multiplier and the register are free. The
controller's step is now one 58-bit sum of five rows, 8,076 um2, and the
ring's multiplier would be 5,970 um2.

Result
------

.. list-table:: Routed bank, ``make area`` at final and the final stage's record
   :header-rows: 1

   * - Figure
     - Commit 9cf9a41
     - Controller (345e05a)
     - Controller and ring (9997753)
   * - controller, routed cells
     - 88,711 um2 (672 flops)
     - 77,333 um2 (675 flops, 14 gates)
     - 77,268 um2
   * - window ring, routed cells without its SRAM
     - 71,745 um2 (423 flops)
     - 71,507 um2
     - 56,439 um2 (427 flops, 7 gates)
   * - bank cells
     - 721,872 um2
     - 706,718 um2
     - 691,101 um2
   * - bank utilization, routed
     - 73.3%
     - 72.1%
     - 70.8%
   * - setup WNS, slow
     - +0.226 ns
     - +0.194 ns
     - +0.176 ns
   * - hold, fast
     - +0.091 ns
     - +0.094 ns
     - +0.102 ns
   * - tree latency and spread, slow
     - 1.174 to 1.452 ns, 0.278 ns
     - 1.336 to 1.628 ns, 0.292 ns
     - 1.309 to 1.628 ns, 0.319 ns
   * - hold cells in the controller
     - 969 um2
     - 2,076 um2
     - 1,889 um2

The controller's port words now load on their strobes through a gate, with
no multiplexer between the pin and the flop, so the router adds delay cells
at those inputs for hold. The tree is 0.16 to 0.18 ns later than before.
With the ring's change as well, both ends of the tree sit behind the new
gates (a bit of ``samples_received`` and a staging entry) and the spread
grows by 0.04 ns.

The controller misses its budget by 3,300 um2. Its 675 scan flops alone
take 42,900 um2, and every group in the table above is named by the
interface. The ring's change would leave the ring 4,400 um2 over its
budget. Its 427 flops take 27,100 um2, of which the staging queue (222) and
the SRAM wrapper's read register (64) are fixed by the specification and the
shared wrapper.

Mutants
-------

.. list-table:: Sign-off function checks, ``--only design,bench,coverage,mutants``
   :header-rows: 1

   * - RTL
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - commit 9cf9a41
     - 98.3%
     - 96.0%
     - 86.7% (26 of 30)
     - 95%
   * - controller and ring, aiding FIFO unpacked
     - pass
     - pass
     - 73.3% (22 of 30)
     - 95%
   * - controller and ring
     - 98.3%
     - 96.3%
     - 80.0% (24 of 30)
     - 95%
   * - controller
     - 98.3%
     - 96.1%
     - 83.3% (25 of 30)
     - 95%

Every mutant figure of the changed RTL is under the bar of 85%. The first run
found that an unpacked FIFO with a clock gate on each entry reads as a
memory with three write clocks, which the mutant prover cannot model, so it
tried no survivor for equivalence. The FIFO is now packed.

With the controller's change alone, the survivors are the four of commit
9cf9a41
(the loop's extra idle read, a constant of the observable window flag, a
clock gate's test input held high and the collar's BIST read compare) and
``cn0_pipe`` without its reset, which takes the place of a mutant that the
bench catches on commit 9cf9a41, and the control draw keeps its one
survivor. The last one changes nothing from a start of zeros, since
``cn0_pending`` is cleared in reset and empties the pipe within two cycles,
and a spurious ``cn0_done`` is cleared at the next ``O_CAR_RATE`` before it
is read. The prover did not decide it within its time. The controller's
changed text left no survivor.

With the ring's change as well, ``cn0_pipe`` was proved, and two mutants of
the ring's new text survive, which no run of the specification's inputs can
tell apart:

* ``mstate == M_IDLE`` stuck at 1 in ``moment_start``. An entry is fetched
  only after the previous one has started, and it waits two cycles for its
  squares, so it can never start before ``M_PH4``. Only a pulse of ``stop``
  one cycle long between the fetch and the data would let it.
* ``stop`` stuck at 0 as the condition of the entry registers. The entry
  then moves on while the bank's ``bist_en`` is high, but the bank is
  stopped until the next ``rst_core_n`` once its march has run.

Checks
------

On commit 345e05a the bench passes every run in Verilator at ``LANES`` 2
and 4 and in the four-state simulator at 2. At 5 every run passes but
``ring+holds``, which the watchdog stops at 2 ms, as on commit 9cf9a41: the
ring test's loop over channels beyond the bank's steps by ``15 - N``, which
is 0 at ``N`` = 15. The holds test alone passes at 5. The unit benches pass,
the controller's at ``LANES`` 2, 4 and 5. The last observable word in the
bank unit bench leaves 100 cycles after the epoch sample at ``LANES`` = 2 and
235 at 5, as before. The window close bound and the reset check pass.

Not run: the top's flow, the flat timing and skew checks, equivalence, the
scan shift and the march on the routed netlists.
