Releases
========

Rother-L2TRK is the L2 semi-codeless tracking engine with four banks of two
lanes (24 channels) at 155 MHz in IHP SG13G2, delivered as one hard block
``l2trk`` with its banks placed inside it. Each release below was built
from a clean checkout of its commit with the locked limits beside it by
``make signoff``, then judged by ``signoff run --release`` at both levels.
Nothing under ``build/`` is committed, so a release is its commit, and
``make`` rebuilds it.

Release 1.5.1
-------------

Release 1.5.1 is at commit 6e0e660 (run 044). It mends the window ring at
``LANES`` = 3 to 5 and keeps release 1.5's logic, netlists and layout at
``LANES`` = 2.

* At 3 lanes and more the moment unit's fetch goes ahead of the staging
  queue's writes into the ring. Before, the writes of a full-bank burst
  held the fetch back by up to ``3*LANES`` cycles. At ``LANES`` = 3, with
  every channel of a bank in step at the highest code rate, the ring's
  backlog grew, the loop unit became ready up to 50 samples after its
  rate sample, and records were wrong (review finding 70). At ``LANES`` = 5 the loop unit was ready one
  cycle before its rate sample in the worst phase of the bursts, and it is
  now ready at least 6 cycles before.
* The specification gives the moment unit's load at every ``LANES``.

The RTL at ``LANES`` = 2 is equivalent to release 1.5's netlists (``make
equivalence-reference``), and a clean build reproduced release 1.5's DEF
and netlists at both levels, so every layout figure is release 1.5's (run
043). Run 044 signed that layout off again with the new RTL and bench:
SIGNOFF PASS at both levels (bank 29 passed, top 30), and ``signoff run
--release`` passes at both (bank 30, top 31). Every one of the project's
own checks gives release 1.5's figures and passes but the bank's
utilization (65.14%). The new test ``window_loops`` fails at ``LANES`` = 3
on release 1.5 and passes at 2 to 5. The bench passes at ``LANES`` 2 to 5
in both simulators.

Release 1.5
-----------

Release 1.5 is at commit cff71c5 (run 043). It keeps both repairs of
release 1.4 and takes the bank's area back under release 1.3's. Both
levels were laid out again.

* The hold of context writes has one entry at ``LANES`` = 2 and two at 3
  to 5. At two lanes the last observable word leaves less than one ring
  frame after the epoch sample, so a second held write can reach a bank in
  the window only during a stop for the memory test. It then waits, its
  frame gets status 2, and it is carried out as sent (*Interface*, Bank
  ports). Release 1.4's second entry at two lanes only answered such a
  write earlier.
* The bank is synthesized at high effort, which builds at the default
  effort as well and keeps the better. The bank's cells take 0.622 mm2
  (release 1.4: 0.634 mm2).
* The top's setup repair keeps 0.25 ns in hand (0.1 ns before), because
  the flat run times paths from a bank's outputs up to 0.21 ns worse than
  the top's own view.

The sign-off gives SIGNOFF PASS at both levels, and ``signoff run
--release`` passes at both (bank 30 passed, top 31 passed). Every one of the project's
own checks passes but the bank's utilization, now 65.14% (release 1.4:
66.06%, release 1.3: 65.73%). Flat hold (+0.074 ns) and setup with the
grid's drop (+0.069 ns flat, +0.115 ns in the bank) are above release
1.3's. Flat setup (+0.125 ns against +0.142 ns) and the flat skew window
(0.028 ns against 0.036 ns) stay below release 1.3's (run 043,
``signoff/pending``). ``held_writes`` follows the entry count and fails on
the RTL of releases 1.3.1 and 1.4. The bench passes at ``LANES`` 2, 4 and
5 in the four-state simulator and at 2 in Verilator.

The floorplan stage placed the top's pins anew for the new netlist, so the
pin table of the integration notes was generated again from this build,
and ``clk_core`` comes in on Metal5 again.

Release 1.4
-----------

Release 1.4 is at commit 2e8d5c8 (run 042). It mends two faults of the
bank that lost or corrupted data with legal input, and its base holds the
change of release 1.3.1. Both levels were laid out again.

* A register write to a channel's context that arrives while the bank
  sends its observables is held. The hold now has two entries, so both
  held writes that can reach a bank in one observable window are accepted
  at once and answered within 24 cycles. Before, a second held write
  waited without bound and then took its address and data from request
  registers that a later request had overwritten (review finding 64).
* The ring node keeps a bank request that times out in progress. It starts
  no request to that bank until the late answer comes, gives that bank's
  frames status 0 meanwhile, and takes only the addressed bank's answer.
  Status 1 therefore means that the request was carried out as sent.
