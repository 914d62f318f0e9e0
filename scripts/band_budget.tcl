# Cell area by unit and by band of a placed layout

source flow/common.tcl

read_db $::env(BUDGET_DB)
set block [ord::get_db_block]

# Units by register name
# Registers and macros carry their unit in their name. A logic cell belongs to the unit of the
# nearest register or macro that it feeds, and failing that to the nearest one that feeds it.
proc unit_of_name {name} {
    if {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank} $name -> bank]} { return "bank $bank" }
    if {[string match spare_* $name]} { return spare }
    if {[regexp {^(u_\w+)} $name -> unit]} { return $unit }
    return ""
}

proc sequential {inst} {
    expr {[is_flop $inst] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]}
}

set unit [dict create]
set frontier {}
foreach inst [$block getInsts] {
    if {![sequential $inst]} continue
    set name [unit_of_name [$inst getName]]
    if {$name eq ""} { set name other }
    dict set unit $inst $name
    lappend frontier $inst
}

proc spread {frontier direction} {
    global unit
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            set name [dict get $unit $inst]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
                if {$direction eq "back" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
                foreach other [[$iterm getNet] getITerms] {
                    if {$direction eq "back" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                    set cell [$other getInst]
                    if {[dict exists $unit $cell] || [sequential $cell]} continue
                    dict set unit $cell $name
                    lappend next $cell
                }
            }
        }
        set frontier $next
    }
}
spread $frontier back
spread [dict keys $unit] forward

# Bands
# BUDGET_BANDS lists each band's name and east edge in um, west to east from the core's west edge
set core [$block getCoreArea]
set bands {}
set west [microns [$core xMin]]
foreach {name east} $::env(BUDGET_BANDS) {
    lappend bands [list $name $west $east]
    set west $east
}

proc overlap {a0 a1 b0 b1} {
    expr {max(0.0, min($a1, $b1) - max($a0, $b0))}
}

# A macro with its halo, which may differ by side
proc halo_box {inst} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set pads [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lassign $pads west south east north
    list [microns [expr {[$box xMin] - $west}]] [microns [expr {[$box yMin] - $south}]] \
        [microns [expr {[$box xMax] + $east}]] [microns [expr {[$box yMax] + $north}]]
}

# Free area of a band: the core less the macros with their halos
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set band_area [dict create]
set band_cells [dict create]
foreach band $bands {
    lassign $band name x0 x1
    set free [expr {($x1 - $x0) * ($core_y1 - $core_y0)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lassign [halo_box $inst] hx0 hy0 hx1 hy1
        set width [overlap $x0 $x1 $hx0 $hx1]
        set height [overlap $core_y0 $core_y1 $hy0 $hy1]
        set free [expr {$free - $width * $height}]
    }
    dict set band_area $name $free
    dict set band_cells $name 0.0
}

# Area of placed standard cells by unit and band. Taps, fill and decaps are left out.
set by_unit [dict create]
set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set name [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "unassigned"}]
    set box [$inst getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
    set where outside
    foreach band $bands {
        lassign $band band_name x0 x1
        if {$x >= $x0 && $x < $x1} { set where $band_name; break }
    }
    dict set by_unit $name $where [expr {[dict exists $by_unit $name $where] ? [dict get $by_unit $name $where] + $area : $area}]
    if {$where ne "outside"} {
        dict set band_cells $where [expr {[dict get $band_cells $where] + $area}]
    }
    set total [expr {$total + $area}]
}

set report [open $::env(BUDGET_REPORT) w]
puts $report "# Cell area by unit and band of $::env(BUDGET_DB), written by scripts/band_budget.tcl"
puts $report [format "%-16s %9s  %s" unit "area um2" "by band (um2)"]
foreach name [lsort -dictionary [dict keys $by_unit]] {
    set entry [dict get $by_unit $name]
    set sum [tcl::mathop::+ {*}[dict values $entry]]
    set parts {}
    foreach band [dict keys $entry] { lappend parts [format "%s %.1f" $band [dict get $entry $band]] }
    puts $report [format "%-16s %9.1f  %s" $name $sum [join $parts ", "]]
}
puts $report [format "%-16s %9.1f" total $total]
puts $report ""
puts $report [format "%-10s %8s %8s %10s %10s %8s" band west east "free um2" "cells um2" density]
foreach band $bands {
    lassign $band name x0 x1
    set free [dict get $band_area $name]
    set cells [dict get $band_cells $name]
    puts $report [format "%-10s %8.2f %8.2f %10.1f %10.1f %7.1f%%" $name $x0 $x1 $free $cells [expr {100.0 * $cells / $free}]]
}
close $report

# Density in square windows of BUDGET_WINDOW um, over windows at least half free of macros and halos
set window $::env(BUDGET_WINDOW)
set core_x0 [microns [$core xMin]]
set columns [expr {int(([microns [$core xMax]] - $core_x0) / $window)}]
set rows [expr {int(($core_y1 - $core_y0) / $window)}]
set cells_in [dict create]
set blocked_in [dict create]
proc add_box {name x0 y0 x1 y1 weight} {
    global window core_x0 core_y0 columns rows
    upvar #0 $name grid
    for {set column [expr {max(0, int(($x0 - $core_x0) / $window))}]} {$column < min($columns, int(($x1 - $core_x0) / $window) + 1)} {incr column} {
        for {set row [expr {max(0, int(($y0 - $core_y0) / $window))}]} {$row < min($rows, int(($y1 - $core_y0) / $window) + 1)} {incr row} {
            set wx0 [expr {$core_x0 + $column * $window}]
            set wy0 [expr {$core_y0 + $row * $window}]
            set part [expr {[overlap $x0 $x1 $wx0 [expr {$wx0 + $window}]] * [overlap $y0 $y1 $wy0 [expr {$wy0 + $window}]]}]
            set key "$column $row"
            dict set grid $key [expr {([dict exists $grid $key] ? [dict get $grid $key] : 0.0) + $part * $weight}]
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$master isBlock]} {
        add_box blocked_in {*}[halo_box $inst] 1.0
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    add_box cells_in [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] 1.0
}
set densities {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set key "$column $row"
        set free [expr {$window * $window - ([dict exists $blocked_in $key] ? min([dict get $blocked_in $key], $window * $window) : 0.0)}]
        if {$free < 0.5 * $window * $window} continue
        set cells [expr {[dict exists $cells_in $key] ? [dict get $cells_in $key] : 0.0}]
        lappend densities [expr {100.0 * $cells / $free}]
    }
}
set densities [lsort -real $densities]
set count [llength $densities]
set report [open $::env(BUDGET_REPORT) a]
puts $report ""
puts $report [format "windows of %.0f um: %d counted, density median %.1f%%, 90th %.1f%%, 95th %.1f%%, highest %.1f%%" \
    $window $count [lindex $densities [expr {$count / 2}]] [lindex $densities [expr {int(0.9 * $count)}]] \
    [lindex $densities [expr {int(0.95 * $count)}]] [lindex $densities end]]
close $report
