# The hand-off views read as the DSP top reads them, at one corner: a top of one block instance,
# its ports timed from the Liberty view against the budgets of the specification

source flow/handoff_ports.tcl

set top $::env(DESIGN_TOP)
set corner $::env(TOP_CORNER)
set work $::env(TOP_WORK)
set liberty $::env(TOP_LIBERTY)

# Periods, uncertainties and budgets in ps (specification, sections "Clocks, resets and crossings"
# and "Port budgets"). The core period is the one of design.json, which the functional constraints
# also give core_clk.
set core_period_ns [expr {[info exists ::env(TOP_CORE_PERIOD_NS)] ? $::env(TOP_CORE_PERIOD_NS) : ""}]
if {![string is double -strict $core_period_ns] || $core_period_ns <= 0} {
    puts "cannot judge: core period '$core_period_ns' ns is not a positive number"
    exit 2
}
set core_period [expr {1000.0 * $core_period_ns}]
set cfg_period 4000.0
set setup_uncertainty 28.0
set hold_uncertainty 8.0
set budgets {
    in      core_clk input  376.0
    out     core_clk output 425.0
    eq_in   core_clk input  520.0
    eq_out  core_clk output 520.0
    reg_in  cfg_clk  input  2000.0
    reg_out cfg_clk  output 2000.0
}

# scan_en is held at 0 in the functional mode, so the view has no arc from it
set held {scan_en}

# Insertion delay that the view gives a clock pin, from an ideal edge
proc clock_tree_path {text clock side} {
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    if {$start < 0 || ![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(\\w+\\) \\x7b\\s*values\\(\"(\[^,\"\]+)" \
            [string range $text $start $end] -> delay]} {
        error "$clock has no $side clock tree path in the view"
    }
    return $delay
}

if {[catch {
    foreach file [list $::env(TECH_LEF) $::env(TOP_LEF) $liberty $::env(TOP_NETLIST)] {
        if {![file readable $file]} {
            error "$file is missing"
        }
    }

    # Top: one instance of the block, each port wired to a top port of the same name
    set channel [open $::env(TOP_NETLIST)]
    set netlist [read $channel]
    close $channel
    set start [string first "module $top " $netlist]
    set body [string range $netlist $start [string first endmodule $netlist $start]]
    set names {}
    set declarations {}
    set connections {}
    set netlist_bits {}
    foreach {-> direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $body] {
        lappend names $name
        lappend declarations "  $direction $range$name;"
        lappend connections "    .$name\($name\)"
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend netlist_bits "$name\[$bit\]"
            }
        } else {
            lappend netlist_bits $name
        }
    }
    if {$start < 0 || ![llength $names]} {
        error "no ports of module $top in $::env(TOP_NETLIST)"
    }
    file mkdir $work
    set channel [open $work/${top}_top.v w]
    puts $channel "module ${top}_top ([join $names {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  $top u_block (\n[join $connections ",\n"]\n  );"
    puts $channel "endmodule"
    close $channel

    read_lef $::env(TECH_LEF)
    read_lef $::env(TOP_LEF)
    read_liberty $liberty
    read_verilog $work/${top}_top.v
    link_design ${top}_top

    set channel [open $liberty]
    set view [read $channel]
    close $channel
    set insertion {}
    foreach clock {core_clk cfg_clk} {
        dict set insertion $clock [list [clock_tree_path $view $clock min] [clock_tree_path $view $clock max]]
    }
} message]} {
    puts "cannot judge: $message"
    exit 2
}

set misses 0
set report [list [format "clocks: core_clk %.2f ps, cfg_clk %.1f ps" $core_period $cfg_period]]

