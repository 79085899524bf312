#!/usr/bin/env python3
# ---------------------------------------------------------------
# late_kit.py  banned cells and late wire RC from the kit
# ---------------------------------------------------------------
import argparse
import gzip
import itertools
import os
import re
import sys

import sgt_design

VTS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("SS", "FF")
BANNED_DRIVES = ("p33", "p5")
CAPACITANCE_FACTORS = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06}

# Liberty groups as the flow's corner set-up reads them: group, release, file ending
LIBERTY_GROUPS = (("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
                  ("SEQ", "220123", ".lib"), ("SIMPLE", "211120", ".lib.gz"))

TECH_LEF = os.path.join(sgt_design.LEF_DIR, "asap7_tech_1x_201209.lef")
RULES = os.path.join(sgt_design.PLATFORM, "rcx_patterns.rules")
LAYER_RC = os.path.join(sgt_design.PLATFORM, "setRC.tcl")
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")

CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+?)x(?P<drive>p\d+|\d+(?:p\d+)?)(?P<suffix>[A-Za-z]*)"
                       r"_ASAP7_75t_(?P<vt>SL|L|R)$")


class KitError(Exception):
    pass


def liberty_files(vt, corner):
    folder = os.path.join(sgt_design.PLATFORM, "lib", "NLDM")
    return [os.path.join(folder, f"asap7sc7p5t_{group}_{VTS[vt]}_{corner}_nldm_{date}{ending}")
            for group, date, ending in LIBERTY_GROUPS]


def kit_inputs():
    libraries = [path for vt in VTS for corner in CORNERS for path in liberty_files(vt, corner)]
    return [TECH_LEF] + sgt_design.CELL_LEFS + libraries + [RULES, LAYER_RC]


def drive_of(name):
    """Drive token and its value, such as ('p33', 0.33) or ('5p33', 5.33); None for a cell without one."""
    match = CELL_NAME.match(name)
    if not match:
        return None
    token = match.group("drive")
    whole, _, fraction = token.partition("p")
    return token, float(f"{whole or 0}.{fraction or 0}")


# ===============================================================
# Liberty
# ===============================================================
LIBERTY_GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$')


def read_liberty(path):
    """Cell name to its signal pins (name to direction), output functions and state groups."""
    cells = {}
    stack = []
    cell = pin = state = None
    in_comment = False
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        for number, line in enumerate(liberty, 1):
            if in_comment:
                if "*/" not in line:
                    continue
                line = line.split("*/", 1)[1]
                in_comment = False
            if "/*" in line:
                head, _, rest = line.partition("/*")
                if "*/" in rest:
                    line = head + rest.split("*/", 1)[1]
                else:
                    line = head
                    in_comment = True
            text = line.strip()
            if not text:
                continue

            if text.endswith("{"):
                match = LIBERTY_GROUP.match(text)
                if not match:
                    raise KitError(f"{path} line {number}: cannot parse the group '{text}'")
                kind, name = match.groups()
                stack.append(kind)
                if len(stack) == 2 and kind == "cell":
                    if name in cells:
                        raise KitError(f"{path} line {number}: cell {name} is defined twice")
                    cell = cells[name] = {"pins": {}, "functions": {}, "state": []}
                elif len(stack) == 3 and cell is not None and kind == "pin":
                    pin = name
                    cell["pins"][pin] = None
                elif len(stack) == 3 and cell is not None and kind in ("ff", "latch", "statetable"):
                    state = [f"{kind}({name.replace(' ', '')})"]
                    cell["state"].append(state)
                continue

            if text.startswith("}"):
                if not stack:
                    raise KitError(f"{path} line {number}: '}}' closes no group")
                stack.pop()
                if len(stack) == 2:
                    pin = state = None
                elif len(stack) == 1:
                    cell = None
                continue

            if len(stack) == 3 and ":" in text and (pin or state):
                key, _, value = text.partition(":")
                key = key.strip()
                value = value.strip().rstrip(";").strip().strip('"')
                if pin and key == "direction":
                    cell["pins"][pin] = value
                elif pin and key == "function":
                    cell["functions"][pin] = value
                elif state is not None:
                    state.append(f"{key}={value.replace(' ', '')}")
    if stack:
        raise KitError(f"{path}: {len(stack)} groups are still open at the end of the file")
    if not cells:
        raise KitError(f"{path}: no cell found")
    for name, cell in cells.items():
        for pin, direction in cell["pins"].items():
            if direction not in ("input", "output", "inout", "internal"):
                raise KitError(f"{path}: cell {name} pin {pin} has no direction that can be parsed ({direction})")
        cell["state"] = sorted(" ".join(group) for group in cell["state"])
    return cells


