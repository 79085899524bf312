# ---------------------------------------------------------------
# write_netlist.tcl  gate netlist of a placed or routed DEF
# ---------------------------------------------------------------
source [file dirname [info script]]/../flow/common.tcl

sgt_read_lefs
read_def $::env(SGT_DEF)

# Tap, filler and decap cells hold no logic and have no timing view.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SGT_NETLIST)
