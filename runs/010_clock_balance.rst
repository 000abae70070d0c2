Bank clock balance and the flat checks
======================================

Flat skew failed at the slow corner in run 007: the banks' sinks came 0.06 to
0.12 ns early against the top's (level means 2.177 to 2.236 ns against
2.293), so the early bank SRAM clocks and the top's latest flops stood just
outside the 0.25 ns window. The top's tree balances each bank by its timing
view, and a view gives only the earliest and latest sink, without the 5%
derates. The bank's real mean insertion at the slow corner is 1.292 ns, while
the tree had no figure for it.

Fix
---

The top gets a stage after routing (``flow/balance.tcl``). It extracts the
routed top at the slow corner, times it from its netlist as the flat checks
do, and reads the top's mean sink arrival and each bank's clock pin arrival.
The bank's view step records the bank's mean sink arrival in the same way. A
buffer goes on a bank's clock pin if one of five sizes brings that bank
nearer the top's mean, and the changed nets are routed again.

Two earlier trials of the stage failed and shaped it. Timed on the layout
tool's own extraction and on late arrivals alone, it put in 0.13 to 0.24 ns
and the banks overshot (flat skew +0.258/-0.273 ns, 150 pins outside). Timed
on a session linked from the layout, whose names missed a thousand nets of
the parasitics, it passed flat skew by 3 ps but left the flat setup slack of
a scan input at -0.049 ns, because the port budgets count from the banks'
later registers.

.. code-block:: text

   balance: top sinks' mean arrival 2.290 ns
   balance: u_bank0 mean sink arrival 2.209 ns, 2.311 ns with {sg13g2_buf_8} (target 2.290)
   balance: u_bank1 mean sink arrival 2.186 ns, 2.291 ns with {sg13g2_buf_8} (target 2.290)
   balance: u_bank2 mean sink arrival 2.156 ns, 2.281 ns with {sg13g2_buf_4} (target 2.290)
   balance: u_bank3 mean sink arrival 2.209 ns, 2.312 ns with {sg13g2_buf_8} (target 2.290)

Results
-------

Flat checks on commit 5e3ae47 (own extraction of both levels):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 007
     - This run
   * - flat skew, slow
     - FAIL, +0.255/-0.263 ns, skew 0.518 ns
     - PASS, +0.210/-0.234 ns, skew 0.445 ns
   * - flat skew, fast
     - PASS, +0.121/-0.120 ns
     - PASS, +0.123/-0.133 ns
   * - flat setup, ``func`` slow
     - +0.116 ns
     - +0.016 ns
   * - flat hold, ``func`` fast
     - +0.063 ns
     - +0.055 ns
   * - bank level means, slow
     - 2.177 to 2.236 ns
     - 2.308 to 2.330 ns (top 2.293)

The worst flat setup path is the same as before, a scan input into the
first flop of a chain at the sample FIFO's synchronizer. Its input budget
counts from the mean clock arrival at the port registers, which the later
banks moved by about 0.1 ns. Hold into the banks is 0.055 ns at the fast
corner (a scan input into a bank's first chain flop).

The project's other own checks ran on the same build:

.. code-block:: text

   scan_shift: PASS 40 chains of 728 flops at most, 40 with their exact lengths, 1 s
   march: PASS 15 memories marched in 13302 core cycles, done, fail bits 000000000000000, 3 s
   reset_x: PASS control outputs known after a 200 ns reset, 0 s
   window_close: PASS worst 9 cycles from close_0 to u_integ.add (bound 10), 11508 windows and 497 full-bank bursts in 7 tests, 8 s

Each new check was seen to fail on a bad input: the march on a bank netlist
with the window ring's test data tied low and on the same input left open,
the window bound with a bound of 8 and with the integrator's add delayed by
two cycles, and the flat IR check on a cell voltage lowered past 2%, a clock
buffer's past 1.5%, a missing bank row and stale results. The flat IR check
needs a whole sign-off and is reported with run 011.
