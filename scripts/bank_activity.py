#!/usr/bin/env python3
"""Register banks of the final netlist, how often each loads on the workload run, and which are gated.

A bank is the bits of one RTL variable (one element of an array), found from the
register names that synthesis keeps. The activity is the sign-off run's own
annotation of the workload run on the final netlist (activity/activity.tcl):
for every register pin a toggle rate in transitions per second and the share
of time at 1.

- A gated register's clock pin toggles only on the cycles that its gate opens,
  so its load duty is its clock pin's rate over the root clock's rate.
- An ungated register's output changes at most once a cycle, so a bit changes
  on Q rate / f of the cycles. A bank changes on at least the largest of its
  bits' shares and at most their sum, which bound the share of cycles on which
  the bank holds its value.

The script fails on a missing file, a line it cannot read, a register without
activity on its clock or output pin, and a register whose clock it cannot
trace to a root.
"""
import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __import__("os").path.dirname(__file__))
from power_report import Design, Failure, read_netlist  # noqa: E402

ROOTS = ["clk_dsp", "clk_aud", "hclk"]
MIN_BITS = 8
LARGEST = 20


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"activity: {error}")
    # The annotation ends in the Tcl loop that applies it, which is not data.
    ends = [number for number, line in enumerate(lines) if line.startswith("foreach {objects setter}")]
    if len(ends) != 1:
        raise Failure(f"activity {path}: not the sign-off annotation (no single closing loop)")
    for number, line in enumerate(lines[:ends[0]], start=1):
        match = pattern.match(line)
        if not match:
            raise Failure(f"activity {path}:{number}: cannot read '{line[:80]}'")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Failure(f"activity {path}:{number}: a rate is not a number")
    if not activity:
        raise Failure(f"activity {path}: empty")
    return activity


def bank_of(name):
    """RTL variable of a register bit: the name before synthesis' cell suffix, less its last index."""
    bare = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", bare)


def unit_of(bank):
    parts = bank.split(".")
    if parts[0] == "u_equalizer" and len(parts) > 2 and parts[1].startswith("g_lane["):
        return "u_equalizer"
    return parts[0] if len(parts) > 1 else "top level"


def measure(design, activity):
    roots = {}
    for root in ROOTS:
        if root not in activity:
            raise Failure(f"activity has no rate for the clock port {root}")
        roots[root] = activity[root][0]
    banks = defaultdict(lambda: {"bits": 0, "gated": 0, "duty": [], "change": [], "domain": set()})
    for name, kind in design.kinds.items():
        if kind != "register":
            continue
        clock_net = design.register_clock(name)
        domain, gates = design.trace(clock_net)
        if domain not in roots:
            if domain == "scan/test":
                continue
            raise Failure(f"register {name}: its clock traces to no functional root")
        pins = design.cells[name][1]
        clock_pin = next(pin for pin in ("CLK", "CLK_N", "GATE", "GATE_N") if pin in pins)
        output_pin = "Q" if "Q" in pins else "Q_N"
        try:
            clock_rate = activity[f"{name}.{clock_pin}"][0]
            output_rate = activity[f"{name}.{output_pin}"][0]
        except KeyError as missing:
            raise Failure(f"register {name}: no activity for {missing}")
        frequency = roots[domain] / 2
        bank = banks[bank_of(name)]
        bank["bits"] += 1
        bank["domain"].add(domain)
        bank["change"].append(min(1.0, output_rate / frequency))
        if gates:
            bank["gated"] += 1
            bank["duty"].append(clock_rate / roots[domain])
    return banks


def verdict(bank):
    """Whether the bank holds its value on more than half of the cycles."""
    if bank["gated"] == bank["bits"]:
        duty = max(bank["duty"])
        return duty, "yes" if duty < 0.5 else "no"
    low = max(bank["change"])
    high = min(1.0, sum(bank["change"]))
    if high < 0.5:
        return high, "yes"
    if low >= 0.5:
        return low, "no"
    return high, "undecided"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("activity", help="activity/activity.tcl of the sign-off run")
    parser.add_argument("netlist", help="final flat netlist of the same layout")
    parser.add_argument("--list", action="store_true", help="list every bank of eight or more bits")
    args = parser.parse_args()
    try:
        activity = read_activity(args.activity)
        cells, ports = read_netlist(args.netlist)
        design = Design(cells, ports)
        banks = measure(design, activity)
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1
    if not banks:
        print("FAIL  no registers found")
        return 1

    print("Clock-gating coverage: register bits behind a bank gate (activity of the workload run)")
    for title, key in (("domain", lambda bank, data: ",".join(sorted(data["domain"]))),
                       ("unit", lambda bank, data: unit_of(bank))):
        totals = defaultdict(lambda: [0, 0])
        for bank, data in banks.items():
            totals[key(bank, data)][0] += data["bits"]
            totals[key(bank, data)][1] += data["gated"]
        print(f"\n  {title:24} {'bits':>6} {'gated':>6} {'coverage':>9}")
        for group, (bits, gated) in sorted(totals.items(), key=lambda item: -item[1][0]):
            print(f"  {group:24} {bits:6d} {gated:6d} {100 * gated / bits:8.1f}%")
    bits = sum(data["bits"] for data in banks.values())
    gated = sum(data["gated"] for data in banks.values())
    print(f"  {'all':24} {bits:6d} {gated:6d} {100 * gated / bits:8.1f}%")

    wide = {bank: data for bank, data in banks.items() if data["bits"] >= MIN_BITS}
    counts = defaultdict(lambda: [0, 0])
    for bank, data in wide.items():
        _, holds = verdict(data)
        counts[holds][0] += 1
        counts[holds][1] += data["gated"] == data["bits"]
    print(f"\nBanks of {MIN_BITS} bits or more: {len(wide)}")
    print("  holds its value on more than half of the cycles: "
          + ", ".join(f"{holds} {count} ({whole} gated whole)" for holds, (count, whole) in sorted(counts.items())))

    print(f"\nThe {LARGEST} largest banks: load duty where gated, else the bound on the share of cycles it changes")
    print(f"  {'bank':52} {'domain':8} {'bits':>5} {'gated':>5} {'duty':>7} {'holds':>9}")
    shown = sorted(wide.items(), key=lambda item: (-item[1]["bits"], item[0]))
    for bank, data in (shown if args.list else shown[:LARGEST]):
        share, holds = verdict(data)
        print(f"  {bank:52} {','.join(sorted(data['domain'])):8} {data['bits']:5d} {data['gated']:5d} "
              f"{100 * share:6.2f}% {holds:>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
