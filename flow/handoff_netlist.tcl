# Routed netlist, with and without the supply connections
read_db $::env(STAGE_DIR)/eco.odb
write_verilog $::env(NETLIST_OUT).new
write_verilog -include_pwr_gnd $::env(NETLIST_PG_OUT).new
file rename -force $::env(NETLIST_OUT).new $::env(NETLIST_OUT)
file rename -force $::env(NETLIST_PG_OUT).new $::env(NETLIST_PG_OUT)
