#!/usr/bin/env tclsh
# usage: tclsh scripts/check_floorplan.tcl LEVEL [DEF], from the project root

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: tclsh scripts/check_floorplan.tcl LEVEL \[DEF\]"
    exit 2
}
set level [lindex $argv 0]

set passed 0
set failed 0
proc check {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}
proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

# The speed grade (GRADE, 1.1 GHz by default) names the settings, the limits and the layouts: those of
# another grade end in _GRADE and lie in build/GRADE.
if {![file readable flow/platform.tcl]} {
    check inputs 0 "flow/platform.tcl cannot be read"
    finish
}
source flow/platform.tcl
set grade_suffix [expr {$::grade == 1100 ? "" : "_$::grade"}]
set grade_root [expr {$::grade == 1100 ? "build" : "build/$::grade"}]
set def_file [expr {[llength $argv] > 1 ? [lindex $argv 1] : "$grade_root/$level/5_place.def"}]
set limits_file signoff/$level$grade_suffix.limits.toml
set settings_files [list flow/settings/$level.tcl]
if {$::grade != 1100} {
    lappend settings_files flow/settings/$level$grade_suffix.tcl
}
foreach file [concat $settings_files [list $limits_file $def_file]] {
    if {![file readable $file]} {
        check inputs 0 "$file cannot be read"
        finish
    }
}
# The top's settings take the partitions' views from BLOCK_BUILD and their routed abstracts from the level's
# folder (BUILD), both the grade's unless the environment names others.
if {![info exists ::env(BLOCK_BUILD)]} {
    set ::env(BLOCK_BUILD) $grade_root
}
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$grade_root/$level"}]
source_settings $level

# layout views: size, class and pin directions of every master, pin and blockage layers of blocks
proc read_lef {file} {
    global masters
    set handle [open $file]
    set macro ""
    set pin ""
    set in_obs 0
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$macro eq ""} {
            if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
                dict set masters $macro {size {0 0} class CORE pins {} layers {}}
            }
            continue
        }
        if {[regexp {^SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            dict set masters $macro size [list $width $height]
        } elseif {$pin eq "" && !$in_obs && [regexp {^CLASS\s+(\S+)} $line -> class]} {
            dict set masters $macro class $class
        } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
            dict set masters $macro pins $pin INOUT
        } elseif {$pin ne "" && [regexp {^DIRECTION\s+(\S+)} $line -> direction]} {
            dict set masters $macro pins $pin $direction
        } elseif {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            dict set masters $macro layers $layer 1
        } elseif {$line eq "OBS"} {
            set in_obs 1
        } elseif {[regexp {^END\s+(\S+)} $line -> name]} {
            if {$name eq $pin} {
                set pin ""
            } elseif {$name eq $macro} {
                set macro ""
                set in_obs 0
            }
        } elseif {$line eq "END" && $in_obs} {
            set in_obs 0
        }
    }
    close $handle
}
set masters {}
foreach lef [concat $cell_lefs [list $sram_lef] $block_lefs] {
    if {![file readable $lef]} {
        check inputs 0 "$lef cannot be read"
        finish
    }
    read_lef $lef
}

