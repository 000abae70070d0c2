Whole sign-off with the new tests
=================================

After the tests of run 012, ``make signoff SIGNOFF_FLAGS=--record`` ran on a
clean clone of commit eed0d36 with 12 threads (45 minutes). The layout is
that of run 011, built again from the committed files, and the new tests
ran at both levels on the RTL and on the synthesized and routed netlists.
``runs/signoff.csv`` holds the figures that this run wrote. The clone had no
locked limits beside it, so lock was not applicable there.

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS l2trk: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, run 011
     - Bank, this run
     - Top, run 011
     - Top, this run
   * - mutants, all
     - 86.7%
     - 86.7%
     - 90%
     - 93.3%
   * - mutants, control
     - 90%
     - 95%
     - 95%
     - 100%
   * - lines, branches
     - 98.3%, 96.0%
     - 98.3%, 96.0%
     - 98.7%, 96.4%
     - 98.7%, 96.5%
   * - bench on the RTL
     - 23.0 s
     - 27.5 s
     - 
     - 28.4 s

Setup, hold, IR drop and power are those of run 011 (bank +0.235 and
+0.093 ns, top +0.075 and +0.076 ns). The own checks gave the same results
as in run 011, with 544 full-bank bursts in the window close check, and the
floorplan check failed only on the bank's utilization.
