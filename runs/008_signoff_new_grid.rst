Whole sign-off on the new top grid
==================================

After the top's grid change (run 006), both levels were rebuilt from a clean
clone of commit 1043113 and run through the whole sign-off (bank with ``-j
10``, top with ``-j 12``, both with ``--record``). The clone had no locked
limits beside it, so lock was not applicable there.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - IR drop
     - Power
   * - bank
     - SIGNOFF PASS, 27 checks
     - +0.235
     - +0.093
     - 0.029%
     - 32.1 mW
   * - top
     - 28 checks passed, crossings failed
     - +0.075
     - +0.076
     - 0.77%
     - 138.7 mW with the banks

The top's crossing check failed on one scan output:

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry:
     u_smp_fifo.in_q[1] (clk_smp) to scan_out[7] (clk_core)

The rebuilt tree moved a different flop to the end of the sample clock's
chain. The entry for scan outputs now names that flop, and the crossing check
passes (10 of 10 items). The whole top sign-off was then run again with the
entry and ended in SIGNOFF PASS with 29 checks passed, the levels check
finding the bank's passing run on the same GDS and RTL.
