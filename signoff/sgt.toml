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

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.cfg_strobe", "u_apb_regs.start_pending", "u_apb_regs.core_req"]
reason = "APB requests into clk: each is a level held for several pclk cycles and passes a two-flop sgt_sync in clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.core_ack", "u_apb_regs.streams_open", "u_field_in.pass_dir", "u_field_in.pass_pass",
          "u_sequencer.refitting", "u_sequencer.sweeping", "u_reset_core.rst"]
reason = "core status and the counter acknowledge into pclk: levels of the core, each through a two-flop sgt_sync in pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.regs"]
to     = ["u_apb_regs.cfg"]
reason = "the configuration words are held in pclk and copied into cfg only on the rising edge of the synchronized cfg_strobe"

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
# One feed point at the middle of each M9 strap, where the parent grid joins the block's supply pins.
sources.VDD = [
    ["M9", 5.16, 56.16], ["M9", 26.76, 56.16], ["M9", 48.36, 56.16], ["M9", 69.96, 56.16], ["M9", 91.56, 56.16],
    ["M9", 113.16, 56.16], ["M9", 134.76, 56.16], ["M9", 156.36, 56.16], ["M9", 177.96, 56.16], ["M9", 199.56, 56.16],
    ["M9", 221.16, 56.16], ["M9", 242.76, 56.16], ["M9", 264.36, 56.16], ["M9", 285.96, 56.16], ["M9", 307.56, 56.16],
    ["M9", 329.16, 56.16], ["M9", 350.76, 56.16], ["M9", 372.36, 56.16], ["M9", 393.96, 56.16], ["M9", 415.56, 56.16],
    ["M9", 437.16, 56.16], ["M9", 458.76, 56.16], ["M9", 480.36, 56.16], ["M9", 501.96, 56.16], ["M9", 523.56, 56.16],
    ["M9", 545.16, 56.16], ["M9", 566.76, 56.16], ["M9", 588.36, 56.16], ["M9", 609.96, 56.16], ["M9", 631.56, 56.16],
]
sources.VSS = [
    ["M9", 7.76, 56.16], ["M9", 29.36, 56.16], ["M9", 50.96, 56.16], ["M9", 72.56, 56.16], ["M9", 94.16, 56.16],
    ["M9", 115.76, 56.16], ["M9", 137.36, 56.16], ["M9", 158.96, 56.16], ["M9", 180.56, 56.16], ["M9", 202.16, 56.16],
    ["M9", 223.76, 56.16], ["M9", 245.36, 56.16], ["M9", 266.96, 56.16], ["M9", 288.56, 56.16], ["M9", 310.16, 56.16],
    ["M9", 331.76, 56.16], ["M9", 353.36, 56.16], ["M9", 374.96, 56.16], ["M9", 396.56, 56.16], ["M9", 418.16, 56.16],
    ["M9", 439.76, 56.16], ["M9", 461.36, 56.16], ["M9", 482.96, 56.16], ["M9", 504.56, 56.16], ["M9", 526.16, 56.16],
    ["M9", 547.76, 56.16], ["M9", 569.36, 56.16], ["M9", 590.96, 56.16], ["M9", 612.56, 56.16], ["M9", 634.16, 56.16],
]
