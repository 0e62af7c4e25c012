#!/usr/bin/env python3
"""Table of setup slack by path class, normal against updated capacitance."""
import sys

NAMES = {'packer_loop': 'packer loop', 'sram_read': 'SRAM read', 'xbar_to_frame': 'crossbar to frame register',
         'port_in': 'input ports to registers', 'port_out': 'registers to output ports', 'all': 'all endpoints'}


def read(path):
    rows = {}
    for line in open(path):
        name, worst, failing, total, paths, endpoint = line.split()
        rows[name] = (float(worst), int(failing), float(total), int(paths), endpoint)
    return rows


def main():
    if len(sys.argv) != 3:
        print('usage: update_cost.py NORMAL UPDATED')
        return 2
    normal, updated = read(sys.argv[1]), read(sys.argv[2])
    if set(normal) != set(NAMES) or set(updated) != set(NAMES):
        print(f'COST FAIL: classes missing in {sys.argv[1]} or {sys.argv[2]}')
        return 1
    print('| Path class | Endpoints | Worst slack, normal | Worst slack, updated | Lost | Failing endpoints | TNS, normal | TNS, updated |')
    print('| --- | --- | --- | --- | --- | --- | --- | --- |')
    for name, label in NAMES.items():
        before, after = normal[name], updated[name]
        print(f'| {label} | {before[3]} | {before[0]:.3f} ns | {after[0]:.3f} ns | {before[0] - after[0]:.3f} ns '
              f'| {before[1]} to {after[1]} | {before[2]:.2f} ns | {after[2]:.2f} ns |')
    return 0


if __name__ == '__main__':
    sys.exit(main())
