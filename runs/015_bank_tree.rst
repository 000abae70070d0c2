Bank clock tree spread
======================

The bank's tree spread 0.350 ns at the slow corner in run 013, from the
earliest early to the latest late sink arrival on the extracted bank, against
the plan's 0.22 ns for a bank's own tree. The flat skew was 0.445 ns of the
0.6 ns limit. This run finds the cause and narrows the tree. The layout was
built from commit ff0cab0 with 4 threads, and the before figures are those
of commit eed0d36 (run 013).

Cause
-----

The 5,824 sinks were listed by their early and late arrival at the slow
corner on the extracted bank, with the tree levels, the clock gate and the
leaf cell above each one. The midpoint is the mean of a sink's early and late
arrival.

.. list-table:: Run 013, slow corner (ns)
   :header-rows: 1

   * - Sinks
     - Count
     - Midpoints
     - Mean midpoint
   * - SRAM clock pins
     - 6
     - 1.127 to 1.237
     - 1.182
   * - flops on ``sg13g2_buf_16`` leaves
     - 405
     - 1.192 to 1.214
     - 1.206
   * - other flops without a gate
     - 1,259
     - 1.202 to 1.305
     - 1.265
   * - flops behind a clock gate
     - 4,154
     - 1.215 to 1.315
     - 1.257
   * - all
     - 5,824
     - 1.127 to 1.315
     - 1.255

The spread has two parts. The midpoints spread by 0.188 ns, which is what
the tree controls. The 5% derates set each sink's early arrival 0.14 to
0.20 ns apart from its late one, 12 to 16% of its insertion delay. That is
more than the derates alone, since the early and late paths also differ in
slew and wire load. The tree was built to a skew bound of 0.2 ns, which the
tree builder judges without derates, and it stopped balancing once its own
figure was 0.19 ns (see *Tools*, section Clock tree builder). The SRAM clock
pins were left up to 0.13 ns early on leaves that drive only the two clock
pins of one memory, flops on lightly loaded strong leaves 0.05 ns early, and
the lane context registers behind the slot gates in the west of the bank
late.

The other candidates were not the cause:

* The memories' Liberty has no insertion delay for the tree to balance. Its
  setup (about -0.9 ns) and hold (about +1.0 ns) place the internal clock
  about 1 ns behind ``A_CLK``. The flat check measures ``A_CLK``, so
  balancing the memories to their internal clock would pull those pins
  1 ns early and out of the window. They are balanced at the pin.
* Every gated sink sits behind exactly one gate (98 gates, 4,154 sinks).
  Each gate drives one buffer and the subtree below it, and sits 10 um
  (at most 90 um) from the centroid of its sinks. The latest branches are
  those whose 24 registers lie in a column 370 um high, which takes a
  further level below the gate.
* The fanout limit of 8 binds the leaves (461 of 1,161 tree nets drive 8
  pins), but flops on leaves of 7 or 8 sinks spread no more than those on
  smaller leaves (midpoints 1.192 to 1.312 ns).

Fix
---

The bank's tree is bounded at 0.1 ns. The builder then balances the SRAM
pins and the strong leaves with the rest, and the tree has fewer buffers
than before. Ideas were judged after the tree, on estimated wires, by the
spread from the earliest early to the latest late arrival:

.. list-table:: Bank after the tree, slow corner
   :header-rows: 1

   * - Tree
     - Spread (ns)
     - Tree buffers
     - Buffer area (um2)
   * - bound 0.2 ns (run 013)
     - 0.337
     - 1,161
     - 18,982
   * - bound 0.15 ns
     - 0.300
     - 1,136
     - 15,297
   * - bound 0.12 ns
     - 0.308
     - 1,113
     - 14,608
   * - bound 0.1 ns, taken (0.08 and 0.09 ns build the same tree)
     - 0.270
     - 1,117
     - 15,811
   * - bound 0.05 ns, 0.2 ns more insertion delay
     - 0.262
     - 1,173
     - 25,857
   * - bound 0.1 ns, only the 8 and 16 drive buffers and inverters
     - 0.248
     - 1,015
     - 24,899
   * - bound 0.1 ns, a 0.08 ns slew target
     - 0.248
     - 1,204
     - 29,611
   * - bound 0.1 ns, sink clusters of 100 um at most
     - 0.285
     - 1,537
     - 18,804

