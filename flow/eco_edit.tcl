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

# The later repairs of the ECO moved the leads by a few ps either way, so the taps aim at 90 ps.
global_route -start_incremental
set tap_rules    $::env(SGT_LATE_RULES)
set tap_layer_rc $::env(SGT_LATE_RC)
set tap_aim      90.0
source [file dirname [info script]]/sram_taps.tcl

# ===============================================================
# Frozen timing on the late wire values
# ===============================================================
# The placement estimate of the frozen cells is the reference for the plan's own cost below, and its
# arrivals choose the templates.
estimate_parasitics -placement
puts [format "frozen cells, placement estimate: setup at SS %.1f ps" [sgt_worst_slack slow max]]

# ===============================================================
# Template choice
# ===============================================================
# A rebuilt cell with less setup slack than sgt_eco_plan_slack takes the template with the earliest output,
# counting each input's arrival and its stages to the output; any other takes the narrowest template.
proc eco_pin_arrival {name pin} {
    set object [sta::find_pin $name/$pin]
    set arrival 0.0
    foreach edge {rise fall} {
        set value [get_property $object arrival_max_$edge]
        if {[string is double -strict $value] && $value > -1e9 && $value < 1e9} {
            set arrival [expr {max($arrival, $value)}]
        }
    }
    return $arrival
}

proc eco_output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc eco_choose {inst choices} {
    global db sgt_eco_plan_slack sgt_eco_stage_delay
    set name [$inst getName]
    set critical [expr {[eco_output_slack $inst] < $sgt_eco_plan_slack}]
    set best ""
    set index 0
    foreach choice $choices {
        lassign $choice gates depths
        set width 0
        foreach gate $gates {
            incr width [[$db findMaster [lindex $gate 0]] getWidth]
        }
        set output 0.0
        if {$critical} {
            foreach {pin stages} $depths {
                set output [expr {max($output, [eco_pin_arrival $name $pin] + $stages * $sgt_eco_stage_delay)}]
            }
        }
        if {$best eq "" || $output < [lindex $best 0] - 0.05
            || ($output <= [lindex $best 0] + 0.05 && $width < [lindex $best 1])} {
            set best [list $output $width $index $critical]
        }
        incr index
    }
    return [lrange $best 2 3]
}

set chosen [dict create]
set by_arrival 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $eco_remap $master]} {
        continue
    }
    lassign [eco_choose $inst [dict get $eco_remap $master]] index critical
    dict set chosen [$inst getName] $index
    incr by_arrival $critical
}
puts "templates chosen by arrival $by_arrival, narrowest [expr {[dict size $chosen] - $by_arrival}]"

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
proc eco_build {signals x y orient gates number} {
    global db block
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
    return $created
}

set remapped 0
set rebuilt [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $eco_remap $master]} {
        continue
    }
    set signals {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set signals [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set name [$inst getName]
    set index [dict get $chosen $name]
    odb::dbInst_destroy $inst
    set created [eco_build $signals $x $y $orient [lindex [dict get $eco_remap $master] $index 0] [incr remapped]]
    dict set rebuilt $remapped [list $name $master $signals $x $y $orient $index $created]
}

# ===============================================================
# Template choice again
# ===============================================================
# The frozen arrivals miss the delay that the rebuilt cells add themselves, most on chains of them. Each
# pass times the edited design, and a rebuilt cell with less setup slack than sgt_eco_plan_pass_slack takes
# the template of earliest output at the arrivals now on its inputs.
proc eco_net_arrival {net} {
    if {$net eq "NULL"} {
        return 0.0
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [eco_pin_arrival [[$driver getInst] getName] [[$driver getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        set value [get_property [get_ports [$bterm getName]] arrival_max_rise]
        if {[string is double -strict $value] && abs($value) < 1e9} {
            return $value
        }
    }
    return 0.0
}

for {set pass 1} {$pass <= $sgt_eco_plan_passes} {incr pass} {
    estimate_parasitics -placement
    set swapped 0
    dict for {number record} $rebuilt {
        lassign $record name master signals x y orient index created
        set slack 1e9
        foreach gate $created {
            set slack [expr {min($slack, [eco_output_slack $gate])}]
        }
        if {$slack >= $sgt_eco_plan_pass_slack} {
            continue
        }
        set best ""
        set choice 0
        foreach template [dict get $eco_remap $master] {
            lassign $template gates depths
            set width 0
            foreach gate $gates {
                incr width [[$db findMaster [lindex $gate 0]] getWidth]
            }
            set output 0.0
            foreach {pin stages} $depths {
                set output [expr {max($output, [eco_net_arrival [dict get $signals $pin]] + $stages * $sgt_eco_stage_delay)}]
            }
            if {$best eq "" || $output < [lindex $best 0] - 0.05
                || ($output <= [lindex $best 0] + 0.05 && $width < [lindex $best 1])} {
                set best [list $output $width $choice]
            }
            incr choice
        }
        if {[lindex $best 2] == $index} {
            continue
        }
        foreach gate $created {
            odb::dbInst_destroy $gate
        }
        foreach signal {n1 n2} {
            set net [$block findNet eco_net_${number}_$signal]
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
        set index [lindex $best 2]
        set created [eco_build $signals $x $y $orient [lindex [dict get $eco_remap $master] $index 0] $number]
        dict set rebuilt $number [list $name $master $signals $x $y $orient $index $created]
        incr swapped
    }
    puts [format "template pass %d: setup at SS %.1f ps before it, %d cells took another template" \
        $pass [sgt_worst_slack slow max] $swapped]
}

set gates_added 0
set template_counts [dict create]
set listing [open $out/remapped.tsv w]
dict for {number record} $rebuilt {
    lassign $record name master signals x y orient index created
    foreach new $created {
        puts $listing "$name\t$master\t[$new getName]\t[[$new getMaster] getName]\t[expr {$index + 1}]"
    }
    set changed [concat $changed $created]
    incr gates_added [llength $created]
    dict incr template_counts "[regsub {_ASAP7_75t_.*} $master {}] [expr {$index + 1}]"
}
close $listing
puts "banned cells rebuilt $remapped with $gates_added gates"
foreach key [lsort [dict keys $template_counts]] {
    puts "template [lindex $key 0] [lindex $key 1]: [dict get $template_counts $key]"
}

set left 0
foreach inst [$block getInsts] {
    if {[regexp {x(p33|p5)_ASAP7_75t_} [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    error "$left banned cells are left"
}

# The changed cells still stand on their own places, overlapping, so this estimate gives the cost of the
# plan itself before any cell is spread.
estimate_parasitics -placement
puts [format "changed cells on their own places, placement estimate: setup at SS %.1f ps" [sgt_worst_slack slow max]]
report_tns -max -digits 1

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
