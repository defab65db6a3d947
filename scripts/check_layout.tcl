# usage: LEVEL=level [LAYOUT=odb] [REPORT=file], run by the layout tool from the project root
# OVERALL=1 instead combines the reports of the three levels into the chip's figures, and
# LEVEL_REPORTS="level=file ..." takes other reports for some levels.
# LAYOUT_ROOT=build/b0 takes the B0 layouts and keeps their reports beside them, and FLOW_ROOT names the root of
# the flow runs whose placement, scan and hold repair a revision keeps (build for A0 and B0). Both default to the
# speed grade's root, build for 1.1 GHz and build/GRADE for another grade (GRADE=1200).
# PLACEMENT=odb takes another placed database of the level, and HOLD_LISTS="file ..." counts the cells of
# further lists as inserted for hold. BASE_ROOT=build/b0 also counts the ECO cells of the stepping below, which
# C0 keeps.

set levels {fp_policer fp_packer fernleaf_pol}
set overall [expr {[info exists ::env(OVERALL)] && $::env(OVERALL)}]
if {!$overall && ![info exists ::env(LEVEL)]} {
    puts stderr "usage: LEVEL=level \[LAYOUT=odb\] \[REPORT=file\] or OVERALL=1, through the layout tool"
    exit 2
}
set level [expr {$overall ? "fernleaf_pol" : $::env(LEVEL)}]
source flow/platform.tcl
set grade_root [expr {$::grade == 1100 ? "build" : "build/$::grade"}]
set layout_root [expr {[info exists ::env(LAYOUT_ROOT)] ? $::env(LAYOUT_ROOT) : $grade_root}]
set flow_root [expr {[info exists ::env(FLOW_ROOT)] ? $::env(FLOW_ROOT) : $grade_root}]
set default_report [expr {$overall ? "$layout_root/$level/reports/layout_checks_overall.rpt" : "$layout_root/$level/reports/layout_checks.rpt"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : $default_report}]
file mkdir [file dirname $report_file]
set report [open $report_file w]

