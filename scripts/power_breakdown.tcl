# Power of every instance for one run's activity, at the typical corner

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(POWER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(SDC_FUNC)

if {[info exists ::env(POWER_NETLIST_OUT)]} {
    write_verilog $::env(POWER_NETLIST_OUT)
    exit
}

# Parasitics as extracted, or else estimated from the placement
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $::env(RC_SETTINGS)
    estimate_parasitics -placement
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power
report_power -format json > $::env(POWER_REPORT)
report_power -instances [get_cells *] -format json > $::env(POWER_INSTANCES)
