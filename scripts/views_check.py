#!/usr/bin/env python3
"""Read-back checks of the block's hand-off views."""
import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
BLOCKED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"

# Setup and hold are written by the same timer from the same database and
# parasitics, so they agree with flat timing to the Liberty's printed 10 fs on
# data inputs. The two reset inputs, whose recovery checks reach every register
# through trees of their own, read 1.2 ps apart at slow in the release run of
# b83d11e, so setup and hold are held to 2 ps. A
# clock-to-output arc is the port driver's own table shifted to the flat delay at
# the block's internal load, and the chip looks it up at a lumped load, while
# flat timing reduces the RC network of the port net. That differed by up to
# 1.1 ps on the release database, and longer port nets after an ECO may add some.
SETUP_HOLD_PS = 2.0
OUTPUT_PS = 5.0


def fail(message):
    print(f"VIEWS FAIL: {message}")
    return 1


def ports(netlist):
    """Ports of the netlist's top module as (direction, name, msb, lsb)."""
    found = []
    text = Path(netlist).read_text()
    header = re.search(r"^module\s+waterfall_tdm\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        raise SystemExit(f"VIEWS FAIL: no module waterfall_tdm in {netlist}")
    for line in header.group(2).splitlines():
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);", line)
        if match:
            direction, msb, lsb, name = match.groups()
            found.append((direction, name, None if msb is None else int(msb), None if lsb is None else int(lsb)))
    if not found:
        raise SystemExit(f"VIEWS FAIL: no port declarations in {netlist}")
    return found


def bits(netlist):
    names = {}
    for direction, name, msb, lsb in ports(netlist):
        if msb is None:
            names[name] = direction
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                names[f"{name}[{bit}]"] = direction
    return names


def die_size():
    for line in (ROOT / "flow" / "config.mk").read_text().splitlines():
        match = re.match(r"export\s+DIE_AREA\s*\??=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            x0, y0, x1, y1 = map(float, match.groups())
            return x1 - x0, y1 - y0
    raise SystemExit("VIEWS FAIL: flow/config.mk sets no DIE_AREA")


def expected_edge(name):
    if re.match(r"(ch_data|ch_valid|ch_tp)\[", name):
        return "west"
    if name.startswith("frame_"):
        return "east"
    if re.match(r"(fc_|sc_data|throttle)", name):
        return "north"
    return "south"


def read_lef(path):
    """SIZE, ORIGIN, pins {name: {use, direction, shapes}} and obstruction shapes."""
    size = origin = None
    pins = {}
    obstructions = []
    pin = None
    in_obs = False
    layer = None
    for raw in Path(path).read_text().splitlines():
        line = raw.strip()
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"use": "SIGNAL", "direction": None, "shapes": []})
            layer = None
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in pins:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
            layer = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) < 5:
                raise SystemExit(f"VIEWS FAIL: {path}: unread line '{line}'")
            box = tuple(map(float, words[1:5]))
            if pin is not None:
                pin["shapes"].append((layer, box))
            elif in_obs:
                obstructions.append((layer, box))
            else:
                raise SystemExit(f"VIEWS FAIL: {path}: shape outside a pin or OBS '{line}'")
        elif words[0] in ("POLYGON", "VIA"):
            raise SystemExit(f"VIEWS FAIL: {path}: unread shape '{line}'")
    return size, origin, pins, obstructions


