#!/usr/bin/env python3
"""Hand-off abstract LEF from the router's abstract of the block."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--obstruct", default="li1,met1,met2,met3,met4",
                        help="layers kept in the obstruction, comma-separated")
    parser.add_argument("--power-layer", default="met5")
    args = parser.parse_args()
    obstruct = args.obstruct.split(",")

    with open(args.source) as stream:
        lines = stream.read().splitlines()

    output = []
    pin = None
    pin_use = {}
    pin_layers = {}
    in_obs = False
    keep_layer = True
    kept = []
    dropped = []
    for line in lines:
        if line.startswith("# generated-by"):
            continue
        stripped = line.strip()
        words = stripped.rstrip(";").split()

        # Obstructions
        if stripped == "OBS":
            in_obs = True
            output.append(line)
            continue
        if in_obs:
            if stripped == "END":
                in_obs = False
                output.append(line)
                continue
            if words and words[0] == "LAYER":
                keep_layer = words[1] in obstruct
                (kept if keep_layer else dropped).append(words[1])
            if keep_layer:
                output.append(line)
            continue

        # Pins
        if words[:1] == ["PIN"]:
            pin = words[1]
            pin_layers[pin] = set()
        elif pin and words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
        elif pin and words[:1] == ["USE"]:
            pin_use[pin] = words[1]
        elif pin and words[:1] == ["LAYER"] and len(words) == 2:
            pin_layers[pin].add(words[1])
        output.append(line)

    problems = []
    missing = [layer for layer in obstruct if layer not in kept]
    if missing:
        problems.append(f"no obstruction on {', '.join(missing)}")
    supplies = [name for name, use in pin_use.items() if use in ("POWER", "GROUND")]
    if sorted(pin_use[name] for name in supplies) != ["GROUND", "POWER"]:
        problems.append(f"expected one power and one ground pin, found {supplies}")
    for name in supplies:
        if pin_layers[name] != {args.power_layer}:
            problems.append(f"supply pin {name} on {sorted(pin_layers[name])}")
    for name, layers in pin_layers.items():
        if name not in supplies and (args.power_layer in layers or not layers):
            problems.append(f"signal pin {name} on {sorted(layers)}")
    if not any(re.match(r"\s*SIZE ", line) for line in output):
        problems.append("no SIZE")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)

    with open(args.output, "w") as stream:
        stream.write("\n".join(output) + "\n")
    print(f"{args.output}: {len(pin_layers) - len(supplies)} signal pins, supplies "
          f"{' '.join(sorted(supplies))} on {args.power_layer}, obstructions on {' '.join(kept)}, "
          f"dropped {' '.join(dropped) or 'none'}")


if __name__ == "__main__":
    main()
