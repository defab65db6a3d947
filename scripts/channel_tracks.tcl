# usage: DATABASE=odb CUTS=cuts [REPORT=file], run by the layout tool from the project root

set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "channel_tracks.rpt"}]
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failed 0
proc line {text} {
    puts $text
    puts $::report $text
}
proc fail {name detail} {
    incr ::failed
    line "FAIL $name: $detail"
}
proc finish {} {
    close $::report
    exit [expr {$::failed ? 1 : 0}]
}

# database
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
if {$database eq "" || ![file readable $database]} {
    fail database "'$database' cannot be read"
    finish
}
if {[catch {read_db $database} message]} {
    fail database "$database: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail database "$database holds no block"
    finish
}
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
line "database $database"
proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# cuts
# A cut is {name axis position from to} in um. Axis x is a vertical line at x = position from y = from to y = to,
# across a horizontal channel, and axis y a horizontal line at y = position from x = from to x = to. A position
# first:last:step scans the channel every step um for its busiest point. From and to may also be core or die,
# the edge of either on that side.
set cuts {}
set cut_text [expr {[info exists ::env(CUTS)] ? $::env(CUTS) : ""}]
if {[catch {llength $cut_text} count]} {
    fail cuts "CUTS is not a list of cuts: $cut_text"
    finish
}
if {$count == 0} {
    fail cuts "no cut given in CUTS"
    finish
}
set number {-?[0-9]+(\.[0-9]*)?}
foreach cut $cut_text {
    if {[catch {llength $cut} count] || $count != 5} {
        fail cuts "'$cut' is not {name x|y position from to}"
        continue
    }
    lassign $cut cut_name axis position from to
    if {$axis ni {x y} || ![regexp "^$number\(:$number:$number\)?\$" $position]
            || ![regexp "^($number|core|die)\$" $from] || ![regexp "^($number|core|die)\$" $to]} {
        fail cuts "'$cut' is not {name x|y position from to}"
        continue
    }
    lappend cuts $cut
}
if {![llength $cuts]} {
    finish
}

# routing layers, their direction and the spacing that a wire on a track keeps from other shapes
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        fail database "$database has no routing layer $name"
        finish
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail database "$database has no tracks on $name"
        finish
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set patterns {}
    set count [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
    for {set index 0} {$index < $count} {incr index} {
        lappend patterns [expr {$horizontal ? [$grid getGridPatternY $index] : [$grid getGridPatternX $index]}]
    }
    dict set layers $name [dict create horizontal $horizontal patterns $patterns pitch [$layer getPitch] \
        margin [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]]
}

# Shapes are kept as {along_low along_high across_low across_high}, along the layer's direction first.
proc shape_of {name x1 y1 x2 y2} {
    if {[dict get $::layers $name horizontal]} {
        list $x1 $x2 $y1 $y2
    } else {
        list $y1 $y2 $x1 $x2
    }
}
proc box_shape {name box} {
    shape_of $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc add_blockage {kind name box} {
    dict lappend ::blockages $name [list $kind {*}[box_shape $name $box]]
}

# supply straps and their vias
set blockages {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach shape $shapes {
                set name [[$shape getTechLayer] getName]
                if {[dict exists $layers $name]} {
                    add_blockage supply $name $shape
                }
            }
        }
    }
}

# partition abstracts and routing blockages
# A partition's placement halo keeps cells out but no wire, so it takes no track.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set transform [$inst getTransform]
    foreach obstruction [$master getObstructions] {
        set name [[$obstruction getTechLayer] getName]
        if {[dict exists $layers $name]} {
            set box [$obstruction getBox]
            $transform apply $box
            add_blockage partition $name $box
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [dict exists $layers [$layer getName]]} {
        set name [$layer getName]
        add_blockage partition $name $box
    }
}

# routes: the detailed wires or, before detailed routing, the global route's guides
set wired 0
set guided 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        incr wired
    } elseif {[llength [$net getGuides]]} {
        incr guided
    }
}
if {!$wired && !$guided} {
    fail routes "$database holds neither wires nor global route guides"
    finish
}

