# ---------------------------------------------------------------
# finish.tcl  fill, supply connections and the final layout
# ---------------------------------------------------------------
source [file dirname [info script]]/common.tcl
set out $::env(SGT_STAGE_DIR)

read_db $::env(SGT_ROUTE_DB)
set block [ord::get_db_block]

# ===============================================================
# Fill
# ===============================================================
# Gaps are filled with decap cells, the two-site filler and the three-site tap with filler, so the one-site
# filler, which the late kit release bars, is never needed: placement leaves no gap of one site. Each
# threshold's own fill cells keep its implant layer whole.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                  DECAPx1_ASAP7_75t_* TAPCELL_WITH_FILLER_ASAP7_75t_* FILLER_ASAP7_75t_*}
check_placement

# ===============================================================
# Supply connections
# ===============================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are on no net"
}

# ===============================================================
# Final layout
# ===============================================================
write_db  $out/final.odb
write_def $out/final.def
