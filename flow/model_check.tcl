# ---------------------------------------------------------------
# model_check.tcl  port arcs of the full design at one corner
# ---------------------------------------------------------------
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corner_libs.tcl
set out $::env(SGT_STAGE_DIR)
set corner $::env(SGT_CORNER)

sgt_read_one_corner $corner
read_db $::env(SGT_FINAL_DB)
set ::clock_tree_built 1

# ===============================================================
# Constraints
# ===============================================================
# A Liberty model cannot hold the max-delay bound on the reset ports and states the setup check behind it
# instead, so the bound is left out here too. Drivers and loads stay, for the slews at the ports.
set source [open $::env(SGT_SDC)]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^set_max_delay .*get_ports}]
if {[llength $lines] - [llength $kept] != 1} {
    error "expected one max-delay line on the reset ports in $::env(SGT_SDC)"
}
set sdc [open $out/check_$corner.sdc w]
puts $sdc [join $kept \n]
close $sdc
read_sdc $out/check_$corner.sdc
read_spef $::env(SGT_SPEF)

# Uncertainty is the top's
set_clock_uncertainty 0 [all_clocks]

# ===============================================================
# Port reports
# ===============================================================
# Ports launch and capture at the clock edge itself, with no reference pin, so no clock path is shared and
# the worst slack of a port is also its largest requirement. Each report is kept whole, headed by its port,
# for scripts/check_model.py to read the arcs from.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk}} {
        lappend data_inputs $port
    }
}

# The top derates the delay arcs of a model as cell delays and none of its checks, so setup and hold are
# read with the derates and clock to output without them.
set reports [open $::env(SGT_REPORTS) w]
set count 0
foreach {side ports} [list from $data_inputs to [all_outputs]] {
    if {$side eq "to"} {
        unset_timing_derate
    }
    foreach clock {clk pclk} {
        set_input_delay  0 -clock $clock $data_inputs
        set_output_delay 0 -clock $clock [all_outputs]
        foreach port $ports {
            foreach edge {rise fall} {
                foreach delay {max min} {
                    with_output_to_variable text [list report_checks -${edge}_${side} $port -path_delay $delay \
                        -path_group $clock -group_path_count 1 -endpoint_path_count 1 -format json]
                    puts $reports "## [get_full_name $port] $side $edge $delay $clock"
                    puts $reports $text
                    incr count
                }
            }
        }
    }
}
puts $reports "## end $count"
close $reports
