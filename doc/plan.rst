Design plan
===========

Rother-L2TRK is built as four identical hardened banks placed around a top
level. The bank (``l2trk_bank``) holds ``LANES`` correlator lanes and the
per-channel work that follows them: squaring, integration, the window ring
and the loops. It is hardened once and placed four times as ``u_bank0`` to
``u_bank3``. The top (``l2trk``) holds everything that the banks share: the
sample FIFO and fan-out, the aiding input, the observable collection, the
measurement output, the register ring node and the memory BIST controller.
This page gives the plan that the RTL, the constraints and the layout
scripts follow. The function is given in the specification, and the ports
and registers in *Interface*.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned size
     - SRAMs
   * - bank
     - ``l2trk_bank``
     - ``u_bank0`` to ``u_bank3``
     - 27,000 cells
     - window ring 256x64, weight table 256x16, loop state 64x64
   * - top
     - ``l2trk``
     - one
     - 17,000 cells
     - carrier and code snapshots 64x64, output FIFO 256x32

``LANES`` is set in ``l2trk_pkg`` and may be 2 to 5. It was planned at 4
(12 channels a bank, 48 in all). The first synthesis put the bank at 0.97
mm2 of cells at 4 and 0.80 at 3, against the 0.60 mm2 that its outline holds,
so the engine is built at 2, which gives 6 channels a bank and 24 in all
(see the inventory). The bank's RTL is part of the
top's design and is built without a parameter override, so both levels
always agree on ``LANES``. The cell counts are planning figures. The
*Register inventory* replaces them with a count by unit, and the first
synthesis replaces that with measured figures.

Data flow
---------

The front end writes one sample per ``clk_smp`` cycle into the sample FIFO,
which crosses it into ``clk_core``. The fan-out reads a sample at most every
three core cycles, tags the first one after each ``epoch`` pulse and sends
it on one bus along the spine to all four banks, which see it in the same
cycle. In a bank every lane processes the sample for its three channels in
three consecutive slots and dumps a channel's early, prompt and late sums
whenever a window closes. The squarer weights and squares each dump, and
the integrators add the products into the period named by the dump's period
bit. The raw prompt sums also go through the window ring to the moment unit,
which keeps the C/N0 moments in the loop state. After each epoch the loop
unit serves the bank's channels one by one, writes new rates into the lane
contexts and a new weight into the squarer, and the bank returns every
channel's phases at the epoch sample to the top. The top writes them into
the snapshots, and the formatter builds the record and sends it out on
``meas_*``. Requests from the register ring reach every unit over the core
register bus, and aiding messages reach the loop state and the lane
contexts through the addressed bank.

Clocks
------

The engine has three clocks, each named after its port. They are mutually
asynchronous in ``func``. The window, 1 ms and epoch rates are enables, and
no clock is divided. Clock gates are ``sg13g2_slgcp_1`` cells behind a
wrapper, with the test enable on ``scan_en``. They are used throughout, for
example one gate for each lane context on its own slot.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
     - Domain
   * - ``clk_core``
     - chip, 155 MHz
     - 6.45 ns
     - 50 ns
     - banks, fan-out, FIFO read side, aiding, observables, measurement,
       ring node core side, BIST
   * - ``clk_smp``
     - front end, 50 MHz
     - 20 ns
     - 50 ns
     - FIFO write side
   * - ``clk_ring``
     - chip, 20 MHz
     - 50 ns
     - 50 ns
     - ring node ring side

In ``shift`` the chip's 1149.1 TAP drives all three clock ports at 20 MHz
with ``scan_en`` high. Every clock has a setup uncertainty of 0.2 ns and a
hold uncertainty of 0.05 ns, with 5% on-chip variation. Setup is signed off
at the slow corner (1.08 V, 125 C) and hold at both the slow and the fast
corner, in both modes.

The only paths between the domains are the FIFO's Gray pointers, the
FIFO's reset crossings and the ring node's request and answer handshake.
Each of them goes through a synchronizer from the wrapper ``l2trk_sync``.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers. Every top
input goes straight to a register and every top output comes straight from
one, except ``meas_ready``, which drives the load enable of the measurement
output registers directly. The driver is ``sg13g2_buf_2`` and the load
20 fF on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``smp_i``, ``smp_q``, ``smp_valid``
     - ``clk_smp``
     - 8 ns
     -
   * - ``aid_data``, ``aid_valid``, ``meas_ready``
     - ``clk_core``
     - 2.6 ns
     -
   * - ``aid_ready``, ``meas_data``, ``meas_valid``
     - ``clk_core``
     -
     - 3.2 ns
   * - ``epoch``
     - ``clk_core``
     - 3.5 ns
     -
   * - ``ring_rx_data``, ``ring_rx_sof``, ``ring_tx_data``, ``ring_tx_sof``
     - ``clk_ring``
     - 20 ns
     - 22 ns
   * - every port in ``shift``
     - all
     - 20 ns
     - 22 ns

