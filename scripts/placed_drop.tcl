source flow/platform.tcl

proc fail {check message} {
    puts "FAIL $check: $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail inputs "$name is not set"
    }
    return $::env($name)
}

proc read_text {check path} {
    if {![file isfile $path] || ![file readable $path]} {
        fail $check "$path cannot be read"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# one figure of a sign-off report, in its table of figures
proc report_figure {check path name} {
    set text [read_text $check $path]
    set values [regexp -all -inline "\n *\"$name\": (-?\[0-9.\]+(?:\[eE\]\[-+\]?\[0-9\]+)?)\[,\n\]" $text]
    if {[llength $values] != 2} {
        fail $check "$path holds no single figure $name"
    }
    return [lindex $values 1]
}

set database [input DATABASE]
set config [input CONFIG]
set report [input REPORT]
file mkdir [file dirname $report]

# power of the top and of each partition
set top_report [input TOP_REPORT]
set top_power [report_figure power $top_report power_mw]
set top_macro_power [report_figure power $top_report macro_power_mw]
set own_power [expr {$top_power - $top_macro_power}]
if {$own_power <= 0} {
    fail power "$top_report: power_mw $top_power is not above macro_power_mw $top_macro_power"
}
set partition_power {}
foreach {master path} [input PARTITION_REPORTS] {
    dict set partition_power $master [report_figure power $path power_mw]
    dict set partition_report $master $path
}

# feed points of each rail in the configuration's power table
set table ""
foreach line [split [read_text sources $config] \n] {
    if {[regexp {^\[+([^]]*)\]+\s*$} $line -> table]} {
        continue
    }
    if {$table eq "power" && [regexp {^sources\.(\w+) = \[(.*)\]\s*$} $line -> net body]} {
        set source_text($net) $body
    }
}
foreach net {VDD VSS} {
    if {![info exists source_text($net)]} {
        fail sources "$config has no sources.$net in its \[power\] table"
    }
    set body $source_text($net)
    set points [regexp -all -inline {\["(\w+)", (-?[0-9.]+), (-?[0-9.]+)\]} $body]
    set count [expr {[llength $points] / 4}]
    if {$count == 0 || $count != [regexp -all {\[} $body]} {
        fail sources "$config: sources.$net has [regexp -all {\[} $body] entries, of which $count are read"
    }
    set sources($net) {}
    foreach {-> layer x y} $points {
        if {$layer ne "M9"} {
            fail sources "$config: a $net feed point at ($x, $y) lies on $layer, not M9"
        }
        lappend sources($net) [list $x $y]
    }
}

# libraries, then the placed top
read_timing_libraries TT
foreach view [input VIEWS] {
    if {![file readable $view]} {
        fail inputs "$view cannot be read"
    }
    read_liberty $view
}
if {![file isfile $database] || [catch {read_db $database} message]} {
    fail inputs "$database cannot be read"
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# every partition instance takes the power of its own sign-off report
set partitions {}
set cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        fail inputs "$database: [$inst getName] is not placed"
    }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        if {![dict exists $partition_power $master]} {
            fail power "partition [$inst getName] ($master) has no sign-off report in PARTITION_REPORTS"
        }
        lappend partitions $inst
    } else {
        lappend cells $inst
    }
}
if {$partitions eq {}} {
    fail inputs "$database holds no partition"
}
set partition_total 0.0
foreach inst $partitions {
    set power [dict get $partition_power [[$inst getMaster] getName]]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
    set partition_total [expr {$partition_total + $power}]
}

# The top's own power (power_mw less macro_power_mw) is shared out over its cells in proportion to the power that
# the timer gives each at TT with the functional clocks, so that taps and other cells without activity take none.
set sdc [input SDC]
if {![file readable $sdc]} {
    fail inputs "$sdc cannot be read"
}
read_sdc $sdc
set weights {}
set weight_total 0.0
foreach inst $cells {
    set weight [lindex [sta::instance_power [sta::db_inst_to_sta $inst] [sta::cmd_corner]] 3]
    lappend weights $weight
    set weight_total [expr {$weight_total + $weight}]
}
if {$weight_total <= 0} {
    fail power "the timer gives the top's cells no power"
}
set powered 0
foreach inst $cells weight $weights {
    if {$weight > 0} {
        incr powered
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own_power * 1e-3 * $weight / $weight_total}]
}
set total_power [expr {$partition_total + $own_power}]

# The kit's wire values leave out M8 and M9, where PSM stops (PSM-0021), so theirs are taken from the extraction
# rules: the resistance per micron of a wire of minimum width, in the units of the kit's other layers.
source $rc_script
set rules_text [read_text inputs $rcx_rules]
set tech [[ord::get_db] getTech]
foreach layer {M8 M9} {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {![regexp "\nMetal $level RESOVER 0\nDIST count \[0-9\]+ width \[0-9.\]+\n\[0-9.\]+ \[0-9.\]+ \[0-9.\]+ (\[0-9.eE+-\]+)\n" \
        $rules_text -> resistance($layer)]} {
        fail inputs "$rcx_rules gives no resistance of $layer"
    }
    set_layer_rc -layer $layer -resistance $resistance($layer)
}

