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

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc pin_name {iterm} {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}

# Clock input and output of a buffer, gate or register
proc clock_pins {cell} {
    set input ""
    set output ""
    foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } elseif {[[$iterm getMTerm] getName] in {A CLK}} {
            set input $iterm
        }
    }
    list $input $output
}

proc register_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_gates {} {
    set gates {}
    foreach inst [$::block getInsts] {
        if {[is_gate $inst] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
            lappend gates $inst
        }
    }
    return $gates
}

# Load of a leaf: the registers' clock pins and their share of the leaf's wire, in fF
proc leaf_load {count} {
    expr {$count * ($::env(CTS_REGISTER_CLOCK_CAP) + $::env(CTS_LEAF_WIRE_CAP))}
}

# Registers as {iterm x y}, cut in two at the middle of the longer side of their box until each
# part's load fits one leaf buffer and its span fits CTS_CLUSTER_DIAMETER
proc leaf_clusters {placed} {
    set xs [lsort -integer [lmap entry $placed { lindex $entry 1 }]]
    set ys [lsort -integer [lmap entry $placed { lindex $entry 2 }]]
    set width [microns [expr {[lindex $xs end] - [lindex $xs 0]}]]
    set height [microns [expr {[lindex $ys end] - [lindex $ys 0]}]]
    set count [llength $placed]
    if {$count == 1 || ([leaf_load $count] <= $::env(CTS_LEAF_MAX_CAP)
            && max($width, $height) <= $::env(CTS_CLUSTER_DIAMETER))} {
        return [list $placed]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set placed [lsort -integer -index $axis $placed]
    set half [expr {$count / 2}]
    concat [leaf_clusters [lrange $placed 0 [expr {$half - 1}]]] [leaf_clusters [lrange $placed $half end]]
}

# Leaf buffers for the registers on a gate's own net, one at the centre of each cluster
proc add_leaf_buffers {gate} {
    set loads [register_loads [[$gate findITerm GCLK] getNet]]
    if {[llength $loads] == 0} {
        return 0
    }
    set placed [lmap iterm $loads { list $iterm {*}[[$iterm getInst] getLocation] }]
    set clusters [leaf_clusters $placed]
    foreach cluster $clusters {
        set x [expr {[tcl::mathop::+ {*}[lmap entry $cluster { lindex $entry 1 }]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $cluster { lindex $entry 2 }]] / [llength $cluster]}]
        set pins [get_pins [lmap entry $cluster { pin_name [lindex $entry 0] }]]
        insert_buffer -buffer_cell $::env(CTS_LEAF_BUFFER) -load_pins $pins -location [list [microns $x] [microns $y]] \
            -buffer_name clock_leaf -net_name clock_leaf
    }
    llength $clusters
}

# Macro clock pins
# The tree builder would put the sixteen macros on a branch of their own, clocked well before the
# registers that feed them. Their pins leave the net here and join the register tree afterwards.
# A table's write clock gate drives only the slices' write clock pins, which stay on it.
proc write_clock_net {net} {
    set gate 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set gate [string match ICG* [$master getName]]
        } elseif {![$master isBlock]} {
            return 0
        }
    }
    return $gate
}

set macro_clock_pins {}
set write_clock_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[write_clock_net $net]} {
            incr write_clock_pins
            continue
        }
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $macro_clock_pins] macro clock pins taken off their nets, $write_clock_pins left on write clock gates"

# Gates and their leaves
# Each gate moves to the centre of its registers, and its registers get their leaf buffers before
# the tree is built, so that the gate drives its leaves itself. The builder would otherwise cluster
# a large gate's registers and put a level of buffers between the gate and those leaves, and leave
# a small gate on its registers a level short of the others.
set moved_gates 0
set leaf_buffers 0
foreach gate [clock_gates] {
    set loads [register_loads [[$gate findITerm GCLK] getNet]]
    if {[llength $loads] == 0} continue
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]] / [llength $loads]}]
    $gate setLocation $x $y
    incr moved_gates
    incr leaf_buffers [add_leaf_buffers $gate]
}
puts "clock tree: $moved_gates gates at the centre of their registers, $leaf_buffers leaf buffers under them"
detailed_placement

