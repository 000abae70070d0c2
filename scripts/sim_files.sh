#!/usr/bin/env bash
# File list of an RTL simulation with its bench files
#   sim_files.sh LIST LANES FILE...   LANES may be empty for the package's
# Prints the first missing file and exits 1 if a listed file is missing or empty.
set -uo pipefail
cd "$(dirname "$0")/.."

list=$1
lanes=$2
shift 2

# list the design, then the bench's files
{
  scripts/rtl_sources.sh $lanes || exit 1
  for file in "$@"; do
    echo "$file"
  done
} > "$list" || { echo "cannot write $list"; exit 1; }

# check that each file is there
for file in $(grep -v '^+' "$list"); do
  [ -s "$file" ] || { echo "missing $file"; exit 1; }
done
