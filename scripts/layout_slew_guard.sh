#!/usr/bin/env bash
# A clock-path slew limit in the constraints needs a slew check to go with it
# Usage: scripts/layout_slew_guard.sh [SDC ...]
set -euo pipefail
cd "$(dirname "$0")/.."

slew_check=scripts/layout_clock_slew.tcl
fail() { echo "SLEW GUARD FAIL: $*"; exit 1; }

if (($#)); then
  files=("$@")
else
  shopt -s nullglob
  files=(constraints/*.sdc)
fi
((${#files[@]})) || fail "no constraint files found"

limits=0
for file in "${files[@]}"; do
  [[ -r $file ]] || fail "cannot read $file"
  # Join continued lines so that an option on the next line is seen
  while IFS= read -r line; do
    echo "SLEW GUARD: $file: $line"
    limits=$((limits + 1))
  done < <(sed -e ':join' -e '/\\$/{N;s/\\\n/ /;b join}' "$file" \
           | grep -E '^[^#]*\bset_max_transition\b.*-clock_path' || true)
done

echo "SLEW GUARD: ${#files[@]} files read, $limits clock-path slew limits"
if ((limits)) && [[ ! -f $slew_check ]]; then
  fail "the constraints limit clock-path slew, but $slew_check does not exist to measure it"
fi
echo "SLEW GUARD PASS"