# Trees
# The builder runs on both clocks first, since a run on core_clk's net alone stops at the gates.
# It then builds cfg_clk again on its own, from cells and leaves sized for its 85 registers. From
# the trunk's cells it took four levels of BUFx16f and came 24 ps later than in release 3.1.
set clock_tree_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -balance_levels]
run_hook clock_tree
clock_tree_synthesis {*}$clock_tree_options

set clock_tree_options [list -clk_nets cfg_clk -buf_list $::env(CFG_CTS_BUFFERS) -root_buf $::env(CFG_CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CFG_CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CFG_CTS_CLUSTER_DIAMETER) \
    -balance_levels]
run_hook clock_tree
clock_tree_synthesis {*}$clock_tree_options

set ::clock_tree_built 1
estimate_parasitics -placement

# A gate that the builder still left on its registers gets its leaf buffers now
set late_leaves 0
foreach gate [clock_gates] {
    incr late_leaves [add_leaf_buffers $gate]
}
puts "clock tree: $late_leaves leaf buffers added after the tree"

# Branches
# A branch is a gate with the registers behind it, a leaf of the registers that no gate drives, or
# a macro with a clock driver of its own. The builder leaves the branches some ps apart. Each is
# brought to its target in steps of a few ps by the strength and threshold voltage of its cell (the
# gate, the leaf buffer or the macro's driver). Only the macros get delay buffers, on their own
# nets: a buffer or a move on a shared net of the tree shifts every other branch on it, and trials
# of that went on shifting branches that were already tuned.

# Midpoint of the early and late arrival of the rising clock at a pin at the slow corner
proc clock_arrival {pin_name} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin_name]]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin_name"
    }
    expr {($early + $late) / 2.0}
}

proc mean_arrival {pins} {
    set times [lmap pin $pins { clock_arrival $pin }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The nets of a tree, from a net down through its buffers
proc tree_nets {net} {
    set nets [list $net]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![buffer_like [$iterm getInst]]} continue
            set output [lindex [clock_pins [$iterm getInst]] 1]
            if {$output ne ""} {
                lappend nets [$output getNet]
            }
        }
    }
    return $found
}

# Register clock pins behind a net through buffers, up to the next gate
proc branch_registers {net} {
    set found {}
    foreach tree_net [tree_nets $net] {
        lappend found {*}[lmap iterm [register_loads $tree_net] { pin_name $iterm }]
    }
    return $found
}

# At most 16 registers, spread over the list, stand for a branch when it is timed. Each timing
# after a change costs about 0.1 s, and the registers of one branch lie within a few ps.
proc sample {pins} {
    set step [expr {max(1, [llength $pins] / 16)}]
    set sampled {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend sampled [lindex $pins $index]
    }
    return $sampled
}

# Mean arrival at the probes with the cell made of a master, or nothing where that master drives a
# slower edge than the branch allows
proc trial {cell master probes slew_limit} {
    $cell swapMaster $master
    if {[get_property [get_pins [pin_name [lindex [clock_pins $cell] 1]]] slew_max] > $slew_limit} {
        return ""
    }
    mean_arrival $probes
}

# A master in the grid of strengths and threshold voltages, both slowest first
proc cell_master {sizes size vt} {
    set name [format $::env(CTS_CELL_FORMAT) [lindex $sizes $size] [lindex $::env(CTS_TUNE_VTS) $vt]]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name for clock tuning"
    }
    return $master
}

