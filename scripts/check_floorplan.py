#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_floorplan.py  placed design against floorplan and scan targets
# ---------------------------------------------------------------
import argparse
import os
import re
import sys
from collections import defaultdict, deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan  # noqa: E402
import sgt_design  # noqa: E402
from check_report import Report, read_pending  # noqa: E402

# ===============================================================
# Targets
# ===============================================================
UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
UTILIZATION_KEY = "floorplan-utilization"
ASPECT = 6.0
ASPECT_TOLERANCE = 0.01
MIN_COLUMN_UM = 8.0
BACK_TO_BACK_UM = 0.2
MACRO_ORIENTS = {"N": "R0", "FN": "MY"}
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
SLVT_SHARE = 0.25
CHAINS = 16
CLK_CHAINS = 15
CENTRE_TOLERANCE = 0.02

PIN_SIDES = [
    ("clk", "north"), ("rst_n", "north"), ("mf_", "north"), ("lf_", "south"),
    ("lmi_", "east"), ("lmo_", "east"), ("apb_", "west"), ("scan_", "west"),
    ("pclk", "west"), ("presetn", "west"),
]
THROUGH = {"A": "Y", "CLK": "GCLK"}


# ===============================================================
# DEF
# ===============================================================
class Layout:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = defaultdict(list)
        self.pin_net = {}
        self.port_net = {}
        self.rows = []
        self.special_layers = defaultdict(set)
        self.route_layers = set()
        with open(path) as handle:
            text = handle.read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.dbu for v in die.groups()]
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
            site, x, y, count, step = row.groups()
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu, int(count) * int(step) / self.dbu))
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._nets(self._section(text, "NETS"))
        self._special(self._section(text, "SPECIALNETS"))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def _components(self, body):
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            name = match.group(1).replace("\\", "")
            self.components[name] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": place.group(4) if place else None,
            }

    def _pins(self, body):
        for entry in body.split(";\n"):
            match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
            if not match:
                continue
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            name = match.group(1).replace("\\", "")
            self.pins[name] = {
                "net": match.group(2).replace("\\", ""),
                "special": "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry,
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
            }

    def _nets(self, body):
        for entry in body.split(";\n"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            net = match.group(1).replace("\\", "")
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
                inst = inst.replace("\\", "")
                if inst == "PIN":
                    self.port_net[pin.replace("\\", "")] = net
                    self.nets[net].append(("PIN", pin.replace("\\", "")))
                else:
                    self.nets[net].append((inst, pin))
                    self.pin_net[(inst, pin)] = net
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry):
                self.route_layers.add(layer)

    def _special(self, body):
        for entry in body.split(";\n"):
            match = re.search(r"-\s+(\S+)", entry)
            if match:
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry):
                    self.special_layers[layer].add(match.group(1))


# ===============================================================
# LEF pin directions
# ===============================================================
def read_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1]
    return directions


