Corner bench of the bank
========================

The top-level bench and the bank's own bench leave several behaviours at the
bank's ports unchecked: the integrators' saturation, the squarer's clamp at a
small shift, the march started while the loop unit is busy, register writes
while ``bist_en`` is high, and the order of the window ring entries at a
full-bank burst. ``tb/unit/bank_corner_tb.sv`` (``bank_corner_tb``) checks
them against a model of the specification, which it carries itself: the
lane's carrier wipe-off, code NCO, P-code generator and window sums, the
squarer, the integrators, the CORDIC and the code discriminator. It reaches
nothing inside the bank, so it stays valid while the units change. Four of
its tests run as another bench of the bank in the sign-off, one run a test.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Checked at the ports
   * - ``saturation``
     - weight shift 0, level 127 in every table entry, reaching the squarer
       through two epochs of zero samples; 48,000 samples aligned with the
       prompt chip of channel 0, 16 samples a window, then turned by a
       quarter cycle and once more to move each sum back off its bound;
       channels differ by rotation and by a half-chip or chip of code
     - ``F``, ``car_rate`` and ``code_rate`` of every channel after the
       third epoch's update (``KP = KI = KC = 0``, so the phase error and
       discriminator show exactly), and both observable words; the model
       must see IC, IS and IE pass both bounds, IP the upper one
   * - ``clamp``
     - weight shift 1, level 127; 3,200 samples with a random base vector
       every window and one step of noise a sample
     - as above; the model must see values clamped at +127 and -127 and
       odd negative sums rounded down by the shift
   * - ``bist_loop``
     - five marches after an epoch, started as the loop unit takes channel
       0's read entry (S + 64), as it writes channel 0's rates (S + 128) and
       with ring entries waiting after a full-bank burst, each with a loop
       state read or write 0 to 3 cycles ahead of ``bist_en``
     - the access is answered, fail bits 000, the ring pointers do not move
       after the march, and after a core reset every loop state word and
       weight entry 0 read the march's zeros
   * - ``bist_regs``
     - a march and a core reset; register writes and reads while
       ``bist_en`` is high without a march
     - fail bits 000, 2N observable words at the next epoch; SRAM-backed
       reads answer 0, ``LOOP_CTRL`` reads its value, and the writes are
       not in the SRAMs after ``bist_en`` falls and a core reset
   * - ``burst``
     - every channel with one code NCO and a window of 8 chips, random
       carrier rates and samples, the epoch on the fifth full-bank burst
     - the 2N words in order with their values, and the newest 111 window
       ring entries against the model: close order (slot, then lane), the
       prompt sums, the read entry of channel j just before the dumps of
       sample S + 64 + 64j, one period bit up to the epoch sample and the
       other after it

Each test prints ``BENCH PASS`` as its last line, or ``FAIL`` lines and
``BENCH FAIL`` with ``$error``, and a watchdog ends a run after 20 ms.
Without ``+test`` every test but ``bist_loop`` runs, for the unit benches.
``bist_loop`` failed on the RTL of release 1.0 (see Findings). Once the
bank held its window ring and loop unit stopped from the march to the next
core reset, it passed, and it now runs in the bank's sign-off with the
other four.

Seen to fail
------------

