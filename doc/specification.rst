Rother-L2TRK specification
==========================

Rother-L2TRK tracks the L2 P(Y) signal of 24 satellites (at ``LANES`` = 2) without knowledge
of the W code. For every channel it wipes off the L2 carrier, correlates the
samples with early, prompt and late replicas of the P code, and sums the
products over each W-bit window whose boundaries follow from L1 tracking. The
window sums are squared, weighted by the channel's C/N0 and integrated between
1 ms epochs. A half-cycle carrier loop and an L1-aided code loop then update
the channel's numerically controlled oscillators (NCOs). At every epoch the
engine returns the carrier and code phase of every channel in one measurement
record.

This page is the functional specification. You can build a bit-exact model of
the engine from it. Port and register tables, message and record formats and
the rules for requests that meet on one resource are in :doc:`interface`. The
floorplan, clocking and test structure are in :doc:`plan`.

Organization
------------

The engine has four identical banks and a top level. The sizing parameter
``LANES`` (lanes per bank, 2 to 5, built at 2, see :doc:`inventory`) is set in ``l2trk_pkg``. Each
lane serves three channels, one per slot, so a bank has ``N = 3*LANES``
channels. The global channel number is ``c = N*bank + 3*lane + slot`` and the
local number inside a bank is ``j = 3*lane + slot``.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Module
   * - bank
     - correlator lane, ``LANES`` copies
     - ``l2trk_lane``
   * - bank
     - weighting and squaring
     - ``l2trk_square``
   * - bank
     - epoch integrators
     - ``l2trk_integ``
   * - bank
     - window ring and C/N0 moments
     - ``l2trk_wring``
   * - bank
     - carrier and code loops, C/N0, weight choice
     - ``l2trk_loop``
   * - bank
     - bank registers, aiding dispatch, observable return
     - ``l2trk_bank_ctl``
   * - top
     - sample FIFO
     - ``l2trk_smp_fifo``
   * - top
     - fan-out and epoch tag
     - ``l2trk_fanout``
   * - top
     - aiding input and dispatch
     - ``l2trk_aid``
   * - top
     - observable collection
     - ``l2trk_obs``
   * - top
     - measurement formatter and output
     - ``l2trk_meas``
   * - top
     - register ring node and core register bus
     - ``l2trk_ring``
   * - top
     - memory BIST controller
     - ``l2trk_bist``

All arithmetic below is two's complement. ``x >>> k`` is an arithmetic right
shift (rounding towards minus infinity), ``sext`` is sign extension and
``mod 2^n`` is wrap-around. A sum that is said to saturate is clipped to the
range of its width.

Samples
-------

The front end delivers one sample per ``clk_smp`` cycle with ``smp_valid``.
``smp_i`` and ``smp_q`` are 4-bit two's complement values (-8 to 7).

Sample FIFO
~~~~~~~~~~~

The FIFO holds 16 entries in flops and crosses from ``clk_smp`` to
``clk_core`` with Gray-coded pointers and two-flop synchronizers. An entry
holds the sample and ``gap``, the number of samples dropped on the write side
just before this one (saturating at 255). A sample that finds the FIFO full,
or arrives while the core side is in reset, is dropped and counted in ``gap``,
and the fan-out adds the ``gap`` values that it reads into ``SMP_DROPS``.
Samples that arrive while the write side itself is in reset are lost without
being counted.

Each side receives the other side's reset through a two-flop synchronizer, so
assertion reaches it synchronously. While its own reset or the synchronized
reset of the other side is asserted, a side holds its pointer at zero, and the
write side accepts nothing. The pointer synchronizers have three stages, one
more than the reset synchronizers, so that the block always arrives before a
cleared pointer. A reset of one domain alone therefore empties the FIFO and
neither replays nor overwrites entries.

Fan-out and epoch tag
~~~~~~~~~~~~~~~~~~~~~

The fan-out reads one entry when the FIFO is not empty and at least three core
cycles have passed since its previous read. It keeps a 32-bit sample index
that starts at 0 after ``rst_core_n`` and advances by ``1 + gap`` for every
entry read. The index of a sample is the number of samples before it since
the core reset, read or counted as dropped, its own entry's ``gap``
included.

``epoch`` is a one-cycle pulse in ``clk_core``. The first sample read after an
``epoch`` pulse is the epoch sample. More than one pulse before the next read
counts as one. The fan-out passes the epoch sample's index to the measurement
formatter.

Every sample goes to all four banks on one bus (``smp_data = {i, q}``,
``smp_valid``, ``smp_epoch``) with one register stage at each bank, so all
banks see a sample in the same cycle. ``smp_valid`` is high for one cycle per
sample and at least three cycles apart.

