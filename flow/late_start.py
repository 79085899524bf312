#!/usr/bin/env python3
# ---------------------------------------------------------------
# late_start.py  banned instances and RC cost as tables
# ---------------------------------------------------------------
import collections
import os
import re
import sys

import sgt_design

MODES = ("func", "shift")
VTS = ("R", "L", "SL")


def read_table(path):
    if not os.path.isfile(path):
        sys.exit(f"late_start: missing {path}")
    with open(path) as table:
        rows = [line.rstrip("\n").split("\t") for line in table if line.strip()]
    header = rows[0]
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            sys.exit(f"late_start: {path} line {number}: {len(row)} fields where the header has {len(header)}")
    return [dict(zip(header, row)) for row in rows[1:]]


def kind_of(cell):
    match = re.match(r"^(.*)_ASAP7_75t_(SL|L|R)$", cell)
    if not match:
        sys.exit(f"late_start: {cell} is no cell of the kit's three flavours")
    return match.group(1), match.group(2)


# The unit of the net that a gate drives; nets of the top level, which include those that repairs named,
# take the unit of the instance name.
def unit_of(row):
    unit = sgt_design.unit_of(row["driven_net"])
    return sgt_design.unit_of(row["instance"]) if unit == "top" else unit


def signed(value):
    return "0.0" if abs(value) < 0.05 else f"{value:+.1f}"


def rule(widths):
    return "  ".join("=" * width for width in widths)


def table(title, header, rows, widths):
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule(widths))
    lines.append("   " + "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip())
    lines.append("   " + rule(widths))
    for row in rows:
        lines.append("   " + "  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append("   " + rule(widths))
    return "\n".join(lines) + "\n"


def main():
    late = sys.argv[1]
    start = os.path.join(late, "start")
    resizes = {row["banned"]: row["replacement"] for row in read_table(os.path.join(late, "resize.tsv"))}
    instances = read_table(os.path.join(start, "func", "banned_instances.tsv"))
    for row in instances:
        if row["cell"] not in resizes:
            sys.exit(f"late_start: {row['cell']} of {row['instance']} is not in the resize table")
    output = []

    # Banned instances by cell kind
    by_kind = collections.defaultdict(collections.Counter)
    replacement_of = {}
    for row in instances:
        kind, vt = kind_of(row["cell"])
        by_kind[kind][vt] += 1
        replacement = resizes[row["cell"]]
        replacement_of[kind] = "remap" if replacement == "none" else kind_of(replacement)[0]
    rows = []
    for kind in sorted(by_kind, key=lambda name: (-sum(by_kind[name].values()), name)):
        counts = by_kind[kind]
        rows.append([kind] + [f"{counts[vt]:,}" for vt in VTS] + [f"{sum(counts.values()):,}", replacement_of[kind]])
    totals = [sum(by_kind[kind][vt] for kind in by_kind) for vt in VTS]
    rows.append(["Total"] + [f"{count:,}" for count in totals] + [f"{sum(totals):,}", ""])
    output.append(table("Banned instances by cell kind", ["Cell", "R", "L", "SL", "Total", "Action"], rows,
                        [14, 7, 7, 7, 7, 14]))

    # Banned instances by unit
    by_unit = collections.defaultdict(collections.Counter)
    for row in instances:
        action = "remap" if resizes[row["cell"]] == "none" else "resize"
        by_unit[unit_of(row)][action] += 1
    order = [prefix for prefix, _ in sgt_design.UNIT_PREFIXES]
    order += sorted(key for key in by_unit if key.startswith("g_lane")) + ["top"]
    rows = []
    for key in order:
        if key in by_unit:
            counts = by_unit[key]
            rows.append([sgt_design.unit_title(key), f"{counts['resize']:,}", f"{counts['remap']:,}",
                         f"{counts['resize'] + counts['remap']:,}"])
    resized = sum(counts["resize"] for counts in by_unit.values())
    remapped = sum(counts["remap"] for counts in by_unit.values())
    rows.append(["Total", f"{resized:,}", f"{remapped:,}", f"{resized + remapped:,}"])
    output.append(table("Banned instances by unit", ["Unit", "Resize", "Remap", "Total"], rows, [36, 7, 7, 7]))

    # Timing on frozen and late rules
    rows = []
    for mode in MODES:
        figures = read_table(os.path.join(start, mode, "figures.tsv"))
        values = {(row["rc"], row["corner"], row["side"]): row for row in figures}
        for corner, side in (("slow", "setup"), ("slow", "hold"), ("fast", "setup"), ("fast", "hold")):
            frozen, late_row = values[("frozen", corner, side)], values[("late", corner, side)]
            rows.append([mode, {"slow": "SS", "fast": "FF"}[corner], side, f"{float(frozen['worst_ps']):+.1f}",
                         f"{float(late_row['worst_ps']):+.1f}",
                         signed(float(late_row["worst_ps"]) - float(frozen["worst_ps"])),
                         f"{frozen['failing_endpoints']} / {late_row['failing_endpoints']}"])
        rows.append([mode, "", "electrical", values[("frozen", "-", "electrical")]["failing_endpoints"],
                     values[("late", "-", "electrical")]["failing_endpoints"], "", ""])
    header = ["Mode", "Corner", "Check", "Frozen", "Late", "Change", "Failing"]
    output.append(table("Worst slack on frozen and late rules (ps)", header, rows, [5, 6, 10, 7, 7, 7, 8]))

    # Worst endpoints of the late rules
    for mode in MODES:
        for side, count in (("setup", 10), ("hold", 5)):
            endpoints = read_table(os.path.join(start, mode, f"{side}_endpoints.tsv"))[:count]
            rows = [[f"{float(row['late_ps']):+.1f}", f"{float(row['frozen_ps']):+.1f}",
                     signed(float(row["change_ps"])), row["start"], row["end"]] for row in endpoints]
            corner = "SS" if side == "setup" else "FF"
            width = max(len(row[4]) for row in rows)
            output.append(table(f"Worst {side} endpoints on the late rules, {mode}, {corner} (ps)",
                                ["Late", "Frozen", "Change", "Start", "End"], rows,
                                [6, 6, 6, max(len(row[3]) for row in rows), width]))

    # Banned cells of the design with no permitted cell of the same function
    remap = sorted(((sum(by_kind[kind].values()), kind) for kind in by_kind if replacement_of[kind] == "remap"),
                   reverse=True)
    output.append(f"Cell kinds in the design with no permitted cell of the same function: {len(remap)} of "
                  f"{len(by_kind)}, {remapped:,} of {resized + remapped:,} banned instances.\n")
    print("\n".join(output))


if __name__ == "__main__":
    main()
