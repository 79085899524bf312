# ---------------------------------------------------------------
# sgt_eco.toml  sign-off configuration of the late-kit ECO
# ---------------------------------------------------------------
include = "signoff/sgt.limits.toml"
design  = "design.json"
patience = 3

# The ECO changes no RTL, so the frozen synthesized netlist stays the reference of the equivalence check.
[files]
synth = "build/sgt/synth.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# ---------------------------------------------------------------
# Corners on the late extraction rules
# ---------------------------------------------------------------
[[corner]]
name = "SS"
rcx  = "build/late/rcx_late.rules"

[[corner]]
name = "TT"
rcx  = "build/late/rcx_late.rules"

[[corner]]
name = "FF"
rcx  = "build/late/rcx_late.rules"

# ---------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------
# The ECO starts from the signed-off routed layout of the frozen design and keeps its outline, ports and pins.
[frozen]
start  = "build/sgt/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "late kit release: banned cells replaced on the frozen layout, outline, macros and pins kept"

# The frozen check's cells_moved counts every start cell that moved, the resized and remapped ones too, so
# it is recorded here without a bound. The limit of the specification, at most 5% of the instances that the
# ECO does not replace, is held by the project's ECO check (scripts/check_eco.py).
[[goal]]
figure = "eco_start_cells_moved"
value  = "cells_moved"

[[goal]]
figure = "eco_start_cells_resized"
value  = "cells_resized"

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.cfg_strobe", "u_apb_regs.start_request", "u_apb_regs.core_req"]
reason = "APB requests into clk, each through a two-flop sgt_sync in clk: cfg_strobe is high for one pclk cycle, which a clk of at least twice the pclk frequency (interface specification, section 2) samples at two edges; start_request is a toggle held until the core's start_taken comes back equal; core_req is held until the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.core_ack", "u_apb_regs.start_taken", "u_apb_regs.streams_open", "u_field_in.pass_dir", "u_field_in.pass_pass",
          "u_sequencer.refitting", "u_sequencer.sweeping", "u_reset_core.rst"]
reason = "core status, the START acknowledge and the counter acknowledge into pclk: levels of the core, each through a two-flop sgt_sync in pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.regs"]
to     = ["u_apb_regs.cfg"]
reason = "the configuration words are held in pclk until the next write ends, and copied into cfg on the rising edge of the synchronized cfg_strobe, at most three clk cycles after the write, which is before the next write can end while clk runs at least twice as fast as pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.core_sel"]
to     = ["u_apb_regs.fetch_sel"]
reason = "the counter select is held in pclk while core_req is high, and fetch_sel loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.core_data"]
to     = ["u_apb_regs.apb_prdata"]
reason = "the counter value is held in clk until the acknowledge, and the read data take it only when the synchronized acknowledge is seen"

# ---------------------------------------------------------------
# Structure
# ---------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are whole 32-bit words, so the two byte-address bits of APB are not decoded"

