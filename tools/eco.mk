# ---------------------------------------------------------------
# eco.mk  layout tool options of the ECO stages
# ---------------------------------------------------------------

# Repair options that keep cells where they stand. The setup repair of the layout tool moves cells along late
# paths and places a crowded die again, which shifts frozen cells of an ECO. With -skip_cell_moves and
# -skip_placing_again the repair still shifted over 5,000 frozen cells to place its buffers, and the ECO's
# setup slack at SS fell from -78 ps at the repair's end to -269 ps after the first route, so the options
# are left out.
LAYOUT_KEEP_PLACES :=

# Price of slack against cell area in the ECO's repairs. At the layout tool's default the setup repair on
# extracted wires stopped at -146 ps with 17,000 um2 of the core free, since each further step cost more area
# than its slack was worth. At 30, with the ends within reach closed as well, it reached -124 ps, and -110 ps
# after the routed repair at high effort.
LAYOUT_REPAIR_PRICE := -area_per_period 30 -close_reachable 1 -effort high

# The layout tool's own repair of a routed layout, after the ECO's repair rounds: at normal effort it reached
# -120 ps where the rounds had stopped at -124 ps.
LAYOUT_ROUTED_REPAIR := tools/eco_routed_repair.tcl
