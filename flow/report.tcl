# ------------------------------------------------------------------------------
# report.tcl : placed timing, area and utilization
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_stage 5_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Slack per clock
# ------------------------------------------------------------------------------

set summary [open $out/timing.txt w]
foreach clock {clk_core clk_recon} {
    foreach {delay corner} {max ss min ff} {
        set ends [find_timing_paths -path_group $clock -path_delay $delay -corner $corner -group_path_count 100000 -slack_max 0]
        set worst [find_timing_paths -path_group $clock -path_delay $delay -corner $corner -group_path_count 1]
        set slack [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : "none"}]
        set total 0.0
        foreach end $ends {
            set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
        }
        puts $summary [format "%-10s %-6s %-3s wns %9s  tns %10.1f  failing %6d" $clock \
            [expr {$delay eq "max" ? "setup" : "hold"}] $corner $slack $total [llength $ends]]
    }
}
close $summary

# Failing setup endpoints with their worst startpoint, for tracing to the RTL
set table [open $out/setup_failing.tsv w]
puts $table "slack_ps\tstartpoint\tendpoint"
foreach end [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -slack_max 0] {
    set path [$end path]
    puts $table [format "%.1f\t%s\t%s" [sta::time_sta_ui [$end slack]] \
        [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
}
close $table

report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $out/setup_paths.txt
report_checks -path_delay max -corner ss -group_path_count 2000 -format end > $out/setup_ends.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format end > $out/hold_ends.txt
report_check_types -max_slew -max_capacitance -violators > $out/electrical.txt

# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------

report_design_area > $out/area.txt
report_cell_usage > $out/cell_usage.txt