# ---------------------------------------------------------------
# Power
# ---------------------------------------------------------------
[power]
workload = "test=workload"
# Written by flow/feed_points.py from the routed DEF: every M9 strap is fed at the rows y = 29.02 and 82.75 um.
sources.VDD = [
    ["M9", 5.16, 29.02], ["M9", 5.16, 82.75], ["M9", 15.96, 29.02], ["M9", 15.96, 82.75],
    ["M9", 26.76, 29.02], ["M9", 26.76, 82.75], ["M9", 37.56, 29.02], ["M9", 37.56, 82.75],
    ["M9", 48.36, 29.02], ["M9", 48.36, 82.75], ["M9", 59.16, 29.02], ["M9", 59.16, 82.75],
    ["M9", 69.96, 29.02], ["M9", 69.96, 82.75], ["M9", 80.76, 29.02], ["M9", 80.76, 82.75],
    ["M9", 91.56, 29.02], ["M9", 91.56, 82.75], ["M9", 102.36, 29.02], ["M9", 102.36, 82.75],
    ["M9", 113.16, 29.02], ["M9", 113.16, 82.75], ["M9", 123.96, 29.02], ["M9", 123.96, 82.75],
    ["M9", 134.76, 29.02], ["M9", 134.76, 82.75], ["M9", 145.56, 29.02], ["M9", 145.56, 82.75],
    ["M9", 156.36, 29.02], ["M9", 156.36, 82.75], ["M9", 167.16, 29.02], ["M9", 167.16, 82.75],
    ["M9", 177.96, 29.02], ["M9", 177.96, 82.75], ["M9", 188.76, 29.02], ["M9", 188.76, 82.75],
    ["M9", 199.56, 29.02], ["M9", 199.56, 82.75], ["M9", 210.36, 29.02], ["M9", 210.36, 82.75],
    ["M9", 221.16, 29.02], ["M9", 221.16, 82.75], ["M9", 231.96, 29.02], ["M9", 231.96, 82.75],
    ["M9", 242.76, 29.02], ["M9", 242.76, 82.75], ["M9", 253.56, 29.02], ["M9", 253.56, 82.75],
    ["M9", 264.36, 29.02], ["M9", 264.36, 82.75], ["M9", 275.16, 29.02], ["M9", 275.16, 82.75],
    ["M9", 285.96, 29.02], ["M9", 285.96, 82.75], ["M9", 296.76, 29.02], ["M9", 296.76, 82.75],
    ["M9", 307.56, 29.02], ["M9", 307.56, 82.75], ["M9", 318.36, 29.02], ["M9", 318.36, 82.75],
    ["M9", 329.16, 29.02], ["M9", 329.16, 82.75], ["M9", 339.96, 29.02], ["M9", 339.96, 82.75],
    ["M9", 350.76, 29.02], ["M9", 350.76, 82.75], ["M9", 361.56, 29.02], ["M9", 361.56, 82.75],
    ["M9", 372.36, 29.02], ["M9", 372.36, 82.75], ["M9", 383.16, 29.02], ["M9", 383.16, 82.75],
    ["M9", 393.96, 29.02], ["M9", 393.96, 82.75], ["M9", 404.76, 29.02], ["M9", 404.76, 82.75],
    ["M9", 415.56, 29.02], ["M9", 415.56, 82.75], ["M9", 426.36, 29.02], ["M9", 426.36, 82.75],
    ["M9", 437.16, 29.02], ["M9", 437.16, 82.75], ["M9", 447.96, 29.02], ["M9", 447.96, 82.75],
    ["M9", 458.76, 29.02], ["M9", 458.76, 82.75], ["M9", 469.56, 29.02], ["M9", 469.56, 82.75],
    ["M9", 480.36, 29.02], ["M9", 480.36, 82.75], ["M9", 491.16, 29.02], ["M9", 491.16, 82.75],
    ["M9", 501.96, 29.02], ["M9", 501.96, 82.75], ["M9", 512.76, 29.02], ["M9", 512.76, 82.75],
    ["M9", 523.56, 29.02], ["M9", 523.56, 82.75], ["M9", 534.36, 29.02], ["M9", 534.36, 82.75],
    ["M9", 545.16, 29.02], ["M9", 545.16, 82.75], ["M9", 555.96, 29.02], ["M9", 555.96, 82.75],
    ["M9", 566.76, 29.02], ["M9", 566.76, 82.75], ["M9", 577.56, 29.02], ["M9", 577.56, 82.75],
    ["M9", 588.36, 29.02], ["M9", 588.36, 82.75], ["M9", 599.16, 29.02], ["M9", 599.16, 82.75],
    ["M9", 609.96, 29.02], ["M9", 609.96, 82.75], ["M9", 620.76, 29.02], ["M9", 620.76, 82.75],
    ["M9", 631.56, 29.02], ["M9", 631.56, 82.75], ["M9", 642.36, 29.02], ["M9", 642.36, 82.75],
]
sources.VSS = [
    ["M9", 7.76, 29.02], ["M9", 7.76, 82.75], ["M9", 18.56, 29.02], ["M9", 18.56, 82.75],
    ["M9", 29.36, 29.02], ["M9", 29.36, 82.75], ["M9", 40.16, 29.02], ["M9", 40.16, 82.75],
    ["M9", 50.96, 29.02], ["M9", 50.96, 82.75], ["M9", 61.76, 29.02], ["M9", 61.76, 82.75],
    ["M9", 72.56, 29.02], ["M9", 72.56, 82.75], ["M9", 83.36, 29.02], ["M9", 83.36, 82.75],
    ["M9", 94.16, 29.02], ["M9", 94.16, 82.75], ["M9", 104.96, 29.02], ["M9", 104.96, 82.75],
    ["M9", 115.76, 29.02], ["M9", 115.76, 82.75], ["M9", 126.56, 29.02], ["M9", 126.56, 82.75],
    ["M9", 137.36, 29.02], ["M9", 137.36, 82.75], ["M9", 148.16, 29.02], ["M9", 148.16, 82.75],
    ["M9", 158.96, 29.02], ["M9", 158.96, 82.75], ["M9", 169.76, 29.02], ["M9", 169.76, 82.75],
    ["M9", 180.56, 29.02], ["M9", 180.56, 82.75], ["M9", 191.36, 29.02], ["M9", 191.36, 82.75],
    ["M9", 202.16, 29.02], ["M9", 202.16, 82.75], ["M9", 212.96, 29.02], ["M9", 212.96, 82.75],
    ["M9", 223.76, 29.02], ["M9", 223.76, 82.75], ["M9", 234.56, 29.02], ["M9", 234.56, 82.75],
    ["M9", 245.36, 29.02], ["M9", 245.36, 82.75], ["M9", 256.16, 29.02], ["M9", 256.16, 82.75],
    ["M9", 266.96, 29.02], ["M9", 266.96, 82.75], ["M9", 277.76, 29.02], ["M9", 277.76, 82.75],
    ["M9", 288.56, 29.02], ["M9", 288.56, 82.75], ["M9", 299.36, 29.02], ["M9", 299.36, 82.75],
    ["M9", 310.16, 29.02], ["M9", 310.16, 82.75], ["M9", 320.96, 29.02], ["M9", 320.96, 82.75],
    ["M9", 331.76, 29.02], ["M9", 331.76, 82.75], ["M9", 342.56, 29.02], ["M9", 342.56, 82.75],
    ["M9", 353.36, 29.02], ["M9", 353.36, 82.75], ["M9", 364.16, 29.02], ["M9", 364.16, 82.75],
    ["M9", 374.96, 29.02], ["M9", 374.96, 82.75], ["M9", 385.76, 29.02], ["M9", 385.76, 82.75],
    ["M9", 396.56, 29.02], ["M9", 396.56, 82.75], ["M9", 407.36, 29.02], ["M9", 407.36, 82.75],
    ["M9", 418.16, 29.02], ["M9", 418.16, 82.75], ["M9", 428.96, 29.02], ["M9", 428.96, 82.75],
    ["M9", 439.76, 29.02], ["M9", 439.76, 82.75], ["M9", 450.56, 29.02], ["M9", 450.56, 82.75],
    ["M9", 461.36, 29.02], ["M9", 461.36, 82.75], ["M9", 472.16, 29.02], ["M9", 472.16, 82.75],
    ["M9", 482.96, 29.02], ["M9", 482.96, 82.75], ["M9", 493.76, 29.02], ["M9", 493.76, 82.75],
    ["M9", 504.56, 29.02], ["M9", 504.56, 82.75], ["M9", 515.36, 29.02], ["M9", 515.36, 82.75],
    ["M9", 526.16, 29.02], ["M9", 526.16, 82.75], ["M9", 536.96, 29.02], ["M9", 536.96, 82.75],
    ["M9", 547.76, 29.02], ["M9", 547.76, 82.75], ["M9", 558.56, 29.02], ["M9", 558.56, 82.75],
    ["M9", 569.36, 29.02], ["M9", 569.36, 82.75], ["M9", 580.16, 29.02], ["M9", 580.16, 82.75],
    ["M9", 590.96, 29.02], ["M9", 590.96, 82.75], ["M9", 601.76, 29.02], ["M9", 601.76, 82.75],
    ["M9", 612.56, 29.02], ["M9", 612.56, 82.75], ["M9", 623.36, 29.02], ["M9", 623.36, 82.75],
    ["M9", 634.16, 29.02], ["M9", 634.16, 82.75], ["M9", 644.96, 29.02], ["M9", 644.96, 82.75],
]

# ---------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------
# make views copies these from build/handoff, which make handoff writes from the ECO's routed database.
[[rebuilt]]
committed = "views/sgt_top.lef"
built     = "build/handoff/sgt_top.lef"

[[rebuilt]]
committed = "views/sgt_top_*.lib"
built     = "build/handoff/sgt_top_*.lib"

[[rebuilt]]
committed = "views/sgt_top.pins"
built     = "build/handoff/sgt_top.pins"
