source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source_settings $level
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.sdc"}]
file mkdir $build/reports

# With CORNER given, the session writes that corner's timing view of the final database and ends.
# One corner is loaded in each, since with several the fast view takes the slow clock-to-output.
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
    read_timing_libraries $corner
    read_db $build/final.odb
    source $rc_script
    read_spef $build/final.spef
    set sdc_view 1
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${level}_final_[string tolower $corner] $build/final_[string tolower $corner].lib
    set port_latency_file $build/final_[string tolower $corner]_ports.tcl
    source flow/port_latency.tcl
    exit
}

define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib $cell_libs($corner) {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
    if {[info exists block_corner_libs]} {
        foreach lib [dict get $block_corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}
read_db $build/8_drt.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $rc_script

# fill every gap of the rows, taps stay
filler_placement $filler_masters
global_connect
file delete $build/reports/check_placement_final.rpt
set placement_legal [expr {![catch {check_placement -verbose -report_file_name $build/reports/check_placement_final.rpt}]}]

# rows left with a gap
set block [ord::get_db_block]
set row_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set row_gaps 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set covered [$row_box xMin]
    set spans {}
    if {[dict exists $row_cells [$row_box yMin]]} {
        set spans [lsort -integer -index 0 [dict get $row_cells [$row_box yMin]]]
    }
    foreach span $spans {
        lassign $span x1 x2
        if {$x2 <= [$row_box xMin] || $x1 >= [$row_box xMax]} {
            continue
        }
        if {$x1 > $covered} {
            incr row_gaps
        }
        set covered [expr {max($covered, $x2)}]
    }
    if {$covered < [$row_box xMax]} {
        incr row_gaps
    }
}

# final checks on the filled layout
file delete $build/reports/final_drc.rpt
drt::check_drc -output_file $build/reports/final_drc.rpt
set antennas [check_antennas -report_file $build/reports/final_antenna.rpt]

write_db $build/final.odb
write_def $build/final.def
write_abstract_lef -bloat_occupied_layers $build/final.lef

# stream out: the cells' own layouts, placed as in the DEF, with the kit's layer map
# Only the memory may lack a layout of its own, and it is left an empty cell. Hardened partitions
# are taken from their own streams. The reader takes a relative LEF or layout path from the DEF's
# folder, so the partitions' paths are made absolute.
set cell_gds [lmap vt {R L SL} {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir $vt}]
if {[info exists block_gds]} {
    lappend cell_gds {*}[lmap gds $block_gds {file normalize $gds}]
}
set masters {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $masters && $name ni $abstract_masters} {
        lappend masters $name
    }
}
set merge {
import sys
import klayout.db as db

def_file, gds_file, tech_file = sys.argv[1:4]
groups = {}
for word in sys.argv[4:]:
    if word.startswith("--"):
        key = word[2:]
        groups[key] = []
    else:
        groups[key].append(word)

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = groups["lef"]
config.macro_layout_files = groups["gds"]
config.read_lef_with_def = False
options.lefdef_config = config

drawn = set()
for name in groups["gds"]:
    library = db.Layout()
    library.read(name)
    drawn.update(cell.name for cell in library.each_cell())
missing = sorted(set(groups["masters"]) - drawn)
if missing:
    sys.exit("no layout for " + " ".join(missing))

layout = db.Layout()
layout.read(def_file, options)
empty = sorted(name for name in groups["masters"] if layout.cell(name) is None or layout.cell(name).bbox().empty())
if empty:
    sys.exit("no shapes streamed for " + " ".join(empty))
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print("wrote", gds_file, "with", layout.cells(), "cells")
}
puts [exec $::env(PYTHON_EXE) - $build/final.def $build/final.gds $platform_dir/KLayout/asap7.lyt \
    --lef $tech_lef {*}$cell_lefs $sram_lef {*}[lmap lef $block_lefs {file normalize $lef}] --gds {*}$cell_gds --masters {*}$masters << $merge]

# figures and faults of the stage, on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build/final.spef
}
read_sdc $sdc
set_propagated_clock [all_clocks]
set stage final
set faults {}
set handle [open $build/reports/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
if {$violations} {
    lappend faults "$violations violations in $build/reports/final_drc.rpt"
}
if {$antennas} {
    lappend faults "$antennas antenna violations in $build/reports/final_antenna.rpt"
}
if {$row_gaps} {
    lappend faults "$row_gaps gaps in the rows"
}
set fillers 0
foreach inst [$block getInsts] {
    if {[regexp $filler_pattern [[$inst getMaster] getName]]} {
        incr fillers
    }
}
set stage_lines [list \
    "violations       $violations" \
    "antennas         $antennas" \
    "fill             $fillers cells, $row_gaps gaps"]
source flow/report_route.tcl
