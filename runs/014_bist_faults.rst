Memory faults and the mutant survivors
======================================

The memory BIST had never been seen to fail. Every bench ran the march on
good SRAMs, so the collars' compare was never exercised, and the mutants
check left bank mutant 24 (the window ring's collar makes no BIST reads) as
a survivor. This run adds faulty SRAM models and a check that runs the
march with them, and answers the seven survivors of run 012.

Fault models and the check
--------------------------

``tb/models/sram_faults.sv`` stands in for the kit's four macro files. Each
macro is a shell around the kit's behavioural core, and plusargs give one
instance, named by parts of its path, a bit stuck at 0 or 1 in one word, or
one word decoded as another on both ports (a write to A lands in B, a read
of A returns B). Without the plusargs the shells behave as the kit's models.
The faults belong to the testbench alone, and the RTL is unchanged.

``make bist-faults`` (``scripts/bist_faults.sh``) runs the march with one
fault at a time, on the RTL and on the routed netlists:

* The bank alone, at its own pins (``tb/bank_bist_tb.sv`` drives March C- on
  the BIST broadcast as the top's controller does). Each of its three SRAM
  kinds takes all three faults, nine runs.
* The top with its banks (the bench's ``bist`` test through the register
  ring). The output FIFO, the only 256x32, takes all three faults. The
  carrier snapshot takes a stuck bit, the code snapshot an aliased word, and
  bank 3's window ring and bank 1's weight table one fault each, which checks
  where the banks' bits stand in ``BIST_STATUS``.
* One fault-free march at each level.

A run passes when the bench passes, exactly one model took the fault, and the
fail bits equal those that the script derives from the fault's place. The
bench checks the same bits, and with a fault it starts the march from idle
and ends after it, since tracking would read the fault.

On the RTL of commit 759d629 and the routed netlists of commit eed0d36 (the
layout of run 013, same RTL), with 2 threads:

.. code-block:: text

   bist_faults: rtl bank fault-free: fail bits 000, 0 s
   bist_faults: rtl bank stuck0 u_ring word 200 bit 63: fail bits 001, 1 s
   bist_faults: rtl bank alias u_state word 40 as word 9: fail bits 100, 0 s
   bist_faults: gates top fault-free: fail bits 000000000000000, 4 s
   bist_faults: gates top alias u_meas.u_fifo word 3 as word 131: fail bits 000000000000100, 3 s
   bist_faults: gates top stuck0 u_bank3.u_wring.u_ring word 100 bit 40: fail bits 001000000000000, 4 s
   bist_faults: gates top alias u_bank1.u_loop.u_table word 77 as word 200: fail bits 000000010000000, 4 s
   bist_faults: PASS 36 runs in rtl gates, every fault in its own SRAM's fail bit alone and the fault-free marches clear, 58 s

.. list-table::
   :header-rows: 1

   * - SRAM kind
     - Instance
     - Stuck at 0
     - Stuck at 1
     - Aliased word
   * - 256x64
     - window ring, bank alone
     - word 200 bit 63
     - word 17 bit 0
     - 5 as 250
   * - 256x16
     - weight table, bank alone
     - word 0 bit 15
     - word 255 bit 7
     - 128 as 1
   * - 64x64
     - loop state, bank alone
     - word 63 bit 32
     - word 1 bit 31
     - 40 as 9
   * - 256x32
     - output FIFO, top
     - word 255 bit 31
     - word 0 bit 0
     - 3 as 131
   * - 64x64
     - carrier and code snapshots, top
     -
     - word 33 bit 12 (carrier)
     - 63 as 0 (code)
   * - 256x64, 256x16
     - bank 3 window ring, bank 1 weight table, top
     - word 100 bit 40 (bank 3)
     -
     - 77 as 200 (bank 1)

Every fault showed in its own fail bit and in no other, on both sources.
``make simulation`` runs the check on both, and the landing checks run the
RTL half (``make bist-faults-rtl``, 18 s).

The check was seen to fail. With the window ring collar's read compare
turned off in a scratch copy of the RTL (bank mutant 24), all four window
ring runs missed:

.. code-block:: text

   bist_faults: MISS rtl bank stuck0 u_ring word 200 bit 63: BENCH FAIL (2 errors); fail bits 000, expected 001, log ...
   bist_faults: MISS rtl top stuck0 u_bank3.u_wring.u_ring word 100 bit 40: BENCH FAIL (1 errors); fail bits 000000000000000, expected 001000000000000, log ...
   bist_faults: FAIL 4 of 18 runs, 12 s

With the models' place match broken every fault run missed with ``0 faults
taken by the models``, and a missing netlist failed at once.

Mutant survivors
----------------

Each survivor was applied by hand to a scratch copy of the RTL and run
through the twelve bench runs in the four-state simulator, the eleven unit
testbenches and the RTL half of the fault check.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Change
     - Result
   * - bank, 24
     - the window ring's collar makes no BIST reads
     - caught by ``make bist-faults``, four runs miss (above)
   * - bank, 2
     - the observable window ends at ``O_CODE_CHIP`` instead of
       ``O_CODE_OUT``
     - caught by the bank unit testbench (``make unit-benches``)
   * - bank, 1
     - the loop state is read at the register address in every idle cycle
     - no port shows it, every run passes
   * - bank, 7
     - the loop's arithmetic clock gate is held open
     - no port shows it, every run passes
   * - bank, 93
     - ``obs_active`` stays high after the last word
     - no port shows it, every run passes
   * - top, 21
     - ``tap_cfg_write`` has no reset
     - no port shows it, every run passes, also the reset check with
       reset pulses of 0, 5, 20 and 200 ns
   * - top, 23
     - the rate write after a late commit comes one cycle later (in bank 3,
       applied by hand in every bank)
     - the late commit cannot happen, every run passes

Bank 2 at the ports
~~~~~~~~~~~~~~~~~~~

The mutant clears ``obs_active`` when the last channel's code word reaches
``O_CODE_CHIP``, four cycles before ``O_CODE_OUT`` sends it. A write to that
channel held since the epoch is then applied four cycles early. That is after
the channel's last context read (``x1_chip`` in ``O_CODE_CHIP``), so every
observable word stays exact. The interface requires that a write arriving
between the epoch sample and a channel's words is held until they have been
sent. A write applied early is therefore visible only to a register read, or
a sample, that falls in those four cycles.

At the top's ports nothing ties those cycles to an event. The bank's
observable port is internal, and the record leaves after all four banks and
the formatter. The ring starts a request after byte 7 and the bus answers
within 32 core cycles, which bounds the cycle of a read but does not fix it.
Neither the specification nor the interface gives the cycle at which a held
write is applied, and therefore none gives the first sample that uses it. A
test at the top could only pin the present RTL's cycle, which checks no
requirement, so none was written there.

At the bank's ports the word's cycle is visible on ``obs_valid``. The bank
unit testbench now holds a write to the last channel's ``car_rate`` and, in
eight passes, sends one context read a cycle later each time after the
channel's carrier word, with the samples stopped. Reads sent back to back
would wait for the word's own context reads and then answer in step with
it, which is why one read goes out per pass. A read answered before or with
the last word must return the old value, and the passes must place answers
on each of the last four cycles. With the mutant, passes 1 to 3 fail:

.. code-block:: text

   bank_tb: pass 0, read answered 3 cycles before the last word, old value
   bank_tb: pass 1, read answered 2 cycles before the last word, held write applied
   FAIL held write shows in a read answered 2 cycles before the last word
   bank_tb: pass 3, read answered with the last word, held write applied
   FAIL held write shows in a read answered 0 cycles before the last word

On the RTL the held value first shows in the read answered two cycles after
the last word. With two passes instead of eight, the coverage guard fails
(answers on ``1100`` of the last four cycles).

Survivors that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank 1. The extra access is a read, in a cycle with no request and with the
loop not stopped, so it changes no SRAM word. It changes the read data
register one cycle after the cycle in which each reader takes its own data.
The moment unit, the observable return, the loop sequencer and the
controller each take the read data exactly two cycles after their own grant.
An extra read in the cycle after a grant updates the register in the cycle
after that. While the bank's ``bist_en`` is high the loop's ``stop`` holds the
request low, and the collar blocks the functional port from one cycle before
``A_BIST_EN`` rises until one cycle after it falls. The BIST compare
therefore reads only BIST data.

Bank 7. Every register on the gated arithmetic clock loads only while the
CORDIC runs or the sequencer is in a state that opens the gate. In
``S_MOMENT`` it loads only with the count word, which opens the gate too. An
open gate adds edges in ``S_IDLE``, ``S_LATE``, ``S_READY``, a waiting
``S_MOMENT`` and the commit states, where no register loads. Only power
changes.

Bank 93. After the last word ``obs_chan`` is ``N``, and it stays there until
the next epoch sample restarts the window. A write is held only for a channel
at or above ``obs_chan``, and a context address names channels below ``N``
alone, so no write is held and a held one is released. The next epoch sample
raises the flag again anyway.

Top 21. The tap register loads the ring node's ``cfg_write`` on every core
edge. That output is reset by the same synchronized core reset that resets
the banks. The edge on which the synchronizer releases the banks is also the
edge on which the tap samples ``cfg_write``, and the ring node still holds
that at 0. So the tap holds 0 in the first cycle out of reset, even when no
clock ran during the reset. Only with ``test_mode`` high, which passes the
raw reset, could a release without a clock edge leave the tap at its
power-up value, and ``test_mode`` is low and static in ``func``.

Top 23. The one-cycle delay applies only when the loop reaches ``S_READY``
after the commit sample (index 63 of the channel's 64 samples). It leaves
``S_LATE`` at the late sample (index 48) and then needs 34 cycles and two
loop state grants. The moment unit takes five cycles an entry and uses the
loop state port in four of them, so a grant waits at most four cycles and
the loop needs at most 42 cycles. The 15 samples to the commit take at least
45, one every three cycles. The loop also reaches ``S_LATE`` before the late
sample. At ``LANES`` = 2 the ring holds at most one burst (*Specification*,
section Window ring and C/N0 moments), so the read entry waits about 35
cycles at most in the moment unit, and the loop is in ``S_LATE`` about 100
cycles after the channel's start sample at the latest. The late sample comes
at least 144 cycles after it. The RTL asserts that the loop is ready at every
commit sample (``channel not ready at its rate sample``), and no bench run
has failed it.
A monitor bound into the loops of a scratch copy measured, over the
workload, windows, irregular, tracking, backpressure and pcode tests, at
least 56 cycles in ``S_LATE`` before the late sample and at least 7 cycles in
``S_READY`` before the commit sample, with the late path never taken.

Figures
-------

The sign-off's design and bench checks passed at both levels with the
changed ``bist`` test (``signoff run signoff/l2trk_bank.toml --only
design,bench -j 2``, then the same for the top), and the unit testbenches
all passed (``make unit-benches``, 11 benches in 3 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - SRAM faults reported alone in their fail bit
     - none tried
     - 16 of 16, on the RTL and the routed netlists
   * - fault-free marches with the fault models
     -
     - 2 of 2 clear, on both
   * - survivors of run 012 that a project test catches
     - 0 of 7
     - 2 of 7 (bank 24, bank 2)
   * - unit testbenches run by ``make``
     - 0
     - 11, all pass (3 s)
   * - sign-off design and bench checks, bank and top
     - pass
     - pass (119 s and 98 s)

Not checked
-----------

The sign-off's mutants and coverage checks were not run. Their bench has
neither the fault models nor the bank unit testbench, so bank 24 and bank 2
still count as survivors there, and the figures of run 013 stand. Giving the
sign-off the fault models as the macros' model, with a fault run, and the
bank unit testbench as an extra bench would let it count them, at the cost
of changing what its bench, gatesim and macros checks simulate. Neither was
tried. The fault check runs in the four-state simulator only. The bank
memory test was also built and run once in Verilator by hand, with the same
fail bits. The netlists were those of commit eed0d36, since this change
touches no RTL and no layout.
