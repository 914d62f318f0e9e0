# Global and detailed routing

source flow/common.tcl
load_clocked_stage cts

set reports $flow_dir/reports

# Global route
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}

# A route without overflow writes no congestion report, so an old one must not stand
file delete $reports/route_congestion.rpt $reports/route_congestion_repaired.rpt
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $reports/route_congestion.rpt -verbose

set congested [count_markers $reports/route_congestion.rpt]

# The router keeps its congestion markers in the database and writes them again into the report of
# a later route that finds no overflow, so they are dropped once counted.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/global_route_hold.rpt
set summary $reports/route.rpt
set channel [open $summary w]
puts $channel "# global route: gcell edges over capacity $congested"
close $channel
report_checks -path_delay max -format slack_only >> $summary
report_checks -path_delay min -format slack_only >> $summary
report_tns -digits 1 >> $summary
report_tns -min -digits 1 >> $summary

# Repair on global routes
# Only the nets of changed cells are routed again, when the incremental session closes.
global_route -start_incremental
repair_design
set ::setup_repair_options [list -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)]
run_hook setup_repair
repair_timing {*}$::setup_repair_options

# Power recovery
# Cells on paths with slack to spare get a smaller drive here, before detailed routing, because
# another drive strength has other pin shapes. Threshold voltages move only after routing.
repair_timing -recover_power $::env(POWER_RECOVERY_PERCENT) -setup_margin $::env(POWER_RECOVERY_MARGIN) -skip_vt_swap
port_hold_credit 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
port_hold_credit 0
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt

set channel [open $summary a]
puts $channel "# after repair: gcell edges over capacity [count_markers $reports/route_congestion_repaired.rpt]"
close $channel
estimate_parasitics -global_routing
report_checks -path_delay max -format slack_only >> $summary
report_checks -path_delay min -format slack_only >> $summary

# Antennas
set antennas [check_antennas -report_file $reports/route_antennas_global.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# Detailed route, signals up to M7
detailed_route -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) -top_routing_layer $::env(ROUTE_TOP_LAYER) \
    -output_drc $reports/route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $reports/route_antennas.rpt]
set channel [open $summary a]
puts $channel "# detailed route: router violations [count_markers $reports/route_drc.rpt], antenna violations $antennas"
close $channel

check_placement -verbose
global_connect
check_supplies
check_macros

# The database is written before extraction, which drops the router's patches
save_stage route

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/route.spef
read_spef $flow_dir/route.spef
set channel [open $summary a]
puts $channel "# extracted"
close $channel
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/route_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/route_hold_$corner.rpt
}
report_checks -path_delay max -format slack_only >> $summary
report_checks -path_delay min -format slack_only >> $summary
report_tns -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
