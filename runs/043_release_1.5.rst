Release 1.5: the hold sized by the lanes and the bank synthesized at high effort
================================================================================

Release 1.4's second entry of the hold of context writes took the bank from
65.73% to 66.06% of its core. Release 1.5 keeps both repairs of release 1.4
and brings the bank back under release 1.3's figure. Both levels were laid
out again.

A clean clone of 02a7463 first ran ``make flow`` and ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``. The bank gave SIGNOFF PASS, but the
project's flat timing missed setup by 0.078 ns (see Flat setup below), so
the top's repair margin changed (cff71c5) and a new clean clone of
cff71c5, with the locked limits beside it, ran ``make flow`` from an empty
build folder. Its bank came out identical to the first build (the same
DEF), and its figures are those below. The steps of ``make signoff`` ran
one by one on that build, so that they could overlap: the bank's sign-off
with ``--record``, the top's with ``--record``, then the project's own
checks (``make -k flat-timing flat-skew simulation check-floorplan``, and
``make ir-timing flat-ir`` once both reports were written). ``make
equivalence``, ``make views``, the pictures and the integration tables ran
on the same build, and ``signoff run --release`` followed, each level with
its own ``--out``.

The hold
--------

At ``LANES`` = 2 the bank sends its observable words in less than one ring
frame. A probe bound into every bank controller over the bench's twelve
runs measured the window from the epoch sample to the last word, without
the cycles of a stop, and the shortest spacing of register requests at a
bank:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Longest window (cycles)
     - Shortest request spacing (cycles)
   * - 2
     - 111
     - 186
   * - 3
     - 151
     - 186
   * - 4
     - 203
     - 186
   * - 5
     - 251
     - 186

So at two lanes a second held write can meet the first only in a stop for
the memory test, where the ring node's late-answer rule of release 1.4
already carries it out as sent. The hold now has one entry at ``LANES`` = 2
and two at 3 to 5 (44cff37), and an assertion-only counter in the bank
controller fails any run at one entry in which the window without stopped
cycles reaches a frame. That assertion fired on a copy with one entry at
``LANES`` = 4 (12,652 times in the ``workload`` run).

The probe also found that the ``window_rate`` run fails at ``LANES`` = 3
(16 errors, "channel not ready at its rate sample"), on release 1.4's RTL
as well. ``LANES`` = 3 is not among the bench's sizes (2, 4 and 5), and the
specification bounds the window rate only at 4 and 5 lanes.

Synthesis effort
----------------

With one entry, the bank synthesized at the default effort to 679,135 um2,
more than release 1.3's 674,617 um2 with the same 5,068 flops. The result
hangs on the order in which synthesis meets the gates, by up to 2% of the
area: the window ring alone came out 2,580 um2 larger than at release 1.4
with no change to its RTL. Three builds of the same RTL compared the
options:

.. list-table::
   :header-rows: 1

   * - Build
     - Area (um2)
     - Spare by the estimate (ns)
   * - default effort
     - 679,135
     - 0.050
   * - four tries, the best kept
     - 675,964
     - 0.040
   * - goal area
     - 678,420
     - 0.040
   * - high effort
     - 669,420
     - 0.006

High effort also builds at the default effort and keeps the better, so the
bank is now synthesized at high effort (cb58ae6, a2b8d32). The top stays at
the default effort.

Tests
-----

``held_writes`` follows the entry count that the interface gives (02a7463).
At one entry the second held write in a pause gets status 2, the bank 0
frames behind it status 0 until the late answer and status 1 after it, and
the frames to bank 1 and the top are served meanwhile. A fourth write shows
a refused write at every entry count, and the rates read back are compared
with the writes that their statuses say were carried out.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``held_pair`` writes
     - Reads of 12
     - ``held_third`` writes 1 to 4
     - Later bank 0 frames refused, served
   * - 2
     - 1, 2
     - 6 refused, 6 served
     - 1, 2, 0, 0
     - 4, 9
   * - 4
     - 1, 1
     - 12 served
     - 1, 1, 2, 0
     - 3, 9
   * - 5
     - 1, 1
     - 12 served
     - 1, 1, 2, 0
     - 4, 8

The run ``irregular+held_writes+rates_pair`` passes at ``LANES`` 2, 4 and 5
in the four-state simulator and at 2 in Verilator. It fails on release
1.3.1's RTL (cb9592f: 117 errors at ``LANES`` = 2, the late write lost and
the reads behind it timed out) and on release 1.4's (94a479f: 48 errors at
``LANES`` = 2, the second write answered with status 1).

Flat setup
----------

The first layout of this RTL met the top's own timing and gave SIGNOFF
PASS at the bank, but the flat run missed setup at the slow corner:

.. code-block:: text

   flat_timing: FAIL func_slow setup -0.078 ns hold 0.306 ns
   bank-to-top   -0.078 ns  u_bank0/u_ctl/cfg_rvalid$_DFF_PN0_/Q -> u_ring/response_rdata[28]$_DFFE_PP_/D

