#!/usr/bin/env python3
"""Derive the late kit update from the installed kit: withdrawn cells out, more Metal2 to Metal5 capacitance."""
import argparse
import re
import sys
from pathlib import Path


class KitError(Exception):
    pass


# Liberty groups

def scan_groups(text, start, end):
    """Yield (kind, name, begin, stop) of each group directly inside text[start:end]."""
    header = re.compile(r'([A-Za-z_][\w.]*)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    depth = 0
    position = start
    in_string = False
    while position < end:
        char = text[position]
        if in_string:
            if char == '\\':
                position += 2
                continue
            if char == '"':
                in_string = False
            position += 1
            continue
        if char == '"':
            in_string = True
        elif text.startswith('/*', position):
            close = text.find('*/', position + 2)
            if close < 0:
                raise KitError(f'unterminated comment at offset {position}')
            position = close + 2
            continue
        elif char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        elif depth == 0 and (char.isalpha() or char == '_'):
            match = header.match(text, position)
            if match:
                stop = group_end(text, match.end() - 1)
                yield match.group(1), match.group(2).strip(), position, stop
                position = stop
                continue
            while position < end and (text[position].isalnum() or text[position] in '_.'):
                position += 1
            continue
        position += 1


def group_end(text, brace):
    """Offset just past the brace that closes the one at text[brace]."""
    depth = 0
    position = brace
    in_string = False
    while position < len(text):
        char = text[position]
        if in_string:
            if char == '\\':
                position += 1
            elif char == '"':
                in_string = False
        elif char == '"':
            in_string = True
        elif text.startswith('/*', position):
            position = text.find('*/', position + 2) + 1
        elif char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise KitError(f'unbalanced braces from offset {brace}')


def attribute(body, name):
    match = re.search(rf'^\s*{name}\s*:\s*"?([^";]*)"?\s*;', body, re.M)
    return match.group(1).strip() if match else None


class Liberty:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        groups = list(scan_groups(self.text, 0, len(self.text)))
        libraries = [group for group in groups if group[0] == 'library']
        if len(libraries) != 1:
            raise KitError(f'{path}: expected one library group, found {len(libraries)}')
        _, self.name, begin, stop = libraries[0]
        body_start = self.text.index('{', begin) + 1
        self.body_end = stop - 1
        self.cells = {}
        for kind, name, cell_begin, cell_stop in scan_groups(self.text, body_start, self.body_end):
            if kind == 'cell':
                self.cells[name] = (cell_begin, cell_stop)
        if not self.cells:
            raise KitError(f'{path}: no cell groups')

    def cell_text(self, name):
        begin, stop = self.cells[name]
        return self.text[begin:stop]

    def pins(self, name):
        """Signal pins of a cell as {pin: (direction, function)}."""
        text = self.cell_text(name)
        body_start = text.index('{') + 1
        found = {}
        for kind, pin, begin, stop in scan_groups(text, body_start, len(text) - 1):
            if kind != 'pin':
                continue
            body = text[begin:stop]
            outer = body
            for _, _, inner_begin, inner_stop in reversed(list(scan_groups(body, body.index('{') + 1, len(body) - 1))):
                outer = outer[:inner_begin] + outer[inner_stop:]
            found[pin] = (attribute(outer, 'direction'), attribute(outer, 'function'))
        return found

    def without(self, names, library_name=None):
        """Library text with the named cells left out."""
        pieces = []
        position = 0
        for name in sorted(names, key=lambda one: self.cells[one][0]):
            begin, stop = self.cells[name]
            line_start = self.text.rfind('\n', 0, begin) + 1
            line_stop = self.text.find('\n', stop)
            pieces.append(self.text[position:line_start])
            position = line_stop + 1 if line_stop >= 0 else stop
        pieces.append(self.text[position:])
        text = ''.join(pieces)
        if library_name:
            text = text.replace(f'library ({self.name})', f'library ({library_name})', 1)
        return text

    def only(self, names, library_name):
        """Library text with the header and the named cells alone."""
        first = min(begin for begin, _ in self.cells.values())
        header = self.text[:self.text.rfind('\n', 0, first) + 1]
        header = header.replace(f'library ({self.name})', f'library ({library_name})', 1)
        cells = ''.join('  ' + self.cell_text(name).strip() + '\n' for name in sorted(names))
        return header + cells + '}\n'


# Withdrawn cells

def normalized(function):
    return re.sub(r'[\s()]', '', function or '')


def classify(liberty):
    """Delay cells, buffers and inverters of the library, with their footprint and drive."""
    kinds = {}
    for name in liberty.cells:
        pins = liberty.pins(name)
        inputs = [pin for pin, (direction, _) in pins.items() if direction == 'input']
        outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == 'output']
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        function = normalized(outputs[0][1])
        footprint = attribute(liberty.cell_text(name), 'cell_footprint') or ''
        drive = re.search(r'_(\d+)$', name)
        drive = int(drive.group(1)) if drive else None
        if function == inputs[0]:
            kind = 'delay' if footprint.lower().startswith('dly') else 'buffer'
        elif function in (f'!{inputs[0]}', f"{inputs[0]}'"):
            kind = 'inverter'
        else:
            continue
        area = float(attribute(liberty.cell_text(name), 'area') or 0)
        kinds[name] = {'kind': kind, 'footprint': footprint, 'drive': drive, 'area': area}
    return kinds


