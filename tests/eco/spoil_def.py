#!/usr/bin/env python3
# ---------------------------------------------------------------
# spoil_def.py  ECO layouts with planted misses
# ---------------------------------------------------------------
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import sgt_design  # noqa: E402

PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
DRIVE = re.compile(r"^(.*?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$")
FLAVOUR = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAPCELL)")
EVERY = 10


def shift(line, dx, dy):
    match = PLACE.search(line)
    x, y = int(match.group(2)) + dx, int(match.group(3)) + dy
    return f"{line[:match.start()]}+ {match.group(1)} ( {x} {y} ){line[match.end():]}"


def read_head(handle):
    """Lines up to the end of the pins; the rest is copied as it stands."""
    lines = []
    while True:
        line = handle.readline()
        if not line:
            sys.exit("spoil_def: no END PINS in the ECO layout")
        lines.append(line.decode())
        if line.startswith(b"END PINS"):
            return lines, handle.tell()


def write(source, offset, lines, target):
    with open(target, "w") as out:
        out.writelines(lines)
    with open(source, "rb") as handle, open(target, "ab") as out:
        handle.seek(offset)
        shutil.copyfileobj(handle, out, 1 << 22)


def main():
    source, banned_path, folder = sys.argv[1:4]
    # The set-up's table: a header line, then the cell name first on each line.
    with open(banned_path) as handle:
        banned = {line.split("\t")[0] for line in list(handle)[1:] if line.strip()}
    with open(source, "rb") as handle:
        lines, offset = read_head(handle)

    site = int(next(line for line in lines if line.startswith("ROW ")).split()[-3])
    die = [int(word) for word in re.findall(r"-?\d+", next(line for line in lines if line.startswith("DIEAREA")))]
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    components = [(index, lines[index].split()) for index in range(start + 1, end)]

    # A cell swapped back to its banned size
    spoiled = list(lines)
    for index, words in components:
        match = DRIVE.match(words[2])
        options = [f"{match.group(1)}{drive}_ASAP7_75t_{match.group(2)}" for drive in ("xp33", "xp5")] if match else []
        options = [cell for cell in options if cell in banned and cell != words[2]]
        if options and PLACE.search(lines[index]):
            spoiled[index] = lines[index].replace(f" {words[2]} ", f" {options[0]} ", 1)
            print(f"banned: {words[1]} {words[2]} is now {options[0]}")
            break
    else:
        sys.exit("spoil_def: no cell with a banned size of its own")
    write(source, offset, spoiled, os.path.join(folder, "banned.def"))

    # One macro one site east
    spoiled = list(lines)
    index, words = next((i, w) for i, w in components if sgt_design.is_macro_master(w[2]))
    spoiled[index] = shift(lines[index], site, 0)
    print(f"macros: {words[1]} moved one site ({site} DEF units) east")
    write(source, offset, spoiled, os.path.join(folder, "macros.def"))

    # One signal pin one site along its edge
    spoiled = list(lines)
    pin = next(i for i, line in enumerate(lines) if line.lstrip().startswith("- ") and "+ NET" in line
               and "+ SPECIAL" not in line and i > end)
    index = next(i for i in range(pin, len(lines)) if PLACE.search(lines[i]))
    x, y = (int(value) for value in PLACE.search(lines[index]).groups()[1:])
    along_x = min(y - die[1], die[3] - y) < min(x - die[0], die[2] - x)
    spoiled[index] = shift(lines[index], site if along_x else 0, 0 if along_x else site)
    print(f"pins: {lines[pin].split()[1]} moved one site ({site} DEF units) along its edge")
    write(source, offset, spoiled, os.path.join(folder, "pins.def"))

    # Every tenth logic cell one site east
    spoiled = list(lines)
    logic = [index for index, words in components
             if not LEFT_OUT.match(words[2]) and not sgt_design.is_macro_master(words[2]) and PLACE.search(lines[index])]
    for index in logic[::EVERY]:
        spoiled[index] = shift(lines[index], site, 0)
    print(f"moved_share: {len(logic[::EVERY])} of {len(logic)} logic cells moved one site east")
    write(source, offset, spoiled, os.path.join(folder, "moved_share.def"))

    # Every tenth logic cell in another flavour and one site east, which the first reading counts as replaced
    spoiled = list(lines)
    other = {"R": "L", "L": "R", "SL": "L"}
    changed = 0
    words_at = dict(components)
    for index in logic[::EVERY]:
        words = words_at[index]
        match = FLAVOUR.match(words[2])
        if match:
            master = f"{match.group(1)}_ASAP7_75t_{other[match.group(2)]}"
            spoiled[index] = shift(lines[index], site, 0).replace(f" {words[2]} ", f" {master} ", 1)
            changed += 1
    print(f"moved_share_unbanned: {changed} of {len(logic)} logic cells in another flavour and moved one site east")
    write(source, offset, spoiled, os.path.join(folder, "moved_share_unbanned.def"))


if __name__ == "__main__":
    main()
