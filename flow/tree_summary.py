#!/usr/bin/env python3
"""Summary of a clock tree report (flow/tree_report.tcl) at several stages of one layout.

Usage: tree_summary.py --csv OUT.csv STAGE=REPORT [STAGE=REPORT ...]

Prints, for each stage, the spread of the flops' arrivals and the arrivals by region of the
band (600 um columns, and the flops below the band), and writes OUT.csv with one line per leaf
cluster of the last stage: driver, place, flops, units and the cluster's mean arrival at every
stage where the same driver exists. The CSV says that this script wrote it.
"""
import argparse
import statistics
import sys


def read(path):
    leaves, flops = {}, []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "leaf":
                leaves[parts[1]] = {
                    "level": int(parts[2]), "x": float(parts[3]), "y": float(parts[4]),
                    "flops": int(parts[5]), "units": parts[6], "min": float(parts[7]),
                    "mean": float(parts[8]), "max": float(parts[9])}
            elif parts[0] == "flop":
                flops.append((parts[1], float(parts[2]), float(parts[3]), float(parts[4]), parts[5]))
    if not flops:
        sys.exit(f"tree_summary: no flops in {path}")
    return leaves, flops


def region(x, y, band_floor):
    if y < band_floor:
        return "below the band"
    return f"x {int(x // 600) * 600}-{int(x // 600) * 600 + 600}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--band-floor", type=float, default=1300.0)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    stages = []
    for item in args.reports:
        stage, path = item.split("=", 1)
        stages.append((stage, *read(path)))

    for stage, leaves, flops in stages:
        times = [flop[3] for flop in flops]
        print(f"{stage}: {len(flops)} flops, {min(times):.3f} to {max(times):.3f} ns, "
              f"mean {statistics.mean(times):.3f}, spread {max(times) - min(times):.3f} ns, "
              f"{len(leaves)} leaf clusters")
    regions = sorted({region(f[1], f[2], args.band_floor) for _, _, flops in stages for f in flops},
                     key=lambda name: (name.startswith("below"), int(name.split()[1].split("-")[0])
                                       if name.startswith("x") else 0))
    header = "region".ljust(16) + "".join(f"{stage:>26}" for stage, _, _ in stages)
    print(header)
    for name in regions:
        row = name.ljust(16)
        for _, _, flops in stages:
            times = [f[3] for f in flops if region(f[1], f[2], args.band_floor) == name]
            row += (f"{len(times):6d} {min(times):.3f}-{max(times):.3f}" if times else "-").rjust(26)
        print(row)

    last_stage, last_leaves, _ = stages[-1]
    with open(args.csv, "w") as out:
        out.write("# Written by flow/tree_summary.py from flow/tree_report.tcl reports: "
                  + ", ".join(stage for stage, _, _ in stages) + "\n")
        out.write("driver,level,x_um,y_um,flops,units,"
                  + ",".join(f"mean_{stage}" for stage, _, _ in stages) + "\n")
        for driver, leaf in sorted(last_leaves.items(), key=lambda item: item[1]["x"]):
            means = [f"{leaves[driver]['mean']:.4f}" if driver in leaves else "" for _, leaves, _ in stages]
            out.write(f"{driver},{leaf['level']},{leaf['x']:.1f},{leaf['y']:.1f},{leaf['flops']},"
                      f"{leaf['units'].replace(',', ' ')},{','.join(means)}\n")


if __name__ == "__main__":
    main()
