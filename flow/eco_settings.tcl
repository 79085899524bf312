# ---------------------------------------------------------------
# eco_settings.tcl  settings of the late-kit ECO by stage
# ---------------------------------------------------------------

# ===============================================================
# Edit
# ===============================================================
# Target density of the incremental placement that spreads the changed cells, as in the frozen placement.
set sgt_eco_density       0.85

# ===============================================================
# Repair and routing
# ===============================================================
set sgt_eco_setup_margin  20
set sgt_eco_rounds        3
set sgt_eco_passes        1
set sgt_eco_hold_margin   10

# Frozen cells on paths with less setup slack than this at SS are free in the setup repair; the others
# are locked while it runs.
set sgt_eco_free_slack    50.0

# Share of the unreplaced frozen cells that may stay where the repairs shifted them, below the limit of 5%
# since a later resize can still change the count. The others go back to their frozen places.
set sgt_eco_moved_share   0.04
