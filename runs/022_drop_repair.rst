Repairs against the grid's drop
===============================

``make ir-timing`` had not run on the layout with the bank's tree bounded at
0.1 ns (run 015). This run measures it there first, with a whole sign-off
of the bank and the top's power and IR check, and then gives the repairs of
both levels the drop that the check applies. Both layouts were built from
commit 714604a with 4 threads. The layout before is that of commit 56211de,
and the layout after is that of this run's flow change. Each was measured
the same way: ``signoff run signoff/l2trk_bank.toml`` (whole), ``signoff run
signoff/l2trk.toml --only power,ir``, then ``make flat ir-timing``.

Before
------

.. code-block:: text

   ir_timing: FAIL l2trk_bank_func_slow setup -0.087 ns hold 0.260 ns with the drop, 0.173 and 0.307 ns without, 27 and 0 endpoints failing (27 s)
   ir_timing: FAIL l2trk_func_slow setup -0.028 ns hold 0.236 ns with the drop, 0.226 and 0.285 ns without, 33 and 0 endpoints failing (9 s)
   ir_timing: FAIL flat_func_slow setup -0.087 ns hold 0.236 ns with the drop, 0.159 and 0.285 ns without, 60 and 0 endpoints failing (132 s)

The other nine scenes passed. The bank's own run gave 29.74 mW, which the
top's run took for each bank, and the flat IR check passed with 0.802% on
VDD and 0.922% on VSS. The worst drop of a bank cell is 1.664% of the
supply, both rails together, and that of a top cell 1.724%.

.. list-table:: Failing endpoints before, by group
   :header-rows: 1

   * - Scene
     - Startpoint to endpoint
     - Endpoints
     - Worst (ns)
   * - bank
     - ``u_ctl/slot1_q`` to the lanes' ``stage_1``
     - 7
     - -0.087
   * - bank
     - ``u_loop/u_table`` SRAM to ``rdata``
     - 6
     - -0.072
   * - bank
     - ``u_wring/u_ring`` SRAM to ``rdata``
     - 13
     - -0.022
   * - bank
     - ``u_loop/u_state`` SRAM to ``rdata``
     - 1
     - -0.018
   * - top
     - ``u_obs/u_carrier`` SRAM to ``rdata``
     - 25
     - -0.028
   * - top
     - ``u_meas/u_fifo`` SRAM to ``rdata``
     - 8
     - -0.011

The flat scene fails at the bank's endpoints in ``u_bank1`` and the top's.
``scan_in[7]`` no longer appears, since run 015 gave it 0.2 ns more.

Cause
-----

The repairs time the paths without the drop and stop at zero slack. A
path of 7 to 8 ns from the clock source, launch clock included, loses
0.24 to 0.30 ns to the drop, more than the 0.16 to 0.23 ns that the repairs
left on the paths above. The lane path from ``u_ctl/slot1_q`` has 5.75 ns of
data in about 30 cells and is launched 0.29 ns after its capture register
is clocked. The SRAM reads carry 5.2 ns of access by their Liberty.

Fix
---

The repairs after the tree and on the global routes now time ``func`` with
every cell's late delay and check slowed by the plan's worst drop, 1.80% of
the supply at 2.38% a %, which is 4.3% on top of the late derate. The tree
is built under the same derate. The final stage and sign-off time without
it, as before.

.. code-block:: text

   record: cts wns_ns -0.031 tns_ns -0.291 hold_ns 0.100 utilization_pct 73.5
   record: grt wns_ns -0.024 tns_ns -0.261 hold_ns 0.100 utilization_pct 73.8 overflow_edges 89
   record: final wns_ns 0.249 tns_ns 0.000 hold_ns 0.095 utilization_pct 73.8 latency_ns 1.124-1.413 skew_ns 0.289

The slack at the tree and the global routes is under the derate. What is
left negative there is SRAM reads, which no repair of logic can shorten.

Other ideas were judged on the bank after the tree or on the routed bank
with estimated wires, by the SRAM read slack without the drop:

