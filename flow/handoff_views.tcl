# ---------------------------------------------------------------
# handoff_views.tcl  netlists, abstract and parasitics for hand-off
# ---------------------------------------------------------------
source [file dirname [info script]]/common.tcl
set out $::env(SGT_HANDOFF_DIR)

read_db $::env(SGT_FINAL_DB)

# ===============================================================
# Netlists
# ===============================================================
# Taps, fill and decap hold no logic and have no timing view, so the plain netlist leaves them out. The
# physical netlist keeps them, with the supply connections, for LVS.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/sgt_top.v
write_verilog -include_pwr_gnd $out/sgt_top_physical.v

# ===============================================================
# Abstract
# ===============================================================
write_abstract_lef -bloat_occupied_layers $out/sgt_top.lef

# ===============================================================
# Parasitics
# ===============================================================
extract_parasitics -ext_model_file $::env(SGT_LATE_RULES)
write_spef $::env(SGT_SPEF)
