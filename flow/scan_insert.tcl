# Scan flop swap

source flow/common.tcl
load_stage power_grid

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The SDFH has QN only, like the DFFHQN, so D and QN keep their nets. The new instance takes the
# old one's name and region group. SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
    set scan_master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

set left {}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && ![is_scan_flop $inst]} {
        lappend left "[$inst getName] ([[$inst getMaster] getName])"
    }
}
if {[llength $left]} {
    error "[llength $left] flops have no scan twin, first: [lrange $left 0 4]"
}

global_connect
check_supplies

save_stage scan_insert
