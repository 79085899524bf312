#!/usr/bin/env python3
# ---------------------------------------------------------------
# pin_table.py  pin order by bus from the floorplan plan
# ---------------------------------------------------------------
import argparse
import json
import re
import sys

SIDES = ("north", "south", "east", "west")
TOLERANCE = 1e-4


def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def position(pin):
    return pin["x"] if pin["side"] in ("north", "south") else pin["y"]


# ===============================================================
# Runs of evenly spaced bits
# ===============================================================
def runs(pins):
    """Split one port's pins on one edge into runs of consecutive bits at one pitch."""
    groups = []
    for pin in sorted(pins, key=position):
        if groups:
            run = groups[-1]
            last = run[-1]
            step = position(pin) - position(last)
            consecutive = last["bit"] is not None and pin["bit"] == last["bit"] + 1
            if len(run) == 1 and consecutive:
                run.append(pin)
                continue
            if len(run) > 1 and consecutive and abs(step - (position(last) - position(run[-2]))) < TOLERANCE:
                run.append(pin)
                continue
        groups.append([pin])
    return groups


def label(base, run):
    if run[0]["bit"] is None:
        return base
    if len(run) == 1:
        return f"{base}[{run[0]['bit']}]"
    return f"{base}[{run[-1]['bit']}:{run[0]['bit']}]"


def rows(plan):
    ports = {}
    for pin in plan["pins"]:
        if pin["side"] not in SIDES:
            sys.exit(f"pin_table: {pin['name']} has no known side ({pin['side']})")
        base, bit = split_name(pin["name"])
        entry = dict(pin, bit=bit)
        ports.setdefault((pin["side"], base), []).append(entry)

    table = []
    for (side, base), pins in ports.items():
        layers = {pin["layer"] for pin in pins}
        if len(layers) != 1:
            sys.exit(f"pin_table: {base} on the {side} edge spans layers {sorted(layers)}")
        for run in runs(pins):
            first, last = position(run[0]), position(run[-1])
            pitch = (last - first) / (len(run) - 1) if len(run) > 1 else None
            table.append({"port": label(base, run), "side": side, "layer": run[0]["layer"], "count": len(run),
                          "first": first, "last": last, "pitch": pitch})

    bits = sum(row["count"] for row in table)
    if bits != len(plan["pins"]):
        sys.exit(f"pin_table: {bits} pins in the table against {len(plan['pins'])} in the plan")
    table.sort(key=lambda row: (SIDES.index(row["side"]), row["first"]))
    return table


# ===============================================================
# reStructuredText
# ===============================================================
def write_table(table):
    header = ["Port", "Edge", "Layer", "Pins", "First (um)", "Last (um)", "Pitch (um)"]
    lines = [[f"``{row['port']}``", row["side"], row["layer"], str(row["count"]), f"{row['first']:.3f}",
              f"{row['last']:.3f}", "" if row["pitch"] is None else f"{row['pitch']:.3f}"] for row in table]
    widths = [max(len(header[column]), *(len(line[column]) for line in lines)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    print(".. table:: Pin order by bus")
    print()
    for text in [rule, format_line(header), rule] + [format_line(line) for line in lines] + [rule]:
        print("   " + text)


def main():
    parser = argparse.ArgumentParser(description="pin order of sgt_top by bus, as a reStructuredText table")
    parser.add_argument("plan", nargs="?", default="build/sgt/floorplan/plan.json")
    args = parser.parse_args()

    with open(args.plan) as plan_file:
        plan = json.load(plan_file)
    if not plan.get("pins"):
        sys.exit(f"pin_table: no pins in {args.plan}")
    write_table(rows(plan))


if __name__ == "__main__":
    main()
