#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_model.py  Liberty model of sgt_top against the full design
# ---------------------------------------------------------------
import argparse
import json
import re
import sys
from collections import defaultdict

# Model arcs by kind: timing_type, and whether the early (sdf_cond) group holds it
MODEL_KINDS = {
    ("setup_rising", False): "setup",
    ("hold_rising", False): "hold",
    ("rising_edge", False): "output_max",
    ("rising_edge", True): "output_min",
}
KINDS = ("setup", "hold", "output_max", "output_min")
TABLES = {"setup": "{edge}_constraint", "hold": "{edge}_constraint",
          "output_max": "cell_{edge}", "output_min": "cell_{edge}"}


class CheckError(Exception):
    pass


# ===============================================================
# Liberty
# ===============================================================
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|"((?:[^"\\]|\\.)*)"|([^\s(){}:;,"\\]+)|([(){}:;,])|(\\))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise CheckError(f"{path}: cannot read Liberty near '{text[position:position + 40]}'")
            return
        position = match.end()
        _, string, word, mark, _ = match.groups()
        if string is not None:
            yield ("string", string)
        elif word is not None:
            yield ("word", word)
        elif mark is not None:
            yield ("mark", mark)


def read_liberty(path):
    """The library group, with nested groups and attributes; complex attributes keep their argument lists."""
    with open(path) as handle:
        stream = list(tokens(handle.read(), path))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise CheckError(f"{path}: Liberty ends inside a group")
        position += 1
        return stream[position - 1]

    def arguments():
        values = []
        while True:
            kind, value = take()
            if (kind, value) == ("mark", ")"):
                return values
            if kind != "mark":
                values.append(value)

    def group(kind, args):
        node = Group(kind, args)
        while True:
            token_kind, name = take()
            if (token_kind, name) == ("mark", "}"):
                return node
            if token_kind == "mark":
                raise CheckError(f"{path}: unexpected '{name}' in group {kind}({','.join(args)})")
            mark = take()
            if mark == ("mark", ":"):
                value = take()[1]
                if take() != ("mark", ";"):
                    raise CheckError(f"{path}: attribute {name} does not end with ';'")
                node.attributes[name] = value
            elif mark == ("mark", "("):
                args = arguments()
                following = take()
                if following == ("mark", "{"):
                    node.groups.append(group(name, args))
                elif following == ("mark", ";"):
                    node.attributes[name] = args
                else:
                    raise CheckError(f"{path}: {name}(...) is followed by '{following[1]}'")
            else:
                raise CheckError(f"{path}: {name} is followed by '{mark[1]}'")

    kind, name = take()
    if take() != ("mark", "("):
        raise CheckError(f"{path}: no library group")
    args = arguments()
    if take() != ("mark", "{"):
        raise CheckError(f"{path}: no library group")
    return group(name, args)


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates, where):
        template = group.args[0] if group.args else "scalar"
        values = [numbers(row) for row in group.attributes.get("values", [])]
        if not values:
            raise CheckError(f"{where}: table {group.kind} has no values")
        if template == "scalar":
            self.axes, self.values = [], values[0][0]
            return
        if template not in templates:
            raise CheckError(f"{where}: unknown table template {template}")
        variables, indexes = templates[template]
        self.axes = []
        for number, variable in enumerate(variables, 1):
            index = group.attributes.get(f"index_{number}", indexes[number - 1])
            if index is None:
                raise CheckError(f"{where}: table {group.kind} has no index_{number}")
            self.axes.append((variable, numbers(index[0]) if isinstance(index, list) else index))
        if len(self.axes) == 1:
            self.values = values[0] if len(values) == 1 else [row[0] for row in values]
        else:
            self.values = values
        shape = [len(index) for _, index in self.axes]
        found = [len(self.values)] + ([len(self.values[0])] if len(self.axes) == 2 else [])
        if shape != found or any(len(row) != shape[1] for row in (self.values if len(self.axes) == 2 else [])):
            raise CheckError(f"{where}: table {group.kind} is {found} against its indexes {shape}")

    def lookup(self, point):
        """Linear in each axis between the two closest index points, beyond the ends too."""
        if not self.axes:
            return self.values
        weights = []
        for variable, index in self.axes:
            if variable not in point:
                raise CheckError(f"no value given for the table axis {variable}")
            value = point[variable]
            if len(index) == 1:
                weights.append([(0, 1.0)])
                continue
            upper = next((i for i, x in enumerate(index) if x >= value), len(index) - 1)
            upper = min(max(upper, 1), len(index) - 1)
            lower = upper - 1
            share = (value - index[lower]) / (index[upper] - index[lower])
            weights.append([(lower, 1.0 - share), (upper, share)])
        if len(self.axes) == 1:
            return sum(self.values[i] * w for i, w in weights[0])
        return sum(self.values[i][j] * wi * wj for i, wi in weights[0] for j, wj in weights[1])


