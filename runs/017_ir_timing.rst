Timing with the grid's static drop
==================================

The new check (``make ir-timing``) times setup and hold with every cell
slowed by its own static drop, at the bank alone, at the top with the banks
by their views and flat, in both modes at both corners. It ran with 4
threads on the build of commit eed0d36 (run 013, same layout as run 011),
with the views, netlists and sign-off results read from that build and
the results written to a build of its own. The twelve scenes took
3.2 minutes, and ``make supply-sensitivity`` took about 20.

Sensitivity
-----------

The 40 worst endpoints of every path group were timed with the slow library
at 1.08 V and then through the same pins and edges with the one at 1.35 V.
Cell delays and setup times are summed along each path, the launch clock
included for setup and the capture clock alone for hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup paths, ratio
     - Hold paths, ratio
     - Slope at 1.08 V
   * - bank
     - 80, 1.581
     - 80, 1.577
     - 2.342, 2.332
   * - top
     - 200, 1.586
     - 160, 1.595
     - 2.354, 2.376
   * - flat
     - 200, 1.582
     - 160, 1.593
     - 2.345, 2.373

A single path's ratio ranges from 1.47 (the sample FIFO's pointer
synchronizers) to 1.67 (the ring receiver). The worst flat path without the
drop, the scan input below, has 1.61, a slope of 2.41 against the 2.38
used, which makes under 2 ps of difference on it. The chain of nine cells at the ss corner and
125 C gives the curve:

.. code-block:: text

   supply_curve: slow: delay at 1.08 V over 1.35 V 1.569, straight line 1.450 % a %
   supply_curve: slow: slope at 1.08 V 2.322 % a % from the sweep
   supply_curve: slow: alpha-power fit Vt 0.538 V, alpha 1.662, worst error 0.21 %, slope at 1.08 V 2.309 % a %
   supply_curve: slow: slope over straight line 1.593
   supply_curve: fast: alpha-power fit Vt 0.623 V, alpha 1.496, worst error 0.21 %, slope at 1.32 V 1.832 % a %
   supply_curve: fast: slope over straight line 1.520

At the fast corner the libraries at 1.32 and 1.65 V give ratios of 1.418
to 1.439 and slopes of 1.79 to 1.86. The check takes 2.38 and 1.86. The
worst drop is 1.80% at a top clock buffer and 1.77% in ``u_bank1``, so
cells there are 4.3% slower at the slow corner.

Results
-------

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup without (ns)
     - Setup with (ns)
     - Hold without (ns)
     - Hold with (ns)
     - Failing endpoints
   * - bank, ``func``, slow
     - +0.163
     - -0.072
     - +0.319
     - +0.271
     - 55
   * - bank, ``func``, fast
     - +1.944
     - +1.901
     - +0.072
     - +0.056
     - 0
   * - top, ``func``, slow
     - +0.055
     - -0.070
     - +0.204
     - +0.158
     - 28
   * - top, ``func``, fast
     - +1.936
     - +1.924
     - +0.063
     - +0.049
     - 0
   * - flat, ``func``, slow
     - +0.016
     - -0.072
     - +0.204
     - +0.158
     - 83
   * - flat, ``func``, fast
     - +1.931
     - +1.918
     - +0.055
     - +0.049
     - 0

In ``shift`` every scene passes with at least 17.6 ns of setup, and hold
equals ``func``'s. No hold check fails. Summed over the failing endpoints,
which the same sessions listed in full, the negative slack is -1.34 ns in
the bank, -1.21 ns at the top and -2.53 ns flat. The level figures without the drop
differ from sign-off's (+0.235 and +0.075 ns), because these sessions link
from the netlists as the flat checks do, and the port budgets then count
from another reference register (1.444 ns against sign-off's 1.410 ns in
the bank). The flat figure is the flat check's.

.. code-block:: text

   ir_timing: FAIL l2trk_bank_func_slow setup -0.072 ns hold 0.271 ns with the drop, 0.163 and 0.319 ns without, 55 and 0 endpoints failing (31 s)
   ir_timing: FAIL l2trk_func_slow setup -0.070 ns hold 0.158 ns with the drop, 0.055 and 0.204 ns without, 28 and 0 endpoints failing (11 s)
   ir_timing: FAIL flat_func_slow setup -0.072 ns hold 0.158 ns with the drop, 0.016 and 0.204 ns without, 83 and 0 endpoints failing (137 s)

Worst paths
-----------

