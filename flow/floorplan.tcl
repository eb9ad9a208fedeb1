# ------------------------------------------------------------------------------
# floorplan.tcl : outline, macros, keep-out, taps and pins
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_constraints $::env(FLOW_SDC)
source $::env(RC_SCRIPT)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc units {value} { expr {round($value * $::dbu)} }

# ------------------------------------------------------------------------------
# Outline and the area it starts with
# ------------------------------------------------------------------------------

# Every flop is counted as the scan flop that replaces it after the floorplan.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        lappend macros $inst
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> size flavour]} {
        set master [$db findMaster SDFHx${size}_$flavour]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

foreach library [$db getLibs] {
    if {[set site [$library findSite $site_name]] ne "NULL"} break
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

set sites       $core_sites
set rows        $core_rows
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin
source $::env(TRACKS)

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]

# ------------------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------------------

# Engine n owns band n from the south. The front takes its area from the two
# middle bands (the middle one for an odd count), which grow by that much.
set engines {}
foreach inst $macros {
    if {[regexp $engine_pattern [$inst getName] -> engine]} {
        dict lappend engines $engine $inst
    }
}
set engine_count [dict size $engines]

proc master_size {name} {
    set master [$::db findMaster $name]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}
lassign [master_size fakeregfile_64x64]  context_width context_height
lassign [master_size fakeram_256x64]     level_width   level_height
lassign [master_size fakeram7_256x32]    init_width    init_height
lassign [master_size fakeregfile_128x64] snap_width    snap_height

set front_width  [expr {$snap_width * 2 + $front_channel + $init_width}]
set front_height [expr {max($init_height, $snap_height)}]
set front_share  [expr {($front_width + 2 * $macro_halo) * ($front_height + 2 * $macro_halo) / $core_width}]

if {$engine_count % 2} {
    set middle_bands [list [expr {$engine_count / 2}]]
} else {
    set middle_bands [list [expr {$engine_count / 2 - 1}] [expr {$engine_count / 2}]]
}
set plain_height [expr {($core_height - $front_share) / $engine_count}]
set band_bottom {}
set band_top    {}
set y 0.0
for {set band 0} {$band < $engine_count} {incr band} {
    set height $plain_height
    if {$band in $middle_bands} {
        set height [expr {$height + $front_share / [llength $middle_bands]}]
    }
    lappend band_bottom $y
    set y [expr {$y + $height}]
    lappend band_top $y
}

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

set keepout_x [expr {round($keepout_x_fraction * $core_width / $site_width) * $site_width}]
set keepout_y [expr {round($keepout_y_fraction * $core_height / $row_height) * $row_height}]
set keepout_w [expr {round($keepout_size / $site_width) * $site_width}]
set keepout_h [expr {round($keepout_size / $row_height) * $row_height}]
set keepout   [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_w}] [expr {$keepout_y + $keepout_h}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Positions are in core coordinates and name the lower-left corner. N keeps
# the pin edge on the west side, FN (MY) turns it to the east.
set placements {}
proc place {inst x y orientation} {
    lappend ::placements [list $inst $x $y $orientation]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Each band, west to east: context RAM pair facing its channel, level RAM
# pair facing its channel, then the FIFO strip along the east edge.
set level_right   [expr {$core_width - $east_margin}]
set level_left    [expr {$level_right - 2 * $level_width - $level_channel}]
set context_right [expr {$level_left - $level_gap}]
set context_left  [expr {$context_right - 2 * $context_width - $context_channel}]
set keepout_middle [expr {($keepout_y + $keepout_h / 2.0)}]

dict for {engine insts} $engines {
    set bottom [lindex $band_bottom $engine]
    set top    [lindex $band_top $engine]
    set context_rams {}
    set level_rams   {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
        switch [[$inst getMaster] getName] {
            fakeregfile_64x64 { lappend context_rams $inst }
            fakeram_256x64    { lappend level_rams $inst }
        }
    }
    if {[llength $context_rams] != 2 || [llength $level_rams] != 2} {
        error "floorplan: engine $engine has [llength $context_rams] context and [llength $level_rams] level RAMs"
    }

    # The context pair sits at the band edge away from the keep-out where the
    # band reaches it; the bands above the middle mirror those below.
    set mirror [expr {$engine_count - 1 - $engine}]
    set low_bottom [lindex $band_bottom [expr {min($engine, $mirror)}]]
    set low_top    [lindex $band_top    [expr {min($engine, $mirror)}]]
    if {($low_bottom + $low_top) / 2.0 < $keepout_middle} {
        set offset $macro_halo
    } else {
        set offset [expr {$low_top - $low_bottom - $macro_halo - $context_height}]
    }
    if {$engine == min($engine, $mirror)} {
        set context_y [expr {$bottom + $offset}]
    } else {
        set context_y [expr {$top - $offset - $context_height}]
    }
    place [lindex $context_rams 0] $context_left $context_y MY
    place [lindex $context_rams 1] [expr {$context_left + $context_width + $context_channel}] $context_y R0

    set level_y [expr {($bottom + $top - $level_height) / 2.0}]
    set level_y [expr {min(max($level_y, $macro_halo), $core_height - $macro_halo - $level_height)}]
    place [lindex $level_rams 0] $level_left $level_y MY
    place [lindex $level_rams 1] [expr {$level_left + $level_width + $level_channel}] $level_y R0
}

# Front: the snapshot stores back to back with pins facing out, and the init
# table facing the east one across a channel, centred on mid-height.
set snaps {}
set init  {}
foreach inst $macros {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend snaps $inst }
        fakeram7_256x32    { lappend init $inst }
    }
}
if {[llength $snaps] != 2 || [llength $init] != 1} {
    error "floorplan: front has [llength $snaps] snapshot and [llength $init] init RAMs"
}
set snaps [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $snaps]
set middle [expr {$core_height / 2.0}]
place [lindex $snaps 0] $front_x [expr {$middle - $snap_height / 2.0}] R0
place [lindex $snaps 1] [expr {$front_x + $snap_width}] [expr {$middle - $snap_height / 2.0}] MY
place $init [expr {$front_x + 2 * $snap_width + $front_channel}] [expr {$middle - $init_height / 2.0}] R0

