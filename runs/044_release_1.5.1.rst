Release 1.5.1: the window ring at three lanes
=============================================

At ``LANES`` = 3 no bound on ``code_rate`` applies, so every channel of a
bank may close an 8-chip window on one sample every 16 samples. The
``window_rate`` run failed there on release 1.5 (16 errors, the ring not
drained and wrong moments), and with the loops on the records went wrong
(review finding 70). Release 1.5.1 mends the window ring at 3 lanes and
more and leaves the logic at ``LANES`` = 2 as it was, so the layout of run
043 stands.

Cause
-----

A probe of the ring and the loop unit (``runs/044_probe.patch``) showed the
ring's backlog growing from burst to burst. Each burst put nine staging
writes into the ring in nine consecutive cycles, and the moment unit's
fetch, which gave way to every staging write, waited until the run ended.
The entry after the burst's first therefore started 15 cycles after the one
before, not 5 (bank 0, ``window_rate``, release 1.5)::

    c=11009 dump=111 sw=0 fetch=0 mst=5 start=1 chan=4 wp=50 rp=37
    c=11010 dump=111 sw=1 fetch=0 mst=1 start=0 chan=4 wp=50 rp=37
    ...
    c=11018 dump=000 sw=1 fetch=0 mst=0 start=0 chan=4 wp=58 rp=37
    c=11020 dump=000 sw=0 fetch=1 mst=0 start=0 chan=4 wp=60 rp=37
    c=11024 dump=000 sw=0 fetch=0 mst=0 start=1 chan=7 wp=60 rp=38

A burst thus took about 55 cycles of moment work, against 48 to 50 cycles
from one burst to the next. The read entries queued behind the backlog, and
the loop unit reached its ready state later from channel to channel, 12
samples after its rate sample for channel 0 and 50 samples for channel 7.

Fix
---

At 3 lanes and more the moment unit's fetch goes ahead of the staging
queue's writes (22c4e78). The fetch takes at most one cycle in five, and
the staging FIFOs hold a dump for a cycle. At ``LANES`` = 2, where the
moment unit is busy at most 125 cycles in 192, the staging writes still go
first and the logic is unchanged.

``runs/044_window_sweep.sh`` ran ``window_rate`` with the probes at every
epoch phase of one burst period (16 phases at 3 lanes, 32 at 4 and 5),
before (e33ac5c) and after (22c4e78) the fix. The figures are the worst
over every bank and update: the cycles from the loop unit's late wait to
its late sample, from its ready state to its rate sample and from its
aiding read to its rate sample, the longest wait for moments and the
largest ring backlog.

.. list-table::
   :header-rows: 1

   * - ``LANES``, RTL
     - Phases passing
     - Late wait
     - Ready
     - Aiding read ahead
     - Moments waited
     - Backlog
   * - 3, release 1.5
     - 0 of 16
     - never reached
     -
     -
     -
     - 255 (full)
   * - 3, fixed
     - 16 of 16
     - 38
     - 6
     - 45
     - 29
     - 10
   * - 4, release 1.5
     - 32 of 32
     - 12
     - 6
     - 45
     - 53
     - 13
   * - 4, fixed
     - 32 of 32
     - 24
     - 6
     - 45
     - 41
     - 12
   * - 5, release 1.5
     - 32 of 32
     - -7
     - 1
     - 39
     - 74
     - 16
   * - 5, fixed
     - 32 of 32
     - 8
     - 6
     - 45
     - 59
     - 15

At ``LANES`` = 5 release 1.5 met the Schedule, but in its worst phase the
loop unit was ready one cycle before its rate sample. The fix gives it the
same 6 cycles as at the other sizes. The Schedule asks for the aiding
reads at least 32 cycles before the rate sample.

Tests
-----

