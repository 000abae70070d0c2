Integration notes
=================

Rother-L2TRK reaches you as one hard block, ``l2trk``, with its four banks
already placed inside it. It fills an L-shaped outline around the front
end's ADCs, which sit in the notch at its southeast corner. You connect
three clocks, three resets, the sample interface from the front end, the
aiding and measurement interfaces, the register ring, the supply taps and
the scan controls of the chip's TAP. This page gives what the chip must
provide and what it receives. The ports and formats are in *Interface*, and
the floorplan and budgets in the *Design plan*.

The tables of layout and sign-off figures on this page are generated from a
signed-off build by ``make integration-tables``, and each names the run that
it comes from. Figures that rest on a bank's abstract are marked as
estimates where they appear and are listed in `Estimates`_.

Outline
-------

The block is an L, with its origin at the southwest corner.

.. include:: integration_tables.rst
   :start-after: .. outline-start
   :end-before: .. outline-end

The notch belongs to the front end. The block places nothing in it, neither
cells, wires nor grid. The notch carries the front end's quiet supply, so
the block has no supply tap on the notch's edges, and its only pins there
are those of the sample interface on the notch's north edge.

Pins
----

Every signal pin lies on the die edge. The samples and ``clk_smp`` enter on
the notch's north edge near the inner corner, where the sample FIFO sits,
and the aiding on the north edge at the channel between ``u_bank0`` and
``u_bank1``. Everything else is on the west edge at the spine (y 1,240 to
1,395 um).

.. include:: integration_tables.rst
   :start-after: .. pins-start
   :end-before: .. pins-end

The sample pins sit 0.21 um (the Metal4 spacing) above the notch's edge.

Supply
------

Supply enters on TopMetal1 through six taps a rail. Each tap stands on one
of the block's TopMetal1 straps, which is 16 um wide along the bank that it
runs over. Each north tap is also joined to the next three straps of its net
by a TopMetal1 bar in the 12 um margin between ``u_bank1`` and the block's
north edge. The sign-off's IR analysis feeds the block at exactly these
points (``flow/l2trk_taps.toml``), so connect your grid to every one of
them. The table gives each tap's current at workload power,
which is the power-virus case, and at 1.25 times that power, for which the
IR limits are set.

.. include:: integration_tables.rst
   :start-after: .. taps-start
   :end-before: .. taps-end

The drop limits of the block assume that your grid holds each tap at its
nominal level, so your grid's own drop at the taps comes on top of them.
The block's share of the 2% budget at 1.25 times workload power is 1.4% up
to a bank's supply pins and 0.6% inside a bank (see the *Design plan*,
section Power budget).

The top's own grid has the layers below. Each bank has its own grid of
Metal1 rails and Metal5 and TopMetal1 straps, and the top's TopMetal1 straps
run over the banks' own (see the *Design plan*, section Routing layers and
grid).

.. include:: integration_tables.rst
   :start-after: .. grid-start
   :end-before: .. grid-end

TopMetal2 is left to you, for the chip grid and for routing over the block.
Your TopMetal2 grid reaches the taps through TopVia2.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - In ``shift``
   * - ``clk_core``
     - 155 MHz
     - chip clock generator
     - 20 MHz from the TAP
   * - ``clk_smp``
     - 50 MHz
     - front end, with the samples
     - 20 MHz from the TAP
   * - ``clk_ring``
     - 20 MHz
     - chip, shared with the register ring
     - 20 MHz from the TAP

The three clocks are asynchronous to each other in ``func``, and the block
needs no phase relation between them. ``clk_smp`` must be the clock that
launches ``smp_i``, ``smp_q`` and ``smp_valid``. The sample rate must not
exceed the rate at which the fan-out reads (155/3 = 51.7 MSa/s), or samples
are dropped and counted.

