# ------------------------------------------------------------------------------
# clock_tree_check.tcl : insertion delay and skew at the registers
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

proc give_up {text} {
    puts "clock tree check: could not run: $text"
    exit 1
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

# CHECK_LIMITS holds clock=ps or clock=ps/ps entries: the largest insertion
# delay allowed and, where given, the largest skew.
foreach name {CHECK_DB CHECK_SDC CHECK_LIMITS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set database $::env(CHECK_DB)
if {![file exists $database]} {
    give_up "no database $database"
}
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
read_constraints $::env(CHECK_SDC)
source $::env(RC_SCRIPT)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file exists $::env(CHECK_SPEF)]} {
        give_up "no parasitics $::env(CHECK_SPEF)"
    }
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted, $::env(CHECK_SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# ------------------------------------------------------------------------------
# Arrival at every register clock pin
# ------------------------------------------------------------------------------

# Late arrivals only, so that every figure is at the slow corner with its
# derate. The early arrival is taken at the fast corner and would add the
# spread of the corners to the skew. Macro clock pins are left out, because
# their clocks are balanced ahead of the registers on purpose.
set faults {}
set rows {}
foreach entry $::env(CHECK_LIMITS) {
    if {![regexp {^([^=]+)=([^/]*)(/(.*))?$} $entry -> clock limit - skew_limit]} {
        give_up "limit '$entry' is not clock=ps or clock=ps/ps"
    }
    if {![string is double -strict $limit]} {
        give_up "limit '$limit' of $clock is not a number"
    }
    if {$skew_limit ne "" && ![string is double -strict $skew_limit]} {
        give_up "skew limit '$skew_limit' of $clock is not a number"
    }
    set clock_object [get_clocks -quiet $clock]
    if {[llength $clock_object] == 0} {
        give_up "no clock $clock in the constraints"
    }
    set arrivals {}
    foreach pin [all_registers -clock $clock_object -clock_pins] {
        set master [get_property [get_property $pin instance] ref_name]
        if {[regexp {^fake(ram|regfile)} $master]} {
            continue
        }
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} {
            give_up "no arrival at [get_full_name $pin]"
        }
        lappend arrivals $value
    }
    if {[llength $arrivals] == 0} {
        give_up "no register on $clock"
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    lappend rows [list $clock [llength $arrivals] $earliest $mean $latest $skew $limit \
        [expr {$skew_limit eq "" ? "-" : [format %.1f $skew_limit]}]]
    if {$latest > $limit} {
        lappend faults [format "%s: insertion delay %.1f ps over %.1f ps" $clock $latest $limit]
    }
    if {$skew_limit ne "" && $skew > $skew_limit} {
        lappend faults [format "%s: skew %.1f ps over %.1f ps" $clock $skew $skew_limit]
    }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

puts "parasitics: $parasitics"
puts [format "%-10s %9s %9s %9s %9s %9s %9s %9s" clock registers "min ps" "mean ps" "max ps" "skew ps" "limit ps" "skew lim"]
foreach row $rows {
    puts [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9s" {*}$row]
}
foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults]} {
    puts "clock tree check: FAIL"
    exit 1
}
puts "clock tree check: PASS"
exit 0
