Release 1.1
===========

Release 1.1 of Rother-L2TRK is the block at commit 232fea1: the L2
semi-codeless tracking engine with four banks of two lanes (24 channels) at
155 MHz in IHP SG13G2, as one hard block ``l2trk`` with its banks placed
inside it. It was built from a clean checkout of 03323cf with the locked
limits beside it by ``make signoff``; at 232fea1, which changes only the
equivalence job's settings, that build then passed ``make equivalence``,
was judged by ``signoff run --release`` at both levels and gave its views
(run 036 in ``runs/``). Release 1.1 recovers the bank's area: the bank
routes at 65.6% of its core, against 71.1% in release 1.0. Run 035 built the
same RTL at 4953359, before the flow removed the buffers that its repairs
leave without loads.

The block is not signed off. ``make signoff`` gives SIGNOFF OPEN at both
levels, on the bank's mutants check alone:

.. code-block:: text

   SIGNOFF OPEN l2trk_bank (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN l2trk (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

``signoff run --release``, where only the design's own bench counts for
mutants and nothing may be open, fails at both levels on the same item:

.. code-block:: text

   SIGNOFF FAIL l2trk_bank (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL l2trk (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Every item that is open stands in ``signoff/pending`` and in the
limitations below.

What changed from release 1.0
-----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Run
   * - The integrators keep one set of accumulators a channel at ``LANES`` =
       2, and a copy sequencer writes the closed set into loop state words
       24 to 35 after each epoch sample, where the loop unit reads it. The
       squarer holds three dumps a lane, and the moment unit holds off the
       loop state during the copies.
     - 33,400 um2 of the bank's routed cells
     - 032
   * - The bank controller's register groups load through clock gates, and
       its observable step uses a 32 by 4 product. The window ring forms its
       moments on one 11 by 11 multiplier, with a clock gate a staging entry.
     - 19,100 um2
     - 027
   * - The lane writes its context back one cycle after the proc, without
       the pure delay stage; the controller counts the samples that a context
       shows one cycle earlier.
     - 14,200 um2
     - 028
   * - The squarer registers the taken scaled values and squares them into
       the products in the next cycle.
     - 3,100 um2
     - 026
   * - The repairs aim at the present worst drop (a table of the drop map),
       ties are given to their loads before placement, the bank's repairs
       give spare slack back as area, and synthesis builds timed fanout
       trees.
     - 7,000 to 9,000 um2
     - 029, 033
   * - Each bank registers its core reset in a stage flop a unit, released
       one ``clk_core`` cycle after the top; ``test_mode`` bypasses it.
     - The core reset's recovery path was the worst setup path at every
       level with the drop (+0.012 ns); it now has +1.2 ns.
     - 031
   * - A bank's window ring and loop unit stay stopped from the march's first
       operation to the next core reset.
     - The specification says so, and the units resumed when ``bist_en``
       fell (found by a new bench of the bank).
     - 030
   * - The flow removes buffers and inverters that a repair leaves without
       a load, and the bank's equivalence job of the RTL runs without the
       checker's rule against glitches on clocks and clears.
     - The unloaded cells' nets had no parasitics, which stopped the flat
       timing check, the views and the integration tables (run 035); the
       rule found no partner for the reset stage flops, and the job gave no
       answer.
     - 036
   * - A bank unit turns its checks on only after a reset that held over a
       clock edge.
     - A reset stage flop that starts at 1 gave one unit a one-edge reset at
       power-up, and its checks then saw neighbours that were never reset.
     - 035
   * - Six benches of the bank at its ports (corner cases, collar compares,
       write races, reset release, closed set copies), and ``check_floorplan``
       holds the bank's utilization to 62% at most.
     - Tests for the mutants that the changes left, and for behaviour that
       the top-level bench does not reach.
     - 030 to 034

The testbench of release 1.0 is locked and unchanged. The specification,
interface, plan, register inventory, integration notes and review table
(findings 29 to 40) follow the design.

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
     - Release 1.1 (run 036)
   * - setup, every mode and corner
     - slack 0 or more
     - +0.211 ns bank, +0.194 ns top, +0.158 ns flat
     - +0.158 ns bank, +0.261 ns top, +0.121 ns flat
   * - hold, every mode and corner
     - slack 0 or more
     - +0.080 ns bank, +0.086 ns top, +0.063 ns flat
     - +0.084 ns bank, +0.099 ns top, +0.065 ns flat
   * - setup and hold with each cell's static drop
     - slack 0 or more
     - +0.065 ns bank, +0.012 ns top and flat; hold +0.060 ns
     - +0.021 ns bank, +0.114 ns top, +0.021 ns flat; hold +0.063 ns
   * - core clock skew, flat
     - 0.6 ns, every sink within 0.25 ns of one target
     - 0.422 ns, offsets +0.185/-0.237 ns (slow)
     - 0.399 ns, offsets +0.207/-0.192 ns (slow)
   * - static IR drop, flat, at 1.25 times workload power
     - 2%, and 1.5% at clock cells
     - 0.488% VDD, 0.485% VSS
     - 0.424% VDD, 0.437% VSS
   * - power at workload
     - (estimate)
     - 129.9 mW, each bank 29.9 mW
     - 105.4 mW, each bank 23.8 mW
   * - bank utilization
     - 62%
     - 71.1% routed, 69.3% placed
     - 65.6% routed, 63.8% placed (open)
   * - cells
     - about 125,000
     - 146,901 (35,179 a bank, 6,185 at the top)
     - 137,736 (32,932 a bank, 6,889 at the top)
   * - bank mutants, all benches and the top-level bench alone
     - 26 of 30
     - 27 and 26 of 30
     - 25 and 23 of 30 (open)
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
   * - ``make integration-tables INTEGRATION_RUN=036``
     - the generated tables of the integration notes from that build

The views are those of *Integration notes*, section Hand-off views: GDS with
the kit's cells, SRAMs, fill cells and banks merged; a LEF abstract of class
``BLOCK``; Liberty in ``func`` and ``shift`` at the slow, typical and fast
corners; the routed netlist with and without supply pins; SPEF at the three
extraction corners; and the SDC of both modes. Nothing under ``build/`` is
committed, so the release is the commit, and ``make`` rebuilds it. At a
fixed thread count the build repeats exactly (``THREADS=6`` gave run 036;
builds of 4953359 at 14 and at 6 threads gave the same layouts).

Known limitations
-----------------

* The bank's utilization is 65.6% routed and 63.8% placed against the
  plan's 62% (``signoff/pending``). The bank holds 0.628 mm2 of cells in its
  fixed 1,025 by 1,220 um outline, 0.044 mm2 more than 62% leaves beside its
  SRAMs. Its 5,060 scan flops take 0.32 mm2. The lanes keep their context
  read port, because the observable engine reads it in back-to-back cycles
  (run 028).
* The bank's mutants check catches 25 of 30 with all its benches and 23 of
  30 with the top-level bench alone, against 26. The survivors are redundant
  logic, a reset-less pipe that empties before any read, and three mutants
  that act only while the units are stopped for the memory test; the runs
  give the argument for each. So the release runs fail on the bank's
  mutants.
* A ``bist_en`` pulse without a memory test operation loses ring entries and
  moment updates in flight. The chip's march never does this, and a core
  reset must follow any use of ``bist_en``.
* The equivalence jobs of the RTL do not judge glitches on clocks and
  clears, at the top and in the bank (``tools/README.rst``).
* Setup with the grid's static drop leaves +0.021 ns in the bank and flat,
  on the window ring SRAM's read data into its register.
* The top's IR analysis loads each bank as one instance drawn on one line
  across its centre, so the tap currents and the top's drop are estimates.
  The flat IR check adds each bank's own drop and also judges every bank
  cell at the top's worst drop (0.472%).
* The flat clock skew at the slow corner leaves 0.043 ns to the 0.25 ns
  window.
* The chip's grid must hold each tap at its nominal level. Its own drop at
  the taps comes on top of the block's.

Release 1.0
-----------

Release 1.0 is commit c59098a (run 025). It gave SIGNOFF PASS at both levels
in ``make signoff`` and in ``signoff run --release``, with the bank at 71.1%
of its core. Its figures are in the table above and in run 025's record.

Commit
------

The release is commit 232fea1. Run 036's layouts were built at 03323cf;
232fea1 changes only ``tools/equivalence.sh`` and ``tools/README.rst``,
which no stage of ``make signoff`` reads. The commits after it add its
records and documents (the run record, the README, this note, the plan's
result, the inventory, the integration tables, the pending list's figures
and the layout pictures) and change no RTL, constraint, flow or
configuration file.
