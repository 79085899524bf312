# ---------------------------------------------------------------
# eco_settings.tcl  settings of the late-kit ECO by stage
# ---------------------------------------------------------------

# ===============================================================
# Edit
# ===============================================================
# Target density of the incremental placement that spreads the changed cells, as in the frozen placement.
set sgt_eco_density       0.85

# Rebuilt cells with less setup slack than this at SS take the template of earliest output, at this delay
# per inverting stage; the others take the narrowest template.
set sgt_eco_plan_slack    100.0
set sgt_eco_stage_delay   15.0

# Passes that time the edited design and let rebuilt cells under this setup slack at SS choose again.
set sgt_eco_plan_passes     3
set sgt_eco_plan_pass_slack 20.0

# ===============================================================
# Repair and routing
# ===============================================================
set sgt_eco_setup_margin  20
set sgt_eco_rounds        3
set sgt_eco_passes        1
set sgt_eco_hold_margin   10

# Unbanned rule: share of the unbanned cells that the repairs may resize and move, the moved ones and those
# of least setup slack at SS; every other unbanned cell is locked through each repair. It stays under the
# limit of 5%, since the router markers and the SRAM taps can still move a few others.
set sgt_eco_free_share    0.045

# Unbanned rule: the other unbanned cells under this setup slack at SS may change size or flavour in place.
set sgt_eco_resize_slack  100.0

# Frozen rule: frozen cells on paths with less setup slack than this at SS are free in the setup repair; the
# others are locked while it runs. At 50 ps the repair at global route stopped at -16 ps; with the cells
# around the late paths free as well it reached -2 ps. A shifted frozen cell under this slack also keeps its
# new place within the moved share below, rather than going back to a free frozen place.
set sgt_eco_free_slack    150.0

# Registers that miss setup at SS after the first route get a later clock where the paths they launch and
# their hold can spare it, this many endpoints at most, each aiming at this setup margin.
set sgt_eco_skew_count    400
set sgt_eco_skew_margin   10.0

# Share of the cells held in place that may stay moved: under the frozen rule the budget of the shifted
# cells, below the limit of 5% since the router markers and the layout tool's repair of the routed layout
# still move some (0.6% of them in one trial); under the unbanned rule the figure that each legalization
# reports against.
set sgt_eco_moved_share   0.040
