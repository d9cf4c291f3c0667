#!/usr/bin/env python3
"""Signals that a global route carries through each gap between the macros.

Reads a placed DEF (macros, rows) and the route guides of a global route of
it (laypnr's global_route -guide_file, as scripts/route_guides.tcl writes
them). For every vertical gap of the north and south macro rows it counts the
nets whose guides cross the gap's middle line (half the row's height) on a
vertical layer inside the gap, on met2 and on met4, and holds the count to
the usable tracks that scripts/gap_tracks.py gives the same gap.

    gap_demand.py TECH_LEF MACRO_LEF DEF GUIDES SETTINGS...
"""
import re
import sys

import gap_tracks


def fail(message):
    sys.exit(f"FAIL gap_demand: {message}")


def read_guides(path):
    """Net name to a list of (x0, y0, x1, y1, layer) in database units."""
    guides = {}
    name = None
    boxes = None
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        if line == "(":
            boxes = []
        elif line == ")":
            if name is None or boxes is None:
                fail(f"unbalanced guide in {path}")
            guides[name] = boxes
            name, boxes = None, None
        elif boxes is not None:
            fields = line.split()
            if len(fields) != 5:
                fail(f"unparsed guide line in {path}: {line}")
            boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
        else:
            name = line
    if not guides:
        fail(f"no guides in {path}")
    return guides


def main():
    if len(sys.argv) < 6:
        fail("usage: gap_demand.py TECH_LEF MACRO_LEF DEF GUIDES SETTINGS...")
    layers = gap_tracks.read_layers(sys.argv[1])
    master, width, height = gap_tracks.read_macro(sys.argv[2])
    text = open(sys.argv[3]).read()
    adjustments = gap_tracks.read_adjustments(sys.argv[5:])
    guides = read_guides(sys.argv[4])
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x) / scale, int(y) / scale, int(n) * int(step) / scale)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        fail("no rows in the DEF")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows),
            max(r[1] for r in rows) + 2.72)
    macros = []
    for x, y in re.findall(rf"- \S+ {re.escape(master)} \+ (?:SOURCE \w+ \+ )?(?:PLACED|FIXED) \( (\d+) (\d+) \)", text):
        macros.append((int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height))
    if len(macros) != 8:
        fail(f"{len(macros)} macros of {master} in the DEF, 8 expected")
    pitch = {layer: layers[layer][1] for layer in ("met2", "met4")}
    middle = (core[1] + core[3]) / 2
    names = ["west side gap", "west pair channel", "centre gap", "east pair channel", "east side gap"]
    for row_name, in_row in (("north", lambda m: m[1] > middle), ("south", lambda m: m[3] < middle)):
        row = sorted((m for m in macros if in_row(m)), key=lambda m: m[0])
        edges = [core[0]] + [v for m in row for v in (m[0], m[2])] + [core[2]]
        line = (row[0][1] + row[0][3]) / 2 * scale
        for index, name in enumerate(names):
            left, right = edges[2 * index] * scale, edges[2 * index + 1] * scale
            crossing = {"met2": set(), "met4": set()}
            for net, boxes in guides.items():
                for x0, y0, x1, y1, layer in boxes:
                    if layer in crossing and y0 <= line <= y1 and x1 > left and x0 < right:
                        crossing[layer].add(net)
            gap = (right - left) / scale
            usable = {layer: int(gap / pitch[layer]) * (1 - adjustments[layer]) for layer in crossing}
            nets = crossing["met2"] | crossing["met4"]
            print(f"demand {row_name} {name}: {gap:.2f} um, {len(nets)} nets cross "
                  f"({len(crossing['met2'])} on met2, {len(crossing['met4'])} on met4), "
                  f"{100 * len(nets) / max(1.0, usable['met2'] + usable['met4']):.0f}% of "
                  f"{usable['met2'] + usable['met4']:.0f} usable tracks before straps")


if __name__ == "__main__":
    main()
