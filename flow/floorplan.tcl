# ---------------------------------------------------------------
# floorplan.tcl  outline, macro row, pins, taps, grid and scan
# ---------------------------------------------------------------
source [file dirname [info script]]/common.tcl
set out $::env(SGT_STAGE_DIR)

sgt_read_lefs
sgt_read_libs
read_verilog $::env(SGT_NETLIST)
link_design sgt_top
sgt_timing_setup

# ===============================================================
# Outline
# ===============================================================
source $out/plan.tcl
initialize_floorplan -die_area $plan_die -core_area $plan_core -site $sgt_site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $sgt_signal_layers -clock $sgt_clock_layers

# ===============================================================
# Macro row
# ===============================================================
set block [ord::get_db_block]
set planned {}
foreach entry $plan_macros {
    lassign $entry name x y orient
    sgt_find_inst $name
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    lappend planned $name
}

# Every block instance of the netlist must have a slot in the row.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $planned [string map {\\ ""} [$inst getName]]] < 0} {
        error "macro [$inst getName] has no place in the floorplan"
    }
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ===============================================================
# Pins
# ===============================================================
foreach entry $plan_pins {
    lassign $entry name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a planned pin: $unplaced"
}

# ===============================================================
# Taps
# ===============================================================
tapcell -distance $sgt_tap_distance -tapcell_master $sgt_tap_cell -endcap_master $sgt_tap_cell \
    -halo_width_x $plan_halo -halo_width_y $plan_halo

# ===============================================================
# Power grid
# ===============================================================
source [file dirname [info script]]/pdn.tcl

# ===============================================================
# Scan flip-flops
# ===============================================================
source [file dirname [info script]]/scan_swap.tcl

write_db  $out/floorplan.odb
write_def $out/floorplan.def
