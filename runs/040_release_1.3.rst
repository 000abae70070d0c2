Release 1.3: spare cells in both levels
=======================================

A clean clone of 8182a27, with the locked limits beside it, ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record``, then ``signoff run --release``
at both levels (each with its own ``--out``), ``make equivalence``, ``make
views``, ``make picture`` and the integration tables on the same build.
The RTL is release 1.2's. The flow adds spare cells in clusters over both
levels (``doc/plan.rst``, section Spare cells).

``make signoff``
----------------

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS l2trk: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_ir: PASS at 1.25 x workload power, VDD 0.383 % (clock 0.383 %, bound 0.427 % and 0.427 %), VSS 0.390 % (clock 0.390 %, bound 0.428 % and 0.428 %), limits 2.0 % and 1.5 % at clock cells
   flat_timing: PASS func_slow setup 0.142 ns hold 0.276 ns (84 s)
   flat_skew: PASS func_slow target 2.297 ns, spread 0.195 ns, skew 0.419 ns, offsets +0.205/-0.214 ns, 22503 sinks (87 s)
   flat_timing: PASS func_fast setup 1.939 ns hold 0.069 ns (90 s)
   flat_skew: PASS func_fast target 1.026 ns, spread 0.106 ns, skew 0.228 ns, offsets +0.110/-0.118 ns, 22503 sinks (92 s)
   ir_timing: PASS l2trk_bank_func_slow setup 0.051 ns hold 0.272 ns with the drop, 0.142 and 0.280 ns without, 0 and 0 endpoints failing (26 s)
   ir_timing: PASS l2trk_func_slow setup 0.268 ns hold 0.268 ns with the drop, 0.295 and 0.276 ns without, 0 and 0 endpoints failing (11 s)
   ir_timing: PASS flat_func_slow setup 0.051 ns hold 0.268 ns with the drop, 0.142 and 0.276 ns without, 0 and 0 endpoints failing (111 s)
   ir_timing: PASS flat_func_fast setup 1.933 ns hold 0.064 ns with the drop, 1.939 and 0.069 ns without, 0 and 0 endpoints failing (117 s)
   scan_shift: PASS 40 chains of 636 flops at most, 40 with their exact lengths, 2 s
   march: PASS 15 memories marched in 13465 core cycles, done, fail bits 000000000000000, 4 s
   bist_faults: PASS 36 runs in rtl gates, every fault in its own SRAM's fail bit alone and the fault-free marches clear, 33 s
   reset_x: PASS control outputs known after a 200 ns reset, 0 s
   window_close: PASS worst 10 cycles from close_0 to u_integ.add (bound 10), 12303 windows and 535 full-bank bursts in 7 tests, 9 s
   pause_cycles: PASS 24 pauses, every one as written, 1 s
   unit_benches: PASS 17 benches, 4 s
   check_floorplan: FAIL  utilization: 65.73% of the core, planned 62% at most and 3 points below it at least

Spare cells
-----------

.. code-block:: text

   record: spares clusters 9 cells 144 area_um2 1910.6 reach_um 353.9
   record: spares clusters 24 cells 384 area_um2 5094.8 reach_um 289.6
   check_floorplan: pass  spares: 9 clusters (planned 9), 1911 um2 (0.16 points of the core's box), 0 faults, used 0, every cell within 355.9 um of a cluster (planned 375.0 at most)
   check_floorplan: pass  spares: 24 clusters (planned 24), 5095 um2 (0.12 points of the core's box), 0 faults, used 0, every cell within 254.3 um of a cluster (planned 300.0 at most)

The stage's reach is measured on row points every 20 um, the check's on the
placed cells. Each cluster holds two inverters, a NAND2, a NOR2, each with
and without an inverted input, an AND-OR and an OR-AND gate, a 2:1 mux, a
buffer, a scan flop with reset and a clock gate, with three low ties and one
high tie of its own.

The bank's spares go in once its tree is built, so that the tree and the
placement under it stay release 1.2's: the tree comes out at 1.255 to 1.594
ns as in run 039. A first trial placed them after global placement, before
the tree; the bank's tree then came out two levels deeper (1.441 to 1.764
ns), and the flat window at the slow corner kept only 0.013 ns. Each bank
spare flop takes its clock from the nearest leaf that clocks flops alone
and has room under the fanout limit, stands among that leaf's flops (24 to
171 um from its cluster), and joins the scan chain after the nearest
core-clock flop, on that flop's successor's scan enable if it has room.
The top's leaves are nearly all full (24 of 107 had room after the tree),
so the top's spare flops are sinks of its tree from placement on.

