#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_path_causes.py  ECO setup change split into causes
# ---------------------------------------------------------------
"""Splits the change of setup slack from the frozen design to the ECO, per endpoint, into causes.

Both inputs are written by eco_path_causes.tcl: the ECO's failing paths, and the frozen design's worst path
between the same startpoint and endpoint. A stage is matched to the other design by its instance name.

The delay change of a driver that is the same cell in both designs is split between its two loads in
proportion to the growth of its net's pin and wire capacitance. Only growth counts, so a driver whose pin
capacitance fell gives nothing to the pin part. This is a linear approximation: it ignores the change of the
driver's input slew and the shielding of far pins by wire resistance, and those effects stay in the wire part.
"""
import argparse
import collections
import csv
import os
import sys

CAUSES = ("clock", "rebuilt", "resized", "pin_load", "wire", "repair", "residual")

# Groups of ECO run 1, section 3, by the start of the worst path; the last one takes the rest.
GROUPS = (
    ("lane 7 model SRAM", lambda start: start.startswith("g_lane[7].u_lane.u_model_ram.")),
    ("lane 7 a4_x_high_s8", lambda start: start.startswith("g_lane[7].u_lane.a4_x_high_s8[")),
    ("candidate unit label_s1", lambda start: start.startswith("u_candidates.label_s1[")),
    ("sequencer digit", lambda start: start.startswith("u_sequencer.digit[")),
    ("lane 3 model SRAM", lambda start: start.startswith("g_lane[3].u_lane.u_model_ram.")),
    ("neighbor stage valid_s15, decision",
     lambda start: start.startswith(("u_neighbor.valid_s15", "u_neighbor.decision["))),
    ("lane 7 y_s7, lane 4 error_x_s9, lane 0 model SRAM", lambda start: True),
)


def bare(name):
    return name.replace("\\", "")


# ===============================================================
# Inputs
# ===============================================================
def read_paths(file_name):
    paths = {}
    check = None
    with open(file_name) as table:
        for fields in csv.reader(table, delimiter="\t", quoting=csv.QUOTE_NONE):
            if fields[0] == "check":
                check = (float(fields[1]), int(fields[2]), float(fields[3]))
            elif fields[0] == "path":
                end, start = fields[1], fields[2]
                numbers = [float(value) if value != "" else 0.0 for value in fields[3:13]]
                keys = ("slack", "arrival", "required", "launch_edge", "launch_clock", "capture_edge",
                        "capture_clock", "uncertainty", "reconvergence", "setup")
                paths[end] = dict(zip(keys, numbers), start=start, stages=[])
            elif fields[0] == "stage":
                stage = {"instance": fields[3], "master": fields[4], "pin_in": fields[5], "pin_out": fields[6],
                         "cell": float(fields[7]), "net": fields[8], "wire": float(fields[9]), "next": fields[10],
                         "total_cap": float(fields[11] or 0), "pin_cap": float(fields[12]),
                         "wire_cap": float(fields[13])}
                stages = paths[fields[1]]["stages"]
                # A full adder's path from carry to sum makes two stages of one instance; they count as one.
                if stages and stages[-1]["instance"] == stage["instance"]:
                    stage["cell"] += stages[-1]["cell"]
                    stage["pin_in"] = stages[-1]["pin_in"]
                    stages[-1] = stage
                else:
                    stages.append(stage)
    if check is None:
        sys.exit(f"{file_name}: no check record")
    return check, paths


def read_frozen_cells(file_name):
    masters = {}
    with open(file_name) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 2:
                masters[bare(fields[0])] = fields[1]
    return masters


def read_def_instances(file_name):
    names = set()
    with open(file_name) as layout:
        inside = False
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(bare(line.split()[1]))
    if not names:
        sys.exit(f"{file_name}: no components")
    return names


def read_remapped(file_name):
    original_of = {}
    with open(file_name) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 4:
                original_of[fields[2]] = (bare(fields[0]), fields[1])
    return original_of


def read_resize(file_name):
    with open(file_name) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    return {row["banned"]: row["replacement"] for row in rows}