# the placed design
set handle [open $def_file]
set text [read $handle]
close $handle
regsub -all -line {^\s*#.*$} $text "" text
set dbu 1000
set die {}
set rows {}
set components {}
set pins {}
set nets {}
set connections {}
set blockages {}
set special_layers {}
set wire_layers {}
set section ""
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    while {[regexp {^END\s+\w+\s*(.*)$} $statement -> rest]} {
        set section ""
        set statement [string trim $rest]
    }
    if {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+$} $statement -> section]} {
        continue
    }
    if {$section eq ""} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $statement -> dbu]} {
        } elseif {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> x1 y1 x2 y2]} {
            set die [list $x1 $y1 $x2 $y2]
        } elseif {[regexp {^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)} $statement -> x y count lines step]} {
            lappend rows [list $x $y [expr {$x + $count * $step}]]
        }
        continue
    }
    switch $section {
        COMPONENTS {
            if {[regexp {^-\s+(\S+)\s+(\S+)(.*)$} $statement -> name master rest]} {
                set x ""
                set y ""
                set orient ""
                regexp {\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> x y orient
                set halo {}
                regexp {\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)} $rest -> left bottom right top
                if {[info exists left]} {
                    set halo [list $left $bottom $right $top]
                    unset left
                }
                dict set components $name [list master $master x $x y $y orient $orient halo $halo]
            }
        }
        PINS {
            if {[regexp {^-\s+(\S+)} $statement -> name] && ![regexp {USE (POWER|GROUND)} $statement]} {
                set layer ""
                regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> layer x1 y1 x2 y2
                if {[regexp {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> x y] && $layer ne ""} {
                    dict set pins $name [list layer $layer x [expr {$x + ($x1 + $x2) / 2}] y [expr {$y + ($y1 + $y2) / 2}]]
                } else {
                    dict set pins $name [list layer "" x "" y ""]
                }
            }
        }
        NETS {
            if {[regexp {^-\s+(\S+)(.*)$} $statement -> name rest]} {
                set members {}
                foreach {all comp pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} [lindex [split $rest +] 0]] {
                    lappend members [list $comp $pin]
                    dict set connections "$comp $pin" $name
                }
                dict set nets $name $members
                foreach layer [regexp -all -inline {(?:ROUTED|NEW)\s+(M\d+)} $rest] {
                    if {[string match M* $layer]} {
                        dict set wire_layers $layer 1
                    }
                }
            }
        }
        SPECIALNETS {
            foreach layer [regexp -all -inline {(?:ROUTED|NEW)\s+(M\d+)} $statement] {
                if {[string match M* $layer]} {
                    dict set special_layers $layer 1
                }
            }
        }
        BLOCKAGES {
            if {[regexp {PLACEMENT.*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> x1 y1 x2 y2]} {
                lappend blockages [list $x1 $y1 $x2 $y2]
            }
        }
    }
}
proc um {value} {
    global dbu
    expr {round($value * $dbu)}
}

# outline
set wanted [lmap value $die_area {um $value}]
check outline [expr {$die eq $wanted}] "die $die, settings $wanted"
lassign [lmap value $core_area {um $value}] core_x1 core_y1 core_x2 core_y2
set row_x1 1e18
set row_y1 1e18
set row_x2 -1e18
set row_y2 -1e18
foreach row $rows {
    lassign $row x y x2
    set row_x1 [expr {min($row_x1, $x)}]
    set row_y1 [expr {min($row_y1, $y)}]
    set row_x2 [expr {max($row_x2, $x2)}]
    set row_y2 [expr {max($row_y2, $y + round($row_height * $dbu))}]
}
check core [expr {$row_x1 >= $core_x1 && $row_y1 >= $core_y1 && $row_x2 <= $core_x2 && $row_y2 <= $core_y2}] \
    "rows span $row_x1 $row_y1 $row_x2 $row_y2 within the core $core_x1 $core_y1 $core_x2 $core_y2"

# utilization: cells with taps and macros over the core, without fill or decap
set area 0.0
set unknown {}
dict for {name component} $components {
    set master [dict get $component master]
    if {![dict exists $masters $master]} {
        lappend unknown $master
        continue
    }
    if {[regexp $filler_pattern $master]} {
        continue
    }
    lassign [dict get $masters $master size] width height
    set area [expr {$area + $width * $height}]
}
check masters [expr {![llength $unknown]}] "[llength [lsort -unique $unknown]] masters without a view [lrange [lsort -unique $unknown] 0 4]"
set core_um2 [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) / double($dbu) / $dbu}]
set utilization [expr {100 * $area / $core_um2}]
if {$::grade != 1100} {
    # another grade keeps the 1.1 GHz outline, so its utilization follows from its netlist and is reported
    # beside the 1.1 GHz target without a limit
    set child [interp create]
    $child eval [list source flow/settings/$level.tcl]
    set base_target [$child eval {set utilization_target}]
    interp delete $child
    check utilization 1 [format "%.1f %%, %s; the %.1f GHz grade keeps the 1.1 GHz outline" $utilization \
        [expr {$base_target eq "" ? "no target at this level" : "1.1 GHz target $base_target %"}] [expr {$::grade / 1000.0}]]
} elseif {$utilization_target eq ""} {
    check utilization 1 [format "%.1f %%, no target at this level" $utilization]
} else {
    check utilization [expr {abs($utilization - $utilization_target) <= 2.0}] \
        [format "%.1f %% against %s %% +-2" $utilization $utilization_target]
}

