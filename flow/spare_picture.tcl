# Placed layout with the macros and the spare clusters picked out

source flow/common.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "detail_place"}]
read_lefs
read_def $flow_dir/$stage.def

# Highlights need the viewer's selection, which only runs with the GUI started
if {![gui::enabled]} {
    error "the spare picture needs the viewer started with its GUI"
}

# Spares and their tie cells in magenta, macros in green
set spares [select -type Inst -name "spare_*" -highlight 3]
if {$spares == 0} {
    error "no spare cells in $flow_dir/$stage.def"
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        gui::highlight_inst [$inst getName] 5
    }
}
gui::clear_selections
puts "picture: $spares spare and tie cells highlighted"

# Standard cells as outlines only, without layers, wires, tap cells or names
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

set die [$block getDieArea]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
set picture $flow_dir/spare_cells.png
file delete $picture
save_image -width $width \
    -area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \
    $picture

# A picture that cannot be written gives only a warning
if {![file exists $picture]} {
    error "no picture written to $picture"
}
