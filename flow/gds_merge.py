# ---------------------------------------------------------------
# gds_merge.py  final DEF and kit cell layouts into one GDS
# ---------------------------------------------------------------
# Run by KLayout in batch mode with -rd def=FILE -rd gds=FILE.
import os
import sys

import pya

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TOP = "sgt_top"
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
METALS = [19, 20] + [10 * level for level in range(3, 10)]

# ===============================================================
# DEF with the platform's layer map
# ===============================================================
technology = pya.Technology()
technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x256.lef",
)]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(TOP)
if top is None:
    sys.exit(f"gds_merge: {def_file} has no cell {TOP}")

# ===============================================================
# Kit cell layouts
# ===============================================================
# Every cell that the kit draws replaces its LEF abstract, and stays an instance. The SRAMs have no layout
# in the kit and are left empty, so that they stand as black boxes.
drawn = set()
for name in ("asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    library = pya.Layout()
    library.read(os.path.join(PLATFORM, "gds", name))
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or source.name in drawn:
            continue
        target.clear()
        target.copy_tree(source)
        drawn.add(source.name)

missing = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("fakeram"):
        cell.clear()
    elif "_ASAP7_75t_" in cell.name and cell.name not in drawn:
        missing.append(cell.name)
if missing:
    sys.exit(f"gds_merge: no kit layout for {sorted(set(missing))}")

# ===============================================================
# Pins on drawn metal
# ===============================================================
# The DRC deck reads drawn metal alone, so the top's pin shapes are copied from the pin datatype.
for number in METALS:
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    metal = layout.layer(number, DRAWN_DATATYPE)
    top.shapes(metal).insert(top.shapes(pins))

layout.write(gds_file)
print(f"gds_merge: {len(drawn)} kit cells drawn, wrote {gds_file}")