While BIST runs or a pause lasts, the fan-out reads nothing (see `Memory BIST`_).

Correlator lane
---------------

The bank registers the sample bus at its port. A sample that is valid at the
bank's pins in cycle 0 is processed for slot 0 in cycle 1, slot 1 in cycle 2
and slot 2 in cycle 3, by every lane at once. The lane's feed-forward stages
are pipelined, and the dump of the last slot leaves the lane in cycle
``D = 6`` at the latest (``DUMP_LATENCY`` in the package).

Channel context
~~~~~~~~~~~~~~~

Each lane keeps three contexts in registers. A context holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Reset value
     - Meaning
   * - ``enable``
     - 1
     - 1
     - the channel processes samples
   * - ``car_rate``
     - 32
     - 0
     - carrier phase step per sample, cycles times 2^32
   * - ``car_phase``
     - 32
     - 0
     - carrier phase fraction, cycles times 2^32
   * - ``car_cycles``
     - 16
     - 0
     - carrier phase, whole cycles, mod 2^16
   * - ``code_rate``
     - 32
     - 0x68C154CA
     - code phase step per sample, half-chips times 2^32 (reset: 10.23 Mchip/s at 50 MSa/s)
   * - ``code_phase``
     - 32
     - 0
     - fraction of the current half-chip, times 2^32
   * - ``half``
     - 1
     - 0
     - 0 in the first half of a chip, 1 in the second
   * - ``early``, ``prompt``, ``late``
     - 3
     - 0
     - replica chips, half a chip apart
   * - ``win_len``
     - 6
     - 20
     - window length in P chips, 8 to 63
   * - ``win_left``
     - 6
     - 20
     - prompt chips left in the current window, 1 to 63
   * - P-code state
     - 96
     - see `P-code generator`_
     - generator registers and counters
   * - six sums
     - 6 x 15
     - 0
     - early, prompt and late I and Q

Per sample
~~~~~~~~~~

For each enabled channel and each sample ``(i, q)`` the lane performs these
steps, in this order. A disabled channel keeps its context unchanged and
dumps nothing.

1. Wipe off the carrier. Let ``k = car_phase[31:29]``. The replica takes the
   values below, and ``I = i*cos[k] + q*sin[k]``, ``Q = q*cos[k] - i*sin[k]``.

   .. list-table::
      :header-rows: 1

      * - ``k``
        - 0
        - 1
        - 2
        - 3
        - 4
        - 5
        - 6
        - 7
      * - ``cos[k]``
        - 2
        - 1
        - -1
        - -2
        - -2
        - -1
        - 1
        - 2
      * - ``sin[k]``
        - 1
        - 2
        - 2
        - 1
        - -1
        - -2
        - -2
        - -1

2. Advance the carrier:
   ``{car_cycles, car_phase} = ({car_cycles, car_phase} + sext48(car_rate)) mod 2^48``.

3. Advance the code NCO: ``{carry, code_phase} = code_phase + code_rate``
   (33-bit sum). On a carry:

   a. if ``half`` is 1, step the P-code generator once and set ``half`` to 0,
      otherwise set ``half`` to 1;
   b. shift the replica: ``late = prompt``, ``prompt = early``,
      ``early`` = the generator's current chip;
   c. if ``half`` was 0 before step a, this carry starts a new prompt chip.
      Then, if ``win_left`` is 1, the window closes (``close = 1``) and
      ``win_left = win_len``; otherwise ``win_left = win_left - 1``.

4. Form the six products. A chip of 0 stands for +1 and a chip of 1 for -1,
   so ``EI = early ? -I : I`` and likewise ``EQ``, ``PI``, ``PQ``, ``LI``,
   ``LQ`` with ``early``, ``prompt`` and ``late``.

5. Accumulate. If ``close`` is 1, the six sums are dumped (see below) and then
   replaced by this sample's six products. Otherwise each product is added to
   its sum, mod 2^15.

Each product lies between -32 and 32, so a window of up to 63 chips at the
nominal code rate cannot wrap.

The dump carries the local channel number ``j``, the bank's period bit of the
sample that closed it (see `Integrators`_), and the six sums as they stood
before step 5.

P-code generator
~~~~~~~~~~~~~~~~

The generator follows the P-code definition of the GPS interface
specification (IS-GPS-200, section 3.3.2.2, P-code generation). Four 12-stage
registers X1A, X1B, X2A and X2B shift once per chip. Stages are numbered 1 to
12, the new bit enters stage 1, and the output is stage 12. The feedback is
the XOR of the stages named by the exponents of each polynomial:

