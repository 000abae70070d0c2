Lane without the pure delay stage
=================================

The bank routes at 71.1% of its core against the plan's 62% (*Design plan*,
section Bank area budget). Run 018 found that a lane can write its context
back one cycle earlier and save about 10,000 um2 for the two lanes, and that
the lane's context read port takes about 9,100 um2 of each lane. This run
takes the first change into the RTL and records why the second is left out.
The bank was synthesized, laid out to its final stage and counted with
``make area`` in a separate clone at 2 threads. The reference is the
release build of commit c59098a (run 025).

Write-back one cycle after the proc
-----------------------------------

A proc in cycle ``t`` now writes its NCO, window and generator fields back
at the end of ``t+1``, straight from stage 0's register, and the context
shows it from ``t+2`` on. The lane loses ``stage_1`` (99 flops), its valid
flop and one of the two write masks (9 flops). Only a context write in the
proc's own cycle can meet a proc in flight now, so one mask is enough. A
20-flop stage carries the wiped sample, slot, period, replica chips and
close flag to the sums, so the sums and the dump stay in ``t+3``. The loop
unit places its read entry in the dump cycle of slot 0, and the window
stream is therefore unchanged.

The bank controller counts the samples that a context shows for the
observable words. Its history indices move one cycle earlier with the lane:
``processed`` and ``after3`` take ``valid_history[2]``, ``after4`` takes
``valid_history[3]``, each burst window of the phase reads moves one cycle
earlier, and the engine starts on ``epoch_history[3]``. The history itself
is one cycle shorter.

.. list-table:: Synthesis (``make synth-bank``)
   :header-rows: 1

   * - Unit
     - Flops before
     - Flops after
     - um2 before
     - um2 after
   * - lane 0
     - 1,279
     - 1,190
     - 115,870
     - 111,217
   * - lane 1
     - 1,279
     - 1,190
     - 115,591
     - 111,255
   * - bank controller
     - 672
     - 670
     - 72,141
     - 72,475
   * - bank
     - 5,691
     - 5,511
     - 732,543
     - 722,737

.. list-table:: Routed bank by unit (``make area``, final stage)
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - um2 before
     - um2 after
   * - lane 0
     - 7,695
     - 7,549
     - 139,342
     - 133,269
   * - lane 1
     - 7,635
     - 7,528
     - 138,916
     - 133,337
   * - integrators
     - 3,768
     - 3,736
     - 99,482
     - 98,839
   * - squarer
     - 4,416
     - 4,381
     - 66,930
     - 66,307
   * - window ring and moments
     - 5,465
     - 5,378
     - 72,752
     - 72,478
   * - loop unit
     - 6,047
     - 5,870
     - 73,242
     - 72,768
   * - bank controller
     - 5,893
     - 6,002
     - 88,987
     - 89,076
   * - port buffers and trees
     - 2,151
     - 2,106
     - 15,506
     - 14,909
   * - bank
     - 43,070
     - 42,550
     - 695,157 (71.1%)
     - 680,984 (69.9%)

The lanes came down by 11,650 um2 routed, and the bank by 14,200 um2, to
69.9% of its core. The other units moved by up to 650 um2 with the new
placement alone. The flow's records of the bank:

.. code-block:: text

   record: place wns_ns 0.183 tns_ns 0.000 utilization_pct 68.2 instances 39971 seconds 15.4
   record: grt wns_ns -0.171 tns_ns -2.257 hold_ns 0.100 utilization_pct 69.9 overflow_edges 101 seconds 52.7
   record: route wns_ns 0.126 tns_ns 0.000 hold_ns 0.112 utilization_pct 69.9 router_violations 0 antennas 0 seconds 14.0
   record: final wns_ns 0.126 tns_ns 0.000 hold_ns 0.103 utilization_pct 69.9 latency_ns 1.144-1.424 skew_ns 0.280 seconds 5.9

Setup at the final stage fell from +0.195 ns to +0.126 ns. The worst path
runs from the loop state SRAM to its read register in the loop unit, which
this run did not change, so the loss comes from the SRAM's new surroundings
in the placement. Synthesis estimates 0.05 ns to spare (0.02 ns on the
release), with its latest path from the controller's slot select into
stage 1 of a lane. That path is not among the worst after routing.

