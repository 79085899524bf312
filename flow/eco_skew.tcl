# ---------------------------------------------------------------
# eco_skew.tcl  later clocks for capture registers short of setup
# ---------------------------------------------------------------
# Sourced by eco_route.tcl inside an incremental global route, on extracted wires. A register that misses
# setup at SS gets a clock buffer of its own on its clock pin where the paths it launches and the hold at its
# inputs can spare the delay. Port registers keep their clock, since the port budgets count from the mean
# arrival at them. The new buffer and its net carry no extracted wire until the next extraction, and the
# buffer stands on its register's place until the legalization.

# ===============================================================
# Port registers
# ===============================================================
set port_pins {}
foreach port [all_inputs -no_clocks] {
    if {![regexp {^(rst_n|presetn|scan_)} [get_full_name $port]]} {
        lappend port_pins {*}[get_fanout -from $port -endpoints_only -flat]
    }
}
foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
        lappend port_pins {*}[get_fanin -to $port -startpoints_only -flat]
    }
}
set port_registers [dict create]
foreach pin $port_pins {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

# ===============================================================
# Helpers
# ===============================================================
proc eco_skew_slack {cell side pins} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==$pins"] {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The setup slack of the paths a register launches, and the hold slack at its data inputs.
proc eco_skew_room {cell} {
    list [eco_skew_slack $cell max output] [eco_skew_slack $cell min input]
}

# ===============================================================
# Clock buffers
# ===============================================================
set skew_cells   {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R}
set skew_margin  $sgt_eco_skew_margin
set skewed       0
set declined     0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $sgt_eco_skew_count \
                  -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set end [get_property $path endpoint]
    set cell [get_cells -of_objects $end]
    set name [get_full_name $cell]
    set inst [sgt_find_inst $name]
    if {$inst eq "NULL" || ![sgt_is_flop $inst] || [dict exists $port_registers $name]
        || [get_full_name $end] ne "$name/D" || [sgt_clock_root [$inst findITerm CLK]] ne "clk"} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set clock_driver [[$clock_pin getNet] getFirstOutput]
    if {$clock_driver eq "NULL" || [string match "eco_skew*" [[$clock_driver getInst] getName]]} {
        continue
    }
    set need [expr {$skew_margin - [get_property $path slack]}]
    lassign [eco_skew_room $cell] launch_before hold_before
    if {$launch_before - $skew_margin < 5.0 || $hold_before - $sgt_eco_hold_margin < 5.0} {
        incr declined
        continue
    }

    # Each buffer is tried from the fastest; the slowest one that the launched paths and the hold can
    # spare stays, and none stays where even the fastest costs too much.
    set old_net [$clock_pin getNet]
    set buffer [insert_buffer -buffer_cell [lindex $skew_cells 0] -load_pins [get_pins $name/CLK] \
        -buffer_name eco_skew -net_name eco_skew]
    set buffer [sgt_find_inst [get_full_name $buffer]]
    $buffer setLocation {*}[$inst getLocation]
    set kept ""
    foreach master $skew_cells {
        replace_cell [get_cells [$buffer getName]] $master
        lassign [eco_skew_room $cell] launch hold
        set setup [get_property [get_pins $name/D] slack_max]
        if {$launch < $skew_margin || $hold < $sgt_eco_hold_margin} {
            break
        }
        set kept [list $master $setup $launch $hold]
        if {$setup >= $skew_margin} {
            break
        }
    }
    if {$kept eq ""} {
        set new_net [$clock_pin getNet]
        $clock_pin disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
        $clock_pin connect $old_net
        incr declined
        continue
    }
    replace_cell [get_cells [$buffer getName]] [lindex $kept 0]
    incr skewed
    puts [format "clock skew %s: %s, setup %.1f to %.1f ps, launched paths %.1f to %.1f ps, hold %.1f to %.1f ps" \
        [string map {\\ ""} $name] [lindex $kept 0] [expr {$skew_margin - $need}] [lindex $kept 1] \
        $launch_before [lindex $kept 2] $hold_before [lindex $kept 3]]
}
puts "clock skew: $skewed registers took a clock buffer, $declined could not spare one"