.. list-table::
   :header-rows: 1

   * - Register
     - Polynomial
     - Initial state, stages 12 to 1
     - Short cycle
   * - X1A
     - 1 + X^6 + X^8 + X^11 + X^12
     - 001001001000
     - 4092 chips
   * - X1B
     - 1 + X^1 + X^2 + X^5 + X^8 + X^9 + X^10 + X^11 + X^12
     - 010101010100
     - 4093 chips
   * - X2A
     - 1 + X^1 + X^3 + X^4 + X^5 + X^7 + X^8 + X^9 + X^10 + X^11 + X^12
     - 100100100101
     - 4092 chips
   * - X2B
     - 1 + X^2 + X^3 + X^4 + X^8 + X^9 + X^12
     - 010101010100
     - 4093 chips

The initial state is written with stage 12 first, so X1A starts with stages
4, 7 and 10 set (0x248 with bit ``n-1`` for stage ``n``). With this order the
first chips of PRN 1, 2 and 3 are 4444, 4000 and 4222 in octal, as the
interface specification publishes. A register returns to its initial state
after its short cycle. X1A runs 3750
short cycles per X1 epoch (15,345,000 chips). X1B, after 3749 short cycles,
is held in the final state of its last cycle until X1A ends its 3750th cycle,
and both then restart from their initial states. X2A and X2B form the X2
epoch, 37 chips longer: X2A is held in its final state for 37 chips after
3750 cycles and X2B for 380 chips after 3749 cycles, and both then restart.
A held register keeps its output. The chip is ``X1A ^ X1B ^ X2A ^ X2B``
(outputs of stage 12).

The satellite's delay is not built in. The X2 registers and counters of a
channel are loaded with the X2 state of ``PRN`` chips earlier, so the chip of
PRN ``i`` at time ``t`` is ``X1(t) ^ X2(t - i)``. The generator does not count
X1 epochs within the week, and software reloads the state across the end of
the week.

The generator state (96 bits) is:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``x1a``, ``x1b``, ``x2a``, ``x2b``
     - 4 x 12
     - register stages, bit ``n-1`` is stage ``n``
   * - ``x1_chip``
     - 24
     - chip index within the X1 epoch, 0 to 15,344,999
   * - ``x2_chip``
     - 24
     - chip index within the X2 epoch, 0 to 15,345,036

The counters replace cycle counters. X1A and X2A end a short cycle in their
final state (the state 4091 steps after the initial one), X1B and X2B in
theirs (4092 steps after). At ``x1_chip`` 15,344,657 (3749 cycles of 4093)
X1B is held, and at 15,344,999 the X1 epoch ends. At ``x2_chip`` 15,345,000
X2A is held and at 15,344,657 X2B is held, and at 15,345,036 the X2 epoch
ends. At the end of an epoch both of its registers return to their initial
states and its counter to 0. The reset state of every channel is the start of
both epochs (initial states, counters zero), which gives PRN 0.

Squarer
-------

The squarer takes every dump, scales its six sums by the channel's weight and
forms the loop products. It accepts at least ``SQUARE_PORTS = (LANES+1)/2``
dumps per cycle, and a dump queue in front of it holds every dump of a full
bank burst (all channels closing on one sample).

A weight is ``{shift[3:0], level[6:0]}``. The squarer keeps two weights per
channel, one for each value of the period bit, and uses the one that the
dump's period bit selects. Both reset to ``shift = 4``, ``level = 127``.
Each sum ``x`` becomes ``y = clamp(x >>> shift, -level, level)``, an 8-bit
value. The products are:

.. list-table::
   :header-rows: 1

   * - Product
     - Value
     - Use
   * - ``cd``
     - ``PI*PI - PQ*PQ``
     - carrier discriminator, cosine of twice the phase
   * - ``sd``
     - ``2*PI*PQ``
     - carrier discriminator, sine of twice the phase
   * - ``el``
     - ``EI*EI + EQ*EQ - LI*LI - LQ*LQ``
     - code discriminator
   * - ``pp``
     - ``PI*PI + PQ*PQ``
     - prompt power

Since ``level`` is at most 127, every ``y`` lies between -127 and 127 and a
square is at most 16,129. ``cd`` and ``pp`` fit in 15 bits and ``sd`` and
``el`` in 16. The squarer holds the products at these widths and
sign-extends them to ``PRODUCT_W`` bits at its ports. A dump takes two
cycles from the queue to the products: the taken scaled values are held for
one cycle and squared and combined in the next.