The flat run's 83 failing endpoints are the bank's 55, all inside
``u_bank1``, and the top's 28. The other three banks lose almost nothing,
because the top's result feeds their pins at under 0.01% of drop against
1.71% at ``u_bank1``. The pocket's cells sit at 1.6 to 1.7%. Every failing
path is cell delay, with at most 0.17 ns of wire, and every one between
registers is launched 0.25 to 0.43 ns after its capture register is
clocked.

.. list-table::
   :header-rows: 1

   * - Path, flat
     - Without, with (ns)
     - Launch, capture clock (ns)
     - Cells, wires (ns)
     - Where
   * - ``u_bank1/u_ctl/obs_chan[3]`` to ``obs_data[52]``, 5 endpoints
     - +0.202, -0.072
     - 2.48, 2.13
     - 5.70 in 22 cells, 0.10
     - from the bank controller through lane 0 and back, 1,550 um from cell
       to cell
   * - ``u_obs/u_carrier`` SRAM to ``rdata``, 19 endpoints
     - +0.197, -0.070
     - 2.51, 2.16
     - 5.86, of which 5.67 is the SRAM, 0.00
     - carrier snapshot along the pocket's west side
   * - ``u_bank1/u_loop/u_state`` SRAM to ``rdata``, 28 endpoints
     - +0.220, -0.059
     - 2.51, 2.22
     - 5.85, of which 5.67 is the SRAM, 0.00
     - loop state, east strip of ``u_bank1``
   * - ``u_bank1/u_loop/cur_chan[3]`` to ``u_integ`` values, 5 endpoints
     - +0.228, -0.045
     - 2.55, 2.12
     - 5.63 in 28 cells, 0.04
     - loop unit to the integrators, 660 um
   * - ``u_bank1/u_wring/u_ring`` SRAM to ``rdata``, 3 endpoints
     - +0.227, -0.041
     - 2.37, 2.13
     - 5.93, 0.00
     - window ring, west strip of ``u_bank1``
   * - ``u_meas/u_fifo`` SRAM to ``rdata``, 7 endpoints
     - +0.233 (top), -0.040
     - 2.52, 2.19
     - 5.84, 0.00
     - output FIFO along the notch
   * - ``scan_in[7]`` to ``u_smp_fifo/u_core_live_sync.stage[0]``
     - +0.016, -0.021
     - 2.49 (reference), none
     - 0.63, 0.17
     - west pin to the pocket, 1.8 mm through one ``sg13g2_buf_2``

Cause and fix
-------------

The drop itself is the first cause. ``u_bank1`` is the only bank that no
side tap reaches, and the top's result puts 1.71% at its pins. With its
cells given ``u_bank0``'s drops (the same drop file, edited), the bank alone
passes at +0.161 ns and the flat run keeps only the top's 28 endpoints at
-0.070 ns. A top grid that feeds ``u_bank1`` like its neighbours, for
example a north tap over its middle or wider TopMetal1 straps over it,
removes the bank's and most of the flat failures. The pocket needs the same
for its SRAM rows.

The clock tree is the second. Every SRAM read lands 0.25 to 0.34 ns after
its read registers are clocked, and 59 of the 83 failing endpoints are SRAM
reads with 5.6 to 5.9 ns of access. Clocking each SRAM from the leaf that
clocks its read registers, or skewing the SRAM clock pins early within the
0.25 ns window, gives back up to 0.26 ns on each. The controller's and the
loop unit's long paths have the same adverse skew (0.35 and 0.43 ns) and
would gain from the same useful skew.

``scan_in[7]`` reaches the synchronizer 1.8 mm into the pocket through one
``sg13g2_buf_2`` with a 0.63 ns delay. Buffering that net along the spine,
or starting chain 7 at a flop near the west pins, gives back 0.3 ns or more
and leaves the input budget as it is.

None of these was built. The check stays failing and the three scenes
stand in ``signoff/pending`` until the layout changes.

Seen to fail on bad inputs
--------------------------

Every drop ten times larger by hand turned the bank's ``func`` fast scene
from hold +0.056 ns to -0.095 ns (FAIL). A bank cell's row taken out of one
placement, an unreadable number, a missing drop file and a missing build
each failed (exit 1). The sensitivity comparison failed on a report cut
short, and the curve on a kit without its models.

Not checked
-----------

* The SRAMs take the cells' sensitivity, because the kit has no second
  SRAM library at either corner.
* The drops are those of the sign-off's solve at 1.2 V and the typical
  corner, taken as the same fraction of the supply at 1.08 and 1.32 V.
* The top's result loads each bank at one point, so ``u_bank1``'s 1.71%
  and the other banks' under 0.01% are that model's figures.
* A bank's view keeps its own setup and hold times at the top. The flat
  run covers them.
* The whole sign-off was not run.
