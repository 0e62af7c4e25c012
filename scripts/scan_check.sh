#!/usr/bin/env bash
# Scan shift through every chain, on a netlist written from a database
# Usage: scripts/scan_check.sh [DATABASE.odb | NETLIST.v]
set -euo pipefail
cd "$(dirname "$0")/.."

input=${1:-build/flow/results/ihp-sg13g2/waterfall_tdm/base/6_final.odb}
work=${SCAN_WORK:-build/checks/scan}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
fail() { echo "SCAN CHECK FAIL: $*"; exit 1; }

for tool in openroad yosys verilator python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[[ -f $input ]] || fail "$input is missing"
[[ -f $liberty ]] || fail "$liberty is missing"
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Netlist
if [[ $input == *.odb ]]; then
  SCAN_DB=$input SCAN_NETLIST=$work/netlist.v timeout 300 \
    openroad -no_init -no_splash -threads 4 -exit scripts/scan_netlist.tcl >"$work/netlist.log" 2>&1 \
    || fail "write_verilog failed, see $work/netlist.log"
else
  cp "$input" "$work/netlist.v"
fi

# Cell models from Liberty, except the clock gate and the SRAM in scan_models.v
timeout 120 yosys -q -l "$work/cells.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  || fail "yosys could not model the cells, see $work/cells.log"

# Chains
timeout 120 python3 scripts/scan_chains.py "$work/netlist.v" "$work/cells.v" scripts/scan_models.v \
  --lengths "$work/lengths.args" | tee "$work/trace.log" || fail "chain trace"

# Shift, from random flop values that the bench leaves uncompared
timeout 600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 --verilate-jobs 4 \
  --x-assign unique --x-initial unique --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift \
  scripts/scan_shift_tb.sv scripts/scan_models.v "$work/cells.v" "$work/netlist.v" \
  >"$work/build.log" 2>&1 || fail "verilator build failed, see $work/build.log"
timeout 300 "$work/obj/scan_shift" +verilator+seed+7 +verilator+rand+reset+2 $(cat "$work/lengths.args") \
  | tee "$work/shift.log" || fail "shift simulation stopped"
grep -q "^SCAN SHIFT PASS" "$work/shift.log" || fail "shift simulation, see $work/shift.log"
grep -q "SCAN SHIFT FAIL" "$work/shift.log" && fail "shift simulation, see $work/shift.log"

echo "SCAN CHECK PASS: $input in $((SECONDS - start)) s"
