# Clock branches behind every clock gate at SS, and the spread between the gates that exchange paths

source flow/common.tcl

foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)

# Placement estimate, or a SPEF read before and after the constraints as in the path report
set parasitics $::env(CLOCK_SPEF)
if {$parasitics ne "placement"} {
    if {![file readable $parasitics]} {
        error "no SPEF at $parasitics"
    }
    read_spef $parasitics
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
    source $::env(RC_SETTINGS)
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}

set block [ord::get_db_block]

# Before the tree, the clock ports drive the registers and gates themselves
foreach clock {core_clk cfg_clk} {
    set root [$block findNet $clock]
    set buffers [llength [lmap iterm [$root getITerms] {
        if {![$iterm isInputSignal] || ![buffer_like [$iterm getInst]]} continue
        set iterm
    }]]
    if {$buffers == 0} {
        error "$clock has no tree: its port drives [llength [$root getITerms]] pins and no buffer"
    }
}

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc short_name {name} {
    regsub {\.u_icg$} [string map {\\ {}} $name] {}
}

# Midpoint of the early and late rising arrival at a clock pin
proc arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $name]]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $name"
    }
    expr {($early + $late) / 2.0}
}

# Half perimeter of the box around a branch's registers, in um
proc span {iterms} {
    if {[llength $iterms] == 0} {
        return 0.0
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc statistics {times} {
    set sorted [lsort -real $times]
    list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Sinks on a net and behind its buffers, up to the next gate. A leaf buffer drives a register or a
# macro, and a register on the net itself has none. Levels are the buffers from the net to a register.
proc branch {net} {
    set registers {}
    set macros {}
    set gates 0
    set leaves 0
    set direct 0
    set levels {}
    set others {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net depth
        set nets [lrange $nets 1 end]
        set drives_sink 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[buffer_like $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [list [$out getNet] [expr {$depth + 1}]]
                    }
                }
            } elseif {[is_gate $inst]} {
                incr gates
            } elseif {[[$inst getMaster] isBlock]} {
                lappend macros $iterm
                set drives_sink 1
            } elseif {[is_flop $inst]} {
                lappend registers $iterm
                lappend levels $depth
                set drives_sink 1
                if {$depth == 0} {
                    incr direct
                }
            } else {
                lappend others "[$inst getName] ([[$inst getMaster] getName])"
            }
        }
        if {$drives_sink && $depth > 0} {
            incr leaves
        }
    }
    if {[llength $others]} {
        error "a clock branch reaches [llength $others] pins of neither register, macro, gate nor buffer, first [lindex $others 0]"
    }
    dict create registers $registers macros $macros gates $gates leaves $leaves direct $direct levels $levels
}

# Branches
# One for each gate that drives a net (the spare gates drive none), and one for the registers on
# each clock port's own tree
set gates {}
foreach inst [$block getInsts] {
    if {[is_gate $inst] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend gates [list [short_name [$inst getName]] $inst]
    }
}
if {[llength $gates] == 0} {
    error "no clock gate drives a clock net"
}
set branches {}
foreach entry [lsort -dictionary -index 0 $gates] {
    lassign $entry name inst
    dict set branches $name [branch [[$inst findITerm GCLK] getNet]]
}
foreach clock {core_clk cfg_clk} {
    dict set branches "$clock ungated" [branch [$block findNet $clock]]
}

