# Floorplan of the block

source flow/common.tcl

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_constraints $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Outline
# The core holds the synthesized cells and the macros at the target utilization, as a rectangle long east-west.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
} else {
    set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
    set core_width [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
    set core_height [expr {$core_area / $core_width}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin_x [expr {round($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(TRACKS)
set_layout_rules

# Macros
# place_macro snaps the origin to the pin grid, which can push a corner macro past the core edge.
# Such a macro is placed again, moved back inside by the overshoot and one M4 pitch.
proc place_macro_at {inst x y orientation} {
    set core [$::block getCoreArea]
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        set over_x [microns [expr {max(0, [$box xMax] - [$core xMax])}]]
        set over_y [microns [expr {max(0, [$box yMax] - [$core yMax])}]]
        if {$over_x == 0 && $over_y == 0} break
        set x [expr {$x - ($over_x > 0 ? $over_x + 0.048 : 0)}]
        set y [expr {$y - ($over_y > 0 ? $over_y + 0.048 : 0)}]
    }
}

# Halos
# The pin face keeps MACRO_HALO for the pins' escape. The other three sides only keep cells off the
# macro's edge and take MACRO_BACK_HALO.
proc set_halo {inst pins} {
    set pin [expr {round($::env(MACRO_HALO) * $::dbu)}]
    set back [expr {round($::env(MACRO_BACK_HALO) * $::dbu)}]
    set west [expr {$pins eq "west" ? $pin : $back}]
    set east [expr {$pins eq "east" ? $pin : $back}]
    odb::dbBox_create $inst $west $back $east $back
}

# Tap table slices
# Each table is a row of four register-file slices, table 0 along the north core edge and table 1
# along the south, so that a table's address and enable stay in one row. A row stands in two
# mirrored pairs like the banks, each pair's two pin faces across one channel, which holds the
# slices' tap registers. The input strip lies west of the rows and the kernel between them.
set tables {}
foreach table {u_taps.u_table0 u_taps.u_table1} {
    lappend tables [macros_under fakeregfile_64x64 $table.]
}
set slices [concat {*}$tables]
set slice_width [expr {double([[[lindex $slices 0] getMaster] getWidth]) / $dbu}]
set slice_height [expr {double([[[lindex $slices 0] getMaster] getHeight]) / $dbu}]
set back_halo $::env(MACRO_BACK_HALO)
set slice_pair_width [expr {2 * $slice_width + 2 * $::env(MACRO_HALO) + $::env(SLICE_CHANNEL)}]
set slice_pair_pitch [expr {$slice_pair_width + 2 * $back_halo}]
set table_x [expr {$core_x0 + $::env(TABLE_INSET)}]
foreach row $tables y [list [expr {$core_y1 - $slice_height}] $core_y0] {
    foreach slice $row position {0 1 2 3} {
        set pair_x [expr {$table_x + $position / 2 * $slice_pair_pitch}]
        if {$position % 2 == 0} {
            place_macro_at $slice $pair_x $y MY
            set_halo $slice east
        } else {
            place_macro_at $slice [expr {$pair_x + $slice_pair_width - $slice_width}] $y R0
            set_halo $slice west
        }
    }
}
set table_east [expr {$table_x + 2 * $slice_pair_pitch - $back_halo}]

# Accumulator banks in two pairs of columns east of the kernel, bank j north and bank j+4 south,
# columns 0 to 3 from west to east. The west bank of a pair is mirrored so that the two face each
# other across one channel, which holds the update logic of both. The pairs stand back to back,
# their halos touching.
set banks [macros_under fakeregfile_64x64 g_bank]
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set columns [expr {[llength $banks] / 2}]
set pair_width [expr {2 * $bank_width + 2 * $::env(MACRO_HALO) + $::env(BANK_CHANNEL)}]
set pair_pitch [expr {$pair_width + 2 * $back_halo}]
set bank_band_east [expr {$core_x1 - $::env(OUTPUT_BAND)}]
set bank_band_west [expr {$bank_band_east - $columns / 2 * $pair_pitch}]
set north_row_y [expr {$core_y1 - $::env(BANK_ROW_INSET) - $bank_height}]
set south_row_y [expr {$core_y0 + $::env(BANK_ROW_INSET)}]
for {set column 0} {$column < $columns} {incr column} {
    set pair_x [expr {$bank_band_west + $back_halo + $column / 2 * $pair_pitch}]
    if {$column % 2 == 0} {
        set x $pair_x
        set orientation MY
        set pins east
    } else {
        set x [expr {$pair_x + $pair_width - $bank_width}]
        set orientation R0
        set pins west
    }
    foreach bank [list [lindex $banks $column] [lindex $banks [expr {$column + $columns}]]] y [list $north_row_y $south_row_y] {
        place_macro_at $bank $x $y $orientation
        set_halo $bank $pins
    }
}
puts [format "bands: table rows to %.2f, kernel to %.2f, banks to %.2f, output to %.2f um" \
    $table_east $bank_band_west $bank_band_east $core_x1]

# Rows are cut back by the narrow halo only, so the legalizer would place cells in the wider halo
# of a pin face (2,116 cells on a 4.0 layout). A hard blockage there keeps it clear. It stops short
# of the endcaps that the taps step puts at the row ends beside the macro.
set endcap_width [expr {double([[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]) / $dbu}]
set endcap_reach [expr {$::env(MACRO_BACK_HALO) + ceil($endcap_width / $site_width + 1) * $site_width}]
foreach macro [concat $slices $banks] {
    set box [$macro getBBox]
    set halo [$macro getHalo]
    set y0 [expr {[microns [$box yMin]] - $::env(MACRO_BACK_HALO)}]
    set y1 [expr {[microns [$box yMax]] + $::env(MACRO_BACK_HALO)}]
    if {[$halo xMax] > [$halo xMin]} {
        set x0 [expr {[microns [$box xMax]] + $endcap_reach}]
        set x1 [expr {[microns [$box xMax]] + $::env(MACRO_HALO)}]
    } else {
        set x0 [expr {[microns [$box xMin]] - $::env(MACRO_HALO)}]
        set x1 [expr {[microns [$box xMin]] - $endcap_reach}]
    }
    create_blockage -region [list $x0 [expr {max($y0, $core_y0)}] $x1 [expr {min($y1, $core_y1)}]]
}

# Soft blockages along the bank pins keep global placement off the pin escape.
# The legalizer may still put cells there.
if {$::env(PIN_KEEPOUT) > 0} {
    foreach bank $banks {
        set box [$bank getBBox]
        if {[$bank getOrient] eq "MY"} {
            set x0 [expr {[microns [$box xMax]] + $::env(MACRO_HALO)}]
            set x1 [expr {$x0 + $::env(PIN_KEEPOUT)}]
        } else {
            set x1 [expr {[microns [$box xMin]] - $::env(MACRO_HALO)}]
            set x0 [expr {$x1 - $::env(PIN_KEEPOUT)}]
        }
        create_blockage -soft -region [list $x0 [microns [$box yMin]] $x1 [microns [$box yMax]]]
    }
}

# Pins
# Each list is spread evenly over a span of its edge, in the order given: north to south on the
# west and east edges, west to east on the north and south edges. Every pin goes onto a track of
# its layer and inside the die, since the router reaches an M4 or M5 pin off the grid only
# against the layers' right-way rule.
proc bus_bits {name} {
    set bits {}
    foreach bterm [$::block getBTerms] {
        if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus index] && $bus eq $name} {
            lappend bits $index
        }
    }
    lsort -integer $bits
}

proc bus_slice {name from count} {
    set names {}
    for {set bit $from} {$bit < $from + $count} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc place_edge_pins {names edge from to} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set layer M4; set location [list 0 [expr {$to - ($along - $from)}]]; set size {0.192 0.024} }
            east  { set layer M4; set location [list $::die_x1 [expr {$to - ($along - $from)}]]; set size {0.192 0.024} }
            north { set layer M5; set location [list $along $::die_y1]; set size {0.024 0.192} }
            south { set layer M5; set location [list $along 0]; set size {0.024 0.192} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# West: FFT bins, lane 0 at the north, with valid and start of frame between the two halves
set lanes [expr {[llength [bus_bits in_re]] / 12}]
set west_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane == $lanes / 2} {
        lappend west_pins in_valid in_sof
    }
    lappend west_pins {*}[bus_slice in_re [expr {12 * $lane}] 12] {*}[bus_slice in_im [expr {12 * $lane}] 12]
}
place_edge_pins $west_pins west [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}]

# East: IFFT bins, lane j beside bank j's output logic
set east_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend east_pins "out_valid\[$lane\]" {*}[bus_slice out_index [expr {9 * $lane}] 9] \
        {*}[bus_slice out_re [expr {16 * $lane}] 16] {*}[bus_slice out_im [expr {16 * $lane}] 16]
}
place_edge_pins $east_pins east [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}]

