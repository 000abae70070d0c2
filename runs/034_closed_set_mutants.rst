Closed set mutants at the bank's ports
======================================

Run 032 left five survivors of the bank's mutant check in the closed set,
the window ring and the bank controller. The sign-off builds its mutants
without the bank's hierarchy, so a bench that counts against them must read
nothing inside the bank. ``tb/unit/bank_closed_tb.sv`` (``bank_closed_tb``)
drives the bank's ports only and carries its own model of the lanes, the
squarer, the integrators and the moment unit, written from the
specification. Figures are from commit 8ed1110 (the RTL of run 032), the
bank alone with 2 threads.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Checked at the ports
   * - ``closed``
     - every channel on the same code at 0.9375 half-chip a sample, 8-chip
       windows, carrier phases 0 to 5 eighths of a cycle, so all six
       channels close on one sample about every 17 samples; samples near
       the prompt chip of channel 0 with one step of noise; three epochs,
       each on a full-bank burst and at least 2,048 samples after the last
     - the closed set words 24 to 35 (registers 0x230 to 0x247), read 40
       samples after each epoch, against the model's sums of the windows
       that closed up to and including the epoch sample
   * - ``stop``
     - staggered windows, so each window entry is alone in the ring;
       ``bist_en`` raised without an operation for 1 to 3 cycles, 4 to 16
       cycles after each closing sample, 39 pauses
     - ``count``, ``m2`` and ``m4`` of every channel against the model

The weight table holds shift 4 and level 127 in every entry, the reset
weight, so the squarer's scaling is the same for both period bits whatever
``cn0`` the loop unit finds. ``LOOP_ENABLE`` is 0, so the rates stay fixed
and the model's windows stay exact. Only ``closed`` runs in the sign-off.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Outcome
   * - 3
     - lane 1's dump period read as 0 in the sequencer's sort
     - Caught by ``closed``
   * - 95 (control)
     - a dump of channel 2 clearing the order bit of channel 1's products
     - No port shows it (below)
   * - 1
     - the ring's entry flags moving on while the units are stopped
     - No port shows it apart from losses that the RTL has itself (below)
   * - 15
     - the observable engine's ``cn0`` pipe without reset
     - No port shows it (below)
   * - 21
     - bit 22 of the integrators' sum inverted in the lower saturation
       compare
     - No port shows it (run 032)

Survivor 3. The sort compares the dump's period bit with the closing bit.
Where the closing bit is 1, lane 1's dumps of the epoch sample are taken for
products of the new period, so channels 3 to 5 can be copied before their
last product of the ending period is added, and that product then starts
the new sums. The second epoch of ``closed`` closes with bit 1. With the
mutant applied by hand to a scratch copy of the RTL and the assertions
built out, the bench fails:

.. code-block:: text

   bank_closed: epoch 1 at sample 2115 after 124 windows, channel 3 IC 3793 IS 5531 IE -60 IP 6748
   FAIL closed: epoch 1 channel 3 word 30 is 0000000eb300156e, expected 0000000ed100159b
   FAIL closed: epoch 1 channel 3 word 31 is 0000ffffcb001a26, expected 0000ffffc4001a5c
   FAIL closed: epoch 1 channel 4 word 32 is 000000109affedc2, expected 00000010beffeda1
   FAIL closed: epoch 1 channel 5 word 34 is 0000fff3e3ffebf2, expected 0000fff3cbffebc8
   FAIL closed: epoch 1 channel 5 word 35 is 0000ffffbc00175b, expected 0000ffffb700178b
   bank_closed: closed, 473 checks, 9 errors

With the assertions built in, the integrators' assertion on a product of the
opening period stops the run at the same epoch.

Survivor 95. The order bit notes that channel 2's product is ahead of
channel 1's in lane 0's dump queue. The mutant forgets it one cycle after
channel 1's dump, so channel 1 can be picked as the head of the queue while
channel 2's product is still ahead of it. That changes only the order and
cycle of the copies and of the adds. A channel is copied only after its last
product of the ending period has been added, and a product of the new period
starts from zero after its channel's copy in whatever cycle it arrives, so
every closed word and every later sum are the same. The loop unit reads a
channel's closed words at sample ``S + 64 + 64*j``, long after the last
copy. A register access to the loop state can be answered a cycle or two
earlier or later, within the 24-cycle bound in either case. What the mutant can change
is the latency from a window's close to its add, and the 10-cycle bound on
it is checked by the window close monitor of the top-level testbench, which
watches signals inside the bank. ``closed`` passes with the mutant applied.

