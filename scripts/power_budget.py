#!/usr/bin/env python3
"""Split the workload power of a routed database into a budget by function and unit."""

# Synthesized gates carry no hierarchy, so a combinational cell goes to the unit of
# whatever its output reaches first through other combinational cells: registers,
# clock gate enables, SRAM inputs or output ports. A cell that reaches several units
# is split equally among them. A cell that reaches only the frame data registers and
# has window entry registers among the first registers behind it is crossbar logic.

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CLOCK_GATE = "sg13g2_slgcp_1"
CYCLES_PER_CROSSING = 3
PACKET_HALFWORDS = 7  # header and at most six hits

# Trunk runs are named by side (clock_west_*, clock_north_east_run_*), not clock_trunk*;
# split and copy buffers, gate roots and leaves belong to the tree below the taps.
TRUNK = re.compile(r"clock_(?!split_|copy_|gate_root_|leaf_|lone_)")
FRAME_DATA = re.compile(r"u_frame_sched\.frame_data\[")
WINDOW_ENTRY = re.compile(r"g_channel\[\d+\]\.u_window\.g_entry\[")
UNIT_PATTERNS = [(unit, re.compile(pattern)) for unit, pattern in [
    ("reset synchronizers", r"(.*\.)?u_\w*reset\."),
    ("zs_unit", r"g_channel\[\d+\]\.u_zs\."),
    ("staging FIFO", r"g_channel\[\d+\]\.u_buffer\.g_entry\["),
    ("elastic_buffer controller", r"g_channel\[\d+\]\.u_buffer\."),
    ("skid FIFO", r"g_channel\[\d+\]\.u_window\.g_skid\["),
    ("align_window", r"g_channel\[\d+\]\.u_window\."),
    ("packer", r"u_packer\."),
    ("xbar", r"u_xbar\."),
    ("frame_sched", r"u_frame_sched\."),
    ("ring_regs", r"u_ring_regs\."),
    ("ring_cdc", r"u_ring_cdc\."),
]]
OTHER = "ports and other"
UNITS = ["zs_unit", "elastic_buffer controller", "staging FIFO", "skid FIFO", "align_window", "packer",
         "xbar", "frame_sched", "ring_regs", "ring_cdc", "reset synchronizers", OTHER]
GROUPS = {"sequential", "clock", "combinational", "macro"}


class InputError(Exception):
    pass