Integrators
-----------

The bank keeps a period bit, which is 0 after ``rst_core_n``. It toggles
after the epoch sample, so the epoch sample and the samples before it belong
to the ending period, and the windows that they close carry the old bit. A
product ``p`` is added as ``acc = sat24(acc + (p >>> 2))`` into the
accumulators of the period that the dump's period bit names. Each channel
has four 24-bit accumulators for each period, the open set and the closed
set.

Window close to integrator takes at most 10 cycles, with every channel of the
bank closing on one sample. The ending period is therefore complete in cycle
``D + 10 = 16`` after the epoch sample was valid at the bank's pins.

Closed set in the loop state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``LANES`` = 2 the integrators keep one set of accumulators a channel in
flops, and the closed set is held in the loop state SRAM. After every epoch
sample a copy sequencer writes each channel's closed sums into two loop state
words, ``IC`` and ``IS`` into word ``24 + 2*j`` and ``IE`` and ``IP`` into
word ``25 + 2*j`` (see :doc:`interface`), and the channel's accumulators then
start the new period from zero. Cycles below count from the epoch sample at
the bank's port register, which is cycle 1.

The copies own the loop state port from their first write in cycle 5. The
moment unit starts no entry from the epoch sample until the last copy, and
the entry that it has in hand ends by cycle 4. Each copy is picked one cycle
before its first write, and its two writes go in consecutive cycles. A
channel is picked only once its dump of the epoch sample could have left the
lane (cycle 4 plus its slot) and after its last product of the ending period
has been added. Among the channels that may be picked the sequencer takes,
in this order:

#. a channel whose product of the new period waits at the head of its lane's
   dump queue and holds up other products behind it,
#. a channel whose product of the new period waits at the head of the queue,
#. a channel that had no product of the ending period in flight at the epoch
   sample,
#. any other channel,

and within one class the lowest slot, then the lowest lane. A product of the
new period whose channel has not been copied waits in the squarer's dump
queue, which holds three dumps a lane at ``LANES`` = 2. It is released in the
cycle in which its channel is picked and reaches the integrators with the
copy's second write, where it starts the channel's new sums. With every
channel closing on the sample after the epoch sample the last product is
then added in exactly the tenth cycle after its close.

A register access to the loop state that waits in cycle 16 or later goes
ahead of the copies. The sequencer makes no pick whose write would fall into
the access's cycle, so the access waits at most two cycles for a copy in
progress. Before cycle 17 the access waits, because one cycle taken from the
copies there can take the last product of a full-bank burst past the close
bound. All copies are written by about cycle 29.

The loop unit reads a channel's two closed words at the start of the
channel's service, in two consecutive cycles. While it waits for the first
read the moment unit starts no entry, and the two reads go ahead of the
observable return and of register access. A copy that follows an early epoch
can therefore never fall between them. A read of channel ``j`` comes at
sample ``S + 64 + 64*j``, long after the copies of epoch ``S``.

Both sets in flops
~~~~~~~~~~~~~~~~~~

At ``LANES`` = 3 and more both sets stay in flops, one for each value of the
period bit. The loop unit reads the closed set and clears each channel's
accumulators after it has read them, before the set is used again one period
later. When the period bit toggles, every channel's accumulators in the set
that opens also start from zero. A channel that the loop unit abandoned after
an early epoch therefore carries no sums into the period after next.

The loop unit reads a channel's set at the start of the channel's service,
through the selection of the channel's squarer port and in a cycle without a
product on that port, so products never wait. A port carries six channels at
most, and a channel dumps at most once every 16 samples (a window of at least
8 chips at no more than one half-chip a sample), that is once in 48 cycles,
so its products are at least 48 - 10 = 38 cycles apart and a port is busy for
at most six cycles in a row. A read therefore waits six cycles at most. That
is small beside the 189 cycles (63 samples) from a read entry to the
channel's rate sample, and at ``LANES`` = 5 the last read (``j`` = 14, at
sample ``S + 960``) still comes long after the period is complete.

Window ring and C/N0 moments
----------------------------

Every dump also sends its raw prompt sums to the window ring. A staging queue
of flops takes all dumps of a full bank burst in one sample and writes them,
in close order (slot order, then lane order within a cycle), into the 256x64
window ring SRAM. The ring entry formats are in :doc:`interface`.

