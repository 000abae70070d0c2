Combs at the north taps
=======================

Run 023 left the timing with the grid's drop open: 31 endpoints in
``u_bank1`` at -0.080 ns and one at the top at -0.004 ns. ``u_bank1`` is the
only bank that no west or east tap reaches. The top's sign-off run put
7.1 mV on VDD and 8.3 mV on VSS at its centre line at workload power, against
0.03 mV at the other banks, and its cells took 1.69% of drop, both rails
together, in the timing check.

Cause
-----

The north taps feed ``u_bank1`` from one end. The currents in the TopMetal1
straps 300 um below the taps in run 023 show where the bank's current runs:

.. code-block:: text

   VDD  straps at x = 1313.3 and 1819.7 (the taps'): 8.74 mA each; next largest 0.53 mA
   VSS  straps at x = 1334.4 and 1840.8 (the taps'): 10.19 mA each; next largest 0.32 mA

The two tap straps, 16 um wide and 610 um long to the bank's middle, carry
nearly all of it. The other straps over the bank are joined to a tap only
through the spine at the bank's far end. The margin between the bank and the
core's north edge is 12.4 um high and holds only the straps' ends and a
1.2 um VDD strap on Metal5.

Fix
---

Each north tap gets a comb in that margin: a TopMetal1 bar from the bank's
edge plus 2 um to the core's edge joins the tap's strap to the next three
straps of its net, on the side away from the other net's tap, and those
straps are laid 16 um wide. The other net's straps under the bar end at the
bank's edge, and the core grid's TopMetal1 pins, straps and TopVia1 vias of
that net are taken out there (seven shapes at each VSS comb, none at the VDD
combs). The VDD strap on Metal5 keeps its vias outside the VSS combs.

.. code-block:: text

   grid: VDD comb joins 4 straps from x = 1685.1 to 1827.7 um, 0 shapes of VSS cleared
   grid: VDD comb joins 4 straps from x = 1178.7 to 1321.3 um, 0 shapes of VSS cleared
   grid: VSS comb joins 4 straps from x = 1832.8 to 1975.4 um, 7 shapes of VDD cleared
   grid: VSS comb joins 4 straps from x = 1326.4 to 1469.0 um, 7 shapes of VDD cleared

The first layout with the combs routed with six shorts on TopMetal1, where
the core grid's VDD straps and pins crossed the VSS bars. Taking out the
pins as well as the wires cleared them.

The grid change moved the top's placement and tree. That layout passed the
timing with the drop in the bank (+0.065 ns) but failed flat timing without
the drop at -0.008 ns on one path, ``scan_in[31]`` to
``u_bank2/u_ctl/aid_word_q[32]`` in ``func``, which the top's own timing put
at +0.046 ns. The path crosses 2.1 mm of the spine through three buffers of
0.54 to 0.79 ns. The top's repairs after the tree and on the global routes
now keep 0.1 ns of setup in hand. The bank's repairs are unchanged, and its
layout came out the same.

Results
-------

The bank is run 023's. The top was rebuilt with 14 threads from commit
4ec706a with this change, and measured with ``signoff run signoff/l2trk.toml
--only levels,power,ir,parasitics`` against run 023's bank sign-off, then
``make flat ir-timing``.

.. code-block:: text

   flat_ir: PASS at 1.25 x workload power, VDD 0.488 % (clock 0.488 %, bound 0.533 % and 0.533 %), VSS 0.485 % (clock 0.485 %, bound 0.532 % and 0.532 %), limits 2.0 % and 1.5 % at clock cells
   flat_timing: PASS func_slow setup 0.158 ns hold 0.294 ns (75 s)
   flat_skew: PASS func_slow target 2.143 ns, spread 0.209 ns, skew 0.422 ns, offsets +0.185/-0.237 ns, 24903 sinks (77 s)
   ir_timing: PASS l2trk_bank_func_slow setup 0.065 ns hold 0.298 ns with the drop, 0.182 and 0.305 ns without, 0 and 0 endpoints failing (19 s)
   ir_timing: PASS l2trk_func_slow setup 0.012 ns hold 0.269 ns with the drop, 0.158 and 0.294 ns without, 0 and 0 endpoints failing (7 s)
   ir_timing: PASS flat_func_slow setup 0.012 ns hold 0.269 ns with the drop, 0.158 and 0.294 ns without, 0 and 0 endpoints failing (81 s)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - Combs
     - Combs and top margin
   * - ``u_bank1`` centre, VDD and VSS at workload power
     - 7.09 and 8.29 mV
     - 3.40 and 3.49 mV
     - 3.40 and 3.49 mV
   * - flat IR at 1.25 x, VDD and VSS
     - 0.802% and 0.928%
     - 0.488% and 0.483%
     - 0.488% and 0.485%
   * - worst drop in the bank's timing, both rails
     - 1.694%
     - 0.809%
     - 0.809%
   * - setup with the drop, bank, top and flat (``func`` slow)
     - -0.080, -0.004, -0.080 ns
     - +0.065, -0.005, -0.058 ns
     - +0.065, +0.012, +0.012 ns
   * - flat setup and hold without the drop (``func`` slow)
     - +0.057, +0.305 ns
     - -0.008, +0.300 ns
     - +0.158, +0.294 ns
   * - flat skew, slow
     - 0.372 ns, +0.192/-0.179 ns
     - 0.434 ns, +0.188/-0.246 ns
     - 0.422 ns, +0.185/-0.237 ns
   * - top power at workload
     - 129.7 mW
     - 129.9 mW
     - 129.9 mW
   * - top, flow's final setup and hold
     - +0.234, +0.111 ns
     - +0.156, +0.104 ns
     - +0.158, +0.101 ns
   * - top router violations
     - 0
     - 0 (6 shorts before the pins were cleared)
     - 0

All twelve scenes of the timing with the drop pass. The flat skew grew with
the new top tree and stays inside the 0.25 ns window by 0.013 ns, at the
earliest sinks of ``u_bank2``.

A whole ``signoff run signoff/l2trk.toml`` of that top, against run 023's
bank, passed every check but ``record``, whose figures are run 023's:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 720 s
   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: 0.19423, recorded as 0.061872 (within 0.129)
   SIGNOFF FAIL l2trk (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The top's sign-off setup slack rose from +0.062 to +0.194 ns and its hold
slack went from +0.099 to +0.086 ns. The release run records the new
figures.

Not run here: the bank's sign-off (its layout did not change), scan shift,
the reset check and equivalence. The release run rebuilds both levels from
a clean checkout and runs all of them.
