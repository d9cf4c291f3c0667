#!/usr/bin/env python3
"""Break the sign-off power table down by clock domain, class and unit, with clock-gating coverage."""
import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.01
CLOCK_PORTS = {"clk_dsp": "clk_dsp", "clk_aud": "clk_aud", "hclk": "hclk", "scan_clk": "scan/test"}
DOMAINS = ["clk_dsp", "clk_aud", "hclk", "scan/test", "unassigned"]
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}
MACRO_OUTPUTS = {"dout0", "dout1"}
REGISTER_CLOCKS = ("CLK", "CLK_N", "GATE", "GATE_N")
SCAN_PINS = {"SCD", "SCE"}
CLASSES = ["clock buffers and inverters", "clock gates", "root muxes", "registers",
           "combinational logic", "macros", "physical cells"]
UNGATED_GROUPS = 5


class Failure(Exception):
    pass


def kind_of(master):
    if not master.startswith("sky130_fd_sc_hd__"):
        return "macro"
    base = master[len("sky130_fd_sc_hd__"):]
    if re.match(r"(tapvpwrvgnd|tap|fill|decap|diode)", base):
        return "physical"
    if re.match(r"s?dlclkp_", base):
        return "gate"
    if re.match(r"(sedf|edf|sdf|df|dlx|dlr)", base):
        return "register"
    if re.match(r"(clk)?(buf|inv|bufinv|dlybuf|dlygate|dlymetal|clkdlybuf)", base):
        return "buffer"
    if re.match(r"mux2i?_", base):
        return "mux"
    return "logic"


# Instance table
def read_table(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"instance table: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Failure(f"instance table {path}: header is not {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Failure(f"instance table {path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise Failure(f"instance table {path}:{number}: a power is not a number")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise Failure(f"instance table {path}:{number}: total is not the sum of its parts")
        if fields[0] in rows:
            raise Failure(f"instance table {path}:{number}: {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise Failure(f"instance table {path}: no instances")
    return rows


# Flat netlist
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"netlist: {error}")
    if not re.search(r"^endmodule\s*$", text, re.M):
        raise Failure(f"netlist {path}: no endmodule, so the file is cut short")
    cells = {}
    ports = {}
    net_token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+")
    for statement in text.split(";"):
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        if not statement or statement == "endmodule" or statement.startswith("module "):
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)$", statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            if direction != "wire":
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise Failure(f"netlist {path}: cannot parse '{statement[:80]}'")
        master, name, body = instance.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin] = [token.lstrip("\\") for token in net_token.findall(expression) if "'" not in token]
        leftover = re.sub(r"\.(\w+)\s*\(([^()]*)\)", "", body)
        if leftover.strip(" \t\n,"):
            raise Failure(f"netlist {path}: cannot parse the pins of {name}")
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        raise Failure(f"netlist {path}: no cells")
    return cells, ports


# Sign-off figure and the per-macro estimate
def read_report(path):
    try:
        report = json.load(open(path))
        return float(report["figures"]["power_mw"])
    except OSError as error:
        raise Failure(f"report: {error}")
    except (ValueError, KeyError, TypeError):
        raise Failure(f"report {path}: no figures.power_mw")


def read_macro_estimates(path):
    try:
        limits = tomllib.load(open(path, "rb"))
        return {cell: float(value) for cell, value in limits["power"]["macro_mw"].items()}
    except OSError as error:
        raise Failure(f"limits: {error}")
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError, AttributeError):
        raise Failure(f"limits {path}: no power.macro_mw table")


# The derivative's fast clock root: its clock NAND stands for the root gate
# and its output NAND for the root mux, their pins named as the gate's and
# the mux's
FAST_ROOT = {r"\.u_root\.u_clock_nand$": ("gate", {"A": "CLK", "B": "GATE"}),
             r"\.u_root\.u_out_nand$": ("mux", {"A": "A0", "B": "A1"})}


