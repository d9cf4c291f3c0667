#!/usr/bin/env python3
"""Judge the log of one view's read-back."""
import argparse
import re
import sys

PROBLEM = re.compile(r"^(Error|Warning)\b|\[(ERROR|WARNING)|^FAIL|Traceback|^ERROR", re.IGNORECASE)

# Summary lines that each view's script must print
SUMMARY = {
    "timing": r"^readback timing mode (\S+) corner (\S+) setup (-?[\d.]+) hold (-?[\d.]+) clocks (\d+)$",
    "lef": r"^readback lef macro (\S+) size ([\d.]+) x ([\d.]+) pins (\d+) obstructions (\S+) supplies (\S+)$",
    "liberty": r"^readback liberty (\S+) cell (\S+) pins (\d+) arcs (\d+)$",
    "gds": r"^readback gds top (\S+) layers (\d+) bbox ([\d.]+) x ([\d.]+) die ([\d.]+) x ([\d.]+)$",
    "ports": r"^readback ports (\d+) checked, worst margin (-?[\d.]+) ns$",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=sorted(SUMMARY))
    parser.add_argument("log")
    args = parser.parse_args()

    failures = []
    try:
        with open(args.log, errors="replace") as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print(f"FAIL {args.log}: {error}")
        sys.exit(1)

    for line in lines:
        if PROBLEM.search(line):
            failures.append(line.strip())

    summaries = [re.match(SUMMARY[args.kind], line) for line in lines]
    summaries = [match for match in summaries if match]
    if not summaries:
        failures.append(f"no summary line in {args.log}")

    # Timing
    # Setup is judged at the slow corner and hold at the fast one, since the
    # hand-off SDC carries each corner's clock arrival on the checks that bind
    # there. Every loaded driver must be annotated from the SPEF, and every
    # endpoint that check_setup lists must be held by an exception or a
    # constant.
    if args.kind == "timing":
        counts = [match for line in lines
                  if (match := re.match(r"^readback open items (\d+) drivers without parasitics (\d+)$", line))]
        if len(counts) != 1:
            failures.append("no count of open items")
        elif counts[0].group(1) != "0" or counts[0].group(2) != "0":
            failures.append(counts[0].group(0))
        for match in summaries:
            mode, corner, setup, hold, clocks = match.groups()
            if int(clocks) == 0:
                failures.append(f"{mode} {corner}: no clock")
            if corner.startswith("ss") and float(setup) < 0:
                failures.append(f"{mode} {corner}: setup slack {setup}")
            if corner.startswith("ff") and float(hold) < 0:
                failures.append(f"{mode} {corner}: hold slack {hold}")

    # Every timing view has the same ports
    if args.kind == "liberty":
        counts = {match.group(3) for match in summaries}
        if len(counts) > 1:
            failures.append(f"the views differ in their port count: {sorted(counts)}")
        if not any(line.startswith("wrapper path") for line in lines):
            failures.append("no path timed through the cell")

    # Layout views
    if args.kind == "gds":
        for match in summaries:
            width, height, die_width, die_height = map(float, match.groups()[2:])
            if abs(width - die_width) > 0.001 or abs(height - die_height) > 0.001:
                failures.append(f"GDS box {width} x {height} is not the die {die_width} x {die_height}")

    for failure in failures:
        print(f"FAIL {args.kind}: {failure}")
    for match in summaries:
        print(match.group(0))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