def withdrawn_of(kinds):
    return sorted(name for name, cell in kinds.items()
                  if cell['kind'] == 'delay' or (cell['kind'] in ('buffer', 'inverter') and cell['drive'] == 1))


def substitutes(kinds, withdrawn):
    """The smallest remaining cell of the same footprint for each withdrawn buffer and inverter."""
    found = {}
    for name in withdrawn:
        same = [other for other, cell in kinds.items()
                if other not in withdrawn and cell['footprint'] == kinds[name]['footprint']]
        if same:
            found[name] = min(same, key=lambda other: (kinds[other]['area'], other))
    return found


# LEF, layer RC and extraction rules

def lef_without(path, names):
    text = path.read_text()
    for name in names:
        block = re.compile(rf'^MACRO\s+{re.escape(name)}\s*\n.*?^END\s+{re.escape(name)}\s*\n\n?', re.S | re.M)
        text, count = block.subn('', text)
        if count != 1:
            raise KitError(f'{path}: MACRO {name} found {count} times')
    return text


def routing_layers(tech_lef):
    """Routing layer names in order, numbered from 1 as the extraction rules count them."""
    layers = []
    for match in re.finditer(r'^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1', tech_lef.read_text(), re.S | re.M):
        if re.search(r'^\s*TYPE\s+ROUTING\s*;', match.group(2), re.M):
            layers.append(match.group(1))
    if not layers:
        raise KitError(f'{tech_lef}: no routing layers')
    return {name: number for number, name in enumerate(layers, 1)}


def scale_number(text, factor):
    return format(float(text) * factor, '.6g')


def scaled_setrc(path, layers, factor):
    lines = path.read_text().splitlines(keepends=True)
    changed = {}
    output = []
    for line in lines:
        layer = re.match(r'\s*set_layer_rc\s+.*-layer\s+(\S+)', line)
        wire = re.match(r'\s*set_wire_rc\s', line)
        if (layer and layer.group(1) in layers) or wire:
            line, count = re.subn(r'(-capacitance\s+)(\S+)',
                                  lambda match: match.group(1) + scale_number(match.group(2), factor), line)
            if count != 1:
                raise KitError(f'{path}: no capacitance in: {line.strip()}')
            key = layer.group(1) if layer else 'wire'
            changed[key] = changed.get(key, 0) + 1
        output.append(line)
    missing = [name for name in layers if name not in changed]
    if missing:
        raise KitError(f'{path}: no set_layer_rc for {" ".join(missing)}')
    return ''.join(output), changed


def scaled_rules(path, numbers, factor):
    """Coupling and ground columns of every capacitance table of the given metal levels."""
    table = re.compile(r'^Metal\s+(\d+)\s+(OVER|UNDER|DIAGUNDER)\b')
    row = re.compile(r'^(\s*)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*)$')
    output = []
    changed = {number: 0 for number in numbers}
    scaling = False
    for line in path.read_text().splitlines(keepends=True):
        header = table.match(line)
        if header:
            level = int(header.group(1))
            scaling = level in numbers
        elif line.startswith(('Metal', 'END DensityModel')):
            scaling = False
        elif scaling and not line.startswith(('DIST', 'END', 'WIDTH')):
            match = row.match(line.rstrip('\n'))
            if match:
                parts = list(match.groups())
                parts[3] = scale_number(parts[3], factor)
                parts[5] = scale_number(parts[5], factor)
                line = ''.join(parts) + '\n'
                if float(match.group(4)) or float(match.group(6)):
                    changed[level] += 1
        output.append(line)
    missing = [number for number, count in changed.items() if count == 0]
    if missing:
        raise KitError(f'{path}: no capacitance table for metal level {" ".join(map(str, missing))}')
    return ''.join(output), changed


# Platform settings

def platform_settings(path):
    """Each make variable that the platform config assigns, with its value."""
    settings = []
    text = path.read_text().replace('\\\n', ' ')
    for line in text.splitlines():
        match = re.match(r'\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*([:?+]?=)\s*(.*)$', line)
        if match:
            settings.append((match.group(1), match.group(2), ' '.join(match.group(3).split())))
    return settings