# macros: planned place and orientation, halo, inside the core, apart, on their grid
set orientation {R0 N R180 S MX FS MY FN R90 W R270 E}
set macro_names {}
dict for {name component} $components {
    set master [dict get $component master]
    if {[dict exists $masters $master] && [string match BLOCK* [dict get $masters $master class]]} {
        lappend macro_names $name
    }
}
check macro_count [expr {[llength $macro_names] == [llength $macros]}] \
    "[llength $macro_names] macros placed, [llength $macros] planned"
set boxes {}
foreach entry $macros {
    lassign $entry pattern x y orient
    set found [lsearch -all -inline -glob $macro_names $pattern]
    if {[llength $found] != 1} {
        check macro_place 0 "$pattern matches [llength $found] macros"
        continue
    }
    set name [lindex $found 0]
    set component [dict get $components $name]
    set placed [list [dict get $component x] [dict get $component y] [dict get $component orient]]
    set planned [list [um $x] [um $y] [dict get $orientation $orient]]
    check macro_place [expr {$placed eq $planned}] "$name at $placed, planned $planned"
    set halo [dict get $component halo]
    set least [um $macro_halo]
    check macro_halo [expr {[llength $halo] == 4 && [tcl::mathfunc::min {*}$halo] >= $least}] "$name halo {$halo}, at least $least"
    lassign [dict get $masters [dict get $component master] size] width height
    if {[dict get $component orient] in {E W FE FW}} {
        lassign [list $width $height] height width
    }
    set x1 [dict get $component x]
    set y1 [dict get $component y]
    set x2 [expr {$x1 + [um $width]}]
    set y2 [expr {$y1 + [um $height]}]
    lassign $macro_grid grid_x grid_y
    check macro_legal [expr {$x1 >= $core_x1 && $y1 >= $core_y1 && $x2 <= $core_x2 && $y2 <= $core_y2 \
        && $x1 % [um $grid_x] == 0 && $y1 % [um $grid_y] == 0}] "$name inside the core and on the $grid_x x $grid_y um grid"
    foreach other $boxes {
        lassign $other other_name ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
            check macro_legal 0 "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name $x1 $y1 $x2 $y2 [dict get $component orient]]
    set keep_x1 [expr {$x1 - $least}]
    set keep_y1 [expr {$y1 - $least}]
    set keep_x2 [expr {$x2 + $least}]
    set keep_y2 [expr {$y2 + $least}]
    set crossing 0
    foreach row $rows {
        lassign $row rx1 ry rx2
        set ry2 [expr {$ry + [um $row_height]}]
        if {$rx1 < $keep_x2 && $keep_x1 < $rx2 && $ry < $keep_y2 && $keep_y1 < $ry2} {
            incr crossing
        }
    }
    check keep_out [expr {!$crossing}] "$crossing rows reach into the halo of $name"
}

# mirrored pairs: a mirrored memory and the one east of it face each other across a pin channel
set memories [lsort -integer -index 1 [lmap box $boxes {
    if {[dict get $components [lindex $box 0] master] ne "fakeregfile_128x64"} continue
    set box
}]]
foreach box $memories {
    lassign $box name x1 y1 x2 y2 orient
    if {$orient ne "FN"} {
        continue
    }
    set partner ""
    foreach other $memories {
        if {[lindex $other 1] >= $x2 && ($partner eq "" || [lindex $other 1] < [lindex $partner 1])} {
            set partner $other
        }
    }
    set ok [expr {$partner ne "" && [lindex $partner 5] eq "N" && abs([lindex $partner 1] - $x2 - [um $pin_channel]) <= [um 0.432]}]
    if {$partner eq ""} {
        check mirrored_pair 0 "$name (FN) has no memory east of it"
    } else {
        check mirrored_pair $ok "$name (FN) and [lindex $partner 0] ([lindex $partner 5]) across [expr {([lindex $partner 1] - $x2) / double($dbu)}] um"
    }
}
foreach region $channel_blockages {
    set wanted [lmap value $region {um $value}]
    check channel_blockage [expr {$wanted in $blockages}] "soft blockage over the pin channel [lmap value $region {format %.3f $value}]"
}

# channels, bands and aspect of a level with partitions
# Two partitions whose spans overlap in y face each other across an x gap, and two whose spans overlap in x across
# a y gap, unless other partitions stand in the gap over the whole overlap. Overlapping partitions give a
# negative x gap.
proc covered {low high spans} {
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {$from > $low} {
            break
        }
        set low [expr {max($low, $to)}]
    }
    expr {$low >= $high}
}
proc facing_gaps {boxes} {
    set gaps {}
    foreach {axis near far low high} {x 1 3 2 4 y 2 4 1 3} {
        set sorted [lsort -integer -index $near [lsort -integer -index $low $boxes]]
        set count [llength $sorted]
        for {set i 0} {$i < $count} {incr i} {
            set first [lindex $sorted $i]
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set second [lindex $sorted $j]
                set from [lindex $first $far]
                set to [lindex $second $near]
                set overlap_low [expr {max([lindex $first $low], [lindex $second $low])}]
                set overlap_high [expr {min([lindex $first $high], [lindex $second $high])}]
                if {$overlap_low >= $overlap_high || ($axis eq "y" && $to < $from)} {
                    continue
                }
                set spans {}
                foreach other $sorted {
                    if {$other ne $first && $other ne $second && [lindex $other $near] < $to && [lindex $other $far] > $from} {
                        lappend spans [list [lindex $other $low] [lindex $other $high]]
                    }
                }
                if {$to > $from && [covered $overlap_low $overlap_high $spans]} {
                    continue
                }
                lappend gaps [list $axis [lindex $first 0] [lindex $second 0] [expr {$to - $from}]]
            }
        }
    }
    return $gaps
}
if {[info exists block_sizes]} {
    set partitions [lmap box $boxes {lrange $box 0 4}]
    if {![llength $partitions]} {
        check channel 0 "no partition of [join [dict keys $block_sizes] {, }] is placed"
    }
    set facing {}
    foreach entry [facing_gaps $partitions] {
        lassign $entry axis first second width
        set gap [expr {$width / double($dbu)}]
        check channel [expr {$gap >= 9.0 && $gap <= 12.0}] "$first [expr {$axis eq "x" ? "to" : "below"}] $second: $gap um"
        dict set facing $first 1
        dict set facing $second 1
    }
    if {[llength $partitions] > 1} {
        foreach box $partitions {
            if {![dict exists $facing [lindex $box 0]]} {
                check channel 0 "[lindex $box 0] faces no other partition"
            }
        }
    }
    set south 1e18
    set north 1e18
    foreach box $partitions {
        set south [expr {min($south, ([lindex $box 2] - [lindex $die 1]) / double($dbu))}]
        set north [expr {min($north, ([lindex $die 3] - [lindex $box 4]) / double($dbu))}]
    }
    check bands [expr {$south <= 12.0 && $north <= 12.0}] "south band $south um, north band $north um"

    if {[llength $die] != 4 || [lindex $die 3] <= [lindex $die 1]} {
        check aspect 0 "the design has no die area"
    } else {
        set outline_width [expr {([lindex $die 2] - [lindex $die 0]) / double($dbu)}]
        set outline_height [expr {([lindex $die 3] - [lindex $die 1]) / double($dbu)}]
        set aspect [expr {$outline_width / $outline_height}]
        set outline [format "%.3f x %.3f um, %.2f:1" $outline_width $outline_height $aspect]
        set band_ok [expr {[info exists aspect_band] && [llength $aspect_band] == 2}]
        if {$band_ok} {
            lassign $aspect_band aspect_low aspect_high
            set band_ok [expr {[string is double -strict $aspect_low] && [string is double -strict $aspect_high] \
                && $aspect_low < $aspect_high}]
        }
        if {!$band_ok} {
            check aspect 0 "$outline, and the settings of $level give no aspect band (aspect_band)"
        } else {
            check aspect [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] "$outline, within $aspect_low to $aspect_high"
        }
    }
}

