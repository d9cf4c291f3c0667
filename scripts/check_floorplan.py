#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 0.01
# Room ahead of a macro's read port for its logic, more than a channel or
# an edge margin
READ_ROOM = 100.0
ASPECT_TOLERANCE = 0.01
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "dout0", "dout1"}

PORT_SIDES = [
    (r"bb_", "west", "middle"),
    (r"mpx_", "east", "north"),
    (r"aud_", "east", "south"),
    (r"(clk_dsp|clk_aud|hclk|scan_clk|rst_dsp_n|rst_aud_n)$", "north", "centre"),
    (r"h", "north", "any"),
    (r"(scan_|test_)", "south", "any"),
]


def read_settings(paths):
    """Plain one-line settings; a later file overrides an earlier one."""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        text = open(path).read()
        for site, width, height in re.findall(r"^SITE (\S+)\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[site] = (float(width), float(height))
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[macro] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"PIN (\S+)\n(.*?)END \1\n", body, re.S):
                rect = re.search(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin_body)
                if rect:
                    x0, y0, x1, y1 = map(float, rect.groups())
                    pins[macro][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return sizes, pins


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(v) / scale for v in die.groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        site, x, y, count, step = match.groups()
        rows.append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale, site))
    design["rows"] = rows
    components = {}
    for statement in statements(text, "COMPONENTS"):
        name, master = statement.split()[1:3]
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            x, y, orient = match.groups()
            components[name] = (master, int(x) / scale, int(y) / scale, orient)
        else:
            components[name] = (master, None, None, None)
    design["components"] = components
    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        power = "USE POWER" in statement or "USE GROUND" in statement
        location = (int(placed.group(1)) / scale, int(placed.group(2)) / scale) if placed else None
        pins[name] = (layers, location, power)
    design["pins"] = pins
    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if "PLACEMENT" in statement and rect:
            blockages.append(("SOFT" in statement, [int(v) / scale for v in rect.groups()]))
    design["blockages"] = blockages
    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    design["nets"] = nets
    special_layers = defaultdict(set)
    for statement in statements(text, "SPECIALNETS"):
        name = statement.split()[1]
        special_layers[name].update(re.findall(r"(?:ROUTED|NEW|FIXED) (met\d|li1)", statement))
    design["special_layers"] = special_layers
    design["regular_layers"] = set(re.findall(r"(?:ROUTED|NEW) (met\d|li1)", text.split("\nNETS")[-1]))
    return design


def oriented_box(x, y, width, height, orient):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def read_side(macro_pins, height, orient):
    """Edge that carries the read port's data pins (dout1) once the macro is oriented."""
    read_pins = [pin[1] for name, pin in macro_pins.items() if name.startswith("dout1")]
    bottom = sum(read_pins) / len(read_pins) < height / 2
    if orient in ("FS", "S"):
        bottom = not bottom
    return "bottom" if bottom else "top"


class Check:
    def __init__(self, verbose):
        self.verbose = verbose
        self.failures = []
        self.passed = defaultdict(list)

    def rule(self, name, ok, message):
        if ok:
            self.passed[name].append(message)
            if self.verbose:
                print(f"ok   {name}: {message}")
        else:
            print(f"FAIL {name}: {message}")
            self.failures.append(name)

    def summary(self):
        for name, messages in self.passed.items():
            if name not in self.failures and not self.verbose:
                print(f"ok   {name}: {messages[0] if len(messages) == 1 else f'{len(messages)} items'}")
        failed = sorted(set(self.failures))
        print(f"floorplan check: {'FAILED ' + ', '.join(failed) if failed else 'passed'}")
        return 1 if failed else 0


