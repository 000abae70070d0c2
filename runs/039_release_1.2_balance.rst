Release 1.2 with the top's clock balance and the bench's fixes
==============================================================

A clean clone of 543acd0, with the locked limits beside it, ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` (53 minutes), then ``signoff run
--release`` at both levels (each with its own ``--out``, at 1f3b5ea, which
adds only this run's figures to ``runs/signoff.csv``), ``make equivalence
THREADS=3``, ``make views THREADS=3``, ``make picture`` and the integration
tables on the same build. The bank's layout is the same as run 038's (same
utilization, slack and picture). The top differs only in the three cells
that the balance changed.

``make signoff``
----------------

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS l2trk: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_ir: PASS at 1.25 x workload power, VDD 0.377 % (clock 0.377 %, bound 0.410 % and 0.410 %), VSS 0.380 % (clock 0.380 %, bound 0.406 % and 0.406 %), limits 2.0 % and 1.5 % at clock cells
   flat_timing: PASS func_slow setup 0.130 ns hold 0.271 ns (76 s)
   flat_timing: PASS func_fast setup 1.725 ns hold 0.082 ns (79 s)
   flat_skew: PASS func_slow target 2.354 ns, spread 0.168 ns, skew 0.391 ns, offsets +0.190/-0.200 ns, 22443 sinks (78 s)
   flat_skew: PASS func_fast target 1.050 ns, spread 0.121 ns, skew 0.247 ns, offsets +0.121/-0.125 ns, 22443 sinks (81 s)
   ir_timing: PASS l2trk_bank_func_slow setup 0.036 ns hold 0.264 ns with the drop, 0.130 and 0.271 ns without, 0 and 0 endpoints failing (20 s)
   ir_timing: PASS l2trk_func_slow setup 0.310 ns hold 0.309 ns with the drop, 0.410 and 0.327 ns without, 0 and 0 endpoints failing (8 s)
   ir_timing: PASS flat_func_slow setup 0.036 ns hold 0.264 ns with the drop, 0.130 and 0.271 ns without, 0 and 0 endpoints failing (82 s)
   scan_shift: PASS 40 chains of 634 flops at most, 40 with their exact lengths, 2 s
   march: PASS 15 memories marched in 13465 core cycles, done, fail bits 000000000000000, 4 s
   bist_faults: PASS 36 runs in rtl gates, every fault in its own SRAM's fail bit alone and the fault-free marches clear, 37 s
   reset_x: PASS control outputs known after a 200 ns reset, 0 s
   window_close: PASS worst 10 cycles from close_0 to u_integ.add (bound 10), 12303 windows and 535 full-bank bursts in 7 tests, 10 s
   pause_cycles: PASS 24 pauses, every one as written, 1 s
   unit_benches: PASS 17 benches, 4 s
   check_floorplan: FAIL  utilization: 65.5% of the core, planned 62% at most and 3 points below it at least

Both levels give SIGNOFF PASS, and every own check passes but the bank's
utilization, which stays in ``signoff/pending``. The other scenes of the
timing with the drop (shift mode, fast corner) pass too.

Flat skew
---------

Run 038 left 0.029 ns between the earliest sink and the 0.25 ns window at
the slow corner, against 0.043 ns in run 036. The banks' means lay 0.069 ns
apart (banks 0 and 3 at 2.374 ns, bank 2 at 2.305 ns), and the top's
balance stage had added nothing. Two causes:

* The stage judged a bank by its insertion for an ideal edge at the clock
  pin. The leaf buffers drive the pins with edges of 0.08 to 0.11 ns, and
  the bank's sinks then arrive about half of that later (1.3757 ns for an
  ideal edge, 1.4325 ns for 0.1 ns). The stage therefore put the banks
  0.044 to 0.057 ns earlier than the flat timing did, and it could only add
  delay.
* Banks 0 and 3 share a leaf that sits 1 mm west of the buffer that feeds
  it, and that buffer sits east of all of its loads. The long wire made
  those two banks the latest sinks.

The bank's clock figures now give its sinks for both edges, the top's give
each of its own sinks and each bank pin with its edge, and the balance
searches changes on the routed top (``doc/plan.rst``, section on the clock).
A first version judged its trials by the placement's wire estimates. It
resized the banks 0 and 3 leaf to size 16 for an estimated gain of
0.020 ns, and the extracted top had those banks 0.019 ns later, because the
larger input loaded the long wire. The stage now routes, extracts and times
each trial as the routed top is timed, then takes it back.

.. code-block:: text

   balance: worst offset 0.258 ns from the target 2.339 ns
   balance: round 1 takes move clkbuf_1_0__f_clk_core -400: worst offset 0.249 ns from the target 2.363 ns
   balance: round 2 takes resize clkbuf_leaf_0_clk_core sg13g2_buf_16: worst offset 0.235 ns from the target 2.351 ns
   balance: round 3 takes resize clkbuf_leaf_4_u_aid__002_ sg13g2_inv_2: worst offset 0.230 ns from the target 2.351 ns

The offsets are without the common-path credit, which the flat check gives
(0.066 ns at the root buffer, half at each side).

.. list-table::
   :header-rows: 1

   * - Flat, slow corner
     - Run 036
     - Run 038
     - Run 039
   * - skew
     - 0.399 ns
     - 0.415 ns
     - 0.391 ns
   * - offsets from the target
     - +0.207/-0.192 ns
     - +0.193/-0.221 ns
     - +0.190/-0.200 ns
   * - margin to the 0.25 ns window
     - 0.043 ns
     - 0.029 ns
     - 0.050 ns
   * - bank means
     - 2.197 to 2.245 ns
     - 2.305 to 2.374 ns
     - 2.352 to 2.367 ns
   * - top's own sinks, mean and midpoint spread
     - 2.216 ns, 0.098 ns
     - 2.309 ns, 0.171 ns
     - 2.333 ns, 0.168 ns

The top's own sinks now bound the window at both sides: the aiding input's
registers are the earliest and those of the code table's wrapper and the
output FIFO's collar the latest. Their midpoint spread (0.168 ns) is over the
plan's 0.14 ns budget since the SRAM wrappers' read registers hang behind
clock gates (run 037). At the fast corner the offsets are +0.121/-0.125 ns
(run 038: +0.126/-0.121 ns). Flat setup is +0.130 ns and flat hold
+0.082 ns, as in run 038. The trials take about 100 s of the top's flow.

The bench at ``LANES`` = 5
--------------------------

At ``LANES`` = 5 the four-state simulator's run of ``tracking+early_epoch``
fired the squarer's dump queue overflow and the window ring's stall
assertions 438 times (run 038 said 5 times; the count at its commit is
438). The test loaded only the weight-table entries that the first pass
picks, so the passes of the later epochs read entries that were never
written. Their unknown weights reached the loop unit's rate writes, every
lane's code rate went unknown from about 813 us, and the lanes dumped at
unknown times. The integration notes leave the table to software, which
must load it after every core reset and memory test, so the stimulus broke
the interface and the design is not at fault. At ``LANES`` 2 and 4 the same
reads left 10 and 12 channels with unknown rates without an assertion, and
the model marked the dependent words unpredictable.

The test now loads the entries of each later pass before its epoch, as
``test_tracking`` does, and reads them back. It also treats the entries that
``test_tracking`` loaded as present from its own first sample. With a
written value's bit 7 inverted in a scratch bench, the read-back fails
("weight table entry (1158) reads 000002f8, expected 00000278").

.. list-table::
   :header-rows: 1

   * - ``tracking+early_epoch``
     - Before
     - After
   * - design assertions at ``LANES`` = 5 (four-state)
     - 438, exit 1
     - 0, exit 0
   * - channels with unknown rates, ``LANES`` 2, 4, 5
     - 10, 12, 10
     - 0, 0, 0
   * - words not predictable, four-state, ``LANES`` 2, 4, 5
     - 12, 6, 4
     - 0, 0, 0

On 543acd0, ``tools/run_sim.sh`` and ``scripts/run_bench.sh`` at ``LANES``
2, 4 and 5 ran every run of the top's list: all 72 pass. The lists took
13, 22 and 28 s in the four-state simulator and 52, 131 and 177 s in
Verilator, beside other work.

Mutants
-------

The bench gains a ``moments`` test, run as ``+test=ring+holds+moments`` in
both designs' lists (still 12 runs), and ``irregular`` now writes non-zero
cn0 values into bank 1:

* Bank 0: channels 1 to 5 close on the sample before channel 0's read
  sample and channel 0 on it. The ring entries around the read entry are
  read back, then channel 0's moment words (count 1).
* Bank 1: loops off, distinct cn0 values in the loop state, 63-chip
  windows, and samples every fourth core cycle around two epochs, so that
  cn0 answers meet the observable engine's carrier phase states (7 of 18).
  At the full sample rate the engine locks to the samples and no answer
  meets them.
* Bank 2: one channel at 0.06 half-chip a sample with one 63-chip window a
  period, so that m2 passes 2^16 (the bench prints
  ``count 1, m2 74925, m4 5613755625, s 1, m4[32] 1, cn0 255`` and fails if
  the case is missed).

Each test fails on a scratch copy of the RTL with its mutant written by
hand, in both simulators (105 in ``moments`` and ``irregular``, 108 with
ring entries 149 and 150 swapped and the moment words read 0, 2 with a
carrier word's cn0 0 against 255).

.. list-table::
   :header-rows: 1

   * - Level
     - Run 038
     - Run 039
     - Bar
   * - top, all
     - 26 of 30
     - 27 of 30
     - 26
   * - top, control
     - 14 of 20
     - 16 of 20
     - 14
   * - bank, all (all its benches)
     - 28 of 30
     - 28 of 30
     -
   * - bank, top-level bench alone, all
     - 26 of 30
     - 26 of 30
     - 26
   * - bank, top-level bench alone, control
     - 17 of 20
     - 17 of 20
     - 14

The top's survivors 2, 105 and 108 of run 038 are caught. The others keep
the arguments of run 038: 11 (about 17,000 samples), 27, 29, 93 (an early
epoch case not simulated), 98, 100 and 109 (a sketched test, not written).
The bank's survivors with the top-level bench alone are the same seven as
in run 038.

The bench's runs took 56 s together in the bank's sign-off and 52 s in the
top's, over the 40 s guide. ``moments`` adds about 1.5 s of CPU time and the
weight-table loads about 1.3 s.

Smaller items
-------------

* The bank's assertion that no sample or aiding message arrives while
  ``bist_en`` is high fired 39 times, once a pause, on a scratch copy of
  ``bank_closed_tb +test=stop`` that sends a sample in the first cycle of
  each pause.
* ``scripts/sim_files.sh`` writes the file list and its existence check of
  the pause, window close and reset checks. With ``tb/reset_x_tb.sv``
  moved away, ``reset_x`` fails with "missing tb/reset_x_tb.sv".
* ``remove_unloaded_buffers`` keeps each cell's output net from its first
  walk. The bank's placement and tree stages gave the same DEF with the old
  and the new procedure.
* The top's RTL equivalence job with the control rule on ends undecided
  (``tools/README.rst``), so it keeps the rule off.

Worst paths
-----------

.. code-block:: text

   Worst setup slack by level (flat, func, slow), from the 4879 worst endpoints:
     bank-to-bank   0.130 ns  u_bank0/u_ctl/ostate[0]$_DFFE_PN0P_/Q -> u_bank0/u_ctl/obs_data[55]$_DFFE_PP_/D
     bank-to-top    0.376 ns  u_bank2/g_lane[1].u_lane/g_slot[0].x1b_q[11]$_DFF_PN0_/Q -> scan_out[28]
     top-to-bank    1.532 ns  u_rst_core/stage[1]$_DFF_PN0_/Q -> u_bank1/stage_rst_n[4]$_DFF_PN0_/RESET_B
     top-to-top     0.410 ns  u_obs/u_code.g_64x64.u_macro/A_DOUT[8] -> u_obs/u_code.rdata[8]$_DFF_P_/D
   Worst hold slack by level (flat, func, fast), from the 4779 worst endpoints:
     bank-to-bank   0.082 ns  u_bank1/u_integ/g_closed.copy_chan[0]$_DFFE_PN0P_/Q -> u_bank1/u_loop/u_state.g_64x64.u_macro/A_ADDR[1]
     top-to-top     0.088 ns  u_obs/u_carrier.rdata[45]$_DFF_P_/Q -> u_meas/u_fifo.g_256x32.u_macro/A_DIN[13]

With the grid's drop the controller's observable step (``ostate[0]`` to
``obs_data[55]``) keeps +0.036 ns in the bank and flat, as in run 038.

``--release``
-------------

Both release runs ran in the clone at 1f3b5ea, which adds only this run's
figures to ``runs/signoff.csv``, the bank's first and the top's after it,
each with its own ``--out``:

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l2trk: 31 passed; not applicable: frozen, rebuilt, faults

At release the bank's mutants by the top-level bench alone are 26 of 30
and 17 of 20, and its coverage by that bench 98.7% of lines and 97.0% of
branches.

Equivalence, views and tables
-----------------------------

``make equivalence THREADS=3`` passed at both levels: the bank's RTL jobs
with ``test_mode`` at 0 and at 1 and the control rule on, and the layout
jobs of both levels. ``make views THREADS=3`` built every view of both
levels and read the top's back (``check_views: 9 passed, 0 failed``); the
manifests name 1f3b5ea, the clone's commit when the views were built.
``make integration-tables INTEGRATION_RUN=039 INTEGRATION_COMMIT=543acd0``
regenerated ``doc/integration_tables.rst``.

After the release commit
------------------------

23f5d26 has ``test_tracking`` load its weight-table entries through
``load_pass_entries``, the task that ``early_epoch`` uses, in place of the
same loop written out. ``tracking+early_epoch`` gives the same log but for
two print lines at ``LANES`` 2, 4 and 5 in the four-state simulator (9, 7,
15 and 12 entries loaded, 432 record words and 335 ring frames at
``LANES`` 2), and the same record words and frames in Verilator. CI on a
clean clone of 23f5d26 ran both levels' function sign-off (lock, design,
bench, coverage, mutants) with the figures of run 039: bank 28 of 30 and 17
of 20 with all its benches, coverage 99.2% and 98.3%; top 27 of 30 and 16
of 20, coverage 99.0% and 97.4%. The release runs were not repeated on it.

Not run
-------

The kit's stricter antenna deck on the top; metal density (the sign-off's
DRC notes that it was not checked); ``make area`` by unit.
