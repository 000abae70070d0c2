Whole sign-off of the bank
==========================

The sign-off command ran every check on the bank built from a clean clone of
commit da878a0 (``make flow THREADS=8``, then ``signoff run
signoff/l2trk_bank.toml -j 12 --record``). It ended in SIGNOFF PASS with 27
checks passed. The clone had no locked limits beside it, so the lock check
was not applicable there. It passes in the working checkout and in the
landing checks.

An earlier run on commit 6666a48 failed only ``structure`` (25 unread inputs:
aiding bits 87 to 64, which every message type leaves zero, and
``test_mode``, which the bank does not need) and ``record``. Both inputs were
listed under ``[[allow]]`` with their reason, and the figures were recorded
in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - setup slack, worst mode and corner
     - 0
     - +0.235 ns (``func``, slow)
   * - hold slack, worst mode and corner
     - 0
     - +0.093 ns (fast)
   * - clock skew at the bank's registers
     - 
     - 0.141 ns, latency 1.343 ns
   * - clock slew at typical
     - 150 ps
     - 82 ps
   * - static IR drop at workload power
     - 0.48%
     - 0.029% (0.34 mV), fed at the 24 TopMetal1 pin shapes
   * - power, workload
     - 
     - 32.1 mW
   * - coverage, lines and branches
     - 90%
     - 98.3% and 96.0%
   * - mutants, all and control
     - 85% and 70%
     - 86.7% and 90.0%
   * - utilization
     - 62% (plan)
     - 73.4% (open, not a sign-off limit)

Two points need care when you read these figures. The IR drop is the bank's
own share, fed at its pins with ideal supplies, and the top's grid adds to
it. Flat timing, flat skew and flat IR drop across the hierarchy are the
project's own scripts and have not been written yet.