The new test ``window_loops`` (f8fa57e) runs every channel of each bank in
step at the highest ``code_rate`` (0xFFFFFFFF at 2 and 3 lanes, 0x80000000
at 4 and 5) with the loops on, ``KC`` = 0 and the aided code rate 0x10000
under the top, over three epochs. It checks every record, the rates that
each pass writes (a share of the channels between passes, every channel
after the last), that the model closes every window in a full-bank burst,
the last burst's ring entries, the ring pointers and the moments.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.5 (e33ac5c)
     - Release 1.5.1
   * - ``window_loops``, ``LANES`` = 3, Verilator
     - stops on "loop: channel 3 not ready at its rate sample"; with the
       run continued, BENCH FAIL (211 errors: 120 record words, 83 rate
       reads, the four ring pointers and 4 moment words)
     - BENCH PASS, 14 s
   * - ``window_loops``, ``LANES`` = 3, four-state simulator
     - BENCH FAIL (225 errors)
     - BENCH PASS
   * - ``window_rate``, ``LANES`` = 3, Verilator
     - stops on "loop: channel 0 not ready at its rate sample"; without
       assertions 16 errors
     - BENCH PASS
   * - ``window_loops`` and ``window_rate``, ``LANES`` = 4 and 5
     - not run
     - BENCH PASS
   * - ``+test=windows+window_rate+window_loops``, ``LANES`` = 2
     - not run
     - BENCH PASS, 12 s

The CI runs ``window_rate`` and ``window_loops`` at ``LANES`` = 3 and 5,
and the sign-off bench runs ``window_loops`` at 2.

Layout
------

``make equivalence-reference REFERENCE=<run 043's build folder>`` compared
the RTL of 081a072 at ``LANES`` = 2 with run 043's netlists: the bank's RTL
with ``test_mode`` at 0 and at 1 and its routed netlist, and the top's RTL
and routed netlist, all EQUIVALENT. The same check on a copy with the fetch
first at ``LANES`` = 2 as well failed (undecided after its 963 s budget, no
relation between the registers found).

A clean build of 081a072 (``make flow``, 8 threads) then gave the bank's
synthesized netlist byte for byte, and the same DEF and routed netlist at
both levels as run 043. Only the GDS headers' time stamps differ. The
layout, its views and every layout figure are therefore run 043's.

Sign-off
--------

A clean clone of 6e0e660 with the locked limits beside it took the build
above (nothing rebuilt, since only the bench and documents changed after
081a072) and ran the steps of ``make signoff`` one by one: the bank's
sign-off with ``--record``, then the top's, and the project's own checks.
``signoff run --release`` followed at both levels, each with its own
``--out``. The recorded figures equal run 043's, so ``runs/signoff.csv``
did not change::

    SIGNOFF PASS l2trk_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS l2trk: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS l2trk_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF PASS l2trk: 31 passed; not applicable: frozen, rebuilt, faults                (--release)
    flat_timing: PASS func_slow setup 0.125 ns hold 0.306 ns (175 s)
    flat_timing: PASS func_fast setup 1.977 ns hold 0.074 ns (169 s)
    flat_skew: PASS func_slow target 2.373 ns, spread 0.155 ns, skew 0.427 ns, offsets +0.222/-0.204 ns, 22507 sinks (172 s)
    check_floorplan: FAIL  utilization: 65.14% of the core, planned 62% at most and 3 points below it at least

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 043
     - Run 044
   * - bank coverage, lines and branches (own bench alone)
     - 98.7% and 97.4%
     - 98.7% and 97.4%
   * - bank mutants, all and control (own bench alone)
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - top coverage, lines and branches
     - 99.1% and 97.8%
     - 99.1% and 97.8%
   * - top mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - bench runs in the sign-off, bank and top
     - 100 s and 89 s
     - 133 s and 101 s

The sign-off's coverage counts no point in code that a constant switches
off, so the fetch-first branch of the ring, which ``LANES`` = 2 does not
build, is not counted there, and a mutant in it could not be caught by the
sign-off's bench. The CI runs it at ``LANES`` = 3 and 5.

Flat IR is 0.392% (VDD), and setup with the drop is +0.115 ns in the
bank, +0.209 ns at the top and +0.069 ns flat, as in run 043. Scan shift,
march, memory faults, reset, window close, pause and the 18 unit benches
pass as in run 043. ``make equivalence``, ``make views`` and the
integration tables were not run again, since the netlists and DEF are run
043's. The pictures of run 043 show this layout.

The whole bench (twelve runs) passes at ``LANES`` 2, 3, 4 and 5 in
Verilator and in the four-state simulator on 6e0e660. A clean clone of
6e0e660 with an empty HOME passed ``.ci/run``: 10 passed, 0 failed, in
about 70 minutes.
