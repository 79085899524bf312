#!/usr/bin/env python3
# ---------------------------------------------------------------
# floorplan.py  outline, macro row and pin plan of sgt_top
# ---------------------------------------------------------------
import argparse
import json
import math
import os
import sys

import sgt_design

# ===============================================================
# Settings and kit grid
# ===============================================================
SETTINGS = sgt_design.read_settings(os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl"))
UTILIZATION = float(SETTINGS["sgt_utilization"])
ASPECT = float(SETTINGS["sgt_aspect"])
CHANNEL_MIN = float(SETTINGS["sgt_channel_min"])
MARGIN = float(SETTINGS["sgt_core_margin"])
HALO = float(SETTINGS["sgt_macro_halo"])
MIN_COLUMN = float(SETTINGS["sgt_min_column"])
FROZEN_CORE = [float(v) for v in SETTINGS.get("sgt_frozen_core", [])]
SITE = 0.054
ROW = 0.27
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012
END_COLUMN_WEIGHT = 300.0   # um2 of room for the pin logic at each end
# Back-to-back macros: the supply stripes of one end 0.048 um inside its edge, and wide metal needs 0.072 um
# to the next macro's obstruction, so the second macro stands at least this far off before the site snap.
BACK_TO_BACK_GAP = 0.024


def snap_up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 6)


def snap(value, step, offset=0.0):
    return round(round((value - offset) / step) * step + offset, 6)


# ===============================================================
# Row order, west to east
# ===============================================================
def macro_row(lanes):
    """Slots west to east: ('macro', instance, orientation) and ('column', name, unit keys)."""
    ram = "g_lane[{}].u_lane.u_model_ram.u_macro"
    half = lanes // 2
    slots = []

    def lane_half(lane_ids, first_units):
        # Lanes pair up as R0 and MY macros back to back, each pin edge facing its lane's column.
        units = list(first_units)
        for pair in range(0, len(lane_ids), 2):
            even, odd = lane_ids[pair], lane_ids[pair + 1]
            units.append(f"g_lane[{even}]")
            slots.append(("column", f"lane_{'_'.join(str(u[7:-1]) for u in units if u.startswith('g_lane'))}", units))
            slots.append(("macro", ram.format(even), "R0"))
            slots.append(("macro", ram.format(odd), "MY"))
            units = [f"g_lane[{odd}]"]
        slots.append(("column", f"lane_{lane_ids[-1]}", units))

    slots.append(("column", "west", ["u_apb_regs", "u_reset_apb", "u_reset_core"]))
    lane_half(list(range(half)), [])

    slots.append(("macro", "u_moments.u_pair0_lo.u_macro", "MY"))
    slots.append(("column", "moments_pair0", ["u_moments/2"]))
    slots.append(("macro", "u_moments.u_pair0_hi.u_macro", "R0"))
    slots.append(("column", "centre", ["u_select", "u_neighbor", "u_new_models", "u_sequencer",
                                        "u_field_in", "u_field_out/2"]))
    slots.append(("macro", "u_moments.u_pair1_lo.u_macro", "MY"))
    slots.append(("column", "moments_pair1", ["u_moments/2"]))
    slots.append(("macro", "u_moments.u_pair1_hi.u_macro", "R0"))

    lane_half(list(range(half, lanes)), [])

    slots.append(("macro", "u_window.u_bank0.u_macro", "MY"))
    slots.append(("column", "window_01", ["u_candidates", "u_window/2"]))
    slots.append(("macro", "u_window.u_bank1.u_macro", "R0"))
    slots.append(("macro", "u_window.u_bank2.u_macro", "MY"))
    slots.append(("column", "window_23", ["u_window/2"]))
    slots.append(("macro", "u_window.u_bank3.u_macro", "R0"))
    slots.append(("macro", "u_projector.u_hist0.u_macro", "MY"))
    slots.append(("column", "projector", ["u_projector"]))
    slots.append(("macro", "u_projector.u_hist1.u_macro", "R0"))
    slots.append(("column", "east", ["u_field_out/2"]))

    # The west column merges with the first lane column.
    merged = []
    for slot in slots:
        if merged and slot[0] == "column" and merged[-1][0] == "column":
            merged[-1] = ("column", merged[-1][1] + "+" + slot[1], merged[-1][2] + slot[2])
        else:
            merged.append(slot)
    return merged


def unit_areas(cells, sizes):
    areas = {}
    for master, name in cells:
        if sgt_design.is_macro_master(master) or master not in sizes:
            continue
        width, height, _ = sizes[master]
        key = sgt_design.unit_of(name)
        areas[key] = areas.get(key, 0.0) + width * height
    return areas


def column_weight(units, areas):
    weight = 0.0
    for unit in units:
        if unit.endswith("/2"):
            weight += areas.get(unit[:-2], 0.0) / 2
        else:
            weight += areas.get(unit, 0.0)
    return weight


