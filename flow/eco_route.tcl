# ---------------------------------------------------------------
# eco_route.tcl  ECO repair and routing on the late wire values
# ---------------------------------------------------------------
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_settings.tcl
set out   $::env(SGT_STAGE_DIR)
set rules $::env(SGT_LATE_RULES)

sgt_read_corner_libs
read_db $::env(SGT_EDIT_DB)
set ::clock_tree_built 1
sgt_timing_setup
source $::env(SGT_LATE_RC)
unset_dont_use {*_ASAP7_75t_SL HB*}

# The banned cells stay out of every repair, in all three flavours.
set listing [open $::env(SGT_BANNED)]
set banned {}
foreach line [lrange [split [read $listing] \n] 1 end] {
    if {[llength $line]} {
        lappend banned [lindex $line 0]
    }
}
close $listing
set_dont_use $banned
set block [ord::get_db_block]

# Options of the setup and hold repair that keep every cell where it stands; the make include of the tools
# gives them, since they are the layout tool's own.
set keep_places [expr {[info exists ::env(SGT_KEEP_PLACES)] ? $::env(SGT_KEEP_PLACES) : {}}]

# The repair weighs slack against cell area, and by default it stops while the ECO still misses setup. The
# make include of the tools gives the layout tool's own setting that prices slack higher.
if {[info exists ::env(SGT_REPAIR_PRICE)] && $::env(SGT_REPAIR_PRICE) ne ""} {
    set_opt_config {*}$::env(SGT_REPAIR_PRICE)
}

# ===============================================================
# Frozen cells
# ===============================================================
# Every logic cell of the frozen layout whose frozen master is not banned is unbanned, whatever master a
# repair later gives it. The banned cells being replaced, the rebuilt cells and the new buffers are free to
# move.
set listing [open $::env(SGT_FROZEN_CELLS)]
set frozen [dict create]
set unbanned [dict create]
set db [ord::get_db]
# Names carry backslashes before their brackets, so the lines are split at tabs and never read as lists.
foreach line [split [read $listing] \n] {
    set fields [split $line \t]
    if {[llength $fields] == 5} {
        lassign $fields name master x y orient
        dict set frozen $name [list $master $x $y $orient]
        set type [[$db findMaster $master] getType]
        if {$master ni $banned && $type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
            dict set unbanned $name [[$db findMaster $master] getWidth]
        }
    }
}
close $listing
set kept_moved [dict create]
set mirrored [dict create]
puts "unbanned frozen cells [dict size $unbanned] of [dict size $frozen] frozen cells"

proc eco_cell_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# ===============================================================
# Movement rule
# ===============================================================
# SGT_ECO_KEEP names the rule that keeps frozen cells in place: unbanned, under which every unbanned cell
# stays on its frozen place unless the repairs may change it, or frozen, the rule of release 1.1, under
# which only the cells that keep their frozen master are held to it.
source [file dirname [info script]]/eco_keep_$::env(SGT_ECO_KEEP).tcl

proc eco_unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Legalizes the cells that are not locked. Where the legalizer finds no room for a cell beside the locked
# ones, it runs again with all cells free, and the held cells that it then shifts are counted by the ECO
# check.
proc eco_legalize_around {locked held} {
    detailed_placement -disallow_one_site_gaps
    set illegal [catch {check_placement -disallow_one_site_gaps}]
    eco_unlock $locked
    if {$illegal} {
        puts "legalization with the $held cells locked failed; legalized again with all cells free"
        detailed_placement -disallow_one_site_gaps
        check_placement -disallow_one_site_gaps
    }
}

# Locks every placed cell but the ones given.
proc eco_lock_others {free} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $free} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc eco_repair_hold {} {
    global keep_places sgt_eco_hold_margin
    set locked [eco_lock_unbanned]
    repair_timing -hold -hold_margin $sgt_eco_hold_margin {*}$keep_places
    eco_unlock $locked
}

proc eco_repair_electrical {} {
    set locked [eco_lock_unbanned]
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
    eco_unlock $locked
}

# Nets whose pins a repair or the legalizer changed carry no wire from then on.
proc eco_reroute_changed {before} {
    global block
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]
        }
        if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [lsort $pins]} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "nets to route again $destroyed"
}

