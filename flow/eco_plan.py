#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_plan.py  replacement plan for the banned cells
# ---------------------------------------------------------------
"""Writes the ECO stage's replacement plan as Tcl.

A banned cell with a permitted larger size of the same function takes that size. Every other banned cell
is rebuilt from two or three permitted gates by one of the templates below, which the edit chooses per
instance. Each template is evaluated over all input values against the Liberty function of the cell it
replaces, in every threshold flavour, and the plan is not written if one differs.
"""
import argparse
import glob
import gzip
import itertools
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# ===============================================================
# Templates
# ===============================================================
# Gates in order: (cell, {input pin: signal}, {output pin: signal}). A signal is a pin of the replaced
# cell or an internal net n1, n2. The last gate drives the replaced cell's output. Most cells have several
# templates, each passing a different group of inputs through one gate only, and the edit takes the one that
# suits the arrivals at the cell's inputs.
def same(*pins):
    return {pin: pin for pin in pins}


TEMPLATES = {
    "A2O1A1Ixp33": [
        [("AO21x1", same("A1", "A2", "B"), {"Y": "n1"}),
         ("NAND2xp67", {"A": "n1", "B": "C"}, {"Y": "Y"})],
        [("AND2x2", {"A": "A1", "B": "A2"}, {"Y": "n1"}),
         ("OAI21x1", {"A1": "n1", "A2": "B", "B": "C"}, {"Y": "Y"})],
    ],
    "AOI222xp33": [
        [("AO222x2", same("A1", "A2", "B1", "B2", "C1", "C2"), {"Y": "n1"}),
         ("INVxp67", {"A": "n1"}, {"Y": "Y"})],
        [("AO22x1", {"A1": "B1", "A2": "B2", "B1": "C1", "B2": "C2"}, {"Y": "n1"}),
         ("AOI21x1", {"A1": "A1", "A2": "A2", "B": "n1"}, {"Y": "Y"})],
    ],
    "AOI311xp33": [
        [("AND3x1", {"A": "A1", "B": "A2", "C": "A3"}, {"Y": "n1"}),
         ("NOR3x1", {"A": "n1", "B": "B", "C": "C"}, {"Y": "Y"})],
        [("OR2x2", {"A": "B", "B": "C"}, {"Y": "n1"}),
         ("AOI31xp67", {"A1": "A1", "A2": "A2", "A3": "A3", "B": "n1"}, {"Y": "Y"})],
    ],
    "AOI321xp33": [
        [("AO32x1", same("A1", "A2", "A3", "B1", "B2"), {"Y": "n1"}),
         ("NOR2xp67", {"A": "n1", "B": "C"}, {"Y": "Y"})],
        [("AND3x1", {"A": "A1", "B": "A2", "C": "A3"}, {"Y": "n1"}),
         ("AOI211x1", {"A1": "B1", "A2": "B2", "B": "n1", "C": "C"}, {"Y": "Y"})],
    ],
    "AOI322xp5": [
        [("AO322x2", same("A1", "A2", "A3", "B1", "B2", "C1", "C2"), {"Y": "n1"}),
         ("INVxp67", {"A": "n1"}, {"Y": "Y"})],
        [("AO32x1", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "C1", "B2": "C2"}, {"Y": "n1"}),
         ("AOI21x1", {"A1": "B1", "A2": "B2", "B": "n1"}, {"Y": "Y"})],
        [("AO32x1", same("A1", "A2", "A3", "B1", "B2"), {"Y": "n1"}),
         ("AOI21x1", {"A1": "C1", "A2": "C2", "B": "n1"}, {"Y": "Y"})],
        [("AO22x1", {"A1": "B1", "A2": "B2", "B1": "C1", "B2": "C2"}, {"Y": "n1"}),
         ("AOI31xp67", {"A1": "A1", "A2": "A2", "A3": "A3", "B": "n1"}, {"Y": "Y"})],
    ],
    "AOI32xp33": [
        [("AO32x1", same("A1", "A2", "A3", "B1", "B2"), {"Y": "n1"}),
         ("INVxp67", {"A": "n1"}, {"Y": "Y"})],
        [("AND3x1", {"A": "A1", "B": "A2", "C": "A3"}, {"Y": "n1"}),
         ("AOI21x1", {"A1": "B1", "A2": "B2", "B": "n1"}, {"Y": "Y"})],
        [("AND2x2", {"A": "A1", "B": "A2"}, {"Y": "n1"}),
         ("AOI22x1", {"A1": "n1", "A2": "A3", "B1": "B1", "B2": "B2"}, {"Y": "Y"})],
        [("AND2x2", {"A": "A1", "B": "A3"}, {"Y": "n1"}),
         ("AOI22x1", {"A1": "n1", "A2": "A2", "B1": "B1", "B2": "B2"}, {"Y": "Y"})],
        [("AND2x2", {"A": "A2", "B": "A3"}, {"Y": "n1"}),
         ("AOI22x1", {"A1": "n1", "A2": "A1", "B1": "B1", "B2": "B2"}, {"Y": "Y"})],
    ],
    "AOI331xp33": [
        [("AO331x1", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2", "B3": "B3", "C": "C1"},
          {"Y": "n1"}),
         ("INVxp67", {"A": "n1"}, {"Y": "Y"})],
    ],
    "AOI332xp33": [
        [("AO332x1", same("A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2"), {"Y": "n1"}),
         ("INVxp67", {"A": "n1"}, {"Y": "Y"})],
    ],
    "AOI333xp33": [
        [("AO333x1", same("A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2", "C3"), {"Y": "n1"}),
         ("INVxp67", {"A": "n1"}, {"Y": "Y"})],
    ],
    "AOI33xp33": [
        [("AO33x2", same("A1", "A2", "A3", "B1", "B2", "B3"), {"Y": "n1"}),
         ("INVxp67", {"A": "n1"}, {"Y": "Y"})],
        [("AND3x1", {"A": "B1", "B": "B2", "C": "B3"}, {"Y": "n1"}),
         ("AOI31xp67", {"A1": "A1", "A2": "A2", "A3": "A3", "B": "n1"}, {"Y": "Y"})],
        [("AND3x1", {"A": "A1", "B": "A2", "C": "A3"}, {"Y": "n1"}),
         ("AOI31xp67", {"A1": "B1", "A2": "B2", "A3": "B3", "B": "n1"}, {"Y": "Y"})],
    ],
    "HAxp5": [
        [("NAND2xp67", {"A": "A", "B": "B"}, {"Y": "CON"}),
         ("XNOR2x1", {"A": "A", "B": "B"}, {"Y": "SN"})],
    ],
    "MAJIxp5": [
        [("MAJx2", same("A", "B", "C"), {"Y": "n1"}),
         ("INVxp67", {"A": "n1"}, {"Y": "Y"})],
        [("OR2x2", {"A": "A", "B": "B"}, {"Y": "n1"}),
         ("AOI22x1", {"A1": "A", "A2": "B", "B1": "C", "B2": "n1"}, {"Y": "Y"})],
        [("OR2x2", {"A": "A", "B": "C"}, {"Y": "n1"}),
         ("AOI22x1", {"A1": "A", "A2": "C", "B1": "B", "B2": "n1"}, {"Y": "Y"})],
        [("OR2x2", {"A": "B", "B": "C"}, {"Y": "n1"}),
         ("AOI22x1", {"A1": "B", "A2": "C", "B1": "A", "B2": "n1"}, {"Y": "Y"})],
    ],
    "O2A1O1Ixp33": [
        [("OA21x2", same("A1", "A2", "B"), {"Y": "n1"}),
         ("NOR2xp67", {"A": "n1", "B": "C"}, {"Y": "Y"})],
        [("OR2x2", {"A": "A1", "B": "A2"}, {"Y": "n1"}),
         ("AOI21x1", {"A1": "n1", "A2": "B", "B": "C"}, {"Y": "Y"})],
    ],
    "O2A1O1Ixp5": [
        [("OA21x2", same("A1", "A2", "B"), {"Y": "n1"}),
         ("NOR2xp67", {"A": "n1", "B": "C"}, {"Y": "Y"})],
        [("OR2x2", {"A": "A1", "B": "A2"}, {"Y": "n1"}),
         ("AOI21x1", {"A1": "n1", "A2": "B", "B": "C"}, {"Y": "Y"})],
    ],
    "OAI211xp5": [
        [("OR2x2", {"A": "A1", "B": "A2"}, {"Y": "n1"}),
         ("NAND3x1", {"A": "n1", "B": "B", "C": "C"}, {"Y": "Y"})],
        [("AND2x2", {"A": "B", "B": "C"}, {"Y": "n1"}),
         ("OAI21x1", {"A1": "A1", "A2": "A2", "B": "n1"}, {"Y": "Y"})],
    ],
    "OAI221xp5": [
        [("OA22x2", same("A1", "A2", "B1", "B2"), {"Y": "n1"}),
         ("NAND2xp67", {"A": "n1", "B": "C"}, {"Y": "Y"})],
        [("OA21x2", {"A1": "B1", "A2": "B2", "B": "C"}, {"Y": "n1"}),
         ("OAI21x1", {"A1": "A1", "A2": "A2", "B": "n1"}, {"Y": "Y"})],
        [("OA21x2", {"A1": "A1", "A2": "A2", "B": "C"}, {"Y": "n1"}),
         ("OAI21x1", {"A1": "B1", "A2": "B2", "B": "n1"}, {"Y": "Y"})],
    ],
    "OAI222xp33": [
        [("OA222x2", same("A1", "A2", "B1", "B2", "C1", "C2"), {"Y": "n1"}),
         ("INVxp67", {"A": "n1"}, {"Y": "Y"})],
    ],
    "OAI311xp33": [
        [("OR3x1", {"A": "A1", "B": "A2", "C": "A3"}, {"Y": "n1"}),
         ("NAND3x1", {"A": "n1", "B": "B1", "C": "C1"}, {"Y": "Y"})],
        [("AND2x2", {"A": "B1", "B": "C1"}, {"Y": "n1"}),
         ("OAI31xp67", {"A1": "A1", "A2": "A2", "A3": "A3", "B": "n1"}, {"Y": "Y"})],
    ],
    "OAI321xp33": [
        [("OR3x1", {"A": "A1", "B": "A2", "C": "A3"}, {"Y": "n1"}),
         ("OR2x2", {"A": "B1", "B": "B2"}, {"Y": "n2"}),
         ("NAND3x1", {"A": "n1", "B": "n2", "C": "C"}, {"Y": "Y"})],
        [("OA21x2", {"A1": "B1", "A2": "B2", "B": "C"}, {"Y": "n1"}),
         ("OAI31xp67", {"A1": "A1", "A2": "A2", "A3": "A3", "B": "n1"}, {"Y": "Y"})],
        [("OA31x2", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "C"}, {"Y": "n1"}),
         ("OAI21x1", {"A1": "B1", "A2": "B2", "B": "n1"}, {"Y": "Y"})],
    ],
    "OAI322xp33": [
        [("OR3x1", {"A": "A1", "B": "A2", "C": "A3"}, {"Y": "n1"}),
         ("OA22x2", {"A1": "B1", "A2": "B2", "B1": "C1", "B2": "C2"}, {"Y": "n2"}),
         ("NAND2xp67", {"A": "n1", "B": "n2"}, {"Y": "Y"})],
        [("OR3x1", {"A": "A1", "B": "A2", "C": "A3"}, {"Y": "n1"}),
         ("OA21x2", {"A1": "C1", "A2": "C2", "B": "n1"}, {"Y": "n2"}),
         ("OAI21x1", {"A1": "B1", "A2": "B2", "B": "n2"}, {"Y": "Y"})],
        [("OR3x1", {"A": "A1", "B": "A2", "C": "A3"}, {"Y": "n1"}),
         ("OA21x2", {"A1": "B1", "A2": "B2", "B": "n1"}, {"Y": "n2"}),
         ("OAI21x1", {"A1": "C1", "A2": "C2", "B": "n2"}, {"Y": "Y"})],
        [("OA22x2", {"A1": "B1", "A2": "B2", "B1": "C1", "B2": "C2"}, {"Y": "n1"}),
         ("OAI31xp67", {"A1": "A1", "A2": "A2", "A3": "A3", "B": "n1"}, {"Y": "Y"})],
    ],
    "OAI32xp33": [
        [("OR3x1", {"A": "A1", "B": "A2", "C": "A3"}, {"Y": "n1"}),
         ("OAI21x1", {"A1": "B1", "A2": "B2", "B": "n1"}, {"Y": "Y"})],
        [("OR2x2", {"A": "B1", "B": "B2"}, {"Y": "n1"}),
         ("OAI31xp67", {"A1": "A1", "A2": "A2", "A3": "A3", "B": "n1"}, {"Y": "Y"})],
    ],
    "OAI331xp33": [
        [("OA331x1", same("A1", "A2", "A3", "B1", "B2", "B3", "C1"), {"Y": "n1"}),
         ("INVxp67", {"A": "n1"}, {"Y": "Y"})],
    ],
    "OAI332xp33": [
        [("OA332x1", same("A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2"), {"Y": "n1"}),
         ("INVxp67", {"A": "n1"}, {"Y": "Y"})],
    ],
    "OAI333xp33": [
        [("OA333x1", same("A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2", "C3"), {"Y": "n1"}),
         ("INVxp67", {"A": "n1"}, {"Y": "Y"})],
    ],
    "OAI33xp33": [
        [("OA33x2", same("A1", "A2", "A3", "B1", "B2", "B3"), {"Y": "n1"}),
         ("INVxp67", {"A": "n1"}, {"Y": "Y"})],
        [("OR3x1", {"A": "B1", "B": "B2", "C": "B3"}, {"Y": "n1"}),
         ("OAI31xp67", {"A1": "A1", "A2": "A2", "A3": "A3", "B": "n1"}, {"Y": "Y"})],
        [("OR3x1", {"A": "A1", "B": "A2", "C": "A3"}, {"Y": "n1"}),
         ("OAI31xp67", {"A1": "B1", "A2": "B2", "A3": "B3", "B": "n1"}, {"Y": "Y"})],
    ],
}