# Views against one another: the block's ports in the netlist, the abstract and the Liberty view
set lef_bits {}
foreach mterm [[[ord::get_db] findMaster $top] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_bits [$mterm getName]
    }
}
# Bus ports come with their bits, and are left out by name
set liberty_bits {}
foreach lib_pin [get_lib_pins $top/*] {
    set name [get_name $lib_pin]
    if {$name ni $names || $name in $netlist_bits} {
        lappend liberty_bits $name
    }
}
foreach {label bits} [list abstract $lef_bits "Liberty view" $liberty_bits] {
    set missing {}
    foreach bit $netlist_bits {
        if {$bit ni $bits} {
            lappend missing $bit
        }
    }
    set extra {}
    foreach bit $bits {
        if {$bit ni $netlist_bits} {
            lappend extra $bit
        }
    }
    if {[llength $missing] || [llength $extra]} {
        lappend report "MISS  $label lacks [llength $missing] ports of the netlist ([lrange $missing 0 4]) and has [llength $extra] others ([lrange $extra 0 4])"
        incr misses
    } else {
        lappend report "ok    $label has the [llength $bits] ports of the netlist"
    }
}

# Clocks, ideal at the top ports, as if the top's tree were balanced to the block's registers
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Crossings between the clocks are bounded as in the block's functional constraints
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# The held port and the output load are those of the block's functional constraints
set_case_analysis 0 [get_ports $held]
set_load 3.0 [all_outputs]

# Port budgets, each with a minimum delay of 0. Resets and scan ports take half the period of
# their clock, as in the block's functional constraints, and chain 15 is on cfg_clk.
set delays {}
foreach {name clock direction budget} $budgets {
    lappend delays [dict get $interfaces $name] $clock $direction $budget
}
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
lappend delays [concat core_rst_n $core_scan_in] core_clk input [expr {$core_period / 2}]
lappend delays $core_scan_out core_clk output [expr {$core_period / 2}]
lappend delays {cfg_rst_n scan_in[15]} cfg_clk input [expr {$cfg_period / 2}]
lappend delays {scan_out[15]} cfg_clk output [expr {$cfg_period / 2}]
foreach {patterns clock direction budget} $delays {
    set ports [get_ports $patterns]
    set_${direction}_delay -clock $clock -max $budget $ports
    set_${direction}_delay -clock $clock -min 0.0 $ports
}

# The low three bits of each lane's out_index are the lane number, tied in the block, so the
# view gives them no arc. Any other constant output is a miss.
set constants {}
foreach {-> name value} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;\s*same_signal : "([01])";} $view] {
    lappend constants $name
    if {![regexp {^out_index\[(\d+)\]$} $name -> bit] || $bit % 9 > 2 || $value != ((($bit / 9) >> ($bit % 9)) & 1)} {
        lappend report "MISS  $name is constant $value in the view"
        incr misses
    }
}
lappend report "ok    [llength $constants] constant outputs, the lane number in out_index"

# The timer moves the block's clock pin back by the view's insertion delay, by its earliest for
# setup and its latest for hold, the optimistic end both times. Each slack is therefore also given
# less the spread between the two for the port's clock, and that bound is judged.
set spread {}
dict for {clock range} $insertion {
    lassign $range early late
    dict set spread $clock [expr {$late - $early}]
    lappend report [format "insertion %s: %.1f to %.1f ps, midpoint %.1f ps" $clock $early $late [expr {($early + $late) / 2}]]
}
set margins {}
foreach {patterns clock direction budget} $delays {
    foreach port [get_ports $patterns] {
        dict set margins [get_full_name $port] [dict get $spread $clock]
    }
}

# Slack of every port, worst by interface
set skip [concat $held $constants]
set results [interface_slacks $skip]
set bounds [interface_slacks $skip $margins]
set judged [expr {2 + [llength $held] + [llength $constants]}]
lappend report [format "%-10s %6s %12s %12s %12s %12s" interface ports "setup (ps)" "hold (ps)" "setup bound" "hold bound"]
dict for {name values} $results {
    lassign $values setup hold count untimed
    lassign [dict get $bounds $name] setup_bound hold_bound
    incr judged $count
    set row [format "%-10s %6d %12s %12s %12s %12s" $name $count [slack_text $setup] [slack_text $hold] \
        [slack_text $setup_bound] [slack_text $hold_bound]]
    if {[llength $untimed] || !([finite $setup_bound] && $setup_bound >= 0 && [finite $hold_bound] && $hold_bound >= 0)} {
        lappend report "MISS  $row, untimed: [llength $untimed] ([lrange $untimed 0 4])"
        incr misses
    } else {
        lappend report "      $row"
    }
}
set ports [llength [get_ports *]]
if {$judged != $ports} {
    lappend report "MISS  $judged of the $ports ports belong to an interface, a clock or the held or constant ports"
    incr misses
}

set text "corner $corner, [file tail $liberty]\n[join $report "\n"]\n$misses misses"
set channel [open $work/top_read.rpt w]
puts $channel $text
close $channel
puts $text
exit [expr {$misses ? 1 : 0}]
