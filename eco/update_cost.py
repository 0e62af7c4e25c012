#!/usr/bin/env python3
"""Table of setup slack by path class, from two runs of eco/update_cost.tcl."""
import argparse
import sys

NAMES = {'packer_loop': 'packer loop', 'sram_read': 'SRAM read', 'xbar_to_frame': 'crossbar to frame register',
         'port_in': 'input ports to registers', 'port_out': 'registers to output ports',
         'gate_enable': 'clock gate enables', 'all': 'all endpoints'}


def read(path):
    rows = {}
    for line in open(path):
        name, worst, failing, total, paths, endpoint, mean = line.split()
        rows[name] = (float(worst), int(failing), float(total), int(paths), endpoint, float(mean))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--labels', nargs=2, default=['normal', 'updated'])
    args = parser.parse_args()
    before_rows, after_rows = read(args.before), read(args.after)
    if set(before_rows) != set(NAMES) or set(after_rows) != set(NAMES):
        print(f'COST FAIL: classes missing in {args.before} or {args.after}')
        return 1
    first, second = args.labels
    print(f'| Path class | Endpoints | Worst slack, {first} | Worst slack, {second} | Lost | Mean lost '
          f'| Failing endpoints | TNS, {first} | TNS, {second} |')
    print('| --- | --- | --- | --- | --- | --- | --- | --- | --- |')
    for name, label in NAMES.items():
        before, after = before_rows[name], after_rows[name]
        print(f'| {label} | {before[3]} | {before[0]:.3f} ns | {after[0]:.3f} ns | {before[0] - after[0]:.3f} ns '
              f'| {before[5] - after[5]:.3f} ns | {before[1]} to {after[1]} | {before[2]:.2f} ns | {after[2]:.2f} ns |')
    return 0


if __name__ == '__main__':
    sys.exit(main())
