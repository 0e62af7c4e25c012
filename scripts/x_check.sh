#!/usr/bin/env bash
# Four-state run in Icarus from an X start, on the RTL or on a netlist
# Usage: scripts/x_check.sh [NETLIST.v]
# RTL_DIR replaces rtl/ in the design's file list (for the bad case in tests/cases).
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
work=${X_WORK:-build/checks/x}
rtl_dir=${RTL_DIR:-rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
fail() { echo "X CHECK FAIL: $*"; exit 1; }

for tool in iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
for file in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" sim/RM_IHPSG13_2P_512x32_c2_bm_bist.sv \
            tb/x_check/x_check_tb.sv ${netlist:+"$netlist"}; do
  [[ -f $file ]] || fail "$file is missing"
done
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

if [[ -n $netlist ]]; then
  design=("$netlist")
else
  mapfile -t design < <(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[3:] if name.startswith("rtl/") else name)' "$rtl_dir")
  for file in "${design[@]}"; do
    [[ -f $file ]] || fail "$file is missing"
  done
fi

# Icarus ignores the cells' specify blocks and prints a "sorry" for each, which we filter.
timeout 300 iverilog -g2012 -o "$work/x_check.vvp" -s x_check_tb \
  tb/x_check/x_check_tb.sv "${design[@]}" sim/RM_IHPSG13_2P_512x32_c2_bm_bist.sv \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" >"$work/build.log" 2>&1 \
  || { grep -v "sorry:" "$work/build.log" | head -20; fail "iverilog failed, see $work/build.log"; }

timeout 900 vvp -n "$work/x_check.vvp" | tee "$work/sim.log" || fail "vvp stopped"
grep -q "^X CHECK PASS" "$work/sim.log" || fail "see $work/sim.log"
grep -q "X CHECK FAIL" "$work/sim.log" && fail "see $work/sim.log"

echo "X CHECK PASS: ${netlist:-RTL} in $((SECONDS - start)) s"
