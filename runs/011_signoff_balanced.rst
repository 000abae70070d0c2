Whole sign-off with the bank clock balance
==========================================

``make signoff`` ran on a clean clone of commit 5e3ae47 with 12 threads: both
levels from the RTL to GDS, the sign-off command on the bank and then the
top, and the project's own checks. It took 38 minutes. The clone had no
locked limits beside it, so lock was not applicable there. The bank's layout
is the same as in run 008, and the top now has the balance stage of run 010.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - IR drop
     - Power
     - Coverage, lines and branches
     - Mutants, all and control
   * - bank
     - SIGNOFF PASS, 28 checks
     - +0.235
     - +0.093
     - 0.029%
     - 32.1 mW
     - 98.3%, 96.0%
     - 86.7%, 90%
   * - top
     - SIGNOFF PASS, 30 checks
     - +0.075
     - +0.076
     - 0.77%
     - 138.8 mW with the banks
     - 98.7%, 96.4%
     - 90%, 95%

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS l2trk: 30 passed; not applicable: lock, frozen, rebuilt, faults

The project's own checks on the same build:

.. code-block:: text

   flat_timing: PASS func_slow setup 0.016 ns hold 0.204 ns
   flat_timing: PASS func_fast setup 1.931 ns hold 0.055 ns
   flat_timing: PASS shift_slow setup 17.696 ns hold 0.204 ns
   flat_timing: PASS shift_fast setup 22.034 ns hold 0.055 ns
   flat_skew: PASS func_slow target 2.318 ns, spread 0.234 ns, skew 0.445 ns, offsets +0.210/-0.234 ns, 25411 sinks
   flat_skew: PASS func_fast target 1.019 ns, spread 0.152 ns, skew 0.256 ns, offsets +0.123/-0.133 ns, 25411 sinks
   flat_ir: PASS at 1.25 x workload power, VDD 0.841 % (clock 0.841 %), VSS 0.967 % (clock 0.967 %), limits 2.0 % and 1.5 % at clock cells
   scan_shift: PASS 40 chains of 728 flops at most, 40 with their exact lengths
   march: PASS 15 memories marched in 13302 core cycles, done, fail bits 000000000000000
   reset_x: PASS control outputs known after a 200 ns reset
   window_close: PASS worst 9 cycles from close_0 to u_integ.add (bound 10), 11508 windows and 497 full-bank bursts in 7 tests
   check_floorplan: FAIL  utilization: 73.4% of the core, planned 62% within 3 points

The only miss is the bank's utilization (run 009), so ``make signoff`` ends
with an error at the floorplan check, as it must while that item is open.

The worst flat IR drop is 0.967% on VSS at a top clock buffer in the pocket,
against 2% and 1.5%. The top reports one voltage for each bank, at its
supply pins, and only ``u_bank1`` sees a real drop there (8.9 mV on VSS), so
the script also gives the figure with every bank fed at the top's worst drop
(1.003%), which it does not judge.

.. image:: pictures/l2trk_routed.png
   :alt: routed top with the four banks, the spine and the pocket
   :width: 400

.. image:: pictures/l2trk_bank_routed.png
   :alt: routed bank with its three SRAMs
   :width: 300
