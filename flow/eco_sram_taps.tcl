# ---------------------------------------------------------------
# eco_sram_taps.tcl  SRAM clock taps brought into the lead window
# ---------------------------------------------------------------

# ===============================================================
# Leads on extracted late wires
# ===============================================================
# The frozen layout is fully routed, so the leads are judged on its extracted wires. These came within 5 ps
# of the routed ECO's leads on average, where the global-route estimate was 10 ps off and up to 57 ps. Only
# the nets that a choice changes get an estimate: each try estimates every net from the placement, reads the
# extracted wires back and then the estimates of the changed nets alone. The clock nets are estimated on M5,
# the layer that their trunks are routed on, as in the clock tree stage. With the default clock wire values
# the changed taps came out up to 12 ps off their routed leads. A small tap that slows the clock can miss the
# slew limit of 320 ps at the SRAM pin, and a tap far from its tree buffer at its own input, so a try above
# tap_slew at the SRAM pin or tap_input_slew at the tap's input is refused, and a tap already above either
# is taken again. The route step sets tap_input_slew and tap_slew_only when it takes the taps again on the
# final wires, where the edit leaves the input free (see eco_route.tcl).
set tap_aim        90.0
set tap_window     {60.0 100.0}
set tap_tolerance  3.0
set tap_exact_miss 10.0
set tap_tries      10
set tap_wire_delay 0.4
set tap_reach      400.0
set tap_slew       280.0
if {![info exists tap_input_slew]} {
    set tap_input_slew 1e9
}
if {![info exists tap_slew_only]} {
    set tap_slew_only 0
}
set tap_extracted  $out/sram_taps_extracted.spef
set tap_estimated  $out/sram_taps_estimated
set tap_changed    $out/sram_taps_changed.spef

set tap_start [clock seconds]
extract_parasitics -ext_model_file [file dirname $::env(SGT_LATE_RC)]/rcx_late.rules
write_spef $tap_extracted
read_spef  $tap_extracted
set_wire_rc -clock -layer M5

proc eco_tap_lead {sram} {
    expr {[sgt_driver_arrival $sram] - [get_property [get_pins $sram/clk] arrival_max_rise]}
}

proc eco_tap_outside {sram} {
    global block tap_window tap_slew tap_input_slew tap_slew_only
    set lead [eco_tap_lead $sram]
    set tap [[[[[$block findInst $sram] findITerm clk] getNet] getFirstOutput] getInst]
    set lead_out [expr {!$tap_slew_only && ($lead < [lindex $tap_window 0] || $lead > [lindex $tap_window 1])}]
    expr {$lead_out || [get_property [get_pins [$tap getName]/Y] slew_max] > $tap_slew
        || [get_property [get_pins [$tap getName]/A] slew_max] > $tap_input_slew}
}

# The estimates come in one file for each corner.
proc eco_tap_estimate {nets} {
    global tap_extracted tap_estimated tap_changed
    estimate_parasitics -placement -spef_file $tap_estimated.spef
    read_spef $tap_extracted
    if {![llength $nets]} {
        return
    }
    foreach corner {slow fast} {
        set file [open ${tap_estimated}_$corner.spef]
        set text [read $file]
        close $file
        set header [string range $text 0 [string first "\n*D_NET " $text]]
        set blocks ""
        foreach net [lsort -unique $nets] {
            set name [$net getName]
            set found [string first " $name\n" $header]
            if {$found < 0} {
                error "net $name is missing from the estimated parasitics"
            }
            set index [string range $header [expr {[string last "\n*" $header $found] + 1}] [expr {$found - 1}]]
            set begin [string first "\n*D_NET $index " $text]
            if {$begin < 0} {
                error "net $name has no parasitics in the estimate"
            }
            set end [string first "\n*END\n" $text $begin]
            append blocks [string range $text [expr {$begin + 1}] [expr {$end + 5}]]
        }
        set file [open $tap_changed w]
        puts -nonewline $file "$header\n$blocks"
        close $file
        read_spef -corner $corner $tap_changed
    }
}

