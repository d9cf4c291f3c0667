#!/usr/bin/env python3
"""Slack through the spare cells of a metal-only change.

Usage: eco_paths_report.py TABLE...

Each table is one mode at one corner (mode, corner, pin, setup, hold).
Setup is judged at the slow corner and hold at every corner. A slack of INF
means no timed path in that mode, which the functional mode must not show.
A pin with a negative slack, a functional pin without a path, a missing
table or an unread line fails.
"""
import sys

SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"
FUNCTIONAL = "func"


def number(text):
    if text in ("INF", "inf", "1e+30"):
        return None
    value = float(text)
    return None if abs(value) >= 1e29 else value


def main():
    if len(sys.argv) < 2:
        print("FAIL no tables given")
        return 2
    rows = {}
    failures = []
    modes = set()
    corners = set()
    for path in sys.argv[1:]:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"FAIL {path}: {error}")
            return 1
        if len(lines) < 2 or lines[0].split("\t") != ["mode", "corner", "pin", "setup", "hold"]:
            print(f"FAIL {path}: no header or no rows")
            return 1
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != 5:
                print(f"FAIL {path}: unread line: {line}")
                return 1
            mode, corner, pin, setup, hold = fields
            try:
                setup_value, hold_value = number(setup), number(hold)
            except ValueError:
                print(f"FAIL {path}: unread slack: {line}")
                return 1
            modes.add(mode)
            corners.add(corner)
            rows.setdefault(pin, {})[(mode, corner)] = (setup_value, hold_value)

    for corner in (SLOW, FAST):
        if corner not in corners:
            print(f"FAIL no table of corner {corner}")
            return 1
    if FUNCTIONAL not in modes:
        print(f"FAIL no table of mode {FUNCTIONAL}")
        return 1
    print(f"{len(rows)} pins, modes {', '.join(sorted(modes))}, corners {', '.join(sorted(corners))}")
    print(f"{'pin':60s} {'mode':8s} {'setup ss':>9s} {'hold ss':>9s} {'hold ff':>9s}")
    worst = {"setup": None, "hold": None}
    for pin in sorted(rows):
        for mode in sorted(modes):
            setup = rows[pin].get((mode, SLOW), (None, None))[0]
            holds = {corner: rows[pin].get((mode, corner), (None, None))[1] for corner in sorted(corners)}
            shown = [setup, holds.get(SLOW), holds.get(FAST)]
            text = ["-" if value is None else f"{value:.3f}" for value in shown]
            print(f"{pin:60s} {mode:8s} " + " ".join(f"{item:>9s}" for item in text))
            if mode == FUNCTIONAL and (setup is None or any(value is None for value in holds.values())):
                failures.append(f"{pin}: no timed path in {mode}")
            if setup is not None:
                if setup < 0:
                    failures.append(f"{pin}: setup {setup:.3f} ns in {mode}")
                worst["setup"] = setup if worst["setup"] is None else min(worst["setup"], setup)
            for corner, value in holds.items():
                if value is None:
                    continue
                if value < 0:
                    failures.append(f"{pin}: hold {value:.3f} ns in {mode} at {corner}")
                worst["hold"] = value if worst["hold"] is None else min(worst["hold"], value)
    for failure in failures:
        print(f"FAIL {failure}")
    if worst["setup"] is None or worst["hold"] is None:
        print("FAIL no slack was read")
        return 1
    print(f"worst setup {worst['setup']:.3f} ns at ss, worst hold {worst['hold']:.3f} ns")
    if failures:
        return 1
    print("PASS every pin of the spares in use meets setup and hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