The moment unit takes five cycles for an entry. A channel closes a window at
most once every 16 samples (8 chips at one half-chip a sample), which is 48
cycles, so the bank makes at most ``3*LANES`` window entries in 48 cycles,
and the loop unit adds one read entry every 64 samples (192 cycles). At
``LANES`` = 4 and 5 the moment unit cannot keep up with that window rate, so
there ``code_rate`` must stay at or below 2^31 (0.5 half-chip a sample, 12.5
Mchip/s at 50 MSa/s, against 10.23 nominal), which halves it. The moment
unit is then busy at most this many cycles in 192:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - 2
     - 3
     - 4
     - 5
   * - highest ``code_rate``
     - 2^32 - 1
     - 2^32 - 1
     - 2^31
     - 2^31
   * - window entries, cycles
     - 120
     - 180
     - 120
     - 150
   * - with the read entry
     - 125
     - 185
     - 125
     - 155

At ``LANES`` = 3 to 5 the staging queue's writes into the ring do not hold
the moment unit up (see :doc:`interface`, section Requests that meet).

The moment unit reads the ring in order. For a window entry of channel ``j``
it forms ``a = PI >>> 4`` and ``b = PQ >>> 4`` (11 bits each),
``m = a*a + b*b`` and updates the channel's moments in the loop state SRAM:

* ``count = min(count + 1, 65535)``
* ``m2 = (m2 + m) mod 2^48``
* ``m4 = (m4 + m*m) mod 2^64``

Since ``|a|`` and ``|b|`` are at most 1,024, ``m`` is at most 2^21 and fits
22 bits. The moment unit therefore forms ``m*m`` from the two 11-bit halves of
``m``, on the same 11 by 11 multiplier as ``a*a`` and ``b*b``.

For a read entry of channel ``j`` it sends ``count``, ``m2`` and ``m4`` to the
loop unit and writes them as zeros. The moment unit is the only writer of the
moment words. A read entry is placed into the window stream by the loop unit
(see below), so the moments it returns cover exactly the windows of that
channel that closed before it in close order.

Loops
-----

Schedule
~~~~~~~~

Let ``S`` be the epoch sample. The loop unit serves the local channels
``j = 0 .. N-1`` in order, counting samples as they reach the bank. For
channel ``j``:

* the read entry of channel ``j`` enters the window stream just before the
  dumps of sample ``S + 64 + 64*j``,
* the update reads the aiding words once sample ``S + 112 + 64*j`` has
  reached the bank (see below),
* once sample ``S + 127 + 64*j`` has been processed, the loop unit writes the
  new rates into the lane and the new weight into the squarer, and then ``F``
  and ``cn0`` into the loop state. The new carrier and code rates are used
  from sample ``S + 128 + 64*j`` on, that is, steps 2 and 3 of that sample
  already add the new words.

The update reads ``LOOP_CTRL``, ``CAR_IF``, the channel's enable and its
weight-table entry at different points of its service. A write to any of
them while the update is under way (samples ``S + 64 + 64*j`` to
``S + 127 + 64*j``) may count for this update or the next, and the gains of
one ``LOOP_CTRL`` write may divide between the two. A register write to the
channel's rates, ``F`` or ``cn0`` after the loop unit's writes stands until
the next update.

The update reads loop state word 1 and then word 0, which hold the aiding
rates. It starts these reads in the second cycle after sample
``S + 112 + 64*j`` is valid at the bank's pins, or later when its earlier
steps take longer, but always at least 32 cycles before sample
``S + 127 + 64*j`` is valid there. A rates message counts for
this update if its first half has been written before the reads start, and
for the next update otherwise, and an update always uses both rates of one
message (see :doc:`interface`, section Aiding message). Therefore, when no
other message waits and the loop state is free, a message that moves on
``aid_*`` at least 5 core cycles before sample ``S + 112 + 64*j`` is valid
at the bank's pins counts for this update. One that moves 38 cycles or less
before sample ``S + 127 + 64*j`` is valid there counts for the next update,
and one in between may count for either. At the full sample rate (one sample
every three core cycles) that second point is 7 cycles after sample
``S + 112 + 64*j`` is valid at the bank's pins.

The last channel finishes 1,024 samples after ``S`` at ``LANES`` = 5, well
inside the 10,000-cycle budget. Epochs must be at least 2,048 samples apart.
A closer epoch is outside this specification. The loop unit then abandons
the channels that it has not yet updated, and the records may not be exact.
A channel counts as updated once the loop unit's writes for it have started.
An abandoned channel keeps its rates, ``F``, ``cn0`` and weight, and loses
the moments read for it. If the early epoch sample is itself the sample of a
read entry, no read entry is placed.