# pins on their planned edge and within their group's span
set die_x1 [lindex $die 0]
set die_y1 [lindex $die 1]
set die_x2 [lindex $die 2]
set die_y2 [lindex $die 3]
set edge_tolerance [um 0.5]
set grouped {}
set misplaced {}
set port_names [lsort -dictionary [dict keys $pins]]
foreach group $pin_groups {
    set patterns [lassign $group side first last]
    foreach pattern $patterns {
        set names {}
        if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> bus high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend names "$bus\[$bit\]"
            }
        } else {
            set names [lsearch -all -inline -glob $port_names $pattern]
        }
        foreach name $names {
            if {[dict exists $grouped $name]} {
                continue
            }
            dict set grouped $name 1
            if {![dict exists $pins $name]} {
                lappend misplaced "$name missing"
                continue
            }
            set x [dict get $pins $name x]
            set y [dict get $pins $name y]
            if {$x eq ""} {
                lappend misplaced "$name unplaced"
                continue
            }
            switch $side {
                north {set ok [expr {$y >= $die_y2 - $edge_tolerance}]; set along $x}
                south {set ok [expr {$y <= $die_y1 + $edge_tolerance}]; set along $x}
                west {set ok [expr {$x <= $die_x1 + $edge_tolerance}]; set along $y}
                east {set ok [expr {$x >= $die_x2 - $edge_tolerance}]; set along $y}
            }
            if {!$ok || $along < [um $first] - [um 0.2] || $along > [um $last] + [um 0.2]} {
                lappend misplaced "$name at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}], planned $side [format %.2f $first] to [format %.2f $last]"
            }
        }
    }
}
foreach name $port_names {
    if {![dict exists $grouped $name]} {
        lappend misplaced "$name has no pin group"
    }
}
check pin_sides [expr {![llength $misplaced]}] "[dict size $pins] signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 3]"

