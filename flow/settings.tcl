# ---------------------------------------------------------------
# settings.tcl  layout settings of sgt_top by stage
# ---------------------------------------------------------------

# ===============================================================
# Every stage
# ===============================================================
set sgt_site              asap7sc7p5t
set sgt_signal_layers     M2-M7
set sgt_clock_layers      M4-M7

# SLVT stays free for timing repair after the clock tree, and the delay cells for hold repair.
set sgt_dont_use {
    *_ASAP7_75t_SL
    DFFHQx4_* DFFLQx4_*
    SDF* ICG* DHL* DLL* HB*
    *xp33_ASAP7_75t_*
}

# ===============================================================
# Floorplan
# ===============================================================
set sgt_utilization       0.62
set sgt_aspect            6.0
# Core fixed at RTL freeze, width and height in um, from the synthesis of that commit at the two values above.
set sgt_frozen_core       {644.76 107.46}
set sgt_channel_min       16.0
set sgt_core_margin       2.16
set sgt_macro_halo        1.08
set sgt_min_column        8.0
set sgt_tap_cell          TAPCELL_ASAP7_75t_R
set sgt_tap_distance      25
set sgt_scan_chains       16
set sgt_scan_clk_chains   15
set sgt_async_ports       {rst_n presetn}

# ===============================================================
# Placement
# ===============================================================
set sgt_place_density     0.85
set sgt_place_seed        1
set sgt_place_weight_max  10
set sgt_place_weight_nets 20
set sgt_scan_and_cell     AND2x2_ASAP7_75t_R
