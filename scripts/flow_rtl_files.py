#!/usr/bin/env python3
"""Print the RTL file list of design.json, one line, for the flow's VERILOG_FILES."""
import json
import sys

with open(sys.argv[1]) as handle:
    files = json.load(handle)["files"]
if not files:
    sys.exit("design.json lists no RTL files")
print(" ".join(files))
