#!/usr/bin/env python3
"""Logic cells of a synthesized netlist from Yosys's statistics, buffers and ties aside."""
import re
import sys

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
FLOP = re.compile(r"^sg13g2_s?df\w*$")

path = sys.argv[1]
counts = {}
with open(path) as report:
    for line in report:
        match = re.match(r"^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_\w+)\s*$", line)
        if match:
            counts[match[2]] = counts.get(match[2], 0) + int(match[1])
if not counts:
    sys.exit(f"{path}: no cell lines found")

logic = sum(n for cell, n in counts.items() if cell.startswith("sg13g2_") and not BUFFER.match(cell) and not TIE.match(cell))
buffers = sum(n for cell, n in counts.items() if BUFFER.match(cell))
flops = sum(n for cell, n in counts.items() if FLOP.match(cell))
macros = sum(n for cell, n in counts.items() if cell.startswith("RM_"))
print(f"logic_cells {logic} flops {flops} buffers {buffers} macros {macros}")