# Delay of a gate in units of one inverting stage of drive x1. Non-inverting cells hold two stages, an XOR
# about one and a half, and the weaker xp67 gates count 1.4; the edit scales these by a stage delay to
# compare the templates of one cell.
def gate_stages(cell):
    if re.match(r"(INV|NAND|NOR|AOI|OAI|A2O1A1O1I)", cell):
        return 1.4 if "xp" in cell else 1.0
    if re.match(r"X(N)?OR", cell):
        return 1.5
    return 1.8


def input_depths(template):
    """Each input pin of the replaced cell to the stages between it and the output."""
    depth = {}
    for gate, connections, results in reversed(template):
        ahead = max([depth.get(signal, 0.0) for signal in results.values()] + [0.0])
        for signal in connections.values():
            depth[signal] = max(depth.get(signal, 0.0), ahead + gate_stages(gate))
    return {signal: value for signal, value in depth.items() if not re.match(r"n\d+$", signal)}


# ===============================================================
# Liberty functions
# ===============================================================
def read_functions(flavour):
    """Cell base name to {pin: (direction, function)} from the typical Liberty of one flavour."""
    suffix = f"_ASAP7_75t_{flavour}"
    paths = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_*_{FLAVOURS[flavour]}_TT_*.lib*")))
    if not paths:
        sys.exit(f"eco_plan: no typical Liberty of flavour {flavour} under {PLATFORM}")
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+?)"?\s*\)', line)
                if match:
                    cell = match.group(1).removesuffix(suffix)
                    cells[cell] = {}
                    pin = None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                    cells[cell][pin] = ["", None]
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if match and pin:
                    cells[cell][pin][0] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and pin:
                    cells[cell][pin][1] = match.group(1)
    return cells


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(expression, {"__builtins__": {}}, dict(values)))


