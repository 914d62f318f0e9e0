# Synthesis of the flat block at the slow corner (gatesyn script)

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# Standard cells of every chosen Vt first, so the first sets ps and fF, and the macros last
foreach lib $::env(LIB_SS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Cells left out, with scan flops, which come in after the floorplan
set_dont_use [concat $::env(DONT_USE_CELLS) {SDF*}]
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# Registers keep their names and values so that the sign-off equivalence check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Every clock gate instantiated in the RTL stays, also one whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $::env(SYNTH_NETLIST)
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
report_estimate -path_count 20 > $out/estimate.rpt

# Cells by kind, in the form the layout report uses
set counts [dict create flop 0 clock_gate 0 buffer 0 tie 0 macro 0 logic 0]
set slvt 0
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob $master {
        fake* { dict incr counts macro; continue }
        DFF* - SDF* { dict incr counts flop }
        ICG* { dict incr counts clock_gate }
        BUF* - INV* - HB* { dict incr counts buffer }
        TIE* { dict incr counts tie }
        default { dict incr counts logic }
    }
    incr total
    if {[string match *_SL $master]} { incr slvt }
}
set summary [open $out/summary.rpt w]
puts $summary [format "cells %d standard, %d macros" $total [dict get $counts macro]]
puts $summary [format "flops %d, clock gates %d, buffers %d, ties %d, logic %d" [dict get $counts flop] \
    [dict get $counts clock_gate] [dict get $counts buffer] [dict get $counts tie] [dict get $counts logic]]
puts $summary [format "slvt %.1f %% of standard cells (%d)" [expr {100.0 * $slvt / max(1, $total)}] $slvt]
close $summary
