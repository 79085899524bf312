# ---------------------------------------------------------------
# sgt_design.py  netlist, LEF and unit lookups for the flow
# ---------------------------------------------------------------
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_DIR = os.path.join(PLATFORM, "lef")
CELL_LEFS = [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
MACRO_LEFS = [os.path.join(LEF_DIR, name) for name in ("fakeram_256x128.lef", "fakeram7_256x256.lef")]

# ===============================================================
# Units by instance prefix
# ===============================================================
UNIT_PREFIXES = [
    ("u_reset_core", "sgt_reset_sync (clk)"),
    ("u_reset_apb", "sgt_reset_sync (pclk)"),
    ("u_field_in", "sgt_field_in"),
    ("u_projector", "sgt_projector"),
    ("u_window", "sgt_window"),
    ("u_candidates", "sgt_candidates"),
    ("u_select", "sgt_select"),
    ("u_neighbor", "sgt_neighbor"),
    ("u_new_models", "sgt_new_models"),
    ("u_moments", "sgt_moments"),
    ("u_sequencer", "sgt_sequencer"),
    ("u_field_out", "sgt_field_out"),
    ("u_apb_regs", "sgt_apb_regs"),
]
LANE_PATTERN = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.")


def unit_of(name):
    """Unit key of a flat instance or net name: a prefix such as u_moments, g_lane[3], or top."""
    name = name.replace("\\", "")
    match = LANE_PATTERN.match(name)
    if match:
        return f"g_lane[{match.group(1)}]"
    for prefix, _ in UNIT_PREFIXES:
        if name.startswith(prefix + "."):
            return prefix
    return "top"


def unit_title(key):
    if key.startswith("g_lane["):
        return f"sgt_lane ({key}.u_lane)"
    for prefix, module in UNIT_PREFIXES:
        if key == prefix:
            return f"{module} ({prefix})"
    return "sgt_top (glue, ports)"


# ===============================================================
# LEF sizes
# ===============================================================
def read_lef_sizes(paths):
    """Master name to (width, height, class) from LEF MACRO blocks."""
    sizes = {}
    for path in paths:
        master = None
        kind = ""
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    kind = ""
                elif master and words[0] == "CLASS":
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]), kind)
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes


# ===============================================================
# Flat netlist
# ===============================================================
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_netlist_cells(path):
    """List of (master, instance) of the top module of a flat netlist."""
    cells = []
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells.append((match.group(1), match.group(2).replace("\\", "")))
    return cells


def is_macro_master(master):
    return master.startswith("fakeram")


def vt_of(master):
    """Threshold flavour of an ASAP7 cell: L, R, SL, or None for macros."""
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return match.group(1) if match else None


def read_settings(path):
    """The plain 'set name value' lines of the flow's settings, values as Tcl words."""
    settings = {}
    with open(path) as tcl:
        text = tcl.read()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2)
        settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def lanes_from_rtl(paths):
    """LANES as the RTL sets it: the default value of the parameter in the first file that declares it."""
    pattern = re.compile(r"\b(?:localparam|parameter)\b[^;]*?\bLANES\s*=\s*(\d+)")
    for path in paths:
        if not os.path.exists(path):
            continue
        with open(path) as source:
            match = pattern.search(source.read())
        if match:
            return int(match.group(1))
    return None
