#!/usr/bin/env python3
"""Port arcs of the block's Liberty against the port budgets of its SDC."""
import argparse
import bisect
import re
import sys

PICKED = {
    "func": {
        "baseband input": ["bb_data[0]", "bb_data[63]", "bb_valid"],
        "MPX output": ["mpx_data[0]", "mpx_data[17]", "mpx_valid"],
        "audio output": ["aud_data[0]", "aud_data[47]", "aud_valid"],
        "AHB input": ["hsel", "haddr[13]", "hwdata[31]"],
        "AHB output": ["hreadyout", "hresp", "hrdata[31]"],
    },
    "shift": {
        "scan input": ["scan_in[0]", "scan_in[39]", "scan_en"],
        "scan output": ["scan_out[0]", "scan_out[20]", "scan_out[39]"],
    },
}


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def read_liberty(path):
    """Templates and, for each pin, its timing groups with their tables."""
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        template = {}
        for axis in ("1", "2"):
            variable = re.search(rf"variable_{axis}\s*:\s*(\w+)", body)
            index = re.search(rf"index_{axis}\s*\(\"([^\"]*)\"\)", body)
            if variable and index:
                template[variable.group(1)] = numbers(index.group(1))
        template["order"] = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        templates[match.group(1)] = template

    pins = {}
    for match in re.finditer(r"\n    pin\(\"([^\"]+)\"\)\s*\{(.*?)\n    \}", text, re.S):
        groups = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", match.group(2), re.S):
            body = timing.group(1)
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", body)
            group = {
                "related": related.group(1) if related else None,
                "type": re.search(r"timing_type\s*:\s*(\w+)", body).group(1),
                "early": "sdf_cond" in body,
                "tables": [],
            }
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{\s*values\((.*?)\);", body, re.S):
                kind, template_name, values = table.groups()
                rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values)]
                group["tables"].append((kind, templates.get(template_name), rows))
            groups.append(group)
        pins[match.group(1)] = groups
    return pins


def at_load(template, rows, load):
    """Table values at the given load, one for each input transition."""
    order = template["order"]
    if "total_output_net_capacitance" not in order:
        raise ValueError(f"table without a load axis: {order}")
    loads = template["total_output_net_capacitance"]
    if order[0] == "total_output_net_capacitance":
        rows = [list(column) for column in zip(*rows)] if len(order) > 1 else [rows[0]]
    values = []
    for row in rows:
        index = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
        low, high = loads[index - 1], loads[index]
        values.append(row[index - 1] + (row[index] - row[index - 1]) * (load - low) / (high - low))
    return values


