# ---------------------------------------------------------------
# sram_taps.tcl  SRAM clock taps brought into the lead window
# ---------------------------------------------------------------

# ===============================================================
# Leads on extracted wires
# ===============================================================
# The layout is fully routed, so the leads are judged on its extracted wires. These came within 5 ps of the
# routed ECO's leads on average, where the global-route estimate was 10 ps off and up to 57 ps. Only the nets
# that a choice changes get an estimate: each try estimates every net from the placement, reads the extracted
# wires back and then the estimates of the changed nets alone. The clock nets are estimated on M5, the layer
# that their trunks are routed on, as in the clock tree stage. With the default clock wire values the changed
# taps came out up to 12 ps off their routed leads. A small tap that slows the clock can miss the slew limit
# of 320 ps at the SRAM pin, and a tap far from its tree buffer at its own input, so a try above tap_slew at
# the SRAM pin or tap_input_slew at the tap's input is refused, and a tap already above either is taken
# again.
#
# The stage that sources this file sets the extraction rules (tap_rules), the layer values to restore at the
# end (tap_layer_rc) and the lead to aim at (tap_aim), and may set tap_input_slew. A later SRAM clock
# leaves its reads less time, so where tap_read_floor is set, a try that leaves them less setup slack at SS
# is taken only where no other try reaches the window.
foreach setting {tap_rules tap_layer_rc tap_aim} {
    if {![info exists $setting]} {
        error "sram_taps.tcl needs $setting"
    }
}
set tap_window     {60.0 100.0}
set tap_tolerance  3.0
set tap_exact_miss 10.0
set tap_tries      10
set tap_wire_delay 0.4
set tap_reach      400.0
set tap_slew       280.0
set tap_delay      30.0
set tap_places     6
set tap_stray      15.0
if {![info exists tap_input_slew]} {
    set tap_input_slew 1e9
}
if {![info exists tap_read_floor]} {
    set tap_read_floor ""
}
set tap_extracted  $out/sram_taps_extracted.spef
set tap_estimated  $out/sram_taps_estimated
set tap_changed    $out/sram_taps_changed.spef

set tap_start [clock seconds]
extract_parasitics -ext_model_file $tap_rules
write_spef $tap_extracted
read_spef  $tap_extracted
set_wire_rc -clock -layer M5

proc tap_lead {sram} {
    expr {[sgt_driver_arrival $sram] - [get_property [get_pins $sram/clk] arrival_max_rise]}
}

proc tap_outside {sram} {
    global block tap_window tap_slew tap_input_slew
    set lead [tap_lead $sram]
    set tap [[[[[$block findInst $sram] findITerm clk] getNet] getFirstOutput] getInst]
    set lead_out [expr {$lead < [lindex $tap_window 0] || $lead > [lindex $tap_window 1]}]
    expr {$lead_out || [get_property [get_pins [$tap getName]/Y] slew_max] > $tap_slew
        || [get_property [get_pins [$tap getName]/A] slew_max] > $tap_input_slew}
}