# scan chains, traced through the netlist from each scan input to its scan output
proc master_of {comp} {
    global components
    dict get $components $comp master
}
proc direction {comp pin} {
    global components masters
    if {$comp eq "PIN"} {
        return PORT
    }
    set master [master_of $comp]
    if {![dict exists $masters $master pins $pin]} {
        return INOUT
    }
    dict get $masters $master pins $pin
}
proc driver {net} {
    global nets
    foreach member [dict get $nets $net] {
        lassign $member comp pin
        if {$comp eq "PIN" || [direction $comp $pin] eq "OUTPUT"} {
            return $member
        }
    }
    return ""
}
proc pass_through {comp} {
    set master [master_of $comp]
    if {[string match ICG* $master]} {
        return {CLK GCLK}
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        return {A Y}
    }
    return ""
}
proc clock_of {comp pin} {
    global connections
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![dict exists $connections "$comp $pin"]} {
            return ""
        }
        lassign [driver [dict get $connections "$comp $pin"]] comp pin
        if {$comp eq ""} {
            return ""
        }
        if {$comp eq "PIN"} {
            return $pin
        }
        set through [pass_through $comp]
        if {$through eq ""} {
            return ""
        }
        set pin [lindex $through 0]
    }
    return ""
}
# the scan loads of a net, through buffers that repair added
proc scan_loads {net} {
    global nets
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach member [dict get $nets $net] {
            lassign $member comp pin
            if {$comp eq "PIN"} {
                if {[string match scan_out* $pin]} {
                    lappend found $member
                }
                continue
            }
            set master [master_of $comp]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found $member
            } elseif {[dict exists $::masters $master] && [string match BLOCK* [dict get $::masters $master class]] \
                    && [string match scan_in* $pin]} {
                lappend found $member
            } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A" && [dict exists $::connections "$comp Y"]} {
                lappend queue [dict get $::connections "$comp Y"]
            }
        }
    }
    return $found
}