class Design:
    def __init__(self, cells, ports):
        self.cells = dict(cells)
        self.kinds = {name: kind_of(master) for name, (master, _) in cells.items()}
        for name, (master, pins) in cells.items():
            for pattern, (kind, names) in FAST_ROOT.items():
                if re.search(pattern, name) and re.match(r"sky130_fd_sc_hd__nand2_", master):
                    self.kinds[name] = kind
                    self.cells[name] = (master, {names.get(pin, pin): nets for pin, nets in pins.items()})
        cells = self.cells
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
        for name, (master, pins) in cells.items():
            outputs = MACRO_OUTPUTS if self.kinds[name] == "macro" else CELL_OUTPUTS
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.clock_nets = self.find_clock_nets()
        self.domains = {}

    def net(self, name, pin):
        nets = self.cells[name][1].get(pin) or [None]
        return nets[0]

    def outputs(self, name):
        outputs = MACRO_OUTPUTS if self.kinds[name] == "macro" else CELL_OUTPUTS
        return [net for pin, nets in self.cells[name][1].items() if pin in outputs for net in nets]

    def find_clock_nets(self):
        stepping = {"buffer": {"A"}, "gate": {"CLK"}, "mux": {"A0", "A1"}}
        found = set()
        frontier = [port for port in CLOCK_PORTS if port in self.driver]
        while frontier:
            net = frontier.pop()
            if net in found:
                continue
            found.add(net)
            for name, pin in self.loads[net]:
                if pin in stepping.get(self.kinds[name], ()):
                    frontier.extend(self.outputs(name))
        return found

    def trace(self, net):
        """Domain of a clock net and the bank gates between it and its root mux or port."""
        gates = []
        for _ in range(256):
            source = self.driver.get(net)
            if source is None:
                return None, gates
            name, pin = source
            if name == "PORT":
                return CLOCK_PORTS.get(pin), gates
            kind = self.kinds[name]
            if kind == "mux" and net in self.clock_nets:
                if name not in self.domains:
                    self.domains[name] = self.trace(self.net(name, "A0"))[0]
                return self.domains[name], gates
            if kind == "gate":
                gates.append(name)
                net = self.net(name, "CLK")
            elif kind == "buffer":
                net = self.net(name, "A")
            else:
                return None, gates
        return None, gates

    def register_clock(self, name):
        for pin in REGISTER_CLOCKS:
            net = self.net(name, pin)
            if net is not None:
                return net
        return None


def unit_of(name, units):
    bare = re.sub(r"^clone_\d+_", "", name)
    for unit in units:
        if bare == unit or bare.startswith(unit + ".") or bare.startswith(unit + "_"):
            return unit
    return None


def top_unit(unit):
    return unit.split(".")[0]


def stem_of(name):
    bare = re.sub(r"\$.*$", "", name)
    head, _, tail = bare.rpartition(".")
    tail = re.sub(r"\[\d+\]", "[*]", tail)
    return f"{head}.{tail}" if head else tail


def has_enable(name):
    match = re.search(r"\$_([A-Z]+)_", name)
    return "E" in match.group(1) if match else None


def spread(total, keys, weights=None):
    """Split one power over several owners, evenly or by weight."""
    if weights is None:
        weights = {key: 1 for key in keys}
    whole = sum(weights.values())
    return {key: total * weight / whole for key, weight in weights.items()}


