# Netlist of a layout stage, for equivalence and gate-level simulation
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
