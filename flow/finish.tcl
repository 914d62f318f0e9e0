# Fill, final checks and the final database, DEF and netlist

source flow/common.tcl
load_clocked_stage vt_swap

set reports $flow_dir/reports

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