proc eco_net_pins {} {
    global block
    set pins [dict create]
    foreach net [$block getNets] {
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# ===============================================================
# Router markers at cell pins
# ===============================================================
# A marker beside a cell's pin is opened by mirroring that cell in its row, as in the frozen flow, and the
# marker's nets are routed again. The markers left in the first ECO route stood at frozen flip-flops beside
# new wires, so a frozen cell is mirrored too; it keeps its footprint and counts as moved. The first route is
# cleared this way too, because extraction refuses a layout with shorts.
proc eco_clear_markers {report_file} {
    global block mirrored
    set mirror {R0 MY MY R0 MX R180 R180 MX}
    for {set round 1} {$round <= 3} {incr round} {
        set listing [open $report_file]
        set report [read $listing]
        close $listing
        set nets {}
        set insts {}
        foreach marker [lrange [split [string map {"violation type:" \x01} $report] \x01] 1 end] {
            set marker_nets {}
            set marker_insts {}
            foreach {match kind name} [regexp -all -inline {(net|inst):(\S+)} $marker] {
                set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
                if {$object eq "NULL"} {
                    set name [string map {\\ {}} $name]
                    set object [expr {$kind eq "net" ? [$block findNet $name] : [sgt_find_inst $name]}]
                }
                if {$kind eq "net"} {
                    lappend marker_nets $object
                } else {
                    lappend marker_insts $object
                }
            }

            # A marker between wires alone that outlives a route of its nets is opened by mirroring the cells
            # of those nets that stand within a micron of it.
            if {$round > 1 && $marker_insts eq {}
                && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker -> x0 y0 x1 y1]} {
                set dbu [$block getDbUnitsPerMicron]
                lassign [lmap value [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]] \
                    {expr {round($value * $dbu)}}] x0 y0 x1 y1
                foreach net $marker_nets {
                    foreach iterm [$net getITerms] {
                        set box [[$iterm getInst] getBBox]
                        if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                            lappend marker_insts [$iterm getInst]
                        }
                    }
                }
            }
            set nets [concat $nets $marker_nets]
            set insts [concat $insts $marker_insts]
        }
        if {$nets eq {} && $insts eq {}} {
            return
        }

        global_route -start_incremental
        foreach inst [lsort -unique $insts] {
            set name [$inst getName]
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
                continue
            }
            if {[eco_held $name $inst]} {
                dict set mirrored $name 1
            }
            $inst setLocationOrient [dict get $mirror [$inst getOrient]]
            puts "router markers: $name mirrored to [$inst getOrient]"
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend nets [$iterm getNet]
                }
            }
        }
        foreach net [lsort -unique $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $report_file -droute_end_iter 64 -verbose 1
    }
}

# ===============================================================
# Repair at global-route parasitics
# ===============================================================
set_routing_layers -signal $sgt_signal_layers -clock $sgt_clock_layers
# Each pass repairs with every cell free and then puts the shifted frozen cells back. The later passes mend
# what the cells that made room for them lost.
set before [eco_net_pins]
global_route -start_incremental
estimate_parasitics -global_routing
sgt_report_corners
for {set pass 1} {$pass <= $sgt_eco_passes} {incr pass} {
    eco_choose_free
    eco_repair_electrical
    eco_repair_setup
    eco_repair_electrical
    eco_repair_hold
    eco_legalize
    estimate_parasitics -global_routing
    puts [format "repair pass %d at global route: setup at SS %.1f ps" $pass [sgt_worst_slack slow max]]
}
eco_reroute_changed $before
global_route -end_incremental -congestion_report_file $out/congestion.rpt

estimate_parasitics -global_routing
sgt_report_corners
report_tns -max -digits 1
report_design_area
write_db $out/global_route.odb

# ===============================================================
# Detailed route
# ===============================================================
detailed_route -output_drc $out/drc_first.rpt -droute_end_iter 64 -verbose 1
eco_clear_markers $out/drc_first.rpt

# ===============================================================
# Repair on extracted wires
# ===============================================================
# Sign-off read the lane's SRAM read path 9.6 ps slower than the flow in the first ECO trial, so repair on
# the extracted wires runs in rounds until the flow's setup slack at SS reaches the margin, or the rounds
# run out. Each round routes only the nets that it changed.
proc eco_extract {name} {
    global rules out
    extract_parasitics -ext_model_file $rules
    write_spef $out/$name.spef
    read_spef  $out/$name.spef
}

eco_extract route_first
sgt_report_corners
report_check_types -max_slew -max_capacitance -violators

for {set round 1} {$round <= $sgt_eco_rounds} {incr round} {
    set before [eco_net_pins]
    global_route -start_incremental
    if {$round == 1} {
        source [file dirname [info script]]/eco_skew.tcl
    }
    # Hold buffers can drive a long wire, so the slews are repaired once more after the hold repair.
    for {set pass 1} {$pass <= $sgt_eco_passes} {incr pass} {
        eco_choose_free
        eco_repair_electrical
        eco_repair_setup
        eco_repair_hold
        eco_repair_electrical
        eco_legalize
    }
    eco_reroute_changed $before
    global_route -end_incremental
    detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1
    eco_clear_markers $out/drc.rpt
    global_connect

    eco_extract route
    set setup [sgt_worst_slack slow max]
    puts [format "repair round %d: setup at SS %.1f ps" $round $setup]
    if {$setup >= $sgt_eco_setup_margin} {
        break
    }
}

