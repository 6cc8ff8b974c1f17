read_db [file join $::env(BUILD_DIR) $::env(NETLIST_STAGE).odb]
write_verilog $::env(NETLIST)
