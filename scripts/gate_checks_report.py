#!/usr/bin/env python3
"""Hold the clock-gating setup and hold checks of every clock gate to zero slack in every mode and corner."""
import argparse
import math
import re
import sys
from collections import defaultdict

COLUMNS = ["mode", "corner", "gate", "cell", "setup", "hold"]
ROOT_GATE = re.compile(r"^u_(dsp|aud)_clock\.")


def read_tables(paths):
    rows = []
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise SystemExit(f"FAIL  {error}")
        if not lines or lines[0].split("\t") != COLUMNS:
            raise SystemExit(f"FAIL  {path}: header is not {' '.join(COLUMNS)}")
        if len(lines) < 2:
            raise SystemExit(f"FAIL  {path}: no clock gates")
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"FAIL  {path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                setup, hold = (float(value) for value in fields[4:6])
            except ValueError:
                raise SystemExit(f"FAIL  {path}:{number}: a slack is not a number")
            rows.append((fields[0], fields[1], fields[2], fields[3], setup, hold))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="gate_checks.tcl tables, one per mode and corner")
    parser.add_argument("--margin", type=float, default=0.0, help="slack that every check must keep (ns)")
    parser.add_argument("--timed-modes", default="func,capture",
                        help="modes in which every bank gate's enable must be timed")
    parser.add_argument("--fast-root", metavar="NAND",
                        help="the fast root's clock NAND, whose check every table must hold and time in the timed modes")
    args = parser.parse_args()
    rows = read_tables(args.tables)
    timed_modes = set(args.timed_modes.split(","))

    groups = defaultdict(list)
    for row in rows:
        groups[(row[0], row[1])].append(row)
    counts = {key: len(group) for key, group in groups.items()}
    failures = []
    if len(set(counts.values())) != 1:
        failures.append(f"the tables hold different numbers of gates: {counts}")

    print("Clock-gating checks at every clock gate's enable pin (derated, extracted parasitics)")
    print(f"  {'mode':8} {'corner':14} {'gates':>5} {'worst setup':>12} {'worst hold':>11} {'untimed':>8}  worst gates")
    for (mode, corner), group in sorted(groups.items()):
        banks = [row for row in group if not ROOT_GATE.match(row[2])]
        timed_setup = [row for row in group if math.isfinite(row[4])]
        timed_hold = [row for row in group if math.isfinite(row[5])]
        untimed = [row for row in banks if not math.isfinite(row[4]) or not math.isfinite(row[5])]
        setup = min(timed_setup, key=lambda row: row[4]) if timed_setup else None
        hold = min(timed_hold, key=lambda row: row[5]) if timed_hold else None
        print(f"  {mode:8} {corner:14} {len(group):5d} "
              f"{setup[4] if setup else float('inf'):12.3f} {hold[5] if hold else float('inf'):11.3f} "
              f"{len(untimed):8d}  {setup[2] if setup else '-'} / {hold[2] if hold else '-'}")
        for row in group:
            if row[4] < args.margin or row[5] < args.margin:
                failures.append(f"{mode} {corner} {row[2]}: setup {row[4]:.3f}, hold {row[5]:.3f} ns "
                                f"(at least {args.margin:.3f})")
        if mode in timed_modes and untimed:
            failures.append(f"{mode} {corner}: {len(untimed)} bank gates with an untimed enable, "
                            f"such as {untimed[0][2]}")
        if args.fast_root:
            roots = [row for row in group if row[2] == args.fast_root]
            if not roots:
                failures.append(f"{mode} {corner}: no check at the fast root {args.fast_root}")
            for row in roots:
                print(f"  {'':8} {'':14} {'root':>5} {row[4]:12.3f} {row[5]:11.3f} {'':8}  {row[2]} ({row[3]})")
                if mode in timed_modes and not (math.isfinite(row[4]) and math.isfinite(row[5])):
                    failures.append(f"{mode} {corner}: the fast root {row[2]} has an untimed check")

    cells = defaultdict(int)
    for row in rows:
        if (row[0], row[1]) == min(groups):
            cells[row[3]] += 1
    print("  cells: " + ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items())))

    if failures:
        for failure in failures[:20]:
            print(f"FAIL  {failure}")
        if len(failures) > 20:
            print(f"FAIL  and {len(failures) - 20} more")
        return 1
    print(f"PASS  every clock-gating check keeps {args.margin:.3f} ns in {len(groups)} tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
