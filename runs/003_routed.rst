First routed layout of both levels
==================================

The flow was extended with scan stitching (eight chains a bank and eight at
the top, one clock a chain), the clock tree with hold repair at both corners,
global and detailed routing, antenna repair, fill and the GDS stream. The run
was made from a clean clone of commit 6666a48 with ``make flow THREADS=6``,
which took 2 minutes 21 seconds for both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ns)
     - Hold (ns)
     - Clock latency (ns)
     - Router violations
   * - bank
     - clock tree
     - +0.048
     - +0.100
     - 
     - 
   * - bank
     - final
     - +0.221
     - +0.093
     - 1.057 to 1.407
     - 0
   * - top
     - clock tree
     - +0.211
     - +0.101
     - 
     - 
   * - top
     - final
     - +0.189
     - +0.081
     - 1.751 to 2.198
     - 0

The worst setup paths remain the SRAM read-data registers
(``u_wring/u_ring.g_256x64.u_macro`` to ``u_wring/u_ring.rdata[28]``, +0.221
ns; ``u_obs/u_carrier`` at the top, +0.189 ns). Global routing left 101
overflowing gcell edges in the bank and 8 at the top, which detailed routing
cleared with no violation and no antenna fault.

The tree's spread is 0.35 ns inside the bank and 0.45 ns at the top, against
the plan's 0.22 ns for a bank's own tree, so the flat skew budget of 0.6 ns
is not yet met by construction and must be measured flat. The routed bank's
utilization is 73.4% against 62%. Not run here: the whole sign-off (extracted
timing in both modes at both corners, IR drop, DRC and LVS), flat timing and
skew across the hierarchy.

.. image:: pictures/l2trk_bank_routed.png
   :width: 300

.. image:: pictures/l2trk_routed.png
   :width: 400
