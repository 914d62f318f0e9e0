# Layout picture of a stage, from its DEF

source flow/common.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "detail_place"}]
read_lefs
read_def $flow_dir/$stage.def

# The upper supply straps would hide the cells
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width \
    -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    $flow_dir/[string map {detail_place place} $stage].png
