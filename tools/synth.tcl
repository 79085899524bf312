# ---------------------------------------------------------------
# synth.tcl  gatesyn synthesis of sgt_top at the slow corner
# ---------------------------------------------------------------
# Arguments
lassign $argv result_dir threads sdc_file
set rtl_files [lrange $argv 3 end]

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef

# ===============================================================
# Libraries
# ===============================================================
# LVT and RVT at SS; SLVT is kept for repair in layout, and the SRAMs come last so the cells set the units.
foreach vt {L R} {
    foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                   OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib
                   SIMPLE_${vt}VT_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x256.lib

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x256.lef

# DFFHQx4 has no scan twin, and scan flip-flops are swapped in after the floorplan.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_thread_count $threads

# ===============================================================
# Register rules
# ===============================================================
# Registers keep their names and polarity, so the RTL and scan checks can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ===============================================================
# Design
# ===============================================================
# Array bits are named and open values taken as the sign-off's RTL reader does, so its register-by-register
# comparison finds a partner for every register.
read_rtl -top sgt_top -arrays bits -undefined yosys68 {*}$rtl_files

# Units are built where they stand but keep their borders, so every cell carries the name of its unit.
set_keep_hierarchy -in_place {sgt_field_in sgt_projector sgt_window sgt_candidates sgt_lane sgt_select
                              sgt_neighbor sgt_new_models sgt_moments sgt_sequencer sgt_field_out sgt_apb_regs}
link_design sgt_top

# Clock gates stay even where their enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $sdc_file

# ===============================================================
# Synthesis
# ===============================================================
synthesize -effort high -provable

report_results > $result_dir/results.txt
report_estimate -path_count 4 > $result_dir/estimate.txt
report_cell_usage -flat > $result_dir/cells.txt
report_checks -path_count 20 > $result_dir/paths.txt
write_netlist -flat -paths $result_dir/synth.v
