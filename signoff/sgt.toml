# ---------------------------------------------------------------
# sgt.toml  sign-off configuration of the level sgt
# ---------------------------------------------------------------
include = "signoff/sgt.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/sgt/synth.v"
def   = "build/sgt/final.def"
gds   = "build/sgt/final.gds"

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sgt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sgt_shift.sdc"]

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the layout flow after the floorplan"

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each sampled by its domain's reset synchronizer"

# ---------------------------------------------------------------
# Power
# ---------------------------------------------------------------
[power]
workload = "test=workload"
