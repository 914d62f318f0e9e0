# Power grid of the block

source flow/common.tcl
load_stage floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::env(RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::env(RAIL_PITCH) -offset 0 -followpins
# M5 and M6 straps at the pitch that the standard cells need. Over the macros the macro grid
# below takes their place.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_STRAP_PITCH) -offset 0.513

# M7 straps at the top grid's pitch carry the supplies from M6 up to M8. They take 10% of M7,
# which otherwise stays free for signals.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch $::env(TOP_STRAP_PITCH) -offset $::env(M7_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $::env(TOP_STRAP_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $::env(TOP_STRAP_PITCH) -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays from M6 to M7 and from M8 to M9 break the cut spacing rules, so these two get a wider cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# The banks and tables draw their current through M4 supply rails 1.5 um apart, which only M5
# straps can reach. Each macro gets its own M5 and M6 straps at a dense pitch, tied to the core
# grid's M7 straps above. The grid covers the macro's side halos but not those above and below,
# so that the core grid's M5 straps still reach the row rails along the macro's top and bottom
# edges; cut off, those rails ran up to 40 um without a via. The side halo covered is the narrow
# one, since rows run up to 1 um from a macro's back.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} \
    -halo [list $::env(MACRO_BACK_HALO) 0]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(MACRO_M5_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(MACRO_M6_STRAP_PITCH) -offset 0.513
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}

# A macro grid is 10.36 um wide, only just more than one M7 pitch, so the M7 offset must put a
# whole strap of each net over every macro. At 2.0 um two banks of 5.0 got only parts of their
# VDD straps, and the sign-off analysis read 15% of drop under them (run r30).
set core_x0 [microns [[[ord::get_db_block] getCoreArea] xMin]]
foreach macro [concat [macros_of fakeregfile_64x64]] {
    set box [$macro getBBox]
    set grid_x0 [expr {[microns [$box xMin]] - $::env(MACRO_BACK_HALO)}]
    set grid_x1 [expr {[microns [$box xMax]] + $::env(MACRO_BACK_HALO)}]
    foreach net_offset [list 0 [expr {0.544 + 0.16}]] net {first second} {
        set whole 0
        set first_strap [expr {$core_x0 + $::env(M7_STRAP_OFFSET) + $net_offset}]
        set step [expr {int(floor(($grid_x0 - $first_strap) / $::env(TOP_STRAP_PITCH)))}]
        foreach k [list $step [expr {$step + 1}]] {
            set strap_x0 [expr {$first_strap + $k * $::env(TOP_STRAP_PITCH)}]
            if {$strap_x0 >= $grid_x0 && $strap_x0 + 0.544 <= $grid_x1} { set whole 1 }
        }
        if {!$whole} {
            error "the macro grid of [$macro getName] holds no whole M7 strap of the $net net"
        }
    }
}

pdngen

check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage power_grid