The ``epoch`` input is a one-cycle pulse in ``clk_core`` every 1 ms. Two
epochs must be at least 2,048 samples apart. Closer epochs are outside the
specification. The loops then skip the channels that they have not reached,
and the records may not be exact.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the insertion delay from each port to its sinks, the flop
clock pins and both clock pins of every SRAM, in ``func``. The earliest and
latest arrivals carry the 5% derates, and the mean is taken over the
midpoints of the sinks' early and late arrivals. The last column is the reference that the port
budgets count from (see `Port budgets`_).

.. include:: integration_tables.rst
   :start-after: .. insertion-start
   :end-before: .. insertion-end

Each clock's own sinks are balanced inside the block, so your tree only has
to deliver each port's edge.

Skew between the ports
~~~~~~~~~~~~~~~~~~~~~~

The rule depends on the mode:

* In ``func`` the clocks are asynchronous, and any skew between the ports
  is allowed.
* In scan shift the TAP drives all three ports from one 20 MHz source.
  Your tree must deliver the edge at the ``clk_smp`` and ``clk_ring``
  ports within the window below of its arrival at the ``clk_core`` port.
  The scan inputs and outputs of chains 6 and 7 are timed against
  ``clk_core`` although their flops run on ``clk_ring`` and ``clk_smp``,
  and the window keeps those paths met.
* In scan capture only one port is pulsed in a cycle, so the skew between
  the ports does not matter (see `Test`_).

.. include:: integration_tables.rst
   :start-after: .. window-start
   :end-before: .. window-end

Port budgets
------------

Every top input goes straight to a register and every top output comes
straight from one, except ``meas_ready``, which drives the load enable of
the measurement output registers directly. The budgets below are the time
that your side of each path may take. An input budget is the latest
arrival of the input at the block's pin after the clock edge, and an output
budget is the time from the block's pin to your capturing register, setup
included. Both count from the edge as it arrives at the block's port
registers on average, the last column of the insertion delay table. The
minimum delays are 0, so your paths must not be faster than the clock
arrival at the port registers. The budgets assume an ``sg13g2_buf_2``
driving every input and a load of 20 fF on every output. Time the chip with
the block's Liberty views (see `Hand-off views`_), which hold the block's
side of each path.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func`` input (ns)
     - ``func`` output (ns)
     - ``shift`` input (ns)
     - ``shift`` output (ns)
   * - samples
     - ``smp_i``, ``smp_q``, ``smp_valid``
     - ``clk_smp``
     - 8.0
     -
     - 20.0
     -
   * - aiding
     - ``aid_data``, ``aid_valid`` in, ``aid_ready`` out
     - ``clk_core``
     - 2.6
     - 3.2
     - 20.0
     - 22.0
   * - epoch
     - ``epoch``
     - ``clk_core``
     - 3.5
     -
     - 20.0
     -
   * - measurements
     - ``meas_ready`` in, ``meas_data``, ``meas_valid`` out
     - ``clk_core``
     - 2.6
     - 3.2
     - 20.0
     - 22.0
   * - register ring
     - ``ring_rx_data``, ``ring_rx_sof`` in, ``ring_tx_data``,
       ``ring_tx_sof`` out
     - ``clk_ring``
     - 20.0
     - 22.0
     - 20.0
     - 22.0
   * - scan
     - ``scan_in`` in, ``scan_out`` out
     - ``clk_core``
     - 2.6
     - 3.2
     - 20.0
     - 22.0

The resets are asynchronous and have no hold relation to any clock. The
block brings a reset from its port to every flop that it reaches within
6.45 ns in ``func`` and 25 ns in ``shift``, where ``test_mode`` bypasses the
synchronizers. In test, therefore, change a reset at least 25 ns before the
next clock edge. ``test_mode`` and ``scan_en`` are timed as constants in
each mode.

Resets
------

Each clock has its own active-low reset (``rst_core_n``, ``rst_smp_n`` and
``rst_ring_n``). Each is asserted asynchronously and released inside the
block through a two-flop synchronizer, so you can drive it from any clock
or none. Every reset must be held low for at least 200 ns, four
``clk_ring`` periods, with the clocks running, because a reset that crosses
into another domain is sampled there by that domain's own synchronizer.

