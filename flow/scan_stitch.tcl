# ------------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location, one clock per chain
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Constraints are read only after stitching, since the tie cells of scan_out
# go away.
load_stage 4_place 0

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock domain of every scan flop
# ------------------------------------------------------------------------------

# Follow the clock net back through clock gates and buffers to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next ""
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

set domains {}
set faults  {}
foreach inst [$block getInsts] {
    if {![string match "${scan_flop}*" [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq ""} {
        lappend faults [$inst getName]
        continue
    }
    dict lappend domains $port $inst
}
if {[llength $faults]} {
    error "scan_stitch: [llength $faults] flops reach no clock port, such as [lrange $faults 0 4]"
}

# ------------------------------------------------------------------------------
# Chain units
# ------------------------------------------------------------------------------

# A synchronizer's first stage is always followed by its own second stage, so
# no chain ends on a first stage and the first stage feeds nothing else.
proc units_of {insts} {
    global sync_first_stage sync_second_stage
    set by_name {}
    foreach inst $insts {
        dict set by_name [$inst getName] $inst
    }
    set units {}
    set taken {}
    foreach inst $insts {
        set name [$inst getName]
        if {[dict exists $taken $name]} continue
        if {[string first ".$sync_first_stage" $name] >= 0} {
            set partner [string map [list ".$sync_first_stage" ".$sync_second_stage"] $name]
            if {![dict exists $by_name $partner]} {
                error "scan_stitch: $name has no second stage $partner in its domain"
            }
            lappend units [list $inst [dict get $by_name $partner]]
            dict set taken $partner 1
        } elseif {[string first ".$sync_second_stage" $name] >= 0} {
            continue
        } else {
            lappend units [list $inst]
        }
        dict set taken $name 1
    }
    return $units
}

proc unit_point {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    list $x $y
}

# Units are cut into chains of equal flop count by height, then each chain
# runs through its strip in columns, up one and down the next.
proc chains_of {units count} {
    global chain_column_width dbu
    set ranked {}
    foreach unit $units {
        lassign [unit_point $unit] x y
        lappend ranked [list $y $x $unit]
    }
    set ranked [lsort -real -index 0 [lsort -real -index 1 $ranked]]
    set total 0
    foreach entry $ranked {
        incr total [llength [lindex $entry 2]]
    }
    set chains {}
    set chain  {}
    set filled 0
    set index  0
    foreach entry $ranked {
        lappend chain $entry
        incr filled [llength [lindex $entry 2]]
        if {$index < $count - 1 && $filled >= ($index + 1) * $total / double($count)} {
            lappend chains $chain
            set chain {}
            incr index
        }
    }
    lappend chains $chain

    set column_units [expr {round($chain_column_width * $dbu)}]
    set ordered {}
    foreach chain $chains {
        set keyed {}
        foreach entry $chain {
            lassign $entry y x unit
            set column [expr {int($x / $column_units)}]
            set along  [expr {$column % 2 ? -$y : $y}]
            lappend keyed [list $column $along $unit]
        }
        set flops {}
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
            lappend flops {*}[lindex $entry 2]
        }
        lappend ordered $flops
    }
    return $ordered
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Each chain starts at its scan_in port and ends in an AND gate with scan_en
# that drives its scan_out port in place of the tie cell of the RTL. The last
# flop of a chain may hold data without reset, and the gate keeps scan_out at
# 0 in functional mode, as the RTL ties it.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    return [$bterm getNet]
}

proc output_net {inst} {
    return [[$inst findITerm QN] getNet]
}

set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set enable_net  [port_net scan_en]
proc stitch {chain flops} {
    global block gate_master enable_net
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [output_net $flop]
    }

    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {![regexp {^(TIE|BUF|AND2)} [[$driver getMaster] getName]]} {
            error "scan_stitch: scan_out\[$chain\] is driven by [$driver getName], not by a tie"
        }
        odb::dbInst_destroy $driver
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $out_net
    $gate setLocation {*}[[lindex $flops end] getLocation]
    $gate setPlacementStatus PLACED
}

set core_flops  [expr {[dict exists $domains clk_core]  ? [dict get $domains clk_core]  : {}}]
set recon_flops [expr {[dict exists $domains clk_recon] ? [dict get $domains clk_recon] : {}}]
if {[dict size $domains] != 2 || ![llength $core_flops] || ![llength $recon_flops]} {
    error "scan_stitch: expected flops on clk_core and clk_recon, found [dict keys $domains]"
}

set report [open $out/scan_chains.txt w]
set chain 0
foreach {flops count} [list $core_flops $core_chains $recon_flops $recon_chains] {
    foreach ordered [chains_of [units_of $flops] $count] {
        stitch $chain $ordered
        set clock [clock_port [[[lindex $ordered 0] findITerm CLK] getNet]]
        puts $report [format "chain %2d  %-9s  %5d flops  first %s  last %s" $chain $clock \
            [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
        incr chain
    }
}
close $report

# Tie cells whose buffers were taken out above now drive nothing.
foreach inst [$block getInsts] {
    if {![string match "TIE*" [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

read_constraints $::env(FLOW_SDC)
relax_data_transition
check_constrained
detailed_placement

# Setup once more on the legal placement with the chains in, since
# legalizing and stitching take back about 30 ps of what the first repair
# gained
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_supplies
save_stage 5_stitch
write_verilog $out/5_stitch.v
