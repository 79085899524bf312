#!/usr/bin/env python3
# ---------------------------------------------------------------
# pin_order.py  pin order file of sgt_top from the pin plan
# ---------------------------------------------------------------
import argparse
import json
import sys

EDGES = ("north", "south", "east", "west")
HEADER = "# sgt_top pin order, written by flow/pin_order.py from the floorplan plan: edge order layer x_um y_um port"


def along(pin):
    """Position along the edge: x on the north and south edges, y on the east and west edges."""
    return pin["x"] if pin["side"] in ("north", "south") else pin["y"]


def pin_order(pins):
    """Rows of (edge, order, layer, x, y, port), each edge counted from 1 at its west or south end."""
    rows = []
    for edge in EDGES:
        on_edge = sorted((p for p in pins if p["side"] == edge), key=along)
        for first, second in zip(on_edge, on_edge[1:]):
            if abs(along(first) - along(second)) < 1e-4:
                raise ValueError(f"{first['name']} and {second['name']} share one place on the {edge} edge")
        for order, pin in enumerate(on_edge, 1):
            rows.append((edge, order, pin["layer"], pin["x"], pin["y"], pin["name"]))
    return rows


def read_pin_order(path):
    """Port name to (edge, order, layer, x, y) from a pin order file."""
    pins = {}
    with open(path) as listing:
        lines = listing.read().splitlines()
    if not lines or not lines[0].startswith("# sgt_top pin order"):
        raise ValueError(f"{path}: no pin order header")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 6 or words[0] not in EDGES:
            raise ValueError(f"{path} line {number}: cannot parse '{line}'")
        edge, order, layer, x, y, port = words
        pins[port] = (edge, int(order), layer, float(x), float(y))
    return pins


def main():
    parser = argparse.ArgumentParser(description="pin order file of sgt_top from the floorplan plan")
    parser.add_argument("plan", help="plan.json of the floorplan stage")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.plan) as plan:
        pins = json.load(plan)["pins"]
    strays = sorted(p["name"] for p in pins if p["side"] not in EDGES)
    names = [p["name"] for p in pins]
    if strays or len(set(names)) != len(names):
        sys.exit(f"pin_order: pins on no edge {strays}, or a port planned twice")
    try:
        rows = pin_order(pins)
    except ValueError as error:
        sys.exit(f"pin_order: {error}")

    with open(args.output, "w") as out:
        out.write(HEADER + "\n")
        for edge, order, layer, x, y, port in rows:
            out.write(f"{edge:<6} {order:>4} {layer:<3} {x:9.3f} {y:9.3f}  {port}\n")
    counts = ", ".join(f"{edge} {sum(1 for row in rows if row[0] == edge)}" for edge in EDGES)
    print(f"pin_order: {len(rows)} ports ({counts})")


if __name__ == "__main__":
    main()
