# ---------------------------------------------------------------
# picture_layout.py  README picture of a routed DEF
# ---------------------------------------------------------------
# Run as: klayout -zz -r flow/picture_layout.py -rd def_file=FINAL.def -rd image=OUT.png
# The picture is drawn from the DEF itself: macros, placed cells and the signal wires of M2 to M7. The supply
# straps and rails (the DEF's special nets) and the fill are left out, since the M5 to M9 straps would
# otherwise cover the macro row and the logic.
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sgt_design  # noqa: E402

def_file = def_file  # noqa: F821  (given with -rd)
image = image  # noqa: F821

sizes = sgt_design.read_lef_sizes(sgt_design.CELL_LEFS + sgt_design.MACRO_LEFS)
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("sgt_top")

# ===============================================================
# Layers and colours
# ===============================================================
# Drawn in this order, so the cells lie over the wires and the macros over both.
LAYERS = {
    "die":   (0, 0x808080),
    "M2":    (12, 0xe8c070),
    "M3":    (13, 0xe09090),
    "M4":    (14, 0xd0a0e0),
    "M5":    (15, 0x50b0d0),
    "M6":    (16, 0x70c070),
    "M7":    (17, 0xd0d050),
    "logic": (2, 0x3f7f3f),
    "flop":  (3, 0x2f5f9f),
    "macro": (1, 0x8a8a8a),
}
index = {name: layout.layer(number, 0) for name, (number, _) in LAYERS.items()}

# The bus wiring of M5 to M7 runs over the whole macro row and would hide it.
DIMMED = ("M5", "M6", "M7")

# ===============================================================
# Die, components and signal wires
# ===============================================================
FLOP = re.compile(r"^(DFF|SDF|ICG)")
FILL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
PLACED = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
section = None
layer = None
last = None
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
            top.shapes(index["die"]).insert(pya.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            match = PLACED.match(line)
            if not match or match.group(2) not in sizes:
                continue
            master = match.group(2)
            width, height, kind = sizes[master]
            if FILL.match(master):
                continue
            if match.group(5) in ("W", "E", "FW", "FE", "R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            x, y = int(match.group(3)), int(match.group(4))
            target = "macro" if sgt_design.is_macro_master(master) else "flop" if FLOP.match(master) else "logic"
            top.shapes(index[target]).insert(pya.Box(x, y, x + int(width * 1000), y + int(height * 1000)))
        elif section == "NETS":
            for routed in re.finditer(r"(?:ROUTED|NEW) (M\d)(?: \d+)? ((?:\( \S+ \S+(?: \S+)? \) ?)+)", line):
                layer = routed.group(1)
                points = []
                for x, y in POINT.findall(routed.group(2)):
                    x = points[-1][0] if x == "*" else int(x)
                    y = points[-1][1] if y == "*" else int(y)
                    points.append((x, y))
                if layer in index and len(points) > 1:
                    path = pya.Path([pya.Point(x, y) for x, y in points], 100)
                    top.shapes(index[layer]).insert(path)

# ===============================================================
# Picture
# ===============================================================
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, (number, colour) in LAYERS.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "die" else 0
    properties.transparent = False
    properties.visible = name not in DIMMED
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 300)
print(f"picture_layout: wrote {image}")
