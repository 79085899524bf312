# ---------------------------------------------------------------
# eco_routed_repair.tcl  routed repair of the ECO, layout tool's own
# ---------------------------------------------------------------
# Sourced by flow/eco_route.tcl after its own repair rounds, with $rules the late extraction rules.
repair_routed_timing -rounds 4 -setup_margin 10 -hold_margin 10 -all_gains \
    -extract_args [list -ext_model_file $rules] -design_args {-slew_margin 10 -cap_margin 10}