def breakdown(table, design, macro_mw):
    cells, kinds = design.cells, design.kinds

    # Units from register and macro names
    units_seen = set()
    for name, kind in kinds.items():
        if kind in ("register", "macro") or (kind in ("gate", "mux") and name.startswith("u_")):
            first = name.split(".")
            unit = first[0]
            if unit == "u_equalizer" and len(first) > 2 and first[1].startswith("g_lane["):
                unit = f"{first[0]}.{first[1]}"
            if unit.startswith("u_"):
                units_seen.add(unit)
    units = sorted(units_seen, key=len, reverse=True)

    # Registers: domain, bank gates and unit
    register_domain, register_gated, register_unit = {}, {}, {}
    for name, kind in kinds.items():
        if kind != "register":
            continue
        domain, gates = design.trace(design.register_clock(name))
        register_domain[name] = domain or "unassigned"
        register_gated[name] = bool(gates)
        register_unit[name] = unit_of(name, units) or "top level"

    # Macros by their clock pins
    macro_domains = {}
    for name, kind in kinds.items():
        if kind == "macro":
            found = {design.trace(design.net(name, pin))[0] for pin in ("clk0", "clk1") if design.net(name, pin)}
            macro_domains[name] = sorted(domain or "unassigned" for domain in found) or ["unassigned"]

    # Clock network: sinks below each cell give its unit shares
    clock_cells = {name for name, kind in kinds.items()
                   if kind in ("buffer", "gate", "mux") and any(net in design.clock_nets for net in design.outputs(name))}
    sinks_below = {}

    def sinks(net):
        if net in sinks_below:
            return sinks_below[net]
        counts = Counter()
        for name, pin in design.loads[net]:
            if name in clock_cells:
                for output in design.outputs(name):
                    counts.update(sinks(output))
            elif kinds[name] == "register" and pin in REGISTER_CLOCKS:
                counts[register_unit[name]] += 1
            elif kinds[name] == "macro":
                counts[unit_of(name, units) or "top level"] += 1
        sinks_below[net] = counts
        return counts

    clock_domain, clock_units = {}, {}
    for name in clock_cells:
        output = next(net for net in design.outputs(name) if net in design.clock_nets)
        clock_domain[name] = design.trace(output)[0] or "unassigned"
        counts = sinks(output)
        clock_units[name] = dict(counts) if counts else {"top level": 1}
    gate_unit = {name: max(clock_units[name], key=clock_units[name].get)
                 for name in clock_cells if kinds[name] in ("gate", "mux")}

    # Combinational cells by their loads
    labels, label_ids = [], {}

    def label(domain, unit):
        key = (domain, unit)
        if key not in label_ids:
            label_ids[key] = len(labels)
            labels.append(key)
        return 1 << label_ids[key]

    logic = {name for name, kind in kinds.items() if kind in ("logic", "buffer", "mux") and name not in clock_cells}
    marks = defaultdict(int)
    work = []

    def mark(net, bits):
        source = design.driver.get(net)
        if source and source[0] in logic and marks[source[0]] | bits != marks[source[0]]:
            marks[source[0]] |= bits
            work.append(source[0])

    for name, (master, pins) in cells.items():
        kind = kinds[name]
        for pin, nets in pins.items():
            if kind == "register" and pin not in REGISTER_CLOCKS:
                domain = "scan/test" if pin in SCAN_PINS else register_domain[name]
                bits = label(domain, register_unit[name])
            elif kind == "gate" and pin in ("GATE", "SCE") and name in clock_cells:
                domain = "scan/test" if pin == "SCE" else clock_domain[name]
                bits = label(domain, gate_unit[name])
            elif kind == "mux" and pin == "S" and name in clock_cells:
                bits = label("scan/test", gate_unit[name])
            elif kind == "macro" and not pin.startswith("clk"):
                bits = label(macro_domains[name][0], unit_of(name, units) or "top level")
            else:
                continue
            for net in nets:
                mark(net, bits)
    while work:
        name = work.pop()
        for pin, nets in cells[name][1].items():
            if pin not in CELL_OUTPUTS:
                for net in nets:
                    mark(net, marks[name])

    # Then by their drivers, where no load was reached
    forward = defaultdict(int)
    work = []
    for name, kind in kinds.items():
        if kind in ("register", "macro"):
            if kind == "register":
                bits = label(register_domain[name], register_unit[name])
            else:
                bits = label(macro_domains[name][0], unit_of(name, units) or "top level")
            for net in design.outputs(name):
                for load, _ in design.loads[net]:
                    if load in logic and not marks[load] and forward[load] | bits != forward[load]:
                        forward[load] |= bits
                        work.append(load)
    while work:
        name = work.pop()
        for net in design.outputs(name):
            for load, _ in design.loads[net]:
                if load in logic and not marks[load] and forward[load] | forward[name] != forward[load]:
                    forward[load] |= forward[name]
                    work.append(load)

    def decode(bits):
        return [labels[index] for index in range(len(labels)) if bits >> index & 1]

    # Sums
    by_domain = defaultdict(lambda: defaultdict(float))
    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0])
    shared_logic = 0.0
    unplaced = [name for name in cells if name not in table]
    if unplaced:
        raise Failure(f"{len(unplaced)} netlist cells are not in the instance table, such as {unplaced[0]}")
    for name, (master, internal, switching, leakage) in table.items():
        kind = kinds.get(name)
        if kind is None:
            if kind_of(master) != "physical":
                raise Failure(f"{name} ({master}) of the instance table is not in the netlist")
            kind = "physical"
        elif cells[name][0] != master:
            raise Failure(f"{name} is {master} in the instance table and {cells[name][0]} in the netlist")
        estimate = macro_mw.get(master, 0.0) * 1e-3 if kind == "macro" else 0.0
        total = internal + switching + leakage + estimate

        if name in clock_cells:
            group = {"gate": "clock gates", "mux": "root muxes"}.get(kind, "clock buffers and inverters")
            domains = {clock_domain[name]: total}
            units_share = spread(total, None, clock_units[name])
            column = "clock network"
        elif kind == "register":
            group = "registers"
            domains = {register_domain[name]: total}
            units_share = {register_unit[name]: total}
            column = "registers"
        elif kind == "macro":
            if master not in macro_mw:
                raise Failure(f"{name}: no power.macro_mw for {master}")
            group = "macros"
            domains = spread(total, macro_domains[name])
            units_share = {unit_of(name, units) or "top level": total}
            column = "macros"
        elif kind == "physical":
            group = "physical cells"
            domains = {"unassigned": total}
            units_share = {"physical cells": total}
            column = "physical cells"
        else:
            group = "combinational logic"
            found = decode(marks[name] or forward[name])
            named = unit_of(name, units)
            if found:
                domain_set = sorted({domain for domain, _ in found})
                domains = spread(total, domain_set)
                if len(domain_set) > 1:
                    shared_logic += total
                units_share = {named: total} if named else spread(total, sorted({unit for _, unit in found}))
            else:
                domains = {"unassigned": total}
                units_share = {named or "top level": total}
            column = "logic"

        for domain, share in domains.items():
            by_domain[domain][column] += share
            by_domain[domain]["total"] += share
        row = by_class[group]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += estimate
        for unit, share in units_share.items():
            by_unit[unit][1] += share
        if kind == "register":
            by_unit[register_unit[name]][0] += 1

    # Gating coverage and ungated groups
    coverage = defaultdict(lambda: [0, 0, 0.0])
    groups = defaultdict(lambda: {"count": 0, "power": 0.0, "domain": set(), "enable": set()})
    for name, domain in register_domain.items():
        coverage[domain][0] += 1
        power = table[name][1] + table[name][2] + table[name][3]
        if register_gated[name]:
            coverage[domain][1] += 1
            continue
        coverage[domain][2] += power
        group = groups[stem_of(name)]
        group["count"] += 1
        group["power"] += power
        group["domain"].add(domain)
        group["enable"].add(has_enable(name))

    untraced = sorted(name for name, domain in register_domain.items() if domain == "unassigned")
    estimate_mw = sum(macro_mw.get(cells[name][0], 0.0) for name in macro_domains)
    return by_domain, by_class, by_unit, coverage, groups, shared_logic, untraced, estimate_mw