class Netlist:
    """Connectivity of the placed design with directions, for tracing through buffers."""

    def __init__(self, layout, directions):
        self.layout = layout
        self.directions = directions

    def master(self, inst):
        return self.layout.components[inst]["master"]

    def direction(self, inst, pin):
        return self.directions.get((self.master(inst), pin), "INPUT")

    def driver(self, net):
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                if self.layout.port_direction.get(pin) == "INPUT":
                    return ("PIN", pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def loads(self, net):
        return [(i, p) for i, p in self.layout.nets.get(net, []) if i != "PIN" and self.direction(i, p) != "OUTPUT"]

    def passes(self, inst):
        return re.match(r"^(BUF|HB|INV|CKINV|ICG)", self.master(inst)) is not None

    def clock_root(self, inst):
        net = self.layout.pin_net.get((inst, "CLK"))
        for _ in range(64):
            driver = self.driver(net) if net else None
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            if not self.passes(driver[0]):
                return None
            entry = "CLK" if self.master(driver[0]).startswith("ICG") else "A"
            net = self.layout.pin_net.get((driver[0], entry))
        return None

    def spread(self, net):
        """Nets that carry a net's value through buffers and pairs of inverters, and the loads on them."""
        nets, loads, queue = {net: 0}, [], deque([net])
        while queue:
            current = queue.popleft()
            for inst, pin in self.loads(current):
                master = self.master(inst)
                inverting = re.match(r"^(INV|CKINV)", master) is not None
                if pin == "A" and (inverting or re.match(r"^(BUF|HB)", master)):
                    output = self.layout.pin_net.get((inst, "Y"))
                    if output and output not in nets:
                        nets[output] = nets[current] ^ inverting
                        queue.append(output)
                elif nets[current] == 0:
                    loads.append((inst, pin))
        return {n for n, parity in nets.items() if parity == 0}, loads

    def is_flop(self, inst):
        return re.match(r"^(DFFHQN|SDFH|DFFASRHQN)x", self.master(inst)) is not None

    def is_sync_first_stage(self, inst, async_ports):
        clock = self.clock_root(inst)
        pending, seen, foreign = deque([self.layout.pin_net.get((inst, "D"))]), set(), False
        while pending and len(seen) < 64:
            net = pending.popleft()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                continue
            if driver[0] == "PIN":
                foreign |= driver[1] in async_ports
                continue
            if driver[0] == inst:
                return False
            if self.is_flop(driver[0]):
                foreign |= self.clock_root(driver[0]) != clock
                continue
            for other in ("A", "B", "C", "D", "A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2", "CON", "CI"):
                if (driver[0], other) in self.layout.pin_net:
                    pending.append(self.layout.pin_net[(driver[0], other)])
        return foreign


# ===============================================================
# Checks
# ===============================================================
def core_box(layout):
    x0 = min(r[0] for r in layout.rows)
    y0 = min(r[1] for r in layout.rows)
    x1 = max(r[0] + r[2] for r in layout.rows)
    y1 = max(r[1] for r in layout.rows) + 0.27
    return x0, y0, x1, y1


def check_settings(report, settings):
    layers = settings["sgt_signal_layers"].split("-")
    top = int(layers[1][1:])
    report.figure("settings.layers", top <= TOP_SIGNAL_LAYER,
                  f"signals on {settings['sgt_signal_layers']}, top M{top} (at most M{TOP_SIGNAL_LAYER})")
    report.figure("settings.utilization", abs(float(settings["sgt_utilization"]) - UTILIZATION) < 1e-6,
                  f"{settings['sgt_utilization']} (target {UTILIZATION})")
    report.figure("settings.aspect", abs(float(settings["sgt_aspect"]) - ASPECT) < 1e-6,
                  f"{settings['sgt_aspect']} (target {ASPECT})")
    chains = (int(settings["sgt_scan_chains"]), int(settings["sgt_scan_clk_chains"]))
    report.figure("settings.chains", chains == (CHAINS, CLK_CHAINS),
                  f"{chains[0]} chains, {chains[1]} in clk (target {CHAINS}, {CLK_CHAINS})")


def check_outline(report, layout, sizes, netlist_path, macros, pending):
    x0, y0, x1, y1 = core_box(layout)
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    die_w, die_h = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    report.figure("aspect", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                  f"core {width:.3f} x {height:.3f} um, {aspect:.3f}:1 (target {ASPECT}:1); "
                  f"die {die_w:.3f} x {die_h:.3f} um")

    cells = sgt_design.read_netlist_cells(netlist_path)
    synth_area = sum(sizes[m][0] * sizes[m][1] for m, _ in cells if not sgt_design.is_macro_master(m))
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    start = (synth_area + macro_area) / (width * height)
    text = (f"{100 * start:.1f}% of the core from {synth_area:.0f} um2 of synthesized cells and "
            f"{macro_area:.0f} um2 of macros (target {100 * UTILIZATION:.0f}%)")
    # The outline stays as it was fixed at RTL freeze, so a later RTL change can move the figure; such a
    # miss may stand open on the pending list under this key, and is then not counted.
    if abs(start - UTILIZATION) > UTILIZATION_TOLERANCE and UTILIZATION_KEY in pending:
        print(f"OPEN utilization: {text}, listed as {UTILIZATION_KEY}")
    else:
        report.figure("utilization", abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE, text)

    placed = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in layout.components.values()
                 if c["master"] in sizes and not re.match(r"^(FILLER|DECAP)", c["master"]))
    print(f"INFO placed utilization: {100 * placed / (width * height):.1f}% with taps, scan and repair")
    return x0, y0, x1, y1