def check_floorplan(check, design, settings, sizes, macro_pins, start):
    x0, y0, x1, y1 = design["die"]
    rows = design["rows"]
    row_height = sizes[rows[0][3]][1]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    if "die_area_max" in settings:
        die_area = (x1 - x0) * (y1 - y0)
        limit = float(settings["die_area_max"])
        check.rule("outline", die_area <= limit,
                   f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, {die_area:,.0f} um2, at most {limit:,.0f}")

    aspect = core_width / core_height
    target_aspect = float(settings["core_aspect"])
    check.rule("aspect", abs(aspect / target_aspect - 1) <= ASPECT_TOLERANCE,
               f"core {core_width:.1f} x {core_height:.1f} um, width/height {aspect:.3f}, target {target_aspect}")

    if start is not None:
        area = sum(sizes[master][0] * sizes[master][1] for master, *_ in start["components"].values())
        utilization = area / (core_width * core_height)
        target = float(settings["core_utilization"])
        check.rule("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                   f"{100 * utilization:.1f}% of the core at the start of placement, target {100 * target:.0f}%"
                   f" +/- {100 * UTILIZATION_TOLERANCE:.0f}")

    sram = settings["sram_master"]
    halo = float(settings["macro_halo"])
    margin = float(settings["macro_edge_margin"])
    side_margin = float(settings.get("macro_side_margin", margin))
    channel = float(settings["macro_channel"])
    block_limit = float(settings.get("channel_block_limit", 2 * channel))
    width, height = sizes[sram]
    macros = {name: value for name, value in design["components"].items() if value[0] == sram}
    boxes = {name: oriented_box(x, y, width, height, orient) for name, (_, x, y, orient) in macros.items()}
    check.rule("macros", len(macros) > 0, f"{len(macros)} macros of {sram}")

    for name, box in sorted(boxes.items()):
        inside = box[0] >= core[0] + side_margin - 0.5 and box[1] >= core[1] + margin - 0.5 \
            and box[2] <= core[2] - side_margin + 0.5 and box[3] <= core[3] - margin + 0.5
        check.rule("macro edge", inside, f"{name} at ({box[0]:.1f}, {box[1]:.1f}), {side_margin:.0f} um or more "
                   f"inside the core's west and east edges and {margin:.0f} um inside its north and south ones")
        blocked = [r for r in rows if r[1] + row_height > box[1] - halo + 0.01 and r[1] < box[3] + halo - 0.01
                   and r[2] > box[0] - halo + 0.01 and r[0] < box[2] + halo - 0.01]
        check.rule("halo", not blocked, f"{name}: no row within {halo:.0f} um of the macro")
        # The read data must face a band of logic, not the core edge or a
        # channel to the next macro
        side = read_side(macro_pins[sram], height, macros[name][3])
        if side == "top":
            ahead = [b[1] for other, b in boxes.items() if other != name and b[1] >= box[3] - 0.5
                     and b[0] < box[2] and b[2] > box[0]]
            room = min(ahead + [core[3]]) - box[3]
        else:
            ahead = [b[3] for other, b in boxes.items() if other != name and b[3] <= box[1] + 0.5
                     and b[0] < box[2] and b[2] > box[0]]
            room = box[1] - max(ahead + [core[1]])
        check.rule("orientation", room >= READ_ROOM,
                   f"{name} ({macros[name][3]}): read data (dout1) on the {side} edge, {room:.0f} um of room "
                   f"ahead of it (at least {READ_ROOM:.0f})")

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap_x = max(a[0] - b[2], b[0] - a[2])
            gap_y = max(a[1] - b[3], b[1] - a[3])
            gap = max(gap_x, gap_y)
            check.rule("channel", gap >= channel - 0.5, f"{first} to {second}: {gap:.1f} um")
            if gap_y < 0 and gap_x < block_limit:
                low, high = (a, b) if a[0] < b[0] else (b, a)
                covered = any(soft and r[0] <= low[2] + 0.5 and r[2] >= high[0] - 0.5
                              and r[1] <= max(low[1], high[1]) + 0.5 and r[3] >= min(low[3], high[3]) - 0.5
                              for soft, r in design["blockages"])
                check.rule("channel blockage", covered, f"soft blockage between {first} and {second}")
            elif gap_x < 0 and gap_y < block_limit:
                low, high = (a, b) if a[1] < b[1] else (b, a)
                covered = any(soft and r[1] <= low[3] + 0.5 and r[3] >= high[1] - 0.5
                              and r[0] <= max(low[0], high[0]) + 0.5 and r[2] >= min(low[2], high[2]) - 0.5
                              for soft, r in design["blockages"])
                check.rule("channel blockage", covered, f"soft blockage between {first} and {second}")

    for name, (layers, location, power) in sorted(design["pins"].items()):
        if power:
            ok = set(layers) == {settings["supply_layer"]}
            check.rule("supply pins", ok, f"{name} on {sorted(set(layers))}")
            continue
        signal_low, signal_high = settings["signal_layers"].split("-")
        allowed = {f"met{n}" for n in range(int(signal_low[3:]), int(signal_high[3:]) + 1)}
        if not set(layers) <= allowed:
            check.rule("pin layers", False, f"{name} on {layers}")
        if location is None:
            check.rule("pin sides", False, f"{name} is not placed")
            continue
        px, py = location
        edge = min((px - x0, "west"), (x1 - px, "east"), (py - y0, "south"), (y1 - py, "north"))[1]
        for pattern, side, part in PORT_SIDES:
            if re.match(pattern, name):
                ok = edge == side
                mid_x, mid_y = (x0 + x1) / 2, (y0 + y1) / 2
                if part == "north":
                    ok = ok and py > mid_y
                elif part == "south":
                    ok = ok and py < mid_y
                elif part == "middle":
                    ok = ok and abs(py - mid_y) < (y1 - y0) / 4
                elif part == "centre":
                    ok = ok and abs(px - mid_x) < (x1 - x0) / 10
                if not ok:
                    check.rule("pin sides", False, f"{name} on the {edge} edge at ({px:.1f}, {py:.1f}), wanted {side} {part}")
                break
    if "pin sides" not in check.failures:
        check.rule("pin sides", True, f"{len(design['pins'])} pins on their edges")

    supply = settings["supply_layer"]
    signal_on_supply = supply in design["regular_layers"]
    check.rule("routing layers", not signal_on_supply and settings["signal_layers"] == "met1-met4",
               f"signals on {settings['signal_layers']}, {supply} carries "
               f"{'signals too' if signal_on_supply else 'power only'}")
    others = [name for name, layers in design["special_layers"].items() if supply in layers and name not in ("VDD", "VSS")]
    check.rule("supply layer", not others, f"special nets on {supply}: {sorted(design['special_layers'])}")


def check_chains(check, design, settings, max_clock_gates):
    pin_to_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_to_net[(inst, pin)] = net
    masters = {name: value[0] for name, value in design["components"].items()}

    def loads(net):
        return [(inst, pin) for inst, pin in design["nets"].get(net, []) if pin not in OUTPUT_PINS]

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                return (inst, pin)
            if pin in OUTPUT_PINS:
                return (inst, pin)
        return None

    gates_behind = {}

    def domain(inst):
        pin = "CLK" if (inst, "CLK") in pin_to_net else "CLK_N"
        net = pin_to_net.get((inst, pin))
        gates = 0
        for _ in range(64):
            source = driver(net) if net else None
            if source is None or source[0] == "PIN":
                return None
            # Repair may clone a root mux (clone_N_u_host_clock...), which
            # still belongs to the same clock
            name = re.sub(r"^clone_\d+_", "", source[0])
            for prefix, clock in (("u_dsp_clock.u_mux", "clk_dsp"), ("u_dsp_clock.g_fast_root.u_root.u_out_nand", "clk_dsp"),
                                  ("u_aud_clock.u_mux", "clk_aud"), ("u_aud_clock.g_root.u_mux", "clk_aud"),
                                  ("u_host_clock", "hclk")):
                if name.startswith(prefix):
                    gates_behind[inst] = gates
                    return clock
            master = masters.get(source[0], "")
            if "sdlclkp" in master:
                gates += 1
                net = pin_to_net.get((source[0], "CLK"))
            elif re.search(r"__(clk)?(buf|inv)", master):
                net = pin_to_net.get((source[0], "A"))
            else:
                return None
        return None

    def next_stage(net):
        """Scan data pin or scan-out gate behind a net, through repair buffers and inverters."""
        frontier, seen = [net], set()
        while frontier:
            current = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads(current):
                if pin == "SCD" or inst.startswith("scan_out_gate"):
                    return inst, pin
                if pin == "A" and re.search(r"__(clk)?(buf|inv|dlygate|dlybuf|dlymetal)", masters.get(inst, "")):
                    frontier.append(pin_to_net.get((inst, "X")) or pin_to_net.get((inst, "Y")))
        return None

    count = int(settings["scan_chains"])
    lengths = []
    for chain in range(count):
        net = pin_to_net.get(("PIN", f"scan_in[{chain}]"))
        members = []
        ended = False
        while net is not None and len(members) <= len(masters):
            stage = next_stage(net)
            if stage is None:
                break
            if stage[1] != "SCD":
                ended = True
                break
            members.append(stage[0])
            net = pin_to_net.get((stage[0], "Q"))
        lengths.append(len(members))
        domains = {domain(inst) for inst in members}
        unknown = [inst for inst in members if domain(inst) is None]
        check.rule("chain", ended and len(domains) == 1 and None not in domains,
                   f"chain {chain}: {len(members)} flops, domain {sorted(str(d) for d in domains)}, "
                   f"{'ends at scan_out' if ended else 'broken'}"
                   + (f", no clock domain traced for {', '.join(unknown[:4])}" if unknown else ""))
        if members and re.search(r"\.stage1", members[-1]):
            check.rule("chain end", False, f"chain {chain} ends on synchronizer stage {members[-1]}")
    # Clock gates between a root controller's mux and each scanned register
    if gates_behind:
        deepest = max(gates_behind, key=gates_behind.get)
        check.rule("clock gates", gates_behind[deepest] <= max_clock_gates,
                   f"{gates_behind[deepest]} between the root mux and {deepest}, the most of "
                   f"{len(gates_behind)} registers traced (at most {max_clock_gates})")
    else:
        check.rule("clock gates", False, "no register's clock traced to a root")
    check.rule("chain count", len(lengths) == count and min(lengths) > 0, f"{count} chains")
    if lengths and max(lengths) > 0:
        balance = min(lengths) / max(lengths)
        limit = 1 - float(settings["scan_balance"])
        check.rule("chain balance", balance >= limit,
                   f"shortest {min(lengths)}, longest {max(lengths)}, {100 * balance:.1f}% (at least {100 * limit:.0f}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--start", help="DEF of the scan-inserted netlist before placement, for utilization")
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"],
                        help="layout settings, a derivative's after fmeq's")
    parser.add_argument("--package", default="rtl/fmeq_pkg.sv", help="RTL package with SCAN_CHAINS")
    parser.add_argument("--defines", default="", help="a derivative's defines, NAME=VALUE with spaces between")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
    parser.add_argument("--lef", nargs="+", default=[
        f"{kit}/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
        f"{kit}/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
        f"{kit}/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"])
    parser.add_argument("--max-clock-gates", type=int, default=1,
                        help="clock gates allowed between a root controller and a register")
    parser.add_argument("--verbose", action="store_true", help="print every passed item too")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    defined = re.search(r"FMEQ_SCAN_CHAINS=(\d+)", args.defines)
    if defined:
        settings["scan_chains"] = defined.group(1)
    elif not settings.get("scan_chains", "").isdigit():
        package = open(args.package).read()
        settings["scan_chains"] = re.search(r"SCAN_CHAINS\s*=\s*(\d+)", package).group(1)
    sizes, macro_pins = read_lef_sizes(args.lef)
    design = read_def(args.placed)
    start = read_def(args.start) if args.start else None
    check = Check(args.verbose)
    check_floorplan(check, design, settings, sizes, macro_pins, start)
    check_chains(check, design, settings, args.max_clock_gates)
    return check.summary()


if __name__ == "__main__":
    sys.exit(main())