Survivor 1. Raising ``bist_en`` stops the window ring and the moment unit.
After a memory test operation they stay stopped until ``rst_core_n``, which
clears the entry flags and the ring pointers, so the mutant's moves are
lost. Only ``bist_en`` raised and lowered without an operation lets the
units run again, and that is what ``stop`` does. On the present RTL it
already fails, so it cannot tell the mutant apart:

.. code-block:: text

   bank_closed: ring stop, bist_en raised for 1 to 3 cycles, 4 to 16 cycles after a closing sample
   FAIL stop: channel 5 m2 is 85833, expected 3205
   FAIL stop: channel 5 m4 is 0000000000128ecb, expected 0000000000164cdd
   bank_closed: stop, 407 checks, 18 errors

With its assertions built in, the window ring also flags "ring read data
missing". Two things lose data. A ring or loop state read issued in the
last cycles before the stop returns while the units are stopped, and its
data is dropped although the read pointer has moved on. The SRAM's collar
also keeps functional access off for two cycles after ``bist_en`` falls,
while the ring and the moment unit run again at once. Pauses that
start once the moment unit is idle pass on the RTL and on the mutant alike.
The pause is not part of the chip's march, where an operation always
follows within two cycles, so ``stop`` is kept as a listed miss and runs
only with ``+test=stop``.

Survivor 15. The ``cn0`` pipe flags the loop state read of a channel's
``cn0``. A core reset puts the observable engine in idle, and the pipe
empties two cycles after the reset ends. A flag left over from before the
reset can only set the engine's ``cn0`` done flag in idle, and the engine
clears that flag as it starts every channel, at least four cycles after an
epoch sample. The ``cn0`` field is loaded only while a carrier word is
being formed. No sequence at the ports reaches a carrier word within two
cycles of the reset.

Survivor 21. The sum of an accumulator and a quarter product has 25 bits and
lies between -2^23 - 2^14 and 2^23 + 2^14, so it is below -2^23 exactly when
bits 24 and 23 are 1 and 0. Inverting bit 22 moves the sum by 2^22 without
changing bits 24 and 23 within that range, so the compare never changes.

Runs
----

Verilator as the sign-off builds the benches (``verilator --binary
--timing``, run with ``+period_ns=6.45``), and the four-state simulator with
``BENCHES=bank_closed scripts/unit_benches.sh``:

.. code-block:: text

   bank_closed: epoch 0 at sample 67 after 4 windows, channel 3 IC 125 IS 173 IE -2 IP 215
   bank_closed: epoch 1 at sample 2115 after 124 windows, channel 3 IC 3793 IS 5531 IE -60 IP 6748
   bank_closed: epoch 2 at sample 4163 after 244 windows, channel 3 IC 3818 IS 5425 IE 3 IP 6676
   bank_closed: closed, 473 checks, 0 errors
   Verilator: $finish at 87ns; walltime 0.168 s
   unit_benches: bank_closed_tb passed, 473 checks, 1 s

The sign-off's function checks of the bank, ``signoff run
signoff/l2trk_bank.toml --only design,bench,coverage,mutants -j 2``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 594 s
         note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 742 s

The new bench takes 0.2 s of the 54 s. Run 032 gave 43 s for the other
benches, and the difference was not looked into. The mutant check had not
finished when this record was written.

Not run or open
---------------

* The bank loses moment word updates and ring entries when ``bist_en`` is
  raised and lowered without an operation while the moment unit works
  (``+test=stop``). Either the ring must stop one cycle before the collar
  blocks the SRAM and resume one cycle after it frees it, or the interface
  description must say that the ring's contents are lost by such a pause.
* Survivors 95, 1, 15 and 21 have arguments, not tests.
* The mutant check's count with the new bench is not recorded here.
* The top level and the other sign-off checks of the bank were not run.
