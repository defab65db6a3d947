# LAYOUT=odb FAULT="name ..." OUT=odb, run by the layout tool from the project root (make check-layout-bad)
# Writes a copy of a routed or placed layout with the faults named, which scripts/check_layout.tcl must refuse.
# The hold fault also writes the list of the cells that it added, beside OUT with the suffix _cells.txt.

source flow/platform.tcl
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc logic_cells {} {
    global block filler_pattern
    lmap inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp $filler_pattern [$master getName]] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        set inst
    }
}
proc area {inst} {
    expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}
}
proc move_inst {inst dx dy} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
}
proc move_pin {name layer x y} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

foreach fault $::env(FAULT) {
    switch $fault {
        utilization {
            # every third logic cell removed
            set count 0
            foreach inst [logic_cells] {
                if {[incr count] % 3 == 0 && ![$inst isDoNotTouch]} {
                    odb::dbInst_destroy $inst
                }
            }
        }
        utilization_edge {
            # logic cells removed until the utilization stands 1.5 points below the level's target
            source flow/settings/[$block getName].tcl
            set core [$block getCoreArea]
            set core_area [expr {double([$core dx]) * [$core dy]}]
            set used 0.0
            foreach inst [$block getInsts] {
                if {![regexp $filler_pattern [[$inst getMaster] getName]]} {
                    set used [expr {$used + [area $inst]}]
                }
            }
            foreach inst [logic_cells] {
                if {100.0 * $used / $core_area <= $utilization_target - 1.5} {
                    break
                }
                if {![$inst isDoNotTouch]} {
                    set used [expr {$used - [area $inst]}]
                    odb::dbInst_destroy $inst
                }
            }
            puts [format "utilization %.2f %%, target %s %%" [expr {100.0 * $used / $core_area}] $utilization_target]
        }
        core {
            # the core one row lower at its north edge, as a floorplan of another outline would have it
            set core [$block getCoreArea]
            set height [[[lindex [$block getRows] 0] getSite] getHeight]
            $block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $height}]]
            set core [$block getCoreArea]
            puts "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
        }
        slvt {
            # four cells in ten swapped to their SLVT twin
            set count 0
            foreach inst [logic_cells] {
                set name [[$inst getMaster] getName]
                if {[incr count] % 10 < 4 && ![$inst isDoNotTouch] && [regsub {_(R|L)$} $name _SL twin]} {
                    set master [[ord::get_db] findMaster $twin]
                    if {$master ne "NULL"} {
                        $inst swapMaster $master
                    }
                }
            }
        }
        hold {
            # listed buffers under a name that hold repair never gives, until they hold 15 % of the cell area
            set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
            set buffer_area [expr {double([$master getWidth]) * [$master getHeight]}]
            set cell_area 0.0
            foreach inst [logic_cells] {
                set cell_area [expr {$cell_area + [area $inst]}]
            }
            set added {}
            set added_area 0.0
            while {$added_area < 0.15 * $cell_area} {
                set inst [odb::dbInst_create $block $master eco_buffer[llength $added]]
                lappend added [$inst getName]
                set added_area [expr {$added_area + $buffer_area}]
                set cell_area [expr {$cell_area + $buffer_area}]
            }
            set handle [open [file rootname $::env(OUT)]_cells.txt w]
            puts $handle [join $added \n]
            close $handle
            puts "[llength $added] buffers added, [llength [lsearch -all -regexp $added {^hold[0-9]+$}]] of them under hold repair's names"
        }
        pin_side {
            # a configuration pin moved from the south edge to the north edge
            move_pin cfg_req M5 [expr {[$die xMax] / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]
        }
        pin_plan {
            # a descriptor pin on the west half of the north edge, an APB pin on the south edge
            set north [expr {[$die yMax] / double($dbu)}]
            move_pin {desc0_data[0]} M5 [expr {[$die xMax] / 4.0 / $dbu}] $north
            move_pin apb_psel M5 40.0 0.0
        }
        channel {
            # policer 1 moved 3 um west, which widens its channel to policer 2
            move_inst [$block findInst u_pol1] [expr {-3 * $dbu}] 0
        }
        spine {
            # every partition that stands above another moved one step of the 2.16 um corner grid north, which
            # widens the spine of the two-row outline from 10.8 um to 12.96 um
            set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
            set north_row {}
            foreach inst $partitions {
                set box [$inst getBBox]
                foreach other $partitions {
                    set below [$other getBBox]
                    if {$other ne $inst && [$below yMax] <= [$box yMin] && [$below xMin] < [$box xMax] && [$box xMin] < [$below xMax]} {
                        lappend north_row $inst
                        break
                    }
                }
            }
            if {![llength $north_row]} {
                puts stderr "spine: no partition stands above another"
                exit 2
            }
            foreach inst $north_row {
                move_inst $inst 0 [expr {round(2.16 * $dbu)}]
                puts "[$inst getName] moved to [expr {[[$inst getBBox] yMin] / double($dbu)}] um"
            }
        }
        aspect {
            # the die made 40 um taller
            $block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 40 * $dbu}]]
        }
        default {
            puts stderr "unknown fault $fault"
            exit 2
        }
    }
}
file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
