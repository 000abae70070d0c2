Release 1.4: the hold of context writes, the ring's late answer and the rates pair
==================================================================================

Release 1.4 mends two faults of the bank that lost or corrupted data with
legal input (review findings 64 and 65), and its base holds review finding
44's change, which release 1.3.1 carried as a metal-only revision. Both
levels were laid out again.

A clean clone of 2505793, with the locked limits beside it, ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build folder. The
bank's sign-off stopped on its design check, because the testbench then
had 13 runs and the sign-off takes 12. 2e8d5c8 merges the two new tests
into the ``irregular`` run; ``make signoff`` ran again at 2e8d5c8 in the
same clone, whose layout stages all stood, since their inputs had not
changed. ``signoff run --release`` followed at both levels, each with its
own ``--out``, then ``make equivalence``, ``make views``, ``make picture``
and the integration tables on the same build.

The faults
----------

A second held context write (finding 64). The bank holds a register write
to a channel's context that arrives between the epoch sample and the
channel's observable words. The hold had one entry, and a second held write
waited for it without bound, then took its address and data from the
request registers, which a later request had overwritten by then. The ring
node timed out after 32 cycles, started the next request and took any
bank's ``cfg_rvalid`` as its answer. The hold now has two entries, each
applied once its channel's words are sent, the older first, and the ring
node starts no request to a bank whose request is late and takes only the
addressed bank's answer.

A rates message used half (finding 65). The loop unit read loop state word
1 and then word 0 two grants apart, and the aiding wrote the message's two
halves at the lowest priority, so an update could take the carrier rate of
one message and the code rate of another. The aiding now writes no half of
a message for the channel between the loop unit's two reads, and when a
message has only word 0 written at the first read, the loop unit takes the
code rate from that message in the aiding queue.

The review of the first version of the fix (b48a076) found that its loop
unit, which waited for a half-written message, reached the rate sample up to
5 cycles late in a full-bank burst (finding 66, serious), and that one late
bank stopped register access to all four (finding 67). 94a479f mends both.
Findings 68 and 69 are older and stand open.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Before the fix
     - Release 1.4
   * - ``held_writes`` (top-level bench): pause, two held writes, twelve
       ``CAR_IF`` reads across the hold at six offsets, a third held write
       in a pause, two writes without a pause, every context word after
     - bank assertion "register request not answered within 24 cycles";
       with it taken out, 73 errors at ``LANES`` = 2 (reads with status 2,
       channel 0's ``car_phase`` corrupted)
     - pass, ``LANES`` 2, 4, 5 in the simulator, 2, 4, 5 in four states
   * - ``rates_pair`` (top-level bench): a message per channel swept from
       ``S + 100`` to ``S + 127``, then one core cycle at a time across
       the turn
     - 6 to 9 mixed pairs in every run
     - pass, as above
   * - ``tb/unit/ring_tb.sv``: late write and read to each bank, frames to
       the late bank, to the next bank and to the top meanwhile
     - 64 errors on b48a076's ring node (other banks refused)
     - pass
   * - ``tb/unit/bank_rates_tb.sv``: 1,496 trials of epoch phase, aiding
       offset and read offset around channel 0's late sample
     - 130 trials late on b48a076, 446 mixed pairs before the fix
     - pass, worst +5 cycles to the rate sample

The two top-level tests run after ``irregular`` in one run, 8 to 14 s at
``LANES`` 2 on a loaded machine. The sign-off's bench took 94 to 96 s in
all on a machine running three sign-offs at once.

``make signoff``
----------------

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS l2trk: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_ir: PASS at 1.25 x workload power, VDD 0.387 % (clock 0.387 %, bound 0.420 % and 0.420 %), VSS 0.392 % (clock 0.392 %, bound 0.428 % and 0.428 %), limits 2.0 % and 1.5 % at clock cells
   flat_timing: PASS func_slow setup 0.086 ns hold 0.291 ns (164 s)
   flat_timing: PASS func_fast setup 1.891 ns hold 0.056 ns (164 s)
   flat_skew: PASS func_slow target 2.603 ns, spread 0.214 ns, skew 0.480 ns, offsets +0.244/-0.236 ns, 22675 sinks (169 s)
   flat_skew: PASS func_fast target 1.120 ns, spread 0.219 ns, skew 0.342 ns, offsets +0.169/-0.173 ns, 22675 sinks (168 s)
   ir_timing: PASS l2trk_bank_func_slow setup 0.002 ns hold 0.275 ns with the drop, 0.095 and 0.291 ns without, 0 and 0 endpoints failing (62 s)
   ir_timing: PASS l2trk_func_slow setup 0.172 ns hold 0.290 ns with the drop, 0.284 and 0.310 ns without, 0 and 0 endpoints failing (20 s)
   ir_timing: PASS flat_func_slow setup 0.002 ns hold 0.275 ns with the drop, 0.086 and 0.291 ns without, 0 and 0 endpoints failing (253 s)
   ir_timing: PASS flat_func_fast setup 1.886 ns hold 0.054 ns with the drop, 1.891 and 0.056 ns without, 0 and 0 endpoints failing (257 s)
   scan_shift: PASS 40 chains of 641 flops at most, 40 with their exact lengths, 4 s
   march: PASS 15 memories marched in 13465 core cycles, done, fail bits 000000000000000, 13 s
   bist_faults: PASS 36 runs in rtl gates, every fault in its own SRAM's fail bit alone and the fault-free marches clear, 77 s
   reset_x: PASS control outputs known after a 200 ns reset, 0 s
   window_close: PASS worst 10 cycles from close_0 to u_integ.add (bound 10), 12436 windows and 536 full-bank bursts in 7 tests, 17 s
   pause_cycles: PASS 24 pauses, every one as written, 3 s
   unit_benches: PASS 18 benches, 8 s
   check_floorplan: FAIL  utilization: 66.06% of the core, planned 62% at most and 3 points below it at least

Mutants and coverage by the top-level bench alone: bank 26 of 30 and 17 of
20 (28 of 30 with all its benches), lines 98.7%, branches 97.4%; top 27 of
30 and 16 of 20, lines 99.1%, branches 97.8%. No survivor lies in the
changed logic.

Area and margins
----------------

The bank controller gains 42 flops (712), and the bank 5,110 before its
spares. The bank routes at 66.06% (release 1.3: 65.73%), 0.634 mm2 of cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 040)
     - Release 1.4
   * - bank setup, hold (sign-off)
     - +0.202, +0.115 ns
     - +0.224, +0.087 ns
   * - top setup, hold (sign-off)
     - +0.300, +0.086 ns
     - +0.319, +0.059 ns
   * - flat setup, hold
     - +0.142, +0.069 ns
     - +0.086, +0.056 ns
   * - setup with the drop, bank and flat
     - +0.051 ns
     - +0.002 ns
   * - flat window left at slow
     - 0.036 ns
     - 0.006 ns
   * - bank utilization
     - 65.73%
     - 66.06%
   * - power, bank and top (workload)
     - 22.40, 99.2 mW
     - 22.59, 100.3 mW