After power-up, start the three clocks and assert all three resets
together. You may release them in any order. A port takes transfers only
when the logic behind it is out of reset. Samples need both ``rst_smp_n``
and ``rst_core_n`` released, and a ring request needs ``rst_ring_n`` to be
forwarded and ``rst_core_n`` to be executed.

You may assert any reset alone, at any time:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect of this reset alone
   * - ``rst_core_n``
     - The banks and every top unit in ``clk_core`` return to their reset
       state, and the sample FIFO is emptied. The write side drops and
       counts samples until both sides are out of reset. A ring request
       that is executing gets status timeout.
   * - ``rst_smp_n``
     - The sample FIFO is emptied, and the write side drops samples until
       both sides are out of reset. Tracking goes on without samples.
   * - ``rst_ring_n``
     - The ring side of the register ring node returns to its reset state,
       and frames in flight are lost. ``ring_tx_sof`` is low and
       ``ring_tx_data`` is 0 during reset. The core side finishes any
       request that it has.

No reset clears an SRAM. After ``rst_core_n`` the loop state words, the
weight tables and the window rings hold what they held, and a channel's
moment words may hold an update that the reset cut in half. Software must
therefore rewrite every channel's loop state words (bank registers 0x200 to
0x27F), which also clears the code rate received flag, and reload the
weight tables (see `Software duties`_).

Test
----

The chip's 1149.1 TAP controls scan through ``test_mode``, ``scan_en``,
``scan_in[39:0]`` and ``scan_out[39:0]``. Scan is full, and the chains are
stitched by placement.

.. include:: integration_tables.rst
   :start-after: .. scan-start
   :end-before: .. scan-end

.. list-table::
   :header-rows: 1

   * - State
     - ``test_mode``
     - ``scan_en``
     - Clock ports
   * - functional
     - 0, static
     - 0, static
     - free running
   * - scan shift
     - 1
     - 1
     - all three at 20 MHz, within the window in `Skew between the ports`_
   * - scan capture
     - 1
     - 0
     - only one of the three pulsed per capture cycle

Note the capture rule. Paths from ``clk_smp`` and ``clk_ring`` registers
into ``clk_core`` registers are timed in neither mode, because the clocks
are asynchronous in ``func`` and ``scan_en`` is high in ``shift``. If two
clock ports are pulsed in one capture cycle, data launched on the short
``clk_smp`` tree reaches a ``clk_core`` flop before the later ``clk_core``
edge, and good parts fail. Set up the pattern generator to pulse one clock
port per capture cycle.

With ``test_mode`` high the reset synchronizers pass the raw resets, so
scan controls every flop.
The reset stage in each bank is bypassed in the same way, so no pattern
observes its flops (one a unit of the bank) or the functional input of its
bypass. Count their faults as untestable by scan. Every bench run checks
their function instead, since a bank that leaves reset in the wrong cycle
fails the bank's reset bench.

Memory BIST
-----------

Memory BIST covers all 15 SRAMs and runs from the register ring. It
destroys the contents of every SRAM, so run it with tracking stopped and
expect to reload the tables afterwards.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Meaning
   * - 0x0001
     - ``CTRL``
     - ``[1]``
     - ``BIST_START``, write 1 to start the march, reads 0
   * - 0x0001
     - ``CTRL``
     - ``[0]``
     - output enable, reset 1
   * - 0x0002
     - ``BIST_STATUS``
     - ``[0]``
     - done
   * - 0x0002
     - ``BIST_STATUS``
     - ``[1]``
     - running
   * - 0x0002
     - ``BIST_STATUS``
     - ``[16:2]``
     - fail bits, one an SRAM
   * - 0x0007
     - ``BIST_PAUSE``
     - ``[15:0]``
     - write N to stop tracking for N cycles with no operation, reads the
       cycles left

1. Write 1 to ``CTRL.BIST_START`` (0x3 to ``CTRL`` keeps the output
   enable set). The fan-out, aiding input, formatter and output stop at
   once, and each bank's window ring and loop unit stop when that bank's
   march begins. A word already on ``meas_data`` stays there until your
   receiver takes it; after that no measurement word leaves until the next
   core reset.
