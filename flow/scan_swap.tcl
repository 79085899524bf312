# ---------------------------------------------------------------
# scan_swap.tcl  scan flip-flops and clock gate test enables
# ---------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ===============================================================
# Flip-flops
# ===============================================================
# SDFH has two pins more than DFFHQN, so each flip-flop is made anew under its own name with the same CLK, D and QN nets.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> size vt]} {
        continue
    }
    if {[sgt_is_sync_first_stage $inst]} {
        lappend skipped [$inst getName]
        continue
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $inst_name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flip-flops swapped to scan flip-flops"
puts "scan: [llength $skipped] synchronizer first stages left without scan"
global_connect

# ===============================================================
# Clock gates
# ===============================================================
# The test enable of each clock gate moves from its tie cell to scan_en.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    set old [$enable getNet]
    $enable disconnect
    $enable connect $scan_enable
    incr gates
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
}
puts "scan: $gates clock gates enabled by scan_en"
