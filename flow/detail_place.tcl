# Repair and detailed placement

source flow/common.tcl
load_stage spare_cells

estimate_parasitics -placement
buffer_ports -inputs -outputs

# buffer_ports passes over inputs under case analysis, so scan_en gets its port buffer here
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$scan_enable getName] \
    -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# The scan enable reaches every flop and gets its buffer tree here, with the other long nets
repair_design

if {$::env(PLACE_REPAIR_TIMING)} {
    estimate_parasitics -placement
    repair_timing -setup
}

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_macros
save_stage detail_place
