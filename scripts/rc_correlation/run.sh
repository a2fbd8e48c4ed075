#!/bin/bash
# Run from the repository root with the routed levels in build/flow. The
# first argument is a scratch folder for the wire tables and the report.
set -euo pipefail
scratch=$1
slow_factor=${SLOW_FACTOR:-1.12}
fast_factor=${FAST_FACTOR:-0.88}
mkdir -p "$scratch"

levels=()
outputs=()
for level in quorn_fld fld_part; do
  routed=build/flow/$level/5_2_route
  openroad -python -no_splash scripts/rc_correlation/wires.py $routed.odb "$scratch/${level}_wires.csv"
  levels+=(--level $level "$scratch/${level}_wires.csv" ${routed}_slow.spef@$slow_factor ${routed}_fast.spef@$fast_factor)
  outputs+=(--out $level=flow/$level/layer_rc.tcl)
done
python3 scripts/rc_correlation/fit.py "${levels[@]}" "${outputs[@]}" --report "$scratch/fit_report.txt"
