#!/usr/bin/env python3
"""clk arrivals on a routed layout against an estimate of the same tree: by channel root, the growth
from the estimate to the routed extraction, the stages of the earliest and latest sinks, and how
the growth follows the length of the clock wires on a sink's path. Reads the tables of
clock_stages.tcl (SINKS.csv:CELLS.csv) and of clock_wires.tcl."""
import argparse
import csv
import statistics
import sys


def read_rows(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"clock_growth: {error}")
    if not rows:
        sys.exit(f"clock_growth: no rows in {path}")
    missing = [c for c in columns if c not in rows[0]]
    if missing:
        sys.exit(f"clock_growth: {path} lacks {', '.join(missing)}")
    return rows


def read_view(text):
    sinks_path, _, cells_path = text.partition(":")
    if not cells_path:
        sys.exit(f"clock_growth: give SINKS.csv:CELLS.csv, not '{text}'")
    sinks = {r["pin"]: r for r in read_rows(sinks_path, ["pin", "arrival", "net"])}
    cells = {r["cell"]: r for r in read_rows(cells_path, ["cell", "master", "x", "y", "input_arrival",
                                                            "output_arrival", "input_slew", "driver",
                                                            "output_net"])}
    return sinks, cells


def path_of(cells, net_driver, net):
    path = []
    cell = net_driver.get(net, "")
    while cell in cells and cell not in path:
        path.append(cell)
        cell = cells[cell]["driver"]
    return path


def root_of(path):
    for cell in path:
        if cell.startswith("clkroot_channel_"):
            return cell
    return "main tree"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="SINKS.csv:CELLS.csv of the routed layout")
    parser.add_argument("--estimate", required=True, help="SINKS.csv:CELLS.csv of the estimate")
    parser.add_argument("--wires", required=True, help="clock_wires.tcl's table of the routed layout")
    parser.add_argument("--ends", type=int, default=200, help="sinks counted at each end")
    args = parser.parse_args()

    routed_sinks, routed_cells = read_view(args.routed)
    estimate_sinks, estimate_cells = read_view(args.estimate)
    lengths = {r["net"]: float(r["routed_um"]) for r in read_rows(args.wires, ["net", "routed_um"])}
    if set(routed_sinks) != set(estimate_sinks):
        sys.exit("clock_growth: the two views have different sinks")
    net_driver = {r["output_net"]: c for c, r in routed_cells.items()}
    paths = {pin: path_of(routed_cells, net_driver, s["net"]) for pin, s in routed_sinks.items()}
    if any(not p for p in paths.values()):
        sys.exit("clock_growth: a sink has no clock cell above it")

    arrival = {pin: float(s["arrival"]) for pin, s in routed_sinks.items()}
    estimate = {pin: float(s["arrival"]) for pin, s in estimate_sinks.items()}
    growth = {pin: arrival[pin] - estimate[pin] for pin in arrival}

    print("group              sinks  routed min  max    spread  estimate min  max    spread")
    groups = {}
    for pin, path in paths.items():
        groups.setdefault(root_of(path), []).append(pin)
    for group in sorted(groups):
        pins = groups[group]
        r = [arrival[p] for p in pins]
        e = [estimate[p] for p in pins]
        print(f"{group:18s} {len(pins):6d}  {min(r):.3f}  {max(r):.3f}  {max(r) - min(r):.3f}   "
              f"{min(e):.3f}  {max(e):.3f}  {max(e) - min(e):.3f}")
    r = list(arrival.values())
    e = list(estimate.values())
    print(f"{'all':18s} {len(r):6d}  {min(r):.3f}  {max(r):.3f}  {max(r) - min(r):.3f}   "
          f"{min(e):.3f}  {max(e):.3f}  {max(e) - min(e):.3f}")

    g = list(growth.values())
    print(f"\ngrowth from estimate to routed: min {min(g):.3f} median {statistics.median(g):.3f} "
          f"max {max(g):.3f} sd {statistics.pstdev(g):.3f} ns")
    order = sorted(arrival, key=arrival.get)
    for name, pins in (("earliest", order[:args.ends]), ("latest", order[-args.ends:])):
        print(f"{name} {len(pins)} sinks: routed {arrival[pins[0]]:.3f} to {arrival[pins[-1]]:.3f} ns, "
              f"mean growth {statistics.mean(growth[p] for p in pins):.3f} ns")

    squares = {pin: sum(lengths.get(routed_cells[c]["output_net"], 0.0) ** 2 for c in path) / 1e6
               for pin, path in paths.items()}
    x = [squares[p] for p in order]
    y = [growth[p] for p in order]
    mx, my = statistics.mean(x), statistics.mean(y)
    covariance = sum((a - mx) * (b - my) for a, b in zip(x, y)) / len(x)
    print(f"correlation of the growth with the sum of squared wire lengths (mm2) on the path: "
          f"{covariance / statistics.pstdev(x) / statistics.pstdev(y):.2f}")

    for name, pin in (("earliest", order[0]), ("latest", order[-1])):
        print(f"\n{name} sink {pin}: routed {arrival[pin]:.3f}, estimate {estimate[pin]:.3f} ns")
        print("  cell                             master      x       y       input routed/estimate  "
              "slew routed/estimate  output wire um")
        for cell in paths[pin]:
            c = routed_cells[cell]
            ec = estimate_cells.get(cell)
            e_in = f"{float(ec['input_arrival']):.3f}" if ec else "-"
            e_slew = f"{float(ec['input_slew']):.3f}" if ec else "-"
            print(f"  {cell:32s} {c['master'].replace('sky130_fd_sc_hd__', ''):10s} {float(c['x']):7.1f} "
                  f"{float(c['y']):7.1f} {float(c['input_arrival']):.3f}/{e_in}          "
                  f"{float(c['input_slew']):.3f}/{e_slew}          {lengths.get(c['output_net'], 0.0):7.0f}")

    print("\nrouted clock nets by length")
    for low, high in ((0, 300), (300, 600), (600, 1000)):
        count = sum(1 for v in lengths.values() if low <= v < high)
        print(f"  {low:4d} to {high:4d} um: {count}")
    print(f"  1000 um and over: {sum(1 for v in lengths.values() if v >= 1000)}")


if __name__ == "__main__":
    main()
