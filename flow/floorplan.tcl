source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source_settings $level
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $build/reports

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
foreach lef $block_lefs {
    read_lef $lef
}
read_timing_libraries SS
foreach lib $block_libs {
    read_liberty $lib
}
read_verilog $build/1_synth.v
link_design $level

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $tracks_script

# macros and hardened partitions, whose outlines the floorplan was drawn for
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[info exists block_sizes]} {
    dict for {name size} $block_sizes {
        set master [[ord::get_db] findMaster $name]
        set found [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
        if {abs([lindex $found 0] - [lindex $size 0]) > 1e-6 || abs([lindex $found 1] - [lindex $size 1]) > 1e-6} {
            error "$name is $found um, and the floorplan expects $size"
        }
    }
}
foreach entry $macros {
    lassign $entry pattern x y orient
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "macro [$inst getName] has no place in the floorplan settings"
    }
}

# rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/taps.tcl

# scan flops, then pins, so that added scan ports get their places too
source flow/scan_swap.tcl
source flow/pins.tcl

# pin channels kept for buffers
foreach region $channel_blockages {
    create_blockage -region $region -soft
}

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def

# floorplan figures
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set cell_um2 0.0
set macro_um2 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_um2 [expr {$macro_um2 + $area}]
    } elseif {![regexp $filler_pattern [$master getName]]} {
        set cell_um2 [expr {$cell_um2 + $area}]
    }
}
set report [open $build/reports/floorplan.rpt w]
puts $report [format "die            %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "core           %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_um2]
puts $report [format "cells and taps %.1f um2" $cell_um2]
puts $report [format "macros         %.1f um2" $macro_um2]
puts $report [format "utilization    %.1f %% before placement" [expr {100 * ($cell_um2 + $macro_um2) / $core_um2}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "macro %-24s %-20s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
    }
}
close $report
