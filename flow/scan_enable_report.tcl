# scan_en at every flop and clock gate of the final layout, at one corner

source flow/common.tcl

set corner $::env(TIMING_CORNER)

# One corner, with the functional constraints read as the path report reads them
foreach lib [concat $::env([dict get {SS LIB_SS FF LIB_FF} $corner]) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_constraints $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)
set block [ord::get_db_block]

# Tree
# Walk from the port through buffers and inverters, counting the repeaters in front of each load
proc repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB[0-9])} [[$inst getMaster] getName]
}

proc centre {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set port_term [$block findBTerm scan_en]
lassign [centre [$port_term getBBox]] port_x port_y
set port_net [$port_term getNet]
set level_nets [list $port_net]
set depth 0
set buffers 0
set inverters 0
set largest_fanout 0
set load_depth [dict create]
set load_distance [dict create]
set other_loads {}
while {[llength $level_nets]} {
    set next_nets {}
    foreach net $level_nets {
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr fanout
            set inst [$iterm getInst]
            if {[repeater $inst]} {
                if {[string match INV* [[$inst getMaster] getName]] || [string match CKINV* [[$inst getMaster] getName]]} {
                    incr inverters
                } else {
                    incr buffers
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next_nets [$out getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SE"} {
                # The database escapes the brackets of some names and not of others
                set name [string map {\\ {}} [$inst getName]]/SE
                lassign [centre [$inst getBBox]] x y
                dict set load_depth $name $depth
                dict set load_distance $name [expr {abs($x - $port_x) + abs($y - $port_y)}]
            } else {
                lappend other_loads "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
        set largest_fanout [expr {max($largest_fanout, $fanout)}]
    }
    set level_nets $next_nets
    if {[llength $next_nets]} {
        incr depth
    }
}

# Timing from the port
# Both sign-off modes hold scan_en by case analysis. Here it is freed and given an input delay of 0
# on each clock, without a reference pin, so its times count from the clock edge at the clock port.
set port [get_ports scan_en]
unset_case_analysis $port
unset_input_delay -clock core_clk $port
unset_input_delay -clock cfg_clk $port
set_input_delay 0.0 -clock core_clk $port
set_input_delay 0.0 -clock cfg_clk -add_delay $port

with_output_to_variable arrivals [list report_arrival -digits 3 $port]
foreach clock {core_clk cfg_clk} {
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $arrivals -> rise_early rise_late fall_early fall_late]} {
        error "scan_en has no arrival on $clock:\n$arrivals"
    }
    foreach time [list $rise_early $rise_late $fall_early $fall_late] {
        if {![string is double -strict $time] || abs($time) > 0.001} {
            error "scan_en arrives at $time on $clock, not at the clock edge:\n$arrivals"
        }
    }
}

# Spare flops and clock gates have SE tied low through their own tie cells, so they are counted apart
set se_pins {}
set spare_se_pins 0
foreach pin [get_pins */SE] {
    if {[string match spare_* [get_full_name [get_property $pin instance]]]} {
        incr spare_se_pins
    } else {
        lappend se_pins $pin
    }
}
puts "SE pins: [llength $se_pins] on the scan enable, $spare_se_pins of spare cells left out"
set pin_objects [dict create]
foreach pin $se_pins {
    dict set pin_objects [get_full_name $pin] $pin
}

# Worst path of each SE pin on its own clock, from either launch clock of the port:
# {pin {slack arrival capture_clock requirement clock}}
proc same_clock_paths {side pins} {
    set found [dict create]
    foreach path_end [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $side \
            -group_path_count 10000000 -endpoint_path_count 4] {
        set launch [get_property $path_end startpoint_clock]
        set capture [get_property $path_end endpoint_clock]
        if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} continue
        set pin [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {[dict exists $found $pin] && [lindex [dict get $found $pin] 0] <= $slack} continue
        dict set found $pin [list $slack [get_property $path_end arrival] \
            [sta::time_sta_ui [$path_end target_clk_delay]] [sta::time_sta_ui [$path_end margin]] [get_name $capture]]
    }
    return $found
}

set setup [same_clock_paths max $se_pins]
set hold [same_clock_paths min $se_pins]
set missing {}
foreach pin $se_pins {
    set name [get_full_name $pin]
    if {![dict exists $setup $name] || ![dict exists $hold $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "[llength $missing] SE pins have no setup or hold check on their own clock, first: [lrange $missing 0 4]"
}

# Table of every pin
# The lead is how long before a capture edge at the clock port scan_en must have changed, and the
# release how long after an edge it may change at the earliest. Both include the uncertainty.
set table [open $::env(TIMING_TABLE) w]
puts $table [join {pin cell clock repeaters distance_um latest_arrival capture_clock_early setup_requirement setup_slack lead \
    earliest_arrival capture_clock_late hold_requirement hold_slack release} "\t"]
set rows {}
foreach pin $se_pins {
    set name [get_full_name $pin]
    set cell [get_property [get_property $pin instance] ref_name]
    lassign [dict get $setup $name] setup_slack latest early_clock setup_requirement clock
    lassign [dict get $hold $name] hold_slack earliest late_clock hold_requirement
    set period [get_property [get_clocks $clock] period]
    set lead [expr {$period - $setup_slack}]
    set release [expr {-$hold_slack}]
    set kind [expr {[string match ICG* $cell] ? "gate" : "flop"}]
    # A pin that the tree does not reach is counted with no repeaters and no distance
    set repeaters [expr {[dict exists $load_depth $name] ? [dict get $load_depth $name] : -1}]
    set um [expr {[dict exists $load_distance $name] ? [dict get $load_distance $name] : -1}]
    set row [list $name $cell $clock $repeaters $latest $early_clock $setup_requirement $setup_slack $lead \
        $earliest $late_clock $hold_requirement $hold_slack $release $kind $um]
    lappend rows $row
    set values [linsert [lrange $row 0 end-2] 4 [lindex $row end]]
    puts $table [join [lmap value $values {
        expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}
    }] "\t"]
}
close $table

# Summary
set report [open $::env(TIMING_REPORT) w]
puts $report "# scan_en at every SE pin, $corner, func constraints without the case analysis, input delay 0 on each clock"
puts $report "# times in ps from the clock edge at the clock port, with the constraints' uncertainty and derates"
puts $report ""
puts $report "tree: $depth levels, $buffers buffers and $inverters inverters, largest fanout $largest_fanout"
set depths [dict values $load_depth]
puts $report [format "loads: %d of the %d SE pins, behind %d to %d repeaters, and %d other loads" \
    [dict size $load_depth] [llength $se_pins] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
    [llength $other_loads]]
foreach load [lrange $other_loads 0 9] {
    puts $report "  other load: $load"
}

proc report_rows {report rows index title} {
    puts $report $title
    puts $report [format "  %8s %8s %7s %7s %7s  %-8s %s" figure arrival clock require slack clock pin]
    foreach row [lrange [lsort -real -decreasing -index $index $rows] 0 4] {
        lassign $row name cell clock repeaters latest early_clock setup_requirement setup_slack lead \
            earliest late_clock hold_requirement hold_slack release kind um
        set where [format "%s (%s, %d repeaters, %.0f um from the port)" $name $cell $repeaters $um]
        if {$index == 8} {
            puts $report [format "  %8.1f %8.1f %7.1f %7.1f %+7.1f  %-8s %s" $lead $latest \
                $early_clock $setup_requirement $setup_slack $clock $where]
        } else {
            puts $report [format "  %8.1f %8.1f %7.1f %7.1f %+7.1f  %-8s %s" $release $earliest \
                $late_clock $hold_requirement $hold_slack $clock $where]
        }
    }
}

foreach clock {core_clk cfg_clk} {
    set clock_rows [lsearch -all -inline -index 2 $rows $clock]
    puts $report ""
    if {![llength $clock_rows]} {
        puts $report "$clock: no SE pin"
        continue
    }
    set flops [llength [lsearch -all -index end-1 $clock_rows flop]]
    set gates [llength [lsearch -all -index end-1 $clock_rows gate]]
    set latest [tcl::mathfunc::max {*}[lmap row $clock_rows { lindex $row 4 }]]
    set earliest [tcl::mathfunc::min {*}[lmap row $clock_rows { lindex $row 9 }]]
    set lead [tcl::mathfunc::max {*}[lmap row $clock_rows { lindex $row 8 }]]
    set release [tcl::mathfunc::max {*}[lmap row $clock_rows { lindex $row 13 }]]
    set clock_early [tcl::mathfunc::min {*}[lmap row $clock_rows { lindex $row 5 }]]
    set clock_late [tcl::mathfunc::max {*}[lmap row $clock_rows { lindex $row 10 }]]
    puts $report "$clock: $flops flops and $gates clock gates"
    puts $report [format "  scan_en arrives from %.1f to %.1f after it changes at the port" $earliest $latest]
    puts $report [format "  the clock reaches these cells from %.1f (early) to %.1f (late)" $clock_early $clock_late]
    puts $report [format "  scan_en must change at least %.1f ps before a capture edge of %s at its port" $lead $clock]
    if {$release >= 0} {
        puts $report [format "  and no earlier than %.1f ps after the edge before it" $release]
    } else {
        puts $report [format "  and may change from %.1f ps before the edge before it" [expr {-$release}]]
    }
    report_rows $report $clock_rows 8 "  setup, worst pins (figure is the lead)"
    report_rows $report $clock_rows 13 "  hold, worst pins (figure is the earliest change after the edge)"
}

# The worst pin of each side, in full
foreach {side index} {max 8 min 13} {
    set worst [lindex [lsort -real -decreasing -index $index $rows] 0]
    puts $report ""
    with_output_to_variable text [list report_checks -from $port -to [dict get $pin_objects [lindex $worst 0]] \
        -path_delay $side -path_group [lindex $worst 2] -format full_clock_expanded -digits 1]
    puts $report $text
}
close $report
puts "scan_en: $corner written to $::env(TIMING_REPORT)"