def check_lef(args):
    size, origin, pins, obstructions = read_lef(args.lef)
    netlist = bits(args.netlist)
    width, height = die_size()
    faults = 0
    near = 1e-6

    if size is None or abs(size[0] - width) > near or abs(size[1] - height) > near:
        faults += fail(f"outline {size}, not the die {width:.2f} x {height:.2f} um")
    if origin not in (None, (0.0, 0.0)):
        faults += fail(f"origin {origin}, not 0 0")

    # Pins against the netlist's ports
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(netlist) - set(signals)):
        faults += fail(f"port {name} has no pin")
    for name in sorted(set(signals) - set(netlist)):
        faults += fail(f"pin {name} is no port of the netlist")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins or pins[name]["use"] != use:
            faults += fail(f"no supply pin {name} of use {use}")

    # Signal pins on their edge and layers
    counts = {}
    for name, pin in sorted(signals.items()):
        if not pin["shapes"]:
            faults += fail(f"pin {name} has no shape")
            continue
        edge = expected_edge(name)
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                faults += fail(f"pin {name} on {layer}")
            touches = {"west": x0 <= near, "east": x1 >= width - near,
                       "north": y1 >= height - near, "south": y0 <= near}
            sides = [side for side, hit in touches.items() if hit] or ["no"]
            if not touches[edge]:
                faults += fail(f"pin {name} at ({x0:.2f}, {y0:.2f}) is on the {'/'.join(sides)} edge, not {edge}")
            counts.setdefault(sides[0], {}).setdefault(layer, 0)
            counts[sides[0]][layer] += 1

    # Supply pins on TopMetal1 only
    for name in ("VDD", "VSS"):
        layers = sorted({layer for layer, _ in pins.get(name, {"shapes": []})["shapes"]})
        if layers != [SUPPLY_LAYER]:
            faults += fail(f"supply pin {name} on {', '.join(layers) or 'no layer'}, not {SUPPLY_LAYER} alone")
        else:
            print(f"VIEWS NOTE: {name} has {len(pins[name]['shapes'])} {SUPPLY_LAYER} shapes")

    # Every layer below TopMetal2 blocked over the outline, TopMetal2 free
    for name, pin in pins.items():
        if any(layer == CHIP_LAYER for layer, _ in pin["shapes"]):
            faults += fail(f"pin {name} has a shape on {CHIP_LAYER}")
    if any(layer == CHIP_LAYER for layer, _ in obstructions):
        faults += fail(f"the abstract blocks {CHIP_LAYER}")
    for layer in BLOCKED_LAYERS:
        if not any(found == layer and box[0] <= near and box[1] <= near and box[2] >= width - near
                   and box[3] >= height - near for found, box in obstructions):
            faults += fail(f"{layer} is not blocked over the whole outline")
    for layer in sorted({layer for layer, _ in obstructions} - set(BLOCKED_LAYERS)):
        faults += fail(f"obstruction on {layer}")

    for edge in ("west", "east", "north", "south", "no"):
        layers = counts.get(edge, {})
        if edge == "no" and not layers:
            continue
        detail = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
        print(f"VIEWS NOTE: {edge} edge {sum(layers.values())} pins ({detail or 'none'})")
    if faults:
        print(f"VIEWS LEF FAILED: {faults} faults in {args.lef}")
        return 1
    print(f"VIEWS LEF PASSED: {len(signals)} signal pins on their edges, supplies on {SUPPLY_LAYER}, "
          f"outline {width:.2f} x {height:.2f} um, {CHIP_LAYER} free")
    return 0


