# Placement, timing-driven on rate A, then a timing check at the slow corner
read_db $::env(STAGE_DIR)/scan.odb
source flow/views.tcl
read_sdc constraints/common.sdc
read_sdc constraints/rate_a.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Signals on met1 to met4, the grid alone on met5
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

# A tie cell beside some cells breaks npc.2, so it keeps one site clear on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# A first placement orders the scan chains by location. The chains' wires then take part in
# the timing-driven placement that follows.
global_placement -skip_io -density 0.60
source flow/stitch.tcl
global_placement -timing_driven -density 0.60

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Slow corner with ideal clocks; derates and uncertainties come with the constraints
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(STAGE_DIR)/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(STAGE_DIR)/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/place_drv.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
puts "setup endpoints that fail: [sta::endpoint_violation_count max]"
report_worst_slack -min -digits 3
report_design_area

write_db $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/place.def
