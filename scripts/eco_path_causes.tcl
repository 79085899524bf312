# ---------------------------------------------------------------
# eco_path_causes.tcl  worst setup paths at SS, stage by stage
# ---------------------------------------------------------------
set run_dir  $::env(SGT_CAUSES_RUN)
set out_file $::env(SGT_CAUSES_OUT)
set sdc_file [expr {[info exists ::env(SGT_CAUSES_SDC)] ? $::env(SGT_CAUSES_SDC) : "constraints/sgt_func.sdc"}]

# ===============================================================
# Design
# ===============================================================
# The library list is the sign-off's own. Its fixed SEQ libraries were written under the sign-off's build
# folder, so they are read from the copy beside the run.
set sign_off_script [open $run_dir/timing/SS/sta.tcl]
set script_text     [read $sign_off_script]
close $sign_off_script
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $script_text -> libraries]} {
    error "no library list in $run_dir/timing/SS/sta.tcl"
}
suppress_message STA 1212
foreach library $libraries {
    if {[regsub {^.*?/liberty/} $library $run_dir/liberty/ library]} {
        if {![file exists $library]} { error "fixed library $library is missing" }
    }
    read_liberty $library
}

read_db $run_dir/layout/final.odb

# The SPEF is read before the constraints and again after them, as the sign-off does: the port budgets
# ask for arrivals while the constraints are read, and the timer then keeps the nets' reduced models.
set spef $run_dir/parasitics/SS.spef
proc read_parasitics {spef} {
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    if {$divider eq ""} { error "no DIVIDER in $spef" }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}
read_parasitics $spef

set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1
read_parasitics $spef

set_cmd_units -time ps -capacitance fF

# ===============================================================
# Check against the sign-off
# ===============================================================
set output [open $out_file w]
puts $output "units\tps\tfF"

