Interface
=========

This page gives what you see at the ports and registers of Rother-L2TRK. The
behaviour behind them is in :doc:`specification`.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     -
     - 155 MHz core clock
   * - ``clk_smp``
     - in
     -
     - 50 MHz sample clock from the front end
   * - ``clk_ring``
     - in
     -
     - 20 MHz register ring clock
   * - ``rst_core_n``, ``rst_smp_n``, ``rst_ring_n``
     - in
     - async
     - active-low resets, at least 200 ns
   * - ``smp_i[3:0]``, ``smp_q[3:0]``, ``smp_valid``
     - in
     - ``clk_smp``
     - L2 samples, two's complement
   * - ``aid_data[95:0]``, ``aid_valid``
     - in
     - ``clk_core``
     - L1 aiding message
   * - ``aid_ready``
     - out
     - ``clk_core``
     - aiding accepted (registered)
   * - ``epoch``
     - in
     - ``clk_core``
     - 1 ms epoch, one-cycle pulse
   * - ``meas_data[63:0]``, ``meas_valid``
     - out
     - ``clk_core``
     - measurement words
   * - ``meas_ready``
     - in
     - ``clk_core``
     - measurement word taken
   * - ``ring_rx_data[7:0]``, ``ring_rx_sof``
     - in
     - ``clk_ring``
     - register ring input, start of frame
   * - ``ring_tx_data[7:0]``, ``ring_tx_sof``
     - out
     - ``clk_ring``
     - register ring output
   * - ``test_mode``, ``scan_en``
     - in
     - static in ``func``
     - scan control from the chip's TAP
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in/out
     - shift
     - scan chains, 0 to 7 the top's, ``8+8*k`` to ``15+8*k`` bank ``k``'s

Handshakes
~~~~~~~~~~

A word moves on ``meas_*`` in every cycle in which ``meas_valid`` and
``meas_ready`` are both high. ``meas_valid`` never falls, and ``meas_data``
never changes, until the word has moved. ``meas_ready`` loads the output
register directly, so a word can move in every cycle. The start of the
memory test is no exception: a word on ``meas_data`` when the march stops
the output stays there until it moves, and no word follows it until the
next ``rst_core_n`` (see the specification, section Memory BIST). Only
``rst_core_n`` takes ``meas_valid`` low under a word that has not moved.

An aiding message moves in every cycle in which ``aid_valid`` and
``aid_ready`` are both high. ``aid_ready`` is registered: the unit keeps one
spare entry, so a message offered in the cycle after ``aid_ready`` falls is
still taken.

Aiding message
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[95:90]``
     - channel ``c``
   * - ``[89:88]``
     - type: 0 rates, 1 window, 2 and 3 rejected
   * - ``[87:64]``
     - zero
   * - ``[63:32]``
     - type 0: L1 carrier rate, signed, L1 cycles per sample times 2^32
   * - ``[31:0]``
     - type 0: code rate, P half-chips per sample times 2^32
   * - ``[13:8]``
     - type 1: window length in P chips, 8 to 63
   * - ``[5:0]``
     - type 1: prompt chips left in the current window, or 0 to leave it

A message reaches the bank's pins 3 core cycles after it moves on ``aid_*``,
when no other message waits in the aiding input and the bank has received
none in the seven cycles before. The top sends a bank at most one message
every eight cycles, and the bank queues four rates messages (seven at
``LANES`` = 4 and 5). The top rejects a message with a channel of ``4*N`` or
more or a type of 2 or 3, and counts it in ``AID_REJECTS``.

A rates message is stored in the channel's loop state words 0 and 1, in two
half accesses (see `Requests that meet`_). When no other message waits and
the loop state is free, the first half is written 6 core cycles after the
message moves on ``aid_*`` and the second 7 cycles after. Every loop update
uses both rates of exactly one message. The specification, section Schedule,
gives the sample from which a message counts for the next update.

A window message sets ``win_len`` (and ``win_left`` unless the field is 0)
for every sample of the channel that reaches the bank's pins after the
message. The bank rejects a window message with a length under 8 and counts
it in its ``AID_WINDOW_REJECTS``.

Measurement record
------------------

A record is ``1 + 2*4*N`` words (49 at ``LANES`` = 2, 97 at 4).

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:48]``
     - epoch samples since the core reset, this one included (1 in the
       first record), mod 2^16, counting dropped records
   * - ``[47:16]``
     - index of the epoch sample, dropped samples counted
   * - ``[15:8]``
     - samples dropped by the FIFO since the previous header, saturating
   * - ``[7:4]``
     - records dropped since the previous header, saturating
   * - ``[3]``
     - the top rejected an aiding message since the previous header
   * - ``[2:0]``
     - zero