# Every feed point must lie on an M9 strap of its own net inside the die, since PSM joins a source that misses
# the grid to the nearest node of the net, however far, and reports no error.
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail grid "$database has no net $net"
    }
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set missed {}
    foreach point $sources($net) {
        lassign $point x y
        set x [expr {round($x * $units)}]
        set y [expr {round($y * $units)}]
        set landed 0
        if {$x >= [$die xMin] && $x <= [$die xMax] && $y >= [$die yMin] && $y <= [$die yMax]} {
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set landed 1
                    break
                }
            }
        }
        if {!$landed} {
            lappend missed $point
        }
    }
    if {$missed ne {}} {
        fail sources "[llength $missed] of [llength $sources($net)] $net feed points of $config lie on no M9 strap of $net\
            inside the die, first at ([join [lindex $missed 0] {, }])"
    }
}

# Feed points of one bump lie within its 16 um pad and bumps of a rail are 50 um apart, so points closer than
# 25 um in x belong to one column of bumps and in y to one row.
proc bump_lines {values} {
    set lines {}
    set line -1
    set last ""
    foreach value [lsort -real -unique $values] {
        if {$last eq "" || $value - $last > 25.0} {
            incr line
        }
        dict set lines $value $line
        set last $value
    }
    return $lines
}

# one static solution for each rail, fed at its bumps
set work [file rootname $report]
set supply_voltage 0.7
set source_size 1.0
set partition_names [lmap inst $partitions {$inst getName}]
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    set voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
    set handle [open ${work}_$net.vsrc w]
    foreach point $sources($net) {
        puts $handle [format "%s, %s, %s, %s" {*}$point $source_size $voltage]
    }
    close $handle
    set columns [bump_lines [lmap point $sources($net) {lindex $point 0}]]
    set rows [bump_lines [lmap point $sources($net) {lindex $point 1}]]
    set bumps {}
    foreach point $sources($net) {
        lassign $point x y
        dict set bumps [dict get $columns $x],[dict get $rows $y] 1
    }
    set bump_count($net) [dict size $bumps]

    if {[catch {analyze_power_grid -net $net -vsrc ${work}_$net.vsrc -voltage_file ${work}_$net.csv \
        -error_file ${work}_$net.err} message]} {
        fail grid "$net: $message"
    }

    # the sources as PSM placed them
    if {[catch {write_pg_spice -net $net -vsrc ${work}_$net.vsrc ${work}_$net.sp} message]} {
        fail grid "$net: $message"
    }
    set handle [open ${work}_$net.sp]
    set nodes($net) 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^V\S+ Node_(\w+?)_-?[0-9]+_-?[0-9]+ } $line -> layer]} {
            if {$layer ne "M9"} {
                fail sources "$net: PSM placed a source on $layer, not M9 ($line)"
            }
            incr nodes($net)
        }
    }
    close $handle
    if {$nodes($net) == 0} {
        fail sources "$net: ${work}_$net.sp holds no source"
    }

    # worst pin of the rail, and worst partition
    set handle [open ${work}_$net.csv]
    gets $handle
    set worst ""
    set worst_partition ""
    set pins 0
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst terminal layer x y pin_voltage
        if {![string is double -strict $pin_voltage]} {
            fail grid "${work}_$net.csv: unread line $line"
        }
        set drop [expr {$net eq "VDD" ? $supply_voltage - $pin_voltage : $pin_voltage}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop $inst $x $y]
        }
        if {$inst in $partition_names && ($worst_partition eq "" || $drop > [lindex $worst_partition 0])} {
            set worst_partition [list $drop $inst]
        }
        incr pins
    }
    close $handle
    if {$pins == 0 || $worst_partition eq ""} {
        fail grid "${work}_$net.csv holds no pin of a partition"
    }
    set worst_drop($net) $worst
    set worst_partition_drop($net) $worst_partition
}

# report
set lines [list "static drop of $database at $supply_voltage V"]
lappend lines [format "%-14s %s" configuration $config]
lappend lines [format "%-14s %s" constraints $sdc]
lappend lines [format "%-14s M8 %s, M9 %s per um, from %s" resistance $resistance(M8) $resistance(M9) \
    [file tail $rcx_rules]]
lappend lines [format "%-14s %.3f mW" power $total_power]
foreach inst $partitions {
    set master [[$inst getMaster] getName]
    lappend lines [format "%-14s %.3f mW, %s" [$inst getName] [dict get $partition_power $master] \
        [dict get $partition_report $master]]
}
lappend lines [format "%-14s %.3f mW, power_mw less macro_power_mw of %s, over %d cells by the timer's share" \
    "top cells" $own_power $top_report $powered]
lappend lines ""
lappend lines [format "%-4s %5s %11s %11s %8s %8s  %-8s %12s  %s" rail bumps "feed points" "M9 sources" mV % \
    partition "partition mV" "worst pin"]
foreach net {VDD VSS} {
    lassign $worst_drop($net) drop inst x y
    lassign $worst_partition_drop($net) partition_drop partition
    lappend lines [format "%-4s %5d %11d %11d %8.3f %8.4f  %-8s %12.3f  %s (%s, %s)" $net $bump_count($net) \
        [llength $sources($net)] $nodes($net) [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply_voltage}] \
        $partition [expr {$partition_drop * 1e3}] $inst $x $y]
}
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
foreach net {VDD VSS} {
    set drop [lindex $worst_drop($net) 0]
    puts [format "placed drop %s: %.3f mV, %.4f %% of %s V at %.3f mW" $net [expr {$drop * 1e3}] \
        [expr {100.0 * $drop / $supply_voltage}] $supply_voltage $total_power]
}
