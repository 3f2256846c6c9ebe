# Global and detailed routing, antenna repair, decaps and fill
read_db $::env(STAGE_DIR)/cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/common.sdc
read_sdc constraints/rate_a.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set_routing_layers -signal met1-met4 -clock met3-met4
source flow/pin_access.tcl
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if { [info exists ::env(LAYOUT_SETTINGS)] } { source $::env(LAYOUT_SETTINGS) }
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

proc corner_slack { corner delay } {
  set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach end $ends { set total [expr { $total + [$end slack] * 1e9 }] }
  set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  return [format "%s %s: worst %.3f ns, total %.3f ns, %d ends failing" $corner $delay \
    [expr { [$worst slack] * 1e9 }] $total [llength $ends]]
}

# The clock nets keep the default rule. At twice the spacing on met3 and met4, the router
# took tree nets near the middle of the die down to met1 for up to 445 um, where the 40
# trunks leave together: in route-9 two such nets rose from 0.44 to 1.19 kohm and seven
# inputs at their ends read 0.91 ns edges at ss against a limit of 0.75. Trials with the
# spine alone (v3) and with the spine and the trunks (v4) at twice the spacing read the
# worst trunk's ends at 0.798 and 0.763 ns, against 0.773 ns with the default rule (v1).

# Global routing on the full capacity of every layer. Any share held back for detailed
# routing, 5% on met1 and met2 included, left overflow at the west mouth of the lowest
# channel of column 4, where the buses of the bin table and the accumulators leave.
# Detailed routing closes the layout without that reserve.
global_route -congestion_report_file $::env(STAGE_DIR)/route_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "timing at global route"
foreach corner { slow fast } {
  puts [corner_slack $corner max]
  puts [corner_slack $corner min]
}

# Repair on the global routes, with setup 0.1 ns in hand against the routed wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/route_congestion_repaired.rpt

estimate_parasitics -global_routing
puts "timing at global route, repaired"
foreach corner { slow fast } {
  puts [corner_slack $corner max]
  puts [corner_slack $corner min]
}

# Antennas. The memory's run-time LEF gives its inputs a gate area, so nets into it count too.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

# The repair puts its diodes and loads beside the pins without the tie cells' padding (five
# loads abutted a tie cell), so they are legalized again.
detailed_placement
check_placement

# Decaps and fill go in before detailed routing, so that the router sees them. Decaps added
# after it can break the spacing to its wires.
source flow/fill.tcl

detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1

# Timing on the extracted wires
set_propagated_clock [all_clocks]
source flow/extract.tcl
extract_corners $::env(STAGE_DIR)/route
puts "timing on the routed wires"
foreach corner { slow fast } {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    -fields { slew cap fanout } -digits 3 > $::env(STAGE_DIR)/route_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 3 \
    > $::env(STAGE_DIR)/route_hold_$corner.rpt
  puts [corner_slack $corner max]
  puts [corner_slack $corner min]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/route_drv.rpt
check_antennas -report_file $::env(STAGE_DIR)/route_antenna.rpt
report_design_area
puts "cells added in this stage, fill and decaps included: [expr { [llength [$block getInsts]] - $cells_before }]"

write_db $::env(STAGE_DIR)/route.odb
write_def $::env(STAGE_DIR)/route.def
