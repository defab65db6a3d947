read_db $::env(DATABASE)

# fill, tap and decap cells have no function and no simulation model
set empty_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend empty_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $empty_cells $::env(NETLIST)
