source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source_settings $level
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the rows
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach strap $supply_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connect $supply_connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

# macros meet the straps that cross them
foreach macro_grid $supply_macro_grids {
    lassign $macro_grid name cells halo connects
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $halo
    foreach connect $connects {
        lassign $connect lower upper cut_pitch
        if {$cut_pitch eq ""} {
            add_pdn_connect -grid $name -layers [list $lower $upper]
        } else {
            add_pdn_connect -grid $name -layers [list $lower $upper] -cut_pitch $cut_pitch
        }
    }
}

pdngen

# every supply pin on its net, and each net one connected grid
global_connect
set failed 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $build/reports/power_grid_$net.rpt} message]} {
        puts "power grid $net: $message"
        set failed 1
    }
}

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
if {$failed} {
    error "the power grid is not connected"
}
