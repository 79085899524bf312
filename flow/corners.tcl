# ---------------------------------------------------------------
# corners.tcl  corner libraries and clock reports after placement
# ---------------------------------------------------------------

# Setup is repaired at SS and hold at SS and FF, so both corners are loaded in one session. The SRAM views are
# typical only and serve both corners.
proc sgt_read_corner_libs {} {
    global lib_dir
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach vt {R L SL} {
            foreach group [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                               OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib \
                               SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_$group
            }
        }
        read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
        read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
    }
}

# Worst slack of one corner, in ps: delay max for setup, min for hold; empty if nothing is timed.
proc sgt_worst_slack {corner delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc sgt_report_corners {} {
    foreach corner {slow fast} {
        foreach {side delay} {setup max hold min} {
            set worst [sgt_worst_slack $corner $delay]
            puts [format "corner %-4s %-5s worst slack %s" $corner $side \
                [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
        }
    }
}

# Mean clock arrival at the registers that drive an SRAM's inputs.
proc sgt_driver_arrival {sram} {
    set arrivals {}
    foreach start [get_fanin -to [get_pins $sram/*_in*] -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
            lappend arrivals [get_property $start arrival_max_rise]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Lead of every SRAM clock pin over the registers that drive it, at the slow corner, as a table.
proc sgt_write_sram_leads {file} {
    set table [open $file w]
    puts $table "sram\tpin_ps\tregisters_ps\tlead_ps"
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set sram [$inst getName]
        set mean [sgt_driver_arrival $sram]
        set arrival [get_property [get_pins $sram/clk] arrival_max_rise]
        puts $table [format "%s\t%.1f\t%.1f\t%.1f" [string map {\\ ""} $sram] $arrival $mean [expr {$mean - $arrival}]]
    }
    close $table
}