# ===============================================================
# Pins
# ===============================================================
def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def spread(names, centre, span, pitch, offset, low, high):
    """Positions on tracks, evenly spaced and centred, held inside [low, high]."""
    count = len(names)
    step = max(pitch, math.floor(span / max(count, 1) / pitch + 1e-6) * pitch)
    start = snap(centre - step * (count - 1) / 2, pitch, offset)
    start = min(max(start, snap_up(low - offset, pitch) + offset), high - step * (count - 1))
    return [(name, round(start + step * index, 4)) for index, name in enumerate(names)]


def pin_plan(die_w, die_h, core, centre_column):
    x0, y0, x1, y1 = core
    pins = []

    north = bus("mf_data", 64)[:32] + ["mf_valid", "clk", "rst_n", "mf_ready"] + bus("mf_data", 64)[32:]
    for name, x in spread(north, die_w / 2, 0.192 * len(north), M5_PITCH, M5_OFFSET, x0, x1):
        pins.append({"name": name, "side": "north", "layer": "M5", "x": x, "y": die_h})

    south = bus("lf_data", 40) + ["lf_valid", "lf_ready"]
    lo, hi = centre_column
    for name, x in spread(south, (lo + hi) / 2, min(0.192 * len(south), hi - lo - 2), M5_PITCH, M5_OFFSET, lo + 1, hi - 1):
        pins.append({"name": name, "side": "south", "layer": "M5", "x": x, "y": 0.0})

    east = ["lmi_valid"] + bus("lmi_data", 128) + ["lmi_ready", "lmo_valid"] + bus("lmo_data", 128) + ["lmo_ready"]
    for name, y in spread(east, (y0 + y1) / 2, y1 - y0 - 1, M4_PITCH, M4_OFFSET, y0 + 0.5, y1 - 0.5):
        pins.append({"name": name, "side": "east", "layer": "M4", "x": die_w, "y": y})

    west = (["apb_psel", "apb_penable", "apb_pwrite"] + bus("apb_paddr", 12) + bus("apb_pwdata", 32)
            + ["pclk", "presetn"] + bus("apb_prdata", 32) + ["apb_pready", "apb_pslverr", "scan_en"]
            + [pin for chain in range(16) for pin in (f"scan_in[{chain}]", f"scan_out[{chain}]")])
    for name, y in spread(west, (y0 + y1) / 2, y1 - y0 - 1, M4_PITCH, M4_OFFSET, y0 + 0.5, y1 - 0.5):
        pins.append({"name": name, "side": "west", "layer": "M4", "x": 0.0, "y": y})
    return pins


