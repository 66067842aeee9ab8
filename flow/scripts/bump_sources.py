#!/usr/bin/env python3
# feed points of ecte_top's sign-off configuration: bumps on a 40 um grid from (20, 20) um, even columns
# VSS and odd columns VDD as the grid draws them, each bump on the three M9 straps of its net that run
# under it, centred 6 um and 1 um left and 4 um right of the bump column
import sys

die_width = float(sys.argv[1]) if len(sys.argv) > 1 else 641.088
die_height = float(sys.argv[2]) if len(sys.argv) > 2 else 269.568
pad = 8.0

columns = [20.0 + 40.0 * c for c in range(64) if 20.0 + 40.0 * c + pad <= die_width]
rows = [20.0 + 40.0 * k for k in range(64) if 20.0 + 40.0 * k + pad <= die_height]
for net, parity in (("VDD", 1), ("VSS", 0)):
    points = [f'["M9", {x + offset:.1f}, {y:.1f}]' for index, x in enumerate(columns) if index % 2 == parity
              for offset in (-6.0, -1.0, 4.0) for y in rows]
    print(f"sources.{net} = [")
    for start in range(0, len(points), 4):
        print("  " + ", ".join(points[start:start + 4]) + ",")
    print("]")
