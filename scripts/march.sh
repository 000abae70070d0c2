#!/usr/bin/env bash
# Memory march on the routed netlists
#   TOP_NETLIST, BANK_NETLIST  other inputs than build/'s
#   TIMEOUT=N                  seconds before the simulation is stopped (default 1200)
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
top_netlist=${TOP_NETLIST:-$build/l2trk/final.v}
bank_netlist=${BANK_NETLIST:-$build/l2trk_bank/final.v}
work=${WORK:-$build/sim/march}
start=$(date +%s)

fail() {
  echo "march: FAIL $*"
  exit 1
}

# check the inputs
for file in "$top_netlist" "$bank_netlist" rtl/l2trk_pkg.sv tb/l2trk_model.sv tb/l2trk_tb.sv; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot make $work"

# find the memories of both levels
memories() {
  grep -oE '^ *RM_IHPSG13_1P_[0-9]+x[0-9]+_c2_bm_bist +[^ ]+' "$1" \
    | sed -E 's/^ *RM_IHPSG13_1P_([0-9]+x[0-9]+)_c2_bm_bist +\\?([^ ]+)\.g_[0-9x]+\.u_macro$/\2 (\1)/'
}
top_memories=$(memories "$top_netlist")
bank_memories=$(memories "$bank_netlist")
banks=$(grep -oE '^ *l2trk_bank +u_bank[0-9]+' "$top_netlist" | awk '{print $2}' | sort)
count=$(( $(echo "$top_memories" | grep -c .) + $(echo "$banks" | grep -c .) * $(echo "$bank_memories" | grep -c .) ))
echo "march: top memories $(echo "$top_memories" | paste -sd, | sed 's/,/, /g')"
echo "march: bank memories $(echo "$bank_memories" | paste -sd, | sed 's/,/, /g'), in $(echo "$banks" | paste -sd' ')"
[ "$count" = 15 ] || fail "$count memories in the netlists, where BIST_STATUS has 15 fail bits"

# list the sources
echo "march: sources in $work/files.f"
scripts/netlist_sources.sh "$work" "$bank_netlist" "$top_netlist" > "$work/files.f" || fail "cannot list the sources"
printf '%s\n' rtl/l2trk_pkg.sv tb/l2trk_model.sv tb/l2trk_tb.sv >> "$work/files.f"

# Simulate the bench's bist test, which holds test_mode and scan_en low.
# timeout stops the simulator with its whole process group.
limit=${TIMEOUT:-1200}
echo "march: simulating the bist test in $work, at most $limit s"
code=0
timeout "$limit" tools/simulate.sh gates "$work/files.f" l2trk_tb "$work/sim.log" +test=bist +period_ns=6.45 || code=$?
grep -E '^(FIGURE|bist status|ERROR|BENCH|watchdog)' "$work/sim.log" | head -20
grep -m 1 '^ring frame' "$work/sim.log"
seconds=$(( $(date +%s) - start ))
[ "$code" = 124 ] && fail "time-out after $limit s, log $work/sim.log"
[ "$code" = 0 ] || fail "simulator exit $code, log $work/sim.log"

# read the verdict, the cycles and BIST_STATUS
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/sim.log" | tail -1)
cycles=$(sed -nE 's/^FIGURE bist_cycles ([0-9]+)$/\1/p' "$work/sim.log" | tail -1)
status=$(grep -E '^bist status: ' "$work/sim.log" | tail -1)
done_flag=$(echo "$status" | sed -nE 's/.*done ([01xz]),.*/\1/p')
fail_bits=$(echo "$status" | sed -nE 's/.*fail bits ([01xz]+)$/\1/p')
unknown=$(grep -c '^ring frame 0002 byte' "$work/sim.log")
[ -n "$verdict" ] || fail "no verdict from the bench, log $work/sim.log"
[ -n "$cycles" ] && [ -n "$done_flag" ] && [ ${#fail_bits} = 15 ] || fail "no march figures in $work/sim.log"

# name the memories behind the fail bits, top first, then bank 0 to 3
names=("top carrier snapshot" "top code snapshot" "top output FIFO")
for bank in 0 1 2 3; do
  names+=("bank $bank window ring" "bank $bank weight table" "bank $bank loop state")
done
failing=()
for bit in $(seq 0 14); do
  value=${fail_bits:$((14 - bit)):1}
  [ "$value" = 0 ] || failing+=("${names[$bit]} ($value)")
done

# judge
problems=()
[ "$verdict" = "BENCH PASS" ] || problems+=("$verdict")
[ "$done_flag" = 1 ] || problems+=("done flag $done_flag")
[ "${#failing[@]}" = 0 ] || problems+=("fail bits $fail_bits: $(IFS=,; echo "${failing[*]}" | sed 's/,/, /g')")
[ "$unknown" = 0 ] || problems+=("$unknown unknown bytes read back from BIST_STATUS")
if [ "${#problems[@]}" = 0 ]; then
  echo "march: PASS 15 memories marched in $cycles core cycles, done, fail bits $fail_bits, $seconds s"
else
  fail "$(IFS=';'; echo "${problems[*]}" | sed 's/;/; /g'), $cycles cycles, $seconds s, log $work/sim.log"
fi
