# ---------------------------------------------------------------
# picture.tcl  picture of the placed design
# ---------------------------------------------------------------
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x256.lef
read_def $::env(SGT_DEF)

# The cells are below a pixel at this scale, so the picture shows their density, with the macros and pins.
set options {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
}
foreach control {Nets/Power Nets/Ground Misc/Instances/names} {
    lappend options -display_option [list $control false]
}
lappend options -display_option [list {Heat Maps/Placement Density} true]
save_image -width 1600 {*}$options $::env(SGT_IMAGE)
