Mutant survivors of the function checks
=======================================

The mutants check of the last whole sign-off left six survivors at the bank
and four at the top. Each was applied by hand to a scratch copy of the RTL and
run through the bench. Three of them change what the ports show, and a test
now fails on each. The other seven change nothing that the specification lets
a test see, and they stay as survivors.

Caught
------

.. list-table::
   :header-rows: 1

   * - Level, number
     - Change
     - Test that fails, first error
   * - bank, 105
     - ``cfg_chan < N`` stuck at 1 in the bank's context decode
     - ``ring``: ``code_rate of a channel beyond the bank's (1063) reads
       68c154ca, expected 00000000``
   * - top, 107
     - bank 2 releases a held context write only together with an aiding
       window write, so it never applies it
     - ``holds``: ``record 6615 channel 17 carrier word 0080000000000000,
       model 0080000090000000``
   * - top, 18
     - bit 1 of the read pointer that the FIFO's write side sees is inverted,
       so the FIFO takes more than 16 entries and overwrites unread ones
     - ``overflow``: ``epoch sample 1803 has index 1090 after the FIFO
       overflowed``

The ring test now reads context words of channels ``N`` and 15 in every bank,
which must read 0. The new ``holds`` test sends a context write to the last
channel of every bank between the epoch sample and that channel's observables
(the ring test did so in banks 0 and 1 only). The new ``overflow`` test runs
the sample clock at 100 and 250 MHz in bursts, so the FIFO fills, and checks
that every sample sent is received or counted in ``SMP_DROPS`` and that an
epoch sample's index is its place in the stream. With the FIFO's assertion
left in, the simulation also stops at ``sample FIFO holds more than its
depth``; the mutants runs have no assertions, so the bench's own checks catch
it there.

A run can now name several tests joined by ``+``, so the bench keeps twelve
runs: ``ring+holds`` and ``reset_smp+overflow`` replace ``ring`` and
``reset_smp``.

Left as survivors
-----------------

.. list-table::
   :header-rows: 1

   * - Level, number
     - Change
     - Why no test sees it
   * - bank, 1
     - the loop state SRAM is read at the register address in every idle
       cycle
     - Every reader takes the read data exactly two cycles after its own
       grant, before an extra read can replace it. The extra reads stop while
       the bank's ``bist_en`` is high, because the loop's ``stop`` is the same
       signal.
   * - bank, 2
     - the end of the observable window compares ``ostate`` with
       ``O_CODE_CHIP`` instead of ``O_CODE_OUT``
     - The window of the last channel closes four cycles early, after its
       last context read, so a held write to it is applied up to four cycles
       sooner. The specification gives no cycle for the release, only that it
       follows the words.
   * - bank, 7
     - the loop's arithmetic clock gate is held open
     - Every arithmetic register loads only in a state that opens the gate
       anyway. Only power changes.
   * - bank, 24
     - the collar makes no BIST reads
     - A good SRAM sets no fail bit either way. Only a faulty SRAM would show
       it, and the bench cannot make one without reaching into the design.
   * - bank, 93
     - ``obs_active`` stays high after the last word
     - ``obs_chan`` is then ``N``, and no context address names a channel of
       ``N`` or more, so no write is held. The next epoch sets the flag anyway.
   * - top, 21
     - ``tap_cfg_write`` has no reset
     - It follows the ring's ``cfg_write``, which the same reset holds at 0,
       from the first clock edge of the reset. The bank behind it stays in
       reset for at least 31 cycles.
   * - top, 23
     - the rate write of a late commit comes one cycle later in bank 3
     - The late path needs the loop unit to reach ``S_READY`` after the
       commit sample. It waits in ``S_LATE`` long before the late sample
       (index 48). From there to the commit sample (63) there are 15 samples,
       at least 45 core cycles at the fan-out's fastest, and the loop needs at
       most 42: 34 cycles and two loop state grants of at most four cycles
       each behind the moment unit.

The proofs did not replace these. At the bank, 1 and 7 failed in frame 0
and 24 in frame 3, because the SRAM macros and clock gate cells are cut out
and their pins count as outputs (for 24 the macro's read data is also free),
and 2 and 93 stopped at the limit of 8 frames. At the top, the proofs of 21
and 23 ran out of their CPU time and left empty logs.

Figures
-------

Only design, bench, coverage and mutants were run (``signoff run
signoff/l2trk_bank.toml --only design,bench,coverage,mutants -j 6``, then the
same for the top). Both passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - bank mutants, all
     - 86.7% (26 of 30)
     - 86.7% (26 of 30)
   * - bank mutants, control
     - 90% (18 of 20)
     - 95% (19 of 20)
   * - top mutants, all
     - 90% (27 of 30)
     - 93.3% (28 of 30)
   * - top mutants, control
     - 95% (19 of 20)
     - 100% (20 of 20)
   * - bank lines and branches
     - 98.3% and 96.0%
     - 98.3% and 96.0%
   * - top lines and branches
     - 98.7% and 96.4%
     - 98.7% and 96.5%
   * - bench, twelve runs in Verilator on a loaded machine
     - 16.6 to 18.7 s
     - 22.9 to 24.5 s

The four survivors left in the bank's ``all`` draw are all in the table
above, so that figure cannot rise with a better test.

The bist test now keeps ``BIST_STATUS`` four-state. With one fail bit forced
unknown in a scratch copy, the four-state simulator's bist run ends in
``BIST_STATUS has unknown bits: 00000000000000000000000000x00001`` and BENCH
FAIL, where it passed before. Verilator runs are unchanged.

Not checked: the new tests on the netlists (``gatesim`` needs the built
levels), and the rest of the sign-off.
