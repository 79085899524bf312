#!/usr/bin/env python3
# ---------------------------------------------------------------
# change_gate.py  netlist copy with one gate of another function
# ---------------------------------------------------------------
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--unit", required=True, help="instance prefix of the unit, such as u_field_in")
    parser.add_argument("--cell", required=True, help="cell name without its threshold suffix, such as NAND2xp5")
    parser.add_argument("--to", required=True, help="cell of the same pins that replaces it, such as NOR2xp33")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # First instance of the cell in the unit
    pattern = re.compile(
        rf"^(\s*){re.escape(args.cell)}(_ASAP7_75t_\w+)(\s+\\{re.escape(args.unit)}\.\S+)", flags=re.M)
    found = pattern.search(text)
    if not found:
        sys.exit(f"change_gate: no {args.cell} in {args.unit}")

    indent, suffix, instance = found.groups()
    changed = text[:found.start()] + indent + args.to + suffix + instance + text[found.end():]
    with open(args.output, "w") as result:
        result.write(changed)
    print(f"change_gate: {instance.strip()} changed from {args.cell}{suffix} to {args.to}{suffix}")


if __name__ == "__main__":
    main()