# Walks a branch's cell through the grid, one or two sizes or one threshold voltage at a time, to
# the master whose mean arrival comes closest to the target. Returns the mean.
proc walk_cell {cell probes target sizes slew_limit {tolerance ""}} {
    if {$tolerance eq ""} {
        set tolerance $::env(CTS_BALANCE_TOLERANCE)
    }
    set name [[$cell getMaster] getName]
    set size ""
    foreach vt_index [lsearch -all $::env(CTS_TUNE_VTS) *] {
        foreach size_index [lsearch -all $sizes *] {
            if {[[cell_master $sizes $size_index $vt_index] getName] eq $name} {
                set size $size_index
                set vt $vt_index
            }
        }
    }
    if {$size eq ""} {
        error "clock tuning: [$cell getName] is a $name, which is not in the grid"
    }
    set mean [mean_arrival $probes]
    while {abs($mean - $target) > $tolerance} {
        set direction [expr {$mean < $target ? -1 : 1}]
        set best ""
        foreach step [list [list $direction 0] [list [expr {2 * $direction}] 0] [list 0 $direction]] {
            set next_size [expr {$size + [lindex $step 0]}]
            set next_vt [expr {$vt + [lindex $step 1]}]
            if {$next_size < 0 || $next_size >= [llength $sizes]} continue
            if {$next_vt < 0 || $next_vt >= [llength $::env(CTS_TUNE_VTS)]} continue
            set next_mean [trial $cell [cell_master $sizes $next_size $next_vt] $probes $slew_limit]
            if {$next_mean eq ""} continue
            if {$best eq "" || abs($next_mean - $target) < abs([lindex $best 2] - $target)} {
                set best [list $next_size $next_vt $next_mean]
            }
        }
        $cell swapMaster [cell_master $sizes $size $vt]
        if {$best eq "" || abs([lindex $best 2] - $target) >= abs($mean - $target)} break
        lassign $best size vt mean
        $cell swapMaster [cell_master $sizes $size $vt]
    }
    return $mean
}

# Takes a delay buffer out again, its loads back on the net that feeds it
proc remove_delay {buffer} {
    lassign [clock_pins $buffer] input output
    set feed [$input getNet]
    set net [$output getNet]
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        $iterm disconnect
        $iterm connect $feed
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

proc add_delay {cell head} {
    lassign [$cell getLocation] x y
    set buffer [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins [get_pins [pin_name $head]] \
        -location [list [microns $x] [microns $y]] -buffer_name macro_clock_delay -net_name macro_clock]
    $::block findInst [get_full_name $buffer]
}

# Macros onto the register tree
# The tree under the macros' old net feeds only clock gates, so the registers behind them come
# later than any of its nets. Each macro gets a driver of its own, hung on the nearest net of that
# tree that comes at least MACRO_CLOCK_LEAD ps before its target and carries no other macro's
# driver. Its target is the mean arrival at the registers of its own unit (the bank or the tap
# tables), with which it exchanges its paths.
set macro_pins_by_inst {}
set drivers_by_net {}
foreach entry $macro_clock_pins {
    lassign $entry iterm net_name
    dict lappend macro_pins_by_inst [[$iterm getInst] getName] $iterm
    if {[dict exists $drivers_by_net $net_name]} continue
    set drivers {}
    foreach net [tree_nets [$block findNet $net_name]] {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [[$driver getInst] getLocation] x y
            lappend drivers [list $net $x $y [clock_arrival [pin_name $driver]]]
        }
    }
    dict set drivers_by_net $net_name $drivers
}

