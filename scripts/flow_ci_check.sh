#!/bin/bash
# CI checks after global placement: constraints in every mode, macros and supplies
# Usage: scripts/flow_ci_check.sh PLACED_ODB LOG_DIR, with CHECK_SDCS to replace the list of SDCs
set -u
placed=$1
logs=$2
mkdir -p "$logs"
failed=0

if [ ! -s "$placed" ]; then
  echo "CHECK FAIL: $placed is missing"
  exit 1
fi

layout=1
sdcs=${CHECK_SDCS:-constraints/waterfall_tdm.sdc constraints/func.sdc constraints/shift.sdc}
for sdc in $sdcs; do
  log=$logs/ci_check_$(basename "$sdc" .sdc).log
  if ! CHECK_DB=$placed CHECK_SDC=$sdc CHECK_LAYOUT=$layout \
      timeout 900 openroad -no_init -threads 4 -exit scripts/flow_ci_check.tcl > "$log" 2>&1; then
    echo "CHECK FAIL: $sdc: the check session failed, see $log"
    failed=1
  fi
  for section in SDC SETUP; do
    if ! grep -q "^CHECK $section END" "$log"; then
      echo "CHECK FAIL: $sdc: no complete $section section in $log"
      failed=1
      continue
    fi
    warnings=$(sed -n "/^CHECK $section BEGIN/,/^CHECK $section END/p" "$log" | grep -i -E 'warning|error')
    if [ -n "$warnings" ]; then
      echo "CHECK FAIL: $sdc, $section:"
      sed -n "/^CHECK $section BEGIN/,/^CHECK $section END/p" "$log" | grep -v '^CHECK' | head -20
      failed=1
    fi
  done
  grep '^CHECK FAIL' "$log"
  grep '^CHECK LAYOUT' "$log"
  layout=0
done

if [ $failed -ne 0 ]; then
  echo "flow CI checks FAILED"
  exit 1
fi
echo "flow CI checks passed: constraints of $sdcs, macros and supplies on $placed"
