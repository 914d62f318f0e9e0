# Spare cells for metal-only fixes

source flow/common.tcl
load_stage scan_stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# Macros and the bands they set
set slices [macros_under fakeregfile_64x64 u_taps.]
set banks [macros_under fakeregfile_64x64 g_bank]
set columns [expr {[llength $banks] / 2}]
set table_west [lindex [lsort -integer [lmap slice $slices { [$slice getBBox] xMin }]] 0]
set table_west [expr {$table_west - round($::env(MACRO_BACK_HALO) * $dbu)}]
set bank_band_west [expr {[[[lindex $banks 0] getBBox] xMin] - round($::env(MACRO_BACK_HALO) * $dbu)}]
set pair_pitch [expr {[[[lindex $banks 1] getBBox] xMax] - [[[lindex $banks 0] getBBox] xMin] + round(2 * $::env(MACRO_BACK_HALO) * $dbu)}]
set bank_band_east [expr {$bank_band_west + $columns / 2 * $pair_pitch}]
set merge_south [expr {[[[lindex $banks $columns] getBBox] yMax] + $halo}]
set merge_north [expr {[[[lindex $banks 0] getBBox] yMin] - $halo}]
set strip [expr {round($::env(EQ_STRIP) * $dbu)}]
set regport_south [expr {[$core yMax] - round($::env(SPARE_REGPORT_DEPTH) * $dbu)}]

# The channel of each pair of bank columns, between the two pin faces
set channel_centre [expr {([[[lindex $banks 0] getBBox] xMax] + [[[lindex $banks 1] getBBox] xMin]) / 2}]

# Region of a cluster centre: the input strip, the output strip, the kernel band with the slice rows
# with the register port and CSR at its north end, and in the bank band the strips along the south
# and north edges, the merge region between the rows, and the north and south bank rows with their channels
proc region_of {x y} {
    if {$x < $::table_west} { return input }
    if {$x < $::bank_band_west} {
        return [expr {$y >= $::regport_south ? "regport" : "kernel"}]
    }
    if {$x >= $::bank_band_east} { return output }
    if {$y < [$::core yMin] + $::strip} { return eqsouth }
    if {$y > [$::core yMax] - $::strip} { return eqnorth }
    if {$y > $::merge_south && $y < $::merge_north} { return merge }
    return [expr {$y < $::merge_south ? "southbanks" : "northbanks"}]
}

# Free places in the rows
# Each row keeps its taken spans in sites. At this stage only taps, endcaps and macros are fixed;
# the design's cells are still overlapping and are legalized around the spares afterwards.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] $site]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
    # Rows reach into the wider halo of a macro's pin face, which must stay clear too
    set halo_box [$inst getHalo]
    if {$halo_box ne "NULL"} {
        set bx0 [expr {$bx0 - [$halo_box xMin]}]
        set by0 [expr {$by0 - [$halo_box yMin]}]
        set bx1 [expr {$bx1 + [$halo_box xMax]}]
        set by1 [expr {$by1 + [$halo_box yMax]}]
    }
    foreach entry $rows {
        lassign $entry row x0 y0 x1 y1
        if {$by0 < $y1 && $by1 > $y0 && $bx0 < $x1 && $bx1 > $x0} {
            dict lappend taken $row [list $bx0 $bx1]
        }
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach entry $rows {
        lassign $entry row x0 y0 x1 y1
        if {[$box yMin] < $y1 && [$box yMax] > $y0} {
            dict lappend taken $row [list [$box xMin] [$box xMax]]
        }
    }
}

# Nearest free span of a given width to a point, as row and x, or an empty list
proc nearest_place {x y width reach} {
    set best {}
    set best_distance $reach
    foreach entry $::rows {
        lassign $entry row x0 y0 x1 y1 site
        set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
        if {$dy >= $best_distance} continue
        set spans {}
        if {[dict exists $::taken $row]} {
            set spans [lsort -integer -index 0 [dict get $::taken $row]]
        }
        set start $x0
        foreach span [concat $spans [list [list $x1 $x1]]] {
            lassign $span span_x0 span_x1
            set gap_x1 [expr {min($span_x0, $x1)}]
            if {$gap_x1 - $start >= $width} {
                set want [expr {$x - $width / 2}]
                set want [expr {max($start, min($want, $gap_x1 - $width))}]
                set want [expr {$x0 + (($want - $x0 + $site - 1) / $site) * $site}]
                if {$want + $width > $gap_x1} {
                    set want [expr {$want - $site}]
                }
                if {$want >= $start} {
                    set distance [expr {abs($want + $width / 2 - $x) + $dy}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best [list $row $want]
                    }
                }
            }
            set start [expr {max($start, $span_x1)}]
        }
    }
    return $best
}