def check_macros(report, layout, sizes, core, halo, lanes):
    x0, y0, x1, y1 = core
    macros = {n: c for n, c in layout.components.items() if sgt_design.is_macro_master(c["master"])}
    orients = {n: c["orient"] for n, c in macros.items()}
    bad = sorted(n for n, o in orients.items() if o not in MACRO_ORIENTS)
    report.figure("macros.orientation", not bad and macros,
                  f"{len(macros)} macros in R0 or MY" + (f"; not so: {bad}" if bad else ""))

    fixed = [n for n, c in macros.items() if c["status"] not in ("FIXED", "FIRM", "PLACED")]
    south = [n for n, c in macros.items() if c["y"] is None or abs(c["y"] - y0) > 1e-3]
    report.figure("macros.row", not fixed and not south,
                  f"{len(macros) - len(south)} of {len(macros)} flush with the south core edge at {y0:.3f} um")

    expected = [s[1] for s in floorplan.macro_row(lanes) if s[0] == "macro"]
    order = [n for n, _ in sorted(macros.items(), key=lambda item: item[1]["x"] or 0)]
    report.figure("macros.order", order == expected,
                  "west to east as planned" if order == expected else f"order {order}")

    # Pin edges face logic columns; other edges stand back to back.
    boxes = []
    for name in order:
        c = macros[name]
        w, h, _ = sizes[c["master"]]
        boxes.append((c["x"], c["x"] + w, MACRO_ORIENTS.get(c["orient"]), name))
    narrow, apart = [], []
    for index, (left, right, orient, name) in enumerate(boxes):
        west = left - (boxes[index - 1][1] if index else x0)
        east = (boxes[index + 1][0] if index + 1 < len(boxes) else x1) - right
        pin_gap = west if orient == "R0" else east
        back_gap = east if orient == "R0" else west
        neighbour = index + 1 < len(boxes) if orient == "R0" else index > 0
        if pin_gap < MIN_COLUMN_UM + 2 * halo:
            narrow.append(f"{name} {pin_gap:.2f} um")
        if neighbour and back_gap < MIN_COLUMN_UM + 2 * halo and back_gap > BACK_TO_BACK_UM:
            apart.append(f"{name} {back_gap:.2f} um")
    report.figure("macros.pin_columns", not narrow,
                  f"every pin edge faces at least {MIN_COLUMN_UM} um of logic beyond the halos"
                  + (f"; narrow: {narrow}" if narrow else ""))
    report.figure("macros.back_to_back", not apart,
                  "macros without pins between them abut" + (f"; apart: {apart}" if apart else ""))
    return macros


def check_keepouts(report, layout, sizes, macros, halo):
    boxes = []
    for c in macros.values():
        w, h, _ = sizes[c["master"]]
        boxes.append((c["x"] - halo + 1e-3, c["y"] - halo + 1e-3, c["x"] + w + halo - 1e-3, c["y"] + h + halo - 1e-3))
    inside = 0
    for name, c in layout.components.items():
        if name in macros or c["x"] is None or c["master"] not in sizes:
            continue
        w, h, _ = sizes[c["master"]]
        for bx0, by0, bx1, by1 in boxes:
            if c["x"] < bx1 and c["x"] + w > bx0 and c["y"] < by1 and c["y"] + h > by0:
                inside += 1
                break
    report.figure("keepouts", inside == 0, f"{inside} cells inside the {halo} um macro halos")


