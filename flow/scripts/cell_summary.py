#!/usr/bin/env python3
import re
import sys


def main():
    groups = {"cells": [0, 0.0], "flops": [0, 0.0], "clock gates": [0, 0.0], "buffers": [0, 0.0],
              "inverters": [0, 0.0], "macros": [0, 0.0]}
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
            if not match:
                continue
            count, area, cell = int(match[1]), float(match[2]), match[3]
            if cell == "cells":
                continue
            if cell.startswith(("DFF", "SDF")):
                group = "flops"
            elif cell.startswith("ICG"):
                group = "clock gates"
            elif cell.startswith(("BUF", "HB")):
                group = "buffers"
            elif cell.startswith("INV"):
                group = "inverters"
            elif "_ASAP7_" not in cell:
                group = "macros"
            else:
                group = None
            if group:
                groups[group][0] += count
                groups[group][1] += area
            if group != "macros":
                groups["cells"][0] += count
                groups["cells"][1] += area
    if groups["cells"][0] == 0:
        sys.exit(f"{sys.argv[1]}: no cells read")
    print(f"{'':12s} {'count':>8s} {'area (um2)':>11s}")
    for name, (count, area) in groups.items():
        print(f"{name:12s} {count:8d} {area:11.1f}")


if __name__ == "__main__":
    main()
