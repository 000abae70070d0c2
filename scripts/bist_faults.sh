#!/usr/bin/env bash
# Memory test with faulty SRAM models
#   SIMULATIONS="rtl gates"     the RTL, the routed netlists or both (default both)
#   TOP_NETLIST, BANK_NETLIST  other netlists than build/'s
#   TIMEOUT=N                  seconds a run may take (default 600)
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
top_netlist=${TOP_NETLIST:-$build/l2trk/final.v}
bank_netlist=${BANK_NETLIST:-$build/l2trk_bank/final.v}
work=${WORK:-$build/bist_faults}
simulations=${SIMULATIONS:-rtl gates}
limit=${TIMEOUT:-600}
start=$(date +%s)

fail() {
  echo "bist_faults: FAIL $*"
  exit 1
}

# One run a line: bench, place of the faulty SRAM, kind, word, then the stuck
# bit or the word that the faulty one is decoded as. The bank is tested alone
# at its pins with all three of its SRAM kinds, the top with its banks with
# the output FIFO's kind, both snapshots and one SRAM in each of two banks.
faults="
bank u_ring stuck0 200 63
bank u_ring stuck1 17 0
bank u_ring alias 5 250
bank u_table stuck0 0 15
bank u_table stuck1 255 7
bank u_table alias 128 1
bank u_state stuck0 63 32
bank u_state stuck1 1 31
bank u_state alias 40 9
top u_meas.u_fifo stuck0 255 31
top u_meas.u_fifo stuck1 0 0
top u_meas.u_fifo alias 3 131
top u_obs.u_carrier stuck1 33 12
top u_obs.u_code alias 63 0
top u_bank3.u_wring.u_ring stuck0 100 40
top u_bank1.u_loop.u_table alias 77 200
"

# fail bits that the march must report, the highest first as the benches print them
expected_bits() {
  local bench=$1 place=$2 bit=-1 base=0 unit
  if [ "$bench" = bank ]; then
    for unit in u_ring u_table u_state; do
      bit=$((bit + 1))
      [[ ".$place." == *".$unit."* ]] && break
    done
    [[ ".$place." == *".$unit."* ]] || return 1
    python3 -c "print(format(1 << $bit, '03b'))"
  else
    [[ "$place" =~ u_bank([0-3]) ]] && base=$((3 + 3 * BASH_REMATCH[1]))
    if [ "$base" = 0 ]; then set -- u_carrier u_code u_fifo; else set -- u_ring u_table u_state; fi
    for unit in "$@"; do
      bit=$((bit + 1))
      [[ ".$place." == *".$unit."* ]] && break
    done
    [[ ".$place." == *".$unit."* ]] || return 1
    python3 -c "print(format(1 << ($base + $bit), '015b'))"
  fi
}

# check the inputs
[ -n "$simulations" ] || fail "no simulations"
for simulation in $simulations; do
  case "$simulation" in
    rtl) ;;
    gates)
      for file in "$top_netlist" "$bank_netlist"; do
        [ -s "$file" ] || fail "missing $file"
      done ;;
    *) fail "unknown simulation $simulation" ;;
  esac
done
for file in tb/models/sram_faults.sv tb/bank_bist_tb.sv tb/l2trk_model.sv tb/l2trk_tb.sv rtl/l2trk_pkg.sv; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot make $work"

# List the sources of each simulation with the faulty models in place of the
# kit's four macro files, which must all be found.
for simulation in $simulations; do
  mkdir -p "$work/$simulation" || fail "cannot make $work/$simulation"
  if [ "$simulation" = rtl ]; then
    scripts/rtl_sources.sh > "$work/rtl/kit.f" || fail "cannot list the RTL sources"
  else
    scripts/netlist_sources.sh "$work/gates" "$bank_netlist" "$top_netlist" > "$work/gates/kit.f" \
      || fail "cannot list the netlist sources"
  fi
  macros=$(grep -cE '/RM_IHPSG13_1P_[0-9]+x[0-9]+_c2_bm_bist\.v$' "$work/$simulation/kit.f")
  [ "$macros" = 4 ] || fail "$macros macro models in the $simulation sources, where the design has four kinds"
  grep -vE '/RM_IHPSG13_1P_[0-9]+x[0-9]+_c2_bm_bist\.v$' "$work/$simulation/kit.f" > "$work/$simulation/common.f"
  echo tb/models/sram_faults.sv >> "$work/$simulation/common.f"
  [ "$simulation" = gates ] && echo rtl/l2trk_pkg.sv >> "$work/$simulation/common.f"
  { cat "$work/$simulation/common.f"; echo tb/bank_bist_tb.sv; } > "$work/$simulation/bank.f"
  { cat "$work/$simulation/common.f"; echo tb/l2trk_model.sv; echo tb/l2trk_tb.sv; } > "$work/$simulation/top.f"