2. Read ``BIST_STATUS`` until bit 0 (done) is set. The march runs March C-
   on the top's SRAMs first and then on bank 0 to 3, one level at a time,
   with ten operations on each of 256 addresses.
3. Read the 15 fail bits in ``BIST_STATUS[16:2]``. A fail bit is sticky and
   names one SRAM, as below.
4. Assert ``rst_core_n`` for at least 200 ns.
5. Reload the weight tables, the loop registers, the loop state and the
   channel contexts.

``BIST_PAUSE`` raises the memory test's enable at every SRAM without an
operation, so you can check the stop and resume in the chip. Tracking goes
on afterwards with nothing lost, and no reset or reload is needed. A pause
of up to 30 cycles loses no sample at the full rate; a longer one drops
samples and counts them in ``SMP_DROPS`` (see the specification, section
Stop and resume).

.. include:: integration_tables.rst
   :start-after: .. memory-start
   :end-before: .. memory-end

Measurements
------------

The block sends one record per epoch on ``meas_data`` with ``meas_valid``
and ``meas_ready``. A word moves in each cycle in which both are high, and
the block holds ``meas_valid`` and ``meas_data`` until it does.
``meas_ready`` loads the output register directly, so your receiver can
take a word every cycle. A record is a header word and two words per
channel (49 words at the built 24 channels), which you can check with the
epoch count and sample index in the header. If you hold ``meas_ready`` low
long enough for the output FIFO to fill, the block drops whole records and
counts them in the next header. ``CTRL`` bit 0 turns the output off.

Aiding
------

You send L1 aiding as 96-bit messages on ``aid_data`` with ``aid_valid``. A
message moves in each cycle in which ``aid_valid`` and ``aid_ready`` are
both high. ``aid_ready`` comes from a register, so the block still takes a
message that you offer in the cycle after it falls. A rates message (type
0) takes effect at one of the channel's loop updates, always with both of
its rates. A window message (type 1) sets the channel's window for the
samples that follow it. *Interface*, section Aiding message, gives the
delays from ``aid_*``, and the specification, section Schedule, the update
at which a rates message counts. Messages with a bad channel or type, and
windows shorter than 8 chips, are rejected and counted.

Register ring
-------------

The node sits on the chip's 8-bit register ring in ``clk_ring`` and
forwards every byte two cycles later. You address it by hop count. Every
request is answered in its own 24-byte frame, with the status in byte 19.
Status 1 means that it was carried out and 0 that it was not, so you can send
it again. Status 2 means that a bank did not answer in time. That bank still
carries out the request, and until it has, the node answers every other
request to that bank with status 0 (see *Interface*, section Frame). Addresses 0x1000 to
0x4FFF reach bank 0 to 3.

Spare cells and metal-only revisions
------------------------------------

Both levels carry spare cells in clusters (nine in each bank, 24 at the
top; see the *Design plan*, section Spare cells), so that a fault found
after tapeout can be mended in metal and vias alone. A metal-only revision
keeps the outline, the pins and their order, the placement, every cell and
the clock tree, and changes no layer below Metal1. Its LEF, Liberty views
and pin positions therefore equal the base release's within the Liberty
figures of the touched paths, and the chip's base masks stay as they are.

Hand-off views
--------------

