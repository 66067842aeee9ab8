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


def cells_from(lines, start):
    """line indices of the cells of the list-table row that starts at line start"""
    cells = [start]
    for index in range(start + 1, len(lines)):
        if re.match(r"^\s+\* - ", lines[index]) or not (lines[index].startswith(" ") or not lines[index].strip()):
            break
        if re.match(r"^\s+- ", lines[index]):
            cells.append(index)
    return cells


lines = Path(args.source).read_text().splitlines(keepends=True)
row = next((index for index, line in enumerate(lines) if line.strip().startswith(f"* - {args.group}")), None)
if row is None:
    sys.exit(f"no row of {args.group} in {args.source}")

# the offset column is the one whose header ends in offset at SS, in the header row of the same table
table = max(index for index in range(row) if lines[index].strip().startswith(".. list-table::"))
header = next(index for index in range(table, row + 1) if re.match(r"^\s+\* - ", lines[index]))
names = [re.sub(r"^\s+(\* )?- ", "", lines[index]).strip() for index in cells_from(lines, header)]
column = next((index for index, name in enumerate(names) if re.fullmatch(r"(\w+ )?offset at SS", name)), None)
cells = cells_from(lines, row)
if column is None or column >= len(cells):
    sys.exit(f"no offset column for the row of {args.group}")
offset = re.match(r"^(\s+- )([-+]?\d+(?:\.\d+)?) ps$", lines[cells[column]].rstrip("\n"))
if not offset:
    sys.exit(f"no offset in the row of {args.group}")
moved = float(offset.group(2)) + args.by
lines[cells[column]] = f"{offset.group(1)}{moved:g} ps\n"
Path(args.target).write_text("".join(lines))
print(f"{args.group}: {names[column]} {offset.group(2)} ps moved to {moved:g} ps in {args.target}")
