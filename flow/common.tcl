# Shared steps of the layout stages

set flow_dir $::env(FLOW_DIR)
set top $::env(DESIGN_TOP)

set_thread_count $::env(THREADS)

proc read_libraries {} {
    foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

proc read_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

proc read_views {} {
    read_lefs
    read_libraries
}

# Instances of a master, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# Instances of a master whose names start with a prefix, in name order
proc macros_under {master_name prefix} {
    set found {}
    foreach inst [macros_of $master_name] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    return $found
}

# Every name in the constraints must match, so a warning while reading them stops the stage.
# With the tree built, reading them times the design, and the fast Liberty then warns of arcs
# that its XOR and XNOR cells lack (STA-1122); those are no fault of the constraints.
proc read_constraints {sdc} {
    tee -quiet -variable messages [list read_sdc $sdc]
    set problems [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR}]
    set problems [lsearch -all -inline -not $problems {*STA-1122*}]
    if {[llength $problems]} {
        error "constraints $sdc:\n[join $problems \n]"
    }
}

proc set_layout_rules {} {
    source $::env(RC_SETTINGS)
    # The platform gives M8 and M9 no resistance, which stops power grid analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    set_dont_use $::env(DONT_USE_CELLS)
}

# A stage starts from the database of the one before it, with the functional constraints
proc load_stage {name} {
    read_libraries
    read_db $::flow_dir/$name.odb
    read_constraints $::env(SDC_FUNC)
    set_layout_rules
}

# Commands and options that only the layout tool in use has stand in its hooks, sourced by name
proc run_hook {name} {
    if {![info exists ::env(LAYOUT_HOOKS)] || $::env(LAYOUT_HOOKS) eq ""} {
        return
    }
    set hook [file join $::env(LAYOUT_HOOKS) $name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

# Slow and fast corners. The macros have a typical view only, which stands in at both.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(LIB_FF) $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
}

# From the clock tree on, the functional constraints are read with the tree built, so port
# budgets count from the mean register arrival. scan_en is held in both sign-off modes. Here it
# is left free so that hold repair also sees the scan paths, and its own paths are not timed.
# A second reading in one session replaces the port delays with harmless warnings, so it is not checked.
proc read_clocked_constraints {{again 0}} {
    set ::clock_tree_built 1
    if {$again} {
        read_sdc $::env(SDC_FUNC)
    } else {
        read_constraints $::env(SDC_FUNC)
    }
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# Hold repair aims at HOLD_MARGIN because a top that times the block flat reads its inside paths a
# few ps worse. A data input's hold is the top's own budget, which it reads from the hand-off views
# against its real drivers, so during hold repair those ports get their minimum delay raised by the
# difference and their paths aim at PORT_HOLD_MARGIN only. The minimum goes back to 0 afterwards.
# The scan inputs of core_clk aim higher, at SCAN_PORT_HOLD_MARGIN, since the top judges their hold
# less the spread of the view's insertion delay.
proc port_hold_credit {on} {
    set credit [expr {$on ? $::env(HOLD_MARGIN) - $::env(PORT_HOLD_MARGIN) : 0.0}]
    set_input_delay {*}[at_mean_arrival core_clk] -min $credit [get_ports $::env(PORT_HOLD_INPUTS)]
    set scan_inputs {}
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        if {$chain != $::env(SCAN_CFG_CHAIN)} {
            lappend scan_inputs "scan_in\[$chain\]"
        }
    }
    set credit [expr {$on ? $::env(HOLD_MARGIN) - $::env(SCAN_PORT_HOLD_MARGIN) : 0.0}]
    set_input_delay {*}[at_mean_arrival core_clk] -min $credit [get_ports $scan_inputs]
}

# A stage after the clock tree starts from its database at both corners
proc load_clocked_stage {name} {
    read_corner_libraries
    read_db $::flow_dir/$name.odb
    read_clocked_constraints
    set_layout_rules
}

# Insertion delay at the registers of a clock at one corner: count, earliest, latest and mean of the
# midpoints of early and late arrival. Clock gates and macros are left out, as in the port budgets.
# With one corner loaded, corner is empty.
proc register_latency {clock corner} {
    set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[string match fake* [get_property $cell ref_name]]} continue
        with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
        if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    set sorted [lsort -real $times]
    list [llength $times] [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Markers in a router or congestion report, one for each "violation type" line
proc count_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [llength [lsearch -all [split [read $channel] "\n"] "violation type:*"]]
    close $channel
    return $count
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

proc is_flop {inst} {
    regexp {DFF|^SDF} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    string match "SDFH*" [[$inst getMaster] getName]
}

proc buffer_like {inst} {
    regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Every supply pin of every instance is on its net
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, first: [lrange $open 0 9]"
    }
    puts "supplies: every supply pin connected"
}

# Every macro is placed and fixed inside the core, on the manufacturing grid, clear of the others and their halos
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid at $x $y"
        }
        set halo [$inst getHalo]
        set pad [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
        lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pad]
    }
    foreach first $macros {
        foreach second $macros {
            lassign $first name_a ax0 ay0 ax1 ay1 pad_a
            lassign $second name_b bx0 by0 bx1 by1 pad_b
            if {[string compare $name_a $name_b] >= 0} continue
            set gap [expr {max($pad_a, $pad_b)}]
            if {$ax0 - $gap < $bx1 && $bx0 < $ax1 + $gap && $ay0 - $gap < $by1 && $by0 < $ay1 + $gap} {
                error "macros $name_a and $name_b are closer than their halo"
            }
        }
    }
    puts "macros: [llength $macros] fixed inside the core, apart by their halos"
}

# Every endpoint is timed and the constraints raise no complaint
proc check_constrained {report} {
    check_setup -verbose > $report
    set channel [open $report]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        error "check_setup:\n[string range $text 0 2000]"
    }
    puts "constraints: check_setup clean"
}