done

# Run the fault-free march, then each fault, on each kind of source. A run
# passes when the bench passes, the model took exactly the fault that was
# asked for, and the fail bits name exactly the faulty SRAM.
echo "bist_faults: $(echo "$faults" | grep -c .) faults and two fault-free runs in $simulations, logs in $work"
runs=0
failures=()
for simulation in $simulations; do
  while read -r bench place kind word other; do
    [ -n "$bench" ] || continue
    run_start=$(date +%s)
    runs=$((runs + 1))
    plusargs=(+period_ns=6.45)
    top=bank_bist_tb
    [ "$bench" = top ] && { top=l2trk_tb; plusargs+=(+test=bist); }
    if [ "$kind" = none ]; then
      name="$bench fault-free"
      log="$work/$simulation/${bench}_clean.log"
      expected=$([ "$bench" = bank ] && echo 000 || echo 000000000000000)
      armed_expected=0
    else
      name="$bench $kind $place word $word $([ "$kind" = alias ] && echo "as word" || echo bit) $other"
      log="$work/$simulation/${bench}_${place//./_}_$kind.log"
      expected=$(expected_bits "$bench" "$place") || fail "no fail bit for $place"
      armed_expected=1
      plusargs+=(+sram_fault="$kind" +sram_fault_at="$place" +sram_fault_word="$word")
      if [ "$kind" = alias ]; then plusargs+=(+sram_fault_to="$other"); else plusargs+=(+sram_fault_bit="$other"); fi
    fi
    code=0
    timeout "$limit" tools/simulate.sh "$simulation" "$work/$simulation/$bench.f" "$top" "$log" "${plusargs[@]}" || code=$?

    # judge the run
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    armed=$(grep -c '^sram fault: ' "$log")
    if [ "$bench" = top ]; then
      bits=$(sed -nE 's/^bist status: done [01xz], running [01xz], fail bits ([01xz]+)$/\1/p' "$log" | tail -1)
    else
      bits=$(sed -nE 's/^bank_bist: [0-9]+ cycles, fail bits ([01xz]+)$/\1/p' "$log" | tail -1)
    fi
    problems=()
    [ "$code" = 124 ] && problems+=("time-out after $limit s")
    [ "$code" = 0 ] || [ "$code" = 124 ] || problems+=("simulator exit $code")
    [ "$verdict" = "BENCH PASS" ] || problems+=("${verdict:-no verdict}")
    [ "$armed" = "$armed_expected" ] || problems+=("$armed faults taken by the models")
    [ -n "$bits" ] || problems+=("no fail bits in the log")
    [ -z "$bits" ] || [ "$bits" = "$expected" ] || problems+=("fail bits $bits, expected $expected")
    seconds=$(( $(date +%s) - run_start ))
    if [ "${#problems[@]}" = 0 ]; then
      echo "bist_faults: $simulation $name: fail bits $bits, $seconds s"
    else
      summary="$simulation $name: $(IFS=';'; echo "${problems[*]}" | sed 's/;/; /g'), log $log"
      echo "bist_faults: MISS $summary"
      failures+=("$summary")
    fi
  done < <(printf '%s\n' "bank - none" "top - none"; echo "$faults")
done

# verdict
seconds=$(( $(date +%s) - start ))
if [ "${#failures[@]}" = 0 ]; then
  echo "bist_faults: PASS $runs runs in $simulations, every fault in its own SRAM's fail bit alone and the fault-free marches clear, $seconds s"
else
  fail "${#failures[@]} of $runs runs, $seconds s"
fi