# {along_low along_high across net} of the centre line of every route segment along its layer's direction
# A wire's shape runs half its width past the end points, which are taken instead.
# A global route runs between the centres of its gcells, so a guide is taken from the centre of its first gcell
# to that of its last, and one that covers a single gcell, a via or a pin, crosses no cut.
set segments {}
proc gcell_centre {grid coordinate} {
    set index [lsearch -integer -sorted -bisect $grid $coordinate]
    expr {([lindex $grid $index] + [lindex $grid [expr {$index + 1}]]) / 2}
}
if {$wired} {
    line "routes: detailed wires of $wired nets"
    if {$guided} {
        line "routes: $guided nets with guides but no wires are left out"
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
            continue
        }
        set id [$net getId]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set name [[$shape getTechLayer] getName]
            if {![dict exists $layers $name]} {
                continue
            }
            lassign [box_shape $name $shape] low high across_low across_high
            set extension [expr {($across_high - $across_low) / 2}]
            if {$high - $low >= $across_high - $across_low} {
                dict lappend segments $name [list [expr {$low + $extension}] [expr {$high - $extension}] \
                    [expr {($across_low + $across_high) / 2}] $id]
            }
        }
    }
} else {
    set gcells [$block getGCellGrid]
    if {$gcells eq "NULL"} {
        fail routes "$database holds guides but no gcell grid"
        finish
    }
    set grid_x [concat [$gcells getGridX] [$die xMax]]
    set grid_y [concat [$gcells getGridY] [$die yMax]]
    line "routes: global route guides of $guided nets, taken along the centres of their gcells"
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        set guides [$net getGuides]
        if {![llength $guides]} {
            continue
        }
        set id [$net getId]
        foreach guide $guides {
            set name [[$guide getLayer] getName]
            if {![dict exists $layers $name]} {
                continue
            }
            set box [$guide getBox]
            set x1 [gcell_centre $grid_x [$box xMin]]
            set x2 [gcell_centre $grid_x [expr {[$box xMax] - 1}]]
            set y1 [gcell_centre $grid_y [$box yMin]]
            set y2 [gcell_centre $grid_y [expr {[$box yMax] - 1}]]
            lassign [shape_of $name $x1 $y1 $x2 $y2] low high across
            if {$high > $low} {
                dict lappend segments $name [list $low $high $across $id]
            }
        }
    }
}
line "tracks: taken where a supply or partition shape comes within the layer's spacing of a minimum-width wire on them"

# track coordinates across a layer between two coordinates
proc tracks_between {name low high} {
    set tracks {}
    foreach pattern [dict get $::layers $name patterns] {
        lassign $pattern origin count step
        set first [expr {max(0, int(ceil(double($low - $origin) / $step)))}]
        set last [expr {min($count - 1, int(floor(double($high - $origin) / $step)))}]
        for {set index $first} {$index <= $last} {incr index} {
            lappend tracks [expr {$origin + $index * $step}]
        }
    }
    lsort -integer -unique $tracks
}

# {tracks supply partition free nets wires net_ids} of one layer at one position of a cut
proc measure {name position tracks blockages segments} {
    set margin [dict get $::layers $name margin]
    set near {}
    foreach blockage $blockages {
        lassign $blockage kind low high
        if {$low - $margin <= $position && $position <= $high + $margin} {
            lappend near $blockage
        }
    }
    set supply 0
    set partition 0
    foreach track $tracks {
        set taken ""
        foreach blockage $near {
            lassign $blockage kind low high across_low across_high
            if {$across_low - $margin < $track && $track < $across_high + $margin} {
                set taken $kind
                if {$kind eq "supply"} {
                    break
                }
            }
        }
        if {$taken eq "supply"} {
            incr supply
        } elseif {$taken eq "partition"} {
            incr partition
        }
    }
    set crossings {}
    foreach segment $segments {
        lassign $segment low high across id
        if {$low < $position && $position < $high} {
            dict set crossings $id $across 1
        }
    }
    set wires 0
    dict for {id places} $crossings {
        incr wires [dict size $places]
    }
    set count [llength $tracks]
    set free [expr {$count - $supply - $partition}]
    list $count $supply $partition $free [dict size $crossings] $wires [dict keys $crossings]
}

proc share {part whole} {
    expr {$whole > 0 ? [format %.1f%% [expr {100.0 * $part / $whole}]] : "-"}
}

# the edge of the core or die on the low or high side of an axis
proc edge {value axis side} {
    if {$value ni {core die}} {
        return [expr {round($value * $::dbu)}]
    }
    set area [expr {$value eq "core" ? $::core : $::die}]
    $area [string cat $axis [expr {$side eq "low" ? "Min" : "Max"}]]
}