def overrides(config, withdrawn, substitute):
    lines = []
    for name, operator, value in platform_settings(config):
        named = [cell for cell in withdrawn if re.search(rf'(?<![\w]){cell}(?![\w])', value)]
        if not named:
            continue
        if name == 'DONT_USE_CELLS':
            continue
        missing = [cell for cell in named if cell not in substitute]
        if missing:
            raise KitError(f'{config}: {name} names {" ".join(missing)}, which has no remaining cell of its footprint')
        for cell in named:
            value = re.sub(rf'(?<![\w]){cell}(?![\w])', substitute[cell], value)
        print(f'override {name} = {value} (stock: {" ".join(named)})')
        lines.append(f'override export {name} = {value}')
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', action='append', required=True, metavar='CORNER=FILE')
    parser.add_argument('--lef', type=Path, required=True)
    parser.add_argument('--tech-lef', type=Path, required=True)
    parser.add_argument('--setrc', type=Path, required=True)
    parser.add_argument('--rules', type=Path, required=True)
    parser.add_argument('--config', type=Path, required=True)
    parser.add_argument('--layers', nargs='+', required=True)
    parser.add_argument('--factor', type=float, required=True)
    parser.add_argument('--expect', nargs='+', required=True)
    parser.add_argument('--out', type=Path, required=True)
    args = parser.parse_args()

    try:
        # withdrawn.txt is written last and marks a complete update
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / 'withdrawn.txt').unlink(missing_ok=True)

        # Withdrawn cells, by rule, in every corner
        libraries = {}
        withdrawn = None
        for item in args.liberty:
            corner, _, path = item.partition('=')
            liberty = Liberty(Path(path))
            kinds = classify(liberty)
            found = withdrawn_of(kinds)
            print(f'{corner}: withdrawn by rule: {" ".join(found) or "none"}')
            if withdrawn is not None and found != withdrawn:
                raise KitError(f'{path}: withdraws {" ".join(found)}, other corners {" ".join(withdrawn)}')
            withdrawn = found
            libraries[corner] = (liberty, kinds)
        missing = sorted(set(args.expect) - set(withdrawn))
        extra = sorted(set(withdrawn) - set(args.expect))
        if missing:
            raise KitError(f'withdrawn cell not found by rule in the Liberty: {" ".join(missing)}')
        if extra:
            raise KitError(f'the rule withdraws cells that the update does not list: {" ".join(extra)}')

        (args.out / 'lib').mkdir(exist_ok=True)
        (args.out / 'lef').mkdir(exist_ok=True)
        (args.out / 'rcx').mkdir(exist_ok=True)

        # Liberty without the withdrawn cells, and the withdrawn cells alone
        for corner, (liberty, kinds) in libraries.items():
            updated = args.out / 'lib' / liberty.path.name
            updated.write_text(liberty.without(withdrawn))
            check = Liberty(updated)
            if set(check.cells) & set(withdrawn) or len(check.cells) != len(liberty.cells) - len(withdrawn):
                raise KitError(f'{updated}: withdrawn cells left in the written Liberty')
            (args.out / 'lib' / f'sg13g2_withdrawn_{corner}.lib').write_text(
                liberty.only(withdrawn, f'sg13g2_withdrawn_{corner}'))
            print(f'{corner}: {len(check.cells)} of {len(liberty.cells)} cells in {updated}')

        (args.out / 'lef' / args.lef.name).write_text(lef_without(args.lef, withdrawn))

        # Capacitance of Metal2 to Metal5
        text, changed = scaled_setrc(args.setrc, args.layers, args.factor)
        (args.out / 'setRC.tcl').write_text(text)
        print(f'layer RC: capacitance x {args.factor} on {" ".join(sorted(changed))}')
        numbers = routing_layers(args.tech_lef)
        unknown = [name for name in args.layers if name not in numbers]
        if unknown:
            raise KitError(f'{args.tech_lef}: no routing layer {" ".join(unknown)}')
        text, changed = scaled_rules(args.rules, [numbers[name] for name in args.layers], args.factor)
        (args.out / 'rcx' / args.rules.name).write_text(text)
        print('extraction rules: coupling and ground capacitance x {} on {}'.format(
            args.factor, ', '.join(f'{name} ({changed[numbers[name]]} rows)' for name in args.layers)))

        # Stock settings that name a withdrawn cell
        _, kinds = next(iter(libraries.values()))
        swaps = substitutes(kinds, withdrawn)
        for cell, other in sorted(swaps.items()):
            print(f'substitute: {cell} -> {other}')
        lines = overrides(args.config, withdrawn, swaps)
        lines.append(f'export DONT_USE_CELLS += {" ".join(withdrawn)}')
        (args.out / 'platform.mk').write_text('\n'.join(lines) + '\n')
        (args.out / 'substitutes.txt').write_text(''.join(f'{cell} {swaps[cell]}\n' for cell in sorted(swaps)))
        (args.out / 'withdrawn.txt').write_text('\n'.join(withdrawn) + '\n')
    except (KitError, OSError) as error:
        print(f'KIT UPDATE FAIL: {error}')
        return 1
    print(f'KIT UPDATE PASS: {len(withdrawn)} cells withdrawn, written to {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
