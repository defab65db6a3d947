tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# the stock insertion can leave rows beside macros without a tap, so every row piece is checked
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]
set reach [expr {round($tap_reach * $dbu)}]
set taps_at {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lassign [$inst getLocation] x y
        dict lappend taps_at $y $x
    }
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set row_taps {}
    if {[dict exists $taps_at $y]} {
        foreach x [dict get $taps_at $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                lappend row_taps $x
            }
        }
    }
    set row_taps [lsort -integer $row_taps]

    # places where a cell would be farther than the reach from the nearest tap
    set wanted {}
    if {![llength $row_taps]} {
        for {set x [$box xMin]} {$x < [$box xMax] - $tap_width} {incr x [expr {2 * $reach - $tap_width}]} {
            lappend wanted $x
        }
    } else {
        set ends [concat [expr {[$box xMin] - $reach}] $row_taps [expr {[$box xMax] + $reach}]]
        foreach left [lrange $ends 0 end-1] right [lrange $ends 1 end] {
            if {$right - $left > 2 * $reach} {
                set middle [expr {($left + $right) / 2}]
                set middle [expr {max([$box xMin], min([$box xMax] - $tap_width, $middle))}]
                lappend wanted $middle
            }
        }
    }

    set site_step [[$row getSite] getWidth]
    foreach x $wanted {
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_step) * $site_step}]
        set inst [odb::dbInst_create $block $tap "TAP_ROW_[incr added]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
    }
}
puts "taps added to rows that the stock insertion left short: $added"
