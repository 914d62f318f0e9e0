# Placed layout with the macros and the spare clusters picked out

source flow/common.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "detail_place"}]
set layout [expr {[info exists ::env(SPARE_PICTURE_DEF)] ? $::env(SPARE_PICTURE_DEF) : "$flow_dir/$stage.def"}]
read_lefs
read_def $layout

# Highlights need the viewer's selection, which only runs with the GUI started
if {![gui::enabled]} {
    error "the spare picture needs the viewer started with its GUI"
}

# Spares and their tie cells in magenta, macros in green
set spares [select -type Inst -name "spare_*" -highlight 3]
if {$spares == 0} {
    error "no spare cells in $layout"
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        gui::highlight_inst [$inst getName] 5
    }
}
gui::clear_selections
puts "picture: $spares spare and tie cells highlighted"

# Spares that a metal-only change list uses, in red over the magenta
if {[info exists ::env(SPARE_CHANGES)] && $::env(SPARE_CHANGES) ne ""} {
    set used {}
    set handle [open $::env(SPARE_CHANGES)]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
        if {![llength $words]} {
            continue
        }
        if {[llength $words] != 4} {
            error "$::env(SPARE_CHANGES):$number: not 'instance pin net implements': $line"
        }
        set name [lindex $words 0]
        if {[regexp {^spare_[a-z]+[0-9]+_[a-z0-9]+_[0-9]+$} $name] && ![regexp {_tie_[0-9]+$} $name]} {
            dict set used $name 1
        }
    }
    close $handle
    foreach name [dict keys $used] {
        if {[$block findInst $name] eq "NULL"} {
            error "$::env(SPARE_CHANGES) uses $name, which $layout lacks"
        }
        gui::highlight_inst $name 4
    }
    puts "picture: [dict size $used] used spares highlighted"
}

# Standard cells as outlines only, without layers, wires, tap cells or names
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

set die [$block getDieArea]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
set picture [expr {[info exists ::env(SPARE_PICTURE_FILE)] ? $::env(SPARE_PICTURE_FILE) : "$flow_dir/spare_cells.png"}]
file delete $picture
save_image -width $width \
    -area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \
    $picture

# A picture that cannot be written gives only a warning
if {![file exists $picture]} {
    error "no picture written to $picture"
}