def write_wrapper(args):
    declared = ports(args.netlist)
    names = [name for _, name, _, _ in declared]
    lines = [f"module views_top ({', '.join(names)});"]
    for direction, name, msb, lsb in declared:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines += [f"  waterfall_tdm u_block ({connections});", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    return 0


def read_arcs(path):
    arcs = {}
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or rows[-1]["kind"] != "end":
        raise SystemExit(f"VIEWS FAIL: {path} is empty or cut short")
    for row in rows[:-1]:
        key = (row["kind"], row["port"], row["clock"], row["edge"])
        arcs[key] = float(row["ns"])
    return arcs


def late(key):
    """The model's arc for a flat one: an output's early arrival has only the late arc."""
    return ("late",) + key[1:] if key[0] == "early" else key


def insertion(liberty):
    """Min and max clock-tree paths of each clock pin of the model, in ns."""
    text = Path(liberty).read_text()
    found = {}
    for pin, body in re.findall(r'pin\("(\w+)"\)\s*\{\s*direction\s*:\s*input;\s*clock\s*:\s*true;(.*?)\n    \}', text, re.S):
        for kind, values in re.findall(r"timing_type\s*:\s*(min|max)_clock_tree_path;(.*?)\n      \}", body, re.S):
            numbers = [float(value) for value in re.findall(r'values\("([-\d.]+)"\)', values)]
            if numbers:
                found.setdefault(pin, {})[kind] = (min(numbers), max(numbers))
    return found


def check_arcs(args):
    flat = read_arcs(args.flat)
    model = read_arcs(args.model)
    faults = 0
    worst = {}
    for key in sorted(set(flat) | set(model)):
        kind, port, clock, edge = key
        if kind == "early":
            continue
        if key not in model:
            faults += fail(f"{args.corner}: flat {kind} of {port} to {clock} ({edge}) is missing in the model")
            continue
        if key not in flat:
            faults += fail(f"{args.corner}: model {kind} of {port} to {clock} ({edge}) has no flat path")
            continue
        difference = 1000.0 * (model[key] - flat[key])
        allowed = SETUP_HOLD_PS if kind in ("setup", "hold") else OUTPUT_PS
        if abs(difference) > allowed:
            faults += fail(f"{args.corner}: {kind} of {port} to {clock} ({edge}) is {model[key]:.3f} ns in the model "
                           f"and {flat[key]:.3f} ns flat, {difference:+.1f} ps over {allowed:.1f}")
        if abs(difference) > abs(worst.get(kind, (0.0, None))[0]):
            worst[kind] = (difference, key)
    for kind in ("setup", "hold", "late"):
        count = sum(1 for key in flat if key[0] == kind)
        difference, key = worst.get(kind, (0.0, None))
        where = f" at {key[1]} to {key[2]}" if key else ""
        print(f"VIEWS NOTE: {args.corner} {kind}: {count} arcs, largest difference {difference:+.2f} ps{where}")

    # Range of the arcs, as the chip will see them
    for kind in ("setup", "hold", "late"):
        for clock in sorted({key[2] for key in model if key[0] == kind}):
            values = [value for key, value in model.items() if key[0] == kind and key[2] == clock]
            print(f"VIEWS NOTE: {args.corner} {kind} to {clock}: {min(values):.3f} to {max(values):.3f} ns")

    # The model has one clock-to-output arc, the late one, which the chip also takes for hold.
    gaps = [(abs(model[late(key)] - value), key) for key, value in flat.items()
            if key[0] == "early" and late(key) in model]
    if gaps:
        gap, key = max(gaps)
        print(f"VIEWS NOTE: {args.corner} output arcs differ from the flat early arrival by up to "
              f"{1000.0 * gap:.1f} ps (at {key[1]} to {key[2]})")

    # What the SDC's derates add to flat timing, which the model leaves to the chip
    if args.ocv:
        shifts = {}
        for key, value in read_arcs(args.ocv).items():
            if late(key) in model:
                shifts.setdefault(key[0], []).append(value - model[late(key)])
        for kind in ("setup", "hold", "late", "early"):
            if kind in shifts:
                print(f"VIEWS NOTE: {args.corner} with the SDC's derates, flat {kind} is "
                      f"{min(shifts[kind]):+.3f} to {max(shifts[kind]):+.3f} ns off the model")

    # Every output has its arc, and the inputs without one are named
    netlist = bits(args.netlist)
    timed = {key[1] for key in flat}
    for name, direction in sorted(netlist.items()):
        if direction == "output" and name not in timed:
            faults += fail(f"{args.corner}: output {name} has no clock-to-output path")
    untimed = sorted(name for name, direction in netlist.items() if direction == "input" and name not in timed)
    print(f"VIEWS NOTE: {args.corner} inputs without a check (clocks, case analysis): {', '.join(untimed) or 'none'}")

    clocks = insertion(args.liberty)
    if not clocks:
        faults += fail(f"{args.corner}: the model gives no clock-tree path")
    for pin, kinds in sorted(clocks.items()):
        if "min" not in kinds or "max" not in kinds:
            faults += fail(f"{args.corner}: clock {pin} lacks a min or max clock-tree path")
            continue
        print(f"VIEWS NOTE: {args.corner} clock {pin} insertion {kinds['min'][0]:.3f} to {kinds['max'][1]:.3f} ns")

    if faults:
        print(f"VIEWS ARCS FAILED: {faults} faults at {args.corner}")
        return 1
    print(f"VIEWS ARCS PASSED: {args.corner}, setup and hold within {SETUP_HOLD_PS:.0f} ps, outputs within "
          f"{OUTPUT_PS:.0f} ps of flat timing")
    return 0


def check_source(args):
    report = json.loads(Path(args.report).read_text())
    with open(args.odb, "rb") as database:
        digest = hashlib.file_digest(database, "sha256").hexdigest()
    extracted = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".odb")}
    if not extracted:
        return fail(f"{args.report} names no database")
    if digest not in extracted.values():
        return fail(f"the parasitics in {args.report} are of {', '.join(extracted)}, not of {args.odb}")
    if report.get("checks", {}).get("parasitics", {}).get("status") != "pass":
        return fail(f"{args.report} has no passed parasitics check")
    print(f"VIEWS SOURCE PASSED: the parasitics are of {args.odb}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("netlist")
    lef.set_defaults(run=check_lef)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("out")
    wrapper.set_defaults(run=write_wrapper)
    arcs = commands.add_parser("arcs")
    arcs.add_argument("corner")
    arcs.add_argument("flat")
    arcs.add_argument("model")
    arcs.add_argument("liberty")
    arcs.add_argument("netlist")
    arcs.add_argument("--ocv")
    arcs.set_defaults(run=check_arcs)
    source = commands.add_parser("source")
    source.add_argument("odb")
    source.add_argument("report")
    source.set_defaults(run=check_source)
    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