* A loop update uses both rates of exactly one aiding message. Before, it
  could take the carrier rate of one message and the code rate of another
  (finding 65).
* The start of the memory test keeps a held word on ``meas_data`` until it
  moves (finding 44), now in the base RTL.

``make signoff`` gives SIGNOFF PASS at both levels, and ``signoff run
--release`` passes at both. Every one of the project's own checks passes
but the bank's utilization (66.06%). The margins of release 1.3 are not
held: setup with the drop is +0.002 ns, the flat skew window leaves 0.006
ns, flat setup is +0.086 ns and flat hold +0.056 ns (run 042,
``signoff/pending``). The new tests ``held_writes`` and ``rates_pair`` of
the top-level bench, the ring node's unit bench and the bank's sweep
``bank_rates_tb`` fail on the RTL before the fix and pass on release 1.4 at
``LANES`` 2, 4 and 5 in both simulators.

The floorplan stage placed the top's pins anew for the new netlist. Against
release 1.3, 12 of the 25 rows of the pin table in the integration notes
moved, by up to 35 um along their edges, and ``clk_core`` comes in on
Metal3 instead of Metal5.

Release 1.3.1
-------------

Release 1.3.1 is a metal-only revision of release 1.3, at commit 32ac486
(run 041). It mends review finding 44: the start of the memory test no
longer withdraws a word from ``meas_data`` that has not moved. The word
stays valid until ``meas_ready`` takes it, and no word follows until the
next core reset, so the output handshake has no exception. Its base masks
are release 1.3's: the outline, pins, placement, cells and clock tree are
the same, and only wires and vias below TopMetal1 change.

The RTL and bench changes stand as ``eco/finding44.patch``, which make
applies to a copy of the committed sources under ``build/eco/src``, so that
the base's sources stay as they are and ``make flow`` rebuilds release
1.3's layout. ``flow/eco.tcl`` then applies ``eco/finding44.tcl`` to the
routed top: the new next state of ``u_meas.meas_valid``, derived from the
resynthesised RTL, on a NOR2 with an inverted input, a NOR2 and an inverter
of the nearest spare cluster, 82 to 93 um from the register. It destroys
the wires of the eight touched nets, routes them again and fails on any
added, removed, resized or moved cell, router violation or antenna. The
bank is release 1.3's.

``make signoff`` at the revision's commit rebuilds the base, applies the
stage, and signs off the bank and the revised top with
``signoff/l2trk_eco.toml``, whose ``[frozen]`` table keeps the ports, pins,
pin order, outline, placement, base layers and clock tree of release 1.3's
routed top, and every wire on TopMetal1 and TopMetal2:

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS l2trk-eco: 31 passed; not applicable: rebuilt, faults, record
   frozen: 0 cells added, removed, resized or moved, 9 nets rerouted

``signoff run --release`` passes at the revised top:

.. code-block:: text

   SIGNOFF PASS l2trk-eco: 32 passed; not applicable: rebuilt, faults (--release)
   SIGNOFF PASS l2trk_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults (--release, at 32ac486)