set expected_chains 0
set scan_inputs [lsearch -all -inline -glob $port_names {scan_in\[*\]}]
set chain_total [llength $scan_inputs]
set visited {}
set chain_faults {}
set chain_lengths {}
foreach port [lsort -dictionary $scan_inputs] {
    regexp {\[(\d+)\]} $port -> bit
    set net [dict get $connections "PIN $port"]
    set clocks {}
    set length 0
    set through {}
    set last ""
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $bit has [llength $loads] scan loads after [expr {$last eq "" ? $port : $last}]"
            break
        }
        lassign [lindex $loads 0] comp pin
        if {$comp eq "PIN"} {
            set end $pin
            break
        }
        if {[string match SDF* [master_of $comp]]} {
            if {[dict exists $visited $comp]} {
                lappend chain_faults "chain $bit meets $comp a second time"
                break
            }
            dict set visited $comp $bit
            dict set clocks [clock_of $comp CLK] 1
            incr length
            set last $comp
            set net [dict get $connections "$comp QN"]
        } else {
            # a partition carries the chain of the same index inside
            regexp {\[(\d+)\]} $pin -> inner
            dict set clocks [clock_of $comp clk] 1
            set last $comp
            lappend through $comp
            set net [dict get $connections "$comp scan_out\[$inner\]"]
        }
    }
    if {$end ne "scan_out\[$bit\]"} {
        lappend chain_faults "chain $bit ends at '$end'"
    }
    if {[dict size $clocks] != 1 || [dict exists $clocks ""]} {
        lappend chain_faults "chain $bit has clocks {[dict keys $clocks]}"
    }
    if {[string match $sync_first_stage $last]} {
        lappend chain_faults "chain $bit ends on the synchronizer stage $last"
    }
    lappend chain_lengths "$bit:[lindex [dict keys $clocks] 0]:[expr {[llength $through] ? [join $through +] : $length}]"
}
set planned 0
foreach group $scan_chains {
    set planned [expr {$planned + [lindex $group 1]}]
}
set through_partitions 0
foreach name $macro_names {
    set master [master_of $name]
    if {$master ne "fakeregfile_128x64"} {
        incr through_partitions [llength [lsearch -all -glob [dict keys [dict get $masters $master pins]] {scan_in\[*\]}]]
    }
}
check scan_chain_count [expr {$chain_total == $planned + $through_partitions}] \
    "$chain_total chains at the ports, planned $planned of this level and $through_partitions through partitions"
set unchained 0
dict for {name component} $components {
    if {[string match SDF* [dict get $component master]] && ![dict exists $visited $name]} {
        incr unchained
    }
}
check scan_chains [expr {![llength $chain_faults] && !$unchained}] \
    "[llength $chain_faults] faults [lrange $chain_faults 0 2], $unchained scan flops on no chain, lengths [join $chain_lengths { }]"

# routing layers against the limits
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp {top_layer\s*=\s*"M(\d+)"} $limits -> top_layer] || ![regexp {top_supply_layer\s*=\s*"M(\d+)"} $limits -> supply_layer]} {
    check routing_limits 0 "$limits_file names no top_layer and top_supply_layer"
    finish
}
regexp {^M(\d+)-M(\d+)$} $routing_layers -> lowest highest
check routing_settings [expr {$highest <= $top_layer}] "signal routing $routing_layers, limit M$top_layer"
set high_pins {}
dict for {name pin} $pins {
    if {[regexp {^M(\d+)$} [dict get $pin layer] -> number] && $number > $top_layer} {
        lappend high_pins $name
    }
}
check pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above M$top_layer [lrange $high_pins 0 3]"
set high_wires [lmap layer [dict keys $wire_layers] {expr {[string range $layer 1 end] > $top_layer ? $layer : [continue]}}]
check wire_layers [expr {![llength $high_wires]}] "signal wires on [lsort [dict keys $wire_layers]], limit M$top_layer"
set high_supply [lmap layer [dict keys $special_layers] {expr {[string range $layer 1 end] > $supply_layer ? $layer : [continue]}}]
check supply_layers [expr {![llength $high_supply]}] "supply wires on [lsort [dict keys $special_layers]], limit M$supply_layer"
foreach name $macro_names {
    set master [master_of $name]
    if {$master eq "fakeregfile_128x64"} {
        continue
    }
    set used [lsort [lsearch -all -inline -regexp [dict keys [dict get $masters $master layers]] {^M\d+$}]]
    set above [lmap layer $used {expr {[string range $layer 1 end] > 6 ? $layer : [continue]}}]
    check partition_layers [expr {![llength $above]}] "$name ($master) uses $used, limit M6"
}

finish