Each check was run once on a faulty copy of the RTL or with a wrong
expected value, outside the repository:

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Result
   * - integrators wrap above the upper bound
     - ``saturation``
     - fail, ``F`` of channel 0 15048 against 1528
   * - integrators wrap below the lower bound
     - ``saturation``
     - fail, ``code_rate`` of channel 2 3918 against -4096
   * - upper bound 2^22 low
     - ``saturation``
     - fail, ``F`` of channel 0 3344 against 1528
   * - upper bound one low
     - ``saturation``
     - passes, see below
   * - squarer clamps at -level-1
     - ``clamp``, ``saturation``
     - fail, ``F`` of channel 0 -5277 against -5270
   * - squarer clamps at level-1
     - ``clamp``
     - fail, ``code_rate`` of channel 1 13450 against 13502
   * - squarer shift rounds towards zero
     - ``clamp``
     - fail, 15 lines
   * - ring entry with bit 15 (PI bit 0) inverted
     - ``burst``
     - fail, 108 lines
   * - model closing lane before slot
     - ``burst``
     - fail, 76 lines
   * - model with read entries 20 samples late
     - ``burst``
     - fail, 22 lines
   * - model code word without ``half``
     - ``burst``
     - fail, 6 lines
   * - expecting the write made while ``bist_en`` was high
     - ``bist_regs``
     - fail, weight entry 0x123 against 0x456
   * - none (present RTL)
     - ``bist_loop``
     - fail, see below

Findings
--------

The window ring and the loop unit resume when ``bist_en`` falls. The
specification stops them when the bank's march begins and keeps them
stopped until the next ``rst_core_n``. In the first pass of ``bist_loop``
the ring pointers move from 0x0000 to 0x0101 after the march and channel
0's moment count is 1 after the reset, so an entry was processed after the
march. In the second the ring fetches in the collar's last blocked cycle and
the ring's own assertion stops the run in Verilator:

.. code-block:: text

   FAIL bist_loop: ring pointers after the march is 257, expected 0
   FAIL bist_loop: loop state word 2 half 1 of channel 0 reads 00010000 after the march
   %Error: l2trk_wring.sv:426: Assertion failed in bank_corner_tb.dut.u_wring: wring: ring read data missing

In the four-state simulator the assertion does not stop the run, and four
of the five passes fail at the ports (8 errors in 610 checks). The top never
shows this, because its fan-out stops at ``BIST_START`` and the ring drains
during the top's own march. A copy of the RTL whose two units take a stop
that holds from the march to the next core reset passes all five passes.
The run stands in the pending list until the RTL is mended.

An upper bound one below 2^23 - 1 goes unseen. The loop results resolve an
integrator to about 2,000 at full scale, so the ports show a wrong bound
only when it is far off or wraps.

Results
-------

On commit 4e0f009 with the bench, built by the simulator in 2 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated
     - Wall time
   * - ``+test=saturation``
     - pass, 467 checks
     - 1.0 ms
     - 0.95 s
   * - ``+test=clamp``
     - pass, 465 checks
     - 135 us
     - 0.20 s
   * - ``+test=bist_loop``
     - fail (finding above)
     - 42 us
     - 0.05 s
   * - ``+test=bist_regs``
     - pass
     - 21 us
     - 0.03 s
   * - ``+test=burst``
     - pass, 459 checks
     - 19 us
     - 0.03 s

With the four passing runs in the bank's configuration, ``signoff run
signoff/l2trk_bank.toml --only design,bench,coverage,mutants -j 2`` gives
SIGNOFF PARTIAL with design, bench, coverage and mutants passing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - With the corner bench
   * - lines, all benches
     - 98.70%
     - 98.77% (1370 of 1387)
   * - branches, all benches
     - 97.08%
     - 97.39% (634 of 651)
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20, the same survivors

No drawn mutant survived that the corner bench catches, so the mutants
figure does not move. The runs of every bench take 40.1 s together in the
mutants check's first pass on a loaded machine (the top-level bench 38.5 s,
the bank's own bench 0.1 s, the corner bench 1.5 s). The top-level bench
alone took 34.8 s in run 025, so the 40 s budget is now close, and
``saturation`` is the corner bench's only long run. The default run passes
in the four-state simulator (``make unit-benches``, 1426 checks).

The bank now keeps a stop flag that its march sets and the core reset
clears, and the window ring and loop unit take it with ``bist_en``. On that
RTL every ``bist_loop`` pass succeeds (610 checks); on the RTL before the
change the same build reports the ring pointers at 257 after the march and
stops on the ring's assertion.