.. list-table:: Carrier word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:56]``
     - ``cn0`` of the channel's last loop update
   * - ``[55]``
     - channel enabled
   * - ``[54:48]``
     - zero
   * - ``[47:0]``
     - carrier phase ``{car_cycles, car_phase}`` at the epoch sample

.. list-table:: Code word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:57]``
     - zero
   * - ``[56:0]``
     - code phase at the epoch sample, half-chips times 2^32

Register ring
-------------

Frame
~~~~~

A frame is 24 bytes. ``ring_rx_sof`` is high with byte 0. A new frame starts
no earlier than 24 cycles after the previous one, and the bytes between frames
are forwarded unchanged.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - hop count, decremented by every node
   * - 1
     - command: bit 0 is 1 for a write and 0 for a read
   * - 2, 3
     - address, most significant byte first
   * - 4 to 7
     - write data, most significant byte first
   * - 8 to 18
     - idle
   * - 19
     - status: 0 not executed, 1 done, 2 timeout
   * - 20 to 23
     - read data, most significant byte first, 0 for a write and unless the
       status is 1

The executing node replaces bytes 19 to 23. It starts the request on the core
bus after byte 7. Status 1 means that the request was carried out as sent.
Status 2 is given when the bank has not answered within 32 core cycles, or
when the answer has not reached the ring side by the time byte 19 passes (for
example during a core reset). The request may then have been carried out, or
may still be. A bank request that times out stays in progress in its bank,
which carries it out as sent. Until that answer comes, the node starts no
other request to that bank. A frame to that bank then gets status 0 with
read data 0 and is not carried out, while frames to the other banks and to
the top's own registers are served. Status 0 therefore means that the
request was not carried out, and you can send it again. The node takes only
the addressed bank's answer.

Address map
~~~~~~~~~~~

Address bits ``[15:12]`` select the target: 0 the top, 1 to 4 bank 0 to 3.
The rest is the bank's ``cfg_addr``. Unmapped addresses read 0 and ignore
writes.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ``ID``
     - R
     - ``[31:16]`` 0x4C32, ``[7:0]`` ``LANES``
   * - 0x0001
     - ``CTRL``
     - RW
     - ``[0]`` output enable (reset 1), ``[1]`` ``BIST_START`` (write 1, reads 0)
   * - 0x0002
     - ``BIST_STATUS``
     - R
     - ``[0]`` done, ``[1]`` running, ``[16:2]`` fail bits
   * - 0x0003
     - ``SMP_DROPS``
     - R
     - samples dropped, saturating 16 bits
   * - 0x0004
     - ``REC_DROPS``
     - R
     - records dropped, saturating 16 bits
   * - 0x0005
     - ``AID_REJECTS``
     - R
     - aiding messages rejected, saturating 16 bits
   * - 0x0006
     - ``EPOCH_COUNT``
     - R
     - epochs seen, mod 2^16
   * - 0x0007
     - ``BIST_PAUSE``
     - RW
     - ``[15:0]`` write N to stop tracking for N cycles with ``bist_en`` high
       and no BIST operation, reads the cycles left (reset 0)

While the output enable is 0, no word is loaded onto ``meas_data`` after the
one that is there. Records are still formed and wait in the output FIFO, and
they are dropped and counted when it lacks room.

The fail bits are ``[2:0]`` top (carrier snapshot, code snapshot, output
FIFO) and ``[5+3*k:3+3*k]`` bank ``k`` (window ring, weight table, loop
state).

.. list-table:: Bank registers (``cfg_addr``)
   :header-rows: 1

   * - Address
     - Content
   * - 0x000 to 0x0EF
     - channel context, ``[7:4]`` local channel, ``[3:0]`` word (table below)
   * - 0x100 to 0x1FF
     - weight table entry, ``[10:7]`` shift, ``[6:0]`` level, ``[15:11]`` stored but unused
   * - 0x200 to 0x27F
     - loop state, ``[6:1]`` word, ``[0]`` half (0 is bits 31:0)
   * - 0x400 to 0x5FF
     - window ring entry, ``[8:1]`` entry, ``[0]`` half, read only
   * - 0x600
     - ``LOOP_CTRL``: ``[0]`` ``LOOP_ENABLE`` (reset 1), ``[7:4]`` ``KP``, ``[11:8]`` ``KI``, ``[15:12]`` ``KC`` (reset 0)
   * - 0x601
     - ``CAR_IF`` (reset 0)
   * - 0x602
     - ring pointers: ``[7:0]`` write, ``[15:8]`` read, read only
   * - 0x603
     - ``AID_WINDOW_REJECTS`` in this bank, saturating 16 bits, read only
   * - 0x604
     - samples received, mod 2^32, read only

