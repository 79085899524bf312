#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_eco.py  ECO layout against the frozen layout
# ---------------------------------------------------------------
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import sgt_design  # noqa: E402
from check_report import Report, read_pending  # noqa: E402

# ===============================================================
# Limit and counting basis
# ===============================================================
MOVED_SHARE = 0.05
# The unbanned reading may stand open on the pending list under this key, and is then not counted as a miss.
PENDING_KEY = "eco-moved-share"
LEFT_OUT_CLASSES = ("CORE SPACER", "CORE WELLTAP")
BASIS = ("logic cells, registers, buffers, inverters, clock-tree cells and tie cells of the frozen layout; "
         "fill, decap, taps and macros are left out")
WHY_STRICTER = ("taps are fixed, fill, decap and taps with filler are named by row and site, and macros are held in "
                "place, so none of them can count as moved and counting them would only dilute the share")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class ParseError(Exception):
    pass


# ===============================================================
# DEF reader
# ===============================================================
class Layout:
    """Die, rows, components and pins of a DEF, read line by line up to the end of the pins."""

    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = collections.Counter()
        self.components = {}
        self.pins = {}
        self.declared = {}
        with open(path) as handle:
            self._read(handle)

        # Only the head is parsed, so a file cut short while it was written is caught by its last line
        with open(path, "rb") as handle:
            handle.seek(max(0, os.path.getsize(path) - 4096))
            if b"END DESIGN" not in handle.read():
                raise ParseError(f"{path} does not end with END DESIGN")
        for section in ("COMPONENTS", "PINS"):
            if section not in self.declared:
                raise ParseError(f"{path} has no {section} section")
        if self.dbu is None or self.die is None or not self.rows:
            raise ParseError(f"{path} lacks its UNITS, DIEAREA or ROW lines")
        if len(self.components) != self.declared["COMPONENTS"]:
            raise ParseError(f"{path} declares {self.declared['COMPONENTS']} components and holds {len(self.components)}")
        if len(self.pins) != self.declared["PINS"]:
            raise ParseError(f"{path} declares {self.declared['PINS']} pins and holds {len(self.pins)}")

    def _read(self, handle):
        section = None
        statement = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if statement:
                        raise ParseError(f"{self.path}: {section} ends inside a statement")
                    section = None
                    if "COMPONENTS" in self.declared and "PINS" in self.declared:
                        return
                    continue
                if section not in ("COMPONENTS", "PINS"):
                    continue
                statement.extend(words)
                if words[-1] == ";":
                    try:
                        if section == "COMPONENTS":
                            self._component(statement)
                        else:
                            self._pin(statement)
                    except (IndexError, ValueError):
                        raise ParseError(f"{self.path}: statement not understood: {' '.join(statement[:12])}")
                    statement = []
                continue

            if words[0] == "UNITS":
                self.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                self.die = tuple(int(word) for word in words[1:] if word.lstrip("-").isdigit())
            elif words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy ;
                self.rows[tuple(words[2:-1])] += 1
            elif len(words) >= 3 and words[2] == ";" and words[1].isdigit():
                section = words[0]
                self.declared[section] = int(words[1])

    def _component(self, words):
        if words[0] != "-" or len(words) < 4:
            raise ParseError(f"{self.path}: component statement not understood: {' '.join(words[:8])}")
        name = words[1].replace("\\", "")
        if name in self.components:
            raise ParseError(f"{self.path}: component {name} appears twice")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[index - 1] == "+":
                if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTS:
                    raise ParseError(f"{self.path}: placement of {name} not understood")
                place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
                break
        status, x, y, orient = place if place else ("UNPLACED", None, None, None)
        self.components[name] = (words[2], status, x, y, orient)

    def _pin(self, words):
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{self.path}: pin statement not understood: {' '.join(words[:8])}")
        name = words[1].replace("\\", "")
        if name in self.pins:
            raise ParseError(f"{self.path}: pin {name} appears twice")
        groups = []
        for word in words[2:-1]:
            if word == "+":
                groups.append([])
            elif groups:
                groups[-1].append(word)
            else:
                raise ParseError(f"{self.path}: pin {name} not understood")

        # Attributes, then one entry per port
        pin = {"attributes": [], "ports": []}
        port = None
        for group in groups:
            keyword = group[0]
            if keyword == "NET":
                continue
            if keyword in ("SPECIAL", "DIRECTION", "USE"):
                pin["attributes"].append(tuple(group))
                continue
            if keyword == "PORT" or port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
                if keyword == "PORT":
                    continue
            if keyword in ("PLACED", "FIXED", "COVER"):
                if len(group) != 6 or group[1] != "(" or group[4] != ")" or group[5] not in ORIENTS:
                    raise ParseError(f"{self.path}: placement of pin {name} not understood")
                port["place"] = (keyword, int(group[2]), int(group[3]), group[5])
            else:
                port["shapes"].append(tuple(group))
        for port in pin["ports"]:
            port["shapes"].sort()
        self.pins[name] = pin


