Release 1.2
===========

A clean clone of e3c4b3f, with the locked limits beside it, ran ``make flow
THREADS=8`` and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, then
``signoff run --release`` at both levels (each with its own ``--out``),
``make equivalence``, ``make views`` and the integration tables on the same
build. The layouts are the same as those of the ``make flow THREADS=8`` on
main that run 037 records (bank 65.5% routed, final setup +0.137 ns).

``make signoff``
----------------

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS l2trk: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_ir: PASS at 1.25 x workload power, VDD 0.377 % (clock 0.377 %, bound 0.410 % and 0.410 %), VSS 0.380 % (clock 0.380 %, bound 0.406 % and 0.406 %), limits 2.0 % and 1.5 % at clock cells
   flat_timing: PASS func_slow setup 0.130 ns hold 0.271 ns (107 s)
   flat_timing: PASS func_fast setup 1.754 ns hold 0.082 ns (116 s)
   flat_skew: PASS func_slow target 2.342 ns, spread 0.191 ns, skew 0.415 ns, offsets +0.193/-0.221 ns, 22443 sinks (110 s)
   flat_skew: PASS func_fast target 1.019 ns, spread 0.132 ns, skew 0.248 ns, offsets +0.126/-0.121 ns, 22443 sinks (119 s)
   ir_timing: PASS l2trk_bank_func_slow setup 0.036 ns hold 0.264 ns with the drop, 0.130 and 0.271 ns without, 0 and 0 endpoints failing (36 s)
   ir_timing: PASS l2trk_func_slow setup 0.310 ns hold 0.309 ns with the drop, 0.410 and 0.327 ns without, 0 and 0 endpoints failing (11 s)
   ir_timing: PASS flat_func_slow setup 0.036 ns hold 0.264 ns with the drop, 0.130 and 0.271 ns without, 0 and 0 endpoints failing (162 s)
   scan_shift: PASS 40 chains of 634 flops at most, 40 with their exact lengths, 2 s
   march: PASS 15 memories marched in 13465 core cycles, done, fail bits 000000000000000, 9 s
   bist_faults: PASS 36 runs in rtl gates, every fault in its own SRAM's fail bit alone and the fault-free marches clear, 47 s
   reset_x: PASS control outputs known after a 200 ns reset, 0 s
   window_close: PASS worst 10 cycles from close_0 to u_integ.add (bound 10), 12303 windows and 535 full-bank bursts in 7 tests, 12 s
   pause_cycles: PASS 24 pauses, every one as written, 1 s
   unit_benches: PASS 17 benches, 4 s
   check_floorplan: FAIL  utilization: 65.5% of the core, planned 62% at most and 3 points below it at least

Both levels give SIGNOFF PASS, and every own check passes but the bank's
utilization, which stays in ``signoff/pending``. The other scenes of the
timing with the drop (shift mode, fast corner) pass too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 036
     - Run 038
   * - bank cells, routed
     - 628,031 um2, 65.6%
     - 626,559 um2, 65.5%
   * - bank cells, synthesis
     - 32,932
     - 32,598
   * - top cells, synthesis
     - 6,889
     - 6,452
   * - setup, bank and top
     - +0.158 and +0.261 ns
     - +0.205 and +0.436 ns
   * - hold, bank and top
     - +0.084 and +0.099 ns
     - +0.106 and +0.105 ns
   * - setup with the drop, bank and flat
     - +0.021 ns
     - +0.036 ns
   * - flat skew, slow
     - 0.399 ns, +0.207/-0.192 ns
     - 0.415 ns, +0.193/-0.221 ns
   * - flat IR, VDD and VSS
     - 0.424% and 0.437%
     - 0.377% and 0.380%
   * - power, bank and top
     - 23.8 and 105.4 mW
     - 22.3 and 98.3 mW
   * - memory test
     - 12,946 cycles
     - 13,465 cycles

The worst setup path with the grid's drop, in the bank and flat, is the
controller's observable step, ``u_ctl/ostate[0]`` to ``u_ctl/obs_data[55]``,
at +0.036 ns. The window ring SRAM's read into ``u_ring.rdata``, the
thinnest path of run 036 at +0.021 ns, now has +0.055 ns, since the read
register is clocked through a gate and the macro's output goes straight to
its flops. The flat skew at the slow corner now leaves 0.029 ns to the
0.25 ns window at the early side (0.043 ns in run 036). The bank's tree has
about 0.1 ns more insertion delay than in run 036 (1.238 to 1.552 ns), and
the earliest sinks fall further below the common target.

Power falls by about 1.5 mW a bank, since the SRAMs' read registers now
clock only after a read.

The bench's runs took 63 s together in the bank's sign-off and 55 s in the
top's, measured while both levels' other checks ran beside them; on an idle
machine they took 41 to 45 s (run 037's clones). The pause run adds about
3 s and the closed set check about 2 s.

Mutants
-------

At ``--release`` only the top-level bench counts. Run 036 drew 30 and 20
mutants in the bank and caught 23 and 18 with that bench alone. The stop's
RTL changed the expressions of the three survivors that acted only during a
stop, so they left the draw (``moment_start``'s is now proved equivalent,
and the new ``entry_valid`` mutant is caught by ``pcode``). The closed set
check at the epoch sample (``+test=reset_ring+closed_set``) catches
``dump_period`` stuck at 0 in the integrators (survivor 3 of run 036), which
only ``bank_closed_tb`` caught before. The pause run (``+test=bist+pause``)
catches two of the top's mutants first (``u_bist.pause_top`` and
``u_ctl.csource``).

