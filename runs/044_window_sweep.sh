#!/usr/bin/env bash
# Epoch phase sweep of window_rate with the loop unit's timing probed
#   runs/044_window_sweep.sh COMMIT LANES FIRST LAST
#   WORK=DIR  scratch folder (default build/sweep/COMMIT_LANES)  JOBS=N  parallel runs (default 8)
# The tree of COMMIT is copied to WORK with runs/044_probe.patch applied
# (probes in the window ring and the loop unit, the first epoch as a
# plusarg, a build without assertions), the bench is built at LANES, and
# window_rate runs with its first epoch at every sample from FIRST to LAST.
# Each run prints its verdict and, over every bank and update, the fewest
# cycles from the loop unit's late wait to its late sample, from its ready
# state to its rate sample and from its aiding read to its rate sample, the
# longest wait for moments and the largest ring backlog.
set -euo pipefail
cd "$(dirname "$0")/.."
commit=$1 lanes=$2 first=$3 last=$4
work=$(realpath -m "${WORK:-build/sweep/${commit}_$lanes}")
patch=$(realpath runs/044_probe.patch)

# copy the tree and apply the probes
rm -rf "$work"
mkdir -p "$work/tree"
git archive "$commit" | tar -x -C "$work/tree"
git -C "$work/tree" apply "$patch" 2>/dev/null || patch -d "$work/tree" -p1 -s < "$patch"
echo "window_sweep: $commit with probes in $work, building at LANES $lanes"
(cd "$work/tree" && NOASSERT=1 LANES=$lanes TESTS=none WORK="$work/bench" JOBS="${JOBS:-8}" scripts/run_bench.sh > "$work/build.txt" 2>&1) || true
[ -x "$work/bench/obj/l2trk_tb" ] || { echo "window_sweep: FAIL build, see $work/bench/build.log"; exit 1; }

# figures of one probed run
cat > "$work/figures.py" <<'PYTHON'
import collections
import re
import sys

state = {}
last = {}
updates = []
backlog = 0
for line in open(sys.argv[1]):
    ring = re.match(r"PROBE \S+ c=\d+ .* wp=(\d+) rp=(\d+)", line)
    if ring:
        backlog = max(backlog, (int(ring.group(1)) - int(ring.group(2))) % 256)
        continue
    loop = re.match(r"PROBEL (\S+) c=(\d+) st=(\S+) chan=(\d+) .* late=(\d) commit=(\d)", line)
    if not loop:
        continue
    unit, cycle, name = loop.group(1), int(loop.group(2)), loop.group(3)
    seen = state.setdefault(unit, {})
    if name != last.get(unit):
        seen.setdefault(name, cycle)
        last[unit] = name
    if loop.group(5) == "1":
        seen["late"] = cycle
    if loop.group(6) == "1":
        never = -10**6
        updates.append((seen.get("late", never) - seen.get("S_LATE", -never),
                        cycle - seen.get("S_READY", -never),
                        cycle - seen.get("S_CODE_REQ", -never),
                        seen.get("S_MOMENT_M4", 0) - seen.get("S_MOMENT", 0)))
        state[unit] = {}
if not updates:
    print("no update seen")
    sys.exit(1)
print("%d updates, late wait %d, ready %d, aiding read %d cycles ahead, moments waited %d, backlog %d"
      % (len(updates), min(u[0] for u in updates), min(u[1] for u in updates),
         min(u[2] for u in updates), max(u[3] for u in updates), backlog))
PYTHON

# one run a phase
run_phase() {
  local epoch=$1 log="$work/run_$1.log"
  "$work/bench/obj/l2trk_tb" +test=window_rate +seed=1 +period_ns=6.45 +probe +window_epoch="$epoch" > "$log" 2>&1 || true
  local verdict figures
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  figures=$(python3 "$work/figures.py" "$log" 2>&1) || figures="FAIL $figures"
  echo "window_sweep: LANES $lanes epoch $epoch: ${verdict:-no verdict}; $figures"
  rm -f "$log"
}
export -f run_phase
export work lanes
seq "$first" "$last" | xargs -P "${JOBS:-8}" -I{} bash -c 'run_phase {}' | sort -t' ' -k5n