The loop unit updates a channel only when the bank's ``LOOP_ENABLE`` bit is
set and the channel is enabled, but it reads its closed integrators and reads
and clears its moments in every case.

Carrier loop
~~~~~~~~~~~~

From the closed integrators ``IC`` (sum of ``cd``), ``IS`` (``sd``), ``IE``
(``el``) and ``IP`` (``pp``):

1. Compute ``phi = atan2(IS, IC)`` in units of 2^-16 cycle by this CORDIC,
   with 26-bit ``x`` and ``y``. If ``IC < 0``: ``x = -IC``, ``y = -IS``,
   ``z = 32768``. Otherwise ``x = IC``, ``y = IS``, ``z = 0``. Then for
   ``n = 0 .. 13``: if ``y >= 0`` then ``x, y, z = x + (y >>> n),
   y - (x >>> n), z + T[n]``, otherwise ``x, y, z = x - (y >>> n),
   y + (x >>> n), z - T[n]``, all on the old values, ``z`` mod 2^16. ``T`` is
   8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. Then
   ``phi = z`` as a signed 16-bit value.
2. The phase error is ``e = phi >>> 1``, since squaring doubles the phase
   (half-cycle discriminator, error within a quarter cycle).
3. The frequency state ``F`` (32 bits, in the loop state) becomes
   ``F = (F + (sext32(e) << KI)) mod 2^32``.
4. The aiding term is ``A = (AID_CAR * 13073155) >>> 24``, the L1 carrier
   rate scaled by 60/77, with ``AID_CAR`` the signed 32-bit L1 rate from the
   aiding.
5. ``car_rate = (CAR_IF + F + (sext32(e) << KP) + A) mod 2^32``.

Code loop
~~~~~~~~~

1. ``d = (IE * 4096) / IP``, truncated towards zero and clamped to a signed
   16-bit value, or 0 when ``IP <= 0``.
2. ``code_rate = (AID_CODE + (sext32(d) << KC)) mod 2^32``, with ``AID_CODE``
   the code rate from the aiding. If the channel's code rate received flag
   (loop state word 1, bit 32) is 0, ``AID_CODE`` is the reset value of
   ``code_rate``.

``KP``, ``KI`` and ``KC`` are 4-bit shifts and ``CAR_IF`` the 32-bit carrier
rate of the L2 intermediate frequency, all bank registers.

C/N0 and weight
~~~~~~~~~~~~~~~

From the moments ``count``, ``m2``, ``m4`` returned for the channel:

1. Let ``s = max(0, bitlength(m2) - 16)``, ``a = m2 >> s`` and
   ``b = min(m4 >> (2*s), 2^32 - 1)``.
2. If ``count`` or ``a`` is 0, ``cn0 = 0``. Otherwise
   ``cn0 = clamp(512 - (count * b * 256) / (a * a), 0, 255)``, with the
   division truncated.

For noise alone ``count*m4/m2^2`` tends to 2 and ``cn0`` to 0, and for a
strong signal it tends to 1 and ``cn0`` to 255. ``cn0`` is written into the
loop state and returned with the channel's observables. The loop unit reads
entry ``cn0`` of the weight table and writes it as the channel's weight for
the closed period's bit, so it is used for the period after the next one.

Observables
-----------

After the epoch sample every bank returns two 64-bit words per channel on its
observable port, carrier word then code word, for ``j = 0 .. N-1``. ``obs_valid``
is high for at most one cycle in four, and the last word leaves within 300
cycles of the epoch sample at the bank's pins, not counting the cycles in
which the bank is stopped for the memory test.

The words give the context as it stood just after the epoch sample was
processed. The bank reconstructs them from the current context and the number
``n`` of samples processed since, ``0 <= n < 128``:

* carrier: ``({car_cycles, car_phase} - n*sext48(car_rate)) mod 2^48``;
* code: ``P - n*code_rate``, where ``P = (2*x1_chip + half)*2^32 + code_phase``.
  If the result is negative, ``2 * 15,345,000 * 2^32`` is added.

Because ``n`` is under 128, the product is subtracted in two steps of one
digit each, ``n[3:0]`` and then ``n[6:4]`` at weight 16, so each step needs
only a 32 by 4 product of the rate.

Rates do not change before sample ``S + 128`` (loop writes come later, and
register writes to a channel's context are held until its words have been
sent), so the reconstruction is exact. The bank reads ``cn0`` for the carrier
word from the loop state.

Measurement record
------------------

