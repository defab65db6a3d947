source flow/platform.tcl
read_db $::env(DATABASE)

# fill, tap and decap cells have no function and no simulation model
set empty_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[regexp $filler_pattern $name] || $name eq $tap_master} {
            lappend empty_cells $name
        }
    }
}
set kept 0
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $empty_cells} {
        incr left_out
    } else {
        incr kept
    }
}
write_verilog -remove_cells $empty_cells $::env(NETLIST)
puts "netlist cells $kept, left out $left_out"
