#!/usr/bin/env python3
"""Instances of withdrawn cells in databases (.odb) and Verilog netlists; any one fails."""
import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'supply0', 'supply1',
            'tri', 'parameter', 'localparam', 'always', 'initial', 'generate', 'endgenerate', 'function', 'task'}


def netlist_counts(path):
    text = re.sub(r'/\*.*?\*/', ' ', Path(path).read_text(), flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    counts = collections.Counter()
    modules = 0
    for statement in text.split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] == 'module':
            modules += 1
        match = re.match(r'\s*(?:endmodule\s+)?([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(',
                         statement, re.S)
        if match and match.group(1) not in KEYWORDS:
            counts[match.group(1)] += 1
    if not modules or not counts:
        raise RuntimeError(f'{path}: no module or no instance read')
    return counts, []


def database_counts(path):
    script = Path(__file__).with_name('withdrawn_count.tcl')
    result = subprocess.run(['openroad', '-no_init', '-no_splash', '-threads', '1', '-exit', str(script)],
                            env=dict(os.environ, WITHDRAWN_DB=str(path)), capture_output=True, text=True)
    counts = collections.Counter()
    masters = []
    total = None
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ['MASTER'] and len(words) == 3:
            counts[words[1]] = int(words[2])
        elif words[:1] == ['LIBRARY'] and len(words) == 3:
            masters.append(words[2])
        elif words[:1] == ['INSTANCES'] and len(words) == 2:
            total = int(words[1])
    if result.returncode or total is None or sum(counts.values()) != total or not total:
        raise RuntimeError(f'{path}: openroad did not count the instances (exit {result.returncode})\n'
                           + result.stdout[-2000:] + result.stderr[-2000:])
    return counts, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--withdrawn', type=Path, required=True, help='one withdrawn cell a line')
    parser.add_argument('files', nargs='+')
    args = parser.parse_args()

    failed = 0
    try:
        withdrawn = args.withdrawn.read_text().split()
        if not withdrawn:
            raise RuntimeError(f'{args.withdrawn} lists no cell')
        for path in args.files:
            if not Path(path).is_file():
                raise RuntimeError(f'{path} is missing')
            counts, masters = database_counts(path) if path.endswith('.odb') else netlist_counts(path)
            found = {cell: counts[cell] for cell in withdrawn if counts[cell]}
            total = sum(counts.values())
            if found:
                failed += 1
                listed = ', '.join(f'{count} of {cell}' for cell, count in sorted(found.items()))
                print(f'WITHDRAWN {path}: {sum(found.values())} of {total} instances are withdrawn cells: {listed}')
            else:
                print(f'WITHDRAWN {path}: none of {total} instances is a withdrawn cell')
            kept = sorted(set(masters) & set(withdrawn))
            if kept and not found:
                print(f'note: the library of {path} still holds the unused masters {" ".join(kept)}')
    except (RuntimeError, OSError, ValueError) as error:
        print(f'WITHDRAWN CHECK FAIL: {error}')
        return 1
    if failed:
        print(f'WITHDRAWN CHECK FAIL: withdrawn cells in {failed} of {len(args.files)} files')
        return 1
    print(f'WITHDRAWN CHECK PASS: no withdrawn cell in {len(args.files)} files')
    return 0


if __name__ == '__main__':
    sys.exit(main())