# Cluster centres
# Columns sit at half the pitch of the bank pairs, one in the middle of each pair's channel and one
# on the line where two pairs stand back to back, and rows run from the centre of the south
# equalizer strip to that of the north one. A grid point inside a macro moves to the nearest free
# site when that lies within half a pitch, and is dropped otherwise, as is one that lands within
# half a pitch of a cluster already kept.
set pitch_x [expr {$pair_pitch / 2}]
set column_x $channel_centre
while {$column_x - $pitch_x >= [$core xMin]} {
    set column_x [expr {$column_x - $pitch_x}]
}
set row_y0 [expr {[$core yMin] + $strip / 2}]
set row_y1 [expr {[$core yMax] - $strip / 2}]
set pitch_y [expr {($row_y1 - $row_y0) / ($::env(SPARE_GRID_ROWS) - 1)}]
set reach [expr {min($pitch_x, $pitch_y) / 2}]
set probe [[[ord::get_db] findMaster $::env(SPARE_TIE)] getWidth]

set centres {}
for {set x $column_x} {$x < [$core xMax]} {incr x $pitch_x} {
    for {set index 0} {$index < $::env(SPARE_GRID_ROWS)} {incr index} {
        set y [expr {$row_y0 + $index * $pitch_y}]
        set place [nearest_place $x $y $probe $reach]
        if {![llength $place]} {
            puts [format "spares: grid point %.2f %.2f lies inside a macro, dropped" [microns $x] [microns $y]]
            continue
        }
        lassign $place row place_x
        set centre_x [expr {$place_x + $probe / 2}]
        set place_y [expr {([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2}]
        set near 0
        foreach kept $centres {
            if {hypot([lindex $kept 0] - $centre_x, [lindex $kept 1] - $place_y) < $reach} { set near 1 }
        }
        if {$near} {
            puts [format "spares: grid point %.2f %.2f moves next to another cluster, dropped" [microns $x] [microns $y]]
            continue
        }
        lappend centres [list $centre_x $place_y [region_of $centre_x $place_y]]
    }
}

# Cluster names by region, west to east and south to north
set clusters {}
set counts [dict create]
foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
    lassign $centre x y region
    dict incr counts $region
    set name $region[expr {[dict get $counts $region] - 1}]
    lappend clusters [list $name $x $y]
}

# Spares, each with a tie cell of its own beside it
# Every input, a flop's or clock gate's clock included, is tied low through the tie cell, so the
# netlist shows a regular net there and a fix frees the tie cell for reuse. Outputs float. Gates
# and ties are dont_touch; flops are not, since the tree builder stops on a dont_touch flop.
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE)]
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { set tie_output [$mterm getName] }
}
set spare_count 0
foreach cluster $clusters {
    lassign $cluster cluster_name x y
    set numbers [dict create]
    set tie_number 0
    foreach entry $::env(SPARE_MIX) {
        lassign [split $entry =] type master_name
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare master $master_name not found"
        }
        dict incr numbers $type
        set name spare_${cluster_name}_${type}_[expr {[dict get $numbers $type] - 1}]
        set width [expr {[$tie_master getWidth] + [$master getWidth]}]
        set place [nearest_place $x $y $width [expr {2 * $reach}]]
        if {![llength $place]} {
            error "no room for $name near [microns $x] [microns $y]"
        }
        lassign $place row place_x
        set row_y [[$row getBBox] yMin]

        set tie [odb::dbInst_create $block $tie_master spare_${cluster_name}_tie_$tie_number]
        set spare [odb::dbInst_create $block $master $name]
        incr tie_number
        $tie setOrient [$row getOrient]
        $tie setLocation $place_x $row_y
        $spare setOrient [$row getOrient]
        $spare setLocation [expr {$place_x + [$tie_master getWidth]}] $row_y
        $tie setPlacementStatus FIRM
        $spare setPlacementStatus FIRM
        dict lappend taken $row [list $place_x [expr {$place_x + $width}]]

        set net [odb::dbNet_create $block ${name}_tie]
        [$tie findITerm $tie_output] connect $net
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                [$spare findITerm [$mterm getName]] connect $net
            }
        }
        $tie setDoNotTouch 1
        if {![is_flop $spare]} {
            $spare setDoNotTouch 1
            $net setDoNotTouch 1
        }
        incr spare_count
    }
    puts [format "spares: cluster %-9s at %7.2f %7.2f um, [dict size $numbers] types" $cluster_name [microns $x] [microns $y]]
}
puts [format "spares: %d clusters, %d spares and %d tie cells, pitch %.2f x %.2f um" \
    [llength $clusters] $spare_count $spare_count [microns $pitch_x] [microns $pitch_y]]

global_connect
check_supplies
save_stage spare_cells
write_verilog $flow_dir/spare_cells.v