# Worst slacks into the SRAM and from its read port: setup at SS and hold at FF for each.
proc eco_tap_slacks {sram} {
    set slacks {}
    foreach {corner delay from to} [list slow max {} [get_pins $sram/*_in*] fast min {} [get_pins $sram/*_in*] \
                                         slow max [get_pins $sram/clk] {} fast min [get_pins $sram/clk] {}] {
        set options [list -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
        if {$from ne ""} {
            lappend options -from $from
        } else {
            lappend options -to $to
        }
        set worst ""
        foreach path [find_timing_paths {*}$options] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            error "no timed path at $sram for $corner $delay"
        }
        lappend slacks $worst
    }
    return $slacks
}

# ===============================================================
# Tree nets and tap masters
# ===============================================================
# Free-running tree nets as in the clock tree stage, with the arrival at their driver.
proc eco_tap_free_running {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return [expr {[llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

set tree_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [string match sram_clock_tap* [$net getName]]
        || ![eco_tap_free_running $net]} {
        continue
    }
    set inst [$driver getInst]
    lappend tree_nets [list $net [get_property [get_pins [$inst getName]/Y] arrival_max_rise] {*}[$inst getLocation]]
}

set tap_masters {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $name] && ![regexp {x(p33|p5)_} $name]} {
            lappend tap_masters [list [$master getWidth] $name]
        }
    }
}
set tap_masters [lsort -integer -index 0 $tap_masters]
puts "sram clock taps: [llength $tree_nets] free-running tree nets, [llength $tap_masters] tap masters"

# Width that a tap can take on its place, from its left edge to the next cell or the end of its row. The
# legalizer refuses a one-site gap, so a master that would leave one does not fit.
proc eco_tap_room {tap} {
    global block
    set box [$tap getBBox]
    set limit ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] <= [$box yMin] && [$box yMin] < [$row_box yMax] && [$row_box xMin] <= [$box xMin]
            && [$box xMin] < [$row_box xMax]} {
            set limit [$row_box xMax]
            set site [[$row getSite] getWidth]
        }
    }
    foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {$inst ne $tap && [$other xMin] >= [$box xMin] && [$other xMin] < $limit
            && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
            set limit [$other xMin]
        }
    }
    return [list [expr {$limit - [$box xMin]}] $site]
}

proc eco_tap_fitting {tap} {
    global tap_masters
    lassign [eco_tap_room $tap] room site
    set fitting {}
    foreach entry $tap_masters {
        lassign $entry width master
        if {$width <= $room && $room - $width != $site} {
            lappend fitting $master
        }
    }
    return $fitting
}

# ===============================================================
# Choice of net and master
# ===============================================================
# A tap off its frozen net or place has its nets estimated, together with those of the taps changed before.
# Every master that fits is tried on each net, and the nearest try that keeps hold at FF into the SRAM and
# from its read port is taken. Taps stay on their places where some try reaches the window.
proc eco_tap_try {sram tap net masters} {
    global tap_aim tap_settled
    set input [$tap findITerm A]
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
    }
    set estimated [lindex [eco_tap_changes] 0]
    if {$estimated ne $tap_settled} {
        eco_tap_estimate $estimated
        set tap_settled $estimated
    }
    set tries {}
    foreach master $masters {
        replace_cell [$tap getName] $master
        set lead [eco_tap_lead $sram]
        set slew_out [get_property [get_pins [$tap getName]/Y] slew_max]
        set slew_in  [get_property [get_pins [$tap getName]/A] slew_max]
        lappend tries [list [expr {abs($lead - $tap_aim)}] $lead $net $master [$tap getLocation] $slew_out $slew_in]
    }
    return $tries
}

# Nets of the taps that left their frozen net or place, which are estimated, and those of the taps that
# also changed width, which are routed again.
proc eco_tap_changes {} {
    global db frozen_taps
    set estimated {}
    set rerouted {}
    dict for {sram frozen} $frozen_taps {
        lassign $frozen tap net master place
        set output [[$tap findITerm Y] getNet]
        set input [[$tap findITerm A] getNet]
        if {$input ne $net || [$tap getLocation] ne $place} {
            lappend estimated $net $input $output
            lappend rerouted $net $input $output
        } elseif {[[$tap getMaster] getWidth] != [[$db findMaster $master] getWidth]} {
            lappend rerouted $input $output
        }
    }
    return [list [lsort -unique $estimated] [lsort -unique $rerouted]]
}

proc eco_tap_in_window {tries} {
    global tap_window tap_slew tap_input_slew
    set inside {}
    foreach try $tries {
        if {[lindex $try 1] >= [lindex $tap_window 0] && [lindex $try 1] <= [lindex $tap_window 1]
            && [lindex $try 5] <= $tap_slew && [lindex $try 6] <= $tap_input_slew} {
            lappend inside $try
        }
    }
    return [lsort -real -index 0 $inside]
}

set dbu [$block getDbUnitsPerMicron]
set srams {}
set frozen_taps [dict create]
set leads_before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set tap [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        lappend srams [$inst getName]
        dict set frozen_taps [$inst getName] [list $tap [[$tap findITerm A] getNet] [[$tap getMaster] getName] \
            [$tap getLocation]]
        dict set leads_before [$inst getName] [eco_tap_lead [$inst getName]]
    }
}
set tap_settled {}

# A later tap can move an earlier lead, so the SRAMs outside the window are taken again in further rounds. A
# try must keep every other lead that is inside the window there.
set tap_rounds 3
set slacks_before [dict create]
for {set round 1} {$round <= $tap_rounds} {incr round} {
    set outside {}
    foreach sram $srams {
        if {[eco_tap_outside $sram]} {
            lappend outside $sram
        }
    }
    if {![llength $outside]} {
        break
    }
    puts "sram clock taps round $round: [llength $outside] leads outside the window or taps over the slew limit"

    foreach sram $outside {
        set label [string map {\\ ""} $sram]
        lassign [dict get $frozen_taps $sram] tap net_frozen master_frozen place_frozen
        set lead_entry [eco_tap_lead $sram]
        if {![eco_tap_outside $sram]} {
            continue
        }
        set net_entry [[$tap findITerm A] getNet]
        set master_entry [[$tap getMaster] getName]
        set place_entry [$tap getLocation]
        set keep {}
        foreach other $srams {
            set lead [eco_tap_lead $other]
            if {$other ne $sram && $lead >= [lindex $tap_window 0] && $lead <= [lindex $tap_window 1]} {
                lappend keep $other
            }
        }
        if {![dict exists $slacks_before $sram]} {
            dict set slacks_before $sram [eco_tap_slacks $sram]
        }

        # Nets ranked by the arrival that they would give, the present net first.
        set tap_stage [expr {[get_property [get_pins $sram/clk] arrival_max_rise] \
            - [get_property [get_pins [$tap getName]/A] arrival_max_rise]}]
        set aim_arrival [expr {[sgt_driver_arrival $sram] - $tap_aim}]
        lassign $place_entry tap_x tap_y
        set ranked {}
        foreach tree $tree_nets {
            lassign $tree net arrival x y
            set distance [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / double($dbu)}]
            if {$net ne $net_entry && $distance <= $tap_reach} {
                set guess [expr {$arrival + $tap_stage + $tap_wire_delay * $distance}]
                lappend ranked [list [expr {abs($guess - $aim_arrival)}] $net]
            }
        }
        set candidates [list $net_entry]
        foreach rank [lrange [lsort -real -index 0 $ranked] 0 [expr {$tap_tries - 1}]] {
            lappend candidates [lindex $rank 1]
        }

        set fitting [eco_tap_fitting $tap]
        set tries {}
        foreach net $candidates {
            set tries [concat $tries [eco_tap_try $sram $tap $net $fitting]]
            set reached [eco_tap_in_window $tries]
            if {[llength $reached] && [lindex $reached 0 0] <= $tap_tolerance} {
                break
            }
        }

        # Where no net reaches the window from the present place, the tap moves from each net's driver
        # towards the SRAM pin, as in the clock tree stage, and the best place is legalized with every other
        # cell locked.
        if {![llength [eco_tap_in_window $tries]]} {
            set pin [[$block findInst $sram] findITerm clk]
            lassign [$pin getAvgXY] found pin_x pin_y
            set places {}
            foreach net $candidates {
                lassign [[[$net getFirstOutput] getInst] getLocation] x y
                foreach share {0.5 1.0} {
                    $tap setLocation [expr {round($x + $share * ($pin_x - $x))}] \
                        [expr {round($y + $share * ($pin_y - $y))}]
                    set places [concat $places [eco_tap_try $sram $tap $net [list $master_entry]]]
                }
            }
            lassign [lindex [lsort -real -index 0 $places] 0] miss lead net master place
            $tap setLocation {*}$place
            set locked {}
            foreach other [$block getInsts] {
                if {$other ne $tap && [$other getPlacementStatus] eq "PLACED"} {
                    $other setPlacementStatus LOCKED
                    lappend locked $other
                }
            }
            detailed_placement -disallow_one_site_gaps
            check_placement -disallow_one_site_gaps
            foreach other $locked {
                $other setPlacementStatus PLACED
            }
            set tries [eco_tap_try $sram $tap $net [eco_tap_fitting $tap]]
        }

        # A try that keeps every frozen wire is taken first when it comes near the aim, because an estimated
        # wire can miss by more than the rest of the window.
        set exact {}
        set width_frozen [[$db findMaster $master_frozen] getWidth]
        foreach try [eco_tap_in_window $tries] {
            lassign $try miss lead net master place
            if {$net eq $net_frozen && $place eq $place_frozen && $miss <= $tap_exact_miss
                && [[$db findMaster $master] getWidth] == $width_frozen} {
                lappend exact $try
            }
        }
        set taken ""
        foreach try [concat $exact [eco_tap_in_window $tries]] {
            lassign $try miss lead net master
            eco_tap_try $sram $tap $net [list $master]
            set slacks [eco_tap_slacks $sram]
            set strays {}
            foreach other $keep {
                set lead [eco_tap_lead $other]
                if {$lead < [lindex $tap_window 0] || $lead > [lindex $tap_window 1]} {
                    lappend strays [format "%s %.1f ps" [string map {\\ ""} $other] $lead]
                }
            }
            if {[llength $strays]} {
                puts [format "sram clock tap %s: %s on %s moves other leads out, %s" $label $master [$net getName] \
                    [join $strays ", "]]
            } elseif {[lindex $slacks 1] < 0 || [lindex $slacks 3] < 0} {
                puts [format "sram clock tap %s: %s on %s misses hold, %.1f ps in and %.1f ps from the reads" \
                    $label $master [$net getName] [lindex $slacks 1] [lindex $slacks 3]]
            } else {
                set taken $try
                break
            }
        }
        if {$taken eq ""} {
            puts "sram clock tap $label: no try reaches the window and keeps hold and the other leads"
            $tap setLocation {*}$place_entry
            eco_tap_try $sram $tap $net_entry [list $master_entry]
        } else {
            puts [format "sram clock tap %s round %d: lead %.1f to %.1f ps, %s on %s" $label $round $lead_entry \
                [eco_tap_lead $sram] [lindex $taken 3] [[lindex $taken 2] getName]]
        }
    }
}

# ===============================================================
# Leads and slacks
# ===============================================================
set table [open $out/sram_taps.tsv w]
puts $table [join {sram lead_before_ps lead_after_ps net_before net_after master_before master_after moved
    setup_in_ss_before setup_in_ss_after hold_in_ff_before hold_in_ff_after setup_read_ss_before
    setup_read_ss_after hold_read_ff_before hold_read_ff_after} \t]
set taps_changed 0
set taps_moved 0
foreach sram $srams {
    set label [string map {\\ ""} $sram]
    lassign [dict get $frozen_taps $sram] tap net_frozen master_frozen place_frozen
    set net [[$tap findITerm A] getNet]
    set master [[$tap getMaster] getName]
    set moved [expr {[$tap getLocation] ne $place_frozen}]
    set lead_before [dict get $leads_before $sram]
    set lead_after [eco_tap_lead $sram]
    puts [format "sram clock tap %s: lead %.1f to %.1f ps, %s on %s to %s on %s%s" $label $lead_before $lead_after \
        $master_frozen [$net_frozen getName] $master [$net getName] [expr {$moved ? ", moved" : ""}]]
    set row [list $label [format %.1f $lead_before] [format %.1f $lead_after] [$net_frozen getName] [$net getName] \
        $master_frozen $master $moved]
    if {$net ne $net_frozen || $master ne $master_frozen || $moved} {
        incr taps_changed
        incr taps_moved $moved
        if {$moved} {
            puts [format "sram clock tap %s moved from %s to %s" $label $place_frozen [$tap getLocation]]
        }
        if {![dict exists $slacks_before $sram]} {
            error "sram clock tap $label changed without slacks before"
        }
        set pairs {}
        foreach before [dict get $slacks_before $sram] after [eco_tap_slacks $sram] {
            lappend pairs [format %.1f $before] [format %.1f $after]
        }
        puts [format "sram clock tap %s: setup in at SS %s to %s ps, hold in at FF %s to %s ps,\
            setup of the reads at SS %s to %s ps, hold of the reads at FF %s to %s ps" $label {*}$pairs]
        set row [concat $row $pairs]
    } else {
        lappend row - - - - - - - -
    }
    puts $table [join $row \t]
}
close $table
check_placement -disallow_one_site_gaps

# ===============================================================
# Wires of the changed nets
# ===============================================================
lassign [eco_tap_changes] estimated rerouted
set destroyed 0
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
source $::env(SGT_LATE_RC)
file delete $tap_extracted $tap_changed {*}[glob -nocomplain ${tap_estimated}_*.spef]
puts "sram clock taps changed $taps_changed, moved $taps_moved, nets to route again $destroyed,\
    [expr {[clock seconds] - $tap_start}] s"