# Equalizer bus: one column over the east part of the bank band, each south pin under its north twin
set eq_x0 [expr {$bank_band_east - $::env(EQ_COLUMN)}]
set eq_x1 $bank_band_east
set eq_bits [llength [bus_bits eq_in_coef]]
place_edge_pins [list eq_in_valid {*}[bus_slice eq_in_coef 0 $eq_bits]] south $eq_x0 $eq_x1
place_edge_pins [list eq_out_valid {*}[bus_slice eq_out_coef 0 $eq_bits]] north $eq_x0 $eq_x1

# North, west of the equalizer column: register port over the tables, then clocks, resets and scan
set scan_chains [llength [bus_bits scan_in]]
set north_pins [list reg_req reg_we {*}[bus_slice reg_addr 0 12] {*}[bus_slice reg_wdata 0 32] \
    reg_ack {*}[bus_slice reg_rdata 0 32] cfg_rst_n cfg_clk core_clk core_rst_n scan_en \
    {*}[bus_slice scan_in 0 $scan_chains] {*}[bus_slice scan_out 0 $scan_chains]]
place_edge_pins $north_pins north [expr {$core_x0 + 1.0}] [expr {$eq_x0 - 2.0}]

# Equalizer register stages
# The first stage sits in a strip along the south edge and the second along the north edge, both under
# the pin column, so the bus crosses the bank band once between them. The flops are found from the ports.
proc flops_after_net {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                } elseif {[buffer_like $inst]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc flops_before_port {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 3} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return {} }
        if {[is_flop $driver]} { return [list $driver] }
        if {![buffer_like $driver]} { return {} }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