The worst flat path runs from a bank's ``cfg_rvalid`` into the ring node's
read data register (``u_bank0/u_ctl/cfg_rvalid`` to
``u_ring/response_rdata[7]``, +0.086 ns), whose load now waits for the
addressed bank's answer. The bank's own worst flat path is the observable
engine's context read (``u_bank1/u_ctl/obs_chan[3]`` to
``obs_data[40]``, +0.095 ns), which the bank's drop takes to +0.002 ns. The
balance stage took three changes (0.332 to 0.282 ns by its own measure);
bank 1's sinks lie 0.058 ns before banks 0 and 3, and the window is bound
at its late side by bank 3.

.. code-block:: text

   Level     Sinks    Early     Late     Mean   Spread
   top        2175    2.367    2.733    2.526    0.127
   u_bank0    5125    2.423    2.847    2.632    0.137
   u_bank1    5125    2.369    2.785    2.574    0.137
   u_bank2    5125    2.399    2.817    2.606    0.137
   u_bank3    5125    2.423    2.847    2.633    0.137

Every figure meets its limit, but the margins of release 1.3 are not held.
A change that made the ring node's read data load without the answer's
strobe was written and passed the ring's unit bench and five bench runs,
and was not laid out, because it would have rebuilt the top's tree, whose
window then comes out anew, with no time left for a second layout. The
margins stand in ``signoff/pending``.

The floorplan stage placed the top's pins anew for the new netlist: 12 of
the 25 rows of the pin table moved, by up to 35 um along their edges, and
``clk_core`` comes in on Metal3 instead of Metal5. The integration tables
were generated again from this build.

Release runs, equivalence and views
-----------------------------------

``signoff run --release`` at both levels, on the same build, compared
against this run's figures in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l2trk: 31 passed; not applicable: frozen, rebuilt, faults

``make equivalence`` at both levels:

.. code-block:: text

   equivalence: 144 unused spare cells of 144 taken off the layout job, 9 flops bypassed
   equivalence: l2trk_bank PASSED
   equivalence: 384 unused spare cells of 384 taken off the layout job, 24 flops bypassed
   equivalence: l2trk PASSED

``make views`` gave ``check_views: 9 passed, 0 failed``. Its manifests name
``2e8d5c8-dirty``, since the clone then held this run's figures in
``runs/signoff.csv``, uncommitted. The integration tables were generated
from this build.

Not run on this build: the kit's stricter antenna deck, metal density, make
area.