The project's own checks run on the revision in the patched copy and pass
but the bank's utilization, as at release 1.3. The top-level bench holds a
word across the start of the march, releases it in the cycle in which the
stop takes effect and one cycle before and after, resets the core with a
word held, and starts the march during a pause; it fails on release 1.3's
RTL (``make eco-test-base``) and passes on the revised RTL at ``LANES`` 2,
4 and 5 in both simulators and on the revised routed netlist (the
sign-off's gate-level runs). The revised netlist is equivalent to the
resynthesised RTL register by register (``make equivalence-eco``).

.. list-table::
   :header-rows: 1

   * - Touched path
     - Before
     - After
   * - ``meas_ready`` into ``u_meas.meas_valid``, setup (slow)
     - +2.187 ns
     - +1.720 ns
   * - into ``u_meas.meas_valid``, hold (fast)
     - +0.191 ns
     - +0.236 ns
   * - ``meas_valid`` out against its 3.2 ns budget, setup
     - +2.261 ns
     - +2.213 ns
   * - ``meas_valid`` out, hold
     - +0.104 ns
     - +0.119 ns

From release 1.4 on, the base holds this change in its RTL. The stage, its
patches, its design description and its sign-off configuration stay in
``eco/`` outside the build and CI (``eco/eco.tcl``, ``eco/finding44.tcl``,
``eco/finding44.patch``, ``eco/l2trk_eco.json``, ``eco/l2trk_eco.toml``).
They run as described here at commits 32ac486 to 1edd954, where the stage
is ``flow/eco.tcl`` and ``make signoff`` applies it.

The hand-off views of the revision (``make eco-views``) equal release
1.3's in outline and pins, since the frozen check keeps both.

Release 1.3
-----------

Release 1.3 is commit ce4a24b (run 040). It adds spare cells for
metal-only changes to both levels: 9 clusters in each bank and 24 at the
top, each with two inverters, a NAND2 and a NOR2 with and without an
inverted input, an AND-OR and an OR-AND gate, a 2:1 mux, a buffer, a scan
flop with reset and a clock gate (``doc/plan.rst``, section Spare cells).
The RTL is release 1.2's but for the start of the bank's port assertions
(which synthesis drops).

``make signoff-base`` at the revision's commit builds release 1.3 in the
same way; run 040 ran ``make signoff`` at release 1.3's own commit:

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS l2trk: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run --release``, where only the design's own bench counts for
mutants and nothing may be open, passes at both levels (the bank's
mutants 26 of 30 and 17 of 20 by the top-level bench alone):

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults (--release)
   SIGNOFF PASS l2trk: 31 passed; not applicable: frozen, rebuilt, faults (--release)

Every project check passes but ``check_floorplan`` on the bank's
utilization (65.73% against 62%, the spares 0.16 points of it). Release
1.2's margins of flat skew and flat hold are not held: the window leaves
0.036 ns at the slow corner (0.050 ns at release 1.2) and flat hold is
+0.069 ns (+0.082 ns). Setup with the grid's drop improved to +0.051 ns in
the bank and flat (+0.036 ns). The three items stand in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Run
   * - Spare cells in both levels, do-not-touch, inputs tied, outputs open;
       the bank's placed after its tree, the top's flops sinks of its tree
       and in its chains; no chain ends on a spare flop
     - a fault found after tapeout could only be mended by new base masks
     - 040
   * - ``check_floorplan`` rule ``spares``: mix, ties, loads, clock, scan
       enable and reach of every cluster
     - the plan's figures, checked on the routed levels
     - 040
   * - Equivalence takes unused spares off the routed netlist's copy and
       bypasses unused spare flops in their chains
     - the spare flops have no partner in the synthesized netlist
     - 040
   * - The bank's port assertions start after a reset of two clock edges
     - a gate-level run of the top from a random start fired one 7 ns in
     - 040

Release 1.2 and earlier
-----------------------

Release 1.2 is commit 543acd0 (run 039): the stop for the memory test
without loss, the bank's mutants at the release bar and the top's clock
balance on extracted trials, with SIGNOFF PASS at both levels in ``make
signoff`` and ``--release`` and only the bank's utilization (65.5%) open.
Release 1.1 is commit 232fea1 (run 036). It took the bank from 71.1% to
65.6% of its core and gave SIGNOFF OPEN at both levels on the bank's
mutants. Release 1.0 is commit c59098a (run 025). It gave SIGNOFF PASS at
both levels with the bank at 71.1% of its core. Each stays buildable from
its commit.

Known limitations
-----------------

* The bank's utilization, 65.14% routed and 63.1% placed against 62%.
* The flat skew window leaves 0.028 ns at the slow corner (release 1.3:
  0.036 ns) and flat setup is +0.125 ns (release 1.3: +0.142 ns), on the
  ring node's read data from a bank's answer.
* A spare flop used later has no reset in the base, and the plan's rule
  for giving it one is untried. The bank's spare flops stand up to 171 um
  from their clusters.
* A pause of more than 30 cycles at the full sample rate drops samples,
  counted in ``SMP_DROPS`` (finding 41).
* The equivalence job of the top's RTL judges no glitches on clocks and
  clears (``tools/README.rst``).
* The bench's runs take 100 s (bank) and 89 s (top) together in
  the sign-off on a loaded machine, over its 40 s guide.
* The top's IR analysis loads each bank as one instance drawn on one line
  across its centre; the flat IR check adds each bank's own drop. The
  chip's grid must hold each tap at its nominal level.

Commits
-------

Release 1.5.1 is commit 6e0e660, signed off by run 044 on a clean clone
whose build equals run 043's layout. Release 1.5 is commit cff71c5, built
by run 043 from a clean clone. The
commits after it add the run's figures to ``runs/signoff.csv``, its record,
pictures and documents; the release runs compared against those figures.
Release 1.4 is commit 2e8d5c8 (run 042), release 1.3 commit ce4a24b and
release 1.3.1 commit 32ac486 (runs 040 and 041).
