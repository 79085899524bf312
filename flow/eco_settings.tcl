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
set sgt_eco_hold_margin   10

# Share of the unreplaced frozen cells that may stay where the repairs shifted them: below the limit of 5%,
# since a later resize can still change the count.
set sgt_eco_moved_share   0.04
