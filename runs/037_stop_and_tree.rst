Stop for the memory test, and the bank's clock tree
===================================================

Release 1.1 stopped the window ring and the loop unit by freezing them in
whatever cycle ``bist_en`` rose, while the SRAM reads already issued still
returned their data two cycles later and the collars blocked the functional
ports two cycles beyond the enable's fall. ``bank_closed_tb +test=stop``
failed on it (18 of 407 checks, run 034): ring entries and moment updates in
flight were lost. This run records the new rule, its review, the RTL that
builds it, and the layout runs that followed, each a bank flow at
``THREADS`` 4 to 8 in a scratch clone.

Rule and review
---------------

The rule is in the specification, section Stop and resume, and its sizing
in the plan, section Stop for the memory test (commit 5b24727). A stopped
unit starts no SRAM access, but every sequence it has started completes;
the collars take the enable only after a drain of 32 cycles. The top gets
``BIST_PAUSE``, which runs the same sequence at every level with no
operation. A review of the rule before the RTL found nine faults (findings
41 to 49 in ``doc/design_review.rst``). Four were serious: a pause of more
than 30 cycles drops samples, because the FIFO's write side sees reads three
sample clocks late; a bank's SRAM-backed registers were never answered
after its march; the march did not stop the aiding input; and the march
withdraws a word from ``meas_data``. The first three were fixed in the rule
and the RTL, the fourth is listed as the one exception to the output
handshake.

RTL
---

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 9202a89, f0ec555
     - bank: requests wait for grants, started sequences complete, the
       collars take the enable after 32 cycles and the units resume only once
       the functional port is open; SRAM-backed registers answer 0 from the
       march's first operation; assertions for a sample or aiding message
       while ``bist_en`` is high and for an operation before the collars are
       ready (fires 32 times on the bank's BIST bench with its old one-cycle
       wait)
   * - 9e23c57 to eefa1a5
     - top: the controller waits 40 cycles before a level's first
       operation, ``BIST_PAUSE``, and the clean stop of the fan-out, aiding
       input, formatter and output
   * - 4ad2832
     - every SRAM wrapper clocks its read register through a clock gate, so
       that the macro's output goes straight to the flops
   * - 1db4b17
     - the bank's reset stage holds the units' reset active low, so that the
       equivalence checker pairs it (its RTL jobs run with the control rule
       on, one with ``test_mode`` at 0 and one at 1)

``bank_closed_tb +test=stop`` passes with 407 checks and joins the bank's
sign-off. The bank's synthesis came to 32,628 cells and 674,835 um2 (run
036: 32,935 and 676,527), with 5,068 flops.

Clock tree
----------

The clock-gated read registers left synthesis smaller and the window ring's
read, the block's thinnest path, 0.13 ns better, but the bank routed at
66.4%. The tree builder had built the tree of buffers alone, with 130 of
size 16 in the upper levels, where release 1.1 used inverter pairs (522 of
size 4) and 23 buffers of size 16.

.. list-table::
   :header-rows: 1

   * - Bank flow
     - Tree cells
     - Clock buffers
     - Placed
     - Routed
     - Final setup
     - Tree skew
   * - run 036
     - all
     - 1,089
     - 63.8%
     - 65.6%
     - +0.132 ns
     - 0.309 ns
   * - new stop, no read gates
     - all
     - 1,108
     - 64.0%
     - 66.0%
     - +0.046 ns
     - 0.323 ns
   * - with the read gates
     - all
     - 1,213
     - 63.5%
     - 66.4%
     - +0.177 ns
     - 0.242 ns
   * - no buffers of size 8 and 16
     - list
     - 1,133
     - 63.5%
     - 65.5%
     - +0.129 ns
     - 0.412 ns
   * - no buffer of size 16
     - list
     - 994
     - 63.5%
     - 65.6%
     - +0.181 ns
     - 0.310 ns

Leaving out the size-8 buffer as well spread the bank's tree to 0.412 ns,
which the flat skew window cannot take. Commit cab88f5 therefore gives the
bank's tree builder every inverter and the buffers up to size 8. With the
equivalence change merged, the bank then routed at 65.5%, final setup
+0.137 ns and tree skew 0.314 ns (``make flow THREADS=8`` on main). The top's
tree keeps the builder's own choice.

Not judged here: these are single flow runs, and a change of a few cells
moves the bank's routed utilization by about 0.3 points. The release run
measures the result.
