# Metal-only ECO on the final layout, which wires spares by a change list and moves no cell

source flow/common.tcl
read_corner_libraries
read_db $flow_dir/6_final.odb
read_clocked_constraints
set_layout_rules

set block [ord::get_db_block]
set out_dir $::env(METAL_ECO_DIR)
set reports $out_dir/reports
file mkdir $reports

proc extracted_timing {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set slacks {}
    foreach corner {slow fast} {
        dict set slacks $corner [list [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    return $slacks
}

# Base timing, extracted
set before [extracted_timing $out_dir/base.spef]

# Cells as they stand. The stage fails if any of them is added, removed, moved or resized.
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

proc check_cells_kept {placed block} {
    set now [cell_places $block]
    set changed {}
    dict for {name place} $now {
        if {![dict exists $placed $name]} {
            lappend changed "$name added"
        } elseif {[dict get $placed $name] ne $place} {
            lappend changed "$name from [dict get $placed $name] to $place"
        }
    }
    set removed [expr {[dict size $placed] - [dict size $now] + [llength [lsearch -all $changed "* added"]]}]
    if {[llength $changed] || $removed} {
        error "metal_eco: not metal-only, $removed cells removed and [llength $changed] added or changed: [lrange $changed 0 4]"
    }
}

set placed [cell_places $block]

# Change list
# A change file wires spares with these commands, which take odb names:
#   eco_connect INSTANCE PIN NET   the pin leaves its net and joins NET, which is made if needed
#   eco_disconnect INSTANCE PIN    the pin is left open
#   free_spares PATTERN            spares whose inputs are all still on their own tie net
#   spare_pins INSTANCE input|output
#   apply_change_table FILE        every line of a change table, as eco_connect
# A spare is spare_CLUSTER_TYPE_N, and its inputs sit on net spare_CLUSTER_TYPE_N_tie.
set touched {}
set used_spares {}
set held {}
set changes [open $reports/metal_eco_changes.txt w]

# Spares and their tie nets are dont_touch in the base. The mark is lifted for the edit and put back after it.
proc release {object} {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held $object
    }
}

proc net_label {net} {
    expr {$net eq "NULL" ? "(open)" : [$net getName]}
}

proc find_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "metal_eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_eco: $inst_name ([[$inst getMaster] getName]) has no pin $pin"
    }
    if {[regexp {^spare_[a-z]+[0-9]+_[a-z0-9]+_[0-9]+$} $inst_name]} {
        dict set ::used_spares $inst_name 1
    }
    release $inst
    release [$iterm getNet]
    return $iterm
}

proc eco_connect {inst_name pin net_name} {
    set block [ord::get_db_block]
    set iterm [find_iterm $inst_name $pin]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts $::changes "new net $net_name"
    }
    release $net
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched $net_name 1
    puts $::changes "connect $inst_name/$pin: [net_label $old] -> $net_name"
}

proc eco_disconnect {inst_name pin} {
    set iterm [find_iterm $inst_name $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    puts $::changes "disconnect $inst_name/$pin: [net_label $old] -> (open)"
}

proc spare_pins {inst_name direction} {
    set pins {}
    foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            lappend pins [[$iterm getMTerm] getName]
        }
    }
    return $pins
}

proc free_spares {pattern} {
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name] || ![regexp {^spare_[a-z]+[0-9]+_[a-z0-9]+_[0-9]+$} $name]
            || [regexp {_tie_[0-9]+$} $name]} {
            continue
        }
        set tied 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${name}_tie")} {
                set tied 0
            }
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set tied 0
            }
        }
        if {$tied} {
            lappend free $name
        }
    }
    return $free
}

# A change table holds instance, pin, net and the RTL signal on each line
proc apply_change_table {path} {
    set table [open $path]
    while {[gets $table line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[llength $line] != 4} {
            error "metal_eco: $path: not instance, pin, net and signal: $line"
        }
        lassign $line inst_name pin net_name signal
        eco_connect $inst_name $pin $net_name
    }
    close $table
}

# Signal layers as in the route stage, before the session opens
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# A change list is a table of instance, pin, net and the RTL signal, or a Tcl file of the commands above
set change_file $::env(METAL_ECO_CHANGES)
puts $changes "# $change_file"
if {[file extension $change_file] eq ".changes"} {
    apply_change_table $change_file
} else {
    source $change_file
}
if {![dict size $touched]} {
    error "metal_eco: $change_file changed nothing"
}
foreach object $held {
    $object setDoNotTouch 1
}

