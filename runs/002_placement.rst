Placement of both levels
========================

With two lanes a bank (run 001), both levels were synthesized, floorplanned,
given scan flops and placed at full size at 6.45 ns, with clock gates, 5% OCV
and 0.2 ns of setup uncertainty in. Clocks are ideal at this stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Flops
     - WNS (ns)
     - TNS (ns)
     - Utilization
   * - bank
     - 42,646
     - 5,818
     - +0.214
     - 0
     - 71.6%
   * - top
     - 9,453
     - 2,535
     - +0.287
     - 0
     - 65.2%

The worst paths at both levels run from an SRAM's read data into the
register beside it (``u_loop/u_state.g_64x64.u_macro`` to
``u_loop/u_state.rdata[6]`` in the bank, ``u_obs/u_carrier`` at the top),
which is the macro's own clock-to-output of up to 5.46 ns. The logic paths
behind them are 24 to 29 cells deep (the observable engine, the lanes, the
CORDIC) and meet with 0.35 to 0.45 ns to spare.

The target of this stage was a WNS no worse than -0.32 ns, so it is met at
both levels. The bank's utilization misses the 62% target by almost ten
points (listed in ``signoff/pending``). The placed netlists were proved
equal to the RTL, and early sign-off of the constraints passed at both
levels. Not run here: the clock tree, routing and any extracted timing.