def check_template(name, template, cells, banned):
    """Every output of cell name equals the template's for all input values; returns the differences."""
    pins = cells[name]
    inputs = sorted(p for p, (direction, _) in pins.items() if direction == "input")
    outputs = {p: function for p, (direction, function) in pins.items() if direction == "output"}
    faults = []
    for gate, connections, results in template:
        if gate not in cells:
            faults.append(f"{name}: template cell {gate} is not in the kit")
        elif gate in banned:
            faults.append(f"{name}: template cell {gate} is banned")
    if faults:
        return faults
    driven = {signal for _, _, results in template for signal in results.values()}
    if set(outputs) - driven:
        return [f"{name}: outputs {sorted(set(outputs) - driven)} are not driven by the template"]
    for bits in itertools.product((False, True), repeat=len(inputs)):
        signals = dict(zip(inputs, bits))
        for gate, connections, results in template:
            gate_values = {pin: signals[signal] for pin, signal in connections.items()}
            for pin, signal in results.items():
                signals[signal] = evaluate(cells[gate][pin][1], gate_values)
        for pin, function in outputs.items():
            if signals[pin] != evaluate(function, dict(zip(inputs, bits))):
                faults.append(f"{name}: output {pin} differs at {dict(zip(inputs, bits))}")
                break
    return faults