# ===============================================================
# Split of one endpoint
# ===============================================================
def split(eco, frozen, frozen_masters, eco_names, original_of, originals):
    parts = dict.fromkeys(CAUSES, 0.0)
    detail = {"repair_resized": 0.0, "diverged": 0.0, "rebuilt_items": [], "resized_items": [], "repair_items": []}

    # Slack gained by the clock side: later capture, earlier launch, more pessimism removed, less setup.
    parts["clock"] = ((eco["capture_clock"] - frozen["capture_clock"])
                      - (eco["launch_clock"] - frozen["launch_clock"])
                      + (eco["reconvergence"] - frozen["reconvergence"])
                      - (eco["uncertainty"] - frozen["uncertainty"])
                      - (eco["setup"] - frozen["setup"])
                      + (eco["capture_edge"] - eco["launch_edge"]) - (frozen["capture_edge"] - frozen["launch_edge"]))

    frozen_stages = {stage["instance"]: stage for stage in frozen["stages"]}
    eco_stages = {stage["instance"]: stage for stage in eco["stages"]}
    wire_change = 0.0

    # Rebuilt cells, grouped by the banned cell they replace
    gates_of = collections.defaultdict(list)
    for stage in eco["stages"]:
        if stage["instance"] in original_of:
            gates_of[original_of[stage["instance"]][0]].append(stage)
    for original, gates in gates_of.items():
        # The wire between two gates of one rebuilt cell is part of the rebuilt cell.
        delay = sum(gate["cell"] for gate in gates)
        delay += sum(gate["wire"] for gate in gates if gate["next"].rsplit("/", 1)[0] in {g["instance"] for g in gates})
        if original in frozen_stages:
            change = delay - frozen_stages[original]["cell"]
            parts["rebuilt"] -= change
            gate_masters = " + ".join(gate["master"] for gate in gates)
            detail["rebuilt_items"].append((original_of[gates[0]["instance"]][1], gate_masters, original, change))
        else:
            detail["diverged"] -= delay

    # Stages of the ECO path
    for stage in eco["stages"]:
        name = stage["instance"]
        internal = name in original_of and stage["next"].rsplit("/", 1)[0] in {
            gate["instance"] for gate in gates_of[original_of[name][0]]}
        if not internal:
            wire_change += stage["wire"]
        if name in original_of:
            continue
        if name in frozen_stages:
            before = frozen_stages[name]
            change = stage["cell"] - before["cell"]
            if stage["master"] != before["master"]:
                parts["resized"] -= change
                detail["resized_items"].append((before["master"], stage["master"], name, change))
                if not banned(before["master"]):
                    detail["repair_resized"] -= change
            else:
                pin_growth = max(stage["pin_cap"] - before["pin_cap"], 0.0)
                wire_growth = max(stage["wire_cap"] - before["wire_cap"], 0.0)
                share = pin_growth / (pin_growth + wire_growth) if pin_growth + wire_growth > 0 else 0.0
                parts["pin_load"] -= share * change
                parts["wire"] -= (1.0 - share) * change
        elif name not in frozen_masters:
            parts["repair"] -= stage["cell"]
            detail["repair_items"].append(("added", prefix(name), stage["cell"]))
        else:
            detail["diverged"] -= stage["cell"]

    # Stages of the frozen path that the ECO path no longer holds
    for stage in frozen["stages"]:
        name = stage["instance"]
        wire_change -= stage["wire"]
        if name in eco_stages or name in gates_of:
            continue
        if name in eco_names:
            detail["diverged"] += stage["cell"]
        elif name in originals:
            detail["diverged"] += stage["cell"]
        else:
            parts["repair"] += stage["cell"]
            detail["repair_items"].append(("removed", prefix(name), stage["cell"]))

    parts["wire"] -= wire_change
    change = eco["slack"] - frozen["slack"]
    parts["residual"] = change - sum(parts[cause] for cause in CAUSES if cause != "residual")

    # Every stage is counted once, so the residual is the path change alone, to the rounding of the inputs.
    if abs(parts["residual"] - detail["diverged"]) > 0.05:
        sys.exit(f"{eco['start']}: residual {parts['residual']:.2f} ps against path change "
                 f"{detail['diverged']:.2f} ps, a stage is counted twice or not at all")
    return change, parts, detail


BANNED_DRIVES = ("xp33_", "xp5_")


def banned(master):
    return any(drive in master for drive in BANNED_DRIVES)


def prefix(name):
    return name.rstrip("0123456789_") if name.rstrip("0123456789_").isidentifier() else "synthesized"


def group_of(start):
    for label, matches in GROUPS:
        if matches(start):
            return label
    raise AssertionError(start)


