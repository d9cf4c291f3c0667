#!/usr/bin/env python3
"""Hold the sign-off configuration's supply sources to the feed points of the grid."""
import sys
import tomllib

feeds_path, config_path = sys.argv[1], sys.argv[2]

grid = set()
with open(feeds_path) as feeds:
    for line in feeds:
        net, x, y = line.split()
        grid.add((net, round(float(x), 2), round(float(y), 2)))

with open(config_path, "rb") as config:
    sources = tomllib.load(config).get("power", {}).get("sources", {})
listed = {(net, round(x, 2), round(y, 2)) for net, points in sources.items() for _, x, y in points}

missing = sorted(grid - listed)
extra = sorted(listed - grid)
for net, x, y in missing[:5]:
    print(f"FAIL feed point {net} ({x}, {y}) is not a source in {config_path}")
for net, x, y in extra[:5]:
    print(f"FAIL source {net} ({x}, {y}) is no feed point of the grid")
if missing or extra or not grid:
    print(f"supply sources: {len(missing)} feed points missing, {len(extra)} sources off the grid")
    sys.exit(1)
print(f"supply sources: all {len(grid)} feed points listed")