proc region_for_stage {name flops x0 y0 x1 y1} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach flop [lsort -unique $flops] {
        $group addInst $flop
    }
    puts "region $name: [llength [lsort -unique $flops]] flops"
}

set first_stage {}
set second_stage {}
foreach bterm [$block getBTerms] {
    if {[string match eq_in_* [$bterm getName]]} {
        lappend first_stage {*}[flops_after_net [$bterm getNet]]
    } elseif {[string match eq_out_* [$bterm getName]]} {
        lappend second_stage {*}[flops_before_port $bterm]
    }
}
region_for_stage eq_first_stage $first_stage $eq_x0 $core_y0 $eq_x1 [expr {$core_y0 + $::env(EQ_STRIP)}]
region_for_stage eq_second_stage $second_stage $eq_x0 [expr {$core_y1 - $::env(EQ_STRIP)}] $eq_x1 $core_y1

# Tap registers
# Each slice's 52 tap registers are fenced into a strip of its pair's channel, beside its read pins
# and reaching from them toward the middle of the core. Left free, global placement spread a table's
# registers, a fifth of them came to lie beyond the macros, and their read data ran back over the
# macros on M6. The fence also keeps every other cell out of the strip.
set core_middle [expr {($core_y0 + $core_y1) / 2.0}]
foreach slice $slices {
    regexp {u_table(\d)\.g_slice\\?\[(\d)\\?\]} [$slice getName] -> table position
    set registers {}
    set pins_low $core_y1
    set pins_high $core_y0
    foreach iterm [$slice getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend registers {*}[flops_after_net [$iterm getNet]]
        lassign [$iterm getAvgXY] found x y
        set pins_low [expr {min($pins_low, [microns $y])}]
        set pins_high [expr {max($pins_high, [microns $y])}]
    }
    if {$pins_high > $core_middle} {
        set strip_y0 [expr {$pins_high - $::env(TAP_STRIP_LENGTH)}]
        set strip_y1 $pins_high
    } else {
        set strip_y0 $pins_low
        set strip_y1 [expr {$pins_low + $::env(TAP_STRIP_LENGTH)}]
    }
    set box [$slice getBBox]
    if {[$slice getOrient] eq "MY"} {
        set strip_x0 [expr {[microns [$box xMax]] + $::env(MACRO_HALO)}]
        set strip_x1 [expr {$strip_x0 + $::env(TAP_STRIP_WIDTH)}]
    } else {
        set strip_x1 [expr {[microns [$box xMin]] - $::env(MACRO_HALO)}]
        set strip_x0 [expr {$strip_x1 - $::env(TAP_STRIP_WIDTH)}]
    }
    region_for_stage tap_registers_${table}_$position $registers $strip_x0 $strip_y0 $strip_x1 $strip_y1
}

# Taps, with the rows cut back from every macro by its back halo. The wider halo on a pin face is
# kept clear by the placer.
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_BACK_HALO) -halo_width_y $::env(MACRO_BACK_HALO)

check_macros
save_stage floorplan
