Top grid and tap placement
==========================

Run 005 left the top's static IR drop at 1.99% on VDD and 2.54% on VSS
against the top's share of 1.12%, both at the middle of ``u_bank2``. This run
found the cause in the solver's segment currents, widened the strap under
each tap and moved the taps along their edges. Both rails now pass with a
margin of about a third of the limit.

Cause
-----

The solver takes each bank as one load, joined to the middle of every one
of its TopMetal1 pin straps (y = 2003.58 um for the north banks and 631.42 um
for ``u_bank3``). The drop at a bank is therefore the drop from the taps to
the middle of its straps. In run 005 ``u_bank2`` drew most of its current
from the east tap at the spine's east end, 686 um below the middle of the
bank along one 4 um strap (about 3.6 ohm). The north taps fed ``u_bank1``
over 617 um of one strap each. The sum of current times resistance along
those straps, taken from ``VDD.current.csv``, gives the reported drop:

.. list-table::
   :header-rows: 1

   * - Strap (VDD)
     - From
     - Peak current
     - Sum of I R
     - Reported drop
   * - x = 3127.9 um
     - east tap, y = 1317.5 um
     - 11.2 mA
     - 23.86 mV
     - 23.9 mV at ``u_bank2``
   * - x = 1102.3 um
     - north tap, y = 2621 um
     - 10.5 mA
     - 22.04 mV
     - 22.4 mV at ``u_bank1``
   * - x = 47.3 um
     - west tap, y = 1980 um
     - 34.3 mA
     - 4.02 mV
     - 4.1 mV at ``u_bank0``

VSS was worse because its east tap (x = 3149.0 um) stood on a top strap
east of ``u_bank2``, which reaches the bank only through the spine's 1.2 um
Metal5. The Metal5 of the spine and the banks carried little of the current
(3 mA at most in any Metal5 segment).

Fix
---

The fix is in ``flow/grid_top.tcl`` and ``flow/l2trk_taps.toml``:

* The bank strap under each tap is laid 16 um wide instead of 4 um, over the
  bank and across the margin to the core edge. The grid reads the taps from
  the taps file, so that the feed straps follow the taps. Two adjacent feed
  straps of opposite nets stand 5.1 um apart, against the TopMetal1 spacing
  of 1.64 um. The floorplan stage now hashes the taps file too.
* The west taps stand at the mid-height of ``u_bank3`` and ``u_bank0``
  (y = 631.42 and 2003.58 um), and the east taps at the mid-height of
  ``u_bank2`` on its easternmost straps (VDD at x = 3127.9 um, VSS at
  x = 3106.8 um). This halves the run along the strap from a tap to the far
  end of its bank.
* The north taps stand over the quarter points of ``u_bank1`` (VDD at
  x = 1313.3 and 1819.7 um, VSS at x = 1334.4 and 1840.8 um), and no longer
  at its edges.

The count of taps and their edges are unchanged.

Results
-------

Each trial was built with ``make flow`` and checked with ``signoff run
--only ir``. The first trial with east taps kept at the spine's east end,
on feed straps carried down into the spine, missed on VSS by 0.003 points.

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD drop
     - VSS drop
     - Worst point
   * - run 005
     - 1.99% (23.9 mV)
     - 2.54% (30.5 mV)
     - middle of ``u_bank2``
   * - feed straps, east taps at the spine's east end
     - 1.11% (13.3 mV)
     - 1.12% (13.5 mV)
     - middle of ``u_bank2``
   * - feed straps, east taps at the middle of ``u_bank2``
     - 0.67% (8.1 mV)
     - 0.77% (9.3 mV)
     - clock buffers in the pocket

With the final taps the report reads:

.. code-block:: text

   pass drop/VDD: 0.67275 % (at most 1.12), 8.07 mV at clkbuf_7_2_0_clk_core (1404.24, 797.072)
   pass drop/VSS: 0.77342 % (at most 1.12), 9.28 mV at clkbuf_4_2__f_clk_core (1430.64, 891.69)

The middle bank is now the worst bank, at 7.5 mV on VDD and 8.9 mV on VSS.
The router left no violations, the flow's timing met (setup +0.185 ns and
hold +0.078 ns at the top), ``make check-floorplan`` passed the top with its
12 taps on their straps, and the ``clocks`` check passed all 22 items.

Notes
-----

The banks must count with their own run's power (32.07 mW each, run 004).
A fresh work area holds no sign-off report of the bank for its GDS, and the
first two trials there counted the banks with their Liberty power only
(10.2 mW in all), which gave void figures of 0.25% and 0.27%. The trials
above set ``power.macro_mw`` to the bank's figure in a scratch configuration.
It reproduced run 005's 1.9893% and 2.5377% on the unchanged layout.

Because the solver joins a bank's straps at their middles without
resistance, a side tap at a bank's mid-height holds that bank's load node
within 0.03 mV of the tap. The spread of current sideways through the bank's
own Metal5, from the tapped strap to the others, is counted neither here nor
in the bank's own check, which feeds the bank over all its pins. The flat
drop with the bank's grid in place is still not measured.

Not run: the rest of the top's sign-off (DRC, LVS, routing, antenna, slack
and the other layout checks) on the new grid. The plan and the integration
notes still place the outer east tap at the spine's east end.
