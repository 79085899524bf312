# ---------------------------------------------------------------
# place.tcl  global placement, scan stitching and legalization
# ---------------------------------------------------------------
source [file dirname [info script]]/common.tcl
set out $::env(SGT_STAGE_DIR)

sgt_read_libs
read_db $::env(SGT_FLOORPLAN_DB)
sgt_timing_setup

# ===============================================================
# Global placement
# ===============================================================
global_placement -timing_driven -density $sgt_place_density -random_seed $sgt_place_seed \
    -timing_driven_net_weight_max $sgt_place_weight_max -timing_driven_nets_percentage $sgt_place_weight_nets

# ===============================================================
# Scan chains
# ===============================================================
source [file dirname [info script]]/scan_stitch.tcl

# ===============================================================
# Electrical repair
# ===============================================================
estimate_parasitics -placement
buffer_ports

# scan_en is held by case analysis in both modes, so it is buffered only when asked for.
repair_design -case_ports

# ===============================================================
# Legalization and setup repair
# ===============================================================
detailed_placement -disallow_one_site_gaps

# Sizing, buffering and rebuilt gates take out the misses that weak drivers on long wires and slow gate
# choices cause, so that the paths left are those that the RTL must shorten.
estimate_parasitics -placement
repair_timing -setup
detailed_placement -disallow_one_site_gaps
check_placement -disallow_one_site_gaps

# ===============================================================
# Timing at the slow corner
# ===============================================================
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -format full -digits 1 > $out/paths.txt
source [file dirname [info script]]/report_paths.tcl
# Paths within 5% of the period are listed too, so that the nearest misses show by unit.
sgt_write_paths $out/worst_paths.tsv 20000 45

write_db  $out/place.odb
write_def $out/placed.def
