Flow changes for the bank's area
================================

This run looks for bank area in the layout flow alone, on the RTL of release
1.0. It judges three changes: repairs that aim at the present supply drop,
ties of their own for tied pins, and reset trees by region. It also adds the
routed area by register group to ``make area``. Both levels were built with
4 threads from the branch's commits on top of commit 4e0f009, starting from
run 025's build, and measured with ``make build/l2trk_bank/final.odb`` and
``make area`` after each change, then ``make flow``.

Repairs at the present drop
---------------------------

The repairs after the tree and on the global routes slowed every cell by a
drop of 1.80% of the supply (run 022), the worst from before the north taps'
combs. Run 025's drop map gives 0.809% for the worst bank cell and 0.963%
for the worst top cell, both rails together. The repairs now read each
level's worst drop from ``flow/supply_drops.tsv``, which ``make drop-table
DROP_RUN=NNN`` writes from a build's flat drop map and which names the run.
The late derate that the repairs add falls from 4.28% to 1.93% in the bank
and to 2.29% at the top.

.. code-block:: text

   drop_table: l2trk_bank: worst 0.809 % of the supply at u_bank1/clkbuf_2_0__f_clk_core, 327348 cells
   drop_table: l2trk: worst 0.963 % of the supply at clkbuf_3_3_0_clk_core, 100590 cells
   record: cts wns_ns 0.034 tns_ns 0.000 hold_ns 0.100 utilization_pct 70.9

The bank's cells came to 694,603 um2 against 695,157 um2, still 71.1%. The
repairs did less work (setup after the tree -0.022 ns under the derate,
against -0.274 ns), but the clock tree that the builder made grew by
3,100 um2 and took back most of what logic and hold buffers gave.

Ties
----

Synthesis ties the 2,885 flops without a reset, and 259 other pins, to one
tiehi and one tielo. The placement repairs drove these nets through 511
buffers and inverters behind 257 ties, 5,272 um2 in all. Each tied pin now
gets a tie of its own before global placement, and the placement repair
merges ties that neighbours share: 689 ties and nothing behind them,
5,000 um2. With both changes the bank routed at 691,711 um2, 70.8%.

Reset trees
-----------

In the bank, rst_core_n reaches 2,806 flops through 513 buffers, 11 deep at
most, where the repairs split the loads that the recovery checks put last.
The tried change takes these buffers out after global placement and builds
a tree from the loads up, each buffer at the centre of at most eight loads
of one region, and keeps it out of later repairs. The 507 buffers became
408 in three levels, 421 after the tree and repairs (3,431 um2 against
4,554 um2). Because the bank's area moves by several thousand um2 from one
placement to the next, it was run at three placement seeds:

