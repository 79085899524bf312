# ---------------------------------------------------------------
# eco_keep_unbanned.tcl  every unbanned frozen cell held in place
# ---------------------------------------------------------------
# Sourced by eco_route.tcl, which reads the frozen cells into frozen and unbanned.

# ===============================================================
# Unbanned cells free to change
# ===============================================================
# The repairs may resize and shift only the unbanned cells of a free set, the ones of least setup slack at
# SS; every other unbanned cell is locked through each repair, which keeps it on its place and its master,
# so that the repairs size and buffer the replaced cells and their own. The free set holds the unbanned
# cells that have already moved, since they are spent, and is filled up with the cells of least slack to
# sgt_eco_free_share of the unbanned cells, below the movement limit, so that a free cell that moves is
# always within it.
set free [dict create]

proc eco_off_place {name inst} {
    global frozen
    lassign [dict get $frozen $name] master x y orient
    expr {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient}
}

proc eco_choose_free {} {
    global block unbanned free sgt_eco_free_share
    set chosen [dict create]
    set ranked {}
    foreach name [dict keys $unbanned] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        if {[eco_off_place $name $inst]} {
            dict set chosen $name 1
        } else {
            lappend ranked [list [eco_cell_slack $inst] $name]
        }
    }
    set spent [dict size $chosen]
    set size [expr {int($sgt_eco_free_share * [dict size $unbanned])}]
    foreach entry [lsort -real -index 0 $ranked] {
        if {[dict size $chosen] >= $size} {
            break
        }
        dict set chosen [lindex $entry 1] 1
    }
    set free $chosen
    puts "unbanned cells free to change [dict size $free], $spent of them already moved"
}

# Locks the unbanned cells outside the free set, except those under the slack given, for a repair.
proc eco_lock_unbanned {{resize_slack ""}} {
    global block unbanned free
    set locked {}
    foreach name [dict keys $unbanned] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && ![dict exists $free $name] && [$inst getPlacementStatus] eq "PLACED"
            && ($resize_slack eq "" || [eco_cell_slack $inst] >= $resize_slack)} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# After the repair of the free set, the unbanned cells under sgt_eco_resize_slack may change size or flavour
# but not move; the legalization below holds them to their frozen places.
proc eco_repair_setup {} {
    global keep_places sgt_eco_setup_margin sgt_eco_resize_slack
    set locked [eco_lock_unbanned]
    repair_timing -setup -setup_margin $sgt_eco_setup_margin {*}$keep_places
    eco_unlock $locked
    set locked [eco_lock_unbanned $sgt_eco_resize_slack]
    repair_timing -setup -setup_margin $sgt_eco_setup_margin -sequence size,vt_swap
    eco_unlock $locked
}

# Threshold flavours from slow to fast, and the master of one size in another flavour.
set flavours {R L SL}
proc eco_flavour {master} {
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
    return $flavour
}

proc eco_in_flavour {master flavour} {
    regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$flavour
}

# A resized unbanned cell on its frozen place keeps its frozen width where the sites it would grow into hold
# a cell that stays, a fixed cell or the end of the row, or where it would leave a gap of one site, which
# the legalizer cannot fill. It then takes its frozen size in the faster of its frozen and its new flavour,
# or one flavour faster than its frozen master if the repair kept the flavour, so that the footprint stays.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc eco_keep_footprints {anchored} {
    global block db frozen site_width flavours
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[dict exists $anchored [$inst getName]] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMax] [expr {[$box xMax] + $site_width}] NULL] \
            [list [expr {[$box xMin] - $site_width}] [$box xMin] NULL]
    }
    set swapped 0
    dict for {y spans} $rows {
        set spans [lsort -integer -index 0 $spans]
        for {set index 0} {$index < [llength $spans] - 1} {incr index} {
            lassign [lindex $spans $index] x0 x1 inst
            lassign [lindex $spans [expr {$index + 1}]] next_x0 next_x1 next
            set gap [expr {$next_x0 - $x1}]
            if {$gap >= 0 && $gap != $site_width} {
                continue
            }
            # The cell on the left of a clash or a one-site gap takes its frozen width where it changed it;
            # else the one on the right does. A flipped cell keeps its origin on the right through a swap, so
            # its frozen place is set again.
            foreach candidate [list $inst $next] {
                if {$candidate eq "NULL" || ![dict exists $anchored [$candidate getName]]} {
                    continue
                }
                lassign [dict get $frozen [$candidate getName]] frozen_master x y
                if {[[$db findMaster $frozen_master] getWidth] == [[$candidate getMaster] getWidth]} {
                    continue
                }
                set frozen_flavour [eco_flavour $frozen_master]
                set flavour [eco_flavour [[$candidate getMaster] getName]]
                if {[lsearch $flavours $flavour] <= [lsearch $flavours $frozen_flavour]} {
                    set flavour [lindex $flavours [expr {min([lsearch $flavours $frozen_flavour] + 1, 2)}]]
                }
                $candidate swapMaster [$db findMaster [eco_in_flavour $frozen_master $flavour]]
                $candidate setLocation $x $y
                incr swapped
                break
            }
        }
    }
    return $swapped
}

# ===============================================================
# Legalization
# ===============================================================
# Every unbanned cell outside the free set goes back to its frozen place and orientation, which a resize
# can shift, and keeps its frozen width where its new one does not fit there. Every unbanned cell on its
# frozen place is then locked, and the legalizer places the others around them. A free cell may move. The
# mirrored cells count with the moved ones.
proc eco_legalize {} {
    global block db frozen unbanned free kept_moved mirrored sgt_eco_moved_share
    set present 0
    set restored 0
    set anchored [dict create]
    foreach name [dict keys $unbanned] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        incr present
        lassign [dict get $frozen $name] master x y orient
        if {[eco_off_place $name $inst] && ![dict exists $free $name] && ![dict exists $mirrored $name]} {
            $inst setOrient $orient
            $inst setLocation $x $y
            incr restored
        }
        if {![eco_off_place $name $inst] || [dict exists $mirrored $name]} {
            dict set anchored $name $inst
        }
    }
    set kept_widths 0
    for {set round 1} {$round <= 3} {incr round} {
        set swapped [eco_keep_footprints $anchored]
        incr kept_widths $swapped
        if {!$swapped} {
            break
        }
    }
    set locked {}
    dict for {name inst} $anchored {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # The other frozen cells that keep their master, such as the taps, stay too.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $frozen $name] && ![dict exists $unbanned $name]
            && [lindex [dict get $frozen $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    eco_legalize_around $locked unbanned

    set kept_moved [dict create]
    foreach name [dict keys $unbanned] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [eco_off_place $name $inst]} {
            dict set kept_moved $name 1
        }
    }
    puts "unbanned cells moved [dict size $kept_moved] of $present, budget\
        [expr {int($sgt_eco_moved_share * $present)}], [dict size $mirrored] of them mirrored; $restored put back,\
        $kept_widths kept their frozen width"
}

# A mirrored cell counts as moved.
proc eco_held {name inst} {
    global unbanned
    dict exists $unbanned $name
}

# The repair of the routed layout is held like the others.
proc eco_lock_held {} {
    eco_lock_unbanned
}
