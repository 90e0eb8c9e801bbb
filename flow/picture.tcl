# Picture of a layout from its DEF, for the documents: cells, macros and pins, with the power grid hidden
source flow/libraries.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

set hidden {}
foreach control {"Nets/Power" "Nets/Ground" "Layers/M9" "Layers/M8" "Layers/M7" "Layers/M6"} {
    lappend hidden -display_option [list $control false]
}
save_image {*}$hidden -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
