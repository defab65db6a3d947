source flow/platform.tcl
set top fernleaf_pol
set levels {fp_policer fp_packer fernleaf_pol}

# the revision's layouts, constraints and sign-off runs, by default those of A0 in the speed grade (GRADE), which
# for a grade other than 1.1 GHz lie in build/GRADE and end in _GRADE
set grade_suffix [expr {$::grade == 1100 ? "" : "_$::grade"}]
set layout_root [expr {[info exists ::env(LAYOUT_ROOT)] ? $::env(LAYOUT_ROOT) : ($::grade == 1100 ? "build" : "build/$::grade")}]
set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : $grade_suffix}]
set signoff_suffix [expr {[info exists ::env(SIGNOFF_SUFFIX)] ? $::env(SIGNOFF_SUFFIX) : $grade_suffix}]

# With NETLIST given, the session writes the final netlist of LEVEL without fill and taps, and ends.
if {[info exists ::env(NETLIST)]} {
    read_db $layout_root/$::env(LEVEL)/final.odb
    write_verilog -remove_cells [list FILLER* DECAP* $tap_master] $::env(NETLIST)
    exit
}

# Each level's netlist and parasitics can be replaced by NETLIST_LEVEL and SPEF_LEVEL.
proc level_input {kind level default} {
    if {[info exists ::env(${kind}_$level)]} {
        return $::env(${kind}_$level)
    }
    return $default
}

set corner $::env(CORNER)
set mode $::env(MODE)
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$layout_root/sta/reports"}]
file mkdir $reports

# every level linked flat, at one corner
define_corners $corner
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_timing_libraries $corner
foreach level $levels {
    read_verilog [level_input NETLIST $level $layout_root/sta/flat/$level.v]
}
link_design -hier $top
source $rc_script

# parasitics of the top and of each partition copy
read_spef [level_input SPEF $top $layout_root/$top/final.spef]
set copies {}
# The linker names each further copy of a module after its instance, such as fp_policer_u_pol1.
foreach cell [get_cells -filter is_hierarchical *] {
    set copy [get_full_name $cell]
    set master [string map [list _$copy ""] [get_property $cell ref_name]]
    if {$master ni $levels} {
        continue
    }
    dict set copies $copy $master
    read_spef -path $copy [level_input SPEF $master $layout_root/$master/final.spef]
}
if {![dict size $copies]} {
    error "$top holds no partition copy"
}

# A driver without parasitics is allowed only on a net with no load, such as a full adder's spare
# output. Any other one means that a netlist and its parasitics come from different layouts.
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers without parasitics, such as [join [lrange $unannotated 0 4] ", "]"
}

set ::clock_tree_built 1
read_sdc constraints/${top}${sdc_suffix}_$mode.sdc
set_propagated_clock [all_clocks]
# The partitions' constraints derate the memory twice as much as the cells, and the top's never name it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

if {[info exists flat_load_only]} {
    return
}

# flat figures
set scene [sta::find_scene $corner]
set flat [dict create \
    setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]

# each level alone, from its own sign-off report
# A report that is absent, stale or without the figures of this mode and corner fails the session, since the
# flat figures can then not be set beside the level's own. It is stale when a layout, view or constraint file
# that it judged has changed since.
set faults {}
set lines {}
lappend lines "flat timing in the $mode mode at $corner, in ps"
lappend lines [format "%-18s %-12s %12s %12s %12s %12s" level sign-off "setup worst" "hold worst" "setup total" "hold total"]
foreach level $levels {
    set file [level_input SIGNOFF $level build/signoff/$level$signoff_suffix/report.json]
    set setup -
    set hold -
    set missing {}
    if {![file readable $file]} {
        set state absent
        set reason "$file cannot be read"
    } else {
        set handle [open $file]
        set text [read $handle]
        close $handle
        set state unknown
        regexp {"verdict":\s*"(\w+)"} $text -> state
        if {$state eq "unknown"} {
            lappend missing verdict
        }
        set judged_inputs [regexp -all -inline {"((?:build|constraints)/[^"]+)":\s*"([0-9a-f]{64})"} $text]
        if {![llength $judged_inputs]} {
            lappend missing inputs
        }
        foreach {match input judged} $judged_inputs {
            if {![file exists $input] || [lindex [exec sha256sum $input] 0] ne $judged} {
                set reason "$input has changed since $file"
                set state stale
                break
            }
        }
        foreach check {setup hold} {
            set key ${check}_slack_${mode}_${corner}_ns
            if {[regexp "\"$key\":\\s*(\[-+0-9.eE\]+)" $text -> value] && [string is double -strict $value]} {
                set $check [format %.1f [expr {$value * 1000}]]
            } else {
                lappend missing $key
            }
        }
        if {$state ne "stale" && [llength $missing]} {
            set state unknown
            set reason "$file gives no [join $missing {, }]"
        }
    }
    if {$state in {absent stale unknown}} {
        lappend faults "sign-off report of $level $state: $reason"
    }
    lappend lines [format "%-18s %-12s %12s %12s %12s %12s" "$level alone" $state $setup $hold - -]
}
lappend lines [format "%-18s %-12s %12.1f %12.1f %12.1f %12.1f" flat "this session" \
    [dict get $flat setup] [dict get $flat hold] [dict get $flat setup_total] [dict get $flat hold_total]]

# worst paths of the whole design, and from register to register across each boundary
lappend lines ""
lappend lines [format "%-8s %-6s %9s  %s" path check slack "startpoint -> endpoint"]
foreach {check side} {setup max hold min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
        lappend lines [format "%-8s %-6s %9.1f  %s -> %s" all $check [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        break
    }
}
set crossings {}
set launch_pins [all_registers -clock_pins]
set capture_pins [all_registers -data_pins]
dict for {copy master} $copies {
    set boundary [get_pins -filter "name != clk" $copy/*]
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -from $launch_pins -through $boundary -to $capture_pins -path_delay $side \
            -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            lappend faults "no $check path across $copy"
            continue
        }
        set end [lindex $ends 0]
        lappend crossings [list $boundary $side]
        lappend lines [format "%-8s %-6s %9.1f  %s -> %s" $copy $check [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

foreach check {setup hold} {
    if {[dict get $flat $check] < 0} {
        lappend faults [format "%s slack of %.1f ps, total %.1f ps" $check [dict get $flat $check] [dict get $flat ${check}_total]]
    }
}
lappend lines ""
if {[llength $faults]} {
    lappend lines "flat timing fails in the $mode mode at $corner: [join $faults {; }]"
} else {
    lappend lines "flat timing passes in the $mode mode at $corner"
}

set report_file $reports/flat_timing_${mode}_$corner.rpt
set report [open $report_file w]
puts $report [join $lines \n]
puts $report "\ninputs"
puts $report "$top [level_input NETLIST $top $layout_root/sta/flat/$top.v] [level_input SPEF $top $layout_root/$top/final.spef]"
dict for {copy master} $copies {
    puts $report "$copy [level_input NETLIST $master $layout_root/sta/flat/$master.v] [level_input SPEF $master $layout_root/$master/final.spef]"
}
puts $report ""
close $report
foreach through $crossings {
    lassign $through boundary side
    report_checks -from $launch_pins -through $boundary -to $capture_pins -path_delay $side \
        -format full_clock_expanded -fields {slew cap} -digits 1 >> $report_file
}
puts [join $lines \n]
if {[llength $faults]} {
    exit 1
}