# The estimates come in one file for each corner.
proc tap_estimate {nets} {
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
proc tap_slacks {sram} {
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
proc tap_free_running {net} {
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
        || ![tap_free_running $net]} {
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
proc tap_room {tap} {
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

proc tap_fitting {tap} {
    global tap_masters
    lassign [tap_room $tap] room site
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
# A tap off its starting net or place has its nets estimated, together with those of the taps changed before.
# Every master that fits is tried on each net, and the nearest try that keeps hold at FF into the SRAM and
# from its read port is taken. Taps stay on their places where some try reaches the window.
proc tap_try {sram tap net masters} {
    global tap_aim tap_settled
    set input [$tap findITerm A]
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
    }
    # A tap that moved on the same nets needs new estimates too, so its place is part of the key.
    set estimated [lindex [tap_changes] 0]
    if {[list $estimated [$tap getLocation]] ne $tap_settled} {
        tap_estimate $estimated
        set tap_settled [list $estimated [$tap getLocation]]
    }
    # A flipped tap keeps its origin on the right through a swap, so its place is set again, and every size
    # grows to the right as the room assumes.
    set tries {}
    set place [$tap getLocation]
    foreach master $masters {
        replace_cell [$tap getName] $master
        $tap setLocation {*}$place
        set lead [tap_lead $sram]
        set slew_out [get_property [get_pins [$tap getName]/Y] slew_max]
        set slew_in  [get_property [get_pins [$tap getName]/A] slew_max]
        lappend tries [list [expr {abs($lead - $tap_aim)}] $lead $net $master [$tap getLocation] $slew_out $slew_in]
    }
    return $tries
}

# Nets of the taps that left their starting net or place, which are estimated, and those of the taps that
# also changed width, which are routed again.
proc tap_changes {} {
    global db start_taps
    set estimated {}
    set rerouted {}
    dict for {sram start} $start_taps {
        lassign $start tap net master place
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

proc tap_in_window {tries} {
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

# Legalizes a tap that moved, with every other cell locked; 0 where the tap found no legal place.
proc tap_legalize {tap} {
    global block
    set locked {}
    foreach other [$block getInsts] {
        if {$other ne $tap && [$other getPlacementStatus] eq "PLACED"} {
            $other setPlacementStatus LOCKED
            lappend locked $other
        }
    }
    detailed_placement -disallow_one_site_gaps
    set legal [expr {![catch {check_placement -disallow_one_site_gaps}]}]
    foreach other $locked {
        $other setPlacementStatus PLACED
    }
    return $legal
}

# The first try in the window that keeps hold at FF into the SRAM and from its read port, keeps every lead
# in the window that was there (keep) and leaves the reads at least tap_read_floor of setup slack; empty if
# none. Of the tries that keep hold, stay 3 ps inside the window and move other leads out by tap_stray at
# most, the one that leaves the reads least short of the floor, and then moves the other leads least, is
# noted in tap_fallback. A try that keeps every routed wire is taken first when it comes near the aim,
# because an estimated wire can miss by more than the rest of the window.
proc tap_accept {sram tap tries keep} {
    global db start_taps tap_window tap_tolerance tap_exact_miss tap_stray tap_fallback tap_read_floor
    set label [string map {\\ ""} $sram]
    lassign [dict get $start_taps $sram] tap net_start master_start place_start
    set exact {}
    set width_start [[$db findMaster $master_start] getWidth]
    foreach try [tap_in_window $tries] {
        lassign $try miss lead net master place
        if {$net eq $net_start && $place eq $place_start && $miss <= $tap_exact_miss
            && [[$db findMaster $master] getWidth] == $width_start} {
            lappend exact $try
        }
    }
    foreach try [concat $exact [tap_in_window $tries]] {
        lassign $try miss lead net master
        tap_try $sram $tap $net [list $master]
        set slacks [tap_slacks $sram]
        set reads [lindex $slacks 2]
        set strays {}
        set excess 0.0
        foreach other $keep {
            set other_lead [tap_lead $other]
            if {$other_lead < [lindex $tap_window 0] || $other_lead > [lindex $tap_window 1]} {
                lappend strays [format "%s %.1f ps" [string map {\\ ""} $other] $other_lead]
                set excess [expr {max($excess, [lindex $tap_window 0] - $other_lead,
                    $other_lead - [lindex $tap_window 1])}]
            }
        }
        set shortfall [expr {$tap_read_floor eq "" ? 0.0 : max(0.0, $tap_read_floor - $reads)}]
        if {[lindex $slacks 1] < 0 || [lindex $slacks 3] < 0} {
            puts [format "sram clock tap %s: %s on %s misses hold, %.1f ps in and %.1f ps from the reads" \
                $label $master [$net getName] [lindex $slacks 1] [lindex $slacks 3]]
            continue
        }

        if {[llength $strays]} {
            puts [format "sram clock tap %s: %s on %s moves other leads out, %s" $label $master [$net getName] \
                [join $strays ", "]]
        }
        if {$shortfall > 0.0} {
            puts [format "sram clock tap %s: %s on %s leaves the reads %.1f ps of setup at SS" $label $master \
                [$net getName] $reads]
        }
        set clean [expr {![llength $strays] && $shortfall == 0.0}]
        set noted [expr {!$clean && $excess <= $tap_stray && $lead >= [lindex $tap_window 0] + $tap_tolerance
            && $lead <= [lindex $tap_window 1] - $tap_tolerance
            && ($tap_fallback eq "" || $shortfall < [lindex $tap_fallback 0]
                || ($shortfall == [lindex $tap_fallback 0] && $excess < [lindex $tap_fallback 1]))}]
        if {!$clean && !$noted} {
            continue
        }

        if {$clean} {
            return $try
        }
        set tap_fallback [list $shortfall $excess $reads $try]
    }
    return ""
}

set dbu [$block getDbUnitsPerMicron]
set srams {}
set start_taps [dict create]
set leads_before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set tap [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        lappend srams [$inst getName]
        dict set start_taps [$inst getName] [list $tap [[$tap findITerm A] getNet] [[$tap getMaster] getName] \
            [$tap getLocation]]
        dict set leads_before [$inst getName] [tap_lead [$inst getName]]
    }
}
set tap_settled {}

# A later tap can move an earlier lead, so the SRAMs outside the window are taken again in further rounds. A
# try must keep every other lead that is inside the window there.
set tap_rounds 4
set slacks_before [dict create]
for {set round 1} {$round <= $tap_rounds} {incr round} {
    set outside {}
    foreach sram $srams {
        if {[tap_outside $sram]} {
            lappend outside $sram
        }
    }
    if {![llength $outside]} {
        break
    }
    puts "sram clock taps round $round: [llength $outside] leads outside the window or taps over the slew limit"

    foreach sram $outside {
        set label [string map {\\ ""} $sram]
        lassign [dict get $start_taps $sram] tap net_start master_start place_start
        set lead_entry [tap_lead $sram]
        if {![tap_outside $sram]} {
            continue
        }
        set net_entry [[$tap findITerm A] getNet]
        set master_entry [[$tap getMaster] getName]
        set place_entry [$tap getLocation]
        set orient_entry [$tap getOrient]
        set keep {}
        foreach other $srams {
            set lead [tap_lead $other]
            if {$other ne $sram && $lead >= [lindex $tap_window 0] && $lead <= [lindex $tap_window 1]} {
                lappend keep $other
            }
        }
        if {![dict exists $slacks_before $sram]} {
            dict set slacks_before $sram [tap_slacks $sram]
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

        set fitting [tap_fitting $tap]
        set tries {}
        foreach net $candidates {
            set tries [concat $tries [tap_try $sram $tap $net $fitting]]
            set reached [tap_in_window $tries]
            if {[llength $reached] && [lindex $reached 0 0] <= $tap_tolerance} {
                break
            }
        }

        set tap_fallback ""
        set taken [tap_accept $sram $tap $tries $keep]

        # Where no try from the present place is taken, the tap moves from each net's driver towards the SRAM
        # pin, as in the clock tree stage. Nets are ranked again for a tap beside the pin, and the places of
        # least miss are legalized in turn with every other cell locked, until a try there is taken.
        if {$taken eq ""} {
            set pin [[$block findInst $sram] findITerm clk]
            lassign [$pin getAvgXY] found pin_x pin_y
            set ranked {}
            foreach tree $tree_nets {
                lassign $tree net arrival x y
                set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
                if {$distance <= $tap_reach} {
                    set guess [expr {$arrival + $tap_delay + $tap_wire_delay * $distance}]
                    lappend ranked [list [expr {abs($guess - $aim_arrival)}] $net]
                }
            }
            set movers $candidates
            foreach rank [lrange [lsort -real -index 0 $ranked] 0 [expr {$tap_tries - 1}]] {
                if {[lindex $rank 1] ni $movers} {
                    lappend movers [lindex $rank 1]
                }
            }
            set places {}
            foreach net $movers {
                lassign [[[$net getFirstOutput] getInst] getLocation] x y
                foreach share {0.5 0.75 1.0} {
                    $tap setLocation [expr {round($x + $share * ($pin_x - $x))}] \
                        [expr {round($y + $share * ($pin_y - $y))}]
                    set places [concat $places [tap_try $sram $tap $net [list $master_entry]]]
                }
            }
            foreach place [lrange [lsort -real -index 0 $places] 0 [expr {$tap_places - 1}]] {
                lassign $place miss lead net master spot
                $tap setLocation {*}$spot
                if {[tap_legalize $tap]} {
                    set taken [tap_accept $sram $tap [tap_try $sram $tap $net [tap_fitting $tap]] $keep]
                    if {$taken ne ""} {
                        break
                    }
                }
                # The legalizer gives a tap the orientation of the row it tried, so both go back.
                $tap setOrient $orient_entry
                $tap setLocation {*}$place_entry
                tap_try $sram $tap $net_entry [list $master_entry]
            }
        }
        # Taking a tap off a shared tree net speeds up that net's other loads, and may move a lead near the
        # edge of the window out of it. Where no try keeps every lead and the reads' floor, the noted try is
        # taken, and the leads that it moved out are taken again in the next round.
        if {$taken eq "" && $tap_fallback ne ""} {
            lassign $tap_fallback shortfall excess reads taken
            lassign $taken miss lead net master spot
            if {$spot ne [$tap getLocation]} {
                $tap setLocation {*}$spot
                if {![tap_legalize $tap]} {
                    error "sram clock tap $label: the place of a try taken before is no longer legal"
                }
            }
            tap_try $sram $tap $net [list $master]
            puts [format "sram clock tap %s: %s on %s taken, other leads out by %.1f ps at most, reads left %.1f ps\
                of setup at SS" $label $master [$net getName] $excess $reads]
        }
        if {$taken eq ""} {
            puts "sram clock tap $label: no try reaches the window and keeps hold and the other leads"
            $tap setOrient $orient_entry
            $tap setLocation {*}$place_entry
            tap_try $sram $tap $net_entry [list $master_entry]
        } else {
            puts [format "sram clock tap %s round %d: lead %.1f to %.1f ps, %s on %s" $label $round $lead_entry \
                [tap_lead $sram] [lindex $taken 3] [[lindex $taken 2] getName]]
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
    lassign [dict get $start_taps $sram] tap net_start master_start place_start
    set net [[$tap findITerm A] getNet]
    set master [[$tap getMaster] getName]
    set moved [expr {[$tap getLocation] ne $place_start}]
    set lead_before [dict get $leads_before $sram]
    set lead_after [tap_lead $sram]
    puts [format "sram clock tap %s: lead %.1f to %.1f ps, %s on %s to %s on %s%s" $label $lead_before $lead_after \
        $master_start [$net_start getName] $master [$net getName] [expr {$moved ? ", moved" : ""}]]
    set row [list $label [format %.1f $lead_before] [format %.1f $lead_after] [$net_start getName] [$net getName] \
        $master_start $master $moved]
    if {$net ne $net_start || $master ne $master_start || $moved} {
        incr taps_changed
        incr taps_moved $moved
        if {$moved} {
            puts [format "sram clock tap %s moved from %s to %s" $label $place_start [$tap getLocation]]
        }
        if {![dict exists $slacks_before $sram]} {
            error "sram clock tap $label changed without slacks before"
        }
        set pairs {}
        foreach before [dict get $slacks_before $sram] after [tap_slacks $sram] {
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
lassign [tap_changes] estimated rerouted
set destroyed 0
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
source $tap_layer_rc
file delete $tap_extracted $tap_changed {*}[glob -nocomplain ${tap_estimated}_*.spef]
puts "sram clock taps changed $taps_changed, moved $taps_moved, nets to route again $destroyed,\
    [expr {[clock seconds] - $tap_start}] s"
