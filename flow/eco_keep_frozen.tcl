# ---------------------------------------------------------------
# eco_keep_frozen.tcl  frozen cells of unchanged master held in place
# ---------------------------------------------------------------
# The rule of release 1.1, sourced by eco_route.tcl, which reads the frozen cells into frozen. A frozen cell
# that keeps its name and master is not replaced by the ECO. The repairs place their buffers by shifting such
# cells aside. Before each legalization the shifted cells go back to their frozen places, except the ones on
# the paths of least setup slack, which may stay where the repair put them up to a share of the frozen cells
# below the limit of 5%. Every other such cell is locked, and the new, resized and remapped cells are
# legalized around them. A frozen cell that a repair resized is free to move.

# The other repairs lock nothing under this rule.
proc eco_choose_free {} {
}

proc eco_lock_unbanned {} {
    return {}
}

proc eco_lock_held {} {
    return {}
}

# A mirrored cell counts as moved where it keeps its frozen master.
proc eco_held {name inst} {
    global frozen
    expr {[dict exists $frozen $name] && [lindex [dict get $frozen $name] 0] eq [[$inst getMaster] getName]}
}

# The setup repair may resize and shift only the frozen cells on paths with less than sgt_eco_free_slack of
# setup slack at SS; every other unreplaced frozen cell is locked while it runs, so that it sizes and buffers
# the replaced cells there instead.
proc eco_repair_setup {} {
    global block frozen keep_places sgt_eco_setup_margin sgt_eco_free_slack
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $frozen $name]
            && [lindex [dict get $frozen $name] 0] eq [[$inst getMaster] getName]
            && [eco_cell_slack $inst] > $sgt_eco_free_slack} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "frozen cells locked for the setup repair [llength $locked]"
    repair_timing -setup -setup_margin $sgt_eco_setup_margin {*}$keep_places
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc eco_legalize {} {
    global block frozen kept_moved mirrored sgt_eco_moved_share sgt_eco_free_slack
    set unreplaced 0
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $frozen $name]} {
            continue
        }
        lassign [dict get $frozen $name] master x y orient
        if {$master ne [[$inst getMaster] getName] || ![regexp {^CORE(_TIEHIGH|_TIELOW)?$} [[$inst getMaster] getType]]} {
            continue
        }
        incr unreplaced
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            lappend moved [list [eco_cell_slack $inst] $inst]
        }
    }

    # Sites in use, by row: a shifted cell whose frozen place is still free goes back at no cost to any other
    # cell. On a path of little slack the repair may have moved it on purpose, so it then competes for the
    # budget like a cell whose place is taken.
    set rows [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set free_back {}
    set costly {}
    foreach entry $moved {
        set inst [lindex $entry 1]
        if {[dict exists $mirrored [$inst getName]]} {
            continue
        }
        lassign [dict get $frozen [$inst getName]] master x y orient
        set x1 [expr {$x + [[$inst getMaster] getWidth]}]
        set victims {}
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                if {[lindex $span 0] < $x1 && [lindex $span 1] > $x && [lindex $span 2] ne $inst} {
                    lappend victims [lindex $span 2]
                }
            }
        }
        if {[llength $victims]} {
            # A cell in the way is pushed aside by the legalizer, so the least slack of the cell and of the
            # cells in its way decides which cells stay shifted.
            set slack [lindex $entry 0]
            foreach victim $victims {
                set slack [expr {min($slack, [eco_cell_slack $victim])}]
            }
            lappend costly [list $slack $inst]
        } elseif {[lindex $entry 0] < $sgt_eco_free_slack} {
            lappend costly $entry
        } else {
            lappend free_back $inst
            dict lappend rows $y [list $x $x1 $inst]
        }
    }

    set budget [expr {int($sgt_eco_moved_share * $unreplaced)}]
    set restored 0
    foreach inst $free_back {
        lassign [dict get $frozen [$inst getName]] master x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        dict unset kept_moved [$inst getName]
    }
    foreach entry [lsort -real -index 0 $costly] {
        set inst [lindex $entry 1]
        set name [$inst getName]
        if {[dict exists $kept_moved $name] || [dict size $kept_moved] + [dict size $mirrored] < $budget} {
            dict set kept_moved $name 1
            continue
        }
        lassign [dict get $frozen $name] master x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        incr restored
    }
    puts "frozen cells moved [llength $moved]: [llength $free_back] back to free places, $restored back in the way,\
        [dict size $kept_moved] left moved and [dict size $mirrored] mirrored of $unreplaced"

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $frozen $name] && ![dict exists $kept_moved $name]
            && [lindex [dict get $frozen $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    eco_legalize_around $locked frozen
}
