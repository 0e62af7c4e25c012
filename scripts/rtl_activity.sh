#!/usr/bin/env bash
# Workload activities of the RTL under a netlist's names: NETLIST.v|DATABASE.odb|CELLS.txt OUTPUT.tcl
set -euo pipefail
input=$(realpath -ms "${1:?netlist, database or cell list}")
output=$(realpath -ms "${2:?activity file to write}")
rtl_dir=${RTL_DIR:+$(realpath -ms "$RTL_DIR")}
cd "$(dirname "$0")/.."
rtl_dir=${rtl_dir:-$PWD/rtl}

work=${RTL_ACTIVITY_WORK:-$(dirname "$output")/rtl_activity}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
fail() { echo "RTL ACTIVITY FAIL: $*"; exit 1; }

for tool in verilator python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[[ -f $input ]] || fail "$input is missing"
rm -rf "$work" "$output" "$output.missing"
mkdir -p "$work" "$(dirname "$output")"
start=$SECONDS

# Bench and design from design.json, with absolute paths, since the tracing rules
# below match Verilator's file names
read -r design_top top period < <(python3 -c '
import json
design = json.load(open("design.json"))
print(design["top"], design["bench"]["top"], design["clocks"][0]["period_ns"])')
mapfile -t design < <(python3 -c '
import json, os, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[3:] if name.startswith("rtl/") else os.path.abspath(name))' "$rtl_dir")
mapfile -t bench < <(python3 -c '
import json, os
for name in json.load(open("design.json"))["bench"]["files"]:
    print(os.path.abspath(name))')
includes=$(python3 -c '
import json, os
print(" ".join("-I" + os.path.abspath(folder) for folder in json.load(open("design.json"))["bench"]["inc"]))')
sram=$PWD/sim/RM_IHPSG13_2P_512x32_c2_bm_bist.sv
for file in "${design[@]}" "${bench[@]}" "$sram" \
            "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [[ -f $file ]] || fail "$file is missing"
done
bench_top=$(grep -l "^\s*module\s\+$top\b" "${bench[@]}" | head -1 || true)
[[ -n $bench_top ]] || fail "no module $top in the bench files"

# Netlist names
netlist=$input
if [[ $input == *.odb ]]; then
  netlist=$work/netlist.v
  SCAN_DB=$input SCAN_NETLIST=$netlist timeout 600 \
    openroad -no_init -no_splash -threads 1 -exit scripts/scan_netlist.tcl >"$work/netlist.log" 2>&1 \
    || fail "write_verilog failed, see $work/netlist.log"
fi

# Dump of the DUT, bound into the bench
cat >"$work/dump.sv" <<EOF
\`timescale 1ns/1ps
module rtl_activity_dump;
  /* verilator tracing_off */
  string file;
  initial if (\$value\$plusargs("dump=%s", file)) begin
    \$dumpfile(file);
    \$dumpvars;
  end
  final \$display("rtl_activity end %.3f", \$realtime);
endmodule
bind $top rtl_activity_dump u_rtl_activity_dump();
EOF

# Verilator 5.046 stops with an internal error in V3Localize when it traces a DUT
# signal that aliases a bench variable driven from a forked task. Public bench variables
# are not localized, which avoids it. Tracing is off for the bench and the models, but
# not on the bench's DUT instance, since the scopes of inlined modules hang from it.
read -r first last < <(awk -v top="$design_top" '
  $1 == top && $2 ~ /^dut/ {s = NR} s && !e && /^[ \t]*\);/ {e = NR} END {print s, e}' "$bench_top")
[[ -n $first && -n $last ]] || fail "no dut instance in $bench_top"
{
  echo '`verilator_config'
  echo "public_flat_rd -module \"$top\" -var \"*\""
  for file in "${bench[@]}" "$sram" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
    [[ $file == "$bench_top" ]] || echo "tracing_off -file \"$file\""
  done
  echo "tracing_off -file \"$bench_top\" -lines 1-$((first - 1))"
  echo "tracing_off -file \"$bench_top\" -lines $((last + 1))-1000000"
} >"$work/trace.vlt"

# Build
timeout 900 verilator --binary --timing --trace -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module "$top" --Mdir "$work/obj" -o bench $includes -I"$rtl_dir" "$work/trace.vlt" \
  "$sram" "${design[@]}" "${bench[@]}" "$work/dump.sv" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" >"$work/build.log" 2>&1 \
  || { grep -m5 '%Error' "$work/build.log"; fail "verilator build failed, see $work/build.log"; }

# Workload
timeout 600 "$work/obj/bench" +verilator+seed+1 +test=workload +seed=1 +period_ns="$period" \
  +dump="$work/workload.vcd" >"$work/run.log" 2>&1 || fail "bench stopped, see $work/run.log"
grep -q '^BENCH PASS' "$work/run.log" || fail "bench did not pass, see $work/run.log"
grep '^FIGURE cycles' "$work/run.log"
end=$(awk '/^rtl_activity end/ {print $3}' "$work/run.log")
[[ -n $end ]] || fail "no end time in $work/run.log"

# Activities by netlist name
python3 scripts/rtl_activity.py "$work/workload.vcd" "$netlist" "$output" --dut "$top.dut" --end-ns "$end" \
  || fail "the netlist does not match the RTL, see $output.missing"

echo "RTL ACTIVITY PASS: $output in $((SECONDS - start)) s"
