# Sembabule-MPT tracker, level mpt_top: the specification's limits.
kind = "block"
kit = "sky130hd"

# ceiling: twice the planned 90,000 cells
cells = 180000

[limits]
ir_drop_pct = 3.0

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 10.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# clocks by mode
[[timing.clock]]
name = ["clk_a"]
modes = ["rate_a", "rate_b", "shift"]
period_ns = 8.333

[[timing.clock]]
name = ["clk_b"]
modes = ["rate_a", "rate_b", "shift"]
period_ns = 10.0

[[timing.clock]]
name = ["clk_reg"]
modes = ["rate_a", "rate_b"]
period_ns = 20.0

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 50.0

[[timing.clock]]
name = ["*"]
modes = ["rate_a"]
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["rate_b"]
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
uncertainty_ns = [0.05, 1.0]

# sample input and stream ready, against the active sample clock at its pin
[[timing.port]]
name = ["smp_*", "err_ready"]
modes = ["rate_a"]
input_ns = [0.5, 3.75]
against = "pin"

[[timing.port]]
name = ["smp_*", "err_ready"]
modes = ["rate_b"]
input_ns = [0.5, 4.5]
against = "pin"

# error stream and difference select
[[timing.port]]
name = ["err_data*", "err_valid", "dif_sel*"]
modes = ["rate_a"]
output_ns = [0.0, 2.9]
against = "pin"

[[timing.port]]
name = ["err_data*", "err_valid", "dif_sel*"]
modes = ["rate_b"]
output_ns = [0.0, 3.5]
against = "pin"

# register port on clk_reg
[[timing.port]]
name = ["reg_*"]
modes = ["rate_a", "rate_b"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# scan shift: every timed port against clk_scan
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# neighbouring logic of the receiver chip
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# throughput and latency from the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_error_latency_cycles"
max = 400

# outline at RTL freeze: 55% utilization of the frozen synthesis (778,407 um2 of cells and
# 2,669,976 um2 of memories), 1.5:1 wide east-west, with the pin margin
[[goal]]
figure = "die_area_um2"
max = 6380000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.47
max = 1.53
