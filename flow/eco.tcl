# Timing ECO on the routed database

source flow/common.tcl
load_clocked_stage route

set block [ord::get_db_block]
set reports $flow_dir/reports

# The routed stage's own extraction. A fresh one here would drop the router's patches from the
# database that this stage writes.
read_spef $flow_dir/route.spef

# What is left after routing
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limit_misses [expr {[string trim $electrical] ne ""}]
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set summary [open $reports/eco.rpt w]
puts $summary [format "before: setup %.1f ps, hold %.1f ps, slew, load or fanout misses: %s" \
    [sta::format_time $setup_slack 3] [sta::format_time $hold_slack 3] [expr {$limit_misses ? "yes" : "none"}]]

if {$setup_slack < 0 || $hold_slack < 0 || $limit_misses} {
    # Cells as they stand, to find what the repair changes
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    port_hold_credit 1
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
    port_hold_credit 0

    # Only new and resized cells move in legalization; the others are locked for it
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Every net on a new, resized or moved cell loses its wires and is routed again
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts $summary "rerouted nets [dict size $touched]"
    global_route -end_incremental

    detailed_route -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) -top_routing_layer $::env(ROUTE_TOP_LAYER) \
        -output_drc $reports/eco_drc.rpt -verbose 1
    puts $summary "router violations [count_markers $reports/eco_drc.rpt]"
    puts $summary "antenna violations [check_antennas -report_file $reports/eco_antennas.rpt]"
} else {
    puts $summary "nothing to repair"
}
close $summary

check_placement -verbose
global_connect
check_supplies
check_macros
save_stage eco

# Parasitics of the database as saved, for the threshold voltage stage. Extraction drops the
# router's patches, so it comes after the database is written.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/eco.spef