.. list-table::
   :header-rows: 1

   * - Idea
     - Result
     - Taken
   * - the tree builder's useful skew, 0.06 ns
     - the same tree, since the 0.1 ns bound leaves the builder no skew to
       spend
     - no
   * - each SRAM clock pin on the net above its own leaf
     - +0.08 to +0.10 ns on the reads, but the SRAM pins then come 0.10 to
       0.14 ns before the bank's mean, and their flat offsets, -0.110 to
       -0.151 ns now, would reach the 0.25 ns window
     - no
   * - each SRAM's leaf fed from the branch of its worst read register
     - -0.015 to -0.019 ns, because that branch lies far from the SRAM's
       clock pin
     - no
   * - the worst read registers' leaves as ``sg13g2_buf_1``
     - +0.04 to +0.05 ns, but in the flow the 30 leaves that qualified
       moved the bank's latest sink from 1.413 to 1.633 ns and left the
       top at -0.149 ns after the balance stage; bounded by the level's
       latest sink, 1 of 130 leaves qualified
     - no

After
-----

.. code-block:: text

   ir_timing: FAIL l2trk_bank_func_slow setup -0.031 ns hold 0.273 ns with the drop, 0.231 and 0.303 ns without, 13 and 0 endpoints failing (31 s)
   ir_timing: PASS l2trk_func_slow setup 0.010 ns hold 0.258 ns with the drop, 0.253 and 0.287 ns without, 0 and 0 endpoints failing (10 s)
   ir_timing: FAIL flat_func_slow setup -0.031 ns hold 0.258 ns with the drop, 0.231 and 0.287 ns without, 13 and 0 endpoints failing (141 s)

.. list-table::
   :header-rows: 1

   * - Scene, ``func`` slow
     - Before (ns)
     - After (ns)
     - Failing endpoints
   * - bank
     - -0.087
     - -0.031
     - 27, then 13
   * - top
     - -0.028
     - +0.010
     - 33, then 0
   * - flat
     - -0.087
     - -0.031
     - 60, then 13
   * - hold, every scene with the drop
     - +0.025
     - +0.032
     - 0

The other nine scenes pass as before. The bank's own run gave 30.30 mW
(29.74 before), and the flat IR check passed with 0.799% on VDD and 0.906%
on VSS. The worst drop of a bank cell is 1.671%, that of a top cell 1.706%.

The 13 endpoints that still fail are all reads of the window ring's SRAM
(``u_wring/u_ring`` to ``rdata``) in ``u_bank1``, worst -0.031 ns. The SRAM
is clocked 0.21 ns after the read register (late against early), and the
two share the tree only down to the first branch below its root, so 0.06 ns of the
difference is credited back. The lane paths and the other SRAM reads pass.
Closing the ring reads needs either a grid that feeds ``u_bank1`` like its
neighbours, as run 017 proposed, or 0.03 ns of skew on those reads that
the skew window and the bank's tree, as built now, do not give.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - flat setup and hold, ``func`` slow
     - +0.159, +0.285 ns
     - +0.231, +0.287 ns
   * - flat setup and hold, ``func`` fast
     - +1.835, +0.036 ns
     - +1.965, +0.041 ns
   * - flat skew, slow
     - 0.378 ns, +0.203/-0.175 ns
     - 0.383 ns, +0.195/-0.188 ns
   * - flat skew, fast
     - 0.233 ns, +0.106/-0.127 ns
     - 0.250 ns, +0.117/-0.134 ns
   * - bank, flow's final timing
     - +0.226 ns, hold +0.091 ns
     - +0.249 ns, hold +0.095 ns
   * - top, flow's final timing
     - +0.229 ns, hold +0.076 ns
     - +0.277 ns, hold +0.093 ns
   * - bank utilization, routed
     - 73.3%
     - 73.8%
   * - router violations and antennas, both levels
     - 0
     - 0

``make equivalence`` and ``make scan-shift`` passed on the layout after.
The bank's whole run failed coverage, mutants, gatesim and record, and had
bench open, both before and after, for the two failing tests in
``signoff/pending`` and the figures that their runs recorded. The top's
whole sign-off, ``make simulation`` apart from scan shift, and ``make
check-floorplan`` were not run. The ideas in the table were judged on
estimated wires alone.
