#!/usr/bin/env python3
# ---------------------------------------------------------------
# feed_points.py  supply feed rows on the M9 pins
# ---------------------------------------------------------------
import argparse
import re
import sys

# Two feed rows, a quarter and three quarters up the core, where the parent joins every M9 strap.
ROWS = (0.25, 0.75)


def read_def(path):
    """M9 pin boxes of VDD and VSS in um, and the core rows' lowest and highest y."""
    boxes = {"VDD": [], "VSS": []}
    row_y = []
    units = 1000.0
    net = None
    pending = []
    in_pins = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                row_y.append(float(words[4]) / units)
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                match = re.search(r"\+ NET (\S+)", line)
                net = match.group(1) if match and match.group(1) in boxes else None
                pending = []
            elif in_pins and net and words[:3] == ["+", "LAYER", "M9"]:
                x0, y0, x1, y1 = (float(v) for v in re.findall(r"-?\d+", line)[1:5])
                pending.append((x0, y0, x1, y1))
            elif in_pins and net and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                if words[6] != "N":
                    sys.exit(f"feed_points: pin of {net} in orientation {words[6]}")
                origin_x, origin_y = float(words[3]), float(words[4])
                for x0, y0, x1, y1 in pending:
                    boxes[net].append(((origin_x + x0) / units, (origin_y + y0) / units,
                                       (origin_x + x1) / units, (origin_y + y1) / units))
                pending = []
    if not row_y or not boxes["VDD"] or not boxes["VSS"]:
        sys.exit("feed_points: no core rows or no M9 pins of VDD and VSS in the DEF")
    return boxes, min(row_y), max(row_y) + 0.27


def main():
    parser = argparse.ArgumentParser(description="feed points of the supply nets for the sign-off configuration")
    parser.add_argument("def_file")
    args = parser.parse_args()

    boxes, core_low, core_high = read_def(args.def_file)
    rows = [round(core_low + share * (core_high - core_low), 2) for share in ROWS]
    print("# Written by flow/feed_points.py from the routed DEF: every M9 strap is fed at the rows y = "
          + " and ".join(f"{y:g}" for y in rows) + " um.")
    for net in ("VDD", "VSS"):
        points = []
        for x0, y0, x1, y1 in sorted(boxes[net]):
            if y1 - y0 < x1 - x0:
                sys.exit(f"feed_points: an M9 pin of {net} is not a vertical strap")
            for y in rows:
                if not y0 <= y <= y1:
                    sys.exit(f"feed_points: the strap at x = {(x0 + x1) / 2:g} of {net} misses the row y = {y:g}")
                points.append(f'["M9", {round((x0 + x1) / 2, 3):g}, {y:g}]')
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("    " + ", ".join(points[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
