#!/usr/bin/env python3
# Feed points of ecte_top's sign-off configuration. Bumps stand on a 40 um grid from (20, 20) um and
# alternate between VDD and VSS along each row and each column. Under every bump run two M9 straps of
# each supply, centred 6 um and 2 um left and 2 um and 6 um right of the bump column (VDD, VSS, VDD,
# VSS). A bump's 16 um pad lands on its own supply's two straps over the pad's whole height, so each
# strap gets four feed points 4 um apart under the pad.
import sys

die_width = float(sys.argv[1]) if len(sys.argv) > 1 else 649.152
die_height = float(sys.argv[2]) if len(sys.argv) > 2 else 269.568
pad = 8.0

columns = [20.0 + 40.0 * c for c in range(64) if 20.0 + 40.0 * c + pad <= die_width]
rows = [20.0 + 40.0 * k for k in range(64) if 20.0 + 40.0 * k + pad <= die_height]
straps = {"VDD": (-6.0, 2.0), "VSS": (-2.0, 6.0)}
for net, parity in (("VDD", 1), ("VSS", 0)):
    points = [f'["M9", {x + offset:.1f}, {y + step:.1f}]'
              for column, x in enumerate(columns) for row, y in enumerate(rows) if (column + row) % 2 == parity
              for offset in straps[net] for step in (-6.0, -2.0, 2.0, 6.0)]
    print(f"sources.{net} = [")
    for start in range(0, len(points), 4):
        print("  " + ", ".join(points[start:start + 4]) + ",")
    print("]")
