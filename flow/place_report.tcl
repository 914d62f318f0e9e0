# Report on the placed design at the slow corner, functional mode

source flow/common.tcl
load_stage detail_place
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $flow_dir/reports

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Cells by kind
set counts [dict create macro 0 tap 0 flop 0 clock_gate 0 buffer 0 tie 0 logic 0]
set slvt 0
set standard 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        dict incr counts macro
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        dict incr counts tap
        continue
    }
    incr standard
    if {[string match *_SL $name]} { incr slvt }
    switch -glob $name {
        SDFH* - DFF* { dict incr counts flop }
        ICG* { dict incr counts clock_gate }
        BUF* - INV* - HB* { dict incr counts buffer }
        TIE* { dict incr counts tie }
        default { dict incr counts logic }
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Flops behind a clock gate, traced from the clock pin through buffers
proc behind_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![buffer_like $driver]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set gated 0
foreach inst [$block getInsts] {
    if {[is_flop $inst] && [behind_gate $inst]} { incr gated }
}

# The scan enable tree: buffers and inverters, and the largest fanout in it
set tree_buffers 0
set tree_fanout 0
set tree_loads 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr fanout
        set inst [$iterm getInst]
        if {[buffer_like $inst]} {
            incr tree_buffers
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            incr tree_loads
        }
    }
    set tree_fanout [expr {max($tree_fanout, $fanout)}]
}

# Worst path of each kind: port, register, macro or clock gate at either end
proc endpoint_kind {pin} {
    if {[get_property $pin is_port]} { return port }
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match fake* $cell]} { return macro }
    if {[string match ICG* $cell]} { return gate }
    return reg
}

proc logic_levels {path} {
    set cells {}
    foreach pin [$path pins] {
        if {![get_property $pin is_port]} { lappend cells [get_full_name [get_property $pin instance]] }
    }
    set levels [llength [lsort -unique $cells]]
    foreach end [list [lindex [$path pins] 0] [lindex [$path pins] end]] {
        if {![get_property $end is_port]} { incr levels -1 }
    }
    expr {max(0, $levels)}
}

set worst {}
set paths {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [$path_end startpoint]
    set end [$path_end endpoint]
    set kind "[endpoint_kind $start]-[endpoint_kind $end]"
    set slack [$path_end slack]
    set entry [list $slack [get_full_name $start] [get_full_name $end] [logic_levels [$path_end path]] $kind]
    lappend paths $entry
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind $entry
    }
}

set report [open $reports/place_timing.rpt w]
puts $report "# placed timing, slow corner, functional mode"
puts $report [format "wns %.1f ps" [sta::format_time [sta::worst_slack_cmd max] 3]]
puts $report [format "tns %.1f ps" [sta::format_time [sta::total_negative_slack_cmd max] 3]]
puts $report [format "whs %.1f ps" [sta::format_time [sta::worst_slack_cmd min] 3]]
puts $report [format "cells %d standard, %d taps, %d macros" $standard [dict get $counts tap] [dict get $counts macro]]
puts $report [format "flops %d, clock gates %d, buffers %d, ties %d, logic %d" [dict get $counts flop] \
    [dict get $counts clock_gate] [dict get $counts buffer] [dict get $counts tie] [dict get $counts logic]]
puts $report [format "utilization %.1f %% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts $report [format "slvt %.1f %% of standard cells (%d)" [expr {100.0 * $slvt / $standard}] $slvt]
puts $report [format "gated %.1f %% of flops (%d of %d)" [expr {100.0 * $gated / max(1, [dict get $counts flop])}] \
    $gated [dict get $counts flop]]
puts $report [format "scan_en tree %d buffers to %d pins, largest fanout %d" $tree_buffers $tree_loads $tree_fanout]
puts $report ""
puts $report [format "%-12s %9s %6s  %s" kind "slack ps" levels "start -> end"]
foreach kind [lsort [dict keys $worst]] {
    lassign [dict get $worst $kind] slack start end levels
    puts $report [format "%-12s %9.1f %6d  %s -> %s" $kind [sta::format_time $slack 3] $levels $start $end]
}
puts $report ""
puts $report "worst endpoints"
foreach entry [lrange [lsort -real -index 0 $paths] 0 19] {
    lassign $entry slack start end levels kind
    puts $report [format "%-12s %9.1f %6d  %s -> %s" $kind [sta::format_time $slack 3] $levels $start $end]
}
close $report