.. list-table::
   :header-rows: 1

   * - Level
     - Run 036, bench alone
     - Release 1.2, bench alone
     - Bar
   * - bank, all
     - 23 of 30
     - 26 of 30
     - 26
   * - bank, control
     - 18 of 20
     - 17 of 20
     - 14
   * - top, all
     - 26 of 30
     - 26 of 30
     - 26
   * - top, control
     - 17 of 20
     - 14 of 20
     - 14

Each survivor, with the reason that no run of the bench sees it at the
ports, or the test that would:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - No.
     - Change
     - Reason
   * - bank 4
     - ``ostate`` compare of ``obs_active`` matches ``O_CODE_CHIP``
     - A held write to the last channel is applied up to 4 cycles early.
       No word changes, and the specification ties the end of the hold to
       no sample. ``bank_tb`` catches it at the bank's ports.
   * - bank 15
     - ``cn0_pipe`` never reset
     - The pipe shifts zeros during every reset, which lasts 31 edges or more.
   * - bank 20
     - bit 22 inverted in the integrators' lower saturation compare
     - Redundant: within the sum's range, bits 24 and 23 alone decide it
       (runs 032 and 034).
   * - bank 28
     - the ring collar's BIST read never issued
     - Only a faulty SRAM shows it. ``make bist-faults`` covers the compare.
   * - bank 94
     - ``obs_active`` stays set after the last code word
     - Redundant: ``obs_chan`` is then ``N``, above every channel that reads
       it.
   * - bank 95, top 98 and 100
     - one ``earlier`` flag of the closed set order forgotten
     - Only the order of copies and adds changes, never a closed word
       (run 034).
   * - bank 109
     - ``any_pending`` without the lanes
     - Redundant: the skip arm never fires while entries are pending, as
       the ring's assertion says.
   * - top 2
     - the m4 saturation compare at bit 32 stuck at 1
     - Visible: the bench never reaches m2 of 2^16 or more. A slow code rate
       with full-scale samples gives cn0 255 against 0. Not written.
   * - top 11
     - bit 2 of the lower saturation bound inverted
     - Visible only after about 1,040 full-scale products in one period,
       about 17,000 samples. Not written, because of the bench's time.
   * - top 27
     - ``tap_cfg_write`` never reset
     - Cleared one edge into every reset by the ring node's cleared strobe.
   * - top 29
     - the late commit's slot delay 1 instead of 0
     - Unreachable: the loop unit's assertion that a channel is ready at its
       rate sample.
   * - top 93
     - the observable return's address taken during a closed set read
     - No normal schedule meets them. An early epoch one or two samples
       after a read entry was not simulated.
   * - top 105
     - ``cn0_hold`` loses two observable states
     - Visible with non-zero cn0 values when a cn0 answer meets those
       states. Not written.
   * - top 108
     - ``read_group`` loads every cycle
     - Visible when a read entry queues behind older dumps: its moments then
       include a later window. Not written.
   * - top 109
     - bit 2 of ``group_in`` stuck at 0
     - Visible only at one group phase in four. Not written.

The four tests that are not written (top 2, 105, 108, 109) stay listed in
the README. Both levels meet their bars without them.

``--release``
-------------

Both release runs ran in the same clone at a078670, which adds only this
run's figures to ``runs/signoff.csv`` and documents, each with its own
``--out``:

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l2trk: 31 passed; not applicable: frozen, rebuilt, faults

The first release runs, at e3c4b3f, failed ``record``: the clone's
``runs/signoff.csv`` had been put back to run 036's figures after ``make
signoff --record`` wrote run 038's, so the bank's power (22.3 against
23.8 mW), the memory test's cycles and the excepted endpoints were judged
against the old values. Their mutants passed. The repeat at a078670, with
the figures committed, passes the bank. The top's first repeat ran beside
the bank's and read the bank's failed first report in ``levels``; it was
repeated once the bank's had passed.

At release the bank's coverage by the top-level bench alone is 98.7% of
lines and 97.0% of branches.

Equivalence, views and tables
-----------------------------

``make equivalence THREADS=3`` passed at both levels: the bank's RTL jobs with
``test_mode`` at 0 and at 1, with the checker's control rule on, and the
layout jobs of both levels (the verdicts are in ``tools/README.rst``).
``make views THREADS=3`` built every view of both levels and read the top's
back (``check_views: 9 passed, 0 failed``); the manifests name e3c4b3f.
``make integration-tables INTEGRATION_RUN=038 INTEGRATION_COMMIT=e3c4b3f``
regenerated ``doc/integration_tables.rst``.

Bench at other ``LANES``
------------------------

On main (the bench of e3c4b3f), ``scripts/run_bench.sh`` at ``LANES`` 4 and 5
and ``tools/run_sim.sh`` at ``LANES`` 2, 4 and 5 ran every run of the top's
list. All pass but one: at ``LANES`` 5 the four-state simulator's
``tracking+early_epoch`` passes the bench's checks and exits 1, because the
squarer's dump queue overflow and the window ring's stall assertions fire
5 times. Release 1.1 (fac0f30) fires them 438 times in the same run, so the
miss is not new; it stays listed. Verilator passes the run at ``LANES`` 5.

Not run
-------

The kit's stricter antenna deck on the top; metal density (the sign-off's
DRC notes that it was not checked); ``make area`` by unit (the synthesis
report by unit is in run 037).
