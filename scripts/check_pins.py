#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_pins.py  layout and abstract pins against the pin order
# ---------------------------------------------------------------
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from pin_order import EDGES, read_pin_order  # noqa: E402
from check_report import Report  # noqa: E402

EDGE_REACH_UM = 0.5
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
STRAP = re.compile(rf"(?:ROUTED|NEW) {SUPPLY_LAYER} (\d+)(?: \+ \S+ \S+)* "
                   r"\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")


# ===============================================================
# DEF
# ===============================================================
def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_def(path):
    """Die box in um, signal pins (name to layer, x, y at the shape's centre) and supply straps by net."""
    with open(path) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    pins = {}
    for entry in section(text, "PINS").split(";"):
        head = re.search(r"-\s+(\S+)\s+\+ NET \S+", entry)
        if not head or "+ SPECIAL" in entry:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not shape or not place or place.group(3) != "N":
            raise ValueError(f"pin {head.group(1)} has no shape, no place or is not in orientation N")
        x = int(place.group(1)) + (int(shape.group(2)) + int(shape.group(4))) / 2
        y = int(place.group(2)) + (int(shape.group(3)) + int(shape.group(5))) / 2
        pins[head.group(1).replace("\\", "")] = (shape.group(1), x / dbu, y / dbu)

    straps = defaultdict(set)
    for entry in section(text, "SPECIALNETS").split(";"):
        head = re.search(r"-\s+(\S+)", entry)
        if not head:
            continue
        for width, x0, y0, x1, y1 in re.findall(STRAP, entry):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) // 2
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            straps[head.group(1)].add(tuple(round(v / dbu, 3) for v in box))
    return die, pins, straps


# ===============================================================
# LEF abstract
# ===============================================================
def read_lef(path):
    """Outline in um, signal pins (name to layer, x, y at the first shape's centre) and supply pins."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    size = None
    pins, supplies = {}, {}
    pin = use = layer = None
    shapes = []
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use, layer, shapes = words[1], "SIGNAL", None, []
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            shapes.append((layer, tuple(round(float(v), 3) for v in words[1:5])))
        elif pin and words[:2] == ["END", pin]:
            if use == "SIGNAL":
                if not shapes:
                    raise ValueError(f"pin {pin} has no shape")
                layer, (x0, y0, x1, y1) = shapes[0]
                pins[pin] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
            else:
                supplies[pin] = (use, shapes)
            pin = None
    if size is None:
        raise ValueError("no SIZE")
    return [0.0, 0.0, size[0], size[1]], pins, supplies


# ===============================================================
# Checks
# ===============================================================
def placed_order(die, pins):
    """Port name to (edge, order, layer), each edge counted from 1 at its west or south end."""
    x0, y0, x1, y1 = die
    edges = defaultdict(list)
    strays = []
    for name, (layer, x, y) in pins.items():
        reach = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(reach, key=reach.get)
        if reach[edge] > EDGE_REACH_UM:
            strays.append(name)
            continue
        edges[edge].append((x if edge in ("north", "south") else y, name, layer))
    placed = {}
    for edge, entries in edges.items():
        for order, (_, name, layer) in enumerate(sorted(entries), 1):
            placed[name] = (edge, order, layer)
    return placed, strays


def check_order(report, name, die, pins, planned):
    placed, strays = placed_order(die, pins)
    missing = sorted(set(planned) - set(pins))
    extra = sorted(set(pins) - set(planned))
    wrong = [f"{port} {'/'.join(map(str, placed[port]))} for {'/'.join(map(str, planned[port][:3]))}"
             for port in sorted(placed) if port in planned and placed[port] != planned[port][:3]]
    counts = ", ".join(f"{edge} {sum(1 for p in placed.values() if p[0] == edge)}" for edge in EDGES)
    ok = not (missing or extra or wrong or strays)
    report.figure(f"{name}.pins", ok, f"{len(placed)} signal pins ({counts})"
                  + (", each on its planned edge, order and layer" if ok else "")
                  + (f"; not as planned: {wrong[:6]}" if wrong else "")
                  + (f"; missing: {missing[:6]}" if missing else "") + (f"; not planned: {extra[:6]}" if extra else "")
                  + (f"; off every edge: {strays[:6]}" if strays else ""))


def check_supplies(report, supplies, straps):
    problems = []
    for net, use in SUPPLIES.items():
        if net not in supplies:
            problems.append(f"no {net} pin")
            continue
        found_use, shapes = supplies[net]
        boxes = {box for layer, box in shapes if layer == SUPPLY_LAYER}
        if found_use != use:
            problems.append(f"{net} is USE {found_use}")
        if not straps.get(net):
            problems.append(f"the DEF has no {SUPPLY_LAYER} strap of {net}")
        elif boxes != straps[net]:
            problems.append(f"{net} has {len(boxes)} {SUPPLY_LAYER} shapes, {len(boxes & straps[net])} of the DEF's "
                            f"{len(straps[net])} straps")
    counts = ", ".join(f"{net} {len(straps.get(net, ()))}" for net in SUPPLIES)
    report.figure("lef.supply", not problems, f"{SUPPLY_LAYER} straps of the DEF's special nets ({counts})"
                  + (f"; {'; '.join(problems)}" if problems else ", each a shape of its supply pin"))


def main():
    parser = argparse.ArgumentParser(description="layout and abstract pins against the pin order file")
    parser.add_argument("--pins", required=True, help="pin order file")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", help="abstract, whose supply pins are also held to the DEF's straps")
    args = parser.parse_args()

    report = Report()
    try:
        planned = read_pin_order(args.pins)
        die, pins, straps = read_def(args.def_path)
        check_order(report, "def", die, pins, planned)
        if args.lef:
            outline, lef_pins, supplies = read_lef(args.lef)
            report.figure("lef.outline", outline == die, f"{outline[2]} x {outline[3]} um, die {die[2]} x {die[3]} um")
            check_order(report, "lef", outline, lef_pins, planned)
            check_supplies(report, supplies, straps)
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print(f"PINS FAIL: cannot read the inputs: {error}")
        return 1
    print(f"{'PINS PASS' if report.misses == 0 else 'PINS FAIL'}: {report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