def model_arcs(path):
    """(port, kind, clock, edge) to its table, and port to its capacitance, from the one cell of a model."""
    library = read_liberty(path)
    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.attributes[f"variable_{n}"] for n in (1, 2, 3)
                     if f"variable_{n}" in template.attributes]
        indexes = [template.attributes.get(f"index_{n}") for n in range(1, len(variables) + 1)]
        templates[template.args[0]] = (variables, indexes)
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, one expected")

    arcs = {}
    capacitances = {}
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin in pins:
        port = pin.args[0]
        capacitances[port] = float(pin.attributes.get("capacitance", 0.0))
        for timing in pin.find("timing"):
            key = (timing.attributes.get("timing_type"), "sdf_cond" in timing.attributes)
            if key not in MODEL_KINDS:
                continue
            kind = MODEL_KINDS[key]
            clock = timing.attributes.get("related_pin")
            for edge in ("rise", "fall"):
                table = timing.find(TABLES[kind].format(edge=edge))
                if table:
                    arcs[(port, kind, clock, edge)] = Table(table[0], templates, f"{path} pin {port}")
    if not arcs:
        raise CheckError(f"{path}: no port arcs")
    return arcs, capacitances


# ===============================================================
# Full design
# ===============================================================
def design_arcs(path):
    """(port, kind, clock, edge) to (value, axis values) from the reports of flow/model_check.tcl."""
    with open(path) as handle:
        text = handle.read()
    blocks = re.split(r"^## ", text, flags=re.M)[1:]
    if not blocks or not blocks[-1].startswith("end "):
        raise CheckError(f"{path}: the reports do not end with their count")
    count = int(blocks.pop().split()[1])
    if count != len(blocks):
        raise CheckError(f"{path}: {len(blocks)} reports, the session wrote {count}")

    arcs = {}
    for block in blocks:
        head, _, body = block.partition("\n")
        try:
            port, side, edge, delay, clock = head.split()
            checks = json.loads(body)["checks"]
        except ValueError as error:
            raise CheckError(f"{path}: cannot read the report '{head}': {error}")
        for check in checks:
            if check["source_clock"] != clock or check["target_clock"] != clock:
                raise CheckError(f"{path}: report '{head}' holds a path of {check['source_clock']} "
                                 f"to {check['target_clock']}")
            data = check["source_path"]
            clock_path = check["target_clock_path" if side == "from" else "source_clock_path"]
            edge_key = "target_clock_edge" if side == "from" else "source_clock_edge"
            if (data[0 if side == "from" else -1]["pin"] != port or clock_path[0]["pin"] != clock
                    or check[edge_key] != "rise"):
                raise CheckError(f"{path}: report '{head}' does not run between {port} and the rising edge "
                                 f"at the {clock} pin")
            if side == "from" and check["type"] == "check":
                capture = check["target_clock_path"]
                data_delay = data[-1]["arrival"] - data[0]["arrival"]
                latency = capture[-1]["arrival"] - capture[0]["arrival"]
                # The report's margin is the setup time, and for hold the hold time negated.
                kind = "setup" if delay == "max" else "hold"
                if kind == "setup":
                    value = data_delay + check["margin"] - latency - check["crpr"]
                else:
                    value = latency - check["margin"] - check["crpr"] - data_delay
                axes = {"related_pin_transition": capture[0]["slew"], "constrained_pin_transition": data[0]["slew"]}
            elif side == "to" and check["type"] == "output_delay":
                launch = check["source_clock_path"][0]
                kind = "output_max" if delay == "max" else "output_min"
                value = data[-1]["arrival"] - launch["arrival"]
                axes = {"input_net_transition": launch["slew"]}
            else:
                raise CheckError(f"{path}: report '{head}' is of type {check['type']}")
            key = (port, kind, clock, edge)
            if key in arcs:
                raise CheckError(f"{path}: two reports give {' '.join(key)}")
            arcs[key] = (value * 1e12, {name: slew * 1e12 for name, slew in axes.items()})
    if not arcs:
        raise CheckError(f"{path}: no port arcs")
    return arcs


