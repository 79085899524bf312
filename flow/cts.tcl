# ---------------------------------------------------------------
# cts.tcl  clock trees, SRAM clock taps and repair after the tree
# ---------------------------------------------------------------
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
set out $::env(SGT_STAGE_DIR)

sgt_read_corner_libs
read_db $::env(SGT_PLACE_DB)
sgt_timing_setup
set block [ord::get_db_block]

# ===============================================================
# SRAM clock pins
# ===============================================================
# The SRAM clock pins leave the net before the tree is built and join it again afterwards, ahead of their
# registers. Left on, they get a macro tree of their own that clocks them far from the registers.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clock_pins $pin
        $pin disconnect
    }
}

# ===============================================================
# Clock trees
# ===============================================================
# The trunk is estimated on M5, the layer it is routed on, and the skew bound keeps every port register
# within the port-skew window of the mean arrival.
set_wire_rc -clock -layer M5
clock_tree_synthesis -max_skew 25 -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

foreach clock {clk pclk} {
    set buffers 0
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        incr buffers [string match BUF* [[[$iterm getInst] getMaster] getName]]
    }
    if {$buffers == 0} {
        error "clock $clock has no tree"
    }
}

# ===============================================================
# SRAM clock taps
# ===============================================================
set ::clock_tree_built 1
read_sdc $::env(SGT_SDC)
estimate_parasitics -placement

