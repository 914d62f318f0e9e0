# The tree builder's own tree on the placed design, as a reference for the planned tree. Nothing is
# repaired and nothing here feeds the layout: the run gives the builder's tree and, for the same
# placement, the planned tree before its repair, each as a DEF with its figures at SS.

source flow/common.tcl
read_corner_libraries
read_db $flow_dir/cts_tree.odb
read_clocked_constraints
set_layout_rules
estimate_parasitics -placement

set reports $flow_dir/reports

# Buffers of the clock trees, found from the clock ports down through buffers and gates
proc tree_buffers {} {
    set nets {}
    foreach clock {core_clk cfg_clk} {
        lappend nets [[[ord::get_db_block] findBTerm $clock] getNet]
    }
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![buffer_like $inst] && ![string match ICG* [[$inst getMaster] getName]]} continue
            if {[[$iterm getMTerm] getName] ni {A CLK}} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
            if {[buffer_like $inst]} {
                lappend found $inst
            }
        }
    }
    return $found
}

set summary [open $reports/cts_reference.rpt w]

proc tree_figures {channel name} {
    set leaves 0
    set buffers 0
    foreach inst [tree_buffers] {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || $output eq "NULL"} continue
        incr buffers
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
                incr leaves
                break
            }
        }
    }
    lassign [register_latency core_clk slow] count earliest latest mean
    puts $channel [format "%-22s %4d clock buffers, %4d of them drive registers; core_clk at SS %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
        $name $buffers $leaves $earliest $latest $mean [expr {$latest - $earliest}]]
    foreach corner {slow fast} {
        with_output_to_variable setup [list report_checks -path_delay max -scenes $corner -format slack_only -digits 1]
        with_output_to_variable hold [list report_checks -path_delay min -scenes $corner -format slack_only -digits 1]
        puts $channel "  $corner setup: [join [lrange [split [string trim $setup] \n] end end]]"
        puts $channel "  $corner hold: [join [lrange [split [string trim $hold] \n] end end]]"
    }
}

# Planned tree, before repair
tree_figures $summary "planned tree"
write_def $flow_dir/cts_tree.def

# Builder's tree on the same placement: every tree cell and the macro drivers go, the registers,
# gates and macros go back on their clock nets, and the builder runs with the same cells and wire
# pricing but its own clustering
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set block [ord::get_db_block]

# The planned tree's tuned cells are dont_touch
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
set removed 0
foreach inst [tree_buffers] {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } elseif {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    set feed [$input getNet]
    set net [$output getNet]
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        $iterm disconnect
        $iterm connect $feed
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
puts "reference: $removed tree buffers removed"
detailed_placement
set clock_tree_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER)]
run_hook clock_tree
clock_tree_synthesis {*}$clock_tree_options
estimate_parasitics -placement
tree_figures $summary "builder's tree"
close $summary
write_def $flow_dir/cts_reference.def