The strong buffers and the sharper slew gain 0.02 ns for 9,000 to
14,000 um2 of buffers, which the bank's utilization, already over the plan,
cannot spare. Padding the early leaves after the tree could at best reach
0.22 ns on the routed bank and would need about 300 leaf buffers for 0.03 ns.

To see the fix hold with more gated branches, the bank was synthesized once
more with every enable of 8 bits or more turned into a clock gate (273
gates, 4,982 gated sinks) and placed as usual. After the tree its spread was
0.389 ns at the 0.2 ns bound, with the SRAM pins 0.18 ns early, and 0.300 ns
at 0.1 ns. That netlist was used for this trial only.

Results
-------

The routed bank's latency report, slow corner:

.. code-block:: text

      0.000   0.000 source latency
      1.174         network latency u_integ/g_group[11].value[38]$_DFF_P_/CLK
              1.452 network latency g_lane[0].u_lane/g_slot[0].x2_chip_q[17]$_DFF_PN0_/CLK
   ---------------
      1.174   1.452 latency
              0.278 skew

The flat skew report, slow corner:

.. code-block:: text

   Level     Sinks    Early     Late     Mean   Spread
   top        2115    1.957    2.303    2.120    0.135
   u_bank0    5824    1.963    2.293    2.122    0.093
   u_bank1    5824    1.997    2.330    2.158    0.093
   u_bank2    5824    1.952    2.280    2.110    0.093
   u_bank3    5824    1.962    2.292    2.121    0.093

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - This run
   * - bank spread, slow (extracted, earliest early to latest late)
     - 0.350 ns (1.057 to 1.407)
     - 0.278 ns (1.174 to 1.452)
   * - bank spread, fast
     - 0.158 ns (0.458 to 0.616)
     - 0.147 ns (0.514 to 0.661)
   * - bank midpoint spread, flat, slow and fast
     - 0.212 and 0.105 ns
     - 0.093 and 0.064 ns
   * - bank mean clock arrival, slow
     - 1.292 ns
     - 1.360 ns
   * - bank setup, sign-off slack check, ``func`` slow
     - +0.235 ns
     - +0.232 ns
   * - bank hold, sign-off slack check, fast
     - +0.093 ns
     - +0.064 ns
   * - tree buffers and their area
     - 1,161, 18,982 um2
     - 1,117, 15,811 um2
   * - bank utilization, routed
     - 73.4%
     - 73.3%
   * - balance buffers at the banks' clock pins
     - 4
     - 1
   * - flat skew, slow
     - 0.445 ns, +0.210/-0.234 ns
     - 0.378 ns, +0.203/-0.175 ns
   * - flat skew, fast
     - 0.256 ns, +0.123/-0.133 ns
     - 0.233 ns, +0.106/-0.127 ns
   * - flat setup, ``func`` slow
     - +0.016 ns
     - +0.159 ns
   * - flat hold, ``func`` fast
     - +0.055 ns
     - +0.036 ns

The bank figures come from the flow and from ``signoff run
signoff/l2trk_bank.toml --only slack,electrical`` (both passed), the flat
ones from ``make flat-skew`` and ``make flat-timing`` after ``make flow``.
The plan's split of the flat skew is set again from these figures.

Hold fell because the SRAM clock pins no longer come early. The worst hold
path is the same kind as before, the weight table's address and data inputs
at the fast corner (``u_ctl/cfg_addr_q[4]`` to
``u_loop/u_table.g_256x16.u_macro/A_ADDR[4]``, +0.064 ns, and +0.036 ns
flat). A hold margin of 0.13 ns in the repairs, in place of 0.1 ns, gave
+0.120 ns in the flow's own timing but cost 0.3 points of utilization and
0.037 ns of setup, and was not taken.

The balance stage now adds one buffer at a bank's clock pin in place of
four, so the banks' port registers come earlier against the top's. The scan
input into the sample FIFO's synchronizer, whose budget counts from the mean
clock arrival at the port registers and which bound flat setup at
+0.016 ns, now has at least +0.226 ns (the worst top-to-top path). The worst
flat setup path is now a bank's aiding word register to ``scan_out[31]``.

Scan shift, the march on the routed netlists and equivalence of both levels
passed on this build. The floorplan check failed only on the bank's
utilization, as before (73.3% against 62%). Global routing left 785
overflowing edges in the bank, against 101 before, which detailed routing
cleared with no violation and no antenna fault. Not run: the whole
sign-off of either level, the top's own sign-off, and the flat IR check,
which reads a whole sign-off's results.
