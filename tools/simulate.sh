#!/usr/bin/env bash
# Four-state simulation with poppy, for the project's own checks
# tools/simulate.sh FILELIST TOP [+PLUSARG...]
# SIM_CELLS=1 leaves out the cell models' specify blocks, SIM_ASSERT=0 drops assertions.
set -euo pipefail

filelist=$1
top=$2
shift 2

options=(sim -f "$filelist" --top "$top" --seed "${SIM_SEED:-1}" --threads "${SIM_THREADS:-1}")
if [ "${SIM_CELLS:-0}" = 1 ]; then
  options+=(-nospecify)
fi
if [ "${SIM_ASSERT:-1}" = 0 ]; then
  options+=(--no-assert)
fi
if [ -n "${SIM_CACHE:-}" ]; then
  options+=(--cache "$SIM_CACHE")
fi

exec "${SIM:-poppy}" "${options[@]}" "$@"
