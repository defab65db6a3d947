set block [ord::get_db_block]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set inputs [list [$inst findITerm CLK]]
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock; a synchronizer's first stage travels with its second, so no chain ends on it
set flops_by_clock {}
set partners {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "no clock port found behind [$inst getName]"
    }
    dict lappend flops_by_clock $clock $inst
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [string match $sync_first_stage [$inst getName]]} {
        set second [$block findInst [string map {stage1 stage2} [$inst getName]]]
        if {$second eq "NULL"} {
            error "synchronizer stage [$inst getName] has no second stage"
        }
        dict set partners [$inst getName] $second
        dict set partners [$second getName] ""
    }
}

set report [open $build/reports/scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s  %-40s %s" chain clock length first last]
set buffer [[ord::get_db] findMaster $buffer_master]
foreach group $scan_chains {
    lassign $group clock chains first_bit
    if {![dict exists $flops_by_clock $clock]} {
        error "no scan flops on clock $clock"
    }
    set flops [dict get $flops_by_clock $clock]
    dict unset flops_by_clock $clock

    # stripes across the flops, walked back and forth
    lassign $scan_stripes direction stripes
    set low 1e18
    set high -1e18
    foreach inst $flops {
        lassign [centre $inst] x y
        set across [expr {$direction eq "columns" ? $x : $y}]
        set low [expr {min($low, $across)}]
        set high [expr {max($high, $across)}]
    }
    set width [expr {max(1.0, ($high - $low + 1.0) / $stripes)}]
    set keyed {}
    foreach inst $flops {
        if {[dict exists $partners [$inst getName]] && [dict get $partners [$inst getName]] eq ""} {
            continue
        }
        lassign [centre $inst] x y
        set across [expr {$direction eq "columns" ? $x : $y}]
        set along [expr {$direction eq "columns" ? $y : $x}]
        set stripe [expr {int(($across - $low) / $width)}]
        set along [expr {$stripe % 2 ? -$along : $along}]
        set members [list $inst]
        if {[dict exists $partners [$inst getName]]} {
            lappend members [dict get $partners [$inst getName]]
        }
        lappend keyed [list $stripe $along $members]
    }
    set ordered {}
    foreach element [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $element 2]
    }

    # cut into chains of equal length
    set total [llength $flops]
    set chain_flops {}
    set current {}
    set count 0
    foreach members $ordered {
        lappend current {*}$members
        incr count [llength $members]
        if {[llength $chain_flops] < $chains - 1 && $count * $chains >= ([llength $chain_flops] + 1) * $total} {
            lappend chain_flops $current
            set current {}
        }
    }
    lappend chain_flops $current
    if {[llength $chain_flops] != $chains || ![llength $current]} {
        error "clock $clock has too few scan flops for $chains chains"
    }

    # stitch: port, each flop's scan input from the one before, buffer to the port
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bit [expr {$first_bit + $chain}]
        set members [lindex $chain_flops $chain]
        set scan_in [$block findBTerm "scan_in\[$bit\]"]
        set scan_out [$block findBTerm "scan_out\[$bit\]"]
        set net [$scan_in getNet]
        if {[llength [$net getITerms]]} {
            error "scan_in\[$bit\] already drives logic"
        }
        foreach inst $members {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $net
            }
        }

        # the port's constant driver goes, or the port leaves a constant that other logic shares
        set port_net [$scan_out getNet]
        set drivers {}
        foreach iterm [$port_net getITerms] {
            if {![$iterm isOutputSignal]} {
                $scan_out disconnect
                set port_net [odb::dbNet_create $block "scan_out_$bit"]
                $scan_out connect $port_net
                set drivers {}
                break
            }
            lappend drivers [$iterm getInst]
        }
        foreach driver $drivers {
            if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
                error "scan_out\[$bit\] is driven by [$driver getName], not by a constant"
            }
            set source "NULL"
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal]} {
                    set source [$pin getNet]
                }
            }
            odb::dbInst_destroy $driver
            if {$source ne "NULL" && [llength [$source getITerms]] == 1 && ![llength [$source getBTerms]]} {
                set tie [[lindex [$source getITerms] 0] getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $source
                }
            }
        }
        set last [lindex $members end]
        set output [odb::dbInst_create $block $buffer "scan_out_buffer_$bit"]
        $output setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
        $output setPlacementStatus PLACED
        [$output findITerm A] connect $net
        [$output findITerm Y] connect $port_net

        puts $report [format "%-6d %-6s %7d  %-40s %s" $bit $clock [llength $members] \
            [string map {\\ {}} [[lindex $members 0] getName]] [string map {\\ {}} [$last getName]]]
    }
}
close $report
if {[dict size $flops_by_clock]} {
    error "scan flops on clocks without chains: [dict keys $flops_by_clock]"
}
