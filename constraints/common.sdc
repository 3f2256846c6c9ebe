# Sample clocks
create_clock -name clk_a -period 8.333 [get_ports clk_a]
create_clock -name clk_b -period 10.0 [get_ports clk_b]

# Neighbouring logic
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The memories' own view asks 0.04 ns at the address and mask pins, which no cell of the
# kit drives, and the flow reads a copy without it. Every pin is held to 0.75 ns instead,
# half the cells' own limit, to keep the edges at the memory inputs short. Their timing
# beyond the view's 0.04 ns tables is an estimate.
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so their clock-to-output delays get twice the
# margin. Their setup and hold checks come unchanged from that typical 25 C view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Release is synchronized, so the reset pins have no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# The clock switch passes its handover levels between clk_a and clk_b through two-flop
# synchronizers. We bound each crossing to one period of the capturing clock.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_a] -to [get_clocks clk_b]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_b] -to [get_clocks clk_a]
# Synchronized crossings have no hold requirement between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]
