#!/usr/bin/env python3
"""Run-time copy of an SRAM's LEF with the gate area behind each input pin scaled down for the flow's antenna repair."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--scale", type=float, required=True, help="factor on each input pin's gate area")
    args = parser.parse_args()

    with open(args.lef) as source:
        lines = source.readlines()

    # Every input pin must already carry one gate area, which is replaced; any other shape of pin stops the copy.
    pin = None
    direction = None
    changed = 0
    seen = set()
    output = []
    for line in lines:
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if start:
            pin, direction = start.group(1), None
        elif pin and re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
            if direction == "INPUT" and pin not in seen:
                sys.exit(f"antenna_lef: input pin {pin} of {args.lef} has no ANTENNAGATEAREA")
            pin = None
        elif pin and re.match(r"\s*DIRECTION\s+(\S+)", line):
            direction = re.match(r"\s*DIRECTION\s+(\S+)", line).group(1)
        elif pin and direction == "INPUT" and "ANTENNAGATEAREA" in line:
            gate = re.match(r"(\s*ANTENNAGATEAREA\s+)(\S+)(.*)", line, re.DOTALL)
            if gate is None:
                sys.exit(f"antenna_lef: unparsed line in pin {pin}: {line.strip()}")
            line = f"{gate.group(1)}{float(gate.group(2)) * args.scale:.5g}{gate.group(3)}"
            seen.add(pin)
            changed += 1
        output.append(line)
    if not 0 < args.scale <= 1:
        sys.exit(f"antenna_lef: scale {args.scale} is outside (0, 1]")
    if changed == 0:
        sys.exit(f"antenna_lef: {args.lef} has no input pin with a gate area")

    with open(args.output, "w") as target:
        target.writelines(output)
    print(f"antenna_lef: {args.output}: gate area scaled by {args.scale:g} on {changed} input pins")


if __name__ == "__main__":
    main()