set passed 0
set failed 0
proc line {text} {
    puts $text
    puts $::report $text
}
proc check {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        line "PASS $name: $detail"
    } else {
        incr failed
        line "FAIL $name: $detail"
    }
}
proc finish {} {
    global passed failed report
    line "$passed passed, $failed failed"
    close $report
    exit [expr {$failed ? 1 : 0}]
}
proc percent {part whole} {
    expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

# limits
# The utilization targets hold at placement, before the clock tree, where the floorplan was sized from the
# synthesized cells (Fernleaf-POL specification, section Sizes and margins). The clock tree, repair and an ECO
# add cells after that, so the routed figure is reported beside it without a limit. Another speed grade keeps the
# 1.1 GHz outline, so its figures are reported beside the 1.1 GHz target without a limit.
set utilization_tolerance 1.0
set channel_limit 12.0
set band_limit 12.0
set middle_reach 5.0
set edge_tolerance 0.5
set slvt_limit 25.0
set hold_limit 10.0

# file size and time of a layout, so that a report can be matched to the database it was made from
proc stamp {file} {
    list [file size $file] [file mtime $file]
}

# chip figures from the level reports
if {$overall} {
    line "level            chip, from the reports of [join $levels {, }]"
    set level_reports {}
    foreach name $levels {
        dict set level_reports $name $layout_root/$name/reports/layout_checks.rpt
    }
    if {[info exists ::env(LEVEL_REPORTS)]} {
        foreach entry $::env(LEVEL_REPORTS) {
            lassign [split $entry =] name file
            dict set level_reports $name $file
        }
    }
    set figures {}
    foreach name $levels {
        set file [dict get $level_reports $name]
        if {![file readable $file]} {
            check inputs 0 "$file cannot be read"
            finish
        }
        set handle [open $file]
        set text [read $handle]
        close $handle
        if {![regexp -line {^layout\s+(\S+)\s+(\d+)\s+(\d+)$} $text -> layout size mtime]} {
            check inputs 0 "$file names no layout"
            finish
        }
        set fresh [expr {[file exists $layout] && [stamp $layout] eq [list $size $mtime]}]
        check fresh $fresh "$file against $layout"
        regexp -line {^(\d+) passed, (\d+) failed$} $text -> level_passed level_failed
        check level [expr {[info exists level_failed] && $level_failed == 0}] \
            "$name: [expr {[info exists level_failed] ? "$level_passed passed, $level_failed failed" : "no verdict"}]"
        unset -nocomplain level_failed
        foreach {all key value} [regexp -all -line -inline {^figure\s+(\S+)\s+(.*)$} $text] {
            dict set figures $name $key $value
        }
    }
    foreach name $levels {
        foreach key {cells slvt_cells cell_um2 hold_um2 hold_cells hold_gone} {
            if {![dict exists $figures $name $key]} {
                check inputs 0 "the report of $name gives no $key"
                finish
            }
        }
    }

    # copies of each partition, and their outlines as the top places them
    set copies [dict create fernleaf_pol 1]
    foreach {part planned} {fp_policer 4 fp_packer 1} {
        set found 0
        set outline ""
        if {[dict exists $figures fernleaf_pol copies_$part]} {
            lassign [dict get $figures fernleaf_pol copies_$part] found outline_width outline_height
            set outline [list $outline_width $outline_height]
        }
        dict set copies $part $found
        check copies [expr {$found == $planned}] "$found of $part in the top, planned $planned"
        set die [expr {[dict exists $figures $part die] ? [dict get $figures $part die] : ""}]
        check outline_match [expr {$die ne "" && $die eq $outline}] "$part die {$die}, placed in the top as {$outline}"
    }

    set cells 0
    set slvt_cells 0
    set cell_um2 0.0
    set hold_um2 0.0
    set hold_cells 0
    set hold_gone 0
    foreach name $levels {
        set times [dict get $copies $name]
        set cells [expr {$cells + $times * [dict get $figures $name cells]}]
        set slvt_cells [expr {$slvt_cells + $times * [dict get $figures $name slvt_cells]}]
        set cell_um2 [expr {$cell_um2 + $times * [dict get $figures $name cell_um2]}]
        set hold_um2 [expr {$hold_um2 + $times * [dict get $figures $name hold_um2]}]
        set hold_cells [expr {$hold_cells + $times * [dict get $figures $name hold_cells]}]
        set hold_gone [expr {$hold_gone + $times * [dict get $figures $name hold_gone]}]
    }
    set slvt_share [percent $slvt_cells $cells]
    check slvt [expr {$slvt_share <= $slvt_limit}] \
        [format "%.1f %% of %d cells, at most %.0f %%" $slvt_share $cells $slvt_limit]
    set hold_share [percent $hold_um2 $cell_um2]
    check hold_buffers [expr {$hold_share < $hold_limit}] \
        [format "%.1f %% of %.1f um2 of cells (%d inserted cells, %.1f um2, %d listed cells no longer placed), under %.0f %%" \
            $hold_share $cell_um2 $hold_cells $hold_um2 $hold_gone $hold_limit]
    finish
}

# one level
source_settings $level
if {![info exists block_sizes]} {
    set block_sizes {}
}
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$layout_root/$level/final.odb"}]
line "level            $level"

# cells with taps, macros and core of a block, without fill or decap, in square database units
proc core_use {block} {
    set cells 0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {wide([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            incr macros $area
        } elseif {![regexp $::filler_pattern [$master getName]]} {
            incr cells $area
        }
    }
    set core [$block getCoreArea]
    list $cells $macros [expr {wide([$core dx]) * [$core dy]}] [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

# utilization at placement, before the clock tree
# Every revision keeps the placement of its flow runs (A0's for B0), whose database is read and cleared before
# the layout is read.
set placement [expr {[info exists ::env(PLACEMENT)] ? $::env(PLACEMENT) : "$flow_root/$level/5_place.odb"}]
set placed {}
if {![file readable $placement]} {
    set placement_fault "$placement cannot be read"
} elseif {[catch {read_db $placement} message]} {
    set placement_fault "$placement cannot be read: $message"
} elseif {[ord::get_db_block] eq "NULL" || [[ord::get_db_block] getName] ne $level} {
    set placement_fault "$placement holds no block $level"
} else {
    set placed [core_use [ord::get_db_block]]
    line "placement        $placement [join [stamp $placement] { }]"
}
if {[ord::get_db_block] ne "NULL"} {
    ord::clear
}
if {![file readable $layout]} {
    check inputs 0 "$layout cannot be read"
    finish
}
set layout_stamp [stamp $layout]
if {[catch {read_db $layout} message]} {
    check inputs 0 "$layout cannot be read: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    check inputs 0 "$layout holds no block $level"
    finish
}
line "layout           $layout [join $layout_stamp { }]"
set dbu [$block getDefUnits]
proc microns {value} {
    expr {$value / double($::dbu)}
}
set die [$block getDieArea]
set die_x1 [$die xMin]
set die_y1 [$die yMin]
set die_x2 [$die xMax]
set die_y2 [$die yMax]
set die_width [microns [expr {$die_x2 - $die_x1}]]
set die_height [microns [expr {$die_y2 - $die_y1}]]
line [format "figure die %.3f %.3f" $die_width $die_height]

# cells that hold repair inserted in the flow runs, and that a later revision's ECO added
# A missing or unreadable list leaves the share unjudged, which fails the check.
set hold_lists [list $flow_root/$level/reports/hold_cells_cts.txt $flow_root/$level/reports/hold_cells_grt.txt]
if {$layout_root ne $flow_root} {
    lappend hold_lists $layout_root/$level/reports/eco_cells.txt
}
if {[info exists ::env(BASE_ROOT)]} {
    lappend hold_lists $::env(BASE_ROOT)/$level/reports/eco_cells.txt
}
if {[info exists ::env(HOLD_LISTS)]} {
    lappend hold_lists {*}$::env(HOLD_LISTS)
}
set listed {}
set list_faults {}
foreach file $hold_lists {
    if {![file readable $file]} {
        lappend list_faults "$file cannot be read"
        continue
    }
    set handle [open $file]
    set names [split [read $handle] \n]
    close $handle
    set count 0
    foreach name $names {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        if {[regexp {\s} $name]} {
            lappend list_faults "$file holds a line that is not one name: $name"
            break
        }
        dict set listed $name 1
        incr count
    }
    line "hold list        $file $count cells"
}

# cells, with memories and partitions apart
# Fill, decap and taps carry no logic, so they count in neither the SLVT share nor the cell area.
set cells 0
set slvt_cells 0
set cell_area 0
set hold_cells 0
set hold_area 0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {wide([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        if {[dict exists $block_sizes $name]} {
            lappend partitions $inst
        }
        continue
    }
    if {[regexp $filler_pattern $name]} {
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    incr cell_area $area
    if {[string match *_SL $name]} {
        incr slvt_cells
    }
    if {[dict exists $listed [$inst getName]]} {
        incr hold_cells
        incr hold_area $area
    }
}
set hold_gone 0
foreach name [dict keys $listed] {
    if {[$block findInst $name] eq "NULL"} {
        incr hold_gone
    }
}
set cell_um2 [microns [microns $cell_area]]
set hold_um2 [microns [microns $hold_area]]
line "figure cells $cells"
line "figure slvt_cells $slvt_cells"
line [format "figure cell_um2 %.3f" $cell_um2]
if {![llength $list_faults]} {
    line [format "figure hold_um2 %.3f" $hold_um2]
    line "figure hold_cells $hold_cells"
    line "figure hold_gone $hold_gone"
}
foreach part [dict keys $block_sizes] {
    set found [lmap inst $partitions {expr {[[$inst getMaster] getName] eq $part ? $inst : [continue]}}]
    set master [[ord::get_db] findMaster $part]
    if {$master ne "NULL"} {
        line [format "figure copies_%s %d %.3f %.3f" $part [llength $found] [microns [$master getWidth]] [microns [$master getHeight]]]
    }
}

# a setting of the level in the 1.1 GHz grade, read apart from the settings of any other grade
proc settings_1100 {level name} {
    set child [interp create]
    $child eval [list source flow/settings/$level.tcl]
    set value [$child eval [list set $name]]
    interp delete $child
    return $value
}
proc grade_name {grade} {
    format "%.1f GHz" [expr {$grade / 1000.0}]
}

# utilization over the core, at placement and routed
lassign [core_use $block] routed_cells routed_macros routed_core routed_box
set routed [percent [expr {$routed_cells + $routed_macros}] $routed_core]
if {[info exists placement_fault]} {
    check utilization 0 [format "%s, so the %s cannot be judged (routed %.1f %%)" $placement_fault \
        [expr {$::grade == 1100 ? "target" : "utilization at placement"}] $routed]
} else {
    lassign $placed placed_cells placed_macros placed_core placed_box
    set utilization [percent [expr {$placed_cells + $placed_macros}] $placed_core]
    line [format "figure utilization %.2f %.2f" $utilization $routed]
    set detail [format "%.1f %% at placement: %.1f um2 of cells with taps and %.1f um2 of macros over %.1f um2 of core; routed %.1f %%, %+.1f points" \
        $utilization [microns [microns $placed_cells]] [microns [microns $placed_macros]] [microns [microns $placed_core]] \
        $routed [expr {$routed - $utilization}]]
    if {$placed_box ne $routed_box} {
        check utilization 0 "$detail, but the core of $placement is not the layout's"
    } elseif {$::grade != 1100} {
        # Another grade keeps the 1.1 GHz outline, so its utilization follows from its own netlist: it is
        # reported beside the 1.1 GHz target and not held to it.
        set base_target [settings_1100 $level utilization_target]
        check utilization 1 [format "%s, %s; the %s grade keeps the 1.1 GHz outline, so its utilization follows from its netlist" \
            $detail [expr {$base_target eq "" ? "no target at this level" : "1.1 GHz target $base_target % at placement"}] \
            [grade_name $::grade]]
    } elseif {$utilization_target eq ""} {
        check utilization 1 "$detail, no target at this level"
    } else {
        check utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
            "$detail, target $utilization_target % within $utilization_tolerance point at placement"
    }
}

# channels between partitions and bands above and below them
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
if {[dict size $block_sizes] && ![llength $partitions]} {
    check channels 0 "no partition of [join [dict keys $block_sizes] {, }] is placed"
}
if {[llength $partitions]} {
    set boxes [lmap inst $partitions {
        set box [$inst getBBox]
        list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set widths {}
    set channels_ok 1
    set facing {}
    foreach gap [facing_gaps $boxes] {
        lassign $gap axis first second width
        set width [microns $width]
        lappend widths [format [expr {$axis eq "x" ? "%s-%s %.3f" : "%s below %s %.3f"}] $first $second $width]
        if {$width <= 0 || $width > $channel_limit} {
            set channels_ok 0
        }
        dict set facing $first 1
        dict set facing $second 1
    }
    set alone [lmap box $boxes {expr {[dict exists $facing [lindex $box 0]] ? [continue] : [lindex $box 0]}}]
    set detail "[join $widths {, }] um, at most $channel_limit"
    if {[llength $boxes] > 1 && [llength $alone]} {
        set channels_ok 0
        append detail ", [join $alone {, }] facing no other partition"
    }
    check channels $channels_ok $detail
    set south [tcl::mathfunc::min {*}[lmap box $boxes {microns [expr {[lindex $box 2] - $die_y1}]}]]
    set north [tcl::mathfunc::min {*}[lmap box $boxes {microns [expr {$die_y2 - [lindex $box 4]}]}]]
    check bands [expr {$south <= $band_limit && $north <= $band_limit}] \
        [format "south %.3f um, north %.3f um, at most %s" $south $north $band_limit]
}

# outline of the top, against the aspect band of the level's settings
if {[llength $partitions]} {
    set aspect [expr {$die_width / $die_height}]
    set outline [format "%.3f x %.3f um, %.2f:1" $die_width $die_height $aspect]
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

# die edges that each signal pin touches
set tolerance [expr {round($edge_tolerance * $dbu)}]
set pin_edges {}
set pin_centres {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set edges {}
    set centre ""
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] >= $die_y2 - $tolerance} { lappend edges north }
            if {[$box yMin] <= $die_y1 + $tolerance} { lappend edges south }
            if {[$box xMin] <= $die_x1 + $tolerance} { lappend edges west }
            if {[$box xMax] >= $die_x2 - $tolerance} { lappend edges east }
            set centre [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
        }
    }
    dict set pin_edges [$bterm getName] [lsort -unique $edges]
    dict set pin_centres [$bterm getName] $centre
}
set port_names [lsort -dictionary [dict keys $pin_edges]]
proc on_edge {name side} {
    set edges [dict get $::pin_edges $name]
    expr {[llength $edges] == 1 && [lindex $edges 0] eq $side}
}

# pins against the sides of the flow settings
set grouped {}
set misplaced {}
foreach group $pin_groups {
    set patterns [lassign $group side first last]
    foreach pattern $patterns {
        if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> bus high low]} {
            set names {}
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
            if {![dict exists $pin_edges $name]} {
                lappend misplaced "$name missing"
            } elseif {![on_edge $name $side]} {
                lappend misplaced "$name on {[dict get $pin_edges $name]}, set $side"
            }
        }
    }
}
foreach name $port_names {
    if {![dict exists $grouped $name]} {
        lappend misplaced "$name in no pin group"
    }
}
check pin_sides [expr {![llength $misplaced]}] [string trim "[llength $port_names] signal pins, [llength $misplaced] off their side [lrange $misplaced 0 3]"]

# pins of the top against the floorplan of the specification
if {[llength $partitions]} {
    set middle [expr {($die_x1 + $die_x2) / 2.0 / $dbu}]
    set misplaced {}
    foreach name $port_names {
        lassign [dict get $pin_centres $name] x y
        if {$x eq ""} {
            lappend misplaced "$name unplaced"
            continue
        }
        if {[string match desc* $name]} {
            set ok [expr {[on_edge $name north] && $x >= $middle}]
            set rule "east half of the north edge"
        } elseif {[string match ext* $name]} {
            set ok [expr {[on_edge $name south] && $x <= $middle}]
            set rule "west half of the south edge"
        } elseif {[string match apb_* $name] || [string match scan_* $name] || $name in {pclk presetn}} {
            set ok [on_edge $name west]
            set rule "west edge"
        } elseif {$name in {clk rst_n}} {
            set ok [expr {[on_edge $name north] && abs($x - $middle) <= $middle_reach}]
            set rule "north edge within $middle_reach um of the middle"
        } else {
            set ok 0
            set rule "a rule of the floorplan"
        }
        if {!$ok} {
            lappend misplaced [format "%s at %.3f %.3f, not on the %s" $name $x $y $rule]
        }
    }
    check pin_plan [expr {![llength $misplaced]}] \
        [string trim [format "%d ports, %d misplaced, middle at %.3f um %s" [llength $port_names] [llength $misplaced] $middle [lrange $misplaced 0 3]]]
}

# threshold voltage mix and hold repair
set slvt_share [percent $slvt_cells $cells]
check slvt [expr {$slvt_share <= $slvt_limit}] [format "%.1f %% of %d cells (%d SLVT), at most %.0f %%" $slvt_share $cells $slvt_cells $slvt_limit]
if {[llength $list_faults]} {
    check hold_buffers 0 "[join $list_faults {; }], so the share cannot be judged"
} else {
    set hold_share [percent $hold_area $cell_area]
    check hold_buffers [expr {$hold_share < $hold_limit}] [format \
        "%.1f %% of %.1f um2 of cells (%d inserted cells, %.1f um2, of %d listed, %d no longer placed), under %.0f %%" \
        $hold_share $cell_um2 $hold_cells $hold_um2 [dict size $listed] $hold_gone $hold_limit]
}

finish
