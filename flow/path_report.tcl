# Worst paths of the final layout by class, at one corner and in one mode

source flow/common.tcl

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set count $::env(TIMING_PATH_COUNT)

# One corner: its cell libraries and the macros' typical view
foreach lib [concat $::env([dict get {SS LIB_SS FF LIB_FF} $corner]) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(TIMING_DB)

# Parasitics that sign-off extracted, or the placement estimate for a stage before routing. On a
# placed database without a tree the clocks stay ideal, as the stage's own repair saw them.
set parasitics $::env(TIMING_SPEF)
set clocks [expr {[info exists ::env(TIMING_CLOCKS)] ? $::env(TIMING_CLOCKS) : "propagated"}]
if {$clocks ni {ideal propagated}} {
    error "TIMING_CLOCKS is $clocks, not ideal or propagated"
}
if {$parasitics ne "placement"} {
    read_spef $parasitics
}

# The mode's constraints, with the tree built where there is one, so the port delays count from
# the mean register arrival. The parasitics are read again because a set_load after them is not
# timed until then.
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_constraints $::env(TIMING_SDC)
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
if {$parasitics eq "placement"} {
    source $::env(RC_SETTINGS)
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}

# Clock arrival at the registers
set clock_lines {}
if {$mode eq "func"} {
    foreach clock {core_clk cfg_clk} {
        lassign [register_latency $clock ""] registers earliest latest mean
        set line [format "clock %s: %d registers, latency %.1f to %.1f ps, mean %.1f, spread %.1f ps" \
            $clock $registers $earliest $latest $mean [expr {$latest - $earliest}]]
        lappend clock_lines $line
        puts $line
    }
}

# Classes
# A path belongs to the first class that takes it, in the order of this list
set classes {crossing gate_enable saturation bank_loop macro_outputs macro_inputs ports position kernel merge rest}

proc bank_of {name} {
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.} $name -> bank]} {
        return $bank
    }
    return ""
}

proc is_flop_cell {inst} {
    regexp {^(SDF|DFF)} [get_property $inst ref_name]
}

proc path_class {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
        return crossing
    }
    set start_port [get_property $start is_port]
    set end_port [get_property $end is_port]

    # Clock gate enables, checked against the gate's own clock pin
    if {!$end_port && [string match ICG* [get_property [get_property $end instance] ref_name]]} {
        return gate_enable
    }

    # Saturation status: into the clip registers and the two flags
    if {!$end_port && [regexp {(update_clipped|^u_output\.clipped|saturated_flag)} [get_full_name [get_property $end instance]]]} {
        return saturation
    }

    set start_macro [expr {!$start_port && [is_macro_pin $start]}]
    set end_macro [expr {!$end_port && [is_macro_pin $end]}]

    # Bank loop: a bank's own flops into its flops or onto its macro's write pins
    if {!$start_port && !$end_port && !$start_macro} {
        set start_cell [get_property $start instance]
        set end_cell [get_property $end instance]
        set bank [bank_of [get_full_name $start_cell]]
        if {$bank ne "" && [is_flop_cell $start_cell] && [bank_of [get_full_name $end_cell]] eq $bank} {
            if {[is_flop_cell $end_cell]} {
                return bank_loop
            }
            if {$end_macro && [regexp {/(wdata_in|waddr_in|wen_in)} [get_full_name $end]]} {
                return bank_loop
            }
        }
    }

    if {$start_macro} {
        return macro_outputs
    }
    if {$end_macro} {
        return macro_inputs
    }
    if {$start_port || $end_port} {
        return ports
    }
    set end_name [get_full_name [get_property $end instance]]
    if {[string match u_position.* $end_name]} {
        return position
    }
    if {[string match u_kernel.* $end_name]} {
        return kernel
    }
    if {[string match u_merge.* $end_name]} {
        return merge
    }
    return rest
}

# Worst path of each endpoint in each class, worst first: {slack endpoint path_end}
proc classified_paths {side} {
    set found [dict create]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 \
            -endpoint_path_count $::env(TIMING_PATHS_PER_ENDPOINT) -unique_paths_to_endpoint] {
        set class [path_class $path_end]
        set end [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {[dict exists $found $class $end] && [lindex [dict get $found $class $end] 0] <= $slack} continue
        dict set found $class $end [list $slack $end $path_end]
    }
    set sorted [dict create]
    dict for {class ends} $found {
        dict set sorted $class [lsort -real -index 0 [dict values $ends]]
    }
    return $sorted
}