.. list-table::
   :header-rows: 1

   * - Seed
     - Cells without the trees (um2)
     - With the trees (um2)
     - Clock tree without and with (um2)
     - Recovery slack without and with (ns)
   * - 1 (the flow's)
     - 691,711
     - 703,292
     - 15,090 and 22,362
     - +0.650 and +1.120
   * - 2
     - 695,487
     - 693,157
     - 16,310 and 16,593
     - +0.693 and +1.193
   * - 3
     - 692,132
     - 691,009
     - 14,508 and 14,395
     - +0.676 and +1.195

The trees gain 0.47 to 0.52 ns of recovery slack, which the bank does not
need, and lose 2,700 um2 on average, 11,600 um2 at the flow's seed, mostly
in the clock tree. The change stays in the history and was taken out.
Once the bank's reset comes from registered stages in each unit, the nets
are short and the chains go away without it.

Bank area by register group
---------------------------

``make area`` now also shares the routed bank's cell area among register
groups (``build/l2trk_bank/area_groups.rpt``). Every cell that is not a
flop, clock tree, ties and repair buffers included, is shared equally among
the groups, ports and memories that it reaches before a flop. The groups
sum to 692,037 um2, against 691,711 um2 in the table by unit. Lane groups
are summed over both lanes.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - um2
     - Basis in the register inventory
   * - ``u_integ/g_group.value``
     - 1,152
     - 93,129
     - two sets of four 24-bit accumulators a channel
   * - lanes, ``g_slot.sums_q``
     - 540
     - 51,774
     - contexts, sums 6 x 15
   * - ``u_square/g_lane.g_entry.value``
     - 204
     - 36,477
     - dump queue
   * - lanes, ``stage_1``
     - 198
     - 34,321
     - pipeline stage after the context read
   * - ``u_ctl/obs_data``
     - 64
     - 27,807
     - output register, 23,742 um2 of it the selection ahead of it
   * - ``u_wring/power_square``
     - 44
     - 22,719
     - moment unit, ``m*m``, 19,925 um2 of it the squarer
   * - ``u_wring/g_stage.fifo``
     - 222
     - 20,160
     - staging queue
   * - lanes, ``car_rate_q``, ``car_phase_q``, ``code_phase_q``,
       ``code_rate_q``
     - 4 x 192
     - 17,530 to 18,068 each
     - contexts, 32 bits each
   * - ``u_ctl/aid_fifo_word``
     - 192
     - 16,463
     - aiding queue
   * - lanes, ``x1_chip_q`` and ``x2_chip_q``
     - 2 x 144
     - 16,061 and 16,066
     - contexts, P-code state
   * - lanes, ``stage_2``
     - 198
     - 13,722
     - dump register
   * - lanes, ``car_cycles_q``
     - 96
     - 11,480
     - contexts, 16 bits
   * - ``u_ctl/cfg_rdata``
     - 32
     - 11,444
     - register read data, 9,412 um2 of it the read selection

By unit: lanes 269,281 um2, bank controller 99,984, integrators 94,432,
loop unit 74,566, squarer 70,243, window ring 64,169, the logic ahead of the
memories 18,479 (13,622 of it the loop unit's), ports 882. Flops are
362,082 um2 of the total, 52%.

Both levels
-----------

``make flow`` built both levels with the drop table and the ties. The top's
sign-off power and IR (``signoff run signoff/l2trk.toml --only
levels,power,ir,parasitics --out build/so_top_ir``) ran after the bank's
(``--only power,ir,parasitics``), but ``levels`` failed, because no whole
run of the bank has judged the new bank GDS, so the top's power left the
banks out (10.6 mW). ``make flat`` and ``make ir-timing`` need that result
and were not run. In their place, ``scripts/ir_timing.tcl`` timed the new
layouts with every cell at its level's worst drop of the table. That bounds
the check as long as no cell of the new layouts drops more than the worst of
run 025's map:

.. code-block:: text

   ir_timing: PASS l2trk_bank_func_slow setup 0.073 ns hold 0.302 ns with the drop, 0.204 and 0.317 ns without, 0 and 0 endpoints failing (26 s)
   ir_timing: PASS l2trk_func_slow setup 0.086 ns hold 0.290 ns with the drop, 0.237 and 0.293 ns without, 0 and 0 endpoints failing (8 s)
   ir_timing: PASS flat_func_slow setup 0.032 ns hold 0.290 ns with the drop, 0.117 and 0.293 ns without, 0 and 0 endpoints failing (104 s)
   ir_timing: PASS l2trk_bank_func_fast setup 1.935 ns hold 0.067 ns with the drop, 1.956 and 0.074 ns without, 0 and 0 endpoints failing (25 s)
   ir_timing: PASS l2trk_func_fast setup 1.659 ns hold 0.068 ns with the drop, 1.688 and 0.076 ns without, 0 and 0 endpoints failing (8 s)
   flat_skew: PASS func_slow target 2.155 ns, spread 0.191 ns, skew 0.423 ns, offsets +0.235/-0.187 ns, 24903 sinks (93 s)
   flat_skew: PASS func_fast target 0.956 ns, spread 0.109 ns, skew 0.220 ns, offsets +0.110/-0.110 ns, 24903 sinks (102 s)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - This run
   * - bank cells, routed (fill and SRAMs apart)
     - 43,070, 695,157 um2
     - 42,643, 691,711 um2
   * - bank utilization, placed and routed
     - 69.3% and 71.1%
     - 69.3% and 70.8%
   * - bank repair buffers, ties and hold buffers
     - 21,199, 1,865 and 2,587 um2
     - 17,941, 5,000 and 1,798 um2
   * - bank, flow's final setup and hold
     - +0.195, +0.101 ns
     - +0.219, +0.097 ns
   * - bank, worst setup path
     - ``u_loop/u_state`` SRAM read
     - the same, +0.219 ns
   * - bank, worst recovery (``rst_core_n``)
     - +0.625 ns
     - +0.650 ns
   * - top, flow's final setup and hold
     - +0.158, +0.101 ns
     - +0.238, +0.107 ns
   * - top utilization
     - 65.4%
     - 65.3%
   * - flat setup with the drop, ``func`` slow
     - +0.012 ns (own drops)
     - +0.032 ns (every cell at the worst)
   * - flat setup and hold without the drop, ``func`` slow
     - +0.158, +0.294 ns
     - +0.117, +0.293 ns
   * - flat skew, slow
     - 0.422 ns, +0.185/-0.237 ns
     - 0.423 ns, +0.235/-0.187 ns

Not run
-------

The whole sign-off of either level, ``make flat`` (its IR part),
``make ir-timing`` with the new drop map, the shift scenes of the drop
timing, scan shift, equivalence and ``make check-floorplan``. The drop
table keeps run 025's figures until a build with both levels' sign-off
renews it. The flat skew's slow offset leaves 0.015 ns to the 0.25 ns
window.