# Place, then hold every macro to the core, the keep-out and the others.
set boxes {}
foreach placement $placements {
    lassign $placement inst x y orientation
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend boxes [list $inst [list [expr {[microns [$box xMin]] - $core_x0}] [expr {[microns [$box yMin]] - $core_y0}] \
        [expr {[microns [$box xMax]] - $core_x0}] [expr {[microns [$box yMax]] - $core_y0}]]]
}
set faults {}
foreach entry $boxes {
    lassign $entry inst box
    lassign $box x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $core_width || $y1 > $core_height} {
        lappend faults "[$inst getName] lies outside the core"
    }
    set grown [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    if {[overlaps $grown $keepout]} {
        lappend faults "[$inst getName] or its halo overlaps the keep-out"
    }
    foreach other $boxes {
        lassign $other other_inst other_box
        if {$other_inst ne $inst && [string compare [$inst getName] [$other_inst getName]] < 0 && [overlaps $box $other_box]} {
            lappend faults "[$inst getName] overlaps [$other_inst getName]"
        }
    }
}
if {[llength $faults]} {
    error "floorplan: illegal macros:\n[join $faults \n]"
}

# ------------------------------------------------------------------------------
# Keep-out blockages
# ------------------------------------------------------------------------------

# The monitor below takes no cell and no wire on the signal layers; the
# supply mesh above it may pass.
lassign $keepout x0 y0 x1 y1
set keepout_units [list [units [expr {$core_x0 + $x0}]] [units [expr {$core_y0 + $y0}]] \
    [units [expr {$core_x0 + $x1}]] [units [expr {$core_y0 + $y1}]]]