``make views`` builds the views of the top and the bank under
``build/views/l2trk`` and ``build/views/l2trk_bank``, then reads the
top's back as the chip would. You need the top's views, and the bank's only
for a check inside the top. Each folder holds a ``manifest.csv`` that gives
every file with the stage and commit that made it and its SHA-256.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``l2trk.gds``
     - the routed layout as signed off, with the kit's cells, the fill
       cells, the SRAMs and the four banks merged, and no metal fill
   * - LEF
     - ``l2trk.lef``
     - abstract of class ``BLOCK`` with signal pins (direction, use and
       antenna figures), ``VDD`` and ``VSS`` on every TopMetal1 strap,
       obstructions on Metal1 to TopMetal1 over the L, and the L on
       ``OVERLAP``
   * - Liberty
     - ``l2trk_func_slow.lib`` and so on, six in all
     - timing model of each mode at the slow, typical and fast corners
   * - netlist
     - ``l2trk.v``, ``l2trk.pg.v``
     - Verilog of the routed level without fill cells, the second with
       supply pins
   * - SPEF
     - ``l2trk_slow.spef``, ``l2trk_typ.spef``, ``l2trk_fast.spef``
     - parasitics of the routed level at the extraction corners of
       sign-off
   * - SDC
     - ``l2trk_func.sdc``, ``l2trk_shift.sdc``
     - the level's constraints in each mode, with the reason for every
       exception

Each Liberty file holds one cell, ``l2trk``, with setup and hold at the
port registers, clock-to-output, the insertion delay of each clock pin
(``min_clock_tree_path`` and ``max_clock_tree_path``), the capacitance of
every pin with its wire to the first cell, the supply pins and the outline's
area (6.994 mm2). The ``func`` models hold ``scan_en`` and ``test_mode`` at
0. The ``shift`` models hold both at 1 with every clock at 20 MHz, so they
time the scan chains and the resets that bypass the synchronizers. The
models are written without a driving cell on the inputs, so you add your
own driver.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - SPEF
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - capacitance 1.12 times nominal (max RC)
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - capacitance 0.88 times nominal (min RC)

Note that the kit's fast SRAM models are characterized at -55 C, and they
are used together with the cells' -40 C library at the fast corner.

A pin's antenna figures are the gate and diffusion area that its net reaches
inside the block, given on the highest layer that the net uses there. Your
router checks the wire that it adds against them.

The SDC files constrain the block's own netlist and SPEF, as its sign-off
does. The port budgets count from the clock arrival at one register of each
clock (``-reference_pin``), which the file names. When you time the block by
its Liberty model, leave the reference pins out, because the model's arcs
already count from the clock pins.

Estimates
---------

These figures rest on a bank's abstract and are estimates:

* the tap currents and the IR drop, because the top's analysis takes each
  bank as one load tied to its supply pins
* the mean clock arrival at the port registers, which the sign-off takes
  with the banks by their timing views

The pins, outline, grid, insertion delays, shift window, scan chains and
memory test come from both levels' own layouts and netlists, and no figure
on this page rests on a typical-only SRAM model.

Software duties
---------------

The specification leaves these to software.

P-code state for each PRN
   A channel generates PRN ``i`` when its X2 registers and counter hold the
   X2 state of ``i`` chips earlier than its X1 state. Software computes that
   state from the P-code definition (IS-GPS-200, section 3.3.2.2) and
   writes it with the X1 state in context words 6 to 9. After reset every
   channel generates PRN 0.

Week rollover
   The generator does not count X1 epochs within the week. Software reloads
   the generator state of every channel across the end of the GPS week.

Weight table
   Each bank's 256-entry weight table maps ``cn0`` to a weight
   ``{shift[3:0], level[6:0]}``. Its contents are software's and must be
   loaded after every core reset and every BIST run. Until a loop update
   writes a weight, the squarer uses its reset weight (shift 4, level 127).

Loop state after a core reset
   The loop state SRAM keeps its words across ``rst_core_n``. Software
   rewrites every channel's loop state words (bank registers 0x200 to
   0x27F) after every core reset and every BIST run.

C/N0 in dB-Hz
   The ``cn0`` field is an index, 0 for noise alone and 255 for a strong
   signal. With ``u = sqrt(cn0/256)`` the signal-to-noise ratio of one
   window's prompt sum is ``u/(1-u)``, and C/N0 is that ratio divided by
   the window's duration. Software applies its own calibration for
   quantization and window length.

Loop and channel set-up
   ``KP``, ``KI``, ``KC`` and ``CAR_IF`` reset to 0 and every channel
   resets enabled. Software sets the loop constants and the channels'
   rates, windows and enables before it relies on the measurements.
