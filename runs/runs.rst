Runs
====

One row a run that decided something. Slack is at the slow corner in
``func`` from the flow's own timing (ideal clocks at placement, propagated
after the tree, extracted wires after routing), hold at both corners. Area is
the placed or routed utilization of the core, SRAMs included.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 001
     - c3129b3
     - bank
     - synthesis at 2, 3 and 4 lanes
     -
     -
     -
     -
     -
     - 0.578 / 0.802 / 0.971 mm2 of cells
   * - 002
     - 7151129
     - bank
     - placement
     - +0.214
     - 0
     -
     -
     -
     - 71.6%
   * - 002
     - 7151129
     - top
     - placement
     - +0.287
     - 0
     -
     -
     -
     - 65.2%
   * - 003
     - 6666a48
     - bank
     - detailed route, GDS
     - +0.221
     - 0
     - +0.093
     - 101 edges at global route, 0 after
     - 0
     - 73.4%
   * - 003
     - 6666a48
     - top
     - detailed route, GDS
     - +0.189
     - 0
     - +0.081
     - 8 edges at global route, 0 after
     - 0
     - 65.3%
   * - 004
     - da878a0
     - bank
     - whole sign-off, SIGNOFF PASS
     - +0.235
     - 0
     - +0.093
     -
     - 0
     - 73.4%
   * - 005
     - da878a0
     - top
     - whole sign-off, IR drop fails
     - +0.205
     - 0
     - +0.068
     -
     - 0
     - 65.3%
   * - 006
     - 1d5697c
     - top
     - detailed route, GDS, IR trial with the east taps at the spine's east end (1.11% and 1.12%)
     - +0.159
     - 0
     - +0.088
     - 2 edges at global route, 0 after
     - 0
     - 65.3%
   * - 006
     - 1d5697c
     - top
     - detailed route, GDS, IR passes (0.67% and 0.77%)
     - +0.185
     - 0
     - +0.078
     - 5 edges at global route, 0 after
     - 0
     - 65.4%
   * - 007
     - 1043113
     - all, flat
     - flat timing and skew
     - +0.116
     - 0
     - +0.063
     -
     -
     - skew 0.518 ns, 10 pins outside the window at slow
   * - 008
     - 1043113
     - bank
     - whole sign-off, SIGNOFF PASS
     - +0.235
     - 0
     - +0.093
     -
     - 0
     - 73.4%
   * - 008
     - 1043113
     - top
     - whole sign-off, SIGNOFF PASS after the crossings were listed
     - +0.075
     - 0
     - +0.076
     -
     - 0
     - 65.3%
   * - 009
     - 5e3ae47
     - bank
     - area study: flow and synthesis measures to placement and routing
     - +0.221
     - 0
     - +0.093
     -
     - 0
     - 73.4% present, 71.4% best measure (not taken)
   * - 010
     - 5e3ae47
     - top, flat
     - bank clock balance stage after routing; flat timing and skew
     - +0.016 flat
     - 0
     - +0.055 flat
     -
     - 0
     - skew 0.445 ns, offsets +0.210/-0.234 ns at slow
   * - 011
     - 5e3ae47
     - bank
     - whole sign-off, SIGNOFF PASS
     - +0.235
     - 0
     - +0.093
     -
     - 0
     - 73.4%
   * - 011
     - 5e3ae47
     - top
     - whole sign-off, SIGNOFF PASS, own checks pass but utilization
     - +0.075
     - 0
     - +0.076
     -
     - 0
     - 65.4%
   * - 012
     - dcca556
     - bank, top
     - tests for the mutant survivors, function checks only
     -
     -
     -
     -
     -
     - mutants 86.7%/95% bank, 93.3%/100% top
   * - 013
     - eed0d36
     - bank
     - whole sign-off with the new tests, SIGNOFF PASS
     - +0.235
     - 0
     - +0.093
     -
     - 0
     - 73.4%
   * - 013
     - eed0d36
     - top
     - whole sign-off with the new tests, SIGNOFF PASS
     - +0.075
     - 0
     - +0.076
     -
     - 0
     - 65.4%
   * - 014
     - 759d629
     - bank, top
     - memory test with faulty SRAM models and the mutant survivors, own
       simulations and the sign-off's design and bench checks only
     -
     -
     -
     -
     -
     - 16 of 16 SRAM faults reported alone, RTL and routed
   * - 015
     - ff0cab0
     - bank
     - clock tree bound at 0.1 ns, detailed route, GDS, bank spread 0.278 ns
     - +0.226
     - 0
     - +0.091
     - 785 edges at global route, 0 after
     - 0
     - 73.3%
   * - 015
     - ff0cab0
     - top, flat
     - detailed route, GDS, flat timing and skew
     - +0.159 flat
     - 0
     - +0.036 flat
     - 2 edges at global route, 0 after
     - 0
     - skew 0.378 ns, offsets +0.203/-0.175 ns at slow
   * - 016
     - 568bdb6
     - bank, top
     - hand-off views (``make views``), the top's read back in the timer and KLayout
     -
     -
     -
     -
     -
     - outline areas 1.2505 and 6.994 mm2 in the timing views
   * - 017
     - eed0d36
     - bank, top, flat
     - timing with the grid's static drop, on run 013's build
     - -0.072 bank, -0.070 top, -0.072 flat
     - -1.34, -1.21, -2.53
     - +0.049
     -
     -
     - 55, 28 and 83 endpoints failing
   * - 018
     - 539c1ab
     - bank
     - squarer with one stage of scaled values, bank through detailed route,
       mutants 25 of 30, change reverted
     - +0.133
     - 0
     - +0.093
     - 98 edges at global route, 0 after
     - 0
     - 73.2%
   * - 019
     - 345e05a
     - bank
     - controller area, detailed route, not taken (mutants under the bar); with the window ring's change (9997753) 70.8%
     - +0.194
     - 0
     - +0.094
     - 266 edges at global route, 0 after
     - 0
     - 72.1%
   * - 020
     - 073e365
     - bank
     - integrators and loop unit against the area budget, final stage
     - +0.155
     - 0
     - +0.086
     - 108 edges at global route, 0 after
     - 0
     - 70.9%, integrators 98,825 um2, loop unit 71,417 um2
   * - 021
     - 7fe842f
     - bank
     - integrators' closed set in the loop state at LANES 2, final stage,
       not taken (mutants 23 of 30)
     - +0.128
     - 0
     - +0.093
     -
     - 0
     - 70.8%
   * - 022
     - 9ecf5fb
     - bank, top, flat
     - repairs under the worst supply drop, whole bank sign-off, top power
       and IR, ``make flat ir-timing``
     - +0.249 bank, +0.277 top
     - 0
     - +0.095 bank, +0.093 top
     - 89 edges at global route, 0 after
     - 0
     - 73.8%
   * - 023
     - 1171ee6
     - bank, top, flat
     - whole sign-off with the area changes and the review fixes, SIGNOFF
       PASS at both levels; timing with the grid's drop and utilization open
     - +0.211 bank, +0.062 top, +0.057 flat
     - 0
     - +0.080 bank, +0.099 top
     -
     - 0
     - 71.1%
   * - 024
     - 25c1af3
     - top, flat
     - combs at the north taps and 0.1 ns of setup kept at the top's
       repairs; top sign-off, ``make flat ir-timing`` against run 023's bank
     - +0.158 top, +0.158 flat
     - 0
     - +0.101 top
     - 12 edges at global route, 0 after
     - 0
     - 71.1%
   * - 025
     - c59098a
     - bank, top, flat
     - release 1.0: clean ``make signoff``, SIGNOFF PASS at both levels, and
       ``signoff run --release`` PASS at both levels; utilization open
     - +0.211 bank, +0.194 top, +0.158 flat
     - 0
     - +0.080 bank, +0.086 top
     -
     - 0
     - 71.1%
   * - 026
     - b19549b
     - bank
     - the squarer's stage of scaled values; bank function checks, layout
       through final and ``make area``
     - +0.212
     - 0
     - +0.108
     -
     - 0
     - 71.0%
   * - 027
     - 22a629c
     - bank
     - the controller and window ring changes of run 019 with the 32 by 4
       observable step; bank function checks pass with the compare bench
     - +0.064 bank
     - 0
     - +0.112 bank
     - 100 edges at global route, 0 after
     -
     - 69.5%
   * - 028
     - 6a895d5
     - bank
     - lane without its pure delay stage, the controller's history one
       cycle earlier; synthesis, layout to final and ``make area``
     - +0.126
     - 0
     - +0.103
     - 101 edges at global route, 0 after
     - 0
     - 69.9%
   * - 029
     - 33ef9e4
     - bank, top, flat
     - repairs at the present drop from a table of run 025's map, ties of
       their own before placement, reset trees by region tried and taken
       out; timing with every cell at the worst drop, flat skew
     - +0.219 bank, +0.238 top, +0.117 flat
     - 0
     - +0.097 bank, +0.107 top
     - 120 bank edges at global route, 0 after
     - 0
     - 70.8%
   * - 030
     - da2fa2c
     - bank
     - corner bench of the bank at its ports; found the units resuming
       after the march, mended in the bank
     -
     -
     -
     -
     -
     -
   * - 031
     - 536c125
     - bank, top, flat
     - a reset stage in each bank, one flop a unit; flow, ``make area`` and
       ``make flat-timing`` (recovery +0.971 ns, from ``u_rst_core``
       +1.421 ns)
     - +0.087 bank, +0.229 top, +0.035 flat
     - 0
     - +0.083 bank, +0.095 top
     - 46 (bank) and 1 (top) edges at global route, 0 after
     - 0
     - 71.8%
   * - 032
     - 0c54889
     - bank
     - the closed set in the loop state at ``LANES`` 2, with the register
       access ahead of the copies from cycle 17; bank function checks
       (mutants 23 of 30, bar 26), layout through final and ``make area``
     - +0.263
     - 0
     - +0.104
     -
     - 0
     - 66.1%
   * - 033
     - b74c78e
     - bank, top, flat
     - timed fanout trees from synthesis, spare slack given back as area
       in the bank, repair buffers in units counted as added cells, the
       top routed again after balance; clock tree, density and tie changes
       tried and left out; flat skew and timing
     - +0.157 bank, +0.250 top, +0.139 flat
     - 0
     - +0.088 bank, +0.080 top
     - 110 bank edges at global route, 0 after
     - 0
     - 67.9%
   * - 034
     - 11a4e63
     - bank
     - closed set bench at the bank's ports, survivor 3 caught, arguments
       for four; the ``bist_en`` pulse without an operation found to lose
       moment updates
     -
     -
     -
     -
     -
     -
   * - 035
     - 4953359
     - bank, top, flat
     - release 1.1: clean ``make signoff``, SIGNOFF OPEN at both levels on
       the bank's mutants (25 of 30); utilization, flat annotation and views
       open
     - +0.166 bank, +0.221 top, +0.124 flat
     - 0
     - +0.081 bank, +0.078 top
     -
     - 0
     - 65.5%
   * - 036
     - 232fea1 (layouts built at 03323cf)
     - bank, top, flat
     - release 1.1 rebuilt: the flow removes cells that repairs leave
       without loads, the bank's RTL equivalence job runs without the
       glitch rule; SIGNOFF OPEN at both levels on the bank's mutants; flat
       timing, equivalence and views pass
     - +0.158 bank, +0.261 top, +0.121 flat
     - 0
     - +0.084 bank, +0.099 top
     -
     - 0
     - 65.6%
   * - 037
     - cab88f5
     - bank
     - stop for the memory test in the bank and the top, clock-gated SRAM
       read registers; the bank's tree without size-16 buffers, 66.4% to
       65.6% routed
     - +0.181 bank
     - 0
     - +0.103 bank
     -
     - 0
     - 65.6%
   * - 038
     - e3c4b3f
     - bank, top, flat
     - release 1.2: clean ``make signoff``, SIGNOFF PASS at both levels;
       only the bank's utilization open
     - +0.205 bank, +0.436 top, +0.130 flat
     - 0
     - +0.106 bank, +0.105 top
     -
     - 0
     - 65.5%
   * - 039
     - 543acd0
     - bank, top, flat
     - release 1.2 again: the top's clock balance on extracted trials
       (flat skew window 0.050 ns from 0.029), the bench's weight-table
       loads and moments test; clean ``make signoff``, SIGNOFF PASS at both
       levels; only the bank's utilization open
     - +0.205 bank, +0.436 top, +0.130 flat
     - 0
     - +0.106 bank, +0.105 top
     -
     - 0
     - 65.5%
   * - 040
     - ce4a24b
     - bank, top, flat
     - release 1.3: spare cells in both levels (9 clusters in each bank,
       24 at the top); clean ``make signoff``, SIGNOFF PASS at both levels;
       the bank's utilization and the flat skew and hold margins open
     - +0.202 bank, +0.300 top, +0.142 flat
     - 0
     - +0.115 bank, +0.086 top, +0.069 flat
     -
     - 0
     - 65.73%
   * - 041
     - 32ac486
     - bank, top, flat
     - release 1.3.1: metal-only revision of release 1.3's top for review
       finding 44 on three spare cells; clean ``make signoff`` of the base
       and the stage, SIGNOFF PASS at both levels with the frozen check
       passing at the top
     - +0.202 bank, +0.300 top
     - 0
     - +0.115 bank, +0.086 top
     -
     - 0
     - 65.73%
   * - 042
     - 2e8d5c8
     - bank, top, flat
     - release 1.4: two-entry hold of context writes, the ring node's late
       answer, the rates message pair, finding 44 in the base; ``make
       signoff`` with SIGNOFF PASS at both levels; the bank's utilization
       and the margins of release 1.3 open
     - +0.224 bank, +0.319 top, +0.086 flat
     - 0
     - +0.087 bank, +0.059 top, +0.056 flat
     -
     - 0
     - 66.06%
   * - 043
     - cff71c5
     - bank, top, flat
     - release 1.5: one hold entry at two lanes, the bank synthesized at
       high effort, the top's setup repair with 0.25 ns in hand; SIGNOFF
       PASS at both levels; the bank's utilization, flat setup and the
       skew window open
     - +0.244 bank, +0.344 top, +0.125 flat
     - 0
     - +0.093 bank, +0.099 top, +0.074 flat
     -
     - 0
     - 65.14%
   * - 044
     - 6e0e660
     - bank, top, flat
     - release 1.5.1: the moment unit's fetch ahead of the staging writes
       at 3 lanes and more; the RTL at ``LANES`` = 2 equivalent to run
       043's netlists and run 043's layout rebuilt exactly; SIGNOFF PASS
       at both levels; the bank's utilization, flat setup and the skew
       window open
     - +0.244 bank, +0.344 top, +0.125 flat
     - 0
     - +0.093 bank, +0.099 top, +0.074 flat
     -
     - 0
     - 65.14%
