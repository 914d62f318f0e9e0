# Clock tree, then setup and hold repair at both corners

source flow/common.tcl
read_corner_libraries
read_db $flow_dir/detail_place.odb
read_constraints $::env(SDC_FUNC)
set_layout_rules

set block [ord::get_db_block]
set reports $flow_dir/reports

# The platform prices clock wires at about 51 ohm/um. The trunks are routed on M5, at 19.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Macro clock pins
# The tree builder would put the ten macros on a branch of their own, clocked well before the
# registers that feed them. Their pins leave the net here and join the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $macro_clock_pins] macro clock pins taken off their nets"

# Tree
# Branches behind the 96 clock gates are balanced against the free ones
set clock_tree_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -balance_levels]
run_hook clock_tree
clock_tree_synthesis {*}$clock_tree_options

# Macros onto the register tree
# The tree under the macros' old net feeds only clock gates, so the registers behind them come
# later than any of its nets. Each macro gets a driver of its own, hung on the nearest net of that
# tree that is early enough, and buffers in front of the driver until its slow-corner arrival comes
# within one buffer of the mean register arrival.
set ::clock_tree_built 1
estimate_parasitics -placement

proc tree_nets {net_name} {
    set nets [list [$::block findNet $net_name]]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![buffer_like $inst]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $found
}

# Midpoint of the early and late arrival of the rising core clock at a pin, at one corner
proc clock_arrival {pin_name corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising core_clk arrival at $pin_name"
    }
    expr {($early + $late) / 2.0}
}

# Tree nets by their driver: {net x y arrival}
proc tree_drivers {net_name} {
    set drivers {}
    foreach net [tree_nets $net_name] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            set arrival [clock_arrival "[$inst getName]/[[$iterm getMTerm] getName]" slow]
            lappend drivers [list $net $x $y $arrival]
        }
    }
    return $drivers
}

set register_mean [mean_clock_arrival core_clk slow]
set latest_hook [expr {$register_mean - $::env(MACRO_CLOCK_LEAD)}]
set macro_pins_by_inst {}
set drivers_by_net {}
foreach entry $macro_clock_pins {
    lassign $entry iterm net_name
    dict lappend macro_pins_by_inst [[$iterm getInst] getName] $iterm
    if {![dict exists $drivers_by_net $net_name]} {
        dict set drivers_by_net $net_name [tree_drivers $net_name]
    }
}

set balance_report [open $reports/cts_macros.rpt w]
puts $balance_report [format "# macro clock pins against the mean register arrival at the slow corner, %.1f ps" $register_mean]
dict for {inst_name iterms} $macro_pins_by_inst {
    set net_name [lindex [lsearch -inline -index 0 $macro_clock_pins [lindex $iterms 0]] 1]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set hook ""
    set best_distance 1e12
    set earliest ""
    foreach driver [dict get $drivers_by_net $net_name] {
        lassign $driver net dx dy arrival
        if {$earliest eq "" || $arrival < [lindex $earliest 3]} { set earliest $driver }
        if {$arrival > $latest_hook} continue
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set hook $net
            set best_distance $distance
        }
    }
    if {$hook eq ""} { set hook [lindex $earliest 0] }
    foreach iterm $iterms {
        $iterm connect $hook
    }

    set pin_names [lmap iterm $iterms { format "%s/%s" $inst_name [[$iterm getMTerm] getName] }]
    set location [list [expr {[microns $x] - $::env(MACRO_HALO) - 1.0}] [microns $y]]
    set head [insert_buffer -buffer_cell $::env(MACRO_CLOCK_DRIVER) -load_pins [get_pins $pin_names] \
        -location $location -buffer_name macro_clock_driver -net_name macro_clock]
    set chain_cells [list $head]
    estimate_parasitics -placement
    set before [clock_arrival [lindex $pin_names 0] slow]
    set arrival $before
    while {$arrival < $register_mean - 0.5 * $::env(MACRO_CLOCK_STEP) && [llength $chain_cells] <= $::env(MACRO_CLOCK_MAX_BUFFERS)} {
        set input [get_pins -of_objects $head -filter "direction == input"]
        set head [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins $input \
            -location $location -buffer_name macro_clock_delay -net_name macro_clock]
        lappend chain_cells $head
        estimate_parasitics -placement
        set arrival [clock_arrival [lindex $pin_names 0] slow]
    }
    set_dont_touch $chain_cells
    puts $balance_report [format "%-36s on %-28s %6.1f um away, %6.1f -> %6.1f ps with %d delay buffers" \
        $inst_name [$hook getName] [microns $best_distance] $before $arrival [expr {[llength $chain_cells] - 1}]]
}
close $balance_report

# Port budgets now count from the tree
read_clocked_constraints 1
estimate_parasitics -placement

# The tree before any repair, for the trial timing reports
write_db $flow_dir/cts_tree.odb

# Repair
# Setup first, then hold at both corners without giving up setup. scan_en is free in this session,
# so the scan paths get their hold buffers here too. The macro views ask 50 ps of hold at every input.
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set summary $reports/cts.rpt
set channel [open $summary w]
puts $channel "# clock tree on placement parasitics, insertion delay at the registers"
foreach clock {core_clk cfg_clk} {
    foreach corner {slow fast} {
        lassign [register_latency $clock $corner] count earliest latest mean
        puts $channel [format "%-8s %-4s %5d registers, %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
            $clock $corner $count $earliest $latest $mean [expr {$latest - $earliest}]]
    }
}
close $channel
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format slack_only >> $summary
    report_checks -path_delay min -scenes $corner -format slack_only >> $summary
}
report_tns -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_cts -out_file $reports/cts_tree.rpt

global_connect
check_supplies
check_macros
save_stage cts
