# ==========================================================================
# image.tcl    Picture of the placed layout
# ==========================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/place/$design.def

# Cells, macros, pins and the M7 straps; the rails and the lower straps would hide the rows
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 800 {*}$hidden $::env(IMAGE)