foreach cut $cuts {
    lassign $cut cut_name axis position from to
    line ""

    # A vertical line (axis x) crosses the horizontal layers, along which x runs, and spans y.
    set span_axis [expr {$axis eq "x" ? "y" : "x"}]
    set span_low [edge $from $span_axis low]
    set span_high [edge $to $span_axis high]
    set along_low [$die ${axis}Min]
    set along_high [$die ${axis}Max]
    set across_low [$die ${span_axis}Min]
    set across_high [$die ${span_axis}Max]
    set positions {}
    set scan [string match *:* $position]
    if {$scan} {
        lassign [split $position :] first last step
        if {$step <= 0 || $last < $first} {
            fail "cut $cut_name" "the scan $position runs from $first to $last um every $step um"
            continue
        }
        for {set index 0} {$first + $index * $step <= $last + 1e-9} {incr index} {
            lappend positions [expr {round(($first + $index * $step) * $dbu)}]
        }
    } else {
        lappend positions [expr {round($position * $dbu)}]
    }
    set outside [lmap value $positions {
        if {$along_low <= $value && $value <= $along_high} continue
        microns $value
    }]
    if {[llength $outside]} {
        set die_text "$axis from [microns $along_low] to [microns $along_high] um"
        fail "cut $cut_name" "$axis = [join $outside {, }] lies outside the die, $die_text"
        continue
    }
    if {$span_low < $across_low || $span_high > $across_high || $span_low >= $span_high} {
        set die_text "$span_axis from [microns $across_low] to [microns $across_high] um"
        set span_text "$span_axis from [microns $span_low] to [microns $span_high] um"
        fail "cut $cut_name" "$span_text is no span within the die, $die_text"
        continue
    }

    # layers whose direction crosses the line, with their tracks, blockages and segments within its span
    set crossing_layers [dict keys [dict filter $layers script {layer_name properties} {
        expr {[dict get $properties horizontal] == ($axis eq "x")}
    }]]
    set layer_tracks {}
    set layer_blockages {}
    set layer_segments {}
    foreach layer_name $crossing_layers {
        set margin [dict get $layers $layer_name margin]
        dict set layer_tracks $layer_name [tracks_between $layer_name $span_low $span_high]
        set kept {}
        foreach blockage [expr {[dict exists $blockages $layer_name] ? [dict get $blockages $layer_name] : {}}] {
            if {[lindex $blockage 3] - $margin < $span_high && $span_low < [lindex $blockage 4] + $margin} {
                lappend kept $blockage
            }
        }
        dict set layer_blockages $layer_name $kept
        set kept {}
        foreach segment [expr {[dict exists $segments $layer_name] ? [dict get $segments $layer_name] : {}}] {
            set across [lindex $segment 2]
            if {$span_low <= $across && $across <= $span_high} {
                lappend kept $segment
            }
        }
        dict set layer_segments $layer_name $kept
    }

    # every position, and the busiest by nets, the first of equals
    set results {}
    set busiest ""
    foreach value $positions {
        set layer_results {}
        set ids {}
        foreach layer_name $crossing_layers {
            set result [measure $layer_name $value [dict get $layer_tracks $layer_name] \
                [dict get $layer_blockages $layer_name] [dict get $layer_segments $layer_name]]
            dict set layer_results $layer_name $result
            foreach id [lindex $result 6] {
                dict set ids $id 1
            }
        }
        set totals [list 0 0 0 0 [dict size $ids] 0]
        dict for {layer_name result} $layer_results {
            foreach column {0 1 2 3 5} {
                lset totals $column [expr {[lindex $totals $column] + [lindex $result $column]}]
            }
        }
        dict set results $value [list $layer_results $totals]
        if {$busiest eq "" || [lindex $totals 4] > [lindex [dict get $results $busiest] 1 4]} {
            set busiest $value
        }
    }

    set kind [expr {$axis eq "x" ? "vertical" : "horizontal"}]
    set text "cut $cut_name: $kind line at $axis = [microns $busiest] um"
    append text " from $span_axis = [microns $span_low] to [microns $span_high] um"
    if {$scan} {
        append text ", the busiest of [llength $positions] positions every $step um"
        append text " from $axis = [microns [lindex $positions 0]] to [microns [lindex $positions end]]"
    }
    line $text
    if {$scan} {
        line [format "%10s %7s %7s %6s %6s %8s" "$axis um" tracks free nets wires "of free"]
        dict for {value result} $results {
            lassign [lindex $result 1] tracks supply partition free net_count wires
            line [format "%10s %7d %7d %6d %6d %8s" [microns $value] $tracks $free $net_count $wires \
                [share $net_count $free]]
        }
        line ""
    }
    lassign [dict get $results $busiest] layer_results totals
    set columns "%-6s %-10s %6s %7s %7s %10s %7s %6s %6s %9s %8s"
    set figures "%-6s %-10s %6s %7d %7d %10d %7d %6d %6d %9s %8s"
    line [format $columns layer direction pitch tracks supply partition free nets wires "of tracks" "of free"]
    dict for {layer_name result} $layer_results {
        lassign $result tracks supply partition free net_count wires
        set direction [expr {[dict get $layers $layer_name horizontal] ? "horizontal" : "vertical"}]
        line [format $figures $layer_name $direction \
            [microns [dict get $layers $layer_name pitch]] $tracks $supply $partition $free $net_count $wires \
            [share $net_count $tracks] [share $net_count $free]]
    }
    lassign $totals tracks supply partition free net_count wires
    line [format $figures total "" "" $tracks $supply $partition $free \
        $net_count $wires [share $net_count $tracks] [share $net_count $free]]
    line "The total counts each net once. Wires count each net's crossings at distinct tracks, or gcell rows of guides."
    if {$net_count == 0} {
        fail "cut $cut_name" "no net crosses the line"
    } else {
        line "PASS cut $cut_name: $net_count nets across $axis = [microns $busiest] um, on $free free of $tracks tracks"
    }
}
finish
