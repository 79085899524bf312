# ---------------------------------------------------------------
# late_start.tcl  frozen layout timed on frozen and late RC
# ---------------------------------------------------------------
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
set out  $::env(SGT_STAGE_DIR)
set late $::env(SGT_LATE_DIR)

sgt_read_corner_libs
read_db $::env(SGT_FINAL_DB)
set ::clock_tree_built 1
sgt_timing_setup
set block [ord::get_db_block]

# ===============================================================
# Banned instances
# ===============================================================
set listing [open $late/banned.tsv]
gets $listing
set banned {}
while {[gets $listing line] >= 0} {
    dict set banned [lindex [split $line \t] 0] 1
}
close $listing

set table [open $out/banned_instances.tsv w]
puts $table "instance\tcell\tdriven_net"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $banned $master]} {
        continue
    }
    set driven -
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set driven [[$iterm getNet] getName]
            break
        }
    }
    puts $table "[$inst getName]\t$master\t$driven"
}
close $table

# ===============================================================
# Layer RC
# ===============================================================
# Only estimates use these values, and the timing below rests on extraction alone.
puts "layer RC of the platform"
report_layer_rc
source $late/layer_rc.tcl
puts "layer RC of the late release"
report_layer_rc

# ===============================================================
# Timing on both extractions
# ===============================================================
# The late rules are timed first, and their worst endpoints are then looked up on the frozen rules. Each SPEF
# holds every routed net, so reading the second replaces all values of the first.
proc sgt_endpoint_slack {pin corner delay} {
    set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# Slew and capacitance misses with scan_en free, as the route stage counts them
proc sgt_electrical_misses {file} {
    unset_case_analysis [get_ports scan_en]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set_case_analysis [expr {$::env(SGT_MODE) eq "shift"}] [get_ports scan_en]
    set listing [open $file]
    set misses [regexp -all {VIOLATED} [read $listing]]
    close $listing
    return $misses
}

set figures [open $out/figures.tsv w]
puts $figures "rc\tcorner\tside\tworst_ps\ttns_ps\tfailing_endpoints"
set worst_endpoints {}
foreach {rc rules} [list late $late/rcx_late.rules frozen $platform/rcx_patterns.rules] {
    extract_parasitics -ext_model_file $rules
    write_spef $out/$rc.spef
    read_spef  $out/$rc.spef
    file delete $out/$rc.spef

    foreach corner {slow fast} {
        foreach {side delay} {setup max hold min} {
            set worst [sgt_worst_slack $corner $delay]
            set tns 0.0
            set failing 0
            foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max 0] {
                set tns [expr {$tns + [get_property $path slack]}]
                incr failing
            }
            puts $figures [format "%s\t%s\t%s\t%.1f\t%.1f\t%d" $rc $corner $side $worst $tns $failing]
            puts [format "%-6s corner %-4s %-5s worst %.1f ps, tns %.1f ps, %d failing endpoints" \
                $rc $corner $side $worst $tns $failing]
        }
    }

    set misses [sgt_electrical_misses $out/electrical_$rc.rpt]
    puts "$rc electrical misses $misses"
    puts $figures "$rc\t-\telectrical\t-\t-\t$misses"

    # Worst endpoints of the late rules: setup at SS, hold at FF
    foreach {side delay corner} {setup max slow hold min fast} {
        if {$rc eq "late"} {
            dict set worst_endpoints $side {}
            set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 20 \
                           -endpoint_path_count 1 -sort_by_slack]
            foreach path [lrange $paths 0 19] {
                set entry [list [get_property $path endpoint] [get_property $path startpoint] [get_property $path slack]]
                dict lappend worst_endpoints $side $entry
            }
            continue
        }
        set table [open $out/${side}_endpoints.tsv w]
        puts $table "late_ps\tfrozen_ps\tchange_ps\tstart\tend"
        foreach entry [dict get $worst_endpoints $side] {
            lassign $entry end start late_slack
            set frozen_slack [sgt_endpoint_slack $end $corner $delay]
            if {$frozen_slack eq ""} {
                error "no $side path to [get_full_name $end] on the frozen rules"
            }
            set change [expr {$late_slack - $frozen_slack}]
            puts $table [format "%.1f\t%.1f\t%.1f\t%s\t%s" $late_slack $frozen_slack $change \
                [get_full_name $start] [get_full_name $end]]
        }
        close $table
    }
}
close $figures
