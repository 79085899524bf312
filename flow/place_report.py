#!/usr/bin/env python3
# ---------------------------------------------------------------
# place_report.py  failing placed setup paths by unit
# ---------------------------------------------------------------
import os
import re
import sys

import sgt_design

ROWS = 20


def register(pin):
    """Register, macro pin or port of a path end, without the flip-flop pin and the synthesis tag."""
    name = pin.replace("\\", "")
    if "u_macro/" in name:
        return name
    name = re.sub(r"/[A-Za-z0-9_]+$", "", name)
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def bus(name):
    """A register's name with its bit indexes taken out, so that the bits of one word count once."""
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    stage = sys.argv[1]
    with open(os.path.join(stage, "worst_paths.tsv")) as table:
        header = table.readline().rstrip("\n").split("\t")
        paths = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table if line.strip()]
    for path in paths:
        path["slack"] = float(path["slack_ps"])
        path["from"], path["to"] = register(path["start"]), register(path["end"])
        path["from_unit"], path["to_unit"] = sgt_design.unit_of(path["from"]), sgt_design.unit_of(path["to"])

    # Failing endpoints by the unit that holds them
    failing = [p for p in paths if p["slack"] < 0]
    units = {}
    for path in failing:
        entry = units.setdefault(path["to_unit"], [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] = min(entry[1], path["slack"])
        entry[2] += path["slack"]
    print(f"{len(failing)} endpoints fail setup; their slacks add up to {sum(p['slack'] for p in failing):.1f} ps.")
    print(f"{len(paths)} endpoints have less than 45 ps of slack.\n")
    rule = f"{'=' * 16} {'=' * 9} {'=' * 10} {'=' * 10}"
    if units:
        print(rule)
        print(f"{'End unit':<16} {'Endpoints':>9} {'Worst (ps)':>10} {'TNS (ps)':>10}")
        print(rule)
        for unit, (count, worst, total) in sorted(units.items(), key=lambda item: item[1][1]):
            print(f"{unit:<16} {count:>9} {worst:>10.1f} {total:>10.1f}")
        print(rule)

    # The worst path of each pair of start and end words, worst first, passing or not
    seen, rows = set(), []
    for path in paths:
        key = (bus(path["from"]), bus(path["to"]))
        if key not in seen:
            seen.add(key)
            rows.append(path)
        if len(rows) == ROWS:
            break
    width = max([24] + [len(r[k]) for r in rows for k in ("from", "to")])
    rule = f"{'=' * 8} {'=' * 5} {'=' * 14} {'=' * 14} {'=' * width} {'=' * width}"
    print()
    print(rule)
    print(f"{'Slack':>8} {'Cells':>5} {'Start unit':<14} {'End unit':<14} {'Start':<{width}} {'End':<{width}}")
    print(rule)
    for path in rows:
        print(f"{path['slack']:>8.1f} {path['cells']:>5} {path['from_unit']:<14} {path['to_unit']:<14} "
              f"{path['from']:<{width}} {path['to']:<{width}}")
    print(rule)


if __name__ == "__main__":
    main()
