Release 1.2
===========

Release 1.2 of Rother-L2TRK is the block at commit 543acd0: the L2
semi-codeless tracking engine with four banks of two lanes (24 channels) at
155 MHz in IHP SG13G2, as one hard block ``l2trk`` with its banks placed
inside it. It was built from a clean checkout with the locked limits beside
it by ``make signoff``, then judged by ``signoff run --release`` at both
levels (at 1f3b5ea, which adds only the run's figures to
``runs/signoff.csv``), and gave its views (run 039 in ``runs/``). Release
1.2 stops the units for the memory test without loss, brings the bank's
mutants to the release bar with the top-level bench alone, keeps release
1.1's area, and keeps release 1.1's flat skew margin. Run 038 first built
release 1.2 at e3c4b3f. Run 039 added the top's clock balance on extracted
trials and the bench's fixes, and changed no RTL.

``make signoff`` gives SIGNOFF PASS at both levels, and so does ``signoff
run --release``, where only the design's own bench counts for mutants and
nothing may be open:

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS l2trk: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS l2trk_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults (--release)
   SIGNOFF PASS l2trk: 31 passed; not applicable: frozen, rebuilt, faults (--release)

Every project check passes but ``check_floorplan``, on the bank's
utilization (65.5% against 62%). The block is therefore not signed off, and
the item stands in ``signoff/pending``. Three well-founded attempts
(release 1.0's closure, the area runs 018 to 021, release 1.1) have missed
62%, and this release keeps release 1.1's figure.

What changed from release 1.1
-----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Run
   * - Raising ``bist_en`` stops a bank's units at a clean boundary: a
       stopped unit starts no SRAM access, and every sequence it has started
       completes. The collars take the enable only after a drain of 32
       cycles, and the units go on once the functional port is open again.
       After a march, SRAM-backed registers answer 0 at once. Assertions
       flag a sample or aiding message while ``bist_en`` is high and an
       operation before the collars are ready.
     - ``bank_closed_tb +test=stop`` failed (18 of 407 checks): a
       ``bist_en`` pulse without an operation lost ring entries and moment
       updates in flight
     - 037
   * - The top's BIST controller waits 40 cycles before a level's first
       operation. ``BIST_PAUSE`` (0x0007) stops tracking for N cycles with
       ``bist_en`` high at every SRAM and no operation. The fan-out, aiding
       input, formatter and output stop at a clean boundary, and the march
       also stops the aiding input.
     - the same rule at the top, testable from the chip's ports; review
       findings 41 to 49
     - 037
   * - Each SRAM wrapper clocks its read register through a clock gate.
     - The macro's output goes straight to the flops, which takes the
       enable multiplexer off the window ring's read, the block's slowest
       path, and lowers the bank's power.
     - 037
   * - The bank's tree builder uses every inverter and the buffers up to
       size 8.
     - With the read gates it built the upper levels of 130 buffers of size
       16 and the bank routed at 66.4%.
     - 037
   * - The bank's reset stage holds the units' reset active low, and the
       bank's RTL equivalence jobs run with the checker's control rule on,
       one with ``test_mode`` at 0 and one at 1.
     - The checker can pair the stage's flops with their registers, so the
       bank's RTL jobs judge glitches on clocks and clears again.
     - 038
   * - The top-level bench gains the pause test (``+test=bist+pause``) and a
       check of the closed set words at the epoch sample
       (``+test=reset_ring+closed_set``). The bank's benches wait 40 cycles
       before the first BIST operation and pulse the reset twice.
     - the bank's mutants at the release bar with the top-level bench alone
     - 038
   * - The top's clock balance after routing works from the banks' sinks
       for the edge at each bank's clock pin, and tries resizes and moves of
       the clock cells near the banks, each routed, extracted and timed.
     - The flat skew window at the slow corner had shrunk from 0.043 ns to
       0.029 ns: the banks were 0.069 ns apart, and the stage put them
       about 0.05 ns earlier than they were. It is 0.050 ns now.
     - 039
   * - The bench's ``early_epoch`` test loads the weight-table entries of
       every later pass before its epoch.
     - At ``LANES`` = 5 the four-state simulator fired 438 assertions on
       unknown weights from entries that were never loaded; every run now
       passes at ``LANES`` 2, 4 and 5 in both simulators.
     - 039
   * - The bench gains a ``moments`` test (read entry behind older dumps,
       m2 over 2^16) and non-zero cn0 values in ``irregular``.
     - the top's mutants 2, 105 and 108 of run 038; the top now catches 27
       of 30 and 16 of 20
     - 039

The specification, interface, plan, register inventory and review table
(findings 41 to 49) follow the design.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL of both levels, one module per file
     - ``rtl/``, ``LANES`` in ``rtl/l2trk_pkg.sv``
   * - testbench, reference model and unit testbenches
     - ``tb/``, ``tests/cases/``
   * - constraints of both modes
     - ``constraints/``
   * - synthesis, floorplan, grid, scan, placement, clock tree, routing,
       balance and final stages
     - ``flow/``, with the tools' own scripts in ``tools/``
   * - sign-off configurations, limits and the pending list
     - ``signoff/``
   * - the project's own checks
     - ``scripts/``
   * - specification, interface, plan, integration notes, register
       inventory, review table and this note
     - ``doc/``
   * - run records and layout pictures
     - ``runs/``

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1 (run 036)
     - Release 1.2 (run 039)
   * - setup, every mode and corner
     - slack 0 or more
     - +0.158 ns bank, +0.261 ns top, +0.121 ns flat
     - +0.205 ns bank, +0.436 ns top, +0.130 ns flat
   * - hold, every mode and corner
     - slack 0 or more
     - +0.084 ns bank, +0.099 ns top, +0.065 ns flat
     - +0.106 ns bank, +0.105 ns top, +0.082 ns flat
   * - setup and hold with each cell's static drop
     - slack 0 or more
     - +0.021 ns bank, +0.114 ns top, +0.021 ns flat; hold +0.063 ns
     - +0.036 ns bank, +0.310 ns top, +0.036 ns flat; hold +0.080 ns
   * - core clock skew, flat
     - 0.6 ns, every sink within 0.25 ns of one target
     - 0.399 ns, offsets +0.207/-0.192 ns (slow)
     - 0.391 ns, offsets +0.190/-0.200 ns (slow)
   * - static IR drop, flat, at 1.25 times workload power
     - 2%, and 1.5% at clock cells
     - 0.424% VDD, 0.437% VSS
     - 0.377% VDD, 0.380% VSS
   * - power at workload
     - (estimate)
     - 105.4 mW, each bank 23.8 mW
     - 98.3 mW, each bank 22.3 mW
   * - bank utilization
     - 62%
     - 65.6% routed, 63.8% placed (open)
     - 65.5% routed, 63.5% placed (open)
   * - cells
     - about 125,000
     - 137,736 (32,932 a bank, 6,889 at the top)
     - 136,844 (32,598 a bank, 6,452 at the top)
   * - bank mutants, the top-level bench alone
     - 26 of 30 and 14 of 20
     - 23 of 30 and 18 of 20
     - 26 of 30 and 17 of 20
   * - top mutants
     - 26 of 30 and 14 of 20
     - 26 of 30 and 17 of 20
     - 27 of 30 and 16 of 20
   * - DRC, LVS, antennas, router violations
     - none
     - none at both levels
     - none at both levels

Building the views
------------------

You need the tools in ``tools/README.rst``, the kit in
``$PDK_ROOT/ihp-sg13g2`` and the OpenROAD flow's platform files. From a
clean checkout:

.. list-table::
   :header-rows: 1

   * - Command
     - Builds
   * - ``make flow``
     - both levels from the RTL to GDS under ``build/`` (about 5 minutes)
   * - ``make views``
     - every hand-off view of both levels under ``build/views/l2trk`` and
       ``build/views/l2trk_bank``, with ``manifest.csv``, and reads the
       top's back in the timer and KLayout
   * - ``make signoff``
     - the flow, the sign-off of both levels and the project's own checks
       (about 45 minutes at 14 threads)
   * - ``make integration-tables INTEGRATION_RUN=039``
     - the generated tables of the integration notes from that build

The views are those of *Integration notes*, section Hand-off views: GDS with
the kit's cells, SRAMs, fill cells and banks merged; a LEF abstract of class
``BLOCK``; Liberty in ``func`` and ``shift`` at the slow, typical and fast
corners; the routed netlist with and without supply pins; SPEF at the three
extraction corners; and the SDC of both modes. Nothing under ``build/`` is
committed, so the release is the commit, and ``make`` rebuilds it. At a
fixed thread count the build repeats exactly (``THREADS=8`` gave run 039,
with the same layouts as a build of b71b372 in another checkout, and the
bank's the same as run 038's).

Known limitations
-----------------

* The bank's utilization is 65.5% routed and 63.5% placed against the
  plan's 62% (``signoff/pending``). The bank holds 0.627 mm2 of cells in its
  fixed 1,025 by 1,220 um outline, 0.043 mm2 more than 62% leaves beside its
  SRAMs. Its 5,068 scan flops take 0.32 mm2. Three attempts (release 1.0's
  closure, the area runs 018 to 021, release 1.1) have missed 62%.
* The bank meets its mutant bar exactly with the top-level bench alone.
  The top's survivor 109 can be shown by a sketched test that is not
  written, and one case of the top's survivor 93 was not simulated
  (run 039).
* A pause of more than 30 cycles at the full sample rate drops samples,
  counted in ``SMP_DROPS``, because the FIFO's write side sees reads three
  sample clocks late (finding 41).
* The start of the march withdraws a word from ``meas_data`` that has not
  moved, the one exception to the output handshake (finding 44).
* The equivalence job of the top's RTL judges no glitches on clocks and
  clears. With the control rule on it ends undecided on the three clocks
  and on the synchronizers that reset to 1 (``tools/README.rst``).
* The top's own core sinks spread 0.168 ns at their midpoints, over the
  plan's 0.14 ns budget, and bound the flat skew window, which keeps
  0.050 ns at the slow corner. Setup with the grid's drop leaves +0.036 ns
  in the bank and flat, on the controller's observable step.
* The bench's runs take 52 to 56 s together in the sign-off, over its 40 s
  guide.
* The top's IR analysis loads each bank as one instance drawn on one line
  across its centre, so the tap currents and the top's drop are estimates.
  The flat IR check adds each bank's own drop.
* The chip's grid must hold each tap at its nominal level. Its own drop at
  the taps comes on top of the block's.

Release 1.1 and 1.0
-------------------

Release 1.1 is commit 232fea1 (run 036). It took the bank from 71.1% to 65.6%
of its core and gave SIGNOFF OPEN at both levels on the bank's mutants.
Release 1.0 is commit c59098a (run 025). It gave SIGNOFF PASS at both levels
in ``make signoff`` and in ``signoff run --release``, with the bank at 71.1%
of its core.

Commit
------

The release is commit 543acd0, which run 039 built from a clean clone. The
commits after it add its records and documents (the run record, the README,
this note, the plan's skew table, the integration tables, the sign-off
figures, the tools' notes and the layout picture, and a pending row) and
change no RTL, constraint, flow or configuration file. One changes the
bench: 23f5d26 has the tracking test load its weight-table entries through
the task that ``early_epoch`` uses. The ring traffic and checks are the
same (the same log but for two print lines, at ``LANES`` 2, 4 and 5), and
CI's function sign-off of both levels ran on it (run 039).
