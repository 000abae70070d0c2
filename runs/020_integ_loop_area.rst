Integrators and loop unit against the bank area budget
======================================================

The plan's bank area budget gives the integrators 96,000 um2 and the loop
unit 64,000 um2 of routed cells, against 113,300 and 85,500 in run 009.
This run records the RTL changes to both units, from commit 37074d2 to
commit 073e365, and their figures. The bank was synthesized, laid out to its
final stage and counted with ``make area`` in a separate clone with 2
threads. The reference is commit 73aa4bb (the RTL of run 013), built the
same way.

Integrators
-----------

The loop unit's read used a 12-way multiplexer over every accumulator group
and a 96-bit read register of its own. It now goes through the selection
multiplexer of the channel's squarer port, in a cycle without a product on
that port, and the loop unit loads its own registers from it. The read waits
six cycles at most (*Specification*, section Integrators), and products
never wait, so window close to integrator is unchanged.

Loop unit
---------

The loop unit's area by operator was taken with ``scripts/operator_area.py``,
which maps each operator to the slow library on its own. Its figures come
from another mapper than the flow's, so they compare operators and do not
add up to the unit's area in the flow.

.. list-table:: Loop unit by operator (um2, scripts/operator_area.py)
   :header-rows: 1

   * - Kind
     - 73aa4bb
     - 073e365
   * - flops
     - 25,886
     - 21,326
   * - adders
     - 19,626 (nine of 26 to 34 bits, two negations)
     - 10,175 (three of 26 to 34 bits)
   * - shifters
     - 16,496 (seven)
     - 7,803 (two)
   * - muxes
     - 16,472
     - 19,679
   * - other logic
     - 3,121
     - 6,038

The moment normalization's 64- and 48-bit shifters were the largest
operators, then the rate sums' four 32-bit adders and the divider's and
multiplier's own 34-bit adders. The changes, in the order of the commits:

* One rate adder takes the CORDIC's x step, the sign change of a negative
  IC and every rate sum. One step adder takes the multiply and divide steps,
  the divider's overflow check and ``|IE|``. The CORDIC's y adder also
  changes the sign of IS. One right shifter takes ``y >>> n``, ``m4 >> 2s``,
  ``m2 >> s`` and the three gain shifts, all by amounts from registers, so
  m2 is normalized while count times b is formed. The new F is kept in
  ``car_rate`` and ``op``, which removes ``freq_next``.
* The eight wide registers have a clock gate each, open only in the cycles
  in which they load, in place of their hold paths.
* ``car_rate`` starts from the new F and adds A, CAR_IF and ``e << KP`` in
  turn, which takes one source off the rate adder.

Results
-------

.. list-table:: Routed bank by unit (make area, final stage)
   :header-rows: 1

   * - Unit
     - Flops
     - Cells
     - Area (um2)
     - Budget (um2)
   * - integrators, 73aa4bb
     - 1,260
     - 4,589
     - 113,344
     - 96,000
   * - integrators, 073e365
     - 1,164
     - 3,533
     - 98,825
     -
   * - loop unit, 73aa4bb
     - 412
     - 6,945
     - 85,542
     - 64,000
   * - loop unit, 073e365
     - 380
     - 5,546
     - 71,417
     -
   * - bank, 73aa4bb
     - 5,818
     - 44,320
     - 723,325 (73.4%)
     - 584,000 (62%)
   * - bank, 073e365
     - 5,690
     - 41,711
     - 692,126 (70.9%)
     -

The bank's routed cells fell by 31,200 um2 to 70.9% of its core, with a
final setup slack of +0.155 ns, hold of +0.086 ns and a tree skew of 0.333 ns
(73aa4bb: +0.221 ns, +0.093 ns and 0.350 ns). Synthesis (``make
synth-bank``) puts the integrators at 74,865 um2 (89,680 before) and the
loop unit at 60,474 um2 without its two SRAMs (74,424 before). The units
that did not change moved by as much as 2,400 um2 with the new placement alone.

Both units miss their budgets, the integrators by 2,800 um2 and the loop
unit by 7,400. The integrators' 1,164 flops hold the two sets that the
specification defines and take 73,900 um2 by themselves. Of the loop unit's
380 flops, 80 are the read registers of its two SRAM wrappers, and most of
its remaining logic selects the operands and the next values of the
registers that the schedule shares between the CORDIC, the divider and the
multiplier.

Checks on commit 073e365
------------------------

The bench passed in Verilator at ``LANES`` = 2 and 4, and in the four-state
simulator at 2. At 5, eleven runs passed and ``ring+holds`` hit the
watchdog, as it does on commit 73aa4bb. The ring test reads the channels
beyond the bank's with a step of ``15 - BANK_CHANNELS``, which is 0 at 15
channels, so it never ends there. ``holds`` alone passed at 5. The unit
tests ``integ_tb`` and ``loop_tb`` passed at 2, 4 and 5, and the window close
and reset checks passed:

.. code-block:: text

   window_close: PASS worst 9 cycles from close_0 to u_integ.add (bound 10), 11508 windows and 544 full-bank bursts in 7 tests, 10 s
   reset_x: PASS control outputs known after a 200 ns reset, 1 s

The function checks of the bank (``signoff run signoff/l2trk_bank.toml
--only design,bench,coverage,mutants -j 2``, 17 minutes) passed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 361 s
   PASS  coverage     3 of 3 items passed, 369 s
   PASS  mutants      2 of 2 items passed, 1002 s
   SIGNOFF PARTIAL l2trk_bank (not signed off): 4 passed; not run: lock, gatesim, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - This run
   * - lines, branches
     - 98.3%, 96.0%
     - 98.6%, 96.5%
   * - mutants, all
     - 86.7%
     - 86.7% (26 of 30)
   * - mutants, control
     - 95%
     - 95% (19 of 20)

Of the 13 mutants drawn in the integrators and the loop unit, 11 were caught
and one was proved to change nothing. The one survivor is survivor 1 of run
012 (the loop state SRAM read at the register address in every idle cycle),
in code that this run did not change. The other four survivors are in the
bank controller and a BIST collar.

The top level, the flat timing, skew and IR checks, equivalence and the
gate-level simulations were not run.