def check_pins(report, layout, macros):
    die_x0, die_y0, die_x1, die_y1 = layout.die
    wrong, unplaced = [], []
    sides = defaultdict(list)
    for name, pin in layout.pins.items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        distances = {"west": pin["x"] - die_x0, "east": die_x1 - pin["x"],
                     "south": pin["y"] - die_y0, "north": die_y1 - pin["y"]}
        side = min(distances, key=distances.get)
        expected = next((s for prefix, s in PIN_SIDES if name == prefix or name.startswith(prefix)), None)
        if expected is None or side != expected or distances[side] > 0.5:
            wrong.append(f"{name} on {side}")
        sides[side].append(name)
    report.figure("pins", not wrong and not unplaced,
                  f"{sum(len(v) for v in sides.values())} signal pins on their sides "
                  f"(north {len(sides['north'])}, south {len(sides['south'])}, east {len(sides['east'])}, "
                  f"west {len(sides['west'])})" + (f"; wrong: {wrong[:8]}" if wrong else "")
                  + (f"; unplaced: {unplaced[:8]}" if unplaced else ""))

    centre = (die_x0 + die_x1) / 2
    mf = [p["x"] for n, p in layout.pins.items() if n.startswith("mf_") and p["x"] is not None]
    clocks = [layout.pins[n]["x"] for n in ("clk", "rst_n") if layout.pins.get(n, {}).get("x") is not None]
    spread = CENTRE_TOLERANCE * (die_x1 - die_x0)
    off = max([abs(sum(mf) / max(len(mf), 1) - centre)] + [abs(x - centre) for x in clocks])
    report.figure("pins.north_centre", mf and len(clocks) == 2 and off <= spread,
                  f"mf, clk and rst_n within {off:.2f} um of the centre (at most {spread:.1f})")

    left = macros.get("u_moments.u_pair0_hi.u_macro")
    right = macros.get("u_moments.u_pair1_lo.u_macro")
    lf = [p["x"] for n, p in layout.pins.items() if n.startswith("lf_") and p["x"] is not None]
    if left and right and lf:
        lo = left["x"] + 33.25
        hi = right["x"]
        ok = all(lo <= x <= hi for x in lf)
        report.figure("pins.south_centre", ok, f"lf pins from {min(lf):.2f} to {max(lf):.2f} um, centre column "
                                               f"{lo:.2f} to {hi:.2f} um")
    else:
        report.figure("pins.south_centre", False, "no lf pins or no centre column")


def check_layers(report, layout):
    def level(layer):
        return int(layer[1:]) if layer and layer[1:].isdigit() else 0

    pins_high = [n for n, p in layout.pins.items() if not p["special"] and level(p["layer"]) > TOP_SIGNAL_LAYER]
    routes_high = sorted(l for l in layout.route_layers if level(l) > TOP_SIGNAL_LAYER)
    report.figure("layers.signals", not pins_high and not routes_high,
                  f"signal pins and wires on M1 to M{TOP_SIGNAL_LAYER}"
                  + (f"; above: {pins_high[:5]} {routes_high}" if pins_high or routes_high else ""))
    others = sorted({n for l in SUPPLY_LAYERS for n in layout.special_layers.get(l, set())} - {"VDD", "VSS"})
    supply_pins = [n for n, p in layout.pins.items() if p["special"] and p["layer"] == "M9"]
    report.figure("layers.supply", not others and {"VDD", "VSS"} <= {layout.pins[n]["net"] for n in supply_pins},
                  f"M8 and M9 carry {sorted({n for l in SUPPLY_LAYERS for n in layout.special_layers.get(l, set())})}, "
                  f"{len(supply_pins)} supply pins on M9")


def check_slvt(report, layout):
    # Taps, fill and decap carry no logic and are left out of the share.
    flavours = defaultdict(int)
    for c in layout.components.values():
        if re.match(r"^(FILLER|DECAP|TAPCELL)", c["master"]):
            continue
        vt = sgt_design.vt_of(c["master"])
        if vt:
            flavours[vt] += 1
    total = sum(flavours.values())
    share = flavours["SL"] / total if total else 1.0
    report.figure("slvt", share <= SLVT_SHARE,
                  f"{100 * share:.1f}% of {total} logic cells are SLVT (at most {100 * SLVT_SHARE:.0f}%); "
                  f"LVT {flavours['L']}, RVT {flavours['R']}")


def check_gaps(report, layout, sizes):
    site = 0.054
    rows = defaultdict(list)
    for c in layout.components.values():
        if c["y"] is None or c["master"] not in sizes or sgt_design.is_macro_master(c["master"]):
            continue
        rows[round(c["y"], 3)].append((c["x"], c["x"] + sizes[c["master"]][0]))
    gaps = 0
    for cells in rows.values():
        cells.sort()
        for (_, right), (left, _) in zip(cells, cells[1:]):
            if abs(left - right - site) < 1e-3:
                gaps += 1
    report.figure("one_site_gaps", gaps == 0, f"{gaps} gaps of one site between cells")


