# ---------------------------------------------------------------
# picture_routed.tcl  picture of the routed design
# ---------------------------------------------------------------
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x256.lef
read_def $::env(SGT_DEF)

# Signal wiring from M2 to M7 over the macro row; the supply mesh and the fill would hide it.
set options {}
foreach layer {M1 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
}
foreach control {Nets/Power Nets/Ground Misc/Instances/names {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $control false]
}
save_image -width 1200 {*}$options $::env(SGT_IMAGE)
