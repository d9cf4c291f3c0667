#!/usr/bin/env python3
"""Clock insertion delays per mode, corner and sink group, held to a window."""
import argparse
import csv
import sys
from collections import defaultdict

GROUPS = ("flops", "controller", "sram")


def parse_window(text):
    clock, bounds = text.split("=")
    low, high, skew = (float(value) for value in bounds.split(":"))
    return clock, (low, high, skew)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("tables", nargs="+", help="sink tables written by insertion_delays.tcl")
parser.add_argument("--window", action="append", type=parse_window, default=[],
                    help="CLOCK=LOW:HIGH:SKEW in ns, judged on plain figures")
parser.add_argument("--margin", type=float, default=0.0,
                    help="distance in ns that the earliest and latest sink must keep to the window")
parser.add_argument("--judge", default="ss_100C_1v60", help="corner that the window applies to")
parser.add_argument("--modes", default="func,capture", help="modes that the window applies to, comma-separated")
arguments = parser.parse_args()
windows = dict(arguments.window)
window_modes = arguments.modes.split(",")

# Sinks by mode, corner and clock
rows = defaultdict(list)
for path in arguments.tables:
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            key = (row["mode"], row["corner"], row["clock"])
            rows[key].append((row["group"], float(row["plain"]), float(row["derated_late"]),
                              float(row["derated_early"])))
if not rows:
    sys.exit("FAIL no sinks in the tables")

failures = []
seen = set()
print(f"{'mode':8} {'corner':14} {'clock':9} {'group':11} {'sinks':>6} "
      f"{'min':>6} {'max':>6} {'early':>6} {'late':>6}")
for (mode, corner, clock), sinks in sorted(rows.items()):
    plain = [sink[1] for sink in sinks]
    for group in GROUPS:
        members = [sink for sink in sinks if sink[0] == group]
        if not members:
            continue
        print(f"{mode:8} {corner:14} {clock:9} {group:11} {len(members):6d} "
              f"{min(m[1] for m in members):6.3f} {max(m[1] for m in members):6.3f} "
              f"{min(m[3] for m in members):6.3f} {max(m[2] for m in members):6.3f}")
    skew = max(plain) - min(plain)
    derated_skew = max(sink[2] for sink in sinks) - min(sink[3] for sink in sinks)
    print(f"{mode:8} {corner:14} {clock:9} {'skew':11} {len(sinks):6d} "
          f"{skew:6.3f} {'':6} {derated_skew:6.3f}")

    # Window, on the plain figures at the judged corner
    if clock not in windows or corner != arguments.judge or mode not in window_modes:
        continue
    seen.add((mode, clock))
    low, high, skew_limit = windows[clock]
    margin = arguments.margin
    if min(plain) < low + margin:
        failures.append(f"{mode} {corner} {clock}: earliest sink {min(plain):.3f} ns, under {low} ns "
                        f"plus {margin} ns")
    if max(plain) > high - margin:
        failures.append(f"{mode} {corner} {clock}: latest sink {max(plain):.3f} ns, over {high} ns "
                        f"less {margin} ns")
    if skew > skew_limit:
        failures.append(f"{mode} {corner} {clock}: skew {skew:.3f} ns, over {skew_limit} ns")

# A window whose clock never appeared cannot pass
for mode in window_modes:
    for clock in windows:
        if (mode, clock) not in seen:
            failures.append(f"{mode} {arguments.judge} {clock}: no sinks found")

print()
for failure in failures:
    print(f"FAIL {failure}")
for clock, (low, high, skew_limit) in sorted(windows.items()):
    print(f"window {clock}: {low} to {high} ns, skew {skew_limit} ns, at {arguments.judge} "
          f"in {' and '.join(window_modes)}, without derates, {arguments.margin} ns kept to each bound")
print("insertion delays " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
