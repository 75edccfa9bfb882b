#!/usr/bin/env python3
# Loads from the link reset's domain

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}
DATA_PORTS = ("D", "EN", "SRST", "AD")
RESET_PORTS = ("ARST", "ALOAD", "CLR", "SET")


def parse_arguments():
    parser = argparse.ArgumentParser(description="List every flop outside the link reset that loads from a "
                                                 "flop that the link reset clears")
    parser.add_argument("--netlist", required=True, help="flattened netlist of the top as JSON")
    parser.add_argument("--accepted", required=True, help="endpoints taken on a written reason")
    return parser.parse_args()


# Read the accepted endpoints: pattern, kind and reason on each line. A 'stage' is a single flop that
# loads a single flop of the domain, so that it sees no glitch of logic that the reset clears. A
# 'reloaded' register is written again before any use after the reset.
def read_accepted(path):
    accepted = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3 or fields[1] not in ("stage", "reloaded"):
                sys.exit(f"link-reset: FAIL ({path}: expected pattern, stage or reloaded, and a reason: {line})")
            accepted.append(tuple(fields))
    return accepted


def bit_name(names, bit):
    return names.get(bit, f"<bit {bit}>")


def register_name(name):
    # strip the bit index, so that a bus or memory word counts once
    return re.sub(r"(\[\d+\])+$", "", name)


def main():
    arguments = parse_arguments()
    accepted = read_accepted(arguments.accepted)
    with open(arguments.netlist) as handle:
        design = json.load(handle)
    module = design["modules"][next(name for name, body in design["modules"].items()
                                    if body.get("attributes", {}).get("top"))]

    # name each bit by its deepest public wire, where its register is declared
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            rank = (-label.count("."), len(label))
            if bit not in names or rank < (-names[bit].count("."), len(names[bit])):
                names[bit] = label

    # find the link reset of each lane and the flops that it clears
    reset_bits = set()
    for name, net in module["netnames"].items():
        if re.fullmatch(r"u_lane\d\.(link_rst_n|link_source_n)", name):
            reset_bits.update(bit for bit in net["bits"] if isinstance(bit, int))
    if not reset_bits:
        sys.exit("link-reset: FAIL (no link reset net in the netlist)")

    drivers = {}
    flops = {}
    memories = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (cell_name, port)
        if cell["type"] in FLOP_TYPES:
            flops[cell_name] = cell
        elif cell["type"] == "$memwr_v2" or not cell["type"].startswith("$"):
            memories[cell_name] = cell

    cleared = set()
    for cell_name, cell in flops.items():
        reset = [bit for port in RESET_PORTS for bit in cell["connections"].get(port, [])]
        if any(bit in reset_bits for bit in reset):
            cleared.add(cell_name)
    print(f"link-reset: {len(flops)} flops, {len(cleared)} cleared by a link reset")

    # trace the cone behind each bit back to flops, once per bit
    cone_cache = {}

    def sources(start):
        if not isinstance(start, int):
            return frozenset()
        stack = [(start, False)]
        while stack:
            bit, expanded = stack.pop()
            if not isinstance(bit, int) or (bit in cone_cache and not expanded):
                continue
            driver = drivers.get(bit)
            if driver is None:
                cone_cache[bit] = frozenset()
                continue
            cell_name, _ = driver
            cell = module["cells"][cell_name]
            if cell_name in flops or cell_name in memories or not cell["type"].startswith("$"):
                cone_cache[bit] = frozenset([cell_name]) if cell_name in cleared else frozenset()
                continue
            directions = cell.get("port_directions", {})
            inputs = [item for port, bits in cell["connections"].items()
                      if directions.get(port) == "input" for item in bits if isinstance(item, int)]
            if expanded:
                cone_cache[bit] = frozenset().union(*(cone_cache.get(item, frozenset()) for item in inputs))
                continue
            cone_cache[bit] = frozenset()
            stack.append((bit, True))
            stack.extend((item, False) for item in inputs if item not in cone_cache)
        return cone_cache[start]

    def flop_label(cell_name):
        cell = flops[cell_name]
        return register_name(bit_name(names, cell["connections"]["Q"][0]))

    def store_label(cell_name):
        cell = memories[cell_name]
        if cell["type"] == "$memwr_v2":
            return cell["parameters"]["MEMID"].lstrip("\\")
        return cell_name

    endpoints = defaultdict(set)
    source_cells = defaultdict(set)
    widths = defaultdict(int)
    for cell_name, cell in flops.items():
        if cell_name in cleared:
            continue
        for port in DATA_PORTS:
            for bit in cell["connections"].get(port, []):
                for source in sources(bit):
                    endpoints[flop_label(cell_name)].add(flop_label(source))
                    source_cells[flop_label(cell_name)].add(source)
        widths[flop_label(cell_name)] += len(cell["connections"]["Q"])

    # memory writes and macro inputs other than clocks count as loads too
    for cell_name, cell in memories.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if port == "CLK" or "CLK" in port.upper() or directions.get(port, "input") != "input":
                continue
            for bit in bits:
                for source in sources(bit):
                    endpoints[store_label(cell_name)].add(flop_label(source))
        widths[store_label(cell_name)] += 2

    # the top's outputs are taken by flops outside the design
    for port_name, port in module["ports"].items():
        if port["direction"] != "output":
            continue
        for bit in port["bits"]:
            for source in sources(bit):
                endpoints[f"port {port_name}"].add(flop_label(source))

    # report each endpoint, accepted or not
    failures = 0
    for endpoint in sorted(endpoints):
        kind = next((kind for pattern, kind, _ in accepted if fnmatch.fnmatchcase(endpoint, pattern)), None)
        source_text = ", ".join(sorted(endpoints[endpoint]))
        if kind is None:
            failures += 1
            print(f"link-reset: unlisted {endpoint} <- {source_text}")
        elif kind == "stage" and widths[endpoint] != 1:
            failures += 1
            print(f"link-reset: {endpoint} is listed as a stage but has {widths[endpoint]} bits <- {source_text}")
        elif kind == "stage" and len(source_cells[endpoint]) != 1:
            failures += 1
            print(f"link-reset: {endpoint} is listed as a stage but loads {len(source_cells[endpoint])} flops <- {source_text}")
        else:
            print(f"link-reset: {kind} {endpoint} <- {source_text}")
    print(f"link-reset: {len(endpoints)} endpoints, {failures} failing")
    print("link-reset: FAIL" if failures else "link-reset: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