# Whether a clock net is fed from the clk port through buffers alone, and not behind a clock gate.
proc sgt_free_running {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return [expr {[llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

# Buffered tree nets of clk, with the arrival at their driver's output and its place.
set taps {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![sgt_free_running $net]} {
        continue
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    lappend taps [list $net [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $x $y]
}

# Each SRAM gets a buffer of its own on a free-running tree net. Of the nets within reach, those whose arrival
# with the buffer comes nearest the aim are tried in turn, with the buffer at the net's driver, halfway or at
# the SRAM pin, until the pin leads its registers by sram_lead. The fakeram hold window is 50 ps at every
# corner, and the specification allows leads of 60 to 100 ps, so the aim sits in the middle of that window.
set sram_lead       75
set lead_tolerance  5
set tap_buffer      BUFx6f_ASAP7_75t_L
set tap_delay       30
set tap_wire_delay  0.4
set tap_reach       {150.0 400.0}
set tap_tries       24
set dbu [$block getDbUnitsPerMicron]
foreach pin $sram_clock_pins {
    set sram [[$pin getInst] getName]
    set registers [sgt_driver_arrival $sram]
    set aim [expr {$registers - $sram_lead}]
    lassign [$pin getAvgXY] found pin_x pin_y

    # Nets near the SRAM come first. Where the tree arrives there too late for the lead, as at the west end,
    # nets further up the tree are tried.
    set buffer ""
    set best ""
    foreach reach $tap_reach {
        set candidates {}
        foreach tap $taps {
            lassign $tap net arrival x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            if {$distance <= $reach} {
                lappend candidates [list [expr {abs($arrival + $tap_delay + $tap_wire_delay * $distance - $aim)}] $net $x $y]
            }
        }
        if {![llength $candidates]} {
            continue
        }
        set candidates [lsort -real -index 0 $candidates]

        if {$buffer eq ""} {
            $pin connect [lindex $candidates 0 1]
            set buffer [insert_buffer -buffer_cell $tap_buffer -load_pins [get_pins $sram/clk] \
                -buffer_name sram_clock_tap -net_name sram_clock_tap]
            set buffer [$block findInst [get_full_name $buffer]]
            set input [$buffer findITerm A]
        }
        foreach candidate [lrange $candidates 0 [expr {$tap_tries - 1}]] {
            lassign $candidate miss net x y
            $input disconnect
            $input connect $net
            foreach share {0.0 0.5 1.0} {
                set place [list [expr {round($x + $share * ($pin_x - $x))}] [expr {round($y + $share * ($pin_y - $y))}]]
                $buffer setLocation {*}$place
                estimate_parasitics -placement
                set lead [expr {$registers - [get_property [get_pins $sram/clk] arrival_max_rise]}]
                if {$best eq "" || abs($lead - $sram_lead) < abs([lindex $best 0] - $sram_lead)} {
                    set best [list $lead $net $place]
                }
            }
            if {abs([lindex $best 0] - $sram_lead) <= $lead_tolerance} {
                break
            }
        }
        if {abs([lindex $best 0] - $sram_lead) <= $lead_tolerance} {
            break
        }
    }
    if {$best eq ""} {
        error "no free-running clock net within [lindex $tap_reach end] um of $sram"
    }
    lassign $best lead net place
    $input disconnect
    $input connect $net
    $buffer setLocation {*}$place
    puts [format "sram clock tap %s lead %.1f ps" [string map {\\ ""} $sram] $lead]
}

# ===============================================================
# Port registers
# ===============================================================
# The port budgets count from the mean clock arrival at the port registers, and sign-off holds each of them
# within 5% of the period of that mean. The tree builder bounds the skew only on its own estimate, and the
# projector's 17 port registers on one branch came out 62 ps late, here and in sign-off alike. A port
# register further than port_spread from the mean joins the nearest tree net whose registers arrive within
# port_aim of the mean, and the repair below prices the new arrival. A register behind a clock gate stays.
set port_spread 25.0
set port_aim    8.0
set port_tries  12

proc sgt_port_registers {} {
    set block [ord::get_db_block]
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(rst_n|presetn|scan_)} [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set registers [dict create]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
        set name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst ne "NULL" && [sgt_is_flop $inst] && [sgt_clock_root [$inst findITerm CLK]] eq "clk"} {
            dict set registers [$inst getName] $inst
        }
    }
    return [dict values $registers]
}

proc sgt_clock_arrival {inst} {
    get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise
}

estimate_parasitics -placement
set port_registers [sgt_port_registers]
set arrivals {}
foreach inst $port_registers {
    lappend arrivals [sgt_clock_arrival $inst]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "port registers %d, mean clock arrival %.1f ps" [llength $port_registers] $mean]

# Tree nets that clock registers, with the arrival at their first register.
set leaves {}
foreach tap $taps {
    lassign $tap net arrival x y
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [sgt_is_flop [$iterm getInst]]} {
            lappend leaves [list $net [sgt_clock_arrival [$iterm getInst]] $x $y]
            break
        }
    }
}

foreach inst $port_registers arrival $arrivals {
    if {abs($arrival - $mean) <= $port_spread} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    if {![sgt_free_running $old_net]} {
        puts [format "port register %s at %+.1f ps is behind a clock gate and stays" [$inst getName] [expr {$arrival - $mean}]]
        continue
    }
    lassign [$inst getLocation] register_x register_y
    set candidates {}
    foreach leaf $leaves {
        lassign $leaf net leaf_arrival x y
        if {$net ne $old_net && abs($leaf_arrival - $mean) <= $port_aim} {
            lappend candidates [list [expr {abs($x - $register_x) + abs($y - $register_y)}] $net]
        }
    }
    set best [list $arrival $old_net]
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$port_tries - 1}]] {
        $clock_pin disconnect
        $clock_pin connect [lindex $candidate 1]
        estimate_parasitics -placement
        set new_arrival [sgt_clock_arrival $inst]
        if {abs($new_arrival - $mean) < abs([lindex $best 0] - $mean)} {
            set best [list $new_arrival [lindex $candidate 1]]
        }
        if {abs($new_arrival - $mean) <= $port_aim} {
            break
        }
    }
    $clock_pin disconnect
    $clock_pin connect [lindex $best 1]
    puts [format "port register %s: %+.1f ps to %+.1f ps on %s" [$inst getName] [expr {$arrival - $mean}] \
        [expr {[lindex $best 0] - $mean}] [[lindex $best 1] getName]]
}

# ===============================================================
# Scan outputs
# ===============================================================
# Port buffering passes over the scan outputs, which case analysis holds at 0 in the functional mode, so each
# gets its buffer here, at its pin.
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name scan_out_buffer -net_name scan_out_buffer
}

# ===============================================================
# Repair after the tree
# ===============================================================
# SLVT and the delay cells are free from here on.
unset_dont_use {*_ASAP7_75t_SL HB*}
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement -disallow_one_site_gaps
check_placement -disallow_one_site_gaps

# ===============================================================
# Reports
# ===============================================================
estimate_parasitics -placement
report_clock_skew
sgt_report_corners
report_tns -max -digits 1
report_design_area

sgt_write_sram_leads $out/sram_clock.tsv

write_db  $out/cts.odb
write_def $out/cts.def