set branches {}
set hooks {}
dict for {inst_name iterms} $macro_pins_by_inst {
    # The unit is the nearest level above the macro's wrapper that holds registers
    set levels [lrange [split $inst_name .] 0 end-2]
    set unit_registers {}
    while {[llength $unit_registers] == 0 && [llength $levels]} {
        set unit [join $levels .]
        foreach inst [$block getInsts] {
            if {[is_flop $inst] && [string first "$unit." [$inst getName]] == 0} {
                lappend unit_registers [pin_name [lindex [clock_pins $inst] 0]]
            }
        }
        set levels [lrange $levels 0 end-1]
    }
    set unit_registers [sample $unit_registers]
    set offset [expr {[string match u_taps.* $inst_name] ? $::env(TABLE_CLOCK_DELAY) : 0}]
    set target [expr {[mean_arrival $unit_registers] + $offset}]

    set net_name [lindex [lsearch -inline -index 0 $macro_clock_pins [lindex $iterms 0]] 1]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set hook ""
    set best_distance 1e12
    set earliest ""
    foreach driver [dict get $drivers_by_net $net_name] {
        lassign $driver net dx dy arrival
        if {$earliest eq "" || $arrival < [lindex $earliest 3]} {
            set earliest $driver
        }
        if {$arrival > $target - $::env(MACRO_CLOCK_LEAD) || $net in $hooks} continue
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set hook $net
            set best_distance $distance
        }
    }
    if {$hook eq ""} {
        set hook [lindex $earliest 0]
    }
    lappend hooks $hook
    foreach iterm $iterms {
        $iterm connect $hook
    }

    set pin_names [lmap iterm $iterms { pin_name $iterm }]
    # The driver stands just outside the halo of the face that carries the clock pin
    set macro_box [[[lindex $iterms 0] getInst] getBBox]
    set outward [expr {$x - [$macro_box xMin] < [$macro_box xMax] - $x ? -1.0 : 1.0}]
    set location [list [expr {[microns $x] + $outward * ($::env(MACRO_HALO) + 1.0)}] [microns $y]]
    set driver [insert_buffer -buffer_cell $::env(MACRO_CLOCK_DRIVER) -load_pins [get_pins $pin_names] \
        -location $location -buffer_name macro_clock_driver -net_name macro_clock]
    set driver [$block findInst [get_full_name $driver]]
    set chain {}
    set head [lindex [clock_pins $driver] 0]
    set before [mean_arrival $pin_names]
    set arrival $before
    while {$target - $arrival > 0.5 * $::env(MACRO_CLOCK_STEP) && [llength $chain] < $::env(MACRO_CLOCK_MAX_BUFFERS)} {
        set buffer [add_delay $driver $head]
        lappend chain $buffer
        set head [lindex [clock_pins $buffer] 0]
        set arrival [mean_arrival $pin_names]
    }
    dict set branches [string map {\\ {}} $inst_name] [dict create cell $driver probes $pin_names \
        target_pins $unit_registers offset $offset sizes $::env(CTS_DRIVER_SIZES) kind macro chain $chain \
        hook [format "%s, %.1f um away, %.1f ps before its delay buffers" [$hook getName] [microns $best_distance] $before]]
}

# Gate branches, and the leaves of the registers that no gate drives
foreach gate [clock_gates] {
    set registers [branch_registers [[$gate findITerm GCLK] getNet]]
    if {[llength $registers] == 0} continue
    dict set branches [string map {\\ {}} [$gate getName]] [dict create cell $gate probes [sample $registers] \
        sizes $::env(CTS_GATE_SIZES) kind gate chain {}]
}
# A table's write clock gate drives only the slices' write clock pins. It is tuned last, to the
# mean arrival at the same slices' read clock pins, since the address net reaches both ports.
foreach gate [clock_gates] {
    set net [[$gate findITerm GCLK] getNet]
    if {![write_clock_net $net]} continue
    set write_pins {}
    set read_pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend write_pins [pin_name $iterm]
        lappend read_pins [pin_name [[$iterm getInst] findITerm rclk]]
    }
    dict set branches [string map {\\ {}} [$gate getName]] [dict create cell $gate probes $write_pins \
        target_pins $read_pins sizes $::env(CTS_GATE_SIZES) kind write_gate chain {}]
}
# Each leaf buffer under a gate is a branch of its own too, tuned after its gate, since leaves of
# one gate with other loads and wires otherwise spread its registers by up to 15 ps
foreach gate [clock_gates] {
    set gate_name [string map {\\ {}} [$gate getName]]
    foreach net [lrange [tree_nets [[$gate findITerm GCLK] getNet]] 1 end] {
        set registers [lmap iterm [register_loads $net] { pin_name $iterm }]
        if {[llength $registers] == 0} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf [$iterm getInst]
            }
        }
        dict set branches [$leaf getName] [dict create cell $leaf probes [sample $registers] \
            sizes $::env(CTS_LEAF_SIZES) kind gate_leaf chain {} gate $gate_name]
    }
}
# cfg_clk's leaves stay within its own cells
foreach clock {core_clk cfg_clk} {
    set sizes $::env(CTS_LEAF_SIZES)
    if {$clock eq "cfg_clk"} {
        set sizes [lmap cell $::env(CFG_CTS_BUFFERS) { lindex [split $cell _] 0 }]
    }
    foreach net [tree_nets [$block findNet $clock]] {
        set registers [register_loads $net]
        if {[llength $registers] == 0} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf [$iterm getInst]
            }
        }
        dict set branches [$leaf getName] [dict create cell $leaf \
            probes [sample [lmap iterm $registers { pin_name $iterm }]] sizes $sizes kind leaf chain {}]
    }
}

