# Threshold voltage recovery on the routed database
# ASAP7's R, L and SL flavours of a cell share one footprint and pin shapes, so a cell moves one
# flavour up (SL to L, L to R) without new routing. A swap stands only where every path through
# the cell keeps VT_SETUP_FLOOR at SS. Spares, ties, the clock network and the scan_en tree keep
# their cells, and so do the paths between the ports and their registers.

source flow/common.tcl
load_clocked_stage clock_trim
read_spef $flow_dir/eco.spef

set block [ord::get_db_block]
set reports $flow_dir/reports
set floor $::env(VT_SETUP_FLOOR)

# Cells reached from a port through buffers and, for the clocks, gates
proc cells_behind {port through_gates} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $found [$inst getName]]} continue
            set gate [string match ICG* [[$inst getMaster] getName]]
            if {![buffer_like $inst] && !($through_gates && $gate)} continue
            if {$gate && [[$iterm getMTerm] getName] ne "CLK"} continue
            dict set found [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    dict keys $found
}

set excluded {}
foreach name [concat [cells_behind core_clk 1] [cells_behind cfg_clk 1] [cells_behind scan_en 0]] {
    dict set excluded $name 1
}
set clock_and_scan [dict size $excluded]

# Port paths
# A path between a port and its register is timed at the top against the hand-off views, so its
# slack is the top's budget and not the block's to spend. In release 3.2 this stage took the scan
# ports' bound in the views from 140 to 53 ps and the data inputs' from 101 to 47 ps. The cells
# from each input to the registers it reaches, and from each output back to the registers that
# drive it, the registers included, keep their flavour.
proc boundary_cells {bterm} {
    set found {}
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $found [$inst getName]] || [[$inst getMaster] isBlock]} continue
            dict set found [$inst getName] 1
            if {[is_flop $inst]} continue
            foreach next [$inst getITerms] {
                if {[$next getSigType] ne "SIGNAL"} continue
                if {$input ? [$next isOutputSignal] : [$next isInputSignal]} {
                    lappend nets [$next getNet]
                }
            }
        }
    }
    dict keys $found
}

set port_cells 0
set clocks_and_enable {core_clk cfg_clk scan_en}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clocks_and_enable} continue
    foreach name [boundary_cells $bterm] {
        if {![dict exists $excluded $name]} {
            dict set excluded $name 1
            incr port_cells
        }
    }
}

# The next flavour up, or nothing for an RVT cell
proc slower_master {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem vt]} {
        return ""
    }
    set next [[ord::get_db] findMaster $stem[dict get {SL L L R} $vt]]
    expr {$next eq "NULL" ? "" : $next}
}

# Worst setup slack of the paths through or into a cell, in the constraints' unit (ps)
proc cell_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] ni {input output}} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc vt_counts {} {
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
            dict incr counts $vt
        }
    }
    return $counts
}

set summary [open $reports/vt_swap.rpt w]
puts $summary "# threshold voltage recovery at SS with the stage's extraction, floor $floor ps"
puts $summary "before: [vt_counts], setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
 hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
puts $summary "left out: $clock_and_scan cells of the clock network and the scan_en tree, $port_cells on port paths, spares, ties and dont_touch cells"

# Passes
# Cells go in order of slack, most first. A swap that takes its cell's paths under the floor is
# taken back at once. A cell may move one flavour in each pass.
set swapped {}
foreach pass {1 2} {
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $excluded $name] || [$inst isDoNotTouch] || [string match spare_* $name]} continue
        if {[string match TIE* [[$inst getMaster] getName]]} continue
        if {[slower_master [$inst getMaster]] eq ""} continue
        set slack [cell_slack $inst]
        if {$slack < $floor} continue
        lappend candidates [list $inst $slack]
    }
    set kept 0
    set undone 0
    foreach entry [lsort -real -decreasing -index 1 $candidates] {
        set inst [lindex $entry 0]
        set master [$inst getMaster]
        $inst swapMaster [slower_master $master]
        if {[cell_slack $inst] < $floor} {
            $inst swapMaster $master
            incr undone
        } else {
            incr kept
            set key [string map {\\ {}} [$inst getName]]
            if {![dict exists $swapped $key]} {
                dict set swapped $key [list $inst $master]
            }
        }
    }
    puts $summary [format "pass %d: %d candidates, %d swapped, %d taken back; setup %s ps, hold %s ps, %s" \
        $pass [llength $candidates] $kept $undone [sta::format_time [sta::worst_slack_cmd max] 1] \
        [sta::format_time [sta::worst_slack_cmd min] 1] [vt_counts]]
}
# A swap also changes the load on the cells that drive it, so paths that did not pass through a
# swapped cell can end under the floor. Swapped cells on the worst paths go back to their first
# flavour until every path keeps the floor.
set restored 0
for {set round 0} {$round < 200} {incr round} {
    if {[sta::format_time [sta::worst_slack_cmd max] 3] >= $floor} break
    set back 0
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20 -slack_max $floor] {
        foreach point [get_property $path points] {
            set key [string map {\\ {}} [get_full_name [get_property [get_property $point pin] instance]]]
            if {![dict exists $swapped $key]} continue
            lassign [dict get $swapped $key] inst master
            $inst swapMaster $master
            dict unset swapped $key
            incr back
        }
    }
    incr restored $back
    if {$back == 0} break
}
puts $summary [format "taken back on paths under the floor: %d cells; setup %s ps, hold %s ps, %s" $restored \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1] [vt_counts]]
puts $summary "cells swapped: [dict size $swapped]"

close $summary
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format slack_only >> $reports/vt_swap.rpt
    report_checks -path_delay min -scenes $corner -format slack_only >> $reports/vt_swap.rpt
}
report_tns -digits 1 >> $reports/vt_swap.rpt
report_tns -min -digits 1 >> $reports/vt_swap.rpt

global_connect
check_supplies
check_macros
save_stage vt_swap