# ===============================================================
# SRAM clock taps on the routed wires
# ===============================================================
# A tap at the far end of a long tree wire can see more than the slew limit at its input once the late
# wire values apply: sign-off read 323 ps at one such input where this timer read 286. A tap whose lead is
# outside the window after the repair rounds, or whose input slew is over 250 ps, is taken again by the
# tap search of the frozen route stage, in two passes, on another tree net, size or place, so that only
# the tap's own nets are routed again, and no tap may leave its reads less setup slack at SS than the
# design has, or than the repair's margin where the design has less. Taken in the edit instead, a change
# of a tap's input turned the repair's course, and setup at the first extraction fell from -16 to -876 ps.
# Taken after the routed repair, the taps' loads moved the clocks of moment pair 1's registers and lost
# 16 ps of setup that no repair followed to win back, so the routed repair comes after them.
set db             [ord::get_db]
set tap_rules      $rules
set tap_layer_rc   $::env(SGT_LATE_RC)
set tap_aim        90.0
set tap_input_slew 250.0
set tap_read_floor [expr {max([sgt_worst_slack slow max], $sgt_eco_setup_margin)}]
puts [format "sram clock taps: reads kept at %.1f ps of setup slack at SS or more where a try allows" \
    $tap_read_floor]
for {set pass 1} {$pass <= 2} {incr pass} {
    set pins_before_taps [eco_net_pins]
    global_route -start_incremental
    source [file dirname [info script]]/sram_taps.tcl
    eco_reroute_changed $pins_before_taps
    global_route -end_incremental
    detailed_route -output_drc $out/drc_taps.rpt -droute_end_iter 64 -verbose 1
    eco_clear_markers $out/drc_taps.rpt
    global_connect
    eco_extract route
    puts [format "sram clock taps on the routed wires, pass %d: setup at SS %.1f ps" $pass [sgt_worst_slack slow max]]
}

# Where the make include of the tools names one, the layout tool's own repair of a routed layout follows.
# It routes and extracts again in rounds of its own and takes back the rounds that lose slack. Its own
# legalization shifts frozen cells outside the budget of the rounds (270 in one trial), so the budget of
# the rounds leaves room for them, and the unbanned rule locks its held cells while it runs.
if {[info exists ::env(SGT_ROUTED_REPAIR)] && $::env(SGT_ROUTED_REPAIR) ne ""} {
    eco_choose_free
    set locked [eco_lock_held]
    source $::env(SGT_ROUTED_REPAIR)
    eco_unlock $locked
    eco_extract route
    puts [format "routed repair: setup at SS %.1f ps" [sgt_worst_slack slow max]]

    # That repair can leave a cell off the rows, where the tap search's legalization and the fill cannot
    # work. Every cell that the placement check names is legalized with all others locked, and its nets
    # are routed again.
    if {[catch {check_placement -disallow_one_site_gaps -verbose -report_file_name $out/placement_repaired.json}]} {
        # The report is JSON, whose escaped backslashes are folded by hand.
        set listing [open $out/placement_repaired.json]
        set report [read $listing]
        close $listing
        set strays {}
        foreach {match name} [regexp -all -inline {"type": "inst", "name": "([^"]+)"} $report] {
            lappend strays [sgt_find_inst [string map {\\\\ \\} $name]]
        }
        set strays [lsort -unique $strays]
        puts "cells left illegal by the routed repair: [join [lmap inst $strays {$inst getName}] {, }]"
        set before [eco_net_pins]
        global_route -start_incremental
        set locked [eco_lock_others $strays]
        detailed_placement -disallow_one_site_gaps
        set illegal [catch {check_placement -disallow_one_site_gaps}]
        eco_unlock $locked
        if {$illegal} {
            error "the cells left illegal by the routed repair found no legal place"
        }
        eco_reroute_changed $before
        global_route -end_incremental
        detailed_route -output_drc $out/drc_repaired.rpt -droute_end_iter 64 -verbose 1
        eco_clear_markers $out/drc_repaired.rpt
        global_connect
        eco_extract route
        puts [format "cells left illegal by the routed repair placed: setup at SS %.1f ps" [sgt_worst_slack slow max]]
    }
}

