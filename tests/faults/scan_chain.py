import re
import sys

source, chain_file, target = sys.argv[1:4]

chains = []
with open(chain_file) as lines:
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "chain":
            chains.append([])
        elif fields:
            chains[-1].append(fields[0])

with open(source) as netlist:
    lines = netlist.readlines()
starts = {}
for number, line in enumerate(lines):
    match = re.match(r"\s*sky130_fd_sc_hd__\w+\s+\\?(\S+)\s+\(", line)
    if match:
        starts[match.group(1)] = number


def scan_data(flop):
    number = starts[flop]
    while True:
        match = re.search(r"\.SCD\((\\\S+ |[^\s()]+)\s*\)", lines[number])
        if match:
            return number, match
        if lines[number].rstrip().endswith(");"):
            sys.exit(f"no SCD pin on {flop}")
        number += 1


# chain 3: the link into its middle flop is cut and tied low
flop = chains[3][len(chains[3]) // 2]
number, match = scan_data(flop)
lines[number] = lines[number][:match.start(1)] + "1'b0" + lines[number][match.end(1):]
print(f"chain 3: scan data of {flop} tied low")

# chain 11: one flop is bypassed, so the chain is one flop short
flop = chains[11][len(chains[11]) // 2]
before = chains[11][len(chains[11]) // 2 - 1]
_, bypass = scan_data(before)
number, match = scan_data(flop)
lines[number] = lines[number][:match.start(1)] + bypass.group(1) + lines[number][match.end(1):]
print(f"chain 11: {flop} takes the scan data of {before}, which leaves the chain")

with open(target, "w") as netlist:
    netlist.writelines(lines)
