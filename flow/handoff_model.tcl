# ---------------------------------------------------------------
# handoff_model.tcl  Liberty timing model of sgt_top at one corner
# ---------------------------------------------------------------
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corner_libs.tcl
set corner $::env(SGT_CORNER)

sgt_read_one_corner $corner
read_db $::env(SGT_FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SGT_SDC)
read_spef $::env(SGT_SPEF)

# Worst slack, for the log
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name sgt_top_$corner -cell_name sgt_top $::env(SGT_LIBERTY)
