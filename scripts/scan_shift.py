#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log", help="output of tb/scan_tb.sv on the netlist")
parser.add_argument("--status", type=int, required=True, help="exit status of the simulator")
parser.add_argument("--chains", default="build/pnr/scan_chains.txt")
parser.add_argument("--netlist", default="build/pnr/final.v")
parser.add_argument("--expect-chains", type=int, default=20)
parser.add_argument("--least-compared", type=int, default=64)
options = parser.parse_args()


def give_up(reason):
    print(f"FAIL  scan shift could not run: {reason}")
    print(f"0 passed, {options.expect_chains} failed")
    sys.exit(1)


# chains: a header line, then one flop a line
chains = []
try:
    with open(options.chains) as lines:
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "chain":
                index, clock, scan_in, scan_out, length = fields[1:6]
                chains.append({"index": int(index), "clock": clock, "in": scan_in, "out": scan_out,
                               "length": int(length), "flops": []})
            elif fields:
                chains[-1]["flops"].append(fields[0])
except (OSError, ValueError, IndexError) as error:
    give_up(f"{options.chains}: {error}")
problems = []
if [chain["index"] for chain in chains] != list(range(options.expect_chains)):
    problems.append(f"chains {[chain['index'] for chain in chains]}, not 0 to {options.expect_chains - 1}")
for chain in chains:
    if len(chain["flops"]) != chain["length"]:
        problems.append(f"chain {chain['index']} lists {len(chain['flops'])} flops for {chain['length']}")
    if chain["in"] != f"scan_in[{chain['index']}]" or chain["out"] != f"scan_out[{chain['index']}]":
        problems.append(f"chain {chain['index']} runs from {chain['in']} to {chain['out']}")
if problems:
    give_up("; ".join(problems))

# full scan: the chains hold exactly the flops of the netlist
flops = set()
try:
    with open(options.netlist) as netlist:
        for line in netlist:
            match = re.match(r"\s*sky130_fd_sc_hd__\w*df\w*_\d+\s+\\?(\S+)\s+\(", line)
            if match:
                flops.add(match.group(1))
except OSError as error:
    give_up(str(error))
listed = {flop for chain in chains for flop in chain["flops"]}
if not flops or flops != listed:
    give_up(f"{len(flops)} flops in {options.netlist}, {len(listed)} on chains, "
            f"{len(flops - listed)} off every chain {sorted(flops - listed)[:3]}, "
            f"{len(listed - flops)} not in the netlist {sorted(listed - flops)[:3]}")

# bits sent and seen at each chain
sent = {}
seen = {}
try:
    with open(options.log) as log:
        for line in log:
            match = re.match(r"scan (\d+) (in|out) +([01xz]+)$", line.strip())
            if match:
                (sent if match.group(2) == "in" else seen)[int(match.group(1))] = match.group(3)
except OSError as error:
    give_up(str(error))
read = [chain["index"] for chain in chains if chain["index"] in sent and chain["index"] in seen]
if options.status != 0 or len(read) != len(chains):
    give_up(f"the simulator exited {options.status} with {len(read)} of {len(chains)} chains read (see {options.log})")


# Bit t seen is the chain's output after clock edge t, so a chain of N flops shows bit t - N + 1 sent.
def fits(bits_in, bits_out, length):
    return all(bits_out[shift] == bits_in[shift - length + 1] for shift in range(length - 1, len(bits_in)))


passed = 0
failed = 0
shifts = len(sent[0])
print(f"{len(chains)} chains, {len(flops)} flops, {shifts} shifts")
for chain in chains:
    bits_in = sent[chain["index"]]
    bits_out = seen[chain["index"]]
    length = chain["length"]
    label = f"chain {chain['index']:2} {chain['clock']:4} length {length:4}"
    if shifts - length + 1 < options.least_compared:
        failed += 1
        print(f"FAIL  {label}, only {shifts} shifts")
    elif fits(bits_in, bits_out, length):
        passed += 1
        print(f"pass  {label}, {shifts - length + 1} bits out after {length} shifts")
    else:
        failed += 1
        first = next(shift for shift in range(length - 1, shifts) if bits_out[shift] != bits_in[shift - length + 1])
        measured = [other for other in range(1, shifts - options.least_compared + 2) if fits(bits_in, bits_out, other)]
        found = f"the bits come out after {measured[0]} shifts" if measured else "the bits never come out"
        print(f"FAIL  {label}, first wrong bit at shift {first + 1}, {found}")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
