#!/usr/bin/env python3
# ---------------------------------------------------------------
# cell_report.py  synthesized cells and area by unit
# ---------------------------------------------------------------
import re
import sys

import sgt_design

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")

# Estimated cells by unit, before synthesis
PLANNED = {
    "u_field_in": 1500, "u_projector": 4500, "u_window": 1500, "u_candidates": 2500, "u_select": 2500,
    "u_neighbor": 1500, "u_new_models": 1500, "u_moments": 11000, "u_sequencer": 6000, "u_field_out": 2500,
    "u_apb_regs": 2500, "lane": 5000, "wrappers": 500,
}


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
    # The wrappers' cells are counted in the units that hold them.
    planned_total = sum(v for k, v in PLANNED.items() if k != "lane") + PLANNED["lane"] * (lanes or 0)
    rule = "=" * 36 + " ======== ======== ========== ============ ======"
    print(f"LANES = {lanes} (from the RTL)\n")
    print(rule)
    print(f"{'Unit':<36} {'Cells':>8} {'Plan':>8} {'Registers':>10} {'Area (um2)':>12} {'SRAMs':>6}")
    print(rule)
    for key, (title, entry) in zip([k for k in order if k in units], rows):
        plan = PLANNED.get("lane" if key.startswith("g_lane") else key)
        plan_text = f"{plan:,}" if plan else ""
        print(f"{title:<36} {entry['cells']:>8,} {plan_text:>8} {entry['flops']:>10,} {entry['area']:>12,.1f} "
              f"{entry['macros']:>6}")
    print("-" * 36 + " -------- -------- ---------- ------------ ------")
    print(f"{'Total':<36} {total['cells']:>8,} {planned_total:>8,} {total['flops']:>10,} {total['area']:>12,.1f} "
          f"{total['macros']:>6}")
    print(rule)


if __name__ == "__main__":
    main()
