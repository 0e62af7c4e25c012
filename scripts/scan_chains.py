#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_in[i] to scan_out[i]."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
CORE_CHAINS = 7
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")
PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")
BUFFER = re.compile(r"_buf_|_dlygate")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def cell_pins(paths):
    """Pin directions of every cell model, by module."""
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            directions = {}
            for direction, name in PORT_DECLARATION.findall(match.group(2)):
                directions[name] = direction
            pins[match.group(1)] = directions
    return pins


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            self.words = tokens(handle.read())
        self.position = 0
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.parse(top)

    def next(self):
        if self.position >= len(self.words):
            raise NetlistError("unexpected end of netlist")
        word = self.words[self.position]
        self.position += 1
        return word

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else ""

    def expect(self, word):
        found = self.next()
        if found != word:
            raise NetlistError(f"expected '{word}', found '{found}' at token {self.position}")

    def skip_statement(self):
        while self.next() != ";":
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.next()
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def name(self, word):
        return word[1:] if word.startswith("\\") else word

    def net(self):
        """One net reference: a name, a bit of a bus or a constant."""
        word = self.next()
        if re.match(r"\d+'", word):
            return [f"const:{word}"]
        if word == "{":
            nets = []
            while True:
                nets += self.net()
                separator = self.next()
                if separator == "}":
                    return nets
                if separator != ",":
                    raise NetlistError(f"bad concatenation near token {self.position}")
        name = self.name(word)
        if self.peek() == "[":
            self.next()
            bit = self.next()
            if self.peek() == ":":
                raise NetlistError(f"part select of {name} is not supported")
            self.expect("]")
            name = f"{name}[{bit}]"
        return [name]

    def parse(self, top):
        while self.position < len(self.words):
            if self.next() == "module" and self.next() == top:
                break
        else:
            raise NetlistError(f"module {top} not found")
        self.skip_statement()
        while True:
            word = self.next()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout"):
                bits = self.range()
                while True:
                    name = self.name(self.next())
                    if bits:
                        step = -1 if bits[0] >= bits[1] else 1
                        for bit in range(bits[0], bits[1] + step, step):
                            self.ports[f"{name}[{bit}]"] = word
                    else:
                        self.ports[name] = word
                    if self.next() == ";":
                        break
            elif word == "wire":
                self.skip_statement()
            elif word == "assign":
                target = self.net()
                self.expect("=")
                source = self.net()
                self.expect(";")
                if len(target) != len(source):
                    raise NetlistError(f"assign of {target[0]} has unequal widths")
                for left, right in zip(target, source):
                    self.alias[left] = right
            else:
                cell = word
                instance = self.name(self.next())
                self.expect("(")
                connections = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.next()
                    self.expect("(")
                    connections[pin] = self.net() if self.peek() != ")" else []
                    self.expect(")")
                    if self.peek() == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                self.instances[instance] = (cell, connections)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


class Graph:
    def __init__(self, netlist, pins):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_loads = defaultdict(list)
        missing = set()
        for instance, (cell, connections) in netlist.instances.items():
            if cell not in pins:
                missing.add(cell)
                continue
            for pin, nets in connections.items():
                direction = pins[cell].get(pin)
                if direction is None:
                    raise NetlistError(f"cell {cell} has no pin {pin} ({instance})")
                for net in nets:
                    net = netlist.resolve(net)
                    if direction == "output":
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
        if missing:
            raise NetlistError(f"no model for cells {sorted(missing)}")
        for port, direction in netlist.ports.items():
            net = netlist.resolve(port)
            if direction == "input":
                self.driver[net] = ("port", port)
            elif direction == "output":
                self.port_loads[net].append(port)

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        return self.netlist.resolve(nets[0]) if nets else None

    def forward(self, net):
        """SCD pins and output ports that a net reaches through buffers."""
        flops, ports = [], []
        pending, seen = [net], set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            ports += self.port_loads.get(net, [])
            for instance, pin in self.loads.get(net, []):
                if pin == "SCD":
                    flops.append(instance)
                elif BUFFER.search(self.cell(instance)):
                    output = self.pin_net(instance, "X")
                    if output:
                        pending.append(output)
        return flops, ports

    def clock_root(self, instance):
        """The input port behind a flop's CLK, through buffers and clock gates."""
        net = self.pin_net(instance, "CLK")
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "port":
                return pin
            cell = self.cell(source)
            if BUFFER.search(cell):
                net = self.pin_net(source, "A")
            elif cell.startswith("sg13g2_slgcp") and pin == "GCLK":
                net = self.pin_net(source, "CLK")
            else:
                return f"{cell} output"
        return None