# ===============================================================
# Plan
# ===============================================================
def plan(netlist, lanes_override=None):
    sizes = sgt_design.read_lef_sizes(sgt_design.CELL_LEFS + sgt_design.MACRO_LEFS)
    cells = sgt_design.read_netlist_cells(netlist)
    masters = {name: master for master, name in cells}

    cell_area = sum(sizes[m][0] * sizes[m][1] for m, _ in cells if not sgt_design.is_macro_master(m))
    macros = [(m, n) for m, n in cells if sgt_design.is_macro_master(m)]
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _ in macros)
    lanes = lanes_override or sum(1 for _, n in macros if n.endswith("u_model_ram.u_macro"))
    slots = macro_row(lanes)

    placed = [s[1] for s in slots if s[0] == "macro"]
    missing = sorted(set(n for _, n in macros) - set(placed))
    unknown = sorted(set(placed) - set(n for _, n in macros))
    if missing or unknown:
        sys.exit(f"floorplan: macros not in the row plan {missing}, planned but absent {unknown}")

    # Outline from the synthesized area, to the nearest pair of rows; the channel may shrink to its least height
    # before the core is held taller.
    core_area = (cell_area + macro_area) / UTILIZATION
    height = math.sqrt(core_area / ASPECT)
    macro_height = max(sizes[masters[n]][1] for n in placed)
    least_height = macro_height + HALO + CHANNEL_MIN
    held = height < least_height
    height = round(max(round(height / (2 * ROW)) * 2 * ROW, snap_up(least_height, 2 * ROW)), 4)
    width = snap_up(height * ASPECT, SITE)
    derived = (width, height)

    # After RTL freeze the outline stays; the derivation is still printed beside it.
    if FROZEN_CORE:
        width, height = FROZEN_CORE
    core = (MARGIN, MARGIN, MARGIN + width, MARGIN + height)
    die_w, die_h = round(width + 2 * MARGIN, 4), round(height + 2 * MARGIN, 4)

    # Column widths share what the macros leave, by the area of the units that each column holds.
    areas = unit_areas(cells, sizes)
    macro_width = sum(sizes[masters[n]][0] for n in placed)
    columns = [s for s in slots if s[0] == "column"]
    halo_sides = sum(1 for i, s in enumerate(slots) if s[0] == "column" for j in (i - 1, i + 1)
                     if 0 <= j < len(slots) and slots[j][0] == "macro")
    back_to_back = sum(1 for i in range(1, len(slots)) if slots[i][0] == slots[i - 1][0] == "macro")
    free = width - macro_width - halo_sides * HALO - SITE * len(placed) - BACK_TO_BACK_GAP * back_to_back
    weights = []
    for index, (_, name, units) in enumerate(columns):
        weight = column_weight(units, areas)
        if index in (0, len(columns) - 1):
            weight += END_COLUMN_WEIGHT
        weights.append(max(weight, 1.0))
    widths = [free * w / sum(weights) for w in weights]
    for _ in range(len(widths)):
        short = [i for i, w in enumerate(widths) if w < MIN_COLUMN]
        if not short:
            break
        spare = free - MIN_COLUMN * len(short)
        rest = sum(weights[i] for i in range(len(widths)) if i not in short)
        widths = [MIN_COLUMN if i in short else spare * weights[i] / rest for i in range(len(widths))]

    x = core[0]
    macro_places, column_boxes = [], []
    column_index = 0
    for index, slot in enumerate(slots):
        if slot[0] == "macro":
            master = masters[slot[1]]
            w, h, _ = sizes[master]
            if index > 0 and slots[index - 1][0] == "macro":
                x += BACK_TO_BACK_GAP
            x = core[0] + snap_up(x - core[0], SITE)
            macro_places.append({"name": slot[1], "master": master, "x": round(x, 4), "y": core[1],
                                 "width": w, "height": h, "orient": slot[2],
                                 "pin_edge": "west" if slot[2] == "R0" else "east"})
            x += w
        else:
            left = x
            before = index > 0 and slots[index - 1][0] == "macro"
            after = index + 1 < len(slots) and slots[index + 1][0] == "macro"
            x += widths[column_index] + HALO * (before + after)
            column_boxes.append({"name": slot[1], "units": slot[2], "x0": round(left, 4), "x1": round(x, 4),
                                 "logic_width": round(widths[column_index], 3)})
            column_index += 1
    column_boxes[-1]["x1"] = core[2]

    centre = next(c for c in column_boxes if c["name"] == "centre")
    pins = pin_plan(die_w, die_h, core, (centre["x0"] + HALO, centre["x1"] - HALO))

    return {
        "lanes": lanes,
        "cell_count": sum(1 for m, _ in cells if not sgt_design.is_macro_master(m)),
        "cell_area_um2": round(cell_area, 2),
        "macro_area_um2": round(macro_area, 2),
        "target_utilization": UTILIZATION,
        "utilization": round((cell_area + macro_area) / (width * height), 4),
        "height_held": held,
        "derived_core_um": [round(v, 4) for v in derived],
        "frozen": bool(FROZEN_CORE),
        "aspect": ASPECT,
        "die": [0.0, 0.0, die_w, die_h],
        "core": [round(v, 4) for v in core],
        "channel_um": round(core[3] - core[1] - macro_height - HALO, 3),
        "halo_um": HALO,
        "min_column_um": MIN_COLUMN,
        "macros": macro_places,
        "columns": column_boxes,
        "pins": pins,
    }


# ===============================================================
# Tcl for the floorplan stage
# ===============================================================
def write_tcl(result, path):
    with open(path, "w") as tcl:
        tcl.write("# floorplan plan of sgt_top, written by flow/floorplan.py\n")
        tcl.write(f"set plan_die  {{{' '.join(str(v) for v in result['die'])}}}\n")
        tcl.write(f"set plan_core {{{' '.join(str(v) for v in result['core'])}}}\n")
        tcl.write(f"set plan_halo {result['halo_um']}\n")
        tcl.write("set plan_macros {\n")
        for macro in result["macros"]:
            tcl.write(f"    {{{macro['name']} {macro['x']} {macro['y']} {macro['orient']}}}\n")
        tcl.write("}\n")
        tcl.write("set plan_pins {\n")
        for pin in result["pins"]:
            tcl.write(f"    {{{pin['name']} {pin['layer']} {pin['x']} {pin['y']}}}\n")
        tcl.write("}\n")


def main():
    parser = argparse.ArgumentParser(description="outline, macro row and pins of sgt_top")
    parser.add_argument("netlist")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    result = plan(args.netlist)
    with open(args.json, "w") as out:
        json.dump(result, out, indent=1)
    write_tcl(result, args.tcl)

    core = result["core"]
    print(f"floorplan: {result['cell_count']} cells, {result['cell_area_um2']:.0f} um2 of cells, "
          f"{result['macro_area_um2']:.0f} um2 of macros")
    print(f"floorplan: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"utilization {100 * result['utilization']:.1f}%"
          + (" (held up by the macro row and channel)" if result["height_held"] else ""))
    if result["frozen"]:
        derived = result["derived_core_um"]
        print(f"floorplan: core frozen at RTL freeze; this synthesis derives {derived[0]:.3f} x {derived[1]:.3f} um")
    for column in result["columns"]:
        print(f"floorplan: column {column['name']:<24} {column['x0']:8.3f} to {column['x1']:8.3f}")


if __name__ == "__main__":
    main()
