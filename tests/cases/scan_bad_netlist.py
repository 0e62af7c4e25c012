#!/usr/bin/env python3
"""Make a broken copy of a good scan netlist for scripts/scan_check.sh.

enable   a flop in the middle of chain 3 has SCE tied low, so it captures D while
         shifting (the trace passes, the shift fails). The flop is the first from
         the middle whose D is not its scan input: where the stitching follows a
         functional shift, D and SCD are one net, the tie changes nothing, and
         the copy would not be a bad input at all (seen once, on the placement
         of commit 280c0b8).
clock    a flop of chain 7 is clocked from clk
balance  a flop moves from chain 0 to chain 2
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def written(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?|\d+'b[01]", name):
        return name
    return f"\\{name} "


def rewire(text, instance, pin, net):
    head = re.search(re.escape(written(instance).rstrip()) + r"\s+\(", text)
    if not head:
        sys.exit(f"instance {instance} not found")
    end = text.index(";", head.end())
    body = text[head.end():end]
    body, count = re.subn(r"\." + pin + r"\((\\\S+ |[^()]*)\)", lambda match: f".{pin}({written(net)})", body, count=1)
    if count != 1:
        sys.exit(f"pin {pin} of {instance} not found")
    return text[:head.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["enable", "clock", "balance"])
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    netlist = scan_chains.Netlist(options.netlist, "waterfall_tdm")
    graph = scan_chains.Graph(netlist, scan_chains.cell_pins(options.models))
    scan_flops = [name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins]
    chains, failures = scan_chains.trace(graph, scan_flops)
    if failures:
        sys.exit(f"the netlist is not a good one to start from: {failures[0]}")
    with open(options.netlist) as handle:
        text = handle.read()

    if options.mode == "enable":
        candidates = chains[3][len(chains[3]) // 2:]
        flop = next((name for name in candidates if graph.pin_net(name, "D") != graph.pin_net(name, "SCD")), None)
        if flop is None:
            sys.exit("chain 3 has no flop past its middle whose D is not its scan input")
        text = rewire(text, flop, "SCE", "1'b0")
        print(f"{flop}: SCE tied low")
    elif options.mode == "clock":
        flop = chains[7][len(chains[7]) // 2]
        text = rewire(text, flop, "CLK", "clk")
        print(f"{flop}: CLK from clk")
    else:
        middle = len(chains[0]) // 2
        flop, successor = chains[0][middle], chains[0][middle + 1]
        target, target_next = chains[2][10], chains[2][11]
        text = rewire(text, successor, "SCD", graph.pin_net(flop, "SCD"))
        text = rewire(text, flop, "SCD", graph.pin_net(target, "Q"))
        text = rewire(text, target_next, "SCD", graph.pin_net(flop, "Q"))
        print(f"{flop}: moved from chain 0 to chain 2")

    with open(options.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
