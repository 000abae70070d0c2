Bank area against 62% utilization
=================================

The bank's outline is fixed at 1,025 by 1,220 um, and 62% utilization leaves
about 0.586 mm2 of routed cells beside its three SRAMs. The routed bank holds
0.723 mm2 (73.4%, runs 003 and 008). This run finds where the area goes and
tries the flow and synthesis measures that keep the design as specified
(every flop a scan flop, the 6.45 ns clock with its uncertainty and 5% OCV,
hold closed at the fast corner). Figures are from ``make area`` on commit
5e3ae47 and from trial builds of the bank in a separate clone with 4
threads.

Where the area goes
-------------------

.. list-table:: Bank cell area by stage (um2)
   :header-rows: 1

   * - Step
     - Added
     - Cause
   * - synthesis
     - 590,000
     - logic and plain flops
   * - scan flops
     - +84,400
     - 5,818 flops at 14.5 um2 each
   * - placement
     - +26,300
     - buffer trees of ``scan_en`` and ``rst_core_n`` (14,900), port buffers,
       tie cells at SRAM pins
   * - clock tree and repair
     - +21,100
     - 1,161 tree buffers, hold buffers
   * - routing
     - +1,400
     - hold, rebuffering, diodes

The trees follow from the kit's fanout limit of 8 (``scan_en`` drives 5,916
pins, the core reset 2,878, the clock 5,824), and little logic sits above its
smallest size. By unit, the window ring, the loop unit, the squarer and the
bank controller carry two to four times the logic a flop that the register
inventory assumed, and each lane has 124 pipeline flops more than its basis.

.. list-table:: Routed cell area by unit (um2)
   :header-rows: 1

   * - Unit
     - Flops
     - Cells
   * - each lane
     - 1,279
     - 139,500 to 140,200
   * - integrators
     - 1,260
     - 113,300
   * - bank controller
     - 672
     - 90,400
   * - loop unit
     - 412
     - 85,500
   * - window ring
     - 423
     - 71,900
   * - squarer
     - 493
     - 66,500
   * - port buffers and trees
     - 
     - 16,000

Measures tried
--------------

.. list-table::
   :header-rows: 1

   * - Measure
     - Placed
     - Routed
     - Final WNS (ns)
     - Hold (ns)
   * - present flow
     - 71.6%
     - 73.4%
     - +0.221
     - +0.093
   * - synthesis for area
     - 71.6%
     - 73.2%
     - +0.330
     - +0.101
   * - synthesis at high effort
     - 71.1%
     - 73.0%
     - +0.198
     - +0.052
   * - synthesis buffers removed
     - 71.6%
     - not routed
     - 
     - 
   * - power recovery at placement
     - 71.4%
     - not routed
     - 
     - 
   * - inferred clock gates with ``scan_en`` wired, high effort
     - 69.6%
     - 71.4%
     - +0.318
     - +0.099

The best measure, inferred clock gates, saves two points but widens the
bank's tree spread from 0.350 to 0.403 ns, which the flat skew window cannot
take, and its equivalence and scan shift were not run. It was not taken.

RTL that would shrink the bank without a change of function was estimated
from the same breakdown: one moment multiplier in the window ring in place of
two (about 8,500 um2), a narrower step multiplier in the observable engine
(5,000 to 10,000), shared adders and shifters in the loop unit (10,000 to
12,000), the window ring's power sum on the moment multiplier (4,000), and
narrower lane pipelines (up to 20,000). Together they come to 2.3 to 4.5
points, so the bank would still sit near 67 to 69%.

Outcome
-------

Two attempts have missed the target, ``LANES`` at its lowest value (run 001)
and the flow and synthesis measures above, and the RTL measures are estimated
to fall short as well. 62% needs either lane contexts outside flops or a
larger outline. The outline that the present bank would need at 62% is 1.44
mm2 (for example 1,025 by 1,410 um), which the die does not hold beside the
spine. The target stays in ``signoff/pending`` with 73.4% as its best figure.
