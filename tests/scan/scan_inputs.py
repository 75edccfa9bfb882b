#!/usr/bin/env python3
"""Scan shift testbench inputs from the chain files and the netlist ports."""

import argparse
import re
import sys
from pathlib import Path

LANES = 4
LANE_CHAINS = 19


def fail(message):
    print(f"scan_inputs: error: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    if not path.is_file():
        fail(f"no chain file {path}")
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0] != "chain":
            continue
        fields = dict(zip(words[0::2], words[1::2]))
        chains[int(fields["chain"])] = (fields["clock"], int(fields["length"]))
    if not chains:
        fail(f"{path} lists no chains")
    return chains


def read_ports(netlist, module):
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;")
    with netlist.open() as text:
        for line in text:
            if not inside:
                inside = re.match(rf"^\s*module\s+{module}\b", line) is not None
                continue
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high is not None else 1
                ports.append((direction, name, width))
            elif re.match(r"^\s*(wire|endmodule|sg13g2_|RM_IHPSG13_|\\|fhg_)", line):
                break
    if not ports:
        fail(f"module {module} not found in {netlist}")
    return ports


# Drive each input by name: scan controls and clocks from the bench, the rest held low
def connection(direction, name, width):
    if name == "scan_out":
        return name
    if direction != "input":
        return ""
    if name in ("clk_scan", "test_mode", "scan_en", "scan_in"):
        return name
    if name.startswith("clk_"):
        return "clk_func"
    if name == "rst_n":
        return "1'b1"
    return f"{width}'d0"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--lane-chains", type=Path, help="chain file of the lane, for the top's lane chains")
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    chains = read_chains(options.chains)

    # Fill the top's lane chains from the lane's own file when the top's file leaves them out
    if options.lane_chains is not None:
        lane = read_chains(options.lane_chains)
        for index in range(LANES):
            for chain, entry in lane.items():
                chains.setdefault(index * LANE_CHAINS + chain, entry)

    ports = read_ports(options.netlist, options.module)
    widths = {name: width for direction, name, width in ports}
    for name in ("clk_scan", "test_mode", "scan_en", "scan_in", "scan_out"):
        if name not in widths:
            fail(f"{options.module} has no port {name}")
    count = widths["scan_out"]
    if widths["scan_in"] != count:
        fail(f"scan_in has {widths['scan_in']} bits and scan_out {count}")
    missing = [chain for chain in range(count) if chain not in chains]
    if missing:
        fail(f"no length for chains {missing}")
    extra = [chain for chain in chains if chain >= count]
    if extra:
        fail(f"chains {extra} have no scan port")

    # Write the chain table and the design's instance
    options.out.mkdir(parents=True, exist_ok=True)
    lengths = ", ".join(str(chains[chain][1]) for chain in range(count))
    clocks = ", ".join(f'"{chains[chain][0]}"' for chain in range(count))
    table = [
        f"localparam string DESIGN = \"{options.module}\";",
        f"localparam int CHAINS = {count};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam string CLOCK [CHAINS] = '{{{clocks}}};",
        f"localparam int LONGEST = {max(chains[chain][1] for chain in range(count))};",
    ]
    (options.out / "scan_chains.svh").write_text("\n".join(table) + "\n")

    lines = [f"{options.module} dut ("]
    for position, (direction, name, width) in enumerate(ports):
        separator = "," if position < len(ports) - 1 else ""
        lines.append(f"  .{name} ({connection(direction, name, width)}){separator}")
    lines.append(");")
    (options.out / "scan_dut.svh").write_text("\n".join(lines) + "\n")

    print(f"scan_inputs: {options.module}: {count} chains, {sum(length for clock, length in chains.values())} flops,"
          f" longest {max(length for clock, length in chains.values())}")


if __name__ == "__main__":
    main()
