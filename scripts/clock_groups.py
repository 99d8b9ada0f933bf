#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description="clk arrivals by region and along the paths of the earliest and latest sinks, from clock_stages.tcl's tables given as NAME=SINKS.csv:CELLS.csv")
    parser.add_argument("tables", nargs="+", help="NAME=SINKS.csv:CELLS.csv")
    parser.add_argument("--column-east", type=float, default=1480.0,
                        help="sinks west of this x (um) lie in the macro columns")
    args = parser.parse_args()

    views = {}
    for table in args.tables:
        name, _, paths = table.partition("=")
        arrivals_path, _, stages_path = paths.partition(":")
        if not name or not arrivals_path or not stages_path:
            sys.exit(f"clock_groups: cannot read '{table}'")
        sinks = read_rows(arrivals_path)
        cells = {row["cell"]: row for row in read_rows(stages_path)}
        if not sinks or not cells:
            sys.exit(f"clock_groups: empty table in '{table}'")
        views[name] = (sinks, cells)

    print("view  group        sinks  min    p1     median p99    max    spread")
    for name, (sinks, _) in views.items():
        groups = {"all": sinks,
                  "columns": [s for s in sinks if float(s["x"]) < args.column_east],
                  "logic": [s for s in sinks if float(s["x"]) >= args.column_east]}
        for group, members in groups.items():
            values = [float(s["arrival"]) for s in members]
            if not values:
                sys.exit(f"clock_groups: no sinks in group {group} of {name}")
            print(f"{name:5s} {group:12s} {len(values):6d} {min(values):.3f}  {quantile(values, 0.01):.3f}  "
                  f"{statistics.median(values):.3f}  {quantile(values, 0.99):.3f}  {max(values):.3f}  "
                  f"{max(values) - min(values):.3f}")

    # sinks behind a clock gate and the rest, and each gate's input arrival and delay to its sinks
    print("\nview  sinks behind  count  min    max    spread  gates  gate input     gate to sinks  one gate p50 max")
    for name, (sinks, cells) in views.items():
        net_driver = {cell["output_net"]: cell_name for cell_name, cell in cells.items()}
        gated = {}
        free = []
        for sink in sinks:
            cell = net_driver.get(sink["net"])
            while cell and "dlclkp" not in cells[cell]["master"]:
                cell = cells[cell]["driver"] if cells[cell]["driver"] in cells else ""
            if cell:
                gated.setdefault(cell, []).append(float(sink["arrival"]))
            else:
                free.append(float(sink["arrival"]))
        if not free or not gated:
            sys.exit(f"clock_groups: {name} has no sinks behind a gate, or none without one")
        behind = [value for values in gated.values() for value in values]
        inputs = [float(cells[gate]["input_arrival"]) for gate in gated]
        delays = [statistics.mean(values) - float(cells[gate]["input_arrival"]) for gate, values in gated.items()]
        inside = [max(values) - min(values) for values in gated.values()]
        leaves = {}
        for sink in sinks:
            leaves.setdefault(sink["net"], []).append(float(sink["arrival"]))
        inside_leaf = [max(values) - min(values) for values in leaves.values()]
        print(f"{name:5s} {len(leaves)} leaf nets, spread inside one net p50 {statistics.median(inside_leaf):.3f} "
              f"max {max(inside_leaf):.3f}")
        print(f"{name:5s} no gate       {len(free):6d} {min(free):.3f}  {max(free):.3f}  {max(free) - min(free):.3f}")
        print(f"{name:5s} a gate        {len(behind):6d} {min(behind):.3f}  {max(behind):.3f}  "
              f"{max(behind) - min(behind):.3f}   {len(gated):5d}  {min(inputs):.3f}-{max(inputs):.3f}  "
              f"{min(delays):.3f}-{max(delays):.3f}    {statistics.median(inside):.3f} {max(inside):.3f}")

    # the paths are those of the first view's earliest and latest sinks
    first_sinks, first_cells = next(iter(views.values()))
    net_driver = {cell["output_net"]: name for name, cell in first_cells.items()}
    ordered = sorted(first_sinks, key=lambda s: float(s["arrival"]))
    for label, sink in (("earliest", ordered[0]), ("latest", ordered[-1])):
        print(f"\n{label} sink {sink['pin']} at ({sink['x']}, {sink['y']}) um")
        cell = net_driver.get(sink["net"])
        if cell is None:
            sys.exit(f"clock_groups: no driver for net {sink['net']}")
        path = []
        while cell:
            path.append(cell)
            cell = first_cells[cell]["driver"] if first_cells[cell]["driver"] in first_cells else ""
        print("cell                          master      x       y       fanout  " +
              "  ".join(f"{name:>6s}" for name in views))
        for cell in reversed(path):
            row = first_cells[cell]
            outputs = [f"{float(v[1][cell]['output_arrival']):6.3f}" if cell in v[1] else "     -"
                       for v in views.values()]
            print(f"{cell[:29]:29s} {row['master'].replace('sky130_fd_sc_hd__', ''):10s} "
                  f"{float(row['x']):7.1f} {float(row['y']):7.1f} {int(row['fanout']):5d}  " + "  ".join(outputs))


if __name__ == "__main__":
    main()
