#!/usr/bin/env bash
# Each read-back check of the views must fail on its bad input
# Environment: VIEWS_OUT (a level's views, checked), VIEWS_LIBS, VIEWS_DB, VIEWS_THREADS
set -uo pipefail
cd "$(dirname "$0")/../.."

corner=slow_1p08V_125C
check=$VIEWS_OUT/check
work=$VIEWS_OUT/cases
rm -rf "$work"
mkdir -p "$work"
missed=0
for file in "$check/flat_$corner.tsv" "$check/wrapper.v" "$VIEWS_OUT/waterfall_tdm_$corner.lib" \
  "$VIEWS_OUT/waterfall_tdm_$corner.spef" "$VIEWS_OUT/waterfall_tdm.v"; do
  [[ -f $file ]] || { echo "CASES FAIL: $file is missing, run views-check first"; exit 1; }
done

# expect NAME TEXT COMMAND...: the command must exit non-zero and print TEXT
expect() {
  local name=$1 text=$2
  shift 2
  "$@" >"$work/$name.log" 2>&1
  local status=$?
  if ((status != 0)) && grep -qF -- "$text" "$work/$name.log"; then
    echo "CASE $name: failed as expected: $(grep -F -m 1 -- "$text" "$work/$name.log")"
  else
    echo "CASE $name: NOT CAUGHT (exit $status), see $work/$name.log"
    missed=$((missed + 1))
  fi
}

# model_arcs NAME MODEL: port arcs of a model, read through a wrapper as the chip reads it
model_arcs() {
  VIEWS_CORNER=$corner VIEWS_MODEL=$2 VIEWS_WRAPPER=$check/wrapper.v VIEWS_ARCS=$work/$1.tsv \
    sta -no_init -no_splash -exit scripts/views_arcs.tcl >"$work/$1_sta.log" 2>&1 \
    || { echo "CASES FAIL: sta on $2, see $work/$1_sta.log"; exit 1; }
}
compare="python3 scripts/views_check.py arcs $corner $check/flat_$corner.tsv"

# Abstract with frame_sof on the west edge
expect views_pin_side "pin frame_sof at (0.00, 773.01) is on the west edge, not east" \
  python3 scripts/views_check.py lef tests/cases/views_pin_side.lef tests/cases/views_pin_side.v

# Model whose ch_data[5] setup is 30 ps too large
python3 tests/cases/views_falsified_arc.py "$VIEWS_OUT/waterfall_tdm_$corner.lib" "$work/falsified.lib" \
  "ch_data[5]" 0.030 || { echo "CASES FAIL: falsified model"; exit 1; }
model_arcs falsified "$work/falsified.lib"
expect views_falsified_arc "setup of ch_data[5] to clk (rise)" \
  $compare "$work/falsified.tsv" "$work/falsified.lib" "$VIEWS_OUT/waterfall_tdm.v"

# Model written from the project's constraints, with the driving cells left in
VIEWS_CORNER=$corner VIEWS_SPEF=$VIEWS_OUT/waterfall_tdm_$corner.spef VIEWS_MODEL=$work/driving_cell.lib \
  VIEWS_CONSTRAINTS=constraints/func.sdc \
  openroad -no_init -no_splash -threads "$VIEWS_THREADS" -exit scripts/views_model.tcl >"$work/driving_cell_model.log" 2>&1 \
  || { echo "CASES FAIL: model with driving cells, see $work/driving_cell_model.log"; exit 1; }
model_arcs driving_cell "$work/driving_cell.lib"
expect views_driving_cell "hold of ch_data[0] to clk (rise)" \
  $compare "$work/driving_cell.tsv" "$work/driving_cell.lib" "$VIEWS_OUT/waterfall_tdm.v"

if ((missed)); then
  echo "CASES FAIL: $missed bad inputs were not caught"
  exit 1
fi
echo "CASES PASS: every bad input of the views check was caught"