# A branch may keep the edge that the builder gave it where that is slower than CTS_MAX_SLEW, as
# at the macros' clock pins
foreach name [dict keys $branches] {
    set output [lindex [clock_pins [dict get $branches $name cell]] 1]
    dict set branches $name slew_limit [expr {max($::env(CTS_MAX_SLEW), [get_property [get_pins [pin_name $output]] slew_max])}]
}

# Branches in the groups that exchange paths: the position unit's gates, each bank's gates, the
# output lane gates, each kernel lane's pipeline gates, and the leaves of the saturation registers
proc grouped {name} {
    if {[regexp {^(u_position\.|g_bank\[\d+\]\.u_bank\.|u_output\.g_lane\[\d+\]\.u_lane_gate|u_kernel\.g_lane\[\d+\]\.)} $name]} {
        return 1
    }
    expr {[lsearch -exact $::saturation_leaves $name] >= 0}
}

set saturation_leaves {}
dict for {name branch} $branches {
    if {[dict get $branch kind] ne "leaf"} continue
    set net [[lindex [clock_pins [dict get $branch cell]] 1] getNet]
    foreach iterm [register_loads $net] {
        if {[regexp {(update_clipped|^u_output\.clipped|saturated_flag)} [string map {\\ {}} [[$iterm getInst] getName]]]} {
            lappend saturation_leaves $name
            break
        }
    }
}

# Tuning
# Gates and leaves go first, to the mean register arrival of their clock, and then the macros to
# that of their units. A macro first gains or loses delay buffers on its own net where the tuning
# of its unit moved the target by more than half a step, and then its top delay buffer is tuned.
# There is one pass. A second one at a tolerance of 2 ps undid more than it mended, because a gate
# of another size loads its net differently and moves the branches beside it.
set balance_report [open $reports/cts_balance.rpt w]
puts $balance_report "# clock branches brought to their targets at the slow corner, ps"
puts $balance_report [format "%-40s %-5s %7s %7s %7s %-24s %-24s %s" \
    branch kind target before after "cell before" "cell after" delays]
set targets {}
foreach clock {core_clk cfg_clk} {
    dict set targets $clock [lindex [register_latency $clock slow] 3]
}

