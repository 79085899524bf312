# ---------------------------------------------------------------
# common.tcl  kit views and settings for the layout stages
# ---------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM
set lef_dir    $platform/lef

set_thread_count $::env(SGT_THREADS)

# ===============================================================
# Views
# ===============================================================
proc sgt_read_lefs {} {
    global lef_dir
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $::env(SGT_KIT_DIR)/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeram_256x128.lef
    read_lef $lef_dir/fakeram7_256x256.lef
}

# Slow corner only until the clock tree; the SRAMs come last so the cells set the units.
proc sgt_read_libs {} {
    global lib_dir
    foreach vt {R L SL} {
        foreach group [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                           OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib \
                           SIMPLE_${vt}VT_SS_nldm_211120.lib.gz] {
            read_liberty $lib_dir/asap7sc7p5t_$group
        }
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeram7_256x256.lib
}

proc sgt_timing_setup {} {
    global platform sgt_dont_use
    read_sdc $::env(SGT_SDC)
    source $platform/setRC.tcl
    set_dont_use $sgt_dont_use
}

# ===============================================================
# Names
# ===============================================================
# Flat names carry brackets, so instances are found by exact name and never by pattern.
proc sgt_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance named $name"
    }
    return $inst
}

# ===============================================================
# Scan
# ===============================================================
# The clock port behind a pin, through buffers, inverters and clock gates; empty if none.
proc sgt_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        set through [expr {[string match ICG* $master] ? "CLK" : "A"}]
        if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm $through] getNet]
    }
    return ""
}

proc sgt_is_flop {inst} {
    regexp {^(DFFHQN|SDFH|DFFASRHQN)x} [[$inst getMaster] getName]
}

# A synchronizer's first stage: the logic cone of its D pin starts at a flip-flop of another clock or at an
# asynchronous port, and not at the flip-flop itself.
proc sgt_is_sync_first_stage {inst} {
    global sgt_async_ports
    set clock [sgt_clock_root [$inst findITerm CLK]]
    set pending [list [[$inst findITerm D] getNet]]
    set seen {}
    set foreign 0
    while {[llength $pending] && [llength $seen] < 64} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $sgt_async_ports} {
                set foreign 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {$driver eq $inst} {
                return 0
            }
            if {[sgt_is_flop $driver]} {
                if {[sgt_clock_root [$driver findITerm CLK]] ne $clock} {
                    set foreign 1
                }
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return $foreign
}