set failing {}
foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property $end slack] < 0} {
        lappend failing [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}
with_output_to_variable worst { report_worst_slack -max -digits 4 }
with_output_to_variable total_negative { report_tns -max -digits 4 }
set worst          [lindex $worst end]
set total_negative [lindex $total_negative end]
puts $output "check\t$worst\t[llength $failing]\t$total_negative"
puts "check: worst setup slack $worst ps, [llength $failing] endpoints below 0, TNS $total_negative ps"

# ===============================================================
# Paths to report
# ===============================================================
# A pair file names start and end of each path; an end file names endpoints alone; otherwise every endpoint
# under the slack limit is taken.
set pairs {}
if {[info exists ::env(SGT_CAUSES_PAIRS)]} {
    set listing [open $::env(SGT_CAUSES_PAIRS)]
    foreach line [split [read $listing] \n] {
        if {[llength [split $line \t]] == 2} { lappend pairs [split $line \t] }
    }
    close $listing
} elseif {[info exists ::env(SGT_CAUSES_ENDS)]} {
    set listing [open $::env(SGT_CAUSES_ENDS)]
    foreach line [split [read $listing] \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        set end [lindex [find_timing_paths -path_delay max -to [get_pins $line] -group_path_count 1 -endpoint_path_count 1] 0]
        if {$end eq ""} { error "no setup path ends at $line" }
        lappend pairs [list [get_full_name [get_property $end startpoint]] $line]
    }
    close $listing
} else {
    set limit $::env(SGT_CAUSES_SLACK)
    foreach end [find_timing_paths -path_delay max -slack_max $limit -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
        if {[get_property $end slack] < $limit} {
            lappend pairs [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
}
if {![llength $pairs]} { error "no path to report" }

# ===============================================================
# Stages of each path
# ===============================================================
set scene       [sta::cmd_scene]
set report_file $out_file.path.rpt
set pin_line   {^\s*(-?[0-9.]+\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$}
set label_line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S.*?)\s*$}

proc net_caps {name scene} {
    set net [[get_pins $name] net]
    if {$net eq "NULL"} { return [list "" 0 0] }
    list [get_full_name $net] [expr {[$net pin_capacitance $scene max] * 1e15}] [expr {[$net wire_capacitance $scene max] * 1e15}]
}

foreach pair $pairs {
    lassign $pair start_name end_name
    set start [get_pins $start_name]
    set end   [get_pins $end_name]
    if {$start eq "" || $end eq ""} { error "no pin $start_name or $end_name" }
    report_checks -path_delay max -from $start -to $end -format full_clock_expanded -fields {input_pin cap} -digits 4 > $report_file
    set report [open $report_file]
    set text   [read $report]
    close $report

    set start_instance [get_full_name [$start instance]]
    set end_instance   [get_full_name [$end instance]]
    set section launch
    set points {}
    set launch_edge ""
    set capture_edge ""
    set launch_clock ""
    set capture_clock ""
    set uncertainty 0
    set reconvergence 0
    set setup 0
    set arrival ""
    set required ""
    set slack ""
    foreach line [split $text \n] {
        if {[regexp $pin_line $line -> cap increment time pin master]} {
            set instance [file dirname $pin]
            if {$section eq "launch"} {
                if {$launch_clock eq "" && $instance eq $start_instance} { set launch_clock $time }
                if {$launch_clock ne ""} { lappend points [list $pin $master [string trim $cap] $increment $time] }
            } elseif {$section eq "capture" && $instance eq $end_instance} {
                set capture_clock [expr {$time - $capture_edge}]
            }
        } elseif {[regexp $label_line $line -> increment time label]} {
            switch -glob -- $label {
                "clock * edge)" {
                    if {$section eq "launch" && $launch_edge eq ""} { set launch_edge $time } else { set capture_edge $time }
                }
                "clock uncertainty"             { set uncertainty [expr {-$increment}] }
                "clock reconvergence pessimism" { set reconvergence $increment }
                "library setup time"            { set setup [expr {-$increment}] }
                "output external delay"         { set setup [expr {-$increment}] }
                "max_delay"                     { set capture_edge $increment; set capture_clock 0 }
            }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
            if {$arrival eq ""} { set arrival $time; set section capture }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> time]} {
            set required $time
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> time]} {
            set slack $time
            break
        }
    }
    if {$slack eq "" || $launch_clock eq "" || ![llength $points]} {
        error "cannot read the path from $start_name to $end_name:\n$text"
    }

    # Launch times are kept from the clock edge, so that both designs compare at the same edge.
    set figures [list $slack $arrival $required $launch_edge [expr {$launch_clock - $launch_edge}] $capture_edge \
                     $capture_clock $uncertainty $reconvergence $setup]
    puts $output [join [concat path $end_name $start_name [lmap figure $figures { format %.4f $figure }]] \t]

    # A stage runs from an input (or the launching clock pin) to the output of the same instance, and its wire
    # is the net from that output to the next input on the path.
    set index 0
    for {set at 0} {$at < [llength $points] - 1} {incr at} {
        lassign [lindex $points $at] pin_in master
        lassign [lindex $points $at+1] pin_out master_out cap cell_delay
        if {[file dirname $pin_in] ne [file dirname $pin_out]} continue
        # An adder's sum output follows its carry output inside the cell, and that arc is the next stage.
        set next [lindex $points $at+2]
        set wire_delay 0
        if {$next ne "" && [file dirname [lindex $next 0]] ne [file dirname $pin_out]} { set wire_delay [lindex $next 3] }
        lassign [net_caps $pin_out $scene] net pin_cap wire_cap
        puts $output [join [list stage $end_name [incr index] [file dirname $pin_out] $master_out [file tail $pin_in] \
            [file tail $pin_out] $cell_delay $net $wire_delay [lindex $next 0] $cap [format %.4f $pin_cap] \
            [format %.4f $wire_cap]] \t]
    }
}
close $output
file delete $report_file
puts "wrote [llength $pairs] paths to $out_file"