def trace(graph, scan_flops):
    chains = []
    failures = []
    owner = {}
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if start not in graph.netlist.ports or end not in graph.netlist.ports:
            failures.append(f"chain {chain}: port {start} or {end} is missing")
            chains.append([])
            continue
        net = graph.netlist.resolve(start)
        members = []
        while True:
            flops, ports = graph.forward(net)
            stray = [port for port in ports if port.startswith("scan_out") and port != end]
            if stray:
                failures.append(f"chain {chain} reaches {stray[0]} after {len(members)} flops")
            if end in ports:
                if flops:
                    failures.append(f"chain {chain} forks at scan_out after {len(members)} flops")
                break
            if len(flops) != 1:
                failures.append(f"chain {chain} {'ends' if not flops else 'forks'} after "
                                f"{len(members)} flops ({len(flops)} SCD loads)")
                break
            flop = flops[0]
            if flop in owner:
                failures.append(f"flop {flop} is in chain {owner[flop]} and chain {chain}")
                break
            owner[flop] = chain
            members.append(flop)
            net = graph.pin_net(flop, "Q")
        chains.append(members)
    stray_flops = [flop for flop in scan_flops if flop not in owner]
    if stray_flops:
        failures.append(f"{len(stray_flops)} scan flops are in no chain, such as {stray_flops[0]}")
    return chains, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--top", default="waterfall_tdm")
    parser.add_argument("--lengths", required=True, help="plusargs file for the shift bench")
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist, options.top)
        graph = Graph(netlist, cell_pins(options.models))
    except (NetlistError, OSError, ValueError) as error:
        print(f"SCAN TRACE FAIL: {error}")
        return 1

    scan_flops = [name for name, (cell, connections) in netlist.instances.items()
                  if "SCD" in connections and "SCE" in connections]
    chains, failures = trace(graph, scan_flops)

    # Chain count
    scan_ports = [port for port in netlist.ports if re.fullmatch(r"scan_(in|out)\[\d+\]", port)]
    if len(scan_ports) != 2 * CHAINS:
        failures.append(f"{len(scan_ports)} scan ports, not {2 * CHAINS}")

    # Clock of every member
    for chain, members in enumerate(chains):
        clock = "clk" if chain < CORE_CHAINS else "ring_clk"
        foreign = [(flop, graph.clock_root(flop)) for flop in members]
        foreign = [(flop, root) for flop, root in foreign if root != clock]
        if foreign:
            flop, root = foreign[0]
            failures.append(f"chain {chain} holds {len(foreign)} flops not on {clock}, "
                            f"such as {flop} on {root}")
        print(f"SCAN TRACE: chain {chain} on {clock}: {len(members)} flops")

    # Balance of the core chains
    core = [len(members) for members in chains[:CORE_CHAINS]]
    if core and max(core) - min(core) > 1:
        failures.append(f"chains 0 to {CORE_CHAINS - 1} hold {min(core)} to {max(core)} flops, "
                        "more than one apart")

    for failure in failures:
        print(f"SCAN TRACE FAIL: {failure}")
    if failures:
        return 1

    with open(options.lengths, "w") as handle:
        for chain, members in enumerate(chains):
            handle.write(f"+length{chain}={len(members)}\n")
    print(f"SCAN TRACE PASS: {CHAINS} chains over {len(scan_flops)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