# ===============================================================
# Tables
# ===============================================================
def write_table(file_name, header, rows):
    with open(file_name, "w") as table:
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(f"{value:.1f}" if isinstance(value, float) else str(value) for value in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--eco", required=True, help="paths of the ECO (eco_path_causes.tcl)")
    parser.add_argument("--frozen", required=True, help="paths of the frozen design, same pairs")
    parser.add_argument("--frozen-cells", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--remapped", required=True)
    parser.add_argument("--resize", required=True)
    parser.add_argument("--out", required=True, help="output folder")
    arguments = parser.parse_args()

    eco_check, eco_paths = read_paths(arguments.eco)
    frozen_check, frozen_paths = read_paths(arguments.frozen)
    frozen_masters = read_frozen_cells(arguments.frozen_cells)
    eco_names = read_def_instances(arguments.eco_def)
    original_of = read_remapped(arguments.remapped)
    originals = {original for original, _ in original_of.values()}
    resize = read_resize(arguments.resize)

    missing = [end for end in eco_paths if end not in frozen_paths]
    if missing:
        sys.exit(f"no frozen path for {len(missing)} endpoints, first {missing[0]}")
    for end, path in eco_paths.items():
        if frozen_paths[end]["start"] != path["start"]:
            sys.exit(f"{end}: frozen path starts at {frozen_paths[end]['start']}, not {path['start']}")

    # Per endpoint
    rows = []
    by_group = collections.defaultdict(list)
    replaced = collections.defaultdict(list)
    repair_cells = collections.defaultdict(list)
    for end, eco in sorted(eco_paths.items(), key=lambda item: item[1]["slack"]):
        frozen = frozen_paths[end]
        change, parts, detail = split(eco, frozen, frozen_masters, eco_names, original_of, originals)
        group = group_of(eco["start"])
        row = [end, eco["start"], group, frozen["slack"], eco["slack"], change] + [parts[cause] for cause in CAUSES]
        row += [detail["repair_resized"], detail["diverged"]]
        rows.append(row)
        by_group[group].append((eco["slack"], dict(parts, change=change)))
        for action, kind, delay in detail["repair_items"]:
            repair_cells[(action, kind)].append(delay)
        for master, gate_masters, original, added in detail["rebuilt_items"]:
            replaced[("rebuilt", master)].append((gate_masters, original, added))
        for before, after, instance, added in detail["resized_items"]:
            if banned(before):
                replaced[("resized", before)].append((after, instance, added))
    header = ["endpoint", "startpoint", "group", "frozen_slack_ps", "eco_slack_ps", "change_ps"]
    header += [f"{cause}_ps" for cause in CAUSES] + ["of_resized_by_repair_ps", "of_residual_path_change_ps"]
    write_table(os.path.join(arguments.out, "causes.tsv"), header, rows)

    # Per group
    summary = []
    for label, _ in GROUPS:
        entries = by_group.get(label, [])
        if not entries:
            continue
        worst_slack, worst_parts = min(entries, key=lambda entry: entry[0])
        columns = ("change",) + CAUSES
        means = [sum(parts[column] for _, parts in entries) / len(entries) for column in columns]
        summary.append([label, len(entries), worst_slack] + means + [worst_parts[column] for column in columns])
    header = ["group", "endpoints", "worst_slack_ps"] + [f"mean_{column}_ps" for column in ("change",) + CAUSES]
    header += [f"worst_{column}_ps" for column in ("change",) + CAUSES]
    write_table(os.path.join(arguments.out, "summary.tsv"), header, summary)

    # Masters on the failing paths
    # Only the banned cells' own replacements are ranked; resizes by the repair stay in the resized cause. A
    # replacement that the repair changed again is given as it now stands, and its table size when that differs.
    masters = []
    for (kind, master), items in replaced.items():
        now = collections.Counter(after for after, _, _ in items).most_common(1)[0][0]
        table_size = resize.get(master, "none")
        if kind == "resized" and table_size != now:
            now += f" (table {table_size})"
        delay = sum(added for _, _, added in items)
        masters.append([kind, master, now, len(items), len({name for _, name, _ in items}), delay / len(items), delay])
    masters.sort(key=lambda row: (-row[3], -row[6]))
    header = ["kind", "banned_master", "replacement", "path_stages", "instances", "mean_added_delay_ps",
              "added_delay_on_paths_ps"]
    write_table(os.path.join(arguments.out, "masters.tsv"), header, masters[:20])

    # Repair cells on the failing paths, by name
    repair = [[action, kind, len(delays) / len(rows), sum(delays) / len(rows)]
              for (action, kind), delays in sorted(repair_cells.items())]
    header = ["action", "name", "stages_per_path", "delay_per_path_ps"]
    write_table(os.path.join(arguments.out, "repair.tsv"), header, repair)

    print(f"ECO check: worst {eco_check[0]:.1f} ps, {eco_check[1]} endpoints below 0, TNS {eco_check[2]:.1f} ps")
    print(f"frozen check: worst {frozen_check[0]:.1f} ps, {frozen_check[1]} endpoints below 0")
    print(f"{len(rows)} endpoints, largest residual {max(abs(row[12]) for row in rows):.1f} ps")


if __name__ == "__main__":
    main()
