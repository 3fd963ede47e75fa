# Picture of a placed stage, read from its DEF

source flow/settings.tcl
set stage $env(PICTURE_STAGE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/$stage.def

# Cells and macros only; the supply straps would hide them
set hidden {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
foreach nets {Power Ground} {
    lappend hidden -display_option [list Nets/$nets false]
}
save_image -width 2400 {*}$hidden $build_dir/lahr_orb_placed_full.png
