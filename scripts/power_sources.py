#!/usr/bin/env python3
"""Write the sign-off configuration's supply sources from the grid's feed points."""
import sys
from collections import defaultdict

points = defaultdict(list)
with open(sys.argv[1]) as feeds:
    for line in feeds:
        net, x, y = line.split()
        points[net].append(f'["met5", {float(x):.2f}, {float(y):.2f}]')

if not points:
    sys.exit(f"no feed points in {sys.argv[1]}")
for net in sorted(points):
    print(f"sources.{net} = [")
    row = points[net]
    for start in range(0, len(row), 4):
        print("  " + ", ".join(row[start:start + 4]) + ",")
    print("]")
