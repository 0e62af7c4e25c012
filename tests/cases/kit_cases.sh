#!/usr/bin/env bash
# Every check of the late kit update must fail on its bad input, with the expected message
# Usage (from eco/kit.mk): KIT_UPDATE=... KIT_LIBERTY=... KIT_SETRC=... KIT_RULES=... KIT_RELEASE=... tests/cases/kit_cases.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/kit/cases
withdrawn=build/kit/withdrawn.txt
rm -rf "$work"
mkdir -p "$work"
missed=0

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

[[ -f $withdrawn ]] || { echo "CASES FAIL: $withdrawn is missing, run the kit update first"; exit 1; }

# Kit update: a Liberty without delay cells, a layer RC and rules without a layer, a setting with no substitute
expect kit_no_delay "withdrawn cell not found by rule in the Liberty: sg13g2_dlygate4sd1_1" \
  $KIT_UPDATE --liberty slow_1p08V_125C=tests/cases/kit_no_delay.lib --setrc "$KIT_SETRC" --rules "$KIT_RULES" \
  --out "$work/no_delay"
expect kit_setrc "no set_layer_rc for Metal4" \
  $KIT_UPDATE $KIT_LIBERTY --setrc tests/cases/kit_setrc_no_metal4.tcl --rules "$KIT_RULES" --out "$work/setrc"
expect kit_rules "no capacitance table for metal level 3" \
  $KIT_UPDATE $KIT_LIBERTY --setrc "$KIT_SETRC" --rules tests/cases/kit_rules_no_metal3.rules --out "$work/rules"
expect kit_config "HOLD_BUF_CELL names sg13g2_dlygate4sd3_1" \
  $KIT_UPDATE $KIT_LIBERTY --setrc "$KIT_SETRC" --rules "$KIT_RULES" --config tests/cases/kit_config_delay.mk \
  --out "$work/config"

# Withdrawn-cell check: one buf_1 in a short netlist, and the release database
expect withdrawn_netlist "1 of 3 instances are withdrawn cells: 1 of sg13g2_buf_1" \
  python3 eco/withdrawn_check.py --withdrawn "$withdrawn" tests/cases/kit_withdrawn_netlist.v
expect withdrawn_release "instances are withdrawn cells" \
  python3 eco/withdrawn_check.py --withdrawn "$withdrawn" "$KIT_RELEASE/6_final.odb"

if ((missed)); then
  echo "CASES FAIL: $missed bad inputs were not caught"
  exit 1
fi
echo "CASES PASS: every bad input was caught"
