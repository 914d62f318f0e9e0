# Rehearsal of a metal-only fix, a spare buffer on a quiet register port net that keeps the function

set clock cfg_clk
set max_loads 3
set min_setup_slack 1000.0
set min_hold_slack 30.0
set spare_patterns {spare_regport*_buf_* spare_*_buf_*}
set new_net metal_eco_rehearsal_net

# Candidate nets
# Every load is the data pin of a cfg_clk flop and every path into it starts on cfg_clk, so the
# buffer lands on no crossing. Scan pins and synchronizer stages are left alone.
set data_pins {}
foreach pin [all_registers -clock $clock -data_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[[$iterm getMTerm] getName] in {SI SE} || [string match *sync* $cell] || [string match *reset* $cell]} {
        continue
    }
    dict set data_pins $iterm $pin
}

set candidates {}
foreach iterm [dict keys $data_pins] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $candidates $net] || [llength [$net getBTerms]]} {
        continue
    }
    set driver {}
    set loads {}
    set fit 1
    foreach member [$net getITerms] {
        if {[$member isOutputSignal]} {
            lappend driver $member
        } elseif {[dict exists $data_pins $member]} {
            lappend loads $member
        } else {
            set fit 0
        }
    }
    if {!$fit || [llength $driver] != 1 || [llength $loads] > $max_loads} {
        continue
    }
    set setup 1e9
    set hold 1e9
    foreach member [concat $driver $loads] {
        set pin [sta::db_to_sta_pin $member]
        set domains [lmap domain [get_property $pin clock_domains] {get_full_name $domain}]
        if {$domains ne $clock} {
            set fit 0
        }
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    if {$fit && $setup >= $min_setup_slack && $hold >= $min_hold_slack} {
        dict set candidates $net [list $driver $loads $setup $hold]
    }
}
if {![dict size $candidates]} {
    error "rehearsal: no $clock net with up to $max_loads loads, $min_setup_slack ps of setup and $min_hold_slack ps of hold slack"
}

# Nearest pair of free spare buffer and candidate net, by the Manhattan length from the spare to every pin
foreach pattern $spare_patterns {
    set spares [free_spares $pattern]
    if {[llength $spares]} {
        break
    }
}
if {![llength $spares]} {
    error "rehearsal: no free spare buffer"
}
set best {}
foreach spare $spares {
    lassign [[$block findInst $spare] getLocation] spare_x spare_y
    dict for {net fields} $candidates {
        set length 0
        foreach member [concat {*}[lrange $fields 0 1]] {
            lassign [[$member getInst] getLocation] x y
            incr length [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        }
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $spare $net]
        }
    }
}
lassign $best length spare net
lassign [dict get $candidates $net] driver loads setup hold
set net_name [$net getName]
set choice [format "rehearsal: %s on net %s (driver %s, %d loads), %.1f um to its pins, setup %.1f ps, hold %.1f ps" \
    $spare $net_name [[$driver getInst] getName] [llength $loads] [microns $length] $setup $hold]
puts $choice
puts $changes "# $choice"

# Change
# The old net keeps its driver and feeds the buffer, and the new net takes the old loads.
set input [lindex [spare_pins $spare input] 0]
set output [lindex [spare_pins $spare output] 0]
eco_connect $spare $input $net_name
eco_connect $spare $output $new_net
foreach load $loads {
    eco_connect [[$load getInst] getName] [[$load getMTerm] getName] $new_net
}