# Arrival at every register and macro clock pin
set register_total 0
set macro_arrivals {}
dict for {name data} $branches {
    set times [lmap iterm [dict get $data registers] { arrival $iterm }]
    dict set branches $name times $times
    incr register_total [llength $times]
    foreach iterm [dict get $data macros] {
        dict lappend macro_arrivals [short_name [[$iterm getInst] getName]] [arrival $iterm]
    }
}
if {$register_total == 0} {
    error "no register found behind the clock ports and gates"
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "# clock branches at SS, [file tail $::env(CLOCK_DB)] with [file tail $parasitics] parasitics"
puts $report "# times in ps, midpoints of early and late arrival at the register clock pins"
puts $report "# direct: registers on the gate's own net, without a leaf buffer"
puts $report "# span: half perimeter of the box around the registers, in um"
puts $report [format "%-34s %9s %6s %5s %6s %6s %6s %6s %8s %8s %8s %6s" \
    branch registers macros gates direct leaves levels span earliest latest mean spread]

set leaf_total 0
set unbuffered {}
dict for {name data} $branches {
    set times [dict get $data times]
    set leaves [dict get $data leaves]
    incr leaf_total $leaves
    if {[dict get $data direct] > 0 && ![string match *ungated $name]} {
        lappend unbuffered "$name ([dict get $data direct])"
    }
    if {[llength $times] == 0} {
        puts $report [format "%-34s %9d %6d %5d %6d %6d %6s %6s" $name 0 [llength [dict get $data macros]] \
            [dict get $data gates] 0 $leaves - -]
        continue
    }
    lassign [statistics $times] earliest latest mean
    set levels [lsort -integer [dict get $data levels]]
    puts $report [format "%-34s %9d %6d %5d %6d %6d %6s %6.1f %8.1f %8.1f %8.1f %6.1f" $name [llength $times] \
        [llength [dict get $data macros]] [dict get $data gates] [dict get $data direct] $leaves \
        "[lindex $levels 0]-[lindex $levels end]" [span [dict get $data registers]] \
        $earliest $latest $mean [expr {$latest - $earliest}]]
}

puts $report ""
puts $report "macro clock pins"
dict for {name times} $macro_arrivals {
    lassign [statistics $times] earliest latest mean
    puts $report [format "%-34s %9d pins %8.1f %8.1f" $name [llength $times] $earliest $latest]
}

# Groups of branches that exchange paths
# The position unit's gates, each bank's gates with its macro, the output lane gates, each
# kernel lane's pipeline gates and the saturation registers
set groups {}
foreach name [dict keys $branches] {
    if {[string match u_position.* $name]} {
        dict lappend groups position $name
    } elseif {[regexp {^g_bank\[(\d+)\]\.u_bank\.} $name -> bank]} {
        dict lappend groups "bank $bank" $name
    } elseif {[regexp {^u_output\.g_lane\[\d+\]\.u_lane_gate$} $name]} {
        dict lappend groups "output lanes" $name
    } elseif {[regexp {^u_kernel\.g_lane\[(\d+)\]\.} $name -> lane]} {
        dict lappend groups "kernel lane $lane" $name
    }
}
dict for {name times} $macro_arrivals {
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.} $name -> bank]} {
        dict lappend groups "bank $bank" $name
    }
}

# Saturation status: the clip registers of the banks and the output, and the two STATUS flags
# that capture them, against the output lane gates whose registers launch the output's clip
set saturation_times {}
dict for {name data} $branches {
    foreach iterm [dict get $data registers] time [dict get $data times] {
        if {[regexp {(update_clipped|^u_output\.clipped|saturated_flag)} [short_name [[$iterm getInst] getName]]]} {
            lappend saturation_times $time
        }
    }
}
if {[llength $saturation_times] == 0} {
    error "no saturation register found"
}
dict set macro_arrivals "saturation registers" $saturation_times
dict lappend groups saturation "saturation registers"
foreach name [dict keys $branches] {
    if {[regexp {^u_output\.g_lane\[\d+\]\.u_lane_gate$} $name]} {
        dict lappend groups saturation $name
    }
}

puts $report ""
puts $report "groups: the mean of each member, and the spread over all their registers and macro pins"
foreach group [lsort -dictionary [dict keys $groups]] {
    set all {}
    set means {}
    foreach member [dict get $groups $group] {
        set times [expr {[dict exists $macro_arrivals $member] ? [dict get $macro_arrivals $member] : [dict get $branches $member times]}]
        if {[llength $times] == 0} continue
        lappend all {*}$times
        lappend means [lindex [statistics $times] 2]
    }
    if {[llength $all] == 0} {
        error "group $group has no register or macro pin"
    }
    lassign [statistics $all] earliest latest
    lassign [statistics $means] low high
    puts $report [format "group %-14s %2d members, means %6.1f to %6.1f (%4.1f apart), arrivals %6.1f to %6.1f, spread %5.1f ps" \
        $group [llength $means] $low $high [expr {$high - $low}] $earliest $latest [expr {$latest - $earliest}]]
}

# Whole clocks
puts $report ""
foreach clock {core_clk cfg_clk} {
    lassign [register_latency $clock ""] count earliest latest mean
    if {$count == 0} {
        error "no register on $clock"
    }
    puts $report [format "overall %-8s %5d registers, %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
        $clock $count $earliest $latest $mean [expr {$latest - $earliest}]]
}
puts $report [format "leaf buffers %d, gates %d, gates without a leaf buffer %d%s" $leaf_total [llength $gates] \
    [llength $unbuffered] [expr {[llength $unbuffered] ? ": [join $unbuffered {, }]" : ""}]]
close $report
puts "clock report: [llength $gates] gates, $register_total registers, [llength $unbuffered] gates without a leaf buffer"
