# Fill, final checks and the final database, DEF and netlist

source flow/common.tcl
load_clocked_stage vt_swap

set reports $flow_dir/reports
set block [ord::get_db_block]

# The hard blockages in the pin faces' halos have kept logic out. Fill must run through them, or
# the n-well of a row between two pin faces reaches no tap.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}

# Fill every gap in the rows; the taps stay
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $reports/finish_placement.rpt
check_supplies
check_macros

# The router's own check on the filled layout
drt::check_drc -output_file $reports/finish_drc.rpt

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells $::env(NETLIST_LEAVE_OUT) $flow_dir/6_final.v
