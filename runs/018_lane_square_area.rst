Lane and squarer area against the bank area budget
==================================================

The bank area budget (*Design plan*, section Bank area budget) gives the two
lanes 240,000 um2 and the squarer 54,000 um2 of routed cells, against
280,400 and 66,500 in run 009. This run measures both units register group
by register group, tries changes to each, and records why none of them is
kept. The RTL of the lanes and the squarer is as on 73aa4bb at the end of
the run. Figures are from the bank alone (synthesis, layout and ``make
area`` at two threads), against the same steps on eed0d36, whose RTL equals
that of 73aa4bb.

Where the registers are
-----------------------

The lane's 1,279 flops are its three contexts (1,041 flops) and 238
pipeline flops. All 1,041 context flops already sit behind the lane's 33
clock gates, one for each slot and write group. Only the control group
(enable, window length, prompt chips left, half and replica bits, 17 flops
a slot) shares one gate among fields with different enables, so synthesis
built a hold multiplexer for 49 of those flops. The pipeline flops have no
enable.

.. list-table:: Lane pipeline flops by group
   :header-rows: 1

   * - Group
     - Flops
     - Needed for
   * - ``stage_1``
     - 99
     - context visible three cycles after the proc
   * - ``stage_2``
     - 99
     - write-back at the end of the second cycle after the proc
   * - ``mask_1``, ``mask_2``, ``valid_1``, ``valid_2``
     - 20
     - context writes that meet a proc in flight
   * - stage 3 (wiped I and Q, replica, slot, period, close, valid)
     - 20
     - sums and dump in the third cycle after the proc

The inventory's basis of 114 flops assumed that a proc reads and writes
back its context in one cycle and that a dump register follows. The stage
after the context read is needed for timing. Its path, from the slot select
through the context multiplexer and the 32-bit code adder, had +0.238 ns at
the slow corner on the routed bank of eed0d36, so the write-back cannot
join it. The second stage is needed by the rest of the bank, not by timing.
The bank controller's observable engine counts the samples that a context
shows from the proc three cycles before (``valid_history[3]`` and its burst
windows), and the loop unit's read entry enters the window stream in the
cycle of the dump of slot 0 (``insert_pipe[2]``), so both the write-back
cycle and the dump cycle are fixed from outside the lane. The dump of slot
2 then leaves in cycle 6, which is ``D``.

Of the lane's logic, the context read port (``rd_data``) takes about 9,100
um2 of each lane in synthesis. It is a 30-to-1 selection of 32 bits, which
the specification's register map needs.

The squarer's 493 flops are the weights (132, gated), the dump queue (204,
gated), queue control (9), a stage of squares (82) and the products (66).
The queue is as small as a full-bank burst allows at ``LANES`` = 2 (four
entries, since one port takes one dump a cycle from the cycle after a
burst starts). Of its logic, the twelve clamps of the scaled sums take
about 1,150 um2 each and the squares and products about 9,000 um2.

Changes tried
-------------

.. list-table::
   :header-rows: 1

   * - Change
     - Gain
     - Outcome
   * - squarer: a stage of the taken scaled values (54 flops) in place of
       the stage of squares, the products squared and combined in the next
       cycle, both stages behind clock gates on their valid, products held
       at the widths that a scaled value of +-127 allows
     - 34 flops, 2,105 um2 in synthesis, 3,085 um2 routed
     - reverted in 2eeef22, mutants one short of the bar (below)
   * - squarer: the clamp compares only the low 8 bits of the shifted sum,
       after a check that the bits above them copy the sign
     - about 1,300 um2 more in synthesis
     - equal to the old clamp on all 2^26 sums and weights; reverted in
       539c1ab, its own mutant survives
   * - squarer: the clamp on bounds computed once a dump from the weight
       (``(level + 1) << shift`` and ``level << shift``)
     - 2,630 um2 more in synthesis of the squarer alone
     - dropped, the weight path then set the logic's speed
   * - lane: a gate for each field of the control group, two flight bits
       derived from the carry and the new half
     - 690 um2 in synthesis
     - reverted in c56abb6, four-state bench failed

