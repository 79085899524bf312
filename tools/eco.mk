# ---------------------------------------------------------------
# eco.mk  layout tool options of the ECO stages
# ---------------------------------------------------------------

# Repair options that keep cells where they stand. The setup repair of the layout tool moves cells along late
# paths and places a crowded die again, which shifts frozen cells of an ECO. With -skip_cell_moves and
# -skip_placing_again the repair still shifted over 5,000 frozen cells to place its buffers, and the ECO's
# setup slack at SS fell from -78 ps at the repair's end to -269 ps after the first route, so the options
# are left out.
LAYOUT_KEEP_PLACES :=