The observable collector writes the carrier words into the carrier snapshot
and the code words into the code snapshot (64x64 SRAMs, address ``c``). When
all four banks have returned their words, the formatter writes the epoch's
record into the output FIFO (256x32, two entries per 64-bit word, low half
first): a header word, then for ``c = 0 .. 4*N-1`` the carrier word and the
code word. If the FIFO has no room for the whole record
when the formatter starts, the record is dropped and counted in the next
header. The room check counts the entries in the output FIFO's SRAM, not the
words already read ahead into the output registers. The output drains through
``meas_data`` with ``meas_valid`` and ``meas_ready``. Word formats are in
:doc:`interface`.

Register ring
-------------

The register ring node forwards every byte with a latency of two ``clk_ring``
cycles. A frame carries a hop count, and the node that receives a hop count of
0 executes the request on the core register bus and returns the status and
read data in the same frame. The frame format and the address map are in
:doc:`interface`.

Memory BIST
-----------

Writing 1 to ``CTRL.BIST_START`` starts the march. It stops the fan-out, the
aiding input, the formatter and the output at once, and they stay stopped
until the next ``rst_core_n``. A word already on ``meas_data`` stays there,
with ``meas_valid`` high, until ``meas_ready`` takes it, and no word follows
it until the next ``rst_core_n``, because the march destroys the output FIFO
behind it. The march runs one level at a time: the top's three SRAMs,
then bank 0 to 3. For each level the controller raises that level's
``bist_en``, waits 40 cycles while the level's units stop (see `Stop and
resume`_), runs March C- (write 0 up; read 0 and write 1 up; read 1 and
write 0 up; read 0 and write 1 down; read 1 and write 0 down; read 0) over
addresses 0 to 255 with background 0 = all zeros and 1 = all ones, waits
four cycles, and lowers ``bist_en``. A 64-word SRAM ignores addresses 64 and
up. The collar beside each SRAM compares the read data and keeps a sticky
fail bit. At the end ``BIST_STATUS.DONE`` is set with the 15 fail bits. The
march destroys every SRAM's contents, so a core reset and a reload of the
tables must follow.

A bank's window ring and loop unit stop when that bank's ``bist_en`` rises.
Once a BIST operation (``bist_op`` not 0) has reached a bank with its
``bist_en`` high, they stay stopped until the next ``rst_core_n``, because the
SRAMs then hold the march's data, and from then on a register access to an
SRAM-backed address of that bank is answered at once with 0.

Stop and resume
~~~~~~~~~~~~~~~

Raising ``bist_en`` stops the units that use a level's SRAMs at a clean
boundary, and only then does the collar take the SRAMs. If ``bist_en`` falls
before any operation, every unit goes on from where it stopped. No window
entry, product, moment update, closed set copy, observable word or
measurement word is lost or counted twice.

In a bank, cycle 0 is the first cycle in which ``bist_en`` is high at the
bank's port. The stop takes effect in cycle 1:

- The staging queue goes on taking the lanes' dumps and the loop unit's read
  entries, but writes nothing into the ring.
- The ring fetches no entry. An entry already fetched is squared and waits.
- The moment unit starts no entry. An update in progress completes its four
  loop state accesses.
- The loop unit's sequencer goes on computing up to its next SRAM access and
  waits there. An access that was granted completes, and the second closed
  set read at ``LANES`` = 2 follows the first as usual. Commits to the lanes
  come at their usual sample.
- A closed set copy in progress completes, and does not yield to register
  or aiding requests while the bank is stopped.
- The observable return, aiding writes and register accesses get no SRAM
  access. A register access to an SRAM-backed address is answered at once
  with 0, and a write there is ignored.
- Lanes, squarer and integrators are not stopped. Without samples they have
  no work beyond the dumps already in flight.

If ``bist_en`` is still high in cycle 33, 32 cycles after the stop took
effect, the collars take the enable then. Every functional access that
started before has completed by then. The collar's BIST port is ready in
cycle 35, so an operation must reach the bank in cycle 34 or later. An
operation that arrives earlier is not carried out, still stops the units
until the next ``rst_core_n``, and an assertion in the bank flags it. When
``bist_en`` falls in cycle F, the collars release in cycle F + 1 and the
functional port is open again in cycle F + 3. The units go on in cycle
F + 1 if the collars never took the enable, and in cycle F + 3 if they did.
Until then a register access, the observable return and aiding writes wait
for the SRAM, and a register access is still answered within its 24
cycles. ``bist_en`` must stay low until the units have gone on.

While a bank's ``bist_en`` is high, ``smp_valid`` and ``aid_valid`` must be
low at its port, and an assertion in the bank flags a sample or aiding
message that arrives then. The top keeps this rule.

At the top, a pause raises ``bist_en`` at every SRAM with no operation.
Writing N (1 to 65535) to ``BIST_PAUSE`` starts one. Reading it gives
N minus the cycles elapsed in cycles 0 to N - 1 and 0 afterwards. A write of
0, a write during a pause (cycles 0 to N + 5), or a write while the march
runs or after it, is ignored. A ``BIST_START`` during a pause ends the pause and starts the
march. With cycle 0 the first cycle of a pause:

.. list-table::
   :header-rows: 1

   * - Cycles
     - What stops
   * - 0 to N + 5
     - The fan-out reads no sample, the aiding input takes and dispatches no
       message, the formatter starts no snapshot read or FIFO access, and
       the output loads no new word. A word already on ``meas_data`` stays
       until ``meas_ready`` takes it.
   * - 2 to N + 1
     - The banks' ``bist_en``, in cycles 3 to N + 2 at their ports.
   * - 34 to N + 1
     - The collars of the top's three SRAMs, for a pause longer than 32
       cycles.

Samples that arrive during a pause wait in the sample FIFO, so the engine
loses none while the FIFO has room. The FIFO holds 16 samples, but its write
side sees reads three ``clk_smp`` cycles late, so about 12 are free when the
fan-out stops. A pause of up to 30 cycles therefore loses no sample at any
clock phase. A longer pause fills the FIFO, and further samples are dropped
and counted in ``gap`` and ``SMP_DROPS`` as in any overflow. A pause that is
long enough for the banks' collars to take the enable (34 cycles or more)
drops one to four samples at the full rate, and a pause of 60 cycles about
ten. Since one FIFO entry's ``gap`` saturates at 255, a single overflow adds
at most 255 to ``SMP_DROPS``. After
the pause the fan-out reads the waiting samples in order, three cycles
apart, which clears a full FIFO in about 10 us. An ``epoch`` pulse during
the pause marks the first sample read after it, as it does whenever the FIFO
holds samples. Aiding messages wait at the ``aid_*`` port, and ring requests
go on (a read of an SRAM-backed bank address during a pause returns 0).

Resets
------

Each domain has an active-low reset, asserted asynchronously and released
through a two-flop synchronizer in its domain. ``test_mode`` bypasses the
synchronizers. Every reset must be held low for at least 200 ns (four
``clk_ring`` cycles), which covers every clock, pipeline and handshake that
it must clear.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect of this reset alone
   * - ``rst_core_n``
     - Every bank and every top unit in ``clk_core`` return to their reset
       state, the FIFO is emptied, and the write side drops and counts
       samples until both sides are out of reset. A ring request that is
       executing gets status timeout, because its answer does not reach the
       ring side by byte 19. The SRAMs keep their contents (see below).
   * - ``rst_smp_n``
     - The FIFO is emptied and the write side drops samples until both sides
       are out of reset. Those that arrive after the write side's own reset
       has ended are counted. Tracking goes on without samples.
   * - ``rst_ring_n``
     - The ring node's ``clk_ring`` side returns to its reset state and
       frames in flight are lost. ``ring_tx_sof`` is low and ``ring_tx_data``
       is 0 during reset. The core side finishes any request it has.

No reset clears an SRAM. After ``rst_core_n`` the loop state words, the
weight table and the window ring hold what they held, and a channel's moment
words may hold an update that the reset cut in half. Software therefore
rewrites every channel's loop state words 0 to ``4*N - 1`` (bank registers
0x200 to ``0x200 + 8*N - 1``), which also clears the code rate received flag,
as it reloads the weight table. The closed set words at ``LANES`` = 2 need no
rewrite, since the copy after the next epoch sample replaces them.

No port accepts a transfer while the logic behind it is in reset:
``aid_ready`` is low, ``meas_valid`` is low, and samples are dropped.

Reset of a bank
~~~~~~~~~~~~~~~

A bank takes the top's synchronized core reset and asserts its own reset
with it, asynchronously. It releases its reset one ``clk_core`` cycle after
the top, so the bank's first cycle out of reset is the cycle after the top's
first one. With ``test_mode`` high the bank releases with the top.

No transfer reaches a bank's ports while the logic behind them is in reset.
The top's registers that drive the bank's strobes (``smp_valid``,
``aid_valid``, ``cfg_write``, ``cfg_read`` and ``bist_en``) are cleared by
the top's reset, so they are low until the top's first cycle has ended. A
strobe that arrives in the bank's first cycle out of reset is taken. A strobe
that arrives while the bank is still held is lost, and an assertion in the
bank flags it.
