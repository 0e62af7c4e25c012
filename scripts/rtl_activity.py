#!/usr/bin/env python3
"""Pin activities of a netlist's registers, clock gates and ports from a VCD of the RTL"""

import argparse
import re
import sys

REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])[a-z]*_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
TIES = {"sg13g2_tiehi": ("L_HI", 1.0), "sg13g2_tielo": ("L_LO", 0.0)}
INSTANCE = re.compile(r"\s*(sg13g2_\w+)\s+\\?([^\s(]+)")
INPUT = re.compile(r"\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate\w*|dly\w*)_\d+$")
CELL_TYPE = re.compile(r"\$_[A-Z0-9_]+_$")
ASYNC_SET = re.compile(r"\$_(DFFE?|DLATCH)_[NP][NP]1[NP]?_$")
GATE_CELL = re.compile(r"(.*)\.u_cell(_[a-z]+(?:_\d+)?)?$")
RANGE = re.compile(r"\[(-?\d+)(?::(-?\d+))?\]$")
BINARY = str.maketrans("xzXZ", "0000")

# Ports of the RTL clock_gate wrapper that drive the cell's pins
GATE_PINS = {"GATE": "enable", "GCLK": "gated_clk"}


def read_netlist(path):
    registers, gates, ties, ports = {}, {}, {}, []
    drivers, clocks = {}, {}
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            found = INPUT.match(line)
            if found:
                left, right, name = found.groups()
                if left is None:
                    ports.append(name)
                else:
                    low, high = sorted((int(left), int(right)))
                    ports.extend("%s[%d]" % (name, index) for index in range(low, high + 1))
                continue
            if not statement and not INSTANCE.match(line):
                continue
            statement += line
            if ";" not in line and "(" in statement:
                continue
            master, name = INSTANCE.match(statement).groups()
            pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(statement)}
            statement = ""
            if REGISTER.match(master):
                registers[name] = master
                clocks[name] = pins.get("CLK")
            elif CLOCK_GATE.match(master):
                gates[name] = master
            elif master in TIES:
                ties[name] = master
            for pin in OUTPUTS & pins.keys():
                drivers[pins[pin]] = (master, pins.get("A"))
    return registers, gates, ties, ports, free_running(clocks, drivers)


def free_running(clocks, drivers):
    """Registers whose clock reaches a port through buffers only, without a gate"""
    free = set()
    for name, net in clocks.items():
        while net in drivers and BUFFER.match(drivers[net][0]):
            net = drivers[net][1]
        if net and net not in drivers:
            free.add(name)
    return free


def netlist_pins(registers, gates, ports, free):
    """RTL bit behind each netlist pin, and whether the pin carries its inverse"""
    pins = {}
    for name, master in registers.items():
        bit = CELL_TYPE.sub("", name)
        # Synthesis builds a register that resets to 1 from a reset-to-0 cell with
        # inverters on D and Q when the cell has no set pin, so its Q is the RTL bit's
        # inverse.
        inverted = bool(ASYNC_SET.search(name)) and "bb" not in master
        pins[name + ".Q"] = (name, bit, inverted)
        # On a free-running clock D changes only at the edges and holds the next Q, so
        # it toggles as Q does. Behind a gate it follows the data, and the timer has it.
        if name in free:
            pins[name + ".D"] = (name, bit, inverted)
        if not re.sub(r"_\d+$", "", master).endswith("q"):
            pins[name + ".Q_N"] = (name, bit, not inverted)
    for name in gates:
        found = GATE_CELL.match(name)
        if found:
            for pin, port in GATE_PINS.items():
                pins[name + "." + pin] = (name, found.group(1) + "." + port, False)
    for bit in ports:
        pins[bit] = (bit, bit, False)
    return pins


