#!/usr/bin/env python3
"""Copy of a stitched netlist with one scan fault, for the scan shift check to fail on."""

import argparse
import re
import sys

CELL = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
# The scan output gates are named scan_out_gate_N (scan_out_gate[N] in older netlists)
GATE = re.compile(r"^\\?scan_out_gate(?:_|\[)(\d+)\]?$")


def statements(text):
    start = 0
    for match in re.finditer(r";", text):
        yield start, match.end()
        start = match.end()


def instances(text):
    found = {}
    for start, end in statements(text):
        cell = CELL.match(text, start, end)
        if not cell or cell.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin.group(1): pin.group(2) for pin in PIN.finditer(text, cell.end(), end)}
        found[cell.group(2)] = (cell.group(1), start, end, pins)
    return found


def connection(net):
    # An escaped name ends at white space
    return f"{net} " if net.startswith("\\") else net


def chain_back(found, driver_of, net, steps):
    # Placement may have buffered the scan path, so buffers are passed over
    while True:
        name = driver_of[net]
        pins = found[name][3]
        if "SCD" not in pins:
            net = pins["A"]
        elif steps == 0:
            return name
        else:
            net = pins["SCD"]
            steps -= 1


def replace_statement(text, found, name, new_text):
    _, start, end, _ = found[name]
    return text[:start] + new_text + text[end:]


def buffer_statement(name, source, sink):
    return f"\n sky130_fd_sc_hd__buf_1 {name} (.A({connection(source)}),\n    .X({connection(sink)}));"


def swap(text, found, steps):
    # The same depth in the first and the last chain, so the lengths stay
    # balanced and only the data shows the fault.
    gates = sorted((name for name in found if GATE.match(name)),
                   key=lambda name: int(GATE.match(name).group(1)))
    driver_of = {}
    for name, (cell, _, _, pins) in found.items():
        if "SCD" in pins and "Q" in pins:
            driver_of[pins["Q"]] = name
        elif re.match(r"sky130_fd_sc_hd__((clk)?buf_|dlygate|dlymetal|dlybuf)", cell):
            driver_of[pins["X"]] = name
    first = chain_back(found, driver_of, found[gates[0]][3]["B"], steps)
    last = chain_back(found, driver_of, found[gates[-1]][3]["B"], steps)
    first_scan_data = found[first][3]["SCD"]
    last_scan_data = found[last][3]["SCD"]
    edits = sorted([(first, last_scan_data), (last, first_scan_data)],
                   key=lambda edit: found[edit[0]][1], reverse=True)
    for name, scan_data in edits:
        _, start, end, _ = found[name]
        replacement = f".SCD({connection(scan_data)})"
        statement = re.sub(r"\.SCD\([^()]*\)", lambda _: replacement, text[start:end])
        text = text[:start] + statement + text[end:]
    return text, f"scan data of {first} and {last} swapped"


def ungate(text, found, chain):
    names = [name for name in found if GATE.match(name) and int(GATE.match(name).group(1)) == chain]
    if not names:
        raise SystemExit(f"no output gate of chain {chain}")
    name = names[0]
    if name not in found:
        raise SystemExit(f"no instance {name}")
    pins = found[name][3]
    statement = buffer_statement(name, pins["B"], pins["X"])
    return replace_statement(text, found, name, statement), f"{name} replaced by a buffer"


def bypass(text, found, domain):
    # The test-mode mux after the reset synchronizer is replaced by a buffer
    # from the synchronizer, so a 0 in its last stage clears the domain.
    stage = f"\\u_{domain}_reset.stage2"
    for name, (cell, _, _, pins) in found.items():
        if cell.startswith("sky130_fd_sc_hd__mux2_") and pins.get("A0") == stage:
            statement = buffer_statement(name, pins["A0"], pins["X"])
            return replace_statement(text, found, name, statement), f"reset mux {name} after {stage} bypassed"
    raise SystemExit(f"no mux after {stage}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["swap", "ungate", "bypass"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--steps", type=int, default=50, help="depth of the swapped flops")
    parser.add_argument("--chain", type=int, default=5, help="chain whose output gate is removed")
    parser.add_argument("--domain", default="dsp", choices=["dsp", "aud"])
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    found = instances(text)

    if arguments.fault == "swap":
        text, change = swap(text, found, arguments.steps)
    elif arguments.fault == "ungate":
        text, change = ungate(text, found, arguments.chain)
    else:
        text, change = bypass(text, found, arguments.domain)

    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"{arguments.output}: {change}")


if __name__ == "__main__":
    sys.exit(main())
