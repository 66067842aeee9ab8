#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--factor", type=float, required=True)
parser.add_argument("--net", help="regular expression: scale the matching net with the most connections only")
args = parser.parse_args()

lines = Path(args.source).read_text().splitlines(keepends=True)
names = {}
for line in lines:
    mapped = re.match(r"^(\*\d+) (\S+)$", line.strip())
    if mapped:
        names[mapped.group(1)] = mapped.group(2)
    elif line.startswith("*D_NET"):
        break

# the chosen net: the one that matches with the most *I and *P connections
chosen = None
if args.net:
    counts = {}
    current = None
    for line in lines:
        if line.startswith("*D_NET"):
            current = line.split()[1]
        elif current and re.match(r"^\*[IP] ", line):
            counts[current] = counts.get(current, 0) + 1
        elif line.startswith("*END"):
            current = None
    candidates = [net for net in counts if re.search(args.net, names.get(net, net))]
    if not candidates:
        sys.exit(f"no net of {args.source} matches {args.net}")
    chosen = max(candidates, key=lambda net: counts[net])
    print(f"scaling {names.get(chosen, chosen)} ({counts[chosen]} connections) by {args.factor:g}")

scaled = 0
current = None
section = None
with open(args.target, "w") as output:
    for line in lines:
        if line.startswith("*D_NET"):
            fields = line.split()
            current = fields[1]
            section = None
            if chosen is None or current == chosen:
                line = f"*D_NET {current} {float(fields[2]) * args.factor:g}\n"
        elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*CONN"):
            section = line.strip()
        elif line.startswith("*END"):
            current = None
            section = None
        elif current and section == "*CAP" and (chosen is None or current == chosen):
            fields = line.split()
            if len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * args.factor:g}"
                line = " ".join(fields) + "\n"
                scaled += 1
        output.write(line)

if scaled == 0:
    sys.exit(f"no capacitance scaled in {args.source}")
print(f"{scaled} capacitances scaled by {args.factor:g} into {args.target}")
