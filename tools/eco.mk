# ---------------------------------------------------------------
# eco.mk  layout tool options of the ECO stages
# ---------------------------------------------------------------

# Repair options that keep every cell where it stands: the setup repair of the layout tool otherwise moves
# cells along late paths and places a crowded die again, which shifts the frozen cells of an ECO.
LAYOUT_KEEP_PLACES := -skip_cell_moves -skip_placing_again
