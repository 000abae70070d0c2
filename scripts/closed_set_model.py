#!/usr/bin/env python3
"""Closed set copy timing at LANES = 2"""

import argparse
import itertools
import multiprocessing
import random
import sys

LANES = 2
SLOTS = 3
N = LANES * SLOTS
ORDER = [SLOTS * (i % LANES) + i // LANES for i in range(N)]
FIRST_PICK = 4
BOUND = 7  # CLOSE_BOUND less the lane's three cycles from close to dump


def lane_of(chan):
    return chan // SLOTS


def first(chans):
    for chan in ORDER:
        if chan in chans:
            return chan
    return None


YIELD_CYCLE = 16  # a waiting register access stops the picks from this cycle


def run(closes, starts, depth, register=None, arrive=None):
    """Cycles count as at the bank: the epoch sample is at the port register
    in cycle 1. closes[c] is the sample of channel c's close relative to the
    epoch sample, or None. starts[k] is the port register cycle of sample k.
    register is a cycle in which a register access holds the loop state
    port, so that no copy write may fall on it, or None. arrive is the cycle
    in which a register access starts to wait, as the RTL serves it: it takes
    the first cycle without a copy write, and while it waits from cycle 16 on
    no pick is made, or None."""
    dumps = {}
    for chan, sample in enumerate(closes):
        if sample is not None:
            cycle = starts[sample] + 3 + chan % SLOTS
            dumps.setdefault(cycle, []).append((chan, sample > 0))

    queues = [[], []]
    last_second = False
    pipe = [None, None]
    dump_cycle = {}
    copied = [True] * N
    copying = False
    copy_cycle = 0
    copy_first = copy_second = False
    copy_chan = 0
    owed = [False] * N
    late = [False] * N
    waiting = [False] * N
    older = [[False] * N for _ in range(N)]
    errors = []
    worst = 0
    access_waiting = False
    access_wait = 0

    for cycle in range(min(starts.values()) - 1, max(list(dumps) + [20]) + 24):
        in_copy = [(copy_first or copy_second) and copy_chan == c for c in range(N)]
        holds_closing = [copying and not copied[c] for c in range(N)]

        # classify this cycle's dumps
        now = dumps.get(cycle, [])
        open_dump = [False] * N
        held_dump = [False] * N
        for chan, new in now:
            if new:
                (held_dump if holds_closing[chan] else open_dump)[chan] = True
            elif holds_closing[chan] or not copying:
                open_dump[chan] = True
            else:
                errors.append(("closing dump after its copy", chan, cycle))

        # a register access takes the first cycle without a copy write
        if arrive is not None and cycle == arrive:
            access_waiting = True
        if access_waiting and not (copy_first or copy_second):
            access_waiting = False
            access_wait = cycle - arrive

        # sequencer pick
        queued = [waiting[c] and not in_copy[c] for c in range(N)]
        in_flight = [owed[c] or waiting[c] for c in range(N)]
        dumping = [open_dump[c] or held_dump[c] for c in range(N)]
        same_lane = [[d for d in range(N) if lane_of(d) == lane_of(c) and d != c] for c in range(N)]
        head = [queued[c] and not any(older[c][d] and queued[d] for d in same_lane[c]) for c in range(N)]
        head_now = [head[c] or (held_dump[c] and not any(queued[d] for d in same_lane[c])) for c in range(N)]
        blocking = [head[c] and any(dumping[d] or (in_flight[d] and older[d][c]) for d in same_lane[c])
                    for c in range(N)]
        known = [copy_cycle >= FIRST_PICK + c % SLOTS for c in range(N)]
        candidate = {c for c in range(N)
                     if not copied[c] and not in_copy[c] and known[c] and not owed[c] and not open_dump[c]}
        pick = None
        # a pick writes in the next two cycles, which must leave the register access its cycle
        yielding = register is not None and cycle + 1 <= register <= cycle + 2
        yielding = yielding or (access_waiting and cycle >= YIELD_CYCLE)
        if copying and copy_cycle >= FIRST_PICK and not copy_first and not yielding:
            for group in ({c for c in candidate if blocking[c]}, {c for c in candidate if head_now[c]},
                          {c for c in candidate if not late[c]}, candidate):
                if group:
                    pick = first(group)
                    break

        # squarer port: a product of the new period waits until its channel's copy is picked
        def ready(lane):
            if not queues[lane]:
                return False
            chan, new = queues[lane][0]
            return not (new and holds_closing[chan] and not in_copy[chan] and pick != chan)

        take_first = ready(0) and (not ready(1) or last_second)
        take_second = ready(1) and not take_first
        taken = None
        if take_first or take_second:
            lane = 1 if take_second else 0
            taken = queues[lane].pop(0)
            last_second = take_second
        for chan, new in now:
            if len(queues[lane_of(chan)]) >= depth:
                errors.append(("queue overflow", lane_of(chan), cycle))
            queues[lane_of(chan)].append((chan, new))
            dump_cycle[(chan, new)] = cycle

        # integrators add the product taken two cycles before
        product = pipe[1]
        added = [False] * N
        if product is not None:
            chan, new = product
            added[chan] = True
            latency = cycle - dump_cycle[product]
            worst = max(worst, latency)
            if latency > BOUND:
                errors.append(("late add", chan, latency, cycle))
            if new and holds_closing[chan] and not (copy_second and copy_chan == chan):
                errors.append(("new product before its copy", chan, cycle))
            if not new and copying and not holds_closing[chan]:
                errors.append(("closing product after its copy", chan, cycle))
        pipe = [taken, pipe[0]]

        # registers
        last_copy = copy_second and all(copied[c] or in_copy[c] for c in range(N))
        next_copied = list(copied)
        if copy_second:
            next_copied[copy_chan] = True
        next_late = [late[c] or (holds_closing[c] and (owed[c] or open_dump[c])) for c in range(N)]
        next_older = [row[:] for row in older]
        for c in range(N):
            for d in same_lane[c]:
                if dumping[c]:
                    next_older[c][d] = in_flight[d]
                elif dumping[d]:
                    next_older[c][d] = False
        owed = [(owed[c] or open_dump[c]) and not added[c] for c in range(N)]
        waiting = [(waiting[c] or held_dump[c]) and not (copy_second and in_copy[c]) for c in range(N)]
        older = next_older
        late = next_late
        copied = next_copied
        if copying and copy_cycle != 7:
            copy_cycle += 1
        copying = copying and not last_copy
        copy_second = copy_first
        copy_first = pick is not None
        if pick is not None:
            copy_chan = pick
        if cycle == starts[0]:
            copying = True
            copy_cycle = 2
            copied = [False] * N
            late = [False] * N

    if copying:
        errors.append(("copies not done",))
    if access_waiting:
        errors.append(("register access never served", arrive))
    return errors, max(worst, 0), access_wait


def starts_of(gaps):
    """gaps: spacing before the epoch sample (samples -1, -2) and after it (1 to 4)."""
    starts = {0: 1}
    for k in (-1, -2):
        starts[k] = starts[k + 1] - gaps[-k - 1]
    for k in (1, 2, 3, 4):
        starts[k] = starts[k - 1] + gaps[k + 1]
    return starts


def sweep(arguments):
    gaps, depth, (register, arrive) = arguments
    starts = starts_of(gaps)
    failed = []
    worst = waited = 0
    cases = 0
    for closes in itertools.product([None, -1, 0, 1, 2, 3], repeat=N):
        cases += 1
        errors, latency, wait = run(closes, starts, depth, register, arrive)
        worst = max(worst, latency)
        waited = max(waited, wait)
        if errors:
            failed.append((gaps, closes, errors[0]))
    return cases, worst, failed, waited


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the lanes' dumps, the squarer's queues and "
                                     "the copy sequencer around one epoch sample. A case fails on a queue "
                                     "overflow, an add past the close bound, or a product in the wrong period.")
    parser.add_argument("--depth", type=int, default=3, help="dump queue entries a lane")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--random", type=int, default=0, help="random cases instead of the sweep")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--register", type=int, nargs="*", default=[],
                        help="also run each case with a register access holding the loop state port in this "
                        "cycle (the epoch sample is at the port register in cycle 1)")
    parser.add_argument("--arrive", type=int, nargs="*", default=[],
                        help="also run each case with a register access that starts to wait in this cycle and is "
                        "served as the RTL serves it")
    parser.add_argument("--burst", action="store_true",
                        help="only full-bank bursts, every channel closing on one sample from -1 to 3")
    options = parser.parse_args()
    if options.register:
        accesses = [(register, None) for register in options.register]
    elif options.arrive:
        accesses = [(None, arrive) for arrive in options.arrive]
    else:
        accesses = [(None, None)]
    waited = 0

    if options.burst:
        cases = worst = 0
        failed = []
        for register, arrive in accesses:
            for a, b, c, d in itertools.product([3, 4], repeat=4):
                gaps = (a, 3, b, c, d, 3)
                for sample in (-1, 0, 1, 2, 3):
                    closes = (sample,) * N
                    errors, latency, wait = run(closes, starts_of(gaps), options.depth, register, arrive)
                    cases += 1
                    worst = max(worst, latency)
                    waited = max(waited, wait)
                    if errors:
                        failed.append((gaps, closes, errors[0] + (f"access {register or arrive}",)))
        kind = "full-bank bursts, samples -1 to 3, 3 or 4 cycles apart"
    elif options.random:
        generator = random.Random(options.seed)
        cases = worst = 0
        failed = []
        for _ in range(options.random):
            gaps = [generator.choice([3, 4, 5]) for _ in range(6)]
            closes = tuple(generator.choice([None, -2, -1, 0, 1, 1, 2, 2, 3, 4]) for _ in range(N))
            for register, arrive in accesses:
                errors, latency, wait = run(closes, starts_of(gaps), options.depth, register, arrive)
                cases += 1
                worst = max(worst, latency)
                waited = max(waited, wait)
                if errors:
                    failed.append((gaps, closes, errors[0] + (f"access {register or arrive}",)))
        kind = "random cases, samples -2 to 4, 3 to 5 cycles apart"
    else:
        sweeps = [((a, 3, b, c, d, 3), options.depth, access)
                  for access in accesses for a, b, c, d in itertools.product([3, 4], repeat=4)]
        with multiprocessing.Pool(options.jobs) as pool:
            results = pool.map(sweep, sweeps)
        cases = sum(result[0] for result in results)
        worst = max(result[1] for result in results)
        failed = [case for result in results for case in result[2]]
        waited = max(result[3] for result in results)
        kind = "cases, samples -1 to 3, 3 or 4 cycles apart"

    for gaps, closes, error in failed[:5]:
        print(f"closed_set_model: FAIL gaps {gaps} closes {closes}: {error}")
    verdict = "PASS" if not failed else "FAIL"
    if options.register:
        access = f", register access in cycle {' '.join(str(r) for r in options.register)}"
    elif options.arrive:
        access = (f", register access waiting from cycle {' '.join(str(a) for a in options.arrive)}, "
                  f"longest wait {waited} cycles")
    else:
        access = ""
    print(f"closed_set_model: {verdict} {cases} {kind}, queue of {options.depth}{access}, "
          f"{len(failed)} failing, worst dump to add {worst} cycles (bound {BOUND})")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