# A tie net that lost its last load keeps its tie cell, in place and free for a later change
set freed_ties {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers $bterm
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [regexp {^spare_.*_tie$} $name] && [llength $drivers] == 1} {
        lappend freed_ties [[lindex $drivers 0] getName]
    } elseif {[llength $drivers] != 1 || $loads == 0} {
        error "metal_eco: net $name has [llength $drivers] drivers and $loads loads after the changes"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
close $changes
check_cells_kept $placed $block

global_route -end_incremental

detailed_route -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) -top_routing_layer $::env(ROUTE_TOP_LAYER) \
    -output_drc $reports/metal_eco_drc.rpt -verbose 1
set violations [count_markers $reports/metal_eco_drc.rpt]
set antennas [check_antennas -report_file $reports/metal_eco_antennas.rpt]

check_cells_kept $placed $block
check_placement -verbose
check_supplies
check_macros

# Chain list of the ECO: each spare flop follows the flop whose scan output now drives its SI
set chain_lines {}
set base_chains [open $flow_dir/scan_chains.txt]
while {[gets $base_chains line] >= 0} {
    lappend chain_lines [split $line " "]
}
close $base_chains
foreach spare [dict keys $used_spares] {
    set flop [$block findInst $spare]
    if {![string match SDFH* [[$flop getMaster] getName]]} {
        continue
    }
    # Hold buffers may stand between the flop before and this one
    set scan_net [[$flop findITerm SI] getNet]
    set previous {}
    for {set step 0} {$step < 8 && $previous eq ""} {incr step} {
        set driver NULL
        foreach iterm [$scan_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            set previous [$driver getName]
        } else {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set scan_net [$iterm getNet]
                }
            }
        }
    }
    set at [lsearch -index 2 -exact $chain_lines $previous]
    if {$at < 0} {
        error "metal_eco: the scan input of $spare comes from $previous, which is in no chain"
    }
    lassign [lindex $chain_lines $at] chain position
    set chain_lines [linsert $chain_lines [expr {$at + 1}] [list $chain x $spare core_clk]]
}
set chain_file [open $out_dir/scan_chains.txt w]
set position 0
set last_chain {}
foreach line $chain_lines {
    if {[lindex $line 0] eq "#"} {
        puts $chain_file "# scan chains written by flow/metal_eco.tcl from the base chains and the change list: chain position instance clock"
        continue
    }
    lassign $line chain - instance clock
    if {$chain ne $last_chain} {
        set position 0
        set last_chain $chain
    }
    puts $chain_file "$chain $position $instance $clock"
    incr position
}
close $chain_file

write_db $out_dir/metal_eco.odb
write_def $out_dir/metal_eco.def
write_verilog -remove_cells $::env(NETLIST_LEAVE_OUT) $out_dir/metal_eco.v

# Timing after the change, extracted
set after [extracted_timing $out_dir/metal_eco.spef]
set paths $reports/metal_eco_paths.rpt
file delete $paths
foreach spare [dict keys $used_spares] {
    foreach pin [spare_pins $spare output] {
        report_checks -through [get_pins $spare/$pin] -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $paths
        report_checks -through [get_pins $spare/$pin] -path_delay min -scenes fast -digits 1 >> $paths
    }
}

set summary [open $reports/metal_eco.rpt w]
puts $summary "change list: $change_file"
puts $summary "spares used [dict size $used_spares]: [dict keys $used_spares]"
puts $summary "touched nets [dict size $touched]: [dict keys $touched]"
puts $summary "freed tie cells [llength $freed_ties]: $freed_ties"
puts $summary "free spares left [llength [free_spares spare_*]]"
puts $summary "cells added, removed or moved: 0 of [dict size $placed]"
puts $summary "router violations $violations, antenna violations $antennas"
puts $summary [format "%-6s %-5s %10s %10s" corner check "base ps" "eco ps"]
foreach corner {slow fast} {
    foreach check {setup hold} index {0 1} {
        puts $summary [format "%-6s %-5s %10.1f %10.1f" $corner $check \
            [lindex [dict get $before $corner] $index] [lindex [dict get $after $corner] $index]]
    }
}
close $summary

if {$violations || $antennas} {
    error "metal_eco: $violations router violations and $antennas antenna violations are left"
}
