# Delays of the routed block at one corner, for gate-level simulation
set corner $::env(SDF_CORNER)

# One corner a session
read_db $::env(STAGE_DIR)/eco.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)

read_sdc constraints/common.sdc
read_sdc constraints/rate_a.sdc
set_propagated_clock [all_clocks]

# Rate A holds the B side's gate output low, which leaves the B side's clock path without
# delays. The gate-level test runs both clocks, so that pin is released here.
unset_case_analysis [get_pins u_clock_switch.u_gate_b.u_cell/GCLK]

read_spef $::env(SDF_SPEF)

write_sdf -divider . -digits 4 -compute_unused_arcs $::env(SDF_OUT).new
file rename -force $::env(SDF_OUT).new $::env(SDF_OUT)
puts "sdf: $corner [file tail $::env(SDF_OUT)]"
