# Repair at both corners, and hold in shift

# Timing with the trees, by the constraints as sign-off reads them
set ::clock_tree_built 1
read_sdc constraints/common.sdc
read_sdc constraints/rate_a.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "clock tree cells: [expr { [llength [$block getInsts]] - $cells_before }] added"

# Repair at both corners. Hold is repaired with 0.1 ns in hand against the wires to come.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1

# Hold in shift. The scan inputs reach the first flop of each chain with no delay after the
# tester's clock at its pin, and the tree puts 3 ns behind that pin, so these paths get
# delay of their own. The functional mode's case analysis on the scan ports is lifted for
# this and set again after. The ready input is left to the ECO stage, which delays it at its
# pin, since repair here padded its fan-out endpoint by endpoint and cost rate_a 0.4 ns of
# setup there.
unset_case_analysis [get_ports { clk_scan scan_in* }]
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set_false_path -hold -from [get_ports err_ready]
repair_timing -hold -hold_margin 0.1
unset_path_exceptions -hold -from [get_ports err_ready]

# The scan inputs then get a second pass with more in hand. Their first flops stand up to
# 0.9 mm from their pins, and with 0.1 ns at ss and ff six of them were 0.09 ns short at tt
# at sign-off (trial r5g), a corner that the flow does not load. Shift runs at 20 MHz, so
# the delay costs nothing.
set functional_inputs [get_ports -filter "direction == input" { smp_* err_ready reg_* }]
set_false_path -hold -from $functional_inputs
repair_timing -hold -hold_margin 0.25
unset_path_exceptions -hold -from $functional_inputs
unset_case_analysis [get_ports { clk_reg scan_mode scan_en }]
read_sdc constraints/common.sdc
read_sdc constraints/rate_a.sdc
set_propagated_clock [all_clocks]

detailed_placement
check_placement
estimate_parasitics -placement