# ===============================================================
# Plan
# ===============================================================
def read_table(path):
    """Banned cell to its permitted larger size, or None, from the set-up's resize table."""
    table = {}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "banned":
                continue
            table[words[0]] = None if words[1] in ("none", "-") else words[1]
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True, help="banned cells, one a line")
    parser.add_argument("--resize", required=True, help="banned cell and its larger size, or none")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    with open(args.banned) as listing:
        banned = {line.split()[0] for line in listing if line.strip() and not line.startswith(("#", "cell\t"))}
    table = read_table(args.resize)
    resize, remap, faults = {}, {}, []

    for flavour in FLAVOURS:
        suffix = f"_ASAP7_75t_{flavour}"
        cells = read_functions(flavour)
        banned_here = {name.removesuffix(suffix) for name in banned if name.endswith(suffix)}
        for base in sorted(banned_here):
            name = base + suffix
            if base.startswith("FILLER"):
                continue
            if name not in table:
                faults.append(f"{name}: not in the resize table")
            elif table[name]:
                resize[name] = table[name]
            elif base not in TEMPLATES:
                faults.append(f"{name}: no larger size and no template")
            else:
                remap[name] = []
                for template in TEMPLATES[base]:
                    faults += check_template(base, template, cells, banned_here)
                    gates = [(gate + suffix, connections, results) for gate, connections, results in template]
                    remap[name].append((gates, input_depths(template)))

    if faults:
        print("\n".join(faults), file=sys.stderr)
        sys.exit(f"eco_plan: {len(faults)} faults, no plan written")

    with open(args.tcl, "w") as plan:
        plan.write("# Written by flow/eco_plan.py from the set-up's banned list and resize table.\n")
        plan.write("set eco_resize [dict create \\\n")
        for name in sorted(resize):
            plan.write(f"    {name} {resize[name]} \\\n")
        plan.write("]\n\nset eco_remap [dict create \\\n")
        for name in sorted(remap):
            choices = []
            for gates, depths in remap[name]:
                text = " ".join("{%s {%s} {%s}}" % (gate, " ".join(f"{p} {s}" for p, s in connections.items()),
                                                    " ".join(f"{p} {s}" for p, s in results.items()))
                                for gate, connections, results in gates)
                stages = " ".join(f"{pin} {depths[pin]:.1f}" for pin in sorted(depths))
                choices.append(f"{{{{{text}}} {{{stages}}}}}")
            plan.write(f"    {name} {{{' '.join(choices)}}} \\\n")
        plan.write("]\n")
    templates = sum(len(choices) for choices in remap.values())
    print(f"eco_plan: {len(resize)} banned cells take a larger size, {len(remap)} are rebuilt from {templates} "
          f"templates, every template equals its cell in all {len(FLAVOURS)} flavours")


if __name__ == "__main__":
    main()
