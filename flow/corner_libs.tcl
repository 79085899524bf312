# ---------------------------------------------------------------
# corner_libs.tcl  Liberty views of one corner for hand-off sessions
# ---------------------------------------------------------------

# One corner a session: with several loaded, a timing model of the fast corner takes the slow clock-to-output.
# The SRAM views are typical only and serve every corner.
proc sgt_read_one_corner {tag} {
    global lib_dir
    if {$tag ni {SS TT FF}} {
        error "unknown corner $tag"
    }
    foreach vt {R L SL} {
        foreach group [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                           OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib \
                           SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
            read_liberty $lib_dir/asap7sc7p5t_$group
        }
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeram7_256x256.lib
}
