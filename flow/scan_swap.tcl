# ------------------------------------------------------------------------------
# scan_swap.tcl : replace every flop by its scan twin
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
# Constraints are read only after the swap, since they name the flops.
load_stage 1_floorplan 0

set block [ord::get_db_block]
set db    [ord::get_db]

# DFFHQN and DFFLQN keep their clock, data and QN nets, and the scan enable
# pin goes to scan_en. Until the chains are stitched each scan input reads its
# own flop's QN, so that no input floats and every pin stays timed.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left    {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> edge size flavour]} {
        if {[regexp {^DFF|^DHL|^DLL} $name]} {
            lappend left "[$inst getName] ($name)"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_$flavour]
    if {$scan_master eq "NULL"} {
        lappend left "[$inst getName] ($name)"
        continue
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set location  [$inst getLocation]
    set orient    [$inst getOrient]
    set status    [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    $scan_inst setLocation {*}$location
    $scan_inst setOrient $orient
    $scan_inst setPlacementStatus $status
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${inst_name}_scan"]
        [$scan_inst findITerm QN] connect $output
    }
    [$scan_inst findITerm SI] connect $output
    incr swapped
}

if {[llength $left]} {
    error "scan_swap: flops without a scan twin:\n[join $left \n]"
}
puts "scan_swap: $swapped flops replaced"

save_stage 2_scan
