Bank controller and window ring changes of run 019
==================================================

This run takes the controller and window ring changes that run 019 measured
onto the release's RTL and routes the bank with them. The window ring forms
its moments on one 11 by 11 multiplier, with one adder for the m2 and m4
words and a clock gate on each staging entry (commit d5701e4). The
controller loads 14 register groups through clock gates, packs its aiding
FIFO, and multiplies the rate by one 4-bit digit of ``n`` at a time in the
observable step (commit 7240aa6). The specification gives the ranges behind
both (commit 22a629c). Run 019's later variants of the observable step and
its registered multiplier selects are not taken.

The controller was rebuilt by hand on the present controller, which has
the deeper aiding queue at ``LANES`` 4 and 5 and serves register access to
the loop state before aiding. At 4 and 5 lanes the FIFO has six entries, so
the controller has 17 clock gates there. The reference is the release
(commit c59098a, run 025). The bank was synthesized (``make synth-bank``),
laid out to its final stage (``make build/l2trk_bank/final.odb
THREADS=3``) and counted with ``make area`` at commit 22a629c. The
reference figures come from the same report on the release's layout.

Area
----

.. list-table:: Routed bank by unit, ``make area`` at the final stage (um2)
   :header-rows: 1

   * - Unit
     - Release
     - This run
     - Change
   * - lane 0
     - 139,342
     - 138,633
     - -709
   * - lane 1
     - 138,916
     - 138,829
     - -87
   * - integrators
     - 99,482
     - 100,688
     - +1,206
   * - squarer
     - 66,930
     - 66,483
     - -447
   * - window ring, without its SRAM
     - 72,752 (423 flops, 2 gates)
     - 58,246 (425 flops, 7 gates)
     - -14,506
   * - loop unit, without its SRAMs
     - 73,242
     - 73,324
     - +82
   * - bank controller
     - 88,987 (672 flops)
     - 84,328 (672 flops, 14 gates)
     - -4,659
   * - ports and top
     - 15,506
     - 15,477
     - -29
   * - bank cells
     - 695,157
     - 676,007
     - -19,150
   * - bank utilization, routed
     - 71.1%
     - 69.5%
     - -1.6 points

Synthesis puts the controller at 67,335 um2 (72,141 before) and the window
ring at 139,581 um2 with its SRAM (154,754 before). The bank has 33,713
cells after synthesis, against 36,261.

The controller gains less than in run 019, where the same step took it
from 88,711 to 77,333 um2 routed. Its hold cells grew from 1,355 to 2,364
um2, because the port words now load through a gate with no multiplexer
between the pin and the flop. The window ring's gain is close to run 019's
(71,745 to 56,439 um2). The bank still misses the plan's 62% by 7.5 points,
or 92,000 um2 of cells.

Timing
------

.. list-table:: Final stage, the flow's own timing (slow corner, ``func``)
   :header-rows: 1

   * - Figure
     - Release
     - This run
   * - setup WNS
     - +0.195 ns
     - +0.064 ns
   * - hold, fast
     - +0.101 ns
     - +0.112 ns
   * - tree latency and skew
     - 1.133 to 1.394 ns, 0.261 ns
     - 1.207 to 1.501 ns, 0.293 ns

The worst path is the ring SRAM's read data into its wrapper's read
register, unchanged logic, whose launch leaf now lies 0.08 ns later in the
tree:

.. code-block:: text

   0.000    1.383 ^ u_wring/u_ring.g_256x64.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
   5.475    6.858 ^ u_wring/u_ring.g_256x64.u_macro/A_DOUT[13] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   0.000    7.137 ^ u_wring/u_ring.rdata[13]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
            0.064   slack (MET)

Checks
------

The Verilator bench passes all twelve runs at ``LANES`` 2, 4 and 5
(``bash scripts/run_bench.sh``, ``LANES=4`` and ``5``), and the four-state
bench passes all twelve at 2 (``tools/run_sim.sh``). The unit benches pass
(``make unit-benches``, 12 benches), and the bank, window ring and compare
benches also pass at ``LANES`` 4 and 5. The reset and window close checks
pass:

.. code-block:: text

   unit_benches: PASS 12 benches, 2 s
   reset_x: PASS control outputs known after a 200 ns reset, 1 s
   window_close: PASS worst 9 cycles from close_0 to u_integ.add (bound 10), 12303 windows and 535 full-bank bursts in 7 tests, 11 s

The sign-off's function checks of the bank were run twice with ``signoff
run signoff/l2trk_bank.toml --only design,bench,coverage,mutants -j 3``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - commit 22a629c, benches of the release
     - 98.7%
     - 97.2%
     - 83.3% (25 of 30), fail
     - 95% (19 of 20)
   * - commit 9c05399, with the compare bench
     - 99.0%
     - 97.7%
     - 86.7% (26 of 30), pass
     - 95% (19 of 20)

The bench's runs took 49 s together in the second run and 42 s in the first,
against the sign-off's guide of 40 s. The compare bench adds 2 us of
simulated time, so the rest is the top-level bench and the machine's load.

Mutants
-------

The draw on the changed RTL left five survivors. Two are the release's own
(the loop's extra idle read and the collar's BIST read compare), one is
``cn0_pipe`` without its reset, as in run 019, and two are in the window
ring's new text. The collar's read compare is now caught by
``tb/unit/bank_compare_tb.sv``, another bench of the bank. It writes each
background through the bank's BIST port and reads it back against its
complement, which must set all three fail bits. With the mutant applied by
hand, four of its 14 checks fail.

No input that the specification allows shows the other three:

* ``mstate == M_IDLE`` stuck at 1 in ``moment_start``. A new entry is
  fetched only once the previous one has started, so its data arrives in
  ``M_PH2`` or later and its squares take the next two cycles. It can
  therefore only be ready in ``M_PH4`` or ``M_IDLE``. A stop pulse of one
  cycle between the fetch and the data would let it start earlier, but the
  same pulse makes the unchanged design load an entry while its power
  register is in use, which its own assertion reports.
* ``stop`` stuck at 0 as the condition of the entry registers. The mutant
  differs only while ``stop`` is high with an entry in the moment unit. The
  bank's ``bist_en`` rises only after the top has stopped the samples and
  marched its own SRAMs, so the moment unit is idle by then and the entry
  registers hold their values either way. Everything then stays stopped
  until the next ``rst_core_n``.
* ``cn0_pipe`` without its reset. From a start of zeros it changes nothing,
  since ``cn0_pending`` is cleared in reset and empties the pipe within two
  cycles, long before the first epoch sample starts the observable engine.
  The prover did not decide it within its time.

Not run
-------

The top's flow, the whole sign-off of either level (timing with extracted
wires, DRC, LVS, power and IR), the flat timing, skew and IR checks,
equivalence, the scan shift and the march on the routed netlists, and the
memory fault check.