# Liberty expressions, loosest first: OR (+ |), AND (* & or a space), XOR (^), NOT (! before, ' after)
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unexpected '{text[position:]}'")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and (token not in "*&+|^)'")

    def or_term():
        node = and_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_term())
        return node

    def and_term():
        node = xor_term()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def xor_term():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = or_term()
            if take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("name", token)
        else:
            raise ValueError(f"unexpected '{token}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = or_term()
    if peek() is not None:
        raise ValueError(f"unexpected '{peek()}'")
    return tree


def names_in(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(names_in(branch) for branch in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def function_signature(name, cell, path):
    """Pins with their directions and, for each output, its truth table over the inputs (or its text for a
    sequential cell, whose outputs name internal state)."""
    inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
    outputs = {}
    for pin, direction in sorted(cell["pins"].items()):
        if direction not in ("output", "inout"):
            continue
        text = cell["functions"].get(pin)
        if text is None:
            outputs[pin] = None
            continue
        try:
            tree = parse_function(text)
        except ValueError as error:
            raise KitError(f"{path}: cell {name} pin {pin}: cannot parse the function '{text}' ({error})")
        unknown = names_in(tree) - set(inputs)
        if unknown and not cell["state"]:
            raise KitError(f"{path}: cell {name} pin {pin}: the function names {sorted(unknown)}, which are no pins")
        if cell["state"]:
            outputs[pin] = text.replace(" ", "")
        else:
            outputs[pin] = tuple(evaluate(tree, dict(zip(inputs, bits)))
                                 for bits in itertools.product((False, True), repeat=len(inputs)))
    pins = tuple(sorted(cell["pins"].items()))
    return pins, tuple(sorted(outputs.items())), tuple(cell["state"])


# ===============================================================
# LEF
# ===============================================================
def read_tech_layers(path):
    """Routing layer names in the order of the technology LEF."""
    layers = []
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) > 1:
                name = words[1]
            elif name and words[:2] == ["TYPE", "ROUTING"] and name not in layers:
                layers.append(name)
            elif name and words[:2] == ["END", name]:
                name = None
    if not layers:
        raise KitError(f"{path}: no routing layer found")
    return layers


def read_cell_lef(path):
    """Site width and, for each macro, its width and signal pins (name to direction)."""
    site_width = None
    macros = {}
    site = macro = name = pin = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1:
                if site and words[1] == site:
                    site = None
                elif pin and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] == name:
                    macro = name = None
            elif words[0] == "SITE" and macro is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                try:
                    site_width = float(words[1])
                except (IndexError, ValueError):
                    raise KitError(f"{path} line {number}: cannot parse the size of the site {site}")
            elif words[0] == "MACRO":
                name = words[1]
                macro = macros[name] = {"width": None, "pins": {}, "use": {}}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                try:
                    macro["width"] = float(words[1])
                except (IndexError, ValueError):
                    raise KitError(f"{path} line {number}: cannot parse the size of {name}")
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = None
            elif pin and words[0] == "DIRECTION":
                macro["pins"][pin] = words[1].lower()
            elif pin and words[0] == "USE":
                macro["use"][pin] = words[1].upper()
    if site_width is None:
        raise KitError(f"{path}: no site size found")
    for macro in macros.values():
        macro["pins"] = {pin: direction for pin, direction in macro["pins"].items()
                         if macro["use"].get(pin) not in ("POWER", "GROUND")}
    return site_width, macros


# ===============================================================
# Banned cells and their resizes
# ===============================================================
def read_cells():
    """Per threshold flavour: site width, LEF macros and Liberty cells of the slow corner, with the fast corner
    checked against it."""
    for path in kit_inputs():
        if not os.path.isfile(path):
            raise KitError(f"missing kit file {path}")
    kit = {}
    for vt in VTS:
        lef_path = next((path for path in sgt_design.CELL_LEFS if f"_28_{vt}_1x_" in os.path.basename(path)), None)
        if lef_path is None:
            raise KitError(f"no cell LEF of the flavour {vt}")
        site_width, macros = read_cell_lef(lef_path)
        corners = {}
        for corner in CORNERS:
            cells = {}
            for path in liberty_files(vt, corner):
                for name, cell in read_liberty(path).items():
                    cell["signature"] = function_signature(name, cell, path)
                    cell["file"] = path
                    cells[name] = cell
            corners[corner] = cells
        slow, fast = corners["SS"], corners["FF"]
        if set(slow) != set(fast):
            raise KitError(f"the SS and FF Liberty of {vt} differ in cells: {sorted(set(slow) ^ set(fast))[:5]}")
        for name in slow:
            if slow[name]["signature"] != fast[name]["signature"]:
                raise KitError(f"the SS and FF Liberty of {vt} differ in the pins or function of {name}")
        kit[vt] = {"site_width": site_width, "macros": macros, "cells": slow, "lef": lef_path}
    return kit


def check_agreement(vt, entry):
    """Every Liberty cell has a LEF macro with the same signal pins, and every other macro is physical only."""
    macros, cells = entry["macros"], entry["cells"]
    for name, cell in cells.items():
        if name not in macros:
            raise KitError(f"{name} is in the Liberty ({cell['file']}) but not in {entry['lef']}")
        liberty_pins = {pin: direction for pin, direction in cell["pins"].items() if direction != "internal"}
        if liberty_pins != macros[name]["pins"]:
            raise KitError(f"{name} has pins {sorted(liberty_pins.items())} in the Liberty but "
                           f"{sorted(macros[name]['pins'].items())} in {entry['lef']}")
    for name, macro in macros.items():
        if name not in cells and macro["pins"]:
            raise KitError(f"{name} has signal pins in {entry['lef']} but no Liberty cell")
        match = CELL_NAME.match(name)
        if match and match.group("vt") != vt:
            raise KitError(f"{name} is in the LEF of the flavour {vt}")


def sites(entry, name):
    if entry["macros"][name]["width"] is None:
        raise KitError(f"{name} has no size in {entry['lef']}")
    width = entry["macros"][name]["width"] / entry["site_width"]
    if abs(width - round(width)) > 1e-6:
        raise KitError(f"{name} is {entry['macros'][name]['width']} um wide, no whole number of sites")
    return round(width)


def banned_and_resizes(kit):
    banned = []
    resizes = []
    for vt, entry in kit.items():
        check_agreement(vt, entry)
        names = sorted(name for name in entry["macros"] if (drive_of(name) or ("",))[0] in BANNED_DRIVES)
        if not names:
            raise KitError(f"no cell of drive {' or '.join(BANNED_DRIVES)} in {entry['lef']}")
        for name in names:
            view = "logic" if name in entry["cells"] else "physical"
            banned.append((name, vt, drive_of(name)[0], sites(entry, name), view))
            if view == "physical":
                resizes.append((name, "none", sites(entry, name), "-"))
                continue
            cell = entry["cells"][name]
            larger = [other for other in entry["cells"]
                      if other not in names and drive_of(other) and drive_of(other)[1] > drive_of(name)[1]
                      and entry["cells"][other]["signature"] == cell["signature"]]
            if larger:
                choice = min(larger, key=lambda other: (drive_of(other)[1], sites(entry, other), other))
                resizes.append((name, choice, sites(entry, name), sites(entry, choice)))
            else:
                resizes.append((name, "none", sites(entry, name), "-"))
    return banned, resizes


# ===============================================================
# Extraction rules
# ===============================================================
RULE_KINDS = ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER")


def format_value(value):
    return f"{value:.6g}"


def scale_rules(path, layers):
    """The rules with coupling and fringe (diagonal coupling in DIAGUNDER tables) scaled by the factor of the
    table's own metal; distances, resistance and the RESOVER tables stay as they are."""
    with open(path) as rules:
        lines = rules.read().split("\n")
    written = []
    stats = {layer: {"tables": 0, "values": 0, "low": None, "high": None} for layer in CAPACITANCE_FACTORS}
    kind = layer = None
    layer_count = None
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["LayerCount"]:
            layer_count = int(words[1])
            if layer_count != len(layers):
                raise KitError(f"{path} line {index + 1}: LayerCount {layer_count}, but the technology LEF has "
                               f"{len(layers)} routing layers")
        elif words[:1] == ["Metal"]:
            if len(words) < 3 or not words[1].isdigit() or words[2] not in RULE_KINDS:
                raise KitError(f"{path} line {index + 1}: cannot parse the table header '{line}'")
            metal = int(words[1])
            if not 1 <= metal <= len(layers):
                raise KitError(f"{path} line {index + 1}: Metal {metal} is no routing layer of the technology LEF")
            kind, layer = words[2], layers[metal - 1]
        elif words[:2] == ["DIST", "count"]:
            if kind is None:
                raise KitError(f"{path} line {index + 1}: table before any Metal header")
            try:
                count = int(words[2])
            except (IndexError, ValueError):
                raise KitError(f"{path} line {index + 1}: cannot parse the table size '{line}'")
            written.append(line)
            factor = CAPACITANCE_FACTORS.get(layer, 1.0) if kind != "RESOVER" else 1.0
            if factor != 1.0:
                stats[layer]["tables"] += 1
            for row in range(index + 1, index + 1 + count):
                fields = lines[row].split() if row < len(lines) else []
                try:
                    values = [float(field) for field in fields]
                except ValueError:
                    values = []
                if len(values) != 4:
                    raise KitError(f"{path} line {row + 1}: cannot parse table row '{' '.join(fields)}' "
                                   f"(expected distance, coupling, fringe and resistance)")
                for column in (1, 2):
                    if factor != 1.0 and values[column] != 0.0:
                        fields[column] = format_value(values[column] * factor)
                        ratio = float(fields[column]) / values[column]
                        entry = stats[layer]
                        entry["values"] += 1
                        entry["low"] = ratio if entry["low"] is None else min(entry["low"], ratio)
                        entry["high"] = ratio if entry["high"] is None else max(entry["high"], ratio)
                written.append(" ".join(fields))
            index += count + 1
            if index >= len(lines) or lines[index].split() != ["END", "DIST"]:
                raise KitError(f"{path} line {index + 1}: the table of {count} rows does not end with END DIST")
            written.append(lines[index])
            index += 1
            continue
        written.append(line)
        index += 1
    if layer_count is None:
        raise KitError(f"{path}: no LayerCount line")
    for name, entry in stats.items():
        if not entry["tables"]:
            raise KitError(f"layer {name} not found in {path}")
    return "\n".join(written), stats


# ===============================================================
# Layer RC
# ===============================================================
def read_layer_rc(path):
    """Layer to (resistance text, capacitance), and the wire RC of signal and clock nets."""
    layers = {}
    wires = {}
    with open(path) as tcl:
        for number, line in enumerate(tcl, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in ("set_layer_rc", "set_wire_rc"):
                raise KitError(f"{path} line {number}: cannot parse '{line.strip()}'")
            options = {}
            rest = words[1:]
            if words[0] == "set_wire_rc":
                if not rest or rest[0] not in ("-signal", "-clock"):
                    raise KitError(f"{path} line {number}: cannot parse '{line.strip()}'")
                options["-kind"] = rest[0]
                rest = rest[1:]
            if len(rest) % 2:
                raise KitError(f"{path} line {number}: cannot parse '{line.strip()}'")
            options.update(zip(rest[::2], rest[1::2]))
            if "-via" in options:
                continue
            try:
                capacitance = float(options["-capacitance"])
                float(options["-resistance"])
            except (KeyError, ValueError):
                raise KitError(f"{path} line {number}: cannot parse '{line.strip()}'")
            if words[0] == "set_layer_rc":
                layers[options.get("-layer")] = (options["-resistance"], capacitance)
            else:
                wires[options["-kind"]] = (options["-resistance"], capacitance)
    for name in CAPACITANCE_FACTORS:
        if name not in layers:
            raise KitError(f"layer {name} not found in {path}")
    return layers, wires


def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match:
        raise KitError(f"cannot parse the layer range {text} in {SETTINGS}")
    return [f"M{number}" for number in range(int(match.group(1)), int(match.group(2)) + 1)]


def late_layer_rc(path):
    layers, wires = read_layer_rc(path)
    settings = sgt_design.read_settings(SETTINGS)
    lines = [
        "# " + "-" * 63,
        "# layer_rc.tcl  late release layer RC of the routing layers",
        "# " + "-" * 63,
        f"# Generated by flow/late_kit.py from {path}; source it after that file.",
        "",
    ]
    table = []
    for name in CAPACITANCE_FACTORS:
        resistance, capacitance = layers[name]
        late = capacitance * CAPACITANCE_FACTORS[name]
        lines.append(f"set_layer_rc -layer {name} -resistance {resistance} -capacitance {late:.5E}")
        table.append((name, capacitance, late))

    # The wire RC of estimates spans several layers, so it takes the mean factor of the layers its nets use.
    lines.append("")
    for kind, setting in (("-signal", "sgt_signal_layers"), ("-clock", "sgt_clock_layers")):
        if kind not in wires:
            raise KitError(f"no set_wire_rc {kind} in {path}")
        span = layer_range(settings[setting])
        factor = sum(CAPACITANCE_FACTORS[name] for name in span) / len(span)
        resistance, capacitance = wires[kind]
        lines.append(f"set_wire_rc {kind} -resistance {resistance} -capacitance {capacitance * factor:.5E}")
        table.append((f"wire {kind[1:]} ({span[0]}-{span[-1]})", capacitance, capacitance * factor))
    return "\n".join(lines) + "\n", table


# ===============================================================
# Output
# ===============================================================
def write_outputs(out, banned, resizes, rules_text, rule_stats, layer_rc_text, layer_rc_table):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "banned.tsv"), "w") as table:
        table.write("cell\tvt\tdrive\tsites\tview\n")
        for row in banned:
            table.write("\t".join(str(field) for field in row) + "\n")
    with open(os.path.join(out, "resize.tsv"), "w") as table:
        table.write("banned\treplacement\tbanned_sites\treplacement_sites\n")
        for row in resizes:
            table.write("\t".join(str(field) for field in row) + "\n")
    with open(os.path.join(out, "rcx_late.rules"), "w") as rules:
        rules.write(rules_text)
    with open(os.path.join(out, "layer_rc.tcl"), "w") as tcl:
        tcl.write(layer_rc_text)

    lines = ["Banned cells by flavour", ""]
    lines.append(f"{'Flavour':<8} {'Logic':>6} {'Physical':>9} {'Resized':>8} {'Remapped':>9}")
    for vt in VTS:
        rows = [row for row in banned if row[1] == vt]
        logic = {row[0] for row in rows if row[4] == "logic"}
        resized = sum(1 for row in resizes if row[0] in logic and row[1] != "none")
        lines.append(f"{vt:<8} {len(logic):>6} {len(rows) - len(logic):>9} {resized:>8} {len(logic) - resized:>9}")
    lines += ["", "Extraction rules, capacitance values scaled by layer", ""]
    lines.append(f"{'Layer':<6} {'Factor':>7} {'Tables':>7} {'Values':>7} {'Low ratio':>10} {'High ratio':>11}")
    for name, entry in rule_stats.items():
        lines.append(f"{name:<6} {CAPACITANCE_FACTORS[name]:>7.2f} {entry['tables']:>7} {entry['values']:>7} "
                     f"{entry['low']:>10.6f} {entry['high']:>11.6f}")
    lines += ["", "Layer RC capacitance (fF/um)", ""]
    lines.append(f"{'Layer':<20} {'Frozen':>12} {'Late':>12} {'Ratio':>7}")
    for name, frozen, late in layer_rc_table:
        lines.append(f"{name:<20} {frozen:>12.5E} {late:>12.5E} {late / frozen:>7.4f}")
    with open(os.path.join(out, "late_kit.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="late kit release views into a build folder")
    parser.add_argument("out", nargs="?", help="build folder of the late release")
    parser.add_argument("--inputs", action="store_true", help="list the kit files read and stop")
    args = parser.parse_args()
    if args.inputs:
        print(" ".join(kit_inputs()))
        return
    if not args.out:
        parser.error("the build folder is missing")

    # Everything is read and checked before the first file is written, so a failed run leaves no partial release.
    try:
        kit = read_cells()
        banned, resizes = banned_and_resizes(kit)
        rules_text, rule_stats = scale_rules(RULES, read_tech_layers(TECH_LEF))
        layer_rc_text, layer_rc_table = late_layer_rc(LAYER_RC)
    except KitError as error:
        sys.exit(f"late_kit: {error}")
    print(write_outputs(args.out, banned, resizes, rules_text, rule_stats, layer_rc_text, layer_rc_table))


if __name__ == "__main__":
    main()