Every bank input goes to a register at the bank's port and every bank output
comes from one. A path between the top and a bank is therefore a wire with
buffers between two registers, and the spine bus has one register stage at
each bank's tap.

Clock skew
~~~~~~~~~~

The limit is 0.6 ns of core clock skew across the hierarchy, measured flat
with on-chip variation. The trees are built to one rule. Every core sink
(every flop and SRAM clock pin, in the banks and the top) arrives within
0.25 ns either side of one target latency, so two sinks differ by at most
0.5 ns. The remaining 0.1 ns of the limit covers the common-path credit that
a flat measurement loses below the trunk's branch points (about 0.045 ns).

Each side of the window is shared by three parts. The 5% derates set a
sink's early arrival apart from its late one by about 13% of its insertion
delay, and with about 2.1 ns from ``clk_core`` to the sinks at the slow
corner that takes half of each side. The rest is shared by the spread of a
level's own tree about the level's mean and by that mean against the
target. A tree's spread is therefore counted at the midpoints of its sinks'
early and late arrivals.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Measured, slow (run 015)
     - Measured, slow (run 039)
   * - on-chip variation, half a sink's early-late difference less half the
       root's common-path credit
     - 0.13 ns either side
     - 0.120 ns at the latest sink, 0.123 ns at the earliest
     - 0.110 ns at the latest sink, 0.113 ns at the earliest
   * - a bank's own tree, midpoint spread of its sinks
     - 0.14 ns
     - 0.093 ns
     - 0.122 ns
   * - the top's own sinks, midpoint spread
     - 0.14 ns
     - 0.135 ns
     - 0.168 ns
   * - a level's mean against the target
     - 0.05 ns either side
     - -0.017 to +0.031 ns
     - -0.021 to +0.013 ns
   * - every core sink against the target
     - 0.25 ns either side
     - -0.175 to +0.203 ns, skew 0.378 ns
     - -0.200 to +0.190 ns, skew 0.391 ns
   * - reserve for lost common-path credit
     - 0.1 ns
     -
     -

The top's own sinks spread 0.168 ns in run 039, over their 0.14 ns budget,
since the read registers of the top's SRAM wrappers now hang behind clock
gates. The banks' means lie within 0.015 ns of each other there, so the
window still keeps 0.050 ns at its early side and 0.060 ns at its late side.
The top's own sinks bound it at both sides: the aiding input's registers are
the earliest, and those of the code table's wrapper and the output FIFO's
collar the latest.

At the fast corner the flat skew is 0.233 ns, with every sink within
-0.127 to +0.106 ns of the target.

The bank's own latency report reads from the earliest early to the latest
late arrival at its clock pin, 0.278 ns at the slow corner. About 0.18 ns of
that is the derates on the bank's 1.3 ns of insertion delay, which the first
row already counts on the whole path. The tree builder judges its skew bound
without derates and stops balancing once the tree is within it, so the
bound is well under a tree's budget: 0.1 ns in the bank and 0.12 ns at the
top.

The trunk runs from the west pin along the spine. The top's own core sinks
are balanced to the same target as the banks' sinks, that is to the trunk
latency plus the bank's insertion delay.

A bank's timing view tells the top's tree builder only the bank's earliest
and latest sink, without derates and for an ideal edge at the bank's clock
pin, so the tree leaves the banks apart from each other and from the top's
own sinks. A slower edge at the pin delays every sink of the bank by about
half of its transition time. The bank's view step therefore records its
sinks' arrivals at the slow corner for an ideal edge and for a 0.1 ns edge.
A stage after the top's routing extracts the top and works out the flat skew
window from these figures. It then tries changes one at a time: resizes of
the banks' leaf buffers, of the buffers that feed them and of their other
branches, moves of the feeding buffers along the banks' row, and resizes of
the leaf cells of the top's sinks nearest the window's edges. Each trial is
routed, extracted and timed, and then taken back. The change that narrows
the window most is kept, and the search stops when no change narrows it by
2 ps or when a change would give a clock edge over 0.15 ns.

Resets
------