def read_sdc(path):
    clocks, uncertainty, means, delays = {}, {}, {}, {}
    loads = {}
    for line in open(path):
        if match := re.match(r"# mean arrival of (\S+) at (ss|ff)_\S+: (-?[\d.]+) ns, at \S+ early (-?[\d.]+) late", line):
            corner = {"ss": "slow", "ff": "fast"}[match.group(2)]
            means[(match.group(1), corner)] = float(match.group(3))
            means[(match.group(1), corner, "early")] = float(match.group(4))
        elif match := re.match(r"create_clock -name (\S+) -period ([\d.]+)", line):
            clocks[match.group(1)] = float(match.group(2))
        elif match := re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)", line):
            uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
        elif match := re.match(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] "
                               r"-(min|max) -add_delay \[get_ports \{(\S+)\}\]$", line):
            direction, value, clock, side, port = match.groups()
            delays[(port, side)] = (direction, clock, float(value))
        elif match := re.match(r"set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]", line):
            loads[match.group(2)] = float(match.group(1))
        elif re.match(r"set_(input|output)_delay", line):
            raise ValueError(f"unparsed port delay: {line.strip()}")
    return clocks, uncertainty, means, delays, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="the block's Liberty at the slow corner")
    parser.add_argument("--sdc", required=True, help="the block's standalone SDC of the same mode")
    parser.add_argument("--mode", choices=sorted(PICKED), default="func")
    parser.add_argument("--period", action="append", default=[], help="CLOCK=NS, in place of the SDC's")
    args = parser.parse_args()

    pins = read_liberty(args.liberty)
    clocks, uncertainty, means, delays, loads = read_sdc(args.sdc)
    for item in args.period:
        name, value = item.split("=")
        clocks[name] = float(value)
    if not pins or not clocks or not delays:
        print(f"FAIL nothing read: {len(pins)} pins, {len(clocks)} clocks, {len(delays)} port delays")
        sys.exit(1)

    # Each port's checks at the slow corner. The hold side uses the slow
    # corner's arrival, since the SDC's -min delays carry the fast one's.
    failures = []
    rows = {}
    unused = []
    for port in sorted({port for port, _ in delays}):
        if (port, "max") not in delays or (port, "min") not in delays:
            failures.append(f"{port}: no -min or no -max delay")
            continue
        direction, clock, late = delays[(port, "max")]
        _, _, early = delays[(port, "min")]
        period = clocks[clock]
        if direction == "input":
            early_slow = early + means.get((clock, "slow", "early"), 0.0) - means.get((clock, "fast", "early"), 0.0)
        else:
            early_slow = early - means.get((clock, "slow"), 0.0) + means.get((clock, "fast"), 0.0)
        setup_uncertainty = uncertainty.get((clock, "setup"), 0.0)
        hold_uncertainty = uncertainty.get((clock, "hold"), 0.0)
        groups = [group for group in pins.get(port, []) if group["related"] == clock]
        if port in pins and not pins[port]:
            unused.append(port)
            continue
        try:
            if direction == "input":
                setup = [max(max(row) for _, _, table in [t] for row in table)
                         for group in groups if group["type"] == "setup_rising" for t in group["tables"]]
                hold = [max(max(row) for _, _, table in [t] for row in table)
                        for group in groups if group["type"] == "hold_rising" for t in group["tables"]]
                if not setup or not hold:
                    raise ValueError("no setup or hold arc")
                late_arc, early_arc = max(setup), max(hold)
                setup_margin = period - setup_uncertainty - late - late_arc
                hold_margin = early_slow - early_arc - hold_uncertainty
            else:
                load = loads.get(port, 0.0)
                late_values = [value for group in groups if group["type"] == "rising_edge" and not group["early"]
                               for kind, template, table in group["tables"] if kind in ("cell_rise", "cell_fall")
                               for value in at_load(template, table, load)]
                early_values = [value for group in groups if group["type"] == "rising_edge" and group["early"]
                                for kind, template, table in group["tables"] if kind in ("cell_rise", "cell_fall")
                                for value in at_load(template, table, load)]
                if not late_values or not early_values:
                    raise ValueError("no clock-to-output arc")
                late_arc, early_arc = max(late_values), min(early_values)
                setup_margin = period - setup_uncertainty - late - late_arc
                hold_margin = early_arc + early_slow - hold_uncertainty
        except (ValueError, TypeError, KeyError) as error:
            failures.append(f"{port}: {error}")
            continue
        rows[port] = (direction, clock, period, late, early_slow, late_arc, early_arc, setup_margin, hold_margin)
        if setup_margin < 0:
            failures.append(f"{port}: {late:.3f} + {late_arc:.3f} leaves {setup_margin:.3f} ns of the "
                            f"{period:.3f} ns period less {setup_uncertainty} uncertainty")
        if hold_margin < 0:
            failures.append(f"{port}: hold margin {hold_margin:.3f} ns")

    print(f"{'interface':16} {'port':12} {'clock':8} {'period':>7} {'max dly':>8} {'min dly':>8} "
          f"{'late arc':>9} {'early arc':>9} {'setup mgn':>9} {'hold mgn':>9}")
    for interface, names in PICKED[args.mode].items():
        for name in names:
            if name not in rows:
                failures.append(f"picked port {name} not checked")
                continue
            _, clock, period, late, early, late_arc, early_arc, setup_margin, hold_margin = rows[name]
            print(f"{interface:16} {name:12} {clock:8} {period:7.3f} {late:8.3f} {early:8.3f} "
                  f"{late_arc:9.3f} {early_arc:9.3f} {setup_margin:9.3f} {hold_margin:9.3f}")
    worst_port = min(rows, key=lambda name: min(rows[name][7:]), default=None)
    worst = min(rows[worst_port][7:]) if worst_port else float("nan")
    if worst_port:
        _, clock, period, late, early, late_arc, early_arc, setup_margin, hold_margin = rows[worst_port]
        print(f"{'worst of all':16} {worst_port:12} {clock:8} {period:7.3f} {late:8.3f} {early:8.3f} "
              f"{late_arc:9.3f} {early_arc:9.3f} {setup_margin:9.3f} {hold_margin:9.3f}")
    print(f"ports without arcs, unused in the netlist: {' '.join(unused) or 'none'}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"readback ports {len(rows)} checked, worst margin {worst:.3f} ns")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
