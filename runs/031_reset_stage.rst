Reset stage in each bank
========================

In release 1.0 the core reset left the top's synchronizer ``u_rst_core`` as
one net to about 24,900 flops, about 5,700 of them in each bank. Its recovery
path was the worst setup path at every level with the supply drop (run 025).
Each bank now registers ``rst_core_n`` in a reset stage, one flop for each
lane, the controller, the squarer, the integrators, the window ring and the
loop unit. The BIST collars take the flop of the unit whose SRAM wrapper holds
them. With ``test_mode`` high the stage is bypassed. A bank therefore releases
its reset one ``clk_core`` cycle after the top.

Change
------

The stage is seven flops at ``LANES`` = 2, and synthesis keeps all seven
(the bank's netlist has ``stage_rst_n[0]`` to ``stage_rst_n[6]`` and one test
mux for each). Scan still reaches every flop. The floorplan check on the
routed bank gives ``scan: 0 flops or latches without scan``, and the stitcher
counts the stage flops among the flops that no chain may end on.

At the top every strobe into a bank comes from a tap register that
``core_rst_n`` clears (``tap_smp_valid``, ``tap_aid_valid``,
``tap_cfg_write``, ``tap_cfg_read``, ``tap_bist_en``). The taps hold 0 on
the top's first edge out of reset, which is the edge on which the bank's
stage still holds the bank. What a tap loads on that edge reaches the bank on
its first edge out of reset, and is taken. The sources behind the taps are
themselves cleared registers or logic of cleared registers (the fan-out's
``smp_valid``, the aiding queue's head, the ring node's request state and the
BIST controller's level enables), so the first strobe reaches a bank two or
more edges later. The top needed no change.

An assertion in the bank checks that no strobe (``smp_valid``,
``aid_valid``, ``cfg_write``, ``cfg_read``, a rising ``bist_en``) arrives
while the stage holds the bank. The new bench ``bank_reset_tb`` makes a
register write and read, a sample and an aiding message in the bank's first
cycle, checks that strobes one edge earlier are lost, checks the bypass in
test mode, and asserts the reset in the middle of samples and a register
read. It failed as intended on three bad inputs in scratch copies:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - stage two cycles deep
     - the bank's assertion fires at the first-cycle write; with assertions
       off, 12 first-cycle checks fail
   * - no stage (units on ``rst_core_n``)
     - 4 checks of the held edge fail (write answered, LOOP_CTRL, sample
       count, AID_CAR)
   * - bench without its pause of the assertions
     - the bank's assertion fires on the held edge

Results
-------

Commit 536c125, ``make flow THREADS=2``, then ``make area``, ``make
flat-timing`` and the checks below. The recovery figures of the bank come
from the timer on the bank's routed netlist and the flat checks' slow
extraction, with the bank's ``func`` constraints and recovery and removal
checks on. Release 1.0's bank was measured the same way from its build.

.. code-block:: text

   record: final wns_ns 0.087 tns_ns 0.000 hold_ns 0.083 utilization_pct 71.8 latency_ns 1.364-1.626 skew_ns 0.262
   area: cells 703383 um2 at final
   flat_timing: PASS func_slow setup 0.035 ns hold 0.283 ns (116 s)
   flat_timing: PASS func_fast setup 1.760 ns hold 0.053 ns (135 s)
   top-to-bank    1.421 ns  u_rst_core/stage[1]$_DFF_PN0_/Q -> u_bank0/stage_rst_n[3]$_DFF_PN0_/RESET_B

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - This run
   * - worst recovery, bank alone (slow, ``func``)
     - +0.510 ns, ``rst_core_n`` after its 3.1 ns budget to
       ``u_ctl/window_rejects[10]``
     - +0.971 ns, ``stage_rst_n[0]`` to
       ``g_lane[0].u_lane/g_slot[0].car_cycles_q[9]``
   * - worst recovery, flat without the drop
     - +1.234 ns, ``u_rst_core`` to ``u_bank0/u_ctl/window_rejects[10]``
     - +0.971 ns, ``u_bank0/stage_rst_n[0]`` to the same lane flop
   * - worst recovery from ``u_rst_core``, flat
     - +1.234 ns
     - +1.421 ns, to ``u_bank0/stage_rst_n[3]``
   * - removal, bank alone (slow)
     - +0.489 ns
     - +0.473 ns, at the stage flops
   * - setup, bank's flow (final)
     - +0.195 ns
     - +0.087 ns
   * - setup, flat (slow, ``func``)
     - +0.158 ns
     - +0.035 ns, ``u_bank3/u_loop/u_state`` read data
   * - bank cells, routed
     - 695,157 um2, 71.1%
     - 703,383 um2, 71.8%
   * - bank clock tree
     - 15,176 um2, latency 1.133 to 1.394 ns
     - 23,235 um2, latency 1.364 to 1.626 ns

The hop from ``u_rst_core`` into a bank now ends at seven flops, and it has
1.4 ns in hand. The recovery path inside the bank did not become short: the
stage flop of ``g_lane[0]`` reaches its lane through the mux and 13 buffers,
4.5 ns after the flop's output, most of them single-strength buffers in a chain that the repairs
built. That chain is the flow's buffering of reset nets, which this change
leaves alone. The tree builder also made the bank's clock tree 8,059 um2
larger with the same number of buffers (1,126 against 1,125) and about
0.23 ns more latency, which costs 0.7 points of utilization and 0.11 ns of
the bank's setup slack. The cause of that is not established. The tree
stage warned once of crosstalk on the loop unit's reset net (``_0840_``, the
stage mux's output), and no later stage repeated it.

Checks
------

.. code-block:: text

   signoff run signoff/l2trk_bank.toml --only design,bench,coverage,mutants -j 2
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed (note: the runs took 42 s in all)
   PASS  coverage     3 of 3 items passed (lines 98.7%, branches 96.7% by the top-level bench alone)
   PASS  mutants      2 of 2 items passed (all 83.3% and control 95.0% by the top-level bench alone)
   bash scripts/run_bench.sh: 12 of 12 BENCH PASS at LANES 2, 4 and 5
   tools/run_sim.sh (four states, LANES 2): 12 of 12 BENCH PASS
   unit_benches: bank_reset_tb passed, 37 checks; bank_tb passed, 477 checks
   reset_x: PASS control outputs known after a 200 ns reset
   scan_shift: PASS 40 chains of 713 flops at most, 40 with their exact lengths
   check_floorplan: l2trk_bank scan: 0 flops or latches without scan; l2trk PASSED
   check_floorplan: FAIL utilization: 71.8% of the core, planned 62% within 3 points (pending)

The bench runs took 42 s together while the layout ran beside them, over the
40 s that the sign-off asks; the new bench adds a few milliseconds.

The mutant draw of the bank changed with the new RTL. A stage flop stuck at
1 was drawn and caught. The clock gate mutant ``scan_en`` stuck at 1 at
``u_loop.u_arith_gate``, proved to change no output in run 025, now survives:
its proof from a start of zeros finds a difference in the first frame. The
likely cause is that the stage flops start at 0 there and hold the units in
reset, which the proof did not meet before. A second run of the mutants
check gave the same proof result. With the extra
benches the check passes, but by the top-level bench alone the bank catches
25 of 30 drawn mutants (83.3%), under the 26 that a release needs. This is
open.

Not run
-------

The whole sign-off of either level, the top's function checks, the timing
with the grid's drop (``make ir-timing``), flat skew and IR (``make flat``
stopped at the IR step, which needs a sign-off report of the bank), the march
and memory faults on the routed netlists, the window close check, equivalence
and the other unit benches.

After the merge
---------------

Merged with the other changes of release 1.1, the locked bank testbench
failed: ``LOOP_CTRL`` read 0 after reset. A two-state simulation starts the
stage flops at 0, so the units' reset never fell, and the registers that now
sit behind clock gates see no clock edge during reset. The stage therefore
holds the units' reset active high (``stage_rst``, inverted to each unit),
which maps to the same flop and inverter, so the reset falls with
``rst_core_n`` in every simulator. The bank testbench and every new bench of
the bank pass on that RTL. The names in the tables above are those of this
run's netlist (``stage_rst_n``).
