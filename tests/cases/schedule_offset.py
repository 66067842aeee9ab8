#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--group", required=True, help="start of the group's first cell")
parser.add_argument("--by", type=float, required=True, help="ps added to the group's offset at SS")
args = parser.parse_args()

# the offset at SS is the fourth cell of the group's row: group, pins, clock, offset
lines = Path(args.source).read_text().splitlines(keepends=True)
row = next((index for index, line in enumerate(lines) if line.strip().startswith(f"* - {args.group}")), None)
if row is None:
    sys.exit(f"no row of {args.group} in {args.source}")
cells = [index for index in range(row + 1, len(lines)) if re.match(r"^\s+- ", lines[index])][:3]
offset = len(cells) == 3 and re.match(r"^(\s+- )([-+]?\d+(?:\.\d+)?) ps$", lines[cells[2]].rstrip("\n"))
if not offset:
    sys.exit(f"no offset in the row of {args.group}")
moved = float(offset.group(2)) + args.by
lines[cells[2]] = f"{offset.group(1)}{moved:g} ps\n"
Path(args.target).write_text("".join(lines))
print(f"{args.group}: offset at SS {offset.group(2)} ps moved to {moved:g} ps in {args.target}")
