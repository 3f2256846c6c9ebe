# Clock trees of clk_core and clk_reg, then repair at the slow and the fast corner
read_db $::env(STAGE_DIR)/place.odb
source flow/corners.tcl
read_sdc constraints/common.sdc
read_sdc constraints/rate_a.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if { [info exists ::env(LAYOUT_SETTINGS)] } { source $::env(LAYOUT_SETTINGS) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cells_before [llength [$block getInsts]]


# Steps of the stage
source flow/cts_ports.tcl
source flow/cts_gates.tcl
source flow/cts_tree.tcl
source flow/cts_balance.tcl

# Memory delays, at the slow and the fast corner. With 0.03 ns in hand here, two memories
# came 0.009 and 0.001 ns short at the fast corner once routed (trial r5c), so 0.06 is kept.
source flow/memory_delays.tcl
estimate_parasitics -placement
delay_read_data 0.1
foreach head $memory_heads { dict set rung [$head getName] 0 }
for { set round 0 } { $round < 3 } { incr round } {
  estimate_parasitics -placement
  set cells [size_tails $memory_heads 0.06 [expr { $round < 2 }]]
  puts "memory delay round $round: [llength $cells] heads and cells in new tails"
}
global_connect
detailed_placement


# clk_reg tree from its scan mux
set reg_root [[[$block findInst u_reg_clock_mux.u_cell] findITerm X] getNet]
clock_tree_synthesis -clk_nets [$reg_root getName] -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list { sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 } \
  {*}$::env(TREE_OPTIONS)

source flow/cts_repair.tcl
source flow/cts_outputs.tcl

# Reports at each corner
proc corner_slack { corner delay } {
  set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach end $ends { set total [expr { $total + [$end slack] * 1e9 }] }
  set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  return [format "%s %s: worst %.3f ns, total %.3f ns, %d ends failing" $corner $delay \
    [expr { [$worst slack] * 1e9 }] $total [llength $ends]]
}
foreach corner { slow fast } {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    -fields { slew cap fanout } -digits 3 > $::env(STAGE_DIR)/cts_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $::env(STAGE_DIR)/cts_hold_$corner.rpt
  puts [corner_slack $corner max]
  puts [corner_slack $corner min]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/cts_drv.rpt
report_clock_latency -digits 3 > $::env(STAGE_DIR)/cts_latency.rpt
report_design_area
puts "cells added in this stage: [expr { [llength [$block getInsts]] - $cells_before }]"

write_db $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def