odb::dbBlockage_create $block {*}$keepout_units
set tech [$db getTech]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer {*}$keepout_units
    if {[$layer getName] eq $keepout_top_layer} break
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# Rows through the keep-out are cut at its edges, so that no tap, end cap or
# cell lands inside. The rows just above and below go too, since their rails
# on the keep-out's edges are cut with it.
lassign $keepout_units keepout_x0 keepout_y0 keepout_x1 keepout_y1
set row_units [units $row_height]
set cut_box   [list $keepout_x0 [expr {$keepout_y0 - $row_units}] $keepout_x1 [expr {$keepout_y1 + $row_units}]]
set crossing {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $cut_box]} {
        lappend crossing $row
    }
}
foreach row $crossing {
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set box     [$row getBBox]
    set x0      [$box xMin]
    set x1      [$box xMax]
    set y       [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($keepout_x0 - $x0) / $spacing}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $spacing
    }
    set east_x     [expr {$x0 + (($keepout_x1 - $x0 + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($x1 - $east_x) / $spacing}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
    }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Bus bits are split by engine: engine n owns slice n of every se_ and iq_ bus.
set edge_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^((se|iq)_[a-z_]+)(\[([0-9]+)\])?$} $name -> base prefix - index]} continue
    if {$index eq ""} { set index 0 }
    dict lappend edge_pins $base [list $index $name $prefix]
}
set die    [$block getDieArea]
set die_y0 [microns [$die yMin]]
set die_x0 [microns [$die xMin]]
dict for {base bits} $edge_pins {
    set width [expr {[llength $bits] / $engine_count}]
    foreach bit $bits {
        lassign $bit index name prefix
        dict lappend engine_pins [list $prefix [expr {$index / $width}]] $name
    }
}
dict for {key names} $engine_pins {
    lassign $key prefix engine
    set edge [expr {$prefix eq "se" ? "left" : "right"}]
    set y0 [expr {$core_y0 + [lindex $band_bottom $engine] + 1.0}]
    set y1 [expr {$core_y0 + [lindex $band_top $engine] - 1.0}]
    set_io_pin_constraint -pin_names $names -region $edge:$y0-$y1
}

# South edge: clk_core in the middle, clk_recon under the FIFOs, each with its
# reset beside it; the scan chains between them.
proc south {names from to} {
    set x0 [expr {$::die_x0 + $::core_x0 + $from * $::core_width}]
    set x1 [expr {$::die_x0 + $::core_x0 + $to * $::core_width}]
    set_io_pin_constraint -pin_names $names -region bottom:$x0-$x1
}
south clk_core    [expr {$clk_core_x_fraction - 0.005}] [expr {$clk_core_x_fraction + 0.005}]
south clk_recon   [expr {$clk_recon_x_fraction - 0.005}] [expr {$clk_recon_x_fraction + 0.005}]
south rst_core_n  [expr {$clk_core_x_fraction - 0.04}] [expr {$clk_core_x_fraction - 0.02}]
south rst_recon_n [expr {$clk_recon_x_fraction - 0.04}] [expr {$clk_recon_x_fraction - 0.02}]
south scan_en     [expr {$clk_core_x_fraction + 0.02}] [expr {$clk_core_x_fraction + 0.04}]
set core_scan {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set recon_scan {}
for {set chain $core_chains} {$chain < $core_chains + $recon_chains} {incr chain} {
    lappend recon_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
south $core_scan  0.05 [expr {$clk_core_x_fraction - 0.06}]
south $recon_scan [expr {$clk_recon_x_fraction + 0.02}] 0.98

place_pins -hor_layers $edge_pin_layers -ver_layers $south_pin_layers -corner_avoidance 2.0

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set record [open $out/floorplan.txt w]
puts $record [format "cell_area_um2        %.1f" $cell_area]
puts $record [format "macro_area_um2       %.1f" $macro_area]
puts $record [format "core_width_um        %.3f" $core_width]
puts $record [format "core_height_um       %.3f" $core_height]
puts $record [format "keepout_um           %.3f %.3f %.3f %.3f" {*}$keepout]
puts $record [format "utilization          %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_w * $keepout_h)}]]
for {set band 0} {$band < $engine_count} {incr band} {
    puts $record [format "band_%d_um            %.3f %.3f" $band [lindex $band_bottom $band] [lindex $band_top $band]]
}
close $record

save_stage 1_floorplan
