#!/usr/bin/env python3
"""Routing tracks of the gaps between the macros and the core edges.

Reads the technology LEF (each routing layer's direction and pitch), the
macro LEF (its size), a DEF of the floorplan with its power grid (die, rows,
macro places and the met4 straps) and the layout settings (the router's
layer adjustments). For every vertical gap of the north and south macro
rows it prints the gap's width and the tracks that global routing can use on
met2 and met4 once the adjustments and the straps inside the gap are taken
off, and for the strips between each row and the core edge the horizontal
tracks on met1 and met3.

    gap_tracks.py TECH_LEF MACRO_LEF DEF SETTINGS...
"""
import math
import re
import sys


def fail(message):
    sys.exit(f"FAIL gap_tracks: {message}")


def read_layers(path):
    layers = {}
    for name, body in re.findall(r"^LAYER (met\d)\n(.*?)^END \1", open(path).read(), re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        pitch = re.search(r"PITCH ([\d.]+)", body)
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        spacing = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH 0\s+WIDTH 0 ([\d.]+)", body) \
            or re.search(r"^\s*SPACING ([\d.]+)", body, re.M)
        if not (direction and pitch and width and spacing):
            fail(f"layer {name} of {path} lacks a direction, pitch, width or spacing")
        layers[name] = (direction.group(1), float(pitch.group(1)), float(width.group(1)), float(spacing.group(1)))
    return layers


def read_macro(path):
    text = open(path).read()
    name = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not (name and size):
        fail(f"no macro size in {path}")
    return name.group(1), float(size.group(1)), float(size.group(2))


def read_adjustments(paths):
    adjustments = None
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+layer_adjustments\s+\{([^}]*)\}", line)
            if match:
                items = match.group(1).split()
                adjustments = {items[i]: float(items[i + 1]) for i in range(0, len(items), 2)}
    if adjustments is None:
        fail("no layer_adjustments in the settings")
    return adjustments


def main():
    if len(sys.argv) < 5:
        fail("usage: gap_tracks.py TECH_LEF MACRO_LEF DEF SETTINGS...")
    layers = read_layers(sys.argv[1])
    master, width, height = read_macro(sys.argv[2])
    text = open(sys.argv[3]).read()
    adjustments = read_adjustments(sys.argv[4:])
    for layer in ("met1", "met2", "met3", "met4"):
        if layer not in layers or layer not in adjustments:
            fail(f"{layer} has no pitch or no adjustment")
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x) / scale, int(y) / scale, int(n) * int(step) / scale)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        fail("no rows in the DEF")
    row_height = 2.72
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows),
            max(r[1] for r in rows) + row_height)
    macros = []
    for x, y, orient in re.findall(rf"- \S+ {re.escape(master)} \+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", text):
        w, h = (height, width) if orient in ("R90", "R270", "MXR90", "MYR90") else (width, height)
        macros.append((int(x) / scale, int(y) / scale, int(x) / scale + w, int(y) / scale + h))
    if len(macros) != 8:
        fail(f"{len(macros)} macros of {master} in the DEF, 8 expected")
    straps = [int(x) / scale for x in re.findall(r"NEW met4 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \1 \d+ \)", text)]
    strap_width = [int(w) / scale for w in re.findall(r"NEW met4 (\d+) \+ SHAPE STRIPE", text)]
    if not straps:
        fail("no met4 straps in the DEF")
    strap_width = max(strap_width)

    def vertical_tracks(left, right):
        gap = right - left
        tracks = {}
        for layer in ("met2", "met4"):
            _, pitch, _, _ = layers[layer]
            tracks[layer] = math.floor(gap / pitch)
        # Each met4 strap inside the gap takes its width and a spacing each
        # side off met4
        _, pitch, _, spacing = layers["met4"]
        inside = sorted({s for s in straps if left < s < right})
        blocked = len(inside) * math.ceil((strap_width + 2 * spacing) / pitch)
        usable = {layer: tracks[layer] * (1 - adjustments[layer]) for layer in tracks}
        usable["met4"] = max(0.0, usable["met4"] - blocked * (1 - adjustments["met4"]))
        return gap, tracks, len(inside), usable

    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, macros {width} x {height} um, "
          f"adjustments {adjustments}")
    middle = (core[1] + core[3]) / 2
    for row_name, in_row in (("north", lambda m: m[1] > middle), ("south", lambda m: m[3] < middle)):
        row = sorted((m for m in macros if in_row(m)), key=lambda m: m[0])
        if len(row) != 4:
            fail(f"{len(row)} macros in the {row_name} row, 4 expected")
        edges = [core[0]] + [v for m in row for v in (m[0], m[2])] + [core[2]]
        names = ["west side gap", "west pair channel", "centre gap", "east pair channel", "east side gap"]
        for index, name in enumerate(names):
            gap, tracks, strap_count, usable = vertical_tracks(edges[2 * index], edges[2 * index + 1])
            print(f"gap {row_name} {name}: {gap:.2f} um, met2 {tracks['met2']} tracks, met4 {tracks['met4']} "
                  f"tracks with {strap_count} straps, usable {usable['met2']:.0f} + {usable['met4']:.0f} = "
                  f"{usable['met2'] + usable['met4']:.0f}")
        if row_name == "north":
            strip = core[3] - max(m[3] for m in row)
        else:
            strip = min(m[1] for m in row) - core[1]
        horizontal = {layer: math.floor(strip / layers[layer][1]) * (1 - adjustments[layer]) for layer in ("met1", "met3")}
        print(f"strip {row_name} of the row: {strip:.2f} um, usable met1 {horizontal['met1']:.0f} + met3 "
              f"{horizontal['met3']:.0f} = {horizontal['met1'] + horizontal['met3']:.0f} horizontal tracks")
    band = min(m[1] for m in macros if m[1] > middle) - max(m[3] for m in macros if m[3] < middle)
    print(f"band between the rows: {band:.2f} um")


if __name__ == "__main__":
    main()
