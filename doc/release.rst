Release 1.0
===========

Release 1.0 of Rother-L2TRK is the block at commit c59098a: the L2
semi-codeless tracking engine with four banks of two lanes (24 channels) at
155 MHz in IHP SG13G2, as one hard block ``l2trk`` with its banks placed
inside it. It was built from a clean checkout with the locked limits beside
it by ``make signoff``, and judged by ``signoff run --release`` at both
levels (run 025 in ``runs/``).

The block is not signed off. ``make signoff`` gives SIGNOFF PASS at both
levels and every project check passes except the bank's utilization, which
is 71.1% against the plan's 62%.
``signoff run --release`` gives SIGNOFF PASS at both levels:

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l2trk: 31 passed; not applicable: frozen, rebuilt, faults

The utilization is the plan's own target, which the sign-off command does
not judge, so it stays open in ``signoff/pending`` and in the limitations
below.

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
     - Release 1.0 (run 025)
   * - setup, every mode and corner
     - slack 0 or more
     - +0.211 ns bank, +0.194 ns top, +0.158 ns flat
   * - hold, every mode and corner
     - slack 0 or more
     - +0.080 ns bank, +0.086 ns top, +0.063 ns flat
   * - setup and hold with each cell's static drop
     - slack 0 or more
     - +0.065 ns bank, +0.012 ns top and flat; hold +0.060 ns
   * - core clock skew, flat
     - 0.6 ns, every sink within 0.25 ns of one target
     - 0.422 ns, offsets +0.185/-0.237 ns (slow)
   * - static IR drop, flat, at 1.25 times workload power
     - 2%, and 1.5% at clock cells
     - 0.488% VDD, 0.485% VSS
   * - power at workload
     - (estimate)
     - 129.9 mW, each bank 29.9 mW
   * - bank utilization
     - 62%
     - 71.1% routed (open)
   * - cells
     - about 125,000
     - 146,901 (35,179 a bank, 6,185 at the top)
   * - DRC, LVS, antennas, router violations
     - none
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
     - both levels from the RTL to GDS under ``build/`` (about 4 minutes)
   * - ``make views``
     - every hand-off view of both levels under ``build/views/l2trk`` and
       ``build/views/l2trk_bank``, with ``manifest.csv``, and reads the
       top's back in the timer and KLayout
   * - ``make signoff``
     - the flow, the sign-off of both levels and the project's own checks
       (about 45 minutes at 14 threads)
   * - ``make integration-tables INTEGRATION_RUN=025``
     - the generated tables of the integration notes from that build

The views are those of *Integration notes*, section Hand-off views: GDS with
the kit's cells, SRAMs, fill cells and banks merged; a LEF abstract of class
``BLOCK``; Liberty in ``func`` and ``shift`` at the slow, typical and fast
corners; the routed netlist with and without supply pins; SPEF at the three
extraction corners; and the SDC of both modes. Nothing under ``build/`` is
committed, so the release is the commit, and ``make`` rebuilds it. At a
fixed thread count the build repeats exactly (``THREADS=14`` gave run 025).

Known limitations
-----------------

* The bank's utilization is 71.1% routed and 69.3% placed against the
  plan's 62% (``signoff/pending``). The bank holds 0.695 mm2 of cells in its
  fixed 1,025 by 1,220 um outline, of which the 5,691 scan flops take
  0.36 mm2. Two changes that would reach about 66% were measured and not
  taken, because each left mutants that no test at the ports reaches (runs
  019 and 021).
* The top's IR analysis loads each bank as one instance drawn on one line
  across its centre, so the tap currents and the top's drop are estimates.
  The flat IR check adds each bank's own drop and also judges every bank
  cell at the top's worst drop (0.533%).
* The flat clock skew at the slow corner leaves 0.013 ns to the 0.25 ns
  window, at the earliest sinks of ``u_bank2``.
* Timing with the drop keeps +0.012 ns at the top and flat. The flow's
  repairs aim at the drop before the north taps' combs (1.80%), which is
  more than the 0.97% that the block now has.
* Mutants that no port shows stand as survivors (runs 012 and 014). The
  march with a faulty SRAM runs in ``make bist-faults``, outside the
  sign-off's mutants check.
* The chip's grid must hold each tap at its nominal level. Its own drop at
  the taps comes on top of the block's.

Commit
------

The release is commit c59098a. The commits after it add its records and
documents, a fix to the tap table's threshold for no current (whose tables
come from run 025's build), and a change that shares the flow's repair step
and the comb's overlap test. A rebuild of both levels with that change at 14
threads gave DEFs identical to run 025's.
