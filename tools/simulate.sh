#!/usr/bin/env bash
# Four-state simulator
#   simulate.sh rtl|gates FILE_LIST TOP LOG [+PLUSARG...]
#   SIM_THREADS=N, SIM_BUILD_THREADS=N  threads of the run and the build (default 4)
set -euo pipefail

kind=$1
files=$2
top=$3
log=$4
shift 4

options=(--top "$top" --seed 1 --timescale 1ns/1ps --build-threads "${SIM_BUILD_THREADS:-4}" --threads "${SIM_THREADS:-4}")
# run netlists without the cells' timing
[ "$kind" = gates ] && options+=(-nospecify)

poppy sim -f "$files" "${options[@]}" "$@" > "$log" 2>&1
