# Tester clock
create_clock -name clk_scan -period 50.0 [get_ports clk_scan]

set_clock_uncertainty -setup 1.0 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan shift: both scan muxes take clk_scan and the reset pins, and every chain shifts.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds scan enable high, so every clock gate is open and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The register side's mux takes clk_scan in shift, so clk_reg reaches no register.
set_case_analysis 0 [get_ports clk_reg]

# Every timed port against clk_scan at its pin
set shift_inputs [get_ports {smp_* err_ready reg_req reg_we reg_addr* reg_wdata* scan_in*}]
set_input_delay -clock clk_scan -max 10.0 $shift_inputs
set_input_delay -clock clk_scan -min 0.0 $shift_inputs
set_output_delay -clock clk_scan -max 10.0 [all_outputs]
set_output_delay -clock clk_scan -min 0.0 [all_outputs]

# The clock switch stays on clk_a and clk_b off the chains. Its rate select and permit come
# from scanned flops, and its running level and reset request go back to them, as levels
# through two-flop synchronizers. Each crossing is bounded to one period of the capturing clock.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_scan] -to [get_clocks clk_a]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_scan] -to [get_clocks clk_b]
set_max_delay -ignore_clock_latency 50.0 -from [get_clocks {clk_a clk_b}] -to [get_clocks clk_scan]
# Synchronized crossings have no hold requirement between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks {clk_a clk_b}]
set_false_path -hold -from [get_clocks {clk_a clk_b}] -to [get_clocks clk_scan]

# In shift the reset pins drive every scanned flop directly, and the tester holds them for
# many clk_scan cycles. We bound them to two fifths of its period.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_core_n rst_reg_n}]