proc overall_worst {paths limit} {
    set all {}
    dict for {class entries} $paths {
        foreach entry $entries {
            lappend all [linsert $entry end $class]
        }
    }
    set seen {}
    set worst {}
    foreach entry [lsort -real -index 0 $all] {
        set end [lindex $entry 1]
        if {[dict exists $seen $end]} continue
        dict set seen $end 1
        lappend worst $entry
        if {[llength $worst] == $limit} break
    }
    return $worst
}

# Excerpts
proc is_macro_pin {pin} {
    [[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock
}

proc short_cell {inst} {
    regsub {_ASAP7_75t_} [get_property $inst ref_name] {_}
}

proc picoseconds {seconds} {
    sta::time_sta_ui $seconds
}

# Centre of the pin's instance, or of the port's shape, in um
proc pin_place {pin} {
    if {[get_property $pin is_port]} {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    } else {
        set box [[sta::sta_to_db_inst [get_property $pin instance]] getBBox]
    }
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    lassign [pin_place $from] x0 y0
    lassign [pin_place $to] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# The launching register's clock pin follows the startpoint in the path's pins, which run backwards
proc launch_clock_pin {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set pins [[$path_end path] pins]
    set at [lsearch -exact [lmap pin $pins { get_full_name $pin }] $start]
    if {$at < 0 || $at + 1 >= [llength $pins]} {
        error "no launch clock pin behind $start"
    }
    lindex $pins $at+1
}

# Launch clock arrival. Under set_max_delay -ignore_clock_latency the data counts from the bare
# edge. The timer then gives the capture side no clock delay either, which is how it is told here.
proc launch_time {path_end side} {
    if {[$path_end is_path_delay] && [$path_end target_clk_delay] == 0.0} {
        return 0.0
    }
    if {$::clocks eq "ideal"} {
        return 0.0
    }
    get_property [launch_clock_pin $path_end] arrival_${side}_rise
}

# {kind label delay um} for each stage, from the launch clock pin or the input port on
proc path_stages {path_end side} {
    set points [get_property $path_end points]
    set start [get_property $path_end startpoint]
    set previous_pin [get_property [lindex $points 0] pin]
    set previous [get_property [lindex $points 0] arrival]
    set stages {}
    if {![get_property $start is_port]} {
        set clock_pin [launch_clock_pin $path_end]
        set launch [launch_time $path_end $side]
        set label "[short_cell [get_property $start instance]] [get_property $clock_pin lib_pin_name]->[get_property $start lib_pin_name]"
        lappend stages [list cell $label [expr {$previous - $launch}] 0.0]
    }
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set delay [expr {$arrival - $previous}]
        if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
            lappend stages [list wire "wire" $delay [distance $previous_pin $pin]]
        } else {
            lappend stages [list cell [short_cell [get_property $pin instance]] $delay 0.0]
        }
        set previous_pin $pin
        set previous $arrival
    }
    return $stages
}

proc path_excerpt {path_end side class} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set lines [list [format "  %+7.1f  %s -> %s  (%s)" $slack [get_full_name $start] [get_full_name $end] $class]]

    # Clocks and the check
    set points [get_property $path_end points]
    set margin [picoseconds [$path_end margin]]
    if {[get_property $end is_port]} {
        set check "output delay"
    } else {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
    }
    if {[get_property $start is_port]} {
        set launch_text "input at [format %.1f [get_property [lindex $points 0] arrival]]"
    } elseif {[$path_end is_path_delay] && [$path_end target_clk_delay] == 0.0} {
        set launch_text "clock latency ignored"
    } else {
        set launch_text "clock [format %.1f [launch_time $path_end $side]] at launch"
    }
    set required [get_property $path_end required]
    if {[$path_end is_path_delay]} {
        lappend lines [format "           %s, bound by set_max_delay, required %.1f, %s %.1f" \
            $launch_text $required $check $margin]
    } else {
        # The timer adds the pessimism credit to the required time on both sides
        set capture [picoseconds [$path_end target_clk_delay]]
        set crpr [picoseconds [$path_end crpr]]
        set capture_edge [picoseconds [$path_end target_clk_arrival]]
        if {$side eq "max"} {
            set uncertainty [expr {$capture_edge + $crpr - $margin - $required}]
        } else {
            set uncertainty [expr {$required - $capture_edge - $margin - $crpr}]
        }
        lappend lines [format "           %s, %.1f at capture, pessimism %.1f, %s %.1f, uncertainty %.1f" \
            $launch_text $capture [expr {abs($crpr)}] $check $margin $uncertainty]
    }

    # Stages
    set stages [path_stages $path_end $side]
    set cells 0.0
    set cell_count 0
    set wires 0.0
    set length 0.0
    foreach stage $stages {
        lassign $stage kind label delay um
        if {$kind eq "cell"} {
            set cells [expr {$cells + $delay}]
            incr cell_count
        } else {
            set wires [expr {$wires + $delay}]
            set length [expr {$length + $um}]
        }
    }
    lappend lines [format "           data %.1f: %d cells %.1f, wires %.1f over %.0f um" \
        [expr {$cells + $wires}] $cell_count $cells $wires $length]
    set ranked [lrange [lsort -real -decreasing -index 2 [lmap stage $stages { linsert $stage end [incr order] }]] \
        0 [expr {$::env(TIMING_STAGES) - 1}]]
    set shown {}
    foreach stage [lsort -integer -index 4 $ranked] {
        lassign $stage kind label delay um
        if {$kind eq "wire"} {
            lappend shown [format "wire %.1f (%.0f um)" $delay $um]
        } else {
            lappend shown [format "%s %.1f" $label $delay]
        }
    }
    lappend lines "           [join $shown { | }]"
    join $lines "\n"
}