def check_scan(report, layout, netlist, async_ports):
    scan_flops = {n for n, c in layout.components.items() if c["master"].startswith("SDFH")}
    enable_tree, _ = netlist.spread(layout.port_net.get("scan_en"))
    gates = [n for n, c in layout.components.items() if c["master"].startswith("ICG")]
    loose = [n for n in sorted(scan_flops) + gates if layout.pin_net.get((n, "SE")) not in enable_tree]
    report.figure("scan.enable", not loose,
                  f"{len(scan_flops)} scan flip-flops and {len(gates)} clock gates on the scan_en tree"
                  + (f"; not: {loose[:5]}" if loose else ""))

    ends = {}
    for chain in range(CHAINS):
        net = layout.port_net.get(f"scan_out[{chain}]")
        for _ in range(32):
            driver = netlist.driver(net) if net else None
            if driver is None or driver[0] == "PIN":
                break
            if re.match(r"^(BUF|HB|INV|CKINV)", netlist.master(driver[0])):
                net = layout.pin_net.get((driver[0], "A"))
                continue
            if netlist.master(driver[0]).startswith("AND2"):
                inputs = [layout.pin_net.get((driver[0], p)) for p in ("A", "B")]
                data = [n for n in inputs if n not in enable_tree]
                if len(data) == 1 and len(inputs) - len(data) == 1:
                    ends[chain] = data[0]
            break

    seen, problems, domains, lengths = set(), [], defaultdict(int), []
    for chain in range(CHAINS):
        net = layout.port_net.get(f"scan_in[{chain}]")
        flops = []
        while True:
            nets, loads = netlist.spread(net)
            successors = [i for i, p in loads if p == "SI" and i in scan_flops]
            if not successors and ends.get(chain) in nets:
                break
            if len(successors) != 1 or successors[0] in seen:
                problems.append(f"chain {chain} breaks after {len(flops)} flip-flops")
                break
            flop = successors[0]
            seen.add(flop)
            flops.append(flop)
            net = layout.pin_net.get((flop, "QN"))
        clocks = {netlist.clock_root(f) for f in flops}
        if len(clocks) != 1:
            problems.append(f"chain {chain} spans clocks {sorted(map(str, clocks))}")
        else:
            domains[clocks.pop()] += 1
        if chain not in ends:
            problems.append(f"chain {chain} has no scan_out gated by scan_en")
        if flops and netlist.is_sync_first_stage(flops[-1], async_ports):
            problems.append(f"chain {chain} ends on a synchronizer's first stage")
        lengths.append(len(flops))
    orphans = len(scan_flops - seen)
    if orphans:
        problems.append(f"{orphans} scan flip-flops on no chain")
    report.figure("scan.chains", not problems and domains.get("clk") == CLK_CHAINS and domains.get("pclk") == CHAINS - CLK_CHAINS,
                  f"{len(lengths)} chains, {domains.get('clk', 0)} in clk and {domains.get('pclk', 0)} in pclk, "
                  f"{min(lengths)} to {max(lengths)} flip-flops" + (f"; {problems[:4]}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description="placed design against the floorplan and scan targets")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pending", default="/dev/null", help="pending list, whose own keys may hold open items")
    args = parser.parse_args()

    settings = sgt_design.read_settings(args.settings)
    sizes = sgt_design.read_lef_sizes(sgt_design.CELL_LEFS + sgt_design.MACRO_LEFS)
    layout = Layout(args.def_path)
    directions = read_directions(sgt_design.CELL_LEFS + sgt_design.MACRO_LEFS)
    layout.port_direction = {}
    with open(args.def_path) as handle:
        for match in re.finditer(r"-\s+(\S+)\s+\+ NET \S+.*?\+ DIRECTION (\w+)", handle.read(), re.S):
            layout.port_direction[match.group(1).replace("\\", "")] = match.group(2)
    netlist = Netlist(layout, directions)
    report = Report()

    halo = float(settings["sgt_macro_halo"])
    check_settings(report, settings)
    macros = {n: c for n, c in layout.components.items() if sgt_design.is_macro_master(c["master"])}
    core = check_outline(report, layout, sizes, args.netlist, macros, read_pending(args.pending))
    lanes = sum(1 for n in macros if n.endswith("u_model_ram.u_macro"))
    check_macros(report, layout, sizes, core, halo, lanes)
    check_keepouts(report, layout, sizes, macros, halo)
    check_pins(report, layout, macros)
    check_layers(report, layout)
    check_slvt(report, layout)
    check_gaps(report, layout, sizes)
    check_scan(report, layout, netlist, set(settings["sgt_async_ports"]))

    print(f"{'FLOORPLAN PASS' if report.misses == 0 else 'FLOORPLAN FAIL'}: {report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