def mw(watts):
    return f"{watts * 1e3:9.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="per-instance power table of the sign-off run")
    parser.add_argument("netlist", help="final flat netlist of the same layout")
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("--limits", default="signoff/fmeq.limits.toml",
                        help="limits file with the per-macro power estimate (power.macro_mw)")
    args = parser.parse_args()

    try:
        table = read_table(args.table)
        cells, ports = read_netlist(args.netlist)
        signoff_mw = read_report(args.report)
        macro_mw = read_macro_estimates(args.limits)
        design = Design(cells, ports)
        missing = [port for port in CLOCK_PORTS if port not in design.driver]
        if missing:
            raise Failure(f"netlist has no clock port {', '.join(missing)}")
        by_domain, by_class, by_unit, coverage, groups, shared_logic, untraced, estimate_mw = \
            breakdown(table, design, macro_mw)
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1

    # Total against the sign-off figure
    total = sum(row[1] + row[2] + row[3] + row[4] for row in by_class.values())
    difference = abs(total * 1e3 - signoff_mw) / signoff_mw if signoff_mw else float("inf")
    print("Power at tt_025C_1v80 on the workload run (an estimate: SRAMs have a typical-only view and "
          f"carry {estimate_mw:.1f} mW of fixed macro power)")
    print(f"  instance table  {total * 1e3:.3f} mW, with the fixed macro power")
    print(f"  report.json     {signoff_mw:.3f} mW")
    print(f"  difference      {100 * difference:.3f} % (at most {100 * TOLERANCE:.0f} %)")

    print("\nBy clock domain (mW)")
    print(f"  {'domain':12} {'clock net':>9} {'registers':>9} {'logic':>9} {'macros':>9} {'physical':>9} {'total':>9} {'share':>7}")
    for domain in DOMAINS:
        row = by_domain.get(domain, {})
        print(f"  {domain:12} {mw(row.get('clock network', 0))} {mw(row.get('registers', 0))} {mw(row.get('logic', 0))} "
              f"{mw(row.get('macros', 0))} {mw(row.get('physical cells', 0))} {mw(row.get('total', 0))} "
              f"{100 * row.get('total', 0) / total:6.1f}%")
    print(f"  Logic that feeds registers of several domains ({shared_logic * 1e3:.3f} mW) is shared evenly among them.")

    print("\nBy class (mW)")
    print(f"  {'class':28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'macro est':>9} {'total':>9} {'share':>7}")
    for group in CLASSES:
        count, internal, switching, leakage, estimate = by_class.get(group, [0, 0, 0, 0, 0])
        whole = internal + switching + leakage + estimate
        print(f"  {group:28} {count:7d} {mw(internal)} {mw(switching)} {mw(leakage)} {mw(estimate)} {mw(whole)} {100 * whole / total:6.1f}%")

    print("\nBy unit (mW)")
    print(f"  {'unit':24} {'registers':>9} {'total':>9} {'share':>7}")
    merged = defaultdict(lambda: [0, 0.0])
    for unit, (count, power) in by_unit.items():
        merged[top_unit(unit)][0] += count
        merged[top_unit(unit)][1] += power
    for unit, (count, power) in sorted(merged.items(), key=lambda item: -item[1][1]):
        print(f"  {unit:24} {count:9d} {mw(power)} {100 * power / total:6.1f}%")
    print("  Cells without a unit in their name go to the units whose registers they feed (clock cells by their")
    print("  registers below), and otherwise to 'top level'.")

    print("\nEqualizer by lane (mW)")
    for unit, (count, power) in sorted(by_unit.items()):
        if top_unit(unit) == "u_equalizer":
            print(f"  {unit if '.' in unit else 'u_equalizer, shared':24} {count:9d} {mw(power)}")

    print("\nClock-gating coverage: registers behind a bank clock gate")
    print(f"  {'domain':12} {'registers':>9} {'gated':>7} {'coverage':>9} {'ungated mW':>11}")
    for domain in DOMAINS:
        count, gated, ungated = coverage.get(domain, [0, 0, 0.0])
        if count:
            print(f"  {domain:12} {count:9d} {gated:7d} {100 * gated / count:8.1f}% {mw(ungated):>11}")
    count, gated, ungated = (sum(value[index] for value in coverage.values()) for index in range(3))
    print(f"  {'all':12} {count:9d} {gated:7d} {100 * gated / count:8.1f}% {mw(ungated):>11}")
    if untraced:
        print(f"  {len(untraced)} registers trace to no root, such as {untraced[0]}")

    print("\nLargest ungated groups, by the power of their own registers")
    print(f"  {'group':56} {'domain':10} {'regs':>5} {'enable':>7} {'mW':>9}")
    for stem, group in sorted(groups.items(), key=lambda item: -item[1]["power"])[:UNGATED_GROUPS]:
        enable = {True: "yes", False: "no"}.get(group["enable"].pop(), "?") if len(group["enable"]) == 1 else "mixed"
        print(f"  {stem:56} {','.join(sorted(group['domain'])):10} {group['count']:5d} {enable:>7} {mw(group['power'])}")

    if difference > TOLERANCE:
        print(f"\nFAIL  the instance table sums to {total * 1e3:.3f} mW and report.json gives {signoff_mw:.3f} mW")
        return 1
    if untraced:
        print(f"\nFAIL  {len(untraced)} registers trace to no clock root, so the domain figures are incomplete")
        return 1
    print("\nPASS  the instance table agrees with report.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
