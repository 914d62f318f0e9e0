# Global placement, timing and routability driven

source flow/common.tcl
load_stage scan_insert

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

check_macros
check_supplies
save_stage global_place