# Branches outside the top gate of the data path: the gates on the trunk itself and the leaves of
# ungated registers. Routed, they came about 6 ps earlier against the branches under the top gate
# than the placement estimate had them, so they aim that much later.
set inside_top_gate {}
set nets [list [[[$block findInst $::env(CTS_TOP_GATE)] findITerm GCLK] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict set inside_top_gate [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || !([buffer_like $inst] || [is_gate $inst])} continue
        set output [lindex [clock_pins $inst] 1]
        if {$output ne "" && ![dict exists $inside_top_gate [[$output getNet] getName]]} {
            lappend nets [$output getNet]
        }
    }
}
proc outside_top_gate {cell} {
    set input [[lindex [clock_pins $cell] 0] getNet]
    expr {![dict exists $::inside_top_gate [$input getName]]}
}
set tuned_cells {}
# The leaves of grouped gates get a second pass, because tuning one leaf changes the load on its
# gate's net and moves the leaves beside it by a few ps.
foreach kind {gate gate_leaf gate_leaf_again leaf macro write_gate} {
    dict for {name branch} $branches {
        if {$kind eq "gate_leaf_again"} {
            if {[dict get $branch kind] ne "gate_leaf" || ![grouped [dict get $branch gate]]} continue
        } elseif {[dict get $branch kind] ne $kind} continue
        set cell [dict get $branch cell]
        set probes [dict get $branch probes]
        set before [mean_arrival $probes]
        if {$kind eq "macro"} {
            set target [expr {[mean_arrival [dict get $branch target_pins]] + [dict get $branch offset]}]
            set chain [dict get $branch chain]
            set arrival $before
            while {$target - $arrival > 0.5 * $::env(MACRO_CLOCK_STEP) && [llength $chain] < $::env(MACRO_CLOCK_MAX_BUFFERS)} {
                set head [lindex [clock_pins [expr {[llength $chain] ? [lindex $chain end] : $cell}]] 0]
                lappend chain [add_delay $cell $head]
                set arrival [mean_arrival $probes]
            }
            while {$arrival - $target > 0.5 * $::env(MACRO_CLOCK_STEP) && [llength $chain]} {
                remove_delay [lindex $chain end]
                set chain [lrange $chain 0 end-1]
                set arrival [mean_arrival $probes]
            }
            dict set branches $name chain $chain
            if {[llength $chain]} {
                set cell [lindex $chain end]
                dict set branch sizes $::env(CTS_LEAF_SIZES)
                dict set branch slew_limit $::env(CTS_MAX_SLEW)
            }
        } elseif {$kind eq "write_gate"} {
            set target [mean_arrival [dict get $branch target_pins]]
        } else {
            with_output_to_variable text [list report_arrival -scene slow [get_pins [lindex $probes 0]]]
            regexp {\((\S+) \^\)} $text -> clock
            set target [dict get $targets $clock]
        }
        set tolerance $::env(CTS_BALANCE_TOLERANCE)
        if {[grouped $name] || ([dict exists $branch gate] && [grouped [dict get $branch gate]])} {
            set tolerance $::env(CTS_GROUP_TOLERANCE)
        }
        if {$kind ni {macro write_gate} && $clock eq "core_clk" && [outside_top_gate $cell]} {
            set target [expr {$target + $::env(CTS_OUTSIDE_TOP_GATE_OFFSET)}]
            set tolerance $::env(CTS_GROUP_TOLERANCE)
        }

        # The input ports' capture gate keeps the place that release 3.1's tree gave it against
        # the mean arrival, from which the port budgets count. Each ps that it comes earlier costs
        # about 0.95 ps of in_ setup.
        if {$name eq $::env(CTS_INPUT_CAPTURE_GATE) || ([dict exists $branch gate]
                && [dict get $branch gate] eq $::env(CTS_INPUT_CAPTURE_GATE))} {
            set target [expr {$target + $::env(CTS_INPUT_CAPTURE_OFFSET)}]
            set tolerance $::env(CTS_INPUT_CAPTURE_TOLERANCE)
        }
        if {abs([mean_arrival $probes] - $target) <= $tolerance} continue

        set master [[$cell getMaster] getName]
        set after [walk_cell $cell $probes $target [dict get $branch sizes] [dict get $branch slew_limit] $tolerance]
        lappend tuned_cells $cell
        puts $balance_report [format "%-40s %-5s %7.1f %7.1f %7.1f %-24s %-24s %d%s" $name $kind \
            $target $before $after $master [[$cell getMaster] getName] [llength [dict get $branches $name chain]] \
            [expr {$kind eq "macro" ? " on [dict get $branch hook]" : ""}]]
    }
}
puts "clock tree: [llength $tuned_cells] of [dict size $branches] branches tuned"
close $balance_report

# The repair after the tree must keep the tuned cells, the macro drivers and the delay buffers
set kept $tuned_cells
dict for {name branch} $branches {
    if {[dict get $branch kind] eq "macro"} {
        lappend kept [dict get $branch cell]
    }
    lappend kept {*}[dict get $branch chain]
}
set_dont_touch [get_cells [lmap cell [lsort -unique $kept] { $cell getName }]]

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
port_hold_credit 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
port_hold_credit 0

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
set input_gate [$block findInst $::env(CTS_INPUT_CAPTURE_GATE)]
set input_mean [mean_arrival [branch_registers [[$input_gate findITerm GCLK] getNet]]]
set core_mean [lindex [register_latency core_clk slow] 3]
puts $channel [format "input capture gate: mean %6.1f ps at SS, %+5.1f ps from the core_clk mean (aim %+.1f)" \
    $input_mean [expr {$input_mean - $core_mean}] $::env(CTS_INPUT_CAPTURE_OFFSET)]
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