def sdc_load(path):
    with open(path) as handle:
        loads = re.findall(r"^set_load\s+([\d.]+)\s+\[all_outputs\]", handle.read(), re.M)
    if len(loads) != 1:
        raise CheckError(f"{path}: expected one set_load on all outputs, found {len(loads)}")
    return float(loads[0])


# ===============================================================
# Comparison
# ===============================================================
def compare(corner, design, model, capacitances, load, margin):
    misses = []
    largest = {}
    for key in sorted(design):
        port, kind, clock, edge = key
        value, axes = design[key]
        if key not in model:
            misses.append(f"MISS {corner} {kind} {port} {edge} ({clock}): in the design, not in the model "
                          f"({value:.1f} ps)")
            continue
        # The top's timer adds the output pin's own capacitance to the load on its net.
        predicted = model[key].lookup(dict(axes, total_output_net_capacitance=load + capacitances[port]))
        difference = predicted - value
        if abs(difference) > margin:
            misses.append(f"MISS {corner} {kind} {port} {edge} ({clock}): model {predicted:.1f} ps, design "
                          f"{value:.1f} ps, difference {difference:+.1f} ps")
        if kind not in largest or abs(difference) > abs(largest[kind][0]):
            largest[kind] = (difference, port, edge, predicted, value)
    for key in sorted(set(model) - set(design)):
        port, kind, clock, edge = key
        misses.append(f"MISS {corner} {kind} {port} {edge} ({clock}): in the model, not in the design")

    counts = defaultdict(int)
    for _, kind, _, _ in design:
        counts[kind] += 1
    for kind in KINDS:
        if kind in largest:
            difference, port, edge, predicted, value = largest[kind]
            print(f"INFO {corner} {kind:<10} {counts[kind]:4d} arcs, largest difference {difference:+6.2f} ps "
                  f"at {port} {edge} (model {predicted:.2f}, design {value:.2f})")
        elif counts[kind]:
            print(f"INFO {corner} {kind:<10} {counts[kind]:4d} arcs, none in the model")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Liberty model of sgt_top against the full design")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "REPORTS", "LIBERTY"))
    parser.add_argument("--sdc", required=True, help="SDC whose output load the model is read at")
    parser.add_argument("--margin", type=float, required=True, help="largest difference in ps")
    args = parser.parse_args()

    misses = []
    try:
        load = sdc_load(args.sdc)
        for name, reports, liberty in args.corner:
            misses += compare(name, design_arcs(reports), *model_arcs(liberty), load, args.margin)
    except (CheckError, OSError, KeyError, IndexError) as error:
        print(f"MODEL FAIL: {error}")
        return 1
    for line in misses:
        print(line)
    print(f"{'MODEL PASS' if not misses else 'MODEL FAIL'}: {len(misses)} misses at a margin of {args.margin} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
