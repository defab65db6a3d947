set build $::env(BUILD)

read_db $build/5_place.odb
write_verilog $::env(NETLIST)