The four-state bench failed the lane change in workload, windows and ring
with holds. A code rate that the loop unit writes as unknown in that
simulation makes the carry unknown. The derived step bit is then unknown
where the flight bit was known, and the split gates load on an unknown
enable where the shared gate's inner conditions held the fields.

The function checks caught 25 of 30 mutants on both squarer versions, where
the bar is 26. With the low-bit clamp the new survivor inverts one bit of a
constant in its sign check. That changes a scaled value only under a weight
with a small shift and a high level and a large sum, and the top-level
bench loads no such weight (its table entries have shifts of 1 to 5 and the
zero entry). With the old clamp no survivor was in the squarer, but the
proof that a lost reset of ``cn0_pipe`` in the bank controller changes no
output, which finished within 6 seconds on eed0d36 and on the low-bit
clamp, ran out of its time on this design, so that mutant counted as a
survivor.

.. list-table:: Squarer change with the old clamp, 539c1ab
   :header-rows: 1

   * - Figure
     - eed0d36
     - 539c1ab
   * - squarer flops
     - 493
     - 459
   * - squarer, synthesis
     - 57,595 um2
     - 55,490 um2
   * - squarer, routed
     - 66,496 um2
     - 63,411 um2
   * - lanes, routed
     - 139,457 and 140,173 um2
     - 139,382 and 139,972 um2
   * - bank, routed
     - 723,325 um2, 73.4%
     - 720,848 um2, 73.2%
   * - final WNS, slow corner
     - +0.221 ns
     - +0.133 ns
   * - hold
     - +0.093 ns
     - +0.093 ns
   * - clock latency, spread
     - 1.057 to 1.407 ns, 0.350 ns
     - 1.230 to 1.626 ns, 0.396 ns
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 25 of 30, 19 of 20

The lanes' RTL did not change, and their figures move with synthesis and
placement alone. Note that the bank's clock tree came out 0.046 ns wider
with 539c1ab. The same flow on the low-bit clamp gave 0.314 ns, so the
spread follows the placement more than the squarer, but the flat skew check
of the top was not run on either.

A lane without the pure delay stage
-----------------------------------

A scratch copy tested what the lanes gain if the context shows a proc two
cycles after it. The lane dropped ``stage_1`` and one mask and kept the dump
in the third cycle with a 20-flop stage. The bank controller's history
indices moved one cycle earlier (``processed`` and ``after3`` from
``valid_history[2]``, ``after4`` from ``valid_history[3]``, each burst
window one cycle earlier, the start on ``epoch_history[3]``). Each lane then
had 1,190 flops and 111,317 and 110,985 um2 in synthesis, about 10,000 um2
less for the two. The Verilator bench and the four-state bench passed all
twelve runs at ``LANES`` = 2, and the window close check passed with 9
cycles over 11,508 windows. ``LANES`` = 4 and 5 and the function checks
were not run on it. It changes the bank controller, which this run leaves
as it is. Removing the 20-flop stage as well would need the loop unit to
insert its read entry one cycle earlier.

Checks
------

On 539c1ab the Verilator bench passed its twelve runs at ``LANES`` = 2 and
4, and eleven at 5. At 5, ``ring+holds`` stops at the bench's watchdog
after 2,000 us, as it does on the RTL of 73aa4bb. The four-state bench
passed its twelve runs. ``make window-close`` passed with the worst window
at 9 cycles over 11,508 windows and 544 full-bank bursts, and ``make
reset-x`` passed. The squarer's unit test passed at ``LANES`` = 2 to 5 and
the lane's at 2, 4 and 5. The function checks of the bank passed design,
bench and coverage (98.28% of lines and 95.97% of branches) and failed
mutants as above.

On 2eeef22, whose RTL is that of 73aa4bb, the function checks passed
design, bench, coverage (98.29% of lines and 95.97% of branches) and
mutants (26 of 30 and 19 of 20, with the survivors of run 012). The
Verilator bench passed at ``LANES`` = 2 and 4 and eleven runs at 5 (the
same watchdog), and the four-state bench, ``make window-close`` (9 cycles)
and ``make reset-x`` passed.

Not checked: the top level, the flat timing, skew and IR checks, and the
whole sign-off of the bank on the squarer change.