# ===============================================================
# SRAM clock taps on extracted wires
# ===============================================================
# The repairs can still move the SRAM clock arrivals. A tap whose SRAM leads its registers by less than 60 ps
# or more than 100 ps takes the threshold flavour of its own size with the lead nearest the edit's aim of
# 90 ps; the flavours share one layout.
set sram_lead   90
set lead_window {60.0 100.0}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set sram [$inst getName]
    set registers [sgt_driver_arrival $sram]
    set lead [expr {$registers - [get_property [get_pins $sram/clk] arrival_max_rise]}]
    if {$lead >= [lindex $lead_window 0] && $lead <= [lindex $lead_window 1]} {
        continue
    }
    set clock_net [get_nets -of_objects [get_pins $sram/clk]]
    set tap [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction==output"]]
    set master [get_property $tap ref_name]
    if {[llength [get_pins -of_objects $clock_net]] != 2} {
        error "the clock net of $sram has other loads, so its driver $master is no tap of its own"
    }
    if {![regexp {^(.*)_ASAP7_75t_[A-Z]+$} $master -> size]} {
        error "the clock tap $master of $sram has no threshold flavours"
    }
    set best [list $lead $master]
    foreach flavour {L R SL} {
        replace_cell $tap ${size}_ASAP7_75t_$flavour
        set lead [expr {$registers - [get_property [get_pins $sram/clk] arrival_max_rise]}]
        if {abs($lead - $sram_lead) < abs([lindex $best 0] - $sram_lead)} {
            set best [list $lead ${size}_ASAP7_75t_$flavour]
        }
    }
    replace_cell $tap [lindex $best 1]
    puts [format "sram clock tap %s: %s to %s, lead %.1f ps" [string map {\\ ""} $sram] $master [lindex $best 1] [lindex $best 0]]
}

# ===============================================================
# Unbanned cells that the ECO touched
# ===============================================================
set counts [dict create present 0 resized 0 wider 0 moved 0 removed 0 touched 0]
dict for {name width} $unbanned {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        dict incr counts removed
        dict incr counts touched
        continue
    }
    dict incr counts present
    lassign [dict get $frozen $name] master x y orient
    set resized [expr {[[$inst getMaster] getName] ne $master}]
    set moved [expr {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient}]
    dict incr counts resized $resized
    dict incr counts wider [expr {[[$inst getMaster] getWidth] != $width}]
    dict incr counts moved $moved
    dict incr counts touched [expr {$resized || $moved}]
}
puts [format "unbanned frozen cells %d: %d present, %d on another master (%d of another width), %d moved,\
    %d removed, %d touched in all" [dict size $unbanned] {*}[dict values $counts]]

write_db  $out/route.odb
write_def $out/route.def

sgt_report_corners
report_tns -max -digits 1
report_design_area
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set_case_analysis 0 [get_ports scan_en]
set listing [open $out/electrical.rpt]
set electrical_misses [regexp -all {VIOLATED} [read $listing]]
close $listing
puts "electrical misses $electrical_misses"
sgt_write_sram_leads $out/sram_clock.tsv

# ===============================================================
# Route checks
# ===============================================================
set block [ord::get_db_block]

# Ports and pins that the constraint check finds untimed. A maximum delay bounds the reset pins and the
# synchronizer stages behind them, which the check does not count, and an input that drives nothing is no
# endpoint; both are left out.
check_setup -verbose > $out/check_setup.txt
set untimed {}
set listing [open $out/check_setup.txt]
foreach line [split [read $listing] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set object [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    if {$object ne "" && [get_property $object slack_max] < 1e9} {
        continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
        continue
    }
    lappend untimed $name
}
close $listing
set die [$block getDieArea]

# Routed nets: every net with two or more pins carries wire.
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

# Macros: fixed, in R0 or MY, inside the die and clear of each other.
set illegal {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER} || [$inst getOrient] ni {R0 MY}
        || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal [$inst getName]
    }
    foreach {other corners} $boxes {
        lassign $corners x0 y0 x1 y1
        if {[lindex $edges 0] < $x1 && $x0 < [lindex $edges 2] && [lindex $edges 1] < $y1 && $y0 < [lindex $edges 3]} {
            lappend illegal "[$inst getName] over $other"
        }
    }
    lappend boxes [$inst getName] $edges
}

# Supply pins on no net.
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}

set facts [open $out/facts.tsv w]
puts $facts "untimed\t[llength $untimed]\t[lrange $untimed 0 9]"
puts $facts "unrouted_nets\t[llength $unrouted]\t[lrange $unrouted 0 9]"
puts $facts "illegal_macros\t[llength $illegal]\t$illegal"
puts $facts "floating_supply_pins\t$floating"
puts $facts "electrical_misses\t$electrical_misses"
foreach corner {slow fast} {
    foreach {side delay} {setup max hold min} {
        puts $facts "slack_${side}_$corner\t[sgt_worst_slack $corner $delay]"
    }
}
close $facts
