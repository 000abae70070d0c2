Release 1.3.1: the march keeps a held word, as a metal-only revision
====================================================================

Release 1.3.1 is a metal-only revision of release 1.3's top. It mends
review finding 44: the start of the march no longer withdraws a word from
``meas_data`` that has not moved. A clean clone of e8f6192, with the locked
limits beside it, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``,
which rebuilt release 1.3's base from the committed sources, applied the
revision's stage to the routed top, signed off the bank and the revised top
and ran the project's own checks on the revision in the patched copy of
the sources. ``signoff run --release`` followed at both levels, then ``make
equivalence-eco``, ``make eco-views`` and ``make eco-test-base`` on the
same build. The bank is release 1.3's, unchanged.

``make signoff``
----------------

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS l2trk-eco: 31 passed; not applicable: rebuilt, faults, record
   flat_ir: PASS at 1.25 x workload power, VDD 0.383 % (clock 0.383 %, bound 0.427 % and 0.427 %), VSS 0.390 % (clock 0.390 %, bound 0.428 % and 0.428 %), limits 2.0 % and 1.5 % at clock cells
   flat_timing: PASS func_slow setup 0.142 ns hold 0.276 ns (88 s)
   flat_timing: PASS func_fast setup 1.939 ns hold 0.069 ns (89 s)
   flat_skew: PASS func_fast target 1.026 ns, spread 0.106 ns, skew 0.228 ns, offsets +0.110/-0.118 ns, 22503 sinks (92 s)
   flat_skew: PASS func_slow target 2.297 ns, spread 0.195 ns, skew 0.419 ns, offsets +0.205/-0.214 ns, 22503 sinks (92 s)
   ir_timing: PASS l2trk_bank_func_slow setup 0.051 ns hold 0.272 ns with the drop, 0.142 and 0.280 ns without, 0 and 0 endpoints failing (26 s)
   ir_timing: PASS l2trk_func_slow setup 0.268 ns hold 0.268 ns with the drop, 0.295 and 0.276 ns without, 0 and 0 endpoints failing (10 s)
   ir_timing: PASS flat_func_slow setup 0.051 ns hold 0.268 ns with the drop, 0.142 and 0.276 ns without, 0 and 0 endpoints failing (103 s)
   ir_timing: PASS flat_func_fast setup 1.933 ns hold 0.064 ns with the drop, 1.939 and 0.069 ns without, 0 and 0 endpoints failing (108 s)
   scan_shift: PASS 40 chains of 636 flops at most, 40 with their exact lengths, 2 s
   march: PASS 15 memories marched in 13465 core cycles, done, fail bits 000000000000000, 4 s
   bist_faults: PASS 36 runs in rtl gates, every fault in its own SRAM's fail bit alone and the fault-free marches clear, 33 s
   reset_x: PASS control outputs known after a 200 ns reset, 1 s
   window_close: PASS worst 10 cycles from close_0 to u_integ.add (bound 10), 12436 windows and 536 full-bank bursts in 7 tests, 8 s
   pause_cycles: PASS 24 pauses, every one as written, 1 s
   unit_benches: PASS 17 benches, 3 s
   check_floorplan: FAIL  utilization: 65.73% of the core, planned 62% at most and 3 points below it at least

The change
----------

The RTL change (``eco/finding44.patch``) holds ``meas_valid`` under the
march's stop while the port does not take the word:

.. code-block:: text

   if (bist_stop) meas_valid <= meas_valid & ~meas_ready;   (was 1'b0)

The resynthesised top (``build/eco/l2trk/synth/l2trk.v``) gives the
register's next state as ``(meas_valid & ~meas_ready) | (~bist_stop &
~pause & out_enable & queued)``. Release 1.3's gives 0 under the stop and
the same otherwise, so the new next state is the base's ORed with
``meas_valid & ~meas_ready`` (``eco/finding44.tcl``). That takes three
spare cells of cluster c01 and no new register:

.. list-table::
   :header-rows: 1

   * - Spare
     - Place (um)
     - From the register
     - Serves
   * - ``spare_c01_nor2b``
     - (140.2, 1315.4)
     - 82 um
     - ``meas_valid & ~meas_ready``
   * - ``spare_c01_nor2``
     - (133.9, 1315.4)
     - 88 um
     - the OR with the base's next state, inverted
   * - ``spare_c01_inv0``
     - (129.1, 1315.4)
     - 93 um
     - the new next state into the register's ``D``

