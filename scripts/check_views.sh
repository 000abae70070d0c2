#!/usr/bin/env bash
# Hand-off views read as the chip would
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ]; then
  echo "check_views: FAIL usage: check_views.sh LEVEL [BLOCK...]"
  exit 1
fi
level=$1
blocks=("${@:2}")
build=${BUILD:-build}
views=$build/views
work=$build/views_check
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Count one check by its status
count() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Compare each level's files with its manifest
# Every file of the folder must be listed, and every listed file must match
# its checksum.
check_manifest() {
  local folder=$views/$1
  local manifest=$folder/manifest.csv
  if [ ! -s "$manifest" ]; then
    echo "check_views: FAIL $1: missing $manifest"
    return 1
  fi
  local listed
  listed=$(tail -n +2 "$manifest" | cut -d, -f1 | sort)
  local present
  present=$(cd "$folder" && find . -maxdepth 1 -type f ! -name manifest.csv -printf '%f\n' | sort)
  if [ -z "$listed" ] || [ "$listed" != "$present" ]; then
    echo "check_views: FAIL $1: the manifest lists $(echo "$listed" | wc -w) files, the folder holds $(echo "$present" | wc -w)"
    return 1
  fi
  local file stage commit sum bytes
  while IFS=, read -r file stage commit sum bytes; do
    if [ "$(sha256sum "$folder/$file" | cut -d' ' -f1)" != "$sum" ]; then
      echo "check_views: FAIL $1: $file does not match its checksum"
      return 1
    fi
  done < <(tail -n +2 "$manifest")
  echo "check_views: PASS $1: $(echo "$listed" | wc -w) files match manifest.csv"
}

for name in "$level" "${blocks[@]}"; do
  echo "check_views: checking the manifest of $name"
  check_manifest "$name"
  count $?
done

# Read each timing view in the timer with a wrapper that instantiates the level
declare -A corner_names=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
for mode in func shift; do
  for corner in slow typ fast; do
    echo "check_views: reading ${level}_${mode}_$corner.lib in the timer"
    cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_${corner_names[$corner]}.lib
    VIEW_LEVEL=$level VIEW_LIB=$views/$level/${level}_${mode}_$corner.lib VIEW_CELLS=$cells VIEW_SDC=$views/$level/${level}_$mode.sdc \
      VIEW_NETLIST=$views/$level/$level.v WORK=$work \
      sta -no_init -exit scripts/check_views.tcl > "$work/${mode}_$corner.log" 2>&1
    status=$?
    grep -h '^check_views:' "$work/${mode}_$corner.log"
    grep -q '^check_views: PASS' "$work/${mode}_$corner.log" || status=1
    [ $status -eq 0 ] || echo "check_views: FAIL ${level}_${mode}_$corner.lib, see $work/${mode}_$corner.log"
    count $status
  done
done

# Read the abstract and the layout stream in KLayout
echo "check_views: reading $level.lef and $level.gds in KLayout"
klayout -b -rd level="$level" -rd lef="$views/$level/$level.lef" -rd gds="$views/$level/$level.gds" \
  -rd netlist="$views/$level/$level.v" -rd blocks="${blocks[*]}" -r scripts/check_views.py > "$work/klayout.log" 2>&1
status=$?
grep -h '^check_views:' "$work/klayout.log"
grep -q '^check_views: PASS' "$work/klayout.log" || status=1
[ $status -eq 0 ] || echo "check_views: FAIL KLayout, see $work/klayout.log"
count $status

echo "check_views: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
