set platform_dir $::env(FLOW_HOME)/platforms/asap7

# layout views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lef $platform_dir/lef/fakeregfile_128x64.lef

# timing views by corner
set lib_dir $platform_dir/lib/NLDM
foreach corner {SS TT FF} {
    set cell_libs($corner) {}
    foreach vt {RVT LVT SLVT} {
        lappend cell_libs($corner) \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}

# the memory has one set of tables for every corner
set sram_lib $lib_dir/fakeregfile_128x64.lib

# parasitics and tracks
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# cells
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set buffer_master BUFx2_ASAP7_75t_R
set filler_pattern {^(FILLER|DECAP)}

# flops and their scan twins, by cell type
set scan_equivalents {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# cells that repair never uses, as in the kit's own flow
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

proc read_timing_libraries {corner} {
    foreach lib $::cell_libs($corner) {
        read_liberty $lib
    }
    read_liberty $::sram_lib
}

# Hold repair with a list of the cells that it inserted, which the layout checks count whatever their names.
proc repair_hold {margin list_file} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    repair_timing -hold -hold_margin $margin
    set handle [open $list_file w]
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            puts $handle [$inst getName]
        }
    }
    close $handle
}

# {mean min max registers tree} in ps from a partition's port latency file
proc read_port_latency {file} {
    source $file
    return $port_latency
}

# a rising clock's arrival at a pin, midway between early and late
proc clock_arrival {pin {scene ""}} {
    set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
    with_output_to_variable text {
        report_arrival {*}$options -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# The speed grade, 1100 for 1.1 GHz unless GRADE names another. A level's settings are those of the 1.1 GHz
# grade, and another grade's file (flow/settings/LEVEL_GRADE.tcl) then sets what differs, stage by stage.
set grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : 1100}]
proc source_settings {level} {
    uplevel #0 [list source flow/settings/$level.tcl]
    if {$::grade != 1100} {
        uplevel #0 [list source flow/settings/${level}_$::grade.tcl]
    }
}
