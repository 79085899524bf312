#!/usr/bin/env python3
# ---------------------------------------------------------------
# swap_pins.py  DEF and abstract with a swapped pin pair
# ---------------------------------------------------------------
# make check-pins-fault swaps mf_data[0] and mf_data[1], neighbours on one edge and layer, in copies of the
# DEF and of the abstract, and drops the VSS pin from the abstract's copy. The pin check must report the
# order of both and the abstract's supply pins as misses.
import re
import sys

FIRST, SECOND = "mf_data[0]", "mf_data[1]"


def swap_def(text):
    places = {}
    for name in (FIRST, SECOND):
        match = re.search(rf"- {re.escape(name)} \+ NET .*?\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \))", text, re.S)
        if not match:
            sys.exit(f"swap_pins: {name} not found in the DEF")
        places[name] = match
    first, second = places[FIRST], places[SECOND]
    if first.start(1) > second.start(1):
        first, second = second, first
    return (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
            + text[second.end(1):])


def swap_lef(text):
    shapes = {}
    for name in (FIRST, SECOND):
        match = re.search(rf"^  PIN {re.escape(name)}\n.*?^(\s+RECT [^;]*;)", text, re.S | re.M)
        if not match:
            sys.exit(f"swap_pins: {name} not found in the abstract")
        shapes[name] = match
    first, second = sorted(shapes.values(), key=lambda m: m.start(1))
    text = text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1) \
        + text[second.end(1):]
    text, count = re.subn(r"^  PIN VSS\n.*?^  END VSS\n", "", text, flags=re.S | re.M)
    if count != 1:
        sys.exit("swap_pins: no VSS pin in the abstract")
    return text


def main():
    def_in, lef_in, def_out, lef_out = sys.argv[1:5]
    with open(def_in) as handle:
        spoiled = swap_def(handle.read())
    with open(def_out, "w") as handle:
        handle.write(spoiled)
    with open(lef_in) as handle:
        spoiled = swap_lef(handle.read())
    with open(lef_out, "w") as handle:
        handle.write(spoiled)


if __name__ == "__main__":
    main()
