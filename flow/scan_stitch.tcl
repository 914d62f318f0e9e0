# Scan chains stitched by location, one clock domain per chain

source flow/common.tcl
load_stage global_place

set block [ord::get_db_block]

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
    }
    return {none {}}
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        lassign [driver_of $net] kind source
        if {$kind eq "port"} { return $source }
        if {$kind ne "inst"} break
        if {[string match ICG* [[$source getMaster] getName]]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[buffer_like $source]} {
            set net [[$source findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port found behind [$inst getName]"
}

# The flop or port that drives a data pin, through buffers
proc data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        lassign [driver_of $net] kind source
        if {$kind eq "port"} { return [list port $source] }
        if {$kind ne "inst"} break
        if {[is_scan_flop $source]} { return [list flop $source] }
        if {![buffer_like $source]} break
        set net [[$source findITerm A] getNet]
    }
    return {none {}}
}

# Flops by domain, with their places
set domains {}
set flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set domain [clock_domain $inst]
    dict set domains $inst $domain
    lassign [$inst getLocation] x y
    lappend flops [list $inst $domain [microns $x] [microns $y]]
}

# A synchronizer's first stage takes an asynchronous port or a flop of the other clock. No chain
# may end on one, because its output would then reach a port as well as the second stage.
set first_stages {}
foreach entry $flops {
    lassign $entry inst domain
    lassign [data_source [$inst findITerm D]] kind source
    if {($kind eq "port" && $source in $::env(ASYNC_INPUTS)) ||
        ($kind eq "flop" && [dict get $domains $source] ne $domain)} {
        lappend first_stages $inst
    }
}
puts "scan: [llength $flops] flops, [llength $first_stages] synchronizer first stages"

# Serpentine order: bands of SCAN_BAND um from north to south, alternately west to east and back.
# Tcl's sort is stable, so sorting by band after sorting along the band keeps both orders.
set die_top [microns [[$block getDieArea] yMax]]
proc order_flops {entries} {
    set banded {}
    foreach entry $entries {
        lassign $entry inst domain x y
        set band [expr {int(($::die_top - $y) / $::env(SCAN_BAND))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend banded [list $band $along $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -real -index 1 $banded]]
    lmap entry $sorted { lindex $entry 2 }
}

# Chains: the cfg_clk flops in their own chain, the core_clk flops cut into equal runs
set chains [expr {$::env(SCAN_CHAINS)}]
set cfg_chain $::env(SCAN_CFG_CHAIN)
set core_entries [lsearch -all -inline -index 1 $flops core_clk]
set cfg_entries [lsearch -all -inline -index 1 $flops cfg_clk]
if {[llength $core_entries] + [llength $cfg_entries] != [llength $flops]} {
    error "scan: flops on a clock other than core_clk and cfg_clk"
}
if {![llength $cfg_entries]} {
    error "scan: no cfg_clk flops for chain $cfg_chain"
}
set core_order [order_flops $core_entries]
set core_chains [expr {$chains - 1}]
set per_chain [expr {int(ceil(double([llength $core_order]) / $core_chains))}]
set chain_flops {}
set next 0
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain == $cfg_chain} {
        dict set chain_flops $chain [order_flops $cfg_entries]
    } else {
        dict set chain_flops $chain [lrange $core_order [expr {$next * $per_chain}] [expr {($next + 1) * $per_chain - 1}]]
        incr next
    }
}

# A chain that would end on a first stage ends on the last flop of the chain that is none
dict for {chain members} $chain_flops {
    set last [llength $members]
    while {[incr last -1] >= 0 && [lindex $members $last] in $first_stages} {}
    if {$last < 0} {
        error "scan chain $chain holds only synchronizer first stages"
    }
    set end_flop [lindex $members $last]
    dict set chain_flops $chain [concat [lreplace $members $last $last] [list $end_flop]]
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Stitch: scan_in, SI to QN through the chain, the last QN to scan_out.
# scan_out comes from synthesis tied low, and its tie cell goes once the port is taken off it.
set chain_file [open $flow_dir/scan_chains.txt w]
puts $chain_file "# scan chains written by flow/scan_stitch.tcl: chain position instance clock"
dict for {chain members} $chain_flops {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        puts $chain_file "$chain $position [$inst getName] [dict get $domains $inst]"
        incr position
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    if {$tie_net ne "NULL"} {
        $port disconnect
        foreach iterm [$tie_net getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
            odb::dbNet_destroy $tie_net
        }
    }
    $port connect $previous
    puts [format "scan chain %2d: %4d flops on %s" $chain [llength $members] [dict get $domains [lindex $members 0]]]
}
close $chain_file

check_constrained $flow_dir/reports/check_setup.rpt
check_macros
check_supplies
save_stage scan_stitch
write_verilog $flow_dir/scan_stitch.v