# ===============================================================
# LEF classes
# ===============================================================
def read_classes(paths):
    """Master name to its LEF class, such as CORE, CORE SPACER or BLOCK, and to its width in microns."""
    classes = {}
    widths = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                elif master and words[0] == "CLASS":
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[0] == "SIZE":
                    widths[master] = float(words[1])
                elif master and words[0] == "END" and words[1:] == [master]:
                    master = None
    return classes, widths


def flavourless(master):
    """Cell name without its threshold flavour, such as NAND2x1 for NAND2x1_ASAP7_75t_L."""
    return master.rsplit("_", 1)[0]


# ===============================================================
# Geometry of pins
# ===============================================================
def rotate(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def pin_box(pin):
    """Absolute box of the first rectangle of the first placed port, or None."""
    for port in pin["ports"]:
        if port["place"] is None:
            continue
        _, px, py, orient = port["place"]
        for shape in port["shapes"]:
            numbers = [int(word) for word in shape if word.lstrip("-").isdigit()]
            if shape[0] != "LAYER" or len(numbers) < 4:
                continue
            corners = [rotate(x, y, orient) for x, y in (numbers[-4:-2], numbers[-2:])]
            xs = [px + x for x, _ in corners]
            ys = [py + y for _, y in corners]
            return min(xs), min(ys), max(xs), max(ys)
    return None


def edge_orders(layout, die):
    """Pin names along each die edge, west to east on the north and south, south to north on the east and west."""
    x0, y0, x1, y1 = die[0], die[1], die[-2], die[-1]
    edges = collections.defaultdict(list)
    for name, pin in layout.pins.items():
        box = pin_box(pin)
        if box is None:
            continue
        if box[3] >= y1:
            edges["north"].append(((box[0] + box[2]) / 2, name))
        elif box[1] <= y0:
            edges["south"].append(((box[0] + box[2]) / 2, name))
        elif box[2] >= x1:
            edges["east"].append(((box[1] + box[3]) / 2, name))
        elif box[0] <= x0:
            edges["west"].append(((box[1] + box[3]) / 2, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


# ===============================================================
# Report
# ===============================================================
def listing(items, limit=5):
    items = list(items)
    return ", ".join(items[:limit]) + (f" and {len(items) - limit} more" if len(items) > limit else "")


def um(layout, value):
    return f"{value / layout.dbu:.3f}"


# ===============================================================
# Checks
# ===============================================================
def read_banned(path):
    """Cell names from the first column; a table's header line, starting with 'cell', is skipped."""
    with open(path) as handle:
        names = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    return names - {"cell"}


def check_banned(report, frozen, eco, banned, banned_path, classes):
    unknown = sorted(banned - set(classes))
    if not banned or unknown:
        report.figure("banned", False, f"the list {banned_path} is empty" if not banned else
                      f"the list {banned_path} names cells that no LEF defines: {listing(unknown)}")
        return
    found = collections.Counter(c[0] for c in eco.components.values() if c[0] in banned)
    first = sorted(name for name, c in eco.components.items() if c[0] in banned)
    report.figure("banned", not found,
                  f"no instance of the {len(banned)} banned cells" if not found else
                  f"{sum(found.values())} banned instances: "
                  f"{listing(f'{cell} {count}' for cell, count in found.most_common())}; first {listing(first, 3)}")

    # The frozen layout is printed for the record only
    before = collections.Counter(c[0] for c in frozen.components.values() if c[0] in banned)
    print(f"INFO frozen_banned: {sum(before.values())} instances of {len(before)} banned cells in the frozen layout")
    cells = before.most_common()
    for start in range(0, len(cells), 3):
        print("INFO frozen_banned " + "".join(f"  {cell:<26} {count:>6}" for cell, count in cells[start:start + 3]))


def check_macros(report, frozen, eco, classes):
    def macros(layout):
        return {name: c for name, c in layout.components.items() if classes.get(c[0], "").startswith("BLOCK")}

    before, after = macros(frozen), macros(eco)
    problems = [f"removed {name}" for name in sorted(set(before) - set(after))]
    problems += [f"added {name}" for name in sorted(set(after) - set(before))]
    for name in sorted(set(before) & set(after)):
        master, status, x, y, orient = before[name]
        new_master, new_status, new_x, new_y, new_orient = after[name]
        if new_master != master:
            problems.append(f"{name} is now {new_master}")
        if (new_x, new_y) != (x, y):
            problems.append(f"{name} moved from ({um(frozen, x)}, {um(frozen, y)}) to ({um(eco, new_x)}, {um(eco, new_y)})")
        if new_orient != orient:
            problems.append(f"{name} turned from {orient} to {new_orient}")
        if new_status != status:
            problems.append(f"{name} {status} is now {new_status}")
    report.figure("macros", before and not problems,
                  f"{len(before)} macros kept in place, orientation and status" if before and not problems else
                  listing(problems) if problems else "the frozen layout holds no macro")


def check_pins(report, frozen, eco):
    problems = [f"removed {name}" for name in sorted(set(frozen.pins) - set(eco.pins))]
    problems += [f"added {name}" for name in sorted(set(eco.pins) - set(frozen.pins))]
    for name in sorted(set(frozen.pins) & set(eco.pins)):
        before, after = frozen.pins[name], eco.pins[name]
        if before["attributes"] != after["attributes"]:
            problems.append(f"{name} changed its direction or use")
        elif len(before["ports"]) != len(after["ports"]):
            problems.append(f"{name} has {len(after['ports'])} ports, was {len(before['ports'])}")
        else:
            for old, new in zip(before["ports"], after["ports"]):
                if old["shapes"] != new["shapes"]:
                    problems.append(f"{name} changed its layer or shape")
                elif old["place"] != new["place"]:
                    status, x, y, orient = old["place"] or ("UNPLACED", 0, 0, "-")
                    new_status, new_x, new_y, new_orient = new["place"] or ("UNPLACED", 0, 0, "-")
                    problems.append(f"{name} {status} ({um(frozen, x)}, {um(frozen, y)}) {orient} is now "
                                    f"{new_status} ({um(eco, new_x)}, {um(eco, new_y)}) {new_orient}")
    report.figure("pins", not problems,
                  f"{len(frozen.pins)} pins kept with their layers, shapes, places and status" if not problems else
                  f"{len(problems)} changed: {listing(problems)}")

    before, after = edge_orders(frozen, frozen.die), edge_orders(eco, frozen.die)
    changed = []
    for edge in ("north", "south", "east", "west"):
        common = set(before.get(edge, [])) & set(after.get(edge, []))
        old = [name for name in before.get(edge, []) if name in common]
        new = [name for name in after.get(edge, []) if name in common]
        if old != new:
            first = next(index for index, (a, b) in enumerate(zip(old, new)) if a != b)
            changed.append(f"{edge} from position {first} ({old[first]} now {new[first]})")
    counts = ", ".join(f"{len(before.get(edge, []))} {edge}" for edge in ("north", "south", "east", "west"))
    report.figure("pin_order", not changed,
                  f"order kept along every edge ({counts})" if not changed else f"order changed on the {listing(changed)}")


def check_outline(report, frozen, eco):
    report.figure("die", frozen.die == eco.die,
                  f"die ({', '.join(um(frozen, v) for v in frozen.die)}) um kept" if frozen.die == eco.die else
                  f"die ({', '.join(um(eco, v) for v in eco.die)}) um, was ({', '.join(um(frozen, v) for v in frozen.die)})")

    # Rows are compared by site, origin, orientation and extent; their names may differ
    lost = frozen.rows - eco.rows
    gained = eco.rows - frozen.rows
    x0 = min(int(row[1]) for row in frozen.rows)
    y0 = min(int(row[2]) for row in frozen.rows)
    report.figure("core", not lost and not gained,
                  f"{sum(frozen.rows.values())} rows kept, core origin ({um(frozen, x0)}, {um(frozen, y0)}) um"
                  if not lost and not gained else
                  f"{sum(lost.values())} rows lost and {sum(gained.values())} new, first "
                  f"{' '.join(next(iter(lost or gained)))}")


def check_moved(report, frozen, eco, classes, widths, banned, pending):
    def in_basis(master):
        kind = classes[master]
        return kind.startswith("CORE") and kind not in LEFT_OUT_CLASSES

    basis = {name: c for name, c in frozen.components.items() if in_basis(c[0])}
    unreplaced = moved = resized = removed = repaired = repaired_moved = 0
    repaired_wider = repaired_flavour = unbanned_removed = 0
    for name, (master, _, x, y, orient) in basis.items():
        after = eco.components.get(name)
        if after is None:
            removed += 1
            unbanned_removed += master not in banned
        elif after[0] != master:
            resized += 1
            if master not in banned:
                repaired += 1
                repaired_moved += (after[2], after[3], after[4]) != (x, y, orient)
                repaired_wider += widths[after[0]] != widths[master]
                repaired_flavour += flavourless(after[0]) == flavourless(master)
        else:
            unreplaced += 1
            moved += (after[2], after[3], after[4]) != (x, y, orient)
    added = sum(1 for name, c in eco.components.items() if name not in frozen.components and in_basis(c[0]))
    share = moved / unreplaced if unreplaced else 1.0

    print(f"INFO basis: {BASIS}")
    print(f"INFO basis: the stricter reading, because {WHY_STRICTER}")
    figures = [("frozen basis", len(basis)), ("unreplaced", unreplaced), ("moved", moved),
               ("replaced", resized + removed), ("resized", resized), ("removed", removed), ("added", added)]
    print("INFO counts " + "".join(f"  {label:>12}" for label, _ in figures))
    print("INFO counts " + "".join(f"  {value:>12}" for _, value in figures))
    report.figure("moved_share", unreplaced and share <= MOVED_SHARE,
                  f"{moved} of {unreplaced} unreplaced instances moved, {100 * share:.2f}% "
                  f"(at most {100 * MOVED_SHARE:.0f}%)")

    # A frozen cell of a permitted master that a repair resized counts as replaced above. Counted as
    # unreplaced, and as moved where it also changed place, it gives the other reading of the share, which
    # must meet the same limit.
    unbanned = unreplaced + repaired
    unbanned_moved = moved + repaired_moved
    other = unbanned_moved / unbanned if unbanned else 1.0
    print(f"INFO unbanned: {repaired} frozen cells of permitted masters were resized by a repair "
          f"({repaired_flavour} to another flavour of their size, {repaired_wider} to another width), "
          f"{repaired_moved} of them also changed place; {unbanned_removed} were removed")
    print(f"INFO unbanned: {unbanned_moved + repaired - repaired_moved + unbanned_removed} of "
          f"{unbanned + unbanned_removed} unbanned frozen cells were touched (moved, resized or removed)")
    text = (f"{unbanned_moved} of {unbanned} unbanned instances moved, counting the resized ones as unreplaced, "
            f"{100 * other:.2f}% (at most {100 * MOVED_SHARE:.0f}%)")
    if unbanned and other > MOVED_SHARE and PENDING_KEY in pending:
        print(f"OPEN moved_share_unbanned: {text}, listed as {PENDING_KEY}")
    else:
        report.figure("moved_share_unbanned", unbanned and other <= MOVED_SHARE, text)

    for layout, label in ((frozen, "frozen"), (eco, "eco")):
        left_out = collections.Counter(classes[c[0]] for c in layout.components.values() if not in_basis(c[0]))
        print(f"INFO left_out {label}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))


def main():
    parser = argparse.ArgumentParser(description="ECO layout against the frozen layout")
    parser.add_argument("--frozen", default="build/sgt/final.def")
    parser.add_argument("--eco", default="build/eco/final.def")
    parser.add_argument("--banned", default="build/late/banned.txt", help="banned cells, one name a line")
    parser.add_argument("--pending", default="signoff/pending", help="pending list of the level")
    args = parser.parse_args()

    for path in (args.frozen, args.eco, args.banned, args.pending):
        if not os.path.exists(path):
            print(f"MISS files: {path} is missing, so the ECO was not judged")
            print("ECO FAIL: the checks could not run")
            return 1
    try:
        frozen = Layout(args.frozen)
        eco = Layout(args.eco)
    except ParseError as error:
        print(f"MISS parse: {error}")
        print("ECO FAIL: the checks could not run")
        return 1

    classes, widths = read_classes(sgt_design.CELL_LEFS + sgt_design.MACRO_LEFS)
    unknown = sorted({c[0] for layout in (frozen, eco) for c in layout.components.values()} - set(classes))
    if unknown:
        print(f"MISS masters: no LEF of the kit or the macros defines {listing(unknown)}")
        print("ECO FAIL: the checks could not run")
        return 1

    report = Report()
    print(f"INFO frozen {args.frozen}: {len(frozen.components)} components, {len(frozen.pins)} pins")
    print(f"INFO eco    {args.eco}: {len(eco.components)} components, {len(eco.pins)} pins")
    check_banned(report, frozen, eco, read_banned(args.banned), args.banned, classes)
    check_macros(report, frozen, eco, classes)
    check_pins(report, frozen, eco)
    check_outline(report, frozen, eco)
    check_moved(report, frozen, eco, classes, widths, read_banned(args.banned), read_pending(args.pending))

    print(f"{'ECO PASS' if report.misses == 0 else 'ECO FAIL'}: {report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
