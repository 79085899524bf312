# ---------------------------------------------------------------
# eco_edit.tcl  banned cells replaced on the frozen layout
# ---------------------------------------------------------------
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_settings.tcl
source $::env(SGT_ECO_PLAN)
set out $::env(SGT_STAGE_DIR)

sgt_read_corner_libs
read_db $::env(SGT_FROZEN_DB)
set ::clock_tree_built 1
sgt_timing_setup
source $::env(SGT_LATE_RC)
set db    [ord::get_db]
set block [ord::get_db_block]

# ===============================================================
# Frozen cells
# ===============================================================
# Fill, decap and the three-site taps of the fill are taken out and placed again at the end. Every other
# cell is listed with its master, so that later stages can tell the cells the ECO replaced.
set fill_pattern {^(DECAP|FILLER|TAPCELL_WITH_FILLER)}
set fill_removed 0
foreach inst [$block getInsts] {
    if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}

set listing [open $out/frozen_cells.tsv w]
foreach inst [$block getInsts] {
    puts $listing "[$inst getName]\t[[$inst getMaster] getName]\t[join [$inst getLocation] \t]\t[$inst getOrient]"
}
close $listing
puts "fill cells removed $fill_removed"

global_route -start_incremental

# ===============================================================
# Larger sizes
# ===============================================================
set changed {}
set resized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $eco_resize $master]} {
        continue
    }
    set target [$db findMaster [dict get $eco_resize $master]]
    if {$target eq "NULL" || ![$inst swapMaster $target]} {
        error "[$inst getName]: $master cannot take [dict get $eco_resize $master]"
    }
    lappend changed $inst
    incr resized
}
puts "banned cells resized $resized"

# ===============================================================
# Templates
# ===============================================================
# The gates of a template start on the replaced cell's place, in its row's orientation, and the legalizer
# spreads them into the free sites nearby. An output that drives nothing gets no gate.
proc eco_rebuild {inst gates number} {
    global db block
    set signals {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        dict set signals [[$iterm getMTerm] getName] [$iterm getNet]
    }
    set x [lindex [$inst getLocation] 0]
    set y [lindex [$inst getLocation] 1]
    set orient [$inst getOrient]

    set created {}
    set index 0
    foreach gate $gates {
        lassign $gate master inputs outputs
        set used 0
        foreach {pin signal} $outputs {
            if {![dict exists $signals $signal]} {
                dict set signals $signal [odb::dbNet_create $block eco_net_${number}_$signal]
            }
            if {[dict get $signals $signal] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            continue
        }
        set new [odb::dbInst_create $block [$db findMaster $master] eco_cell_${number}_[incr index]]
        $new setOrient $orient
        $new setLocation $x $y
        $new setPlacementStatus PLACED
        foreach {pin signal} [concat $inputs $outputs] {
            set net [dict get $signals $signal]
            if {$net ne "NULL"} {
                [$new findITerm $pin] connect $net
            }
        }
        set x [expr {$x + [[$new getMaster] getWidth]}]
        lappend created $new
    }
    odb::dbInst_destroy $inst
    return $created
}

set remapped 0
set gates_added 0
set listing [open $out/remapped.tsv w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $eco_remap $master]} {
        continue
    }
    set name [$inst getName]
    set created [eco_rebuild $inst [dict get $eco_remap $master] [incr remapped]]
    foreach new $created {
        puts $listing "$name\t$master\t[$new getName]\t[[$new getMaster] getName]"
    }
    set changed [concat $changed $created]
    incr gates_added [llength $created]
}
close $listing
puts "banned cells rebuilt $remapped with $gates_added gates"

set left 0
foreach inst [$block getInsts] {
    if {[regexp {x(p33|p5)_ASAP7_75t_} [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    error "$left banned cells are left"
}

# ===============================================================
# Placement of the changed cells
# ===============================================================
# Only the new and resized cells may move: every other cell is locked. Most row segments between locked cells
# cannot hold their cells at the new sizes, and the legalizer alone then carried about 15,000 cells over
# twelve rows and more, so the changed cells are first spread by an incremental global placement, which keeps
# them near the cells they connect to, and then legalized.
set moving [dict create]
foreach inst $changed {
    dict set moving [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_placement -incremental -density $sgt_eco_density -skip_io
detailed_placement -disallow_one_site_gaps
check_placement -disallow_one_site_gaps
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ===============================================================
# Wires of the changed cells
# ===============================================================
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "nets to route again $destroyed of [dict size $nets] touched"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# ===============================================================
# Timing on the late wire values
# ===============================================================
estimate_parasitics -global_routing
sgt_report_corners
report_tns -max -digits 1
report_design_area
write_db $out/edit.odb