def unit_of(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return OTHER


def read_lines(path):
    with open(path) as handle:
        text = handle.read()
    if not text:
        raise InputError(f"{path} is empty")
    if not text.endswith("\n"):
        raise InputError(f"{path}: the last line is cut off")
    return text.splitlines()


# Power table
def read_groups(path):
    groups = {}
    lines = read_lines(path)
    if "SCRIPT FINISHED" not in lines:
        raise InputError(f"{path}: the run did not finish")
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            if fields[1] == "clock" or fields[2] not in groups:
                groups[fields[2]] = fields[1]
    return groups


def read_power(path, groups_path):
    lines = read_lines(path)
    header = lines[0].split("\t") if lines else []
    columns = ["instance", "cell", "group", "internal_w", "switching_w", "leakage_w", "total_w"]
    if header == columns[:2] + columns[3:]:
        if not groups_path:
            raise InputError(f"{path} has no group column; give --groups")
        groups = read_groups(groups_path)
    elif header != columns:
        raise InputError(f"{path}: unexpected header {header}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
        name, cell = fields[:2]
        try:
            values = [float(value) for value in fields[-4:]]
        except ValueError:
            values = [math.nan]
        if not all(math.isfinite(value) for value in values):
            raise InputError(f"{path}:{number}: a power value is not a number")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise InputError(f"{path}:{number}: total_w is not the sum of its parts")
        if len(header) == len(columns):
            group = fields[2]
        elif cell.startswith("RM_IHPSG13_"):
            # Sign-off lists the SRAMs among the registers.
            group = "macro"
        else:
            group = groups.get(name, "combinational")
        if group not in GROUPS:
            raise InputError(f"{path}:{number}: unknown group {group}")
        if name in power:
            raise InputError(f"{path}:{number}: {name} appears twice")
        power[name] = (cell, group, internal, switching, leakage)
    if not power:
        raise InputError(f"{path}: no instances")
    return power


# Netlist
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"\bendmodule\s*$", text):
        raise InputError(f"{path}: no endmodule at the end")
    instance = re.compile(r"([A-Za-z]\w*)\s+(\\\S+|[^\s(]+)\s*\((.*)\)", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)", re.S)
    instances = {}
    outputs = set()
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "wire", "input", "endmodule")):
            continue
        if statement.startswith("output"):
            match = re.match(r"output\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
            high, low, port = match.groups()
            if high is None:
                outputs.add(port)
            else:
                outputs.update(f"{port}[{bit}]" for bit in range(int(low), int(high) + 1))
            continue
        if statement.startswith("assign"):
            target, source = (plain(side) for side in statement[6:].split("="))
            aliases[source] = target
            continue
        match = instance.fullmatch(statement)
        if not match:
            raise InputError(f"{path}: cannot read '{statement[:80]}'")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                pins[pin] = [plain(bit) for bit in net[1:-1].split(",")]
            elif net:
                pins[pin] = [plain(net)]
        instances[plain(name)] = (cell, pins)
    ports = outputs | {net for net, port in aliases.items() if port in outputs}
    return instances, ports


def connect(instances):
    drivers = {}
    loads = defaultdict(list)
    for name, (_, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def output_nets(instances, name):
    return [net for pin, nets in instances[name][1].items() if pin in OUTPUT_PINS for net in nets]


# Clock nets, activity, bench log
def read_clock_nets(path, power):
    lines = read_lines(path)
    header = ["net", "driver", "register_pins", "register_pin_f", "pin_f", "wire_f"]
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}: missing or unexpected header")
    clock_nets = {}
    for number, line in enumerate(lines[1:], 2):
        try:
            net, driver, registers, register_cap, pin_cap, wire_cap = line.split("\t")
            registers = int(registers)
            register_cap, load = float(register_cap), float(pin_cap) + float(wire_cap)
        except ValueError:
            raise InputError(f"{path}:{number}: malformed line") from None
        if driver not in power:
            raise InputError(f"{path}:{number}: driver {driver} is not in the power table")
        if registers and power[driver][1] != "clock":
            raise InputError(f"{path}:{number}: {driver} drives clock pins but is not a clock cell")
        clock_nets[driver] = (net, registers, register_cap / load if load > 0 else 0.0)
    return clock_nets


def register_shares(clock_nets, power, loads):
    share = {}
    for driver, (net, registers, fraction) in clock_nets.items():
        flops = sum(1 for load, pin in loads[net] if pin == "CLK" and power[load][1] == "sequential")
        if flops == registers:
            share[driver] = fraction
        elif flops == 0:
            # Liberty makes the SRAM clock pins register clocks too; they stay with their buffer.
            share[driver] = 0.0
        else:
            raise InputError(f"{net}: {registers} register clock pins in the table, "
                             f"{flops} in the netlist")
    return share


def read_activity(path):
    activity = {}
    line_format = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for line in read_lines(path):
        match = line_format.fullmatch(line)
        if match:
            pin = match.group(1).replace("\\[", "[").replace("\\]", "]")
            activity[pin] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError(f"{path}: no pin activities")
    return activity


def read_bench(path):
    with open(path) as handle:
        text = handle.read()
    patterns = {
        "period_ns": r"\bclk ([\d.]+) ns",
        "cycles": r"FIGURE cycles (\d+)",
        "drain": r"FIGURE drain_halfwords_per_bx ([\d.]+)",
        "backlog": r"backlog window (\d+) crossings",
        "packets": r"(\d+) packets",
    }
    figures = {}
    for key, pattern in patterns.items():
        match = re.search(pattern, text)
        if not match:
            raise InputError(f"{path}: no '{pattern}'")
        figures[key] = float(match.group(1))
    if "BENCH PASS" not in text:
        raise InputError(f"{path}: the bench did not pass")
    return figures


# Combinational attribution
def attribute_logic(instances, power, ports, drivers, loads):
    logic = [name for name in instances
             if power[name][1] == "combinational" and output_nets(instances, name)]
    is_logic = set(logic)

    def endpoint(name):
        cell, group = power[name][:2]
        if FRAME_DATA.match(name):
            return "frame data"
        if group in ("sequential", "macro") or cell == CLOCK_GATE:
            return unit_of(name)
        return None

    fanout = {}
    for name in logic:
        fanout[name] = [load for net in output_nets(instances, name) for load, _ in loads[net]]
    pending = Counter(load for name in logic for load in fanout[name] if load in is_logic)
    order = [name for name in logic if not pending[name]]
    for name in order:
        for load in fanout[name]:
            if load in is_logic:
                pending[load] -= 1
                if not pending[load]:
                    order.append(load)
    if len(order) != len(logic):
        raise InputError(f"{len(logic) - len(order)} combinational cells sit in loops")

    # Sources behind, forward
    behind = {}
    for name in order:
        sources = set()
        for pin, nets in instances[name][1].items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                source = drivers.get(net)
                if source in is_logic:
                    sources |= behind[source]
                elif source and power[source][1] == "sequential" and WINDOW_ENTRY.match(source):
                    sources.add("window")
                elif source and power[source][1] == "sequential" and source.startswith("u_packer."):
                    sources.add("packer")
                else:
                    sources.add("other")
        behind[name] = frozenset(sources)

    # Units reached, backward
    reached = {}
    stray = set()
    for name in reversed(order):
        units = set()
        for net in output_nets(instances, name):
            if net in ports:
                units.add(OTHER)
            for load, _ in loads[net]:
                if load in is_logic:
                    units |= reached[load]
                elif endpoint(load):
                    units.add(endpoint(load))
                elif power[load][1] != "combinational":
                    stray.add(load)
        reached[name] = frozenset(units)
    if stray:
        raise InputError(f"logic feeds {len(stray)} clock cells other than gates, such as {min(stray)}")

    split = defaultdict(float)
    unplaced = []
    frame_only = Counter()
    for name in logic:
        watts = power[name][2] + power[name][3]
        units = set(reached[name])
        if not units:
            unplaced.append(watts)
            continue
        if units == {"frame data"}:
            if "window" in behind[name] or behind[name] == {"packer"}:
                units = {"xbar"}
            else:
                frame_only["all"] += watts
        units = {"frame_sched" if unit == "frame data" else unit for unit in units}
        for unit in units:
            split[unit] += watts / len(units)
    return split, unplaced, frame_only


# Clock gating
def clock_source(instances, drivers, net):
    """Port at the root of a clock net, and the first clock gate on the way there."""
    gate = None
    while net in drivers:
        name = drivers[net]
        cell, pins = instances[name]
        if cell == CLOCK_GATE:
            gate = gate or name
            net = pins["CLK"][0]
        elif "A" in pins and len(pins) == 2:
            net = pins["A"][0]
        else:
            return None, gate
    return net, gate


def gating(instances, power, drivers, activity):
    gates = {name: clock_source(instances, drivers, pins["CLK"][0])[0]
             for name, (cell, pins) in instances.items() if cell == CLOCK_GATE}
    behind = Counter()
    domain = Counter()
    gated = Counter()
    for name, (cell, pins) in instances.items():
        if power[name][1] != "sequential":
            continue
        root, gate = clock_source(instances, drivers, pins["CLK"][0])
        domain[root] += 1
        if gate:
            gated[root] += 1
            behind[gate] += 1
    groups = {}
    for gate, root in gates.items():
        if f"{gate}.GATE" not in activity:
            raise InputError(f"no activity for {gate}.GATE")
        group = re.sub(r"\[\d+\]", "[*]", re.sub(r"\.u_cell\w*$", "", gate))
        entry = groups.setdefault(group, {"clock": root, "gates": 0, "registers": 0, "duties": []})
        entry["gates"] += 1
        entry["registers"] += behind[gate]
        entry["duties"].append(activity[f"{gate}.GATE"][1])
    return domain, gated, groups


# Output
class Report:
    def __init__(self, rst):
        self.rst = rst
        self.lines = []

    def heading(self, text):
        mark = "-" if self.rst else "="
        self.lines += ["", text, mark * len(text), ""]

    def paragraph(self, text):
        words, line = text.split(), ""
        for word in words:
            if line and len(line) + len(word) > 88:
                self.lines.append(line)
                line = ""
            line = f"{line} {word}" if line else word
        self.lines += [line, ""]

    def name(self, text):
        return f"``{text}``" if self.rst else text

    def table(self, header, rows):
        cells = [header] + [[str(cell) for cell in row] for row in rows]
        widths = [max(len(row[column]) for row in cells) for column in range(len(header))]

        def line(row):
            parts = [cell.rjust(width) for cell, width in zip(row, widths)]
            parts[0] = row[0].ljust(widths[0])
            return "  ".join(parts).rstrip()

        rule = "  ".join(("=" if self.rst else "-") * width for width in widths)
        if self.rst:
            self.lines += [rule, line(header), rule] + [line(row) for row in cells[1:]] + [rule, ""]
        else:
            self.lines += [line(header), rule] + [line(row) for row in cells[1:]] + [""]

    def text(self):
        return "\n".join(self.lines).strip() + "\n"


def mw(watts):
    return f"{watts * 1e3:.2f}"


def build(report, options, budget, units, details, gate_data, srams, bench):
    total = budget["total"]
    name = report.name

    def share(watts):
        return f"{100 * watts / total:.1f}%"

    report.heading("Workload power budget")
    report.lines += [f"Power table: {name(options.power)}", ""]
    report.paragraph("Typical corner with the workload's activity. Each line holds internal and "
                     "switching power; leakage has a line of its own.")
    rst_labels = {"trunk": "Clock trunk and taps", "tree": "Clock tree buffers",
                  "gates": "Clock gates", "pins": "Flop clock pins"}
    rows = []
    for label, key in [("SRAM macros (8)", "sram"), ("Clock network", "clock"),
                       ("  trunk and taps", "trunk"), ("  tree buffers", "tree"),
                       ("  clock gates", "gates"), ("  flop clock pins", "pins"),
                       ("Registers, internal", "register internal"),
                       ("Registers, output switching", "register outputs"),
                       ("Combinational logic", "logic"), ("Leakage", "leakage"), ("Total", "total")]:
        # A simple table drops leading blanks, so the clock lines say what they are part of.
        if report.rst:
            label = rst_labels.get(key, label)
        rows.append([label, mw(budget[key]), share(budget[key])])
    report.table(["Line", "mW", "Share"], rows)

    report.heading("Registers and logic by unit")
    rows = [[unit, count, mw(internal), mw(outputs), mw(logic), mw(internal + outputs + logic),
             share(internal + outputs + logic)]
            for unit, (count, internal, outputs, logic) in units.items()]
    report.table(["Unit", "Registers", "Internal", "Outputs", "Logic", "mW", "Share"], rows)
    unplaced, frame_only, kinds = details["unplaced"], details["frame_only"], details["kinds"]
    report.paragraph(
        "Logic goes to the unit of the registers, clock gate enables, SRAM inputs or output ports "
        "that its output reaches first through other logic, split equally where it reaches several "
        "units. Logic reaching only the frame data registers, with window entry registers behind it "
        "or only the packer's slot registers (the select decoding and its fan-out), is xbar. Buffers and inverters in the data path, such as the reset and scan enable trees, "
        f"count like any other cell. The reset synchronizers are every {name('reset_sync')} instance, "
        "including the two handshake resets in ring_cdc.")
    report.paragraph(
        f"Of {mw(budget['logic'])} mW of logic in {details['logic_cells']:,} cells, {len(unplaced):,} "
        f"cells with {mw(sum(unplaced))} mW ({100 * sum(unplaced) / budget['logic']:.2f}%) reach no "
        f"endpoint and are counted under '{OTHER}'. Other logic that reaches only the frame data "
        f"registers stays with frame_sched: {mw(frame_only['all'])} mW.")
    report.paragraph(
        f"Clock network: trunk and taps are the {kinds['trunk']} clock cells named {name('clock_*')} "
        f"other than {name('clock_split_*')}, {name('clock_copy_*')}, {name('clock_gate_root_*')}, {name('clock_lone_*')} and "
        f"{name('clock_leaf_*')}: {name('clock_root')}, the "
        f"trunk runs by side, {name('clock_tap_*')}, {name('clock_sram_*')}, {name('clock_ring*')} and "
        f"their {name('*_pad_*')} buffers. Tree buffers are the other {kinds['tree']:,} buffers and "
        f"inverters, and clock gates the {kinds['gates']} {CLOCK_GATE}. The switching power of each "
        "clock net is shared between pins and wire by capacitance, and the register clock pins' part "
        "makes up the flop clock pins line instead of the driver's.")

    domain, gated, groups = gate_data
    report.heading("Clock gating")
    report.paragraph(f"{gated['clk']:,} of the {domain['clk']:,} clk registers "
                     f"({100 * gated['clk'] / domain['clk']:.1f}%) take their clock from a clock gate; "
                     f"on ring_clk {gated['ring_clk']:,} of {domain['ring_clk']:,}. A gate copy counts "
                     "with the group of its gate, and the duty is the mean of the GATE pins in the "
                     "workload.")
    rows = [[name(group), entry["clock"], entry["gates"], entry["registers"],
             f"{sum(entry['duties']) / entry['gates']:.3f}"] for group, entry in sorted(groups.items())]
    report.table(["Gate group", "Clock", "Gates", "Registers", "GATE duty"], rows)

    report.heading("SRAM accesses")
    cycles = bench["cycles"]
    crossings = cycles / CYCLES_PER_CROSSING

    def sram_row(label, row):
        return [label, f"{row[0]:.3f}", f"{row[1]:.3f}"] + [f"{value:,.0f}" for value in row[2:]]

    totals = [sum(column) for column in zip(*(row for _, row in srams))]
    rows = [sram_row(name(sram), row) for sram, row in srams] + [sram_row("Total", totals)]
    report.table(["SRAM", "Writes/bx", "Reads/bx", "Writes", "Write runs", "Reads", "Read runs"], rows)
    writes, reads = totals[2], totals[4]
    low = bench["drain"] * bench["backlog"]
    high = bench["packets"] * PACKET_HALFWORDS
    if writes > 1.01 * totals[3] or reads > 1.01 * totals[5]:
        reading = ("so most runs last several cycles, the transitions undercount the accesses, "
                   "and the table uses the duty")
    else:
        reading = "so each access is a one-cycle pulse and the two readings agree"
    report.paragraph(
        f"Accesses are the enable duty (A_MEN with A_WEN, B_MEN with B_REN) times the {cycles:,.0f} "
        f"cycles of the run at {bench['period_ns']} ns ({crossings:,.1f} crossings), a cycle with the "
        f"enable high being one access. Half the transitions of an enable give its runs of "
        f"back-to-back accesses: {totals[3]:,.0f} runs for {writes:,.0f} writes and {totals[5]:,.0f} "
        f"runs for {reads:,.0f} reads, {reading}.")
    report.paragraph(
        f"The bench prints {bench['packets']:,.0f} packets, a drain of {bench['drain']:.3f} halfwords "
        f"per crossing over a backlog window of {bench['backlog']:,.0f} crossings, and {cycles:,.0f} "
        f"cycles. The frames therefore carried at least {low:,.0f} halfwords (the backlog window alone) "
        f"and at most {high:,.0f} (every packet a header and six hits). A write or read moves one or "
        f"two halfwords, so the stream needs between {low / 2:,.0f} and {high:,.0f} of each, "
        f"{low / 2 / crossings:.2f} to {high / crossings:.2f} per crossing. The run made "
        f"{writes:,.0f} writes and {reads:,.0f} reads ({writes / crossings:.2f} and "
        f"{reads / crossings:.2f} per crossing), which is "
        f"{'inside' if low / 2 <= min(writes, reads) and max(writes, reads) <= high else 'outside'} "
        f"that range. The write runs add up to {totals[3]:,.0f} against the {bench['packets']:,.0f} "
        f"packets. The bench prints no halfword total, so how many reads the stream needs, "
        f"and how many halfwords each read carried, cannot be settled from these figures.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", help="per-instance power table (tsv)")
    parser.add_argument("--groups", help="sign-off clocks.log, for a table without a group column")
    parser.add_argument("--clock-nets", help="clock-net table (default: POWER.clock_nets)")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--activity", required=True, help="pin activities of the workload run")
    parser.add_argument("--bench", required=True, help="log of the workload run")
    parser.add_argument("--rst", help="also write the tables as reStructuredText")
    options = parser.parse_args()

    try:
        power = read_power(options.power, options.groups)
        instances, ports = read_netlist(options.netlist)

        # Table against netlist
        missing = [name for name in instances if name not in power]
        if missing:
            raise InputError(f"{len(missing)} netlist instances have no power, such as {missing[0]}")
        wrong = [name for name, (cell, _) in instances.items() if power[name][0] != cell]
        if wrong:
            raise InputError(f"{wrong[0]} has another cell in the power table")
        extra = [name for name, row in power.items() if name not in instances and any(row[2:])]
        if extra:
            raise InputError(f"{extra[0]} has power but is not in the netlist")

        clock_nets = read_clock_nets(options.clock_nets or options.power + ".clock_nets", power)
        activity = read_activity(options.activity)
        bench = read_bench(options.bench)
        unlisted = [name for name, row in power.items()
                    if row[1] == "clock" and name not in clock_nets and output_nets(instances, name)]
        if unlisted:
            raise InputError(f"{len(unlisted)} clock cells have no clock-net line, "
                             f"such as {unlisted[0]}")

        drivers, loads = connect(instances)
        share = register_shares(clock_nets, power, loads)
        logic, unplaced, frame_only = attribute_logic(instances, power, ports, drivers, loads)
        gate_data = gating(instances, power, drivers, activity)

        # SRAM enables
        seconds = bench["cycles"] * bench["period_ns"] * 1e-9
        srams = []
        for name in sorted(name for name, row in power.items() if row[1] == "macro"):
            pins = {pin: activity.get(f"{name}.{pin}") for pin in ("A_MEN", "A_WEN", "B_MEN", "B_REN")}
            if None in pins.values():
                raise InputError(f"no enable activity for {name}")
            if pins["A_MEN"] != pins["A_WEN"] or pins["B_MEN"] != pins["B_REN"]:
                raise InputError(f"{name}: enables of one port differ")
            write_duty, read_duty = pins["A_MEN"][1], pins["B_MEN"][1]
            # per crossing, then writes, write runs, reads, read runs over the run
            srams.append((name, [write_duty * CYCLES_PER_CROSSING, read_duty * CYCLES_PER_CROSSING,
                                 write_duty * bench["cycles"], pins["A_MEN"][0] * seconds / 2,
                                 read_duty * bench["cycles"], pins["B_MEN"][0] * seconds / 2]))
    except OSError as error:
        print(f"power_budget: {error.filename}: {error.strerror}", file=sys.stderr)
        return 1
    except (InputError, UnicodeDecodeError, ValueError) as error:
        print(f"power_budget: {error}", file=sys.stderr)
        return 1

    # Budget lines
    budget = defaultdict(float)
    units = {unit: [0, 0.0, 0.0, logic.get(unit, 0.0)] for unit in UNITS}
    kinds = Counter()
    for name, (cell, group, internal, switching, leakage) in power.items():
        budget["total"] += internal + switching + leakage
        budget["leakage"] += leakage
        if group == "macro":
            budget["sram"] += internal + switching
        elif group == "sequential":
            unit = units[unit_of(name)]
            unit[0] += 1
            unit[1] += internal
            unit[2] += switching
            budget["register internal"] += internal
            budget["register outputs"] += switching
        elif group == "clock":
            pins = switching * share.get(name, 0.0)
            kind = "gates" if cell == CLOCK_GATE else "trunk" if TRUNK.match(name) else "tree"
            kinds[kind] += 1
            budget["pins"] += pins
            budget[kind] += internal + switching - pins
        else:
            budget["logic"] += internal + switching
    budget["clock"] = budget["trunk"] + budget["tree"] + budget["gates"] + budget["pins"]
    units[OTHER][3] += sum(unplaced)
    lines = ["sram", "clock", "register internal", "register outputs", "logic", "leakage"]
    if abs(sum(budget[line] for line in lines) - budget["total"]) > 1e-9:
        raise SystemExit("power_budget: the lines do not add up to the table's total")
    if abs(sum(unit[3] for unit in units.values()) - budget["logic"]) > 1e-9:
        raise SystemExit("power_budget: the units do not add up to the logic line")

    details = {"kinds": kinds, "unplaced": unplaced, "frame_only": frame_only,
               "logic_cells": sum(1 for row in power.values() if row[1] == "combinational")}

    report = Report(rst=False)
    build(report, options, budget, units, details, gate_data, srams, bench)
    sys.stdout.write(report.text())
    if options.rst:
        report = Report(rst=True)
        build(report, options, budget, units, details, gate_data, srams, bench)
        with open(options.rst, "w") as handle:
            handle.write(report.text())
    return 0


if __name__ == "__main__":
    sys.exit(main())
