#!/usr/bin/env python3
"""Copy of a block timing model with one input's setup raised."""
import re
import sys
from pathlib import Path

source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = Path(source).read_text()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"no pin {pin} in {source}")
arc = re.compile(r'(timing_type\s*:\s*setup_rising;\s*rise_constraint\(scalar\)\s*\{\s*values\(")([-\d.]+)', re.S)
match = arc.search(text, start)
if not match or text.find("pin(", start + 1, match.start()) >= 0:
    sys.exit(f"no setup arc of {pin} in {source}")
value = float(match.group(2)) + shift
Path(target).write_text(text[:match.start(2)] + f"{value:.5f}" + text[match.end(2):])
print(f"setup of {pin}: {match.group(2)} ns raised to {value:.5f} ns")
