#!/usr/bin/env python3
# ---------------------------------------------------------------
# place_report.py  worst placed setup paths by unit
# ---------------------------------------------------------------
import os
import re
import sys

import sgt_design

ROWS = 20


def register(pin):
    """Register or port of a path end, without its pin and the synthesis tag."""
    name = pin.replace("\\", "")
    name = re.sub(r"/[A-Za-z0-9_]+$", "", name)
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def main():
    stage = sys.argv[1]
    with open(os.path.join(stage, "worst_paths.tsv")) as table:
        header = table.readline().rstrip("\n").split("\t")
        paths = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table if line.strip()]

    width = max([44] + [len(register(p[k])) for p in paths[:ROWS] for k in ("start", "end")])
    rule = f"{'=' * 8} {'=' * 5} {'=' * 14} {'=' * 14} {'=' * width} {'=' * width}"
    print(rule)
    print(f"{'Slack':>8} {'Cells':>5} {'From unit':<14} {'To unit':<14} {'Start register':<{width}} {'End register':<{width}}")
    print(f"{'(ps)':>8} {'':5} {'':14} {'':14} {'':{width}} {'':{width}}")
    print(rule)
    for path in paths[:ROWS]:
        start, end = register(path["start"]), register(path["end"])
        print(f"{float(path['slack_ps']):>8.1f} {path['cells']:>5} {sgt_design.unit_of(start):<14} "
              f"{sgt_design.unit_of(end):<14} {start:<{width}} {end:<{width}}")
    print(rule)

    negative = [p for p in paths if float(p["slack_ps"]) < 0]
    by_pair = {}
    for path in negative:
        key = (sgt_design.unit_of(register(path["start"])), sgt_design.unit_of(register(path["end"])))
        by_pair.setdefault(key, []).append(float(path["slack_ps"]))
    print()
    print(f"{'=' * 14} {'=' * 14} {'=' * 9} {'=' * 10}")
    print(f"{'From unit':<14} {'To unit':<14} {'Endpoints':>9} {'Worst (ps)':>10}")
    print(f"{'=' * 14} {'=' * 14} {'=' * 9} {'=' * 10}")
    for (source, sink), slacks in sorted(by_pair.items(), key=lambda item: min(item[1])):
        print(f"{source:<14} {sink:<14} {len(slacks):>9} {min(slacks):>10.1f}")
    print(f"{'=' * 14} {'=' * 14} {'=' * 9} {'=' * 10}")


if __name__ == "__main__":
    main()
