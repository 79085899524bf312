# ---------------------------------------------------------------
# scan_stitch.tcl  scan chains stitched by location
# ---------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set dbu   [$block getDbUnitsPerMicron]

# ===============================================================
# Scan flip-flops by clock
# ===============================================================
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [sgt_clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
        error "scan flip-flop [$inst getName] has no clock of its own domain"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $x $y $inst]
}

# ===============================================================
# Chain order
# ===============================================================
# Each chain takes a horizontal strip holding an equal share of its domain's flip-flops, runs east through the
# strip's lower half and back west through its upper half, so that both of its ends lie at the west ports.
proc sgt_chain_orders {flops chains} {
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$count * $chain / $chains}]
        set last  [expr {$count * ($chain + 1) / $chains - 1}]
        set strip [lrange $flops $first $last]
        set middle [expr {[llength $strip] / 2}]
        set order {}
        foreach flop [lsort -integer -increasing -index 0 [lrange $strip 0 [expr {$middle - 1}]]] {
            lappend order [lindex $flop 2]
        }
        foreach flop [lsort -integer -decreasing -index 0 [lrange $strip $middle end]] {
            lappend order [lindex $flop 2]
        }
        lappend orders $order
    }
    return $orders
}

set chains [concat \
    [sgt_chain_orders [dict get $domains clk] $sgt_scan_clk_chains] \
    [sgt_chain_orders [dict get $domains pclk] [expr {$sgt_scan_chains - $sgt_scan_clk_chains}]]]

# ===============================================================
# Stitching
# ===============================================================
set and_master [$db findMaster $sgt_scan_and_cell]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    if {![llength $order]} {
        error "scan chain $chain has no flip-flop"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[llength [$block getNets]]"]
            $output connect $previous
        }
    }

    # The scan output is the last QN gated by scan_en, so it stays low in functional mode.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    $scan_out connect $gated

    # The gate goes beside the scan output pin and is legalized with the rest.
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    set core_box [$block getCoreArea]
    $gate setLocation [expr {[$core_box xMin] + 2 * $dbu}] [$pin_box yMin]
    $gate setPlacementStatus PLACED

    puts "scan: chain $chain has [llength $order] flip-flops"
}
global_connect