Each domain has its own active-low reset. It is asserted asynchronously and
released through a two-flop synchronizer (``l2trk_rst_sync``) in its domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized in
     - Also carried to
   * - ``rst_core_n``
     - ``clk_core``, in the top
     - the four banks' ``rst_core_n`` from the same synchronizer, and the
       FIFO write side through a two-flop synchronizer in ``clk_smp``
   * - ``rst_smp_n``
     - ``clk_smp``
     - the FIFO read side through a two-flop synchronizer in ``clk_core``
   * - ``rst_ring_n``
     - ``clk_ring``
     - none (the ring node's core side finishes any request that it has)

With ``test_mode`` high the synchronizers pass the raw reset, so that scan
controls every flop. In ``func`` ``test_mode`` is low and static.

Core reset inside a bank
~~~~~~~~~~~~~~~~~~~~~~~~

About 24,900 flops hang on the core reset, about 6,000 of them in each bank.
Built as one net from the top's synchronizer, the router chained buffers
across the top and again inside each bank, and that recovery path was the
worst setup path at every level (4.6 ns of the 6.45 ns period after 2.25 ns
of launch clock latency, flat with the supply drop, run 025). The core reset
is therefore distributed as a tree by region:

* Each bank registers its ``rst_core_n`` in a reset stage, one flop for each
  unit of the bank (each lane, the squarer, integrators, window ring, loop
  unit and controller). Each stage flop is cleared asynchronously by the
  bank's ``rst_core_n`` and loads 1 on ``clk_core``, so the hop from the
  top's synchronizer to a bank ends at a few flops, and each unit's reset net
  stays within its region. The BIST collars sit in the SRAM wrappers inside
  the window ring and the loop unit, and take those units' flops.
* With ``test_mode`` high the stage is bypassed and the bank's units take
  ``rst_core_n`` as it arrives, as the synchronizers do.
* The top's own units stay on the synchronizer's output.

A bank therefore asserts its reset with the top and releases it one
``clk_core`` cycle after the top. Every path from the top into a bank
(samples, aiding, register requests, the BIST broadcast) starts from a
register that its reset clears and that cannot load a transfer in the first
cycle after the top's reset ends, so no transfer reaches a bank while the
logic behind its ports is in reset. An assertion in each bank checks that no
strobe arrives while its stage holds it in reset, and a test makes a register
access to a bank in the first cycle after that bank's reset ends.

Every reset must be held low for at least 200 ns. The slowest clock that
has to see a reset is 50 ns (``clk_ring`` in ``func``, and every clock in
``shift``). A reset that crosses into another domain must first be sampled
by that domain's two-flop synchronizer, which takes up to one full period,
and the receiving side must then hold its end of the crossing until its
three-stage pointer synchronizer has flushed the values from before the
reset, which is one period more than the reset synchronizer needs. That is
two to three periods of the slowest receiving clock. Four periods, 200 ns,
give one period of margin. In ``func`` this is 31 core cycles and 10 sample
cycles.

Test
----

Scan is full. Every flop is a scan flop, and the chains are stitched by
placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Top ports
   * - 0 to 7
     - top
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - ``8+8*k`` to ``15+8*k``
     - bank ``k``
     - ``scan_in[15+8*k:8+8*k]`` to the bank's ``scan_in[7:0]``, and
       likewise ``scan_out``

A chain holds one clock domain. Where a top chain has to change domain, a
lockup latch (``sg13g2_dllrq_1``) is placed at the change. A chain never ends
on the first stage of a synchronizer, because that flop may go metastable in
capture and would then corrupt the unload. ``scan_en`` is distributed by a
buffer tree at each level. In capture only one of the three clock ports is
pulsed per capture cycle, because paths from ``clk_smp`` and ``clk_ring``
registers into ``clk_core`` registers are timed in neither mode. The
pattern rules for chip integration are in *Integration notes*, section Test.

Memory BIST covers all 15 SRAMs through their BIST ports. The controller
broadcasts operation, address and pattern, and a collar beside each SRAM
compares the read data and keeps a sticky fail bit. The march runs one level
at a time (the top, then bank 0 to 3), which keeps the SRAM current near the
power-virus case. It starts from ``CTRL.BIST_START`` and reports in
``BIST_STATUS``.

Stop for the memory test
~~~~~~~~~~~~~~~~~~~~~~~~

A level's ``bist_en`` first stops its units, and its collars take the SRAMs
only after a drain of 32 cycles. A stopped unit issues no new SRAM access,
but every sequence that it has started completes, and a requester that waits
for a grant simply keeps waiting. Nothing is frozen in mid-sequence, because
an SRAM read returns its data two cycles after the request whether or not its
requester is stopped, and the moment unit's and the loop unit's reads of the
loop state follow each other back to back. The logic outside the SRAM
sequences (lanes, squarer, integrators, the staging queue's input and the
sequencer's arithmetic) keeps running, which costs no flop.

The drain is sized by the longest sequence that can be in flight when the
stop takes effect. At ``LANES`` = 2 that is the closed set copy, whose last
write comes in cycle 29 after the epoch sample reaches the bank's port
register (see *Interface*, section Requests that meet). The copy yields to
register and aiding requests only from its cycle 17 on, and not while the
bank is stopped. The bank's rule allows the last sample at its pins one
cycle before ``bist_en``, so the copy ends by cycle 28 of the stop, and an
earlier epoch sample ends it sooner, yields included. The moment unit's
update (four cycles) and a granted read (two cycles) end sooner still. The
collars take the enable in cycle 33, which leaves four cycles of margin. After ``bist_en`` falls, the units wait until the collar's
functional port is open again, two cycles after the collar's enable falls.

The controller waits 40 cycles after raising a level's ``bist_en`` before the
first operation, which the bank needs 34 cycles after its port. The pause
(``BIST_PAUSE``) runs the same sequence with no operation, at every level at
once, so that the stop and resume can be tested at the top's ports. The
drain counter, the collar enable copies and the pause counter add about 40
flops to the top and 8 to each bank.

Spare cells
-----------

Both levels carry spare cells for metal-only changes after tapeout. They
stand in clusters spread over the standard-cell rows, so that a fix can be
made on cells near the logic that it changes, with new wires and vias alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Reach
     - Area
   * - bank
     - 9
     - 375 um
     - 1,911 um2, 0.16 points of the core
   * - top
     - 24
     - 300 um
     - 5,095 um2, 0.07% of the outline

The reach is the largest Manhattan distance from a standard cell to the
middle of its nearest cluster, measured on the routed level
(``make check-floorplan``, rule ``spares``); run 040 measured 354 um in the
bank and 258 um at the top. The bank's count is set by its area, since the
spares may cost at most 0.3 points of its routed utilization, and the top's
by its reach.

Every cluster holds the same mix.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Serves
   * - ``sg13g2_inv_1``
     - 2
     - inversion, a polarity fix
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - AND and OR terms
   * - ``sg13g2_nand2b_1``, ``sg13g2_nor2b_1``
     - 1 each
     - terms with one inverted input
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR and OR-AND terms, such as a new condition on a register's
       next state
   * - ``sg13g2_mux2_1``
     - 1
     - a select, such as a new load enable
   * - ``sg13g2_buf_2``
     - 1
     - a repeater on a longer new wire
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a new register, scanned and resettable
   * - ``sg13g2_slgcp_1``
     - 1
     - a clock gate
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3, 1
     - the cluster's ties, eight inputs each at most

A spare gate's inputs are tied low through its cluster's tie cells and its
output is left unconnected. The flop's data input is tied low and its reset
high. The clock gate's clock, enable and test enable are tied low. Every
spare is marked do-not-touch, so that no repair removes or resizes it, and
``check_floorplan`` checks each cluster's mix, ties and loads.

The spare flop is clocked by the core clock's tree and sits in a scan chain
in the base, so that using one changes no clock wiring and it is scanned
with its chain. The top's spare flops are sinks of the tree from the start,
because the top's leaves are nearly all full. The bank's spares are placed
once its tree is built, because the bank's tree changes shape with any
change to the placement under it: in a trial of run 040, spares placed
before it gave the bank 0.2 ns more insertion delay, and the flat skew
lost 0.04 ns. Each bank spare flop stands among the flops of the nearest leaf
that clocks flops alone and has room under the fanout limit of 8, and joins
the chain after the nearest core-clock flop. A used spare flop that needs a
reset takes ``RESET_B`` in the change from its unit's reset after the
test-mode multiplexer (in the bank, not a reset stage flop's own output,
which shift data would drive in test), or a buffer of it, with recovery,
removal and the fanout limit checked, since the tie leaves it without one.
Its scan pins stay as built, and the metal-only stage counts the next
flop's scan input on its output as free. Its hold is timed at sign-off like
every other register, and the cluster's buffer and inverter pair are the
delay that a change can add for a hold miss. A used clock gate joins its
clock pin to a nearby leaf of the tree, which is a clock wiring change and
needs the skew checked again.

A change with the spares can add a few gates near a cluster on a path with
slack: a new term on a register's next state, a polarity, a select or a
repeater, and one new register a cluster. The top's first change, three
gates 140 um from their register, cost 0.57 ns on the register's input path
(run 041). It cannot add more than one register in one place, change an
SRAM's pins, add a bit to a lane's context registers (which sit behind one
clock gate a slot, while the spare flops sit on ungated leaves), gate a
clock without rebalancing a tree that no metal-only change can rebalance,
or mend a path with less than about 1 ns of slack (1,976 of the bank's
13,610 endpoints). A change in the bank also changes all four banks and
needs the bank's views, the top's timing, the flat skew and the drop
checked again.

In equivalence the spares are extra cells whose outputs reach no register or
port. The spare flops are registers with a constant next state and no load
but the scan path, which both the sign-off and the project's checks accept
without a listing.

Floorplan
---------

The die is an L, with its origin at the southwest corner. The bounding box
is 3,160 by 2,635 um (1.2:1). The front end's ADCs take a southeast notch of
40% of the width and height, 1,264 by 1,054 um, so the die is 7.0 mm2. The
notch holds no cells, wires or grid of this block.

A spine of top logic, 155 um high, runs the full width of the die at y 1,240
to 1,395 um. Three banks sit side by side north of it and face south. The
fourth sits south of it in the west arm, mirrored about the x axis so that it
faces north. Every bank touches the spine along one full edge, and all its
interface pins lie on that edge. In the bank's own coordinates the interface
edge is the south edge.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Orientation
   * - ``u_bank0``
     - 12.5 to 1,037.5
     - 1,395 to 2,615
     - R0
   * - ``u_bank1``
     - 1,067.5 to 2,092.5
     - 1,395 to 2,615
     - R0
   * - ``u_bank2``
     - 2,122.5 to 3,147.5
     - 1,395 to 2,615
     - R0
   * - ``u_bank3``
     - 12.5 to 1,037.5
     - 20 to 1,240
     - MX
   * - spine
     - 0 to 3,160
     - 1,240 to 1,395
     -
   * - band above the notch
     - 1,896 to 3,160
     - 1,054 to 1,240
     -
   * - pocket
     - 1,067.5 to 1,896
     - 20 to 1,240
     -
   * - notch
     - 1,896 to 3,160
     - 0 to 1,054
     -

Channels between banks are 30 um wide, the most that the plan allows, and
every bank keeps at least 10 um from the die edges. The spine, the band and
the pocket are the top's. The shared buses run along the spine, about
3.2 mm, with one register stage at each bank's tap. The sample FIFO sits in
the band near the inner corner, where the samples enter. The pocket holds
the observable collection and the measurement formatter with the top's SRAMs,
each SRAM with its pins facing its logic. The west end of the spine holds the
units that own the west pins.

The layout keeps the pocket's north end, where its logic meets the spine,
free of SRAMs, because an SRAM there cut the pocket off from the spine and
overflowed the global routes around it. One snapshot SRAM lies along the
pocket's south end with its pins facing north, the other stands upright
along the west side with its pins facing east, and the output FIFO's SRAM
lies along the notch with its pins facing west. The top's Metal5 straps are
one pair every 60.48 um, so that the buses along the spine keep most of
Metal3 and Metal5. The sample pins sit 0.21 um (the Metal4 spacing) above
the notch's edge, because the router takes the notch for an obstruction.

Bank size
~~~~~~~~~

The geometry, not synthesis, sets the bank's size.

Three banks and two 30 um channels must fit across the north arm with 10 um
at each end, so 3 W + 60 + 20 <= 3,160 um and W <= 1,026.7 um. The bank is
1,025 um wide, which leaves 12.5 um at the west and east edges.

The spine leaves 2,635 - 155 = 2,480 um, 1,240 um on each side. A bank
1,220 um high keeps 20 um from the north and south edges.

The outline is 1,025 by 1,220 um, 1.25 mm2. At 62% utilization, macros
included, it holds 0.775 mm2. The three SRAMs take 0.172 mm2 by their LEF
sizes:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Macro
     - Size (um)
     - Area (mm2)
   * - window ring
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 0.0932
   * - weight table
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.80 x 118.78
     - 0.0281
   * - loop state
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - 0.0505
   * - total
     -
     -
     - 0.1718

That leaves 0.60 mm2 for the bank's cells on the outline. Utilization is
measured over the core, which lies 5 to 9 um inside the outline, and
there the cells must fit in 0.584 mm2 (see `Bank area budget`_). A scan flop
(``sg13g2_sdfrbpq_1``, 16.80 by 3.78 um) is 63.5 um2, so 0.60 mm2 is about
6,500 flops and 20,000 other cells. The register inventory by unit that must
close within it is given in the *Register inventory*.

The pocket is about 830 by 1,220 um, 1.0 mm2, and holds the top's own
logic and SRAMs by itself. The top's three SRAMs take 0.150 mm2.

Bank area budget
~~~~~~~~~~~~~~~~

At 62% the bank's core (1,014.24 by 1,202.04 um, 1.219 mm2) holds 0.756 mm2,
so the cells must fit in 0.584 mm2 beside the three SRAMs. That is the routed
area, with the clock tree, the repair buffers and the scan flops. The first
full pass routed 0.723 mm2 (73.4%, run 009). The budget below gives each unit
its share and the change that brings it there. Units are routed cell area in
um2, measured with ``make area``. A flop with its logic takes 78.5 to 83.5
um2 by the rule of the *Register inventory*, and routing added about a fifth
to the synthesized area in run 009.

.. list-table::
   :header-rows: 1

   * - Unit
     - Run 009
     - Budget
     - Change
   * - lanes, two
     - 280,400
     - 240,000
     - pipeline registers cut to the basis in the inventory (114 a lane,
       not 238), and context fields that load on one slot behind clock
       gates wherever synthesis still builds load multiplexers
   * - integrators
     - 113,300
     - 52,000
     - the closed set in the loop state SRAM at ``LANES`` = 2 (see below),
       else one selection multiplexer for the products and the loop unit's
       read
   * - squarer
     - 66,500
     - 54,000
     - weights and pipeline registers behind clock gates, one stage of
       scaled values only
   * - window ring and moments
     - 71,900
     - 52,000
     - one multiplier for ``a*a``, ``b*b`` and the two halves of ``m*m`` in
       turn within the moment unit's five cycles, and staging entries behind
       clock gates
   * - loop unit
     - 85,500
     - 70,000
     - one adder and one shifter shared by the CORDIC steps and the rate
       sums, which run in different states, and the copy of the closed set
   * - bank controller
     - 90,400
     - 74,000
     - registers counted against the interface, the observable step
       multiplier narrowed to the range of its operands, register groups
       behind clock gates
   * - port buffers and trees
     - 16,000
     - 12,000
     - fewer gated sinks on the core clock and shorter ``scan_en`` trees
   * - reserve
     -
     - 30,000
     -
   * - total
     - 724,000
     - 584,000
     -

Run 023 measured the result. The loop unit and the integrators came down by
26,200 um2 (run 020), the other units stayed where they were (runs 018 and
019), and the bank routed at 0.695 mm2, 71.1%. Run 023's record gives the
figures by unit against this budget.

Release 1.1 takes the changes that were measured and left out, and adds
three more. The gains below are routed cell area from ``make area``, each
against the build before it, so a few thousand um2 of each come from the new
placement alone.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Routed gain (um2)
   * - integrators, squarer, loop unit
     - the closed set in the loop state at ``LANES`` = 2 (below)
     - 33,400 (integrators 37,900 less, squarer 7,900 more), run 032
   * - bank controller, window ring
     - register groups behind clock gates, observable step on a 32 by 4
       product; one 11 by 11 multiplier for ``a*a``, ``b*b`` and the three
       parts of ``m*m``, one clock gate a staging entry
     - 19,100 (ring 14,500, controller 4,700), run 027
   * - lanes
     - no pure delay stage, the context shows a proc two cycles after it,
       and the controller's history indices move one cycle earlier
     - 14,200 (lanes 11,700), run 028
   * - squarer
     - one stage of the taken scaled values, squared into the products in
       the next cycle
     - 3,100, run 026
   * - repairs and synthesis
     - repairs aimed at the present worst drop (a table from the drop map),
       ties of their own, repairs that give spare slack back as area,
       fanout trees built by synthesis
     - 3,400 (run 029) and 4,000 to 6,300 (run 033)
   * - core reset
     - a reset stage in each bank, one flop a unit (see `Core reset inside a
       bank`_)
     - none; the recovery paths gain 0.3 to 0.5 ns (run 031)

Release 1.1 (run 036) routes the bank at 0.628 mm2 of cells, 65.6% of the
core (63.8% placed), against 0.695 mm2 and 71.1% in release 1.0. That is
0.044 mm2 over the budget. (Run 035, the same RTL before the flow removed
the cells that its repairs leave without loads, routed 0.627 mm2.) The flops alone take 0.32 mm2 (5,060 scan
flops), and the kit's fanout limit of 8 sets most of the 0.046 mm2 of repair
and clock tree cells.

The lanes keep their context read port. The observable engine reads it in
back-to-back cycles for one slot, and a read that waits for the pipeline to
present its slot would roughly double each channel's observable time, past
the specification's bound at ``LANES`` = 5 (run 028). Taking only the words
that the engine never reads off the port would save about 2,500 um2 a lane
in synthesis, less the wait and the idle presentation that the register
read would then need, so it was not done.

Closed set in the loop state
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At ``LANES`` = 2 the loop state uses 24 of its 64 words, so the closed set
(two words a channel) takes words 24 to 35. One set of accumulators a channel
stays in flops, and after every epoch sample a copy sequencer writes each
channel's sums into the loop state, where the loop unit reads them. A
product of the new period that meets its channel's copy waits until the copy
is picked and is then added in the cycle of the second write. The squarer
holds three dumps a lane, and the sequencer picks, in this order, a blocking
product, the oldest waiting products, the channels without a closing product
in flight, then the others. That order meets the window close bound of 10
cycles under a full-bank burst on the sample after the epoch sample (run
021, with a cycle model of the lanes, the queues and the sequencer). At 3
lanes and more both sets stay in flops. The set that opens at each period
toggle starts from zero.

The copies hold the loop state from the epoch sample until the last one.
The window ring's moment unit takes a hold input from the loop unit and
starts no entry in that time. A register access or aiding write that waits
from cycle 16 after the epoch sample on stops the copies' picks and takes the
next free cycle, so its answer stays within 24 cycles (22 at worst). The
cycle model (``scripts/closed_set_model.py``) shows that giving such an
access a cycle anywhere from cycle 5 to cycle 16 takes the last product past
the close bound, and that from cycle 17 on it changes nothing (runs 026 and
032). The loop unit reads a channel's two closed words in consecutive
cycles when the channel's service starts, in place of the read through the
squarer port's selection multiplexer, which still serves the two sets in
flops at 3 lanes and more.

Inside a bank
~~~~~~~~~~~~~

The SRAMs stand in strips along the bank's west and east edges, rotated by
90 degrees (their LEF allows R90), with their pins facing the logic. The
window ring is on one side. The loop state and the weight table are on the
other, 1,021 um of strip together, with the loop unit beside them. Both
strips stop short of the interface edge, where the bank controller sits with
the port registers. The lanes fill the middle. Note that the SRAMs block
Metal1 to Metal4, so the lanes' dense flops border on areas that carry only
Metal5 and the grid. Utilization there is watched for congestion and for IR
drop.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
   * - ``smp_i``, ``smp_q``, ``smp_valid``, ``clk_smp``
     - notch's north edge, near the inner corner
   * - ``aid_data``, ``aid_valid``, ``aid_ready``
     - north edge, at the channel between ``u_bank0`` and ``u_bank1``
   * - ``meas_*``, ``epoch``, ``ring_*``
     - west edge, at the spine
   * - ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_smp_n``, ``rst_ring_n``
     - west edge, at the spine
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west edge, at the spine
   * - bank interface pins
     - the bank's south edge, on the spine

No pin is placed on the notch edges. The aiding reaches the spine through the
channel, or on TopMetal1 over a bank where the channel is full.

Routing layers and grid
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Grid
     - Supply pins
   * - bank
     - Metal1 to Metal5
     - Metal1 rails, Metal5 and TopMetal1 straps
     - TopMetal1
   * - top
     - Metal1 to TopMetal1
     - TopMetal1 straps over the banks, Metal5 in the spine, band and
       pocket
     - six taps a rail from the chip grid

TopMetal2 is the chip's and stays empty. A bank blocks Metal1 to Metal5 at
the top level, so the top's grid runs TopMetal1 straps over the banks' own
TopMetal1 straps and distributes sideways on Metal5 in the spine, the band
and the pocket. The straps run north to south, so mirroring about the x axis
does not move them. The bank pitch along the north arm (1,025 um of bank
plus 30 um of channel, 1,055 um) is a whole number of strap pitches, so the
straps line up in every bank.

.. list-table::
   :header-rows: 1

   * - Edge
     - Taps a rail
   * - north
     - 2
   * - west
     - 2
   * - outer south
     - 1
   * - outer east, at the middle of ``u_bank2``
     - 1
   * - notch edges
     - none

The notch carries the front end's quiet supply, so no tap is placed on it.
Each tap stands on a TopMetal1 strap that runs north and south over a bank,
and the top widens the strap under each tap to 16 um. The west and east taps
stand at the mid-height of the bank beside them, and the north taps over the
quarter points of ``u_bank1``, the only bank that no side tap reaches. The
plan first put the east tap at the spine's east end, 686 um below the middle
of ``u_bank2``. That gave 2.0% of drop on VDD at the bank's middle, so the tap
moved up the same edge (run 006 in ``runs/``). The coordinates are in
``flow/l2trk_taps.toml``.

The north taps feed ``u_bank1`` from one end, so its whole current runs
down the two straps under them, 610 um to the bank's middle. With only those
two straps, ``u_bank1`` read 0.59% on VDD and 0.69% on VSS at its centre at
workload power, against under 0.01% at the other banks (run 023). Each north
tap therefore has a comb. In the 12 um margin between ``u_bank1`` and the
core's north edge, a TopMetal1 bar joins the tap's strap to the next three
straps of its net, on the side away from the other net's tap, and those
straps are laid 16 um wide like the tap's. The other net's straps under the
bar end at the bank's edge, and the core grid's shapes and vias of that net
are taken out there. The comb took ``u_bank1`` to 0.28% and 0.29% (run 024).

Power budget
------------

The static IR-drop limit is 2% per rail at 1.25 times the power-virus power.
The drops of the two levels add, so the limit is shared between them. The
workload run of the testbench is the power virus (every channel on,
full-scale random samples, ring and output busy), and the drop is measured
with its activity. A static drop scales with the current, so the limits at
workload power are those at 1.25 times that power divided by 1.25.

.. list-table::
   :header-rows: 1

   * - Where
     - At 1.25 x virus power
     - At workload power
   * - any cell, flat
     - 2.0%
     - 1.6%
   * - inside a bank
     - 0.6%
     - 0.48%
   * - top, up to a bank's supply pins
     - 1.4%
     - 1.12%
   * - clock buffers and gates, flat
     - 1.5%
     - 1.2%
   * - clock cells inside a bank
     - 0.3%
     - 0.24%
   * - top, at a bank's pins, for that bank's clock cells
     - 1.2%
     - 0.96%

The clock-cell split is tighter than the general one, because a bank clock
gate at 0.6% inside the bank on top of 1.4% at its pins would see 2.0%.
Both levels are checked on their own, and a flat script checks every cell
and every clock cell against the flat limits. It adds each bank cell's drop
in the bank's own run to the top's drop at that bank.

The top's run loads each bank as one instance with the bank's whole power.
The solver draws that current from the top's TopMetal1 straps at the nodes
on one line across the bank's centre, shared among the straps by their
resistance, and it reports one voltage for the bank on that line. In run 013
the current in every strap over ``u_bank1`` changes only at y = 2,003.6 um.
The real bank draws its current along the whole length of its straps. For a
bank fed from one end with a uniform load, as ``u_bank1`` is from the north
taps, the drop at the far end equals that of the whole current drawn at the
middle, so the figure on the centre line stands for the far end. A load that
is not uniform breaks that equality, so the flat script also judges a bound:
every bank cell fed at the top's worst drop anywhere, against the same
limits (1.003% at 1.25 times workload power in run 013).

Supply drop in timing
~~~~~~~~~~~~~~~~~~~~~

Setup is signed off at 1.08 V, but a cell sees that supply less the static
drop of both rails where it sits. No slack may be given up to the grid, so
setup and hold must still pass at each level and flat, in both modes, with
every cell slowed by its own drop. A cell's drop is the sum of its VDD and
VSS drops at 1.25 times workload power, as the flat IR check finds them. The
worst was 1.80% of the supply, at a top clock buffer in the pocket, before
the north taps' combs (run 017), and is 0.97% with them (run 024). The drop
is taken as the same fraction of the supply at either corner, because the
supply current is almost all switching current, which scales with the
supply.

The sensitivity S is the percent of delay that a drop of 1% of the supply
adds at the corner's voltage. The kit's libraries give two points of the
curve at each corner. No slow library exists at a third voltage, and the
typical pair (1.20 and 1.50 V) is at another process corner and
temperature. Over the 40 worst paths of every path group of the bank, the
top and the flat run in ``func``, cell delays and setup times are 1.58 to
1.60 times longer at 1.08 V than at 1.35 V. A straight line through the two
points gives S = 1.46 to 1.49. The delay rises faster as the supply falls,
so the slope at 1.08 V is steeper than that line. Its shape comes from the
kit's transistor models. A chain of nine cells simulated at the ss corner
and 125 C from 0.96 to 1.48 V follows the alpha-power law, delay
proportional to V / (V - Vt)^a, within 0.2%, with Vt = 0.538 V and a =
1.66. The chain's delay ratio between the two voltages is 1.57, close to the
libraries'. The law's slope at 1.08 V is 1.59 times its straight line, and
that factor is applied to the paths.

.. list-table::
   :header-rows: 1

   * - Corner
     - Library pair
     - Delay ratio
     - Straight line
     - Vt, a
     - Curve factor
     - S used
   * - slow, 125 C
     - 1.08 and 1.35 V
     - 1.58 to 1.60
     - 1.46 to 1.49
     - 0.538 V, 1.66
     - 1.59
     - 2.38
   * - fast, -40 C
     - 1.32 and 1.65 V
     - 1.42 to 1.44
     - 1.18 to 1.22
     - 0.623 V, 1.50
     - 1.52
     - 1.86

S is the largest figure over the paths of the three runs, setup and hold
taken apart (run 017). Each cell's late delay derate and late check derate
become the constraints' own times 1 + S x drop / 100, which is 4.3% more at
the worst drop at the slow corner. The SRAMs have no second library at
either corner and take the cells' figure. Wires are not derated.

.. list-table::
   :header-rows: 1

   * - Check
     - Slowed by the drop
     - Not slowed
   * - setup, recovery
     - launch clock, data, setup and recovery times
     - capture clock
   * - hold, removal
     - capture clock
     - launch clock, data, hold and removal times

This is the worst case of each check, since the drop under the two clock
branches need not be the same. The common part of both clock paths is
credited back. The kit's hold and removal times are negative and grow in
magnitude as the supply falls, so leaving them is the safe side. A port
budget counts from its reference register, which is slowed with the launch
side for an input. For an output the reference stands for the capture
clock, so the check holds it where it was without the drop.

The bank alone takes each cell at the worst of its four placements, which
is ``u_bank1``, whose pins the top's grid feeds at 0.71% of drop, both
rails together (run 024). The top takes each bank's timing view at the worst drop of
that bank's cells. A view's own setup and hold times are not scaled, so the
flat run is the one that covers a bank's clock tree against the top's.
``make ir-timing`` runs all twelve scenes and ``make supply-sensitivity``
derives S again.

The layout is built for this check. The clock tree builder and the repairs
after the tree and on the global routes time ``func`` with every cell's
late delay and late check slowed by the worst drop before the combs, 1.80%
at S = 2.38, so the repairs leave each path the slack that the drop takes.
The routed levels are then timed without it, as sign-off does (run 022).
The top's repairs also keep 0.1 ns of setup in hand, because the flat run
timed the ports into the far banks up to 0.11 ns worse than the top's own
view (``scan_in[31]`` into ``u_bank2``, run 024).

RTL freeze
----------

The RTL is frozen at its commit 66238f2. An RTL change from then on needs a
reason from a sign-off report, a review finding or a failing test, which its
commit message and the run record in ``runs/`` give. Coverage and mutants run
at both levels in every landing check. The measured outlines, which join the
limits, are the bank's 1,025 by 1,220 um and the top's L of 3,160 by 2,635
um less the 1,264 by 1,054 um notch (6.994 mm2). The bank routes at 71.1%
(run 023).
