# Register port clock
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Functional mode: the scan muxes take the functional clocks and the synchronized resets.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low in every functional mode, so clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The tester clock is stopped outside test, so clk_scan needs no delay.
set_case_analysis 0 [get_ports clk_scan]
# Scan data is held low outside test, and the low scan enable keeps it from every flop.
set_case_analysis 0 [get_ports scan_in*]

# Rate A: the B side's gate output is held low, so clk_core is clk_a at every sink.
# The gate enables stay free. A constant on an enable holds the whole net, and with it the
# core reset's inputs and the running level that the sequencer synchronizes.
set_case_analysis 0 [get_pins u_clock_switch.u_gate_b.u_cell/GCLK]

# Samples and stream ready, against clk_a at its pin
set sample_inputs [get_ports {smp_* err_ready}]
set_input_delay -clock clk_a -max 3.75 $sample_inputs
set_input_delay -clock clk_a -min 0.5 $sample_inputs

# Error stream and difference select
set stream_outputs [get_ports {err_data* err_valid dif_sel*}]
set_output_delay -clock clk_a -max 2.9 $stream_outputs
set_output_delay -clock clk_a -min 0.0 $stream_outputs

# Register port
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay -clock clk_reg -max 10.0 $register_inputs
set_input_delay -clock clk_reg -min 0.0 $register_inputs
set_output_delay -clock clk_reg -max 10.0 $register_outputs
set_output_delay -clock clk_reg -min 0.0 $register_outputs

# Configuration, status and access handshakes cross between clk_reg and the core, and the
# rate select reaches both sides of the clock switch, as held levels through two-flop
# synchronizers. Each crossing is bounded to one period of the capturing clock.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_reg] -to [get_clocks clk_a]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_reg] -to [get_clocks clk_b]
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks {clk_a clk_b}] -to [get_clocks clk_reg]
# Synchronized crossings have no hold requirement between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks {clk_a clk_b}]
set_false_path -hold -from [get_clocks {clk_a clk_b}] -to [get_clocks clk_reg]

# Resets assert asynchronously and are released through synchronizers. We bound each pin to
# its synchronizers to one clk_a period so that assertion reaches them in one cycle.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports {rst_core_n rst_reg_n}]

# The running side of the clock switch takes the core's permit through its own falling-edge
# synchronizer, which must be there for the other rate. Here permit comes from the same
# clock, so the timer checks half a cycle, but a late sample only moves the handover by one
# edge, which the switch's own test shows at every phase. We give it the whole cycle.
set_max_delay 8.333 -from [get_cells u_sequencer.permit*] -to [get_cells u_clock_switch.u_side_a.u_sync.first*]

