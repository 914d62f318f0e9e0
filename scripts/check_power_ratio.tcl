# Power of one simulated run on the placed or routed design, at the typical corner

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(POWER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(SDC_FUNC)

# Period of each clock on the bench's clock port, in ps whatever unit the constraints use
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_full_name $source] eq $::env(POWER_CLOCK_PORT)} {
            set period_ps [expr {[get_property $clock period] * [sta::unit_scale time] / 1e-12}]
            puts [format "constraints: clock %s on port %s, period %.3f ps" \
                [get_property $clock name] $::env(POWER_CLOCK_PORT) $period_ps]
        }
    }
}

# The simulation runs the netlist of this DEF, so that every activity finds its pin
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
report_power -format json > $::env(POWER_REPORT)
report_power

# Spare cells, one entry each
set spares [get_cells -quiet spare_*]
if {[llength $spares] > 0} {
    report_power -instances $spares -format json > $::env(POWER_SPARE_REPORT)
} else {
    set report [open $::env(POWER_SPARE_REPORT) w]
    puts $report "\[\]"
    close $report
}
