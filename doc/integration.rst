Integration notes
=================

Rother-L2TRK reaches you as one hard block, ``l2trk``, with its four banks
already placed inside it. It fills an L-shaped outline of 3,160 by 2,635 um
around the front end's ADCs, which sit in the 1,264 by 1,054 um notch at its
southeast corner. You connect three clocks, three resets, the sample
interface from the front end, the aiding and measurement interfaces, the
register ring and the scan controls of the chip's TAP. This page lists what
the chip must provide and what it receives. The ports and formats are in
*Interface*, and the floorplan and budgets in the *Design plan*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Pin side
   * - ``clk_core``
     - 155 MHz
     - chip clock generator
     - west
   * - ``clk_smp``
     - 50 MHz
     - front end, with the samples
     - notch's north edge
   * - ``clk_ring``
     - 20 MHz
     - chip, shared with the register ring
     - west

The three clocks are asynchronous to each other, and the block needs no
phase relation between them. ``clk_smp`` must be the clock that launches
``smp_i``, ``smp_q`` and ``smp_valid``, because they are timed against it
with an input delay of 8 ns. The sample rate must not exceed the rate at
which the fan-out reads (155/3 = 51.7 MSa/s), or samples are dropped and
counted. In scan shift the TAP drives all three ports at 20 MHz.

The ``epoch`` input is a one-cycle pulse in ``clk_core`` every 1 ms. Two
epochs must be at least 2,048 samples apart, or the loops skip the channels
that they have not reached.

Resets
------

Each clock has its own active-low reset (``rst_core_n``, ``rst_smp_n`` and
``rst_ring_n``). Each is asserted asynchronously and released inside the
block through a synchronizer, so you can drive it from any clock or none.
Every reset must be held low for at least 200 ns. You may assert any reset
alone, at any time, and the specification gives what each does. After power-up
assert all three together.

Test
----

The chip's 1149.1 TAP controls scan through ``test_mode``, ``scan_en``,
``scan_in[39:0]`` and ``scan_out[39:0]``. Chains 0 to 7 are the top's and
chains ``8+8*k`` to ``15+8*k`` are bank ``k``'s. The bank chains are much
longer than the top's (about 1,300 flops against about 300, an estimate
until synthesis), so they set the shift time.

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
     - all three at 20 MHz
   * - scan capture
     - 1
     - 0
     - only one of the three pulsed per capture cycle

Note the capture rule. Paths from ``clk_smp`` and ``clk_ring``
registers into ``clk_core`` registers are timed in neither mode, because the
clocks are asynchronous in ``func`` and ``scan_en`` is high in ``shift``. If
two clock ports are pulsed in one capture cycle, data launched on the short
``clk_smp`` tree reaches a ``clk_core`` flop before the later ``clk_core``
edge, and good parts fail. Set up the pattern generator to pulse one clock
port per capture cycle.

Memory BIST runs from the register ring, as described below.

Floorplan and supply
--------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Side
   * - samples and ``clk_smp``
     - notch's north edge, near the inner corner
   * - aiding
     - north edge
   * - measurements, epoch, ring, ``clk_core``, ``clk_ring``, resets, test
     - west edge, at the spine (y 1,240 to 1,395 um)

The block places nothing in the notch, neither cells, wires nor grid, and
has no pins on the notch edges. The notch carries the front end's quiet
supply.

Supply enters on TopMetal1 from six taps a rail: two on the north edge, two
on the west edge, one on the outer south edge and one on the outer east edge
at the middle of the north-eastern bank. Each tap lands on a 16 um TopMetal1
strap, and ``flow/l2trk_taps.toml`` gives its coordinates. The block's own grid runs up to TopMetal1.
TopMetal2 is left to you, for the chip grid and for routing over the block.
The IR-drop budget assumes that the chip grid holds each tap at its nominal
level, so your grid's own drop at the taps comes on top of the block's
limits.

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

Measurements
------------

The block sends one record per epoch on ``meas_data`` with ``meas_valid`` and
``meas_ready``. A word moves in each cycle in which both are high, and the
block holds ``meas_valid`` and ``meas_data`` until it does. ``meas_ready``
loads the output register directly, with an input budget of 2.6 ns, so your
receiver can take a word every cycle. A record is a header word and two
words per channel (49 words at the built 24 channels), which you can check with the
epoch count and sample index in the header. If you hold ``meas_ready`` low
long enough for the output FIFO to fill, the block drops whole records and
counts them in the next header. ``CTRL`` bit 0 turns the output off.

Aiding
------

You send L1 aiding as 96-bit messages on ``aid_data`` with ``aid_valid``. A
message moves in each cycle in which ``aid_valid`` and ``aid_ready`` are both
high. ``aid_ready`` comes from a register, so the block still takes a message
that you offer in the cycle after it falls. A rates message (type 0) takes
effect at the channel's next loop update. A window message (type 1) sets the
channel's window before its next sample. Messages with a bad channel or type,
and windows shorter than 8 chips, are rejected and counted.

Register ring
-------------

The node sits on the chip's 8-bit register ring in ``clk_ring`` and forwards
every byte two cycles later. You address it by hop count. A read or a write
completes within the 24-byte frame, with the status in byte 19. Addresses
0x1000 to 0x4FFF reach bank 0 to 3.

Memory BIST
-----------

BIST destroys the contents of every SRAM, so run it with tracking stopped
and expect to reload the tables afterwards.

1. Write 1 to ``CTRL.BIST_START`` (address 0x0001, bit 1). The fan-out,
   window rings, loop units, formatter and output stop at once, and no
   measurement word leaves until the next core reset.
2. Read ``BIST_STATUS`` (0x0002) until bit 0 (done) is set. The march runs
   the top's SRAMs first and then bank 0 to 3, with ten operations on
   each of 256 addresses at every level.
3. Read the 15 fail bits in ``BIST_STATUS[16:2]``. The first three are the
   top's carrier snapshot, code snapshot and output FIFO, and each bank
   follows with its window ring, weight table and loop state.
4. Assert ``rst_core_n`` for at least 200 ns.
5. Reload the weight tables, the loop registers and the channel contexts.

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
   loaded after every core reset. Until a loop update writes a weight, the
   squarer uses its reset weight (shift 4, level 127).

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