.. list-table:: Context words
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - ``car_rate``
   * - 1
     - ``car_phase``
   * - 2
     - ``[15:0]`` ``car_cycles``
   * - 3
     - ``code_rate``
   * - 4
     - ``code_phase``
   * - 5
     - ``[31]`` ``enable``, ``[17:12]`` ``win_len``, ``[11:6]`` ``win_left``, ``[3]`` ``late``, ``[2]`` ``prompt``, ``[1]`` ``early``, ``[0]`` ``half``
   * - 6
     - ``[23:12]`` ``x1b``, ``[11:0]`` ``x1a``
   * - 7
     - ``[23:12]`` ``x2b``, ``[11:0]`` ``x2a``
   * - 8
     - ``[23:0]`` ``x1_chip``
   * - 9
     - ``[23:0]`` ``x2_chip``
   * - 10, 11
     - read 0
   * - 12 to 15
     - read 0

The window sums cannot be read. Writing word 5 or any generator word does not
clear them.

.. list-table:: Loop state words (``4*j + w``)
   :header-rows: 1

   * - ``w``
     - Bits 63:32
     - Bits 31:0
   * - 0
     - ``F``
     - ``AID_CAR``
   * - 1
     - ``[63:56]`` ``cn0``, ``[32]`` code rate received
     - ``AID_CODE``
   * - 2
     - ``[63:48]`` ``count``, ``[47:32]`` ``m2[47:32]``
     - ``m2[31:0]``
   * - 3
     - ``m4[63:32]``
     - ``m4[31:0]``

At ``LANES`` = 2 words 24 to 35 hold the closed set of the last period, which
the integrators copy there after every epoch sample (see the specification,
section Integrators). Registers 0x230 to 0x247 read them. A register write
there is accepted, but the next copy overwrites it, and a write between a
copy and the loop unit's read of that channel changes the channel's update.
At 3 lanes and more words ``4*N`` to 63 are unused.

.. list-table:: Closed set words at ``LANES`` = 2 (``24 + 2*j + k``)
   :header-rows: 1

   * - ``k``
     - Bits 63:48
     - Bits 47:24
     - Bits 23:0
   * - 0
     - zero
     - ``IC``
     - ``IS``
   * - 1
     - zero
     - ``IE``
     - ``IP``

.. list-table:: Window ring entry
   :header-rows: 1

   * - Bits
     - Window entry
     - Read entry
   * - ``[63]``
     - 0
     - 1
   * - ``[62:59]``
     - local channel
     - local channel
   * - ``[58]``
     - period bit
     - zero
   * - ``[57:30]``
     - zero
     - zero
   * - ``[29:15]``
     - ``PI`` sum
     - zero
   * - ``[14:0]``
     - ``PQ`` sum
     - zero

Bank ports
----------

Every bank input goes to a register at the port and every output comes from
one.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - clock and the top's synchronized core reset, released inside the bank
       one cycle later
   * - ``smp_data[7:0]``, ``smp_valid``, ``smp_epoch``
     - in
     - sample ``{i, q}``, one-cycle strobe, epoch tag
   * - ``aid_data[95:0]``, ``aid_valid``
     - in
     - aiding message with the local channel in ``[95:90]``
   * - ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``, ``cfg_write``, ``cfg_read``
     - in
     - register request, one-cycle strobe, one at a time
   * - ``cfg_rdata[31:0]``, ``cfg_rvalid``
     - out
     - read data, one-cycle strobe, within 24 cycles of the request (a held
       write that waits for room in the hold is answered later, see below)
   * - ``obs_data[63:0]``, ``obs_valid``
     - out
     - observables after each epoch
   * - ``bist_en``, ``bist_op[1:0]``, ``bist_addr[7:0]``, ``bist_pattern[1:0]``, ``bist_clear``
     - in
     - BIST broadcast: op 0 none, 1 write, 2 read and compare
   * - ``bist_fail[2:0]``
     - out
     - sticky fail bits: window ring, weight table, loop state
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - scan

The bank asserts its reset with ``rst_core_n`` and releases it on the first
``clk_core`` edge after ``rst_core_n`` rises, so a strobe is taken from the
second edge on. A strobe on the first edge is lost. The top's tap registers
are cleared by the same reset and hold every strobe low on that edge. With
``test_mode`` high the bank releases with ``rst_core_n``.