The top's own view gave the same path +0.126 ns. The bank's view takes an
ideal edge at its clock pin, so bank 0's ``cfg_rvalid`` leaves 0.18 ns
later in the flat run (3.279 against 3.101 ns), and the path held two weak
cells of about 1.2 ns each (``u_ring/_1171_``, an a22oi_1, and the inv_1
after it) that the top's setup repair never took, because the path met its
0.1 ns margin. The top now repairs setup with 0.25 ns in hand. The bank
is not affected, since its margin stays 0. The second build gives flat
setup +0.125 ns on the same endpoint class.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS l2trk: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_ir: PASS at 1.25 x workload power, VDD 0.392 % (clock 0.392 %, bound 0.434 % and 0.434 %), VSS 0.394 % (clock 0.394 %, bound 0.422 % and 0.422 %), limits 2.0 % and 1.5 % at clock cells
   flat_timing: PASS func_slow setup 0.125 ns hold 0.306 ns (145 s)
   flat_timing: PASS func_fast setup 1.977 ns hold 0.074 ns (150 s)
   flat_skew: PASS func_slow target 2.373 ns, spread 0.155 ns, skew 0.427 ns, offsets +0.222/-0.204 ns, 22507 sinks (149 s)
   flat_skew: PASS func_fast target 1.027 ns, spread 0.125 ns, skew 0.253 ns, offsets +0.128/-0.125 ns, 22507 sinks (153 s)
   ir_timing: PASS l2trk_bank_func_slow setup 0.115 ns hold 0.300 ns with the drop, 0.209 and 0.306 ns without, 0 and 0 endpoints failing (50 s)
   ir_timing: PASS l2trk_func_slow setup 0.209 ns hold 0.316 ns with the drop, 0.292 and 0.332 ns without, 0 and 0 endpoints failing (19 s)
   ir_timing: PASS flat_func_slow setup 0.069 ns hold 0.300 ns with the drop, 0.125 and 0.306 ns without, 0 and 0 endpoints failing (207 s)
   ir_timing: PASS flat_func_fast setup 1.972 ns hold 0.067 ns with the drop, 1.977 and 0.074 ns without, 0 and 0 endpoints failing (195 s)
   scan_shift: PASS 40 chains of 636 flops at most, 40 with their exact lengths, 3 s
   march: PASS 15 memories marched in 13465 core cycles, done, fail bits 000000000000000, 8 s
   bist_faults: PASS 36 runs in rtl gates, every fault in its own SRAM's fail bit alone and the fault-free marches clear, 69 s
   reset_x: PASS control outputs known after a 200 ns reset, 1 s
   window_close: PASS worst 10 cycles from close_0 to u_integ.add (bound 10), 12436 windows and 536 full-bank bursts in 7 tests, 19 s
   pause_cycles: PASS 24 pauses, every one as written, 2 s
   unit_benches: PASS 18 benches, 12 s
   check_floorplan: FAIL  utilization: 65.14% of the core, planned 62% at most and 3 points below it at least

Mutants and coverage by the top-level bench alone: bank 26 of 30 and 17 of
20 (survivors 16, 21, 93, 94, 108, as at release 1.4), lines 98.7%,
branches 97.4%; top 27 of 30 and 16 of 20. The bench's runs took 100 s (bank) and
89 s (top) on a machine running CI beside the sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 040)
     - Release 1.4 (run 042)
     - Release 1.5
   * - bank cells, synthesis (um2)
     - 674,617
     - 676,786
     - 669,420
   * - bank utilization, placed and routed
     - 63.5%, 65.73%
     - 63.7%, 66.06%
     - 63.1%, 65.14%
   * - bank setup, hold (sign-off)
     - +0.202, +0.115 ns
     - +0.224, +0.087 ns
     - +0.244, +0.093 ns
   * - top setup, hold (sign-off)
     - +0.300, +0.086 ns
     - +0.319, +0.059 ns
     - +0.344, +0.099 ns
   * - flat setup, hold
     - +0.142, +0.069 ns
     - +0.086, +0.056 ns
     - +0.125, +0.074 ns
   * - setup with the drop, bank and flat
     - +0.051 ns
     - +0.002 ns
     - +0.115 ns bank, +0.069 ns flat
   * - flat window left at slow
     - 0.036 ns
     - 0.006 ns
     - 0.028 ns
   * - power, bank and top (workload)
     - 22.40, 99.2 mW
     - 22.59, 100.3 mW
     - 22.32, 99.07 mW

The worst flat path is still a bank's answer into the ring node's read
data (``u_bank3/u_ctl/cfg_rvalid`` to ``u_ring/response_rdata[2]``, +0.125
ns). The worst inside a bank is now the window ring's SRAM read
(``u_bank3/u_wring``, +0.209 ns), no longer the observable engine's
context read. Flat skew at the slow
corner has offsets +0.222/-0.204 ns against the 0.25 ns window, 0.028 ns
left (fast +0.128/-0.125 ns).

Release runs, equivalence and views
-----------------------------------

.. code-block:: text

   SIGNOFF PASS l2trk_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l2trk: 31 passed; not applicable: frozen, rebuilt, faults

``make equivalence`` at both levels:

.. code-block:: text

   equivalence: 144 unused spare cells of 144 taken off the layout job, 9 flops bypassed
   equivalence: l2trk_bank PASSED
   equivalence: 384 unused spare cells of 384 taken off the layout job, 24 flops bypassed
   equivalence: l2trk PASSED

``make views`` gave ``check_views: 9 passed, 0 failed``, with manifests of
cff71c5. The integration tables were generated from this build.

A first run of the top's sign-off on this build was started before the
bank's sign-off had written its report, and its LVS item stopped on the
bank ("nothing shows that this macro is clean"). That run was stopped
during its DRC and started again once the bank's report was written.

Not run on this build: the kit's stricter antenna deck, metal density, make
area.
