# Abstract and parasitics of the final layout for the hand-off

source flow/common.tcl
read_libraries
read_db $flow_dir/6_final.odb
set_layout_rules

write_abstract_lef $::env(HANDOFF_DIR)/$top.lef

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_DIR)/$top.spef
