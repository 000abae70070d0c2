Whole sign-off of the top
=========================

With the bank signed off (run 004), the sign-off command ran every check on
the top from the same clean clone of commit da878a0 (``signoff run
signoff/l2trk.toml -j 12 --record``). It ended in SIGNOFF FAIL with 27
checks passed and two failed: ``crossings`` and ``ir``.

``crossings`` listed 361 crossings with no entry: the three resets, the
FIFO's cross-domain resets, the Gray pointers, the ring handshake and the
data that these qualify. They were entered in ``signoff/l2trk.toml`` with
their schemes. Two scan outputs take the last flop of a chain in another
domain, which is only read in shift mode, and are listed as scheme other.
With the entries, the check passes (10 of 10 items).

``ir`` failed on both rails:

.. code-block:: text

   fail drop/VDD: 2.9832 % (at most 1.12), 35.8 mV at u_bank1 (1587.6, 2003.58)
   fail drop/VSS: 3.5778 % (at most 1.12), 42.9 mV at u_bank1 (1566.5, 2003.55)

The worst point was the middle of the middle north bank, which had no tap
near it: both north taps stood over the outer banks. Moving them onto the
middle bank's west and east straps gave:

.. list-table::
   :header-rows: 1

   * - Taps north
     - VDD drop
     - VSS drop
     - Worst point
   * - over ``u_bank0`` and ``u_bank2``
     - 2.98%
     - 3.58%
     - middle of ``u_bank1``
   * - over ``u_bank1``'s edges
     - 1.99%
     - 2.54%
     - middle of ``u_bank2``

Both are still over the 1.12% share of the top. The cause is the grid's
shape: each tap is a point on a TopMetal1 strap, TopMetal1 runs north and
south only over the banks, and the sideways spread happens in the banks' own
Metal5. The next run must give the top sideways distribution over the banks
or widen the banks' Metal5 straps, and then measure the flat drop. The item
stands in ``signoff/pending``.

Other figures of the run: setup slack +0.205 ns and hold slack +0.068 ns at
the top's own registers, clock skew 0.159 ns at the top's registers (not
flat), power 138.1 mW with the four banks, coverage 98.7% of lines and 96.4%
of branches, mutants 90% and 95%, DRC and LVS clean, 155,936 cells over all
levels.
