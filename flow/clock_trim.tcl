# Clock leaves trimmed on the routed database
# The tree was balanced on placement parasitics. On routed wires its leaves drift a few ps apart
# again, which widens the groups of branches that exchange paths. Each leaf buffer of core_clk is
# moved towards the mean register arrival by its threshold voltage alone, which keeps footprint and
# pins, so nothing is routed again. A step stands only where it brings the leaf closer and setup
# keeps VT_SETUP_FLOOR and hold CLOCK_TRIM_HOLD_MARGIN.

source flow/common.tcl
load_clocked_stage eco
read_spef $flow_dir/eco.spef

set block [ord::get_db_block]
set reports $flow_dir/reports
set tolerance $::env(CLOCK_TRIM_TOLERANCE)

# Midpoint of the early and late arrival of the rising clock at a pin at SS
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc mean_arrival {pins} {
    set times [lmap pin $pins { clock_arrival $pin }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc worst_ps {kind} {
    sta::format_time [sta::worst_slack_cmd $kind] 3
}

# Leaf buffers of core_clk: buffers of the tree whose output drives registers
set leaves {}
set nets [list [[$block findBTerm core_clk] getNet]]
set seen {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
            lappend registers [get_pins [format "%s/%s" [$inst getName] [[$iterm getMTerm] getName]]]
            continue
        }
        if {!([buffer_like $inst] || [string match ICG* [[$inst getMaster] getName]])} continue
        if {[[$iterm getMTerm] getName] ni {A CLK} || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    if {[llength $registers] == 0} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [buffer_like [$iterm getInst]]} {
            lappend leaves [list [$iterm getInst] $registers]
        }
    }
}

lassign [register_latency core_clk slow] count earliest latest target
set floor [expr {min($::env(VT_SETUP_FLOOR), [worst_ps max])}]
set hold_margin [expr {min($::env(CLOCK_TRIM_HOLD_MARGIN), [worst_ps min])}]
set summary [open $reports/clock_trim.rpt w]
puts $summary "# leaf buffers of core_clk trimmed by threshold voltage at SS with the stage's extraction"
puts $summary [format "before: %d registers, %.1f to %.1f ps, mean %.1f, skew %.1f ps; setup %.1f ps, hold %.1f ps" \
    $count $earliest $latest $target [expr {$latest - $earliest}] [worst_ps max] [worst_ps min]]

# One flavour at a time: slower (SL to L to R) for a leaf that comes early, faster for a late one
set order {SL L R}
set moved 0
set steps 0
foreach entry $leaves {
    lassign $entry leaf registers
    set step 16
    set probes {}
    for {set index 0} {$index < [llength $registers]} {incr index [expr {max(1, [llength $registers] / $step)}]} {
        lappend probes [lindex $registers $index]
    }
    set mean [mean_arrival $probes]
    set changed 0

    # Tuned tree cells are dont_touch against repair. The mark is lifted for the swap and put back.
    set kept [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    while {abs($mean - $target) > $tolerance} {
        set master [$leaf getMaster]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt]} break
        set next [expr {[lsearch $order $vt] + ($mean < $target ? 1 : -1)}]
        if {$next < 0 || $next >= [llength $order]} break
        $leaf swapMaster [[ord::get_db] findMaster $stem[lindex $order $next]]
        set trial [mean_arrival $probes]
        if {abs($trial - $target) >= abs($mean - $target) || [worst_ps max] < $floor || [worst_ps min] < $hold_margin} {
            $leaf swapMaster $master
            break
        }
        set mean $trial
        set changed 1
        incr steps
    }
    $leaf setDoNotTouch $kept
    incr moved $changed
}

lassign [register_latency core_clk slow] count earliest latest mean
puts $summary [format "after: %d leaves of %d moved in %d steps; %.1f to %.1f ps, mean %.1f, skew %.1f ps; setup %.1f ps, hold %.1f ps" \
    $moved [llength $leaves] $steps $earliest $latest $mean [expr {$latest - $earliest}] [worst_ps max] [worst_ps min]]
close $summary

global_connect
check_supplies
check_macros
save_stage clock_trim