# Worst slack in a sign-off report, in its own unit
proc signoff_worst_slack {file} {
    set channel [open $file]
    set slacks {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            lappend slacks $slack
        }
    }
    close $channel
    if {![llength $slacks]} {
        error "no slack line in $file"
    }
    tcl::mathfunc::min {*}$slacks
}

# Report
set report [open $::env(TIMING_REPORT) w]
puts $report "# worst paths, $mode mode, $corner, [file tail $::env(TIMING_DB)] with [file tail $parasitics] parasitics, $clocks clocks"
puts $report "# the $::env(TIMING_PATHS_PER_ENDPOINT) worst paths to each endpoint are classified; times in ps"
puts $report "# stages are the largest cell and wire delays, in path order"
foreach line $clock_lines {
    puts $report $line
}

set worst_slacks [dict create]
foreach {side check} {max setup min hold} {
    set paths [classified_paths $side]
    set overall [overall_worst $paths $count]
    set worst [lindex $overall 0 0]
    dict set worst_slacks $check $worst
    puts $report ""
    puts $report [format "%s: worst slack %+.1f ps, %d endpoints classified" $check $worst \
        [tcl::mathop::+ {*}[lmap {class entries} $paths { llength $entries }]]]

    puts $report ""
    puts $report "$check, $count worst overall"
    foreach entry $overall {
        lassign $entry slack end path_end class
        puts $report [path_excerpt $path_end $side $class]
    }

    foreach class $classes {
        puts $report ""
        if {![dict exists $paths $class]} {
            puts $report "$check, $class: no timed path"
            continue
        }
        set entries [dict get $paths $class]
        set negative 0.0
        set failing 0
        foreach entry $entries {
            if {[lindex $entry 0] < 0.0} {
                set negative [expr {$negative + [lindex $entry 0]}]
                incr failing
            }
        }
        puts $report [format "%s, %s: %d endpoints, %d failing, tns %.1f ps, %d worst" \
            $check $class [llength $entries] $failing $negative $count]
        foreach entry [lrange $entries 0 [expr {$count - 1}]] {
            lassign $entry slack end path_end
            puts $report [path_excerpt $path_end $side $class]
        }
    }
}

# Sign-off comparison
# The worst listed path of each side is held to sign-off's, so a path that the classes missed
# shows here too. The sign-off reports give times in ns. The two timers calculate some clock gate
# arcs slightly differently, which moved the worst setup at FF by 1.6 ps, so a difference over
# TIMING_AGREEMENT_PS fails the report.
set agreement $::env(TIMING_AGREEMENT_PS)
puts $report ""
set mismatches {}
set compared {setup hold}
if {$::env(TIMING_SIGNOFF_REPORTS) eq "none"} {
    puts $report "against sign-off: not compared, since this stage has not been signed off"
    set compared {}
} else {
    puts $report "against sign-off ($::env(TIMING_SIGNOFF_REPORTS))"
}
foreach check $compared {
    set theirs [expr {1000.0 * [signoff_worst_slack $::env(TIMING_SIGNOFF_REPORTS)/$check.rpt]}]
    set ours [dict get $worst_slacks $check]
    set difference [expr {$ours - $theirs}]
    set verdict [expr {abs($difference) <= $agreement ? "agrees" : "DIFFERS"}]
    puts $report [format "%-6s here %+8.2f ps, sign-off %+8.2f ps, difference %+6.2f ps: %s" \
        $check $ours $theirs $difference $verdict]
    if {$verdict ne "agrees"} {
        lappend mismatches $check
    }
}
close $report

if {[llength $mismatches]} {
    error "worst [join $mismatches { and }] slack differs from sign-off by more than $agreement ps, see $::env(TIMING_REPORT)"
}
puts "paths: $mode $corner written to $::env(TIMING_REPORT)"