Context read port
-----------------

The lane's read port (``rd_slot``, ``rd_word``, ``rd_data``) is a 30-to-1
selection of 32 bits. Stage 0 already selects every field but
``car_cycles`` by ``proc_slot``, so a read that waits for its slot could
take its word from there. The register map is not the port's only user,
though. The observable engine reads the same port in seven states a
channel, in consecutive cycles for one slot: ``car_phase`` and then
``car_cycles``, and ``code_phase``, ``half`` and ``x1_chip``. Its burst
windows only ensure that no write-back of that slot falls between those
reads. While samples flow, stage 0 shows a slot once in three or four
cycles, and a proc of that slot falls between any two showings, so those
reads cannot be served from stage 0 as the engine makes them.

Waiting for the slot would add two or three cycles to each of the six
reads after the first, so a channel would take about twice its present 14
cycles. At ``LANES`` = 5 (15 channels) the last word would then leave about
400 cycles after the epoch sample, against the 300 that the specification
allows. The engine would have to take each group of words at one showing
of its slot, through a wider port and with its states rewritten, and that
is a change to the observable engine, not to the read path.

Taking only the words that the observable engine never reads (word 5 but
``half``, and words 6, 7 and 9) out of the port, in a trial synthesis, made
each lane about 2,500 um2 smaller. A second word selection at stage 0, a
slot presented while the lane is idle and the controller's wait would take
part of that back, and it was not pursued. The port is unchanged, and the
read timing in the *Interface* stays as it is.

Checks
------

On commit 6a895d5 the Verilator bench passed its twelve runs at ``LANES`` =
2, 4 and 5 (``bash scripts/run_bench.sh``, ``LANES`` set for 4 and 5), and
the four-state bench passed its twelve runs at 2. ``make window-close``,
``make reset-x`` and ``make unit-benches`` passed:

.. code-block:: text

   window_close: PASS worst 9 cycles from close_0 to u_integ.add (bound 10), 12303 windows and 535 full-bank bursts in 7 tests, 12 s
   reset_x: PASS control outputs known after a 200 ns reset, 1 s
   unit_benches: PASS 12 benches, 3 s

The function checks of the bank (``signoff run signoff/l2trk_bank.toml
--only design,bench,coverage,mutants -j 2``, 21 minutes) passed, with
98.7% of lines and 96.8% of branches and the mutants at 26 of 30 and 19 of
20:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 431 s
   PASS  coverage     3 of 3 items passed, 462 s
   PASS  mutants      2 of 2 items passed, 1274 s

Mutants
~~~~~~~

Three of the four survivors are those of the release, in the loop unit, a
BIST collar and the controller's last-channel compare. The fourth is in the
changed lane: the mask bit of ``car_phase`` stuck at 0, so a proc's
write-back undoes a register write made in the proc's own cycle. No test at
the ports wrote a context word in that cycle. The new bench
``bank_write_race_tb`` (a second ``[[extra_bench]]`` of the bank) stops the
loop, sets every channel's rates to zero, sends a sample every third cycle,
writes ``car_phase``, ``car_cycles`` and ``code_phase`` of each channel in
each of the three cycle phases and reads them back. With zero rates a proc
writes back what it read, so only a lost write changes a word. With the
mask bit of ``car_phase`` held at 0 in a copy of the lane, 6 of its 175
checks fail, and with that of ``code_phase`` another 6. The mask bit of
``car_cycles`` shows only with a nonzero carrier step, which the lane's unit
bench covers. The bench passes at ``LANES`` = 2, 4 and 5 in Verilator and
in the four-state simulator, in 9 us of simulated time.

On commit 95a009b, with the new bench, the function checks passed again
(21 minutes). Mutant 30 is caught by ``bank_write_race_tb``, and the
mutants stand at 28 of 30 and 19 of 20 with the bank's benches, 26 of 30
and 19 of 20 by the top-level bench alone. Lines and branches stay at
98.7% and 96.8%.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 474 s
   PASS  coverage     3 of 3 items passed, 476 s
   PASS  mutants      2 of 2 items passed, 1280 s

Not run: the top level, the whole sign-off of the bank (timing with
extraction, IR, DRC, LVS, gate-level simulation), the flat timing, skew and
IR checks, and equivalence.