The stage connected them on eight nets: ``meas_ready`` after its input
cell (``net99``), the register's output (``net218``), the base's next state
(``u_meas/_0839_``), two tie nets that gave up pins, and three new nets.
It destroyed those nets' wires, ran an incremental global route and the
detailed router, and checked that no cell was added, removed, resized or
moved. The router left no violation and no antenna, with no diode added;
it also rerouted one neighbour, a scan-enable net (``net2629``).

.. code-block:: text

   record: eco spares 3 nets 8 wire_um 326.9 wns_ns 0.351 tns_ns 0.000 hold_ns 0.091 utilization_pct 65.4 router_violations 0 antennas 0

.. list-table::
   :header-rows: 1

   * - Path (slow setup, fast hold, extracted)
     - Before
     - After
   * - into ``u_meas/meas_valid``, setup
     - +2.187 ns
     - +1.720 ns
   * - into ``u_meas/meas_valid``, hold
     - +0.191 ns
     - +0.236 ns
   * - ``meas_valid`` out (3.2 ns budget), setup
     - +2.261 ns
     - +2.213 ns
   * - ``meas_valid`` out, hold
     - +0.104 ns
     - +0.119 ns

The frozen check compares the revised top with release 1.3's routed top:

.. code-block:: text

   ports pass 0 changes            pins pass 0 changes        pin_order pass 0 changes
   outline pass 0 changes          placement pass 0 changes   base_layers pass 0 changes
   clock_tree pass 0 changes       layer/TopMetal1, TopVia1, TopMetal2, TopVia2 pass 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 9

.. image:: pictures/l2trk_eco_detail.png
   :alt: the revised top near the measurement output's valid register, the touched nets marked in red and their cells in green
   :width: 600

The whole top, with the change framed, is ``pictures/l2trk_eco.png``.

The test
--------

The top-level bench (``+test=bist``) holds a word on ``meas_data`` across
the start of the march for 4,000 cycles and releases it in the cycle in
which the stop takes effect, one cycle before and one after, takes words at
random once it has left, resets the core with a word held before a march
and during one, and starts the march during a pause with a word held. Its
handshake check has no exception during the march: after the start only
the word then on ``meas_data`` may move, once. ``make eco-test-base`` runs
the patched bench on release 1.3's measurement unit, where it must fail:

.. code-block:: text

   eco_test_base: PASS the handshake test fails on release 1.3's RTL (exit 1)
   ERROR 21677.734 ns meas_valid fell before the word moved
   ERROR 110666.550 ns word held across the start of the march: 0 words moved after the march started, expected the held word alone

Release runs, equivalence and views
-----------------------------------

.. code-block:: text

   SIGNOFF PASS l2trk-eco: 32 passed; not applicable: rebuilt, faults (--release)

   SIGNOFF PASS l2trk_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults (--release)

``make equivalence-eco`` proves the revised top against its resynthesised
RTL, the three used spares kept in the layout job:

.. code-block:: text

   equivalence: 381 unused spare cells of 384 taken off the layout job, 24 flops bypassed
   equivalence: l2trk PASSED

``make eco-views`` gave ``check_views: 9 passed, 0 failed``. The patched
bench passes all twelve runs at ``LANES`` 2, 4 and 5 in Verilator and in the
four-state simulator. The sign-off's gate-level runs pass every run on the
resynthesised and the revised routed netlists (24 of 24). The bench's runs
take 65 s together in the sign-off (55 s for release 1.3), over the 40 s
guide; the added handshake cases cost the difference.

A first sign-off of the revision failed gatesim on ``reset_all`` from a
random start: the bank's check that no BIST operation comes before the
collars are ready fired 7 ns into the run, because a reset pulse that the
random start of the top's synchronizer showed for less than an edge
counted as the first reset. Release 1.2's build had passed the same run
from other random states. The bank's port assertions now start after a
reset of two clock edges (ce4a24b, which synthesis drops), and both tops'
gatesim passed 24 of 24 before these runs.

Not run: the kit's stricter antenna deck, metal density, and the
integration tables on the revised top (they are release 1.3's, run 040;
the revision changes only the ``meas_valid`` path above).

