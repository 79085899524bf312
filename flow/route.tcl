# ---------------------------------------------------------------
# route.tcl  global route, repair and detailed route
# ---------------------------------------------------------------
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
set out $::env(SGT_STAGE_DIR)

sgt_read_corner_libs
read_db $::env(SGT_CTS_DB)
set ::clock_tree_built 1
sgt_timing_setup
unset_dont_use {*_ASAP7_75t_SL HB*}

# ===============================================================
# Global route
# ===============================================================
set_routing_layers -signal $sgt_signal_layers -clock $sgt_clock_layers
global_route -congestion_report_file $out/congestion.rpt -guide_file $out/route.guide -verbose
report_worst_slack -max -digits 1

# ===============================================================
# Repair at global-route parasitics
# ===============================================================
# The repair passes over nets behind a constant, and scan_en is held by case analysis in both modes, so
# its buffer tree is repaired for slew with scan_en free.
proc sgt_repair_electrical {} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
}

global_route -start_incremental
estimate_parasitics -global_routing
sgt_repair_electrical
repair_timing -setup -setup_margin 20

# Rebuffering by the setup repair can leave a net just under the slew limit, which the 5% derate of sign-off
# then breaks: repair the slews again with the same margin.
sgt_repair_electrical
repair_timing -hold -hold_margin 10
detailed_placement -disallow_one_site_gaps
check_placement -disallow_one_site_gaps
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt

estimate_parasitics -global_routing
sgt_report_corners
report_tns -max -digits 1
report_design_area
write_db $out/global_route.odb

# ===============================================================
# Detailed route
# ===============================================================
detailed_route -output_drc $out/drc_first.rpt -droute_end_iter 64 -verbose 1

# ===============================================================
# Electrical repair on extracted wires
# ===============================================================
# A routed net can load its driver far beyond the estimate of global routing (one of 106 um read 183 ps of
# slew there and 334 ps extracted), so the slews are repaired once more on the extracted values, and only
# the nets that the repair changes are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route_first.spef
read_spef  $out/route_first.spef
report_check_types -max_slew -max_capacitance -violators

global_route -start_incremental
sgt_repair_electrical
detailed_placement -disallow_one_site_gaps
check_placement -disallow_one_site_gaps
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1

# ===============================================================
# Router markers at cell pins
# ===============================================================
# A marker that the router cannot clear beside a cell's pin (an end-of-line keep-out on M2 was seen) is
# opened by mirroring that cell in its row, which moves its pins and keeps its footprint, and by routing
# its nets and the marker's nets again.
set block [ord::get_db_block]

proc sgt_clear_markers {report_file} {
    global block
    set mirror {R0 MY MY R0 MX R180 R180 MX}
    for {set round 1} {$round <= 2} {incr round} {
        set listing [open $report_file]
        set report [read $listing]
        close $listing
        set nets {}
        set insts {}
        foreach {match kind name} [regexp -all -inline {(net|inst):(\S+)} $report] {
            set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
            if {$object eq "NULL"} {
                set name [string map {\\ {}} $name]
                set object [expr {$kind eq "net" ? [$block findNet $name] : [sgt_find_inst $name]}]
            }
            if {$kind eq "net"} {
                lappend nets $object
            } else {
                lappend insts $object
            }
        }
        if {$nets eq {} && $insts eq {}} {
            return
        }

        global_route -start_incremental
        foreach inst [lsort -unique $insts] {
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
                continue
            }
            $inst setLocationOrient [dict get $mirror [$inst getOrient]]
            puts "router markers: [$inst getName] mirrored to [$inst getOrient]"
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

sgt_clear_markers $out/drc.rpt

# Buffers of the repairs join the supply nets here.
global_connect

# ===============================================================
# Timing on extracted wires
# ===============================================================
# The timer takes the extracted values only through a SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
read_spef  $out/route.spef

# ===============================================================
# SRAM clock taps taken again on extracted wires
# ===============================================================
# The clock tree stage prices each tap wire from the placement, and a long one came out far faster once
# routed (245 um read 143 ps there and 57 ps extracted), which left 4 of the 18 leads outside 60 to 100 ps.
# With SGT_ROUTED_TAPS at 1, the taps outside the window are chosen again on the extracted wires, by tree
# net, size and place, and only their own nets are routed again. A moved tap's routed lead came out 30 ps
# off its estimate, so a second pass takes the taps again on the new wires. An SRAM clocked later leaves
# its reads less time, so a try that brings them under the setup slack that the design has at SS before is
# taken only where no other try reaches the window, and then the one that leaves them the most.
if {$::env(SGT_ROUTED_TAPS)} {
    set db             [ord::get_db]
    set tap_rules      $platform/rcx_patterns.rules
    set tap_layer_rc   $platform/setRC.tcl
    set tap_aim        80.0
    set tap_read_floor [sgt_worst_slack slow max]
    puts [format "sram clock taps: reads kept at %.1f ps of setup slack at SS or more where a try allows" \
        $tap_read_floor]
    for {set pass 1} {$pass <= 2} {incr pass} {
        global_route -start_incremental
        source [file dirname [info script]]/sram_taps.tcl
        global_route -end_incremental
        detailed_route -output_drc $out/drc_taps.rpt -droute_end_iter 64 -verbose 1
        sgt_clear_markers $out/drc_taps.rpt
        global_connect
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out/route.spef
        read_spef  $out/route.spef
        sgt_write_sram_leads $out/sram_clock_pass$pass.tsv
    }
}

# ===============================================================
# SRAM clock taps on extracted wires
# ===============================================================
# Repair and routing move the arrival at an SRAM clock pin by up to 30 ps from the tap search of the clock
# tree stage. A tap whose SRAM leads its registers by less than 60 ps or more than 100 ps takes the
# threshold flavour of its own size with the lead nearest 75 ps. The flavours share one layout, so the
# wires and the extracted values stay as they are.
set sram_lead   75
set lead_window {60.0 100.0}
foreach inst [[ord::get_db_block] getInsts] {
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
# Setup repair on extracted wires
# ===============================================================
# A tap taken again clocks its SRAM later, which leaves its reads less time than the repair at global
# routing gave them (lane 0's reads fell from +40.4 ps there to -10.5 ps in route run 8). The setup repair
# runs once more on the extracted values, after the last change of the taps, and only the nets that it
# changes are routed again. It sped up short paths too (hold at FF fell from +10.2 to -13.3 ps in route
# run 9), so hold is repaired after it.
global_route -start_incremental
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement -disallow_one_site_gaps
check_placement -disallow_one_site_gaps
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1
sgt_clear_markers $out/drc.rpt
global_connect
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
read_spef  $out/route.spef
puts [format "setup repair on extracted wires: setup at SS %.1f ps" [sgt_worst_slack slow max]]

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
