# ------------------------------------------------------------------------------
# cts.tcl : clock trees, macro clocks and timing repair
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_stage 5_stitch
relax_data_transition

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every port that switches gets a buffer at its pin, which sign-off asks for.
# Clock inputs and scan_en, held by case analysis, are left out.
buffer_ports

# The scan outputs are constant under the functional case analysis, so port
# buffering passes them over. Each gets its buffer at the pin here. Repair
# may size it, since a pin beside a macro leaves the nearest row far away.
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set driver [net_driver [$bterm getNet]]
    if {$driver eq ""} {
        error "cts: [$bterm getName] has no driver"
    }
    set box [$bterm getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $scan_out_buffer -net [get_nets -of_objects [get_pins [pin_name $driver]]] \
        -location [list $x $y] -buffer_name scan_out_buffer -net_name scan_out_drive
}

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clock pins off the nets
# ------------------------------------------------------------------------------

# The tree builder would put every macro on a tree of its own, far ahead of
# the registers. The pins come off now and are hung on the register tree
# below, at the arrival that each one needs.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
        if {[$iterm getNet] eq "NULL"} {
            error "cts: [pin_name $iterm] has no clock net"
        }
        lappend macro_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off their nets"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

set cluster_args {}
if {$clock_cluster_diameter ne ""} {
    set cluster_args [list -sink_clustering_max_diameter $clock_cluster_diameter]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -apply_ndr none {*}$cluster_args

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
relax_data_transition
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clock pins on the tree
# ------------------------------------------------------------------------------

# Nets of a subtree, from its root net down through the tree's buffers. Gated
# nets stay behind their gate, since the walk stops at anything else, and
# the macros' own clock drivers added below are left out.
proc subtree_nets {root} {
    set nets  [list $root]
    set index 0
    while {$index < [llength $nets]} {
        set net [lindex $nets $index]
        incr index
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            if {[regexp {_clock_(feed|driver|repeater)[0-9]*$} [$inst getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# Register clock pins with their places
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match SDF* [$master getName]]} continue
    set iterm [$inst findITerm CLK]
    lappend registers [list [pin_name $iterm] [center $iterm]]
}

# Each pin gets cells of its own: a feed buffer beside the driver of the
# tree net whose arrival comes nearest to the registers' mean less the pin's
# lead, and a strong driver beside the pin, with the long wire between them.
# The tree net so sees a short stub and one small input only. Behind a clock
# gate a copy of that gate, with the same enable and test enable, stands
# beside the driver, since the gate itself often stands far from the macro.
# The copy is kept off the tree net, because its clock pin loads four times
# as much as the feed buffer and made the branches that carried copies late
# against the rest of the balanced tree. Later passes correct the estimate
# by what the timer then reads.
proc feed_estimate {net place} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return ""
    }
    set span [distance $place [center $driver]]
    expr {[arrival [pin_name $driver]] + 2 * $::clock_buffer_delay + $::clock_wire_delay * $span}
}

# Nets whose driver lies beyond macro_clock_reach serve only where no
# nearer one does. With macro_feed_tolerance set, they also serve where the
# nearest arrival among the near nets misses the target by more than that.
# Near a unit whose registers are all gated only trunk nets stand close,
# and they clocked such macros over 100 ps early (run quad-2).
proc best_feed {root place target {near_only 1}} {
    set best      $root
    set best_cost ""
    set near      0
    foreach net [subtree_nets $root] {
        set driver [net_driver $net]
        if {$near_only && $driver ne "" && [distance $place [center $driver]] <= $::macro_clock_reach} {
            set near 1
        }
    }
    foreach net [subtree_nets $root] {
        set estimate [feed_estimate $net $place]
        if {$estimate eq ""} continue
        if {$near && [distance $place [center [net_driver $net]]] > $::macro_clock_reach} continue
        set cost [expr {abs($estimate - $target)}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best      $net
            set best_cost $cost
        }
    }
    if {$near && $::macro_feed_tolerance ne "" && $best_cost ne "" && $best_cost > $::macro_feed_tolerance} {
        return [best_feed $root $place $target 0]
    }
    return $best
}

# Top net of the tree that a net belongs to, up through the tree's buffers
proc tree_root {net} {
    while {[set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

proc place_at {inst place} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round([lindex $place 0] * $dbu)}] [expr {round([lindex $place 1] * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Feed cell input onto a tree net, with the cell moved beside its driver
proc feed_from {input net place} {
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    set driver [net_driver $net]
    place_at [$input getInst] [expr {$driver eq "" ? $place : [center $driver]}]
}

set hung {}
foreach entry $macro_clocks {
    lassign $entry iterm root
    set pin      [pin_name $iterm]
    set place    [center $iterm]
    set key      "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    set lead     [expr {$key in $macro_level_pins ? 0 : $macro_clock_lead}]

    set arrivals {}
    foreach register $registers {
        lassign $register register_pin register_place
        if {[distance $place $register_place] <= $macro_clock_radius} {
            lappend arrivals [arrival $register_pin]
        }
    }
    if {![llength $arrivals]} {
        error "cts: no register within $macro_clock_radius um of $pin"
    }
    set mean   [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {$mean - $lead}]

    set name   "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set branch [odb::dbNet_create $block ${name}_clock_branch]
    set net    [odb::dbNet_create $block ${name}_clock]
    $branch setSigType CLOCK
    $net setSigType CLOCK

    set driver [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] ${name}_clock_driver]
    [$driver findITerm Y] connect $net
    $iterm connect $net
    place_at $driver $place

    set root   [tree_root $root]
    set gate   [net_driver $root]
    if {$gate ne "" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
        set gate   [$gate getInst]
        set copy   [odb::dbInst_create $block [$db findMaster $macro_clock_gate] ${name}_clock_gate]
        foreach pin_name {ENA SE} {
            [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
        }
        set gated  [odb::dbNet_create $block ${name}_clock_gated]
        $gated setSigType CLOCK
        [$copy findITerm CLK] connect $branch
        [$copy findITerm GCLK] connect $gated
        [$driver findITerm A] connect $gated
        place_at $copy $place
        set root   [tree_root [[$gate findITerm CLK] getNet]]
    } else {
        [$driver findITerm A] connect $branch
    }

    set feed   [odb::dbInst_create $block [$db findMaster $macro_feed_buffer] ${name}_clock_feed]
    set input  [$feed findITerm A]
    [$feed findITerm Y] connect $branch
    feed_from $input [best_feed $root $place $target] $place
    lappend hung [list $pin $root $input $place $mean $lead]
}

# Each pass keeps the feed that came nearest so far, and the best ones are
# restored at the end, since moving one pin shifts the arrivals of others.
set kept {}
for {set pass 0} {$pass < $macro_clock_passes} {incr pass} {
    global_connect
    estimate_parasitics -placement
    foreach entry $hung {
        lassign $entry pin root input place mean lead
        set feed   [$input getNet]
        set miss   [expr {$mean - $lead - [arrival $pin]}]
        if {![dict exists $kept $pin] || abs($miss) < abs([lindex [dict get $kept $pin] 1])} {
            dict set kept $pin [list $feed $miss]
        }
        set error  [expr {[arrival $pin] - [feed_estimate $feed $place]}]
        set better [best_feed $root $place [expr {$mean - $lead - $error}]]
        if {$better ne $feed} {
            feed_from $input $better $place
        }
    }
}
foreach entry $hung {
    lassign $entry pin root input place
    set feed [lindex [dict get $kept $pin] 0]
    if {[$input getNet] ne $feed} {
        feed_from $input $feed $place
    }
}

# A feed that still stands far from its macro, where no tree net near the
# pin had the arrival, drives a long wire into the driver or gate copy at the
# pin. Its estimate can pass while the routed wire breaks the clock
# transition limit, so such a feed gets a stronger buffer and a repeater
# halfway along the branch.
set far_feeds 0
if {$macro_far_feed_buffer ne ""} {
    foreach entry $hung {
        lassign $entry pin root input place
        set feed [$input getInst]
        set feed_place [center [$feed findITerm Y]]
        if {[distance $place $feed_place] <= $macro_clock_reach} continue
        $feed swapMaster [$db findMaster $macro_far_feed_buffer]
        set midpoint [list [expr {([lindex $place 0] + [lindex $feed_place 0]) / 2.0}] \
                           [expr {([lindex $place 1] + [lindex $feed_place 1]) / 2.0}]]
        set prefix [string range [$feed getName] 0 end-[string length _feed]]
        # A net name given here loses the brackets of the instance name but
        # keeps their escapes, which the sign-off extraction's SPEF then
        # cannot read back. The net takes the name without brackets.
        set net_prefix [regsub -all {\\?[][]} $prefix _]
        set repeater [insert_buffer -buffer_cell $macro_far_repeater -net [get_nets [[[$feed findITerm Y] getNet] getName]] \
            -location $midpoint -buffer_name ${prefix}_repeater -net_name ${net_prefix}_repeated]
        [[[$block findInst [get_full_name $repeater]] findITerm Y] getNet] setSigType CLOCK
        puts [format "cts: far feed %s, %.1f um from its pin" [$feed getName] [distance $place $feed_place]]
        incr far_feeds
    }
}
puts "cts: $far_feeds far macro clock feeds with a repeater"

# A branch that still runs far, where no tree net near the pin had the
# arrival, gets repeaters.
repair_clock_nets
detailed_placement
global_connect
estimate_parasitics -placement

set lead_record [open $out/clock_macros.txt w]
puts $lead_record [format "%-60s %9s %9s %9s %7s" pin arrival registers lead wanted]
foreach entry $hung {
    lassign $entry pin root input place mean lead
    set pin_arrival [arrival $pin]
    puts $lead_record [format "%-60s %9.1f %9.1f %9.1f %7.1f" $pin $pin_arrival $mean [expr {$mean - $pin_arrival}] $lead]
}
close $lead_record

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------

# Nets of the tree that drive only the tree's own buffers form the trunk.
# The walk runs from each clock port through buffers and clock gates. The
# rule widens spacing only: twice the least width is missing from the kit's
# width tables (M6 has 0.032, 0.16, 0.288 um and up), and the router then
# tapers the whole trunk to the least width and spacing.
create_ndr -name clock_trunk -spacing *$clock_trunk_spacing
set nets [list [[$block findBTerm clk_core] getNet] [[$block findBTerm clk_recon] getNet]]
set index 0
set trunk_nets 0
while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    set inner 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend nets [[$inst findITerm GCLK] getNet]
            set inner 0
        } else {
            set inner 0
        }
    }
    if {$inner} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "cts: $trunk_nets trunk nets under the rule clock_trunk"

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

repair_scan_enable

# Buffers and inverters of the scan enable tree, and its largest fanout
set scan_nets    [list [[$block findBTerm scan_en] getNet]]
set scan_buffers 0
set scan_fanout  0
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
    set loads 0
    foreach iterm [[lindex $scan_nets $index] getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend scan_nets [[$inst findITerm Y] getNet]
            incr scan_buffers
        }
    }
    set scan_fanout [expr {max($scan_fanout, $loads)}]
}
puts "cts: scan_en tree of $scan_buffers buffers, largest fanout $scan_fanout"

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# ------------------------------------------------------------------------------
# Macro input drivers
# ------------------------------------------------------------------------------

# Every macro input that switches gets a buffer of its own just outside the
# halo in front of the pin. This comes after setup repair, which rebuilds
# and moves the logic at the pins. The buffers are kept from later repairs
# and held in place once legal, since hold repair would otherwise push them
# away to make room.
set macro_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in $macro_clock_pins} continue
        set driver [net_driver [$iterm getNet]]
        if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
        lassign [center $iterm] x y
        if {$x - [$box xMin] / double($dbu) < [$box xMax] / double($dbu) - $x} {
            set x [expr {[$box xMin] / double($dbu) - $macro_halo - $macro_driver_gap}]
        } else {
            set x [expr {[$box xMax] / double($dbu) + $macro_halo + $macro_driver_gap}]
        }
        set buffer [insert_buffer -buffer_cell $macro_driver_buffer -load_pins [get_pins [pin_name $iterm]] \
            -location [list $x $y] -buffer_name macro_driver -net_name macro_input]
        set_dont_touch $buffer
        set_dont_touch [get_nets -of_objects [get_pins [pin_name $iterm]]]
        lappend macro_buffers [get_full_name $buffer]
    }
}
puts "cts: [llength $macro_buffers] macro input buffers"
detailed_placement
foreach name $macro_buffers {
    [$block findInst $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
repair_scan_enable
detailed_placement

# ------------------------------------------------------------------------------
# Closing repair
# ------------------------------------------------------------------------------

# The setup repair above stops short of its margin on the regular-bin loop,
# and the macro input buffers and hold buffers that come after it take about
# 10 ps more from the loop. With cts_closing_repair set, setup is repaired
# once more with all of them in place, and hold after it.
if {$cts_closing_repair} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    repair_scan_enable
    detailed_placement
}
check_placement
check_supplies
check_constrained

estimate_parasitics -placement
record_stage 6_cts [list macro_inputs_weak [weak_macro_inputs $out/macro_inputs_cts.txt] \
    scan_en_buffers $scan_buffers scan_en_fanout $scan_fanout]
save_stage 6_cts