A write request also gets ``cfg_rvalid``, with ``cfg_rdata`` 0, when it has
been accepted. A register write to a channel's context that arrives between
the epoch sample and the sending of that channel's observable words is held.
A held write is accepted at once into a free entry of the hold, answered
within 24 cycles like every request, and applied once that channel's words
have been sent. When two entries are ready the older goes first, so writes
to one channel are applied in the order in which they arrived.

The hold has an entry for every held write that can reach a bank in one
window. Ring frames are at least 24 ``clk_ring`` cycles (186 core cycles)
apart at 155 MHz. At ``LANES`` = 2 the last observable word leaves less than
186 cycles after the epoch sample, so one held write at most arrives in the
window and the hold has one entry. At ``LANES`` = 3 to 5 the words take up
to 300 cycles (see the specification, section Observables), and the hold
has two entries. Stopped cycles are not counted in either figure.

A stop for the memory test (``BIST_PAUSE`` or ``bist_en``) in the window can
lengthen it, so a further held write can find every entry taken. That write
waits for room and is carried out as sent once an entry is free. Its
``cfg_rvalid`` comes later than 24 cycles, so the ring node gives its frame
status 2 (see `Frame`_).

While the bank's ``bist_en`` is high, a register access to an
SRAM-backed address is answered at once with 0 and a write there is ignored.
Raising ``bist_en`` stops the window ring and the loop unit at a clean
boundary, and the collars take the SRAMs only if ``bist_en`` is still high 33
cycles after it rose. A BIST operation must reach the bank 34 cycles or more
after ``bist_en`` rises. If ``bist_en`` falls with no operation, the bank goes
on from where it stopped and loses nothing. Once an operation has arrived,
the window ring and the loop unit stay stopped, and SRAM-backed addresses are
answered at once with 0, until the next ``rst_core_n``.
``smp_valid`` and ``aid_valid`` must be low while ``bist_en`` is high. The
cycles are given in the specification, section Stop and resume.
While another level's march runs, a register access to the bank still
reaches its SRAMs.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - a channel's context words
     - loop unit, register write
     - The loop unit writes the new rates once sample ``S + 127 + 64*j``
       has been processed (see the specification, section Schedule), and a
       register write after that stands. A register write in the same cycle
       is applied one cycle later and stands. A register write that arrives
       between the epoch sample and the channel's observable words is held
       until they have been sent (see `Bank ports`_).
   * - a channel's window fields (context word 5)
     - aiding window message, register write
     - Applied in arrival order. In the same cycle the aiding goes first and
       the register write stands. A register write that is held (see
       `Bank ports`_) is applied when the hold releases it, so it stands over
       an aiding window message that arrived after it.
   * - loop state
     - closed set copy (``LANES`` = 2), moment unit, loop unit's closed set
       reads, observable return, loop unit, register access, aiding
     - Priority in that order. A waiting request is never lost. Words 0 and 1
       are written by half, so aiding and the loop unit never undo each
       other's halves. The aiding writes a rates message as word 0 and then
       word 1. For a channel's update the loop unit reads word 1 and then
       word 0, and the aiding writes no half of a message for that channel
       between the two reads. If a message for the channel has only word 0
       written when the loop unit reads word 1, the loop unit takes the code
       rate from that message in the bank's aiding queue. So every update
       uses both rates of exactly one message. The copies start no later than cycle 5 after the
       epoch sample is at the bank's port register and end by about cycle
       29, and the moment unit starts no entry meanwhile. From cycle 17 a
       waiting register access or aiding write goes ahead of the copies and
       waits at most two cycles. The register read's answer within 24 cycles
       allows for a wait up to cycle 17.
   * - moment words of a channel
     - moment unit, loop unit
     - Only the moment unit writes them. The loop unit's read-and-clear is an
       entry in the window stream, so it is ordered with the windows.
   * - weight table
     - loop unit, register access
     - The loop unit goes first. A register access waits.
   * - window ring
     - staging queue, moment unit, register read
     - Priority in that order at ``LANES`` = 2. At 3 lanes and more the
       moment unit's fetch goes first, at most one cycle in five, so a
       full-bank burst's writes do not hold it up. A register read takes a
       free cycle and never stops the ring.
   * - every SRAM
     - functional units, BIST
     - ``bist_en`` stops the functional units first, and the collar takes
       the enable 33 cycles after ``bist_en`` rises at the bank's port (32 at
       the top, counted from the banks' enable), once every access in flight
       has completed.
       The collar blocks functional access from one cycle before
       ``A_BIST_EN`` rises to one cycle after it falls, and the units go on
       only once the functional port is open again.
