#!/usr/bin/env python3
# ---------------------------------------------------------------
# cell_report.py  synthesized cells and area by unit
# ---------------------------------------------------------------
import re
import sys

import sgt_design

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")


def main():
    netlist, rtl = sys.argv[1], sys.argv[2:]
    sizes = sgt_design.read_lef_sizes(sgt_design.CELL_LEFS + sgt_design.MACRO_LEFS)
    units = {}
    for master, name in sgt_design.read_netlist_cells(netlist):
        key = sgt_design.unit_of(name)
        entry = units.setdefault(key, {"cells": 0, "flops": 0, "area": 0.0, "macros": 0})
        width, height, _ = sizes[master]
        if sgt_design.is_macro_master(master):
            entry["macros"] += 1
            continue
        entry["cells"] += 1
        entry["flops"] += bool(FLOP.match(master))
        entry["area"] += width * height

    order = [p for p, _ in sgt_design.UNIT_PREFIXES] + sorted(k for k in units if k.startswith("g_lane")) + ["top"]
    rows = [(sgt_design.unit_title(k), units[k]) for k in order if k in units]
    total = {field: sum(u[field] for _, u in rows) for field in ("cells", "flops", "area", "macros")}

    lanes = sgt_design.lanes_from_rtl(rtl)
    print(f"LANES = {lanes} (from the RTL)\n")
    print("=" * 34 + " ======== ========== ============ ======")
    print(f"{'Unit':<34} {'Cells':>8} {'Registers':>10} {'Area (um2)':>12} {'SRAMs':>6}")
    print("=" * 34 + " ======== ========== ============ ======")
    for title, entry in rows:
        print(f"{title:<34} {entry['cells']:>8,} {entry['flops']:>10,} {entry['area']:>12,.1f} {entry['macros']:>6}")
    print("-" * 34 + " -------- ---------- ------------ ------")
    print(f"{'Total':<34} {total['cells']:>8,} {total['flops']:>10,} {total['area']:>12,.1f} {total['macros']:>6}")
    print("=" * 34 + " ======== ========== ============ ======")


if __name__ == "__main__":
    main()
