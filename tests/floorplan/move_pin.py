#!/usr/bin/env python3
# ---------------------------------------------------------------
# move_pin.py  placed DEF with a pin on the wrong side
# ---------------------------------------------------------------
# make check-floorplan-fault moves lf_valid from the south edge to the north edge of a copy of the placed DEF
# and expects the floorplan check to report the pin side as a miss and to exit non-zero.
import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    die_top = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1))
    pattern = re.compile(r"(- lf_valid \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)", re.S)
    moved, count = pattern.subn(lambda m: f"{m.group(1)}{m.group(2)} {die_top}{m.group(4)}S", text)
    if count != 1:
        sys.exit("move_pin: lf_valid not found once in the DEF")
    with open(target, "w") as handle:
        handle.write(moved)


if __name__ == "__main__":
    main()
