# Netlist of a placed or routed database, without supply pins
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
