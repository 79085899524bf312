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
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup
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
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1

# Buffers of the repairs join the supply nets here.
global_connect

write_db  $out/route.odb
write_def $out/route.def

# ===============================================================
# Timing on extracted wires
# ===============================================================
# The timer takes the extracted values only through a SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
read_spef  $out/route.spef
sgt_report_corners
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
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
foreach corner {slow fast} {
    foreach {side delay} {setup max hold min} {
        puts $facts "slack_${side}_$corner\t[sgt_worst_slack $corner $delay]"
    }
}
close $facts