def read_vcd(path, dut, wanted, end):
    """Toggles and time at 1 of each wanted bit, the DUT's signal names, and the end of the run"""
    prefix = dut + "."
    scopes, signals = [], set()
    slots = {}  # code -> [(bit position, bit name)]
    unit_ns = 1.0
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                scale = " ".join(words[1:]) if len(words) > 2 else next(dump)
                number = re.match(r"\s*(\d+)\s*([a-z]+)", scale)
                unit_ns = int(number.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[number.group(2)]
            elif words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                full = ".".join(scopes + [words[4]])
                if not full.startswith(prefix):
                    continue
                name, width, code = full[len(prefix):], int(words[2]), words[3]
                signals.add(name)
                declared = RANGE.match(words[5])
                if declared:
                    left = int(declared.group(1))
                    right = int(declared.group(2)) if declared.group(2) is not None else left
                    for position in range(width):
                        bit = "%s[%d]" % (name, right + position if left >= right else right - position)
                        if bit in wanted:
                            slots.setdefault(code, []).append((position, bit))
                if width == 1 and name in wanted:
                    slots.setdefault(code, []).append((0, name))
            elif words[0] == "$enddefinitions":
                break

        # A change counts once time has moved on, so that steps within one instant make
        # no transition, as in sign-off's counter
        value = dict.fromkeys(slots, 0)
        toggles = {code: [0] * (max(position for position, _ in bits) + 1) for code, bits in slots.items()}
        high = {code: [0.0] * len(counts) for code, counts in toggles.items()}
        since = {code: [0.0] * len(counts) for code, counts in toggles.items()}
        pending = {}
        now = 0.0

        def settle(time):
            for code, new in pending.items():
                counts, ones, start = toggles[code], high[code], since[code]
                new &= (1 << len(counts)) - 1
                old = value[code]
                changed = old ^ new
                while changed:
                    low = changed & -changed
                    changed ^= low
                    position = low.bit_length() - 1
                    if time > 0:
                        counts[position] += 1
                    if old & low:
                        ones[position] += time - start[position]
                    start[position] = time
                value[code] = new
            pending.clear()

        for line in dump:
            head = line[:1]
            if head == "#":
                time = int(line[1:]) * unit_ns
                if time != now:
                    settle(now)
                    now = time
            elif head in "01xzXZ":
                code = line[1:].strip()
                if code in value:
                    pending[code] = 1 if head == "1" else 0
            elif head in "bB":
                bits, code = line[1:].split()
                if code in value:
                    pending[code] = int(bits.translate(BINARY), 2)
        settle(now)

    end = end or now
    counted = {}
    for code, bits in slots.items():
        for position, bit in bits:
            ones = high[code][position]
            if value[code] >> position & 1:
                ones += end - since[code][position]
            counted[bit] = (toggles[code][position], ones)
    return counted, signals, end


def escape(name):
    return re.sub(r'([\[\]$"\\])', r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("netlist", help="Verilog netlist, or lines of master and instance name")
    parser.add_argument("output")
    parser.add_argument("--dut", default="waterfall_tdm_tb.dut")
    parser.add_argument("--end-ns", type=float, default=0.0, help="end of the run; the last dump time otherwise")
    parser.add_argument("--least", type=float, default=0.99, help="smallest share of registers matched")
    args = parser.parse_args()

    registers, gates, ties, ports, free = read_netlist(args.netlist)
    if not registers:
        sys.exit("rtl_activity: no registers in %s" % args.netlist)
    pins = netlist_pins(registers, gates, ports, free)
    counted, signals, end = read_vcd(args.vcd, args.dut, {bit for _, bit, _ in pins.values()}, args.end_ns)
    if end <= 0:
        sys.exit("rtl_activity: %s holds no time" % args.vcd)

    lines, covered = [], set()
    for name, (instance, bit, inverted) in sorted(pins.items()):
        if bit not in counted:
            continue
        toggles, ones = counted[bit]
        duty = 1.0 - ones / end if inverted else ones / end
        lines.append('set "::so::activity(%s)" {%g %g}\n' % (escape(name), toggles / (end * 1e-9), duty))
        covered.add(instance)

    # Tie cells are roots of the timer's graph, which would give them the default
    # input activity.
    for name, master in sorted(ties.items()):
        pin, level = TIES[master]
        lines.append('set "::so::activity(%s)" {0 %g}\n' % (escape(name + "." + pin), level))

    # A register whose RTL signal is missing altogether was made by synthesis or the
    # flow; one whose signal is there but not the bit points at a naming mismatch.
    missing, mismatches = [], 0
    for instance in sorted(registers) + sorted(gates):
        if instance in covered:
            continue
        if instance in gates:
            found = GATE_CELL.match(instance)
            kind, signal = "clock gate", found.group(1) + "." + GATE_PINS["GATE"] if found else instance
        else:
            kind, signal = "register", re.sub(r"\[\d+\]$", "", CELL_TYPE.sub("", instance))
        if signal in signals:
            mismatches += 1
            missing.append("%s\t%s\tbit missing from %s\n" % (kind, instance, signal))
        else:
            missing.append("%s\t%s\tno RTL signal %s\n" % (kind, instance, signal))

    with open(args.output + ".missing", "w") as listing:
        listing.writelines(missing)

    matched = sum(1 for name in registers if name in covered)
    copies = sum(1 for name in gates if GATE_CELL.match(name) and GATE_CELL.match(name).group(2))
    print("rtl_activity: %.3f us of workload" % (end / 1000))
    print("rtl_activity: registers %d of %d (%.2f%%), clock gates %d of %d (%d of them copies), "
          "input ports %d of %d, tie cells %d, D pins of free-running registers %d"
          % (matched, len(registers), 100.0 * matched / len(registers),
             sum(1 for name in gates if name in covered), len(gates), copies,
             sum(1 for bit in ports if bit in covered), len(ports), len(ties), sum(1 for name in free if name in covered)))
    if missing:
        print("rtl_activity: %d registers and gates without activity, %d of them with an RTL signal, listed in %s.missing"
              % (len(missing), mismatches, args.output))
        for entry in missing[:10]:
            print("  " + entry.rstrip().replace("\t", "  "))

    # A gate of the RTL that the netlist lacks means that the netlist is of older RTL,
    # whose register names can still match.
    scopes = {GATE_CELL.match(name).group(1) for name in gates if GATE_CELL.match(name)}
    absent = sorted(name.rsplit(".", 1)[0] for name in signals if name.endswith("." + GATE_PINS["GCLK"])
                    and name.rsplit(".", 1)[0] not in scopes)
    if absent:
        sys.exit("rtl_activity: %d clock gates of the RTL are not in the netlist, such as %s; no activity file written"
                 % (len(absent), ", ".join(absent[:3])))
    if mismatches or matched < args.least * len(registers):
        sys.exit("rtl_activity: %d naming mismatches, %.2f%% of registers matched, no activity file written"
                 % (mismatches, 100.0 * matched / len(registers)))

    with open(args.output, "w") as activity:
        activity.writelines(lines)
        activity.write(
            "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity"
            " [get_ports *] sta::set_power_input_port_activity] {\n"
            "    foreach object $objects {\n"
            "        set name [string map {\\\\ {} / .} [get_full_name $object]]\n"
            "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }\n"
            "    }\n"
            "}\n")
    print("rtl_activity: %d pins written to %s" % (len(lines), args.output))


if __name__ == "__main__":
    main()