The bank routes at 65.73% against 65.48% in run 039: the spares take 0.16
points and the repairs after the tree 0.09 points more.

Faults found on the way, each seen in a check and mended before this run:

.. list-table::
   :header-rows: 1

   * - Fault
     - Seen by
     - Mended in
   * - The repairs resized three top spare flops, which were free until the
       tree
     - rule ``spares`` (cluster without its ``sdfrbpq_1``)
     - the top's spare flops are do-not-touch from the stitch on, freed
       only while the tree is built
   * - A spare tie cell and its net had one name
     - the sign-off's netlist reader, in the frozen and equiv checks
     - 30b0820
   * - The top's spare flops had their scan enable open
     - the sign-off's structure check; review finding 55
     - 01b57d2, and rule ``spares`` checks it
   * - The layout job of equivalence stopped on the spare flops, then on
       three top spare flops whose scan hop the repairs buffered
     - ``make equivalence`` (exit 2, unmatched registers); review finding 56
     - 66f5b16 and 09ab0ca (``tools/``)
   * - Five bank spare flops put nine loads on a scan-enable net
     - review finding 60, then rule ``spares``
     - 8182a27
   * - A top spare flop ended chain 5 and drove ``scan_out[5]`` from its
       cluster
     - flat timing, ``func_slow`` setup -0.141 ns
     - 8182a27: no chain ends on a spare flop
   * - A rerun placement overwrote the bank's chain list while its tree
       stage stood
     - rule ``chains``
     - 8182a27: the stitch and the tree stage write lists of their own
   * - Flat timing counted the 660 open spare outputs as drivers without
       parasitics
     - flat timing
     - aa05eea: output pins on no net are counted apart

Margins
-------

Each fix above changed the top's placement and so its tree, whose outcome
then moved the flat window. The builds of the spare cells gave these
figures at the slow corner:

.. list-table::
   :header-rows: 1

   * - Build
     - Offsets (ns)
     - Window left (ns)
   * - spares before the bank's tree
     - +0.230 / -0.237
     - 0.013
   * - bank's after its tree, top's flops resizable
     - +0.184 / -0.203
     - 0.047
   * - top's flops do-not-touch
     - +0.208 / -0.201
     - 0.042
   * - top's flops beside the nearest flop on the clock
     - +0.221 / -0.214
     - 0.029
   * - top's scan enables joined
     - +0.205 / -0.201
     - 0.045
   * - bank's scan enables within the limit (flat setup -0.141 ns)
     - +0.174 / -0.200
     - 0.050
   * - this run
     - +0.205 / -0.214
     - 0.036

The window is bound at its early side by bank 1, whose sinks lie 0.046 ns
before bank 2's, and at its late side by the top's spare flop of cluster
c17. The balance stage took three changes and ended at 0.247 ns by its own
measure (0.310 ns before), and found no further change that narrowed the
window. The top's own sinks now spread 0.121 ns at their midpoints, inside
the plan's 0.14 ns, so that pending row is removed. Flat hold is +0.069 ns
(release 1.2: +0.082 ns), on the output FIFO's data input at the top. Both
margins stand in ``signoff/pending`` as open.

.. code-block:: text

   Level     Sinks    Early     Late     Mean   Spread
   top        2171    2.158    2.502    2.329    0.121
   u_bank0    5083    2.104    2.465    2.293    0.132
   u_bank1    5083    2.083    2.441    2.271    0.132
   u_bank2    5083    2.127    2.489    2.317    0.132
   u_bank3    5083    2.103    2.464    2.292    0.132

Release runs, equivalence and views
-----------------------------------

``signoff run --release`` at both levels, on the same build, compared
against this run's figures in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults (--release)
   SIGNOFF PASS l2trk: 31 passed; not applicable: frozen, rebuilt, faults (--release)

``make equivalence`` at both levels, with the tools' notes of 09ab0ca:

.. code-block:: text

   equivalence: 144 unused spare cells of 144 taken off the layout job, 9 flops bypassed
   equivalence: l2trk_bank PASSED
   equivalence: 384 unused spare cells of 384 taken off the layout job, 24 flops bypassed
   equivalence: l2trk PASSED

``make views`` first stopped on the bank's 99 open spare outputs in the
check of the hand-off constraints, which counted them as nets without
parasitics; with f9f15fb (the check's fix alone, applied to the clone) it
gave ``check_views: 9 passed, 0 failed``, and the manifests name
``ce4a24b-dirty`` for that reason. The integration tables were generated
from this build with the same fix to their clock step.

Not run on this build: the bench at ``LANES`` 4 and 5 (release 1.3's bench
is release 1.2's, run 039), the kit's stricter antenna deck, metal density.

