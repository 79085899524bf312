#!/usr/bin/env python3
# ---------------------------------------------------------------
# remove_ports.py  netlist copy with outputs turned into wires
# ---------------------------------------------------------------
import argparse
import re
import sys


def module_span(text, top):
    start = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, flags=re.M)
    if not start:
        sys.exit(f"remove_ports: no module {top}")
    end = re.compile(r"^\s*endmodule\b", flags=re.M).search(text, start.end())
    if not end:
        sys.exit(f"remove_ports: module {top} has no end")
    return start.start(), end.end()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    first, last = module_span(text, args.top)
    module = text[first:last]

    # Port list
    header_end = module.index(";") + 1
    header = module[:header_end]
    body = module[header_end:]
    opening = header.index("(")
    names = [name.strip() for name in header[opening + 1:header.rindex(")")].split(",")]
    for port in args.ports:
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of {args.top}")
    kept = [name for name in names if name not in args.ports]
    header = header[:opening + 1] + ",\n    ".join(kept) + ");"

    # Declarations
    # Each removed output keeps its name as a wire, so the cells that drive it stay connected and unread.
    for port in args.ports:
        pattern = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", flags=re.M)
        body, count = pattern.subn(rf"\1wire\2{port};", body)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not declared once as an output of {args.top}")

    with open(args.output, "w") as result:
        result.write(text[:first] + header + body + text[last:])
    print(f"remove_ports: {', '.join(args.ports)} removed from {args.top}")


if __name__ == "__main__":
    main()
