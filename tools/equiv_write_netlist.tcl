# Netlist of a layout database, as the routing stage writes its own

read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_NETLIST)
