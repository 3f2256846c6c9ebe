# ECO on the routed database: the last setup, hold and slew violations
read_db $::env(STAGE_DIR)/route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/common.sdc
read_sdc constraints/rate_a.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}
if { [info exists ::env(LAYOUT_SETTINGS)] } { source $::env(LAYOUT_SETTINGS) }
set block [ord::get_db_block]

proc corner_slack { corner delay } {
  set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach end $ends { set total [expr { $total + [$end slack] * 1e9 }] }
  set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  return [format "%s %s: worst %.3f ns, total %.3f ns, %d ends failing" $corner $delay \
    [expr { [$worst slack] * 1e9 }] $total [llength $ends]]
}

# Timing on the routed wires
foreach corner { slow fast } {
  read_spef -corner $corner $::env(STAGE_DIR)/route_$corner.spef
}
puts "timing before the ECO"
foreach corner { slow fast } {
  puts [corner_slack $corner max]
  puts [corner_slack $corner min]
}

# Decaps and fill make room for the cells that the repair adds or enlarges.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
foreach inst [$block getInsts] {
  if { [string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]] } { odb::dbInst_destroy $inst }
}

# Memory delays on the extracted wires, with 0.03 ns in hand. The tails' new cells count as
# changed below, and their short nets have no parasitics until they are routed.
global_route -start_incremental
source flow/memory_delays.tcl
set heads {}
foreach inst [$block getInsts] {
  if { [regexp {_clk[01]_delay$} [$inst getName]] } {
    lappend heads $inst
    dict set rung [$inst getName] [tail_rung $inst]
  }
}
set tail_cells {}
for { set round 0 } { $round < 2 } { incr round } {
  set tail_cells [concat $tail_cells [lengthen_tails $heads 0.03]]
}
puts "ECO: [llength $tail_cells] cells in longer memory tails"

# Antenna diodes for the nets that the open checker finds on the routed DEF. Each gets a diode
# beside the pin that it names, and is routed again.
set diodes {}
set net NULL
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set report [open $::env(STAGE_DIR)/route_antennas.rpt]
foreach line [split [read $report] "\n"] {
  if { [regexp {^Net: (\S+)} $line -> net_name] } { set net [$block findNet $net_name] }
  if { [regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name] && $net ne "NULL" } {
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm $pin_name] getBBox]
    set y [$box yMin]
    if { [[$inst getMaster] isBlock] } {
      set edge [$inst getBBox]
      set y [expr { $y - [$edge yMin] < [$edge yMax] - $y ? [$edge yMin] - 4 * [$block getDbUnitsPerMicron] : [$edge yMax] + [$block getDbUnitsPerMicron] }]
    }
    set diode [odb::dbInst_create $block $diode_master "[$net getName]_antenna[llength $diodes]"]
    [$diode findITerm DIODE] connect $net
    $diode setLocation [$box xMin] $y
    $diode setPlacementStatus PLACED
    lappend diodes $diode
    set net NULL
  }
}
close $report
puts "ECO: [llength $diodes] antenna diodes"

# Repair, with setup 0.1 ns in hand as in the routing stage, and the scan ports' nets freed
# of their case analysis as in the clock tree stage. Held so, the wire from scan_in[12] to
# its chain's first flop kept a 1.19 ns edge at sign-off (trial r5g). The cells that stand
# as they were are locked, so that legalization moves only new and resized ones.
unset_case_analysis [get_ports { scan_en scan_mode scan_in* }]
repair_design
set_case_analysis 0 [get_ports { scan_en scan_mode scan_in* }]
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05

# Hold in shift at the sample and ready inputs. Shift times every input from 0 ns after
# clk_scan at its pin, 0.5 ns less than the functional modes, and the repairs above see
# rate_a alone, so they can leave such a path short at the fast corner. A port that is short
# gets one delay cell behind the first cell on its pin, kept from later repairs, where its
# setup slack in rate_a at the slow corner leaves room for it. Hold repair in shift
# itself put 2 to 4 ns of delay cells on the ready input's fan-out and cost rate_a 1.5 ns of
# setup at the slow corner.
set port_delays { sky130_fd_sc_hd__clkdlybuf4s15_1 0.11 0.44 sky130_fd_sc_hd__clkdlybuf4s25_1 0.15 0.58
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.23 0.91 }
set setup_slack {}
foreach port [get_ports { smp_* err_ready }] {
  set path [lindex [find_timing_paths -from $port -path_delay max -corner slow -sort_by_slack] 0]
  dict set setup_slack [get_name $port] [expr { $path eq "" ? 1.0 : [$path slack] * 1e9 }]
}
set end_slack {}
foreach end [get_fanout -from [get_ports err_ready] -endpoints_only] {
  set path [lindex [find_timing_paths -to $end -path_delay max -corner slow -sort_by_slack] 0]
  lappend end_slack [list $end [expr { $path eq "" ? 1.0 : [$path slack] * 1e9 }]]
}
unset_case_analysis [get_ports { clk_scan scan_in* }]
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set delayed {}
foreach port [get_ports { smp_* err_ready }] {
  set path [lindex [find_timing_paths -from $port -path_delay min -corner fast -sort_by_slack] 0]
  if { $path eq "" } { continue }
  set short [expr { 0.05 - [$path slack] * 1e9 }]
  if { $short <= 0.0 } { continue }
  set master ""
  set room [expr { [dict get $setup_slack [get_name $port]] - 0.1 }]
  foreach { candidate delay slow } $port_delays {
    if { $master eq "" && $delay >= $short && $slow <= $room } { set master $candidate }
  }
  foreach { candidate delay slow } $port_delays {
    if { $master eq "" && $slow <= $room } { set largest $candidate }
  }
  if { $master eq "" && [info exists largest] } { set master $largest }
  unset -nocomplain largest
  if { $master eq "" } {
    puts [format "ECO: %s short by %.3f ns in shift, no room in rate_a" [get_name $port] $short]
    continue
  }
  set output [get_nets -of_objects $port]
  set loads [get_pins -of_objects $output -filter "direction == input"]
  if { [llength $loads] == 1 } {
    set output [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]]
  }
  set sinks [get_pins -of_objects $output -filter "direction == input"]
  lappend delayed [insert_buffer -load_pins $sinks -buffer_cell $master -buffer_name [get_name $port]_shift_delay \
    -net_name [get_name $port]_shift_delay_net]
  puts [format "ECO: %s short by %.3f ns in shift, %s added" [get_name $port] $short $master]
}

# Where a port has no room as a whole, each of its fan-out's endpoints that is short in
# shift gets a delay cell in front of it, where that endpoint's own setup slack in rate_a
# leaves room. The ready input's worst path in rate_a already carries the functional
# modes' hold delays, so in one trial (r5e) the port had 0.29 ns of room for the 0.21 ns
# at ff that shift needs, while most of its endpoints had more. One endpoint short by
# 0.062 ns had no room for the smallest delay cell, so a plain clkbuf_1 comes first here.
# At a port it drives the whole fan-out, and there it gave smp_valid a 0.79 ns edge and
# the sample inputs too little delay at sign-off (trial r5g), so the ports keep the list.
set end_delays [concat { sky130_fd_sc_hd__clkbuf_1 0.065 0.20 } $port_delays]
set index 0
foreach entry $end_slack {
  lassign $entry end slack
  set path [lindex [find_timing_paths -to $end -path_delay min -corner fast -sort_by_slack] 0]
  if { $path eq "" } { continue }
  set short [expr { 0.05 - [$path slack] * 1e9 }]
  if { $short <= 0.0 } { continue }
  set room [expr { $slack - 0.1 }]
  set master ""
  foreach { candidate delay slow } $end_delays {
    if { $master eq "" && $delay >= $short && $slow <= $room } { set master $candidate }
  }
  if { $master eq "" } {
    puts [format "ECO: %s short by %.3f ns in shift, no room in rate_a" [get_full_name $end] $short]
    continue
  }
  incr index
  lappend delayed [insert_buffer -load_pins $end -buffer_cell $master -buffer_name shift_delay_$index \
    -net_name shift_delay_${index}_net]
  puts [format "ECO: %s short by %.3f ns in shift, %s added" [get_full_name $end] $short $master]
}
if { [llength $delayed] > 0 } { set_dont_touch $delayed }
unset_case_analysis [get_ports { clk_reg scan_mode scan_en }]
read_sdc constraints/common.sdc
read_sdc constraints/rate_a.sdc
set_propagated_clock [all_clocks]

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
    && [lsearch -exact $tail_cells $inst] < 0 } {
    if { [$inst getPlacementStatus] eq "PLACED" } { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } { $inst setPlacementStatus PLACED }
}
puts "ECO: [llength $changed] cells new or resized"

# Nets whose pins changed or moved lose their wires and are routed again.
set touched {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" && ![$net isSpecial] } { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "ECO: [dict size $touched] nets routed again"
if { [dict size $touched] > 0 } {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  detailed_route -output_drc $::env(STAGE_DIR)/eco_drc.rpt -verbose 1
}

# Decaps and fill again
source flow/fill.tcl

# Final timing and checks
source flow/extract.tcl
extract_corners $::env(STAGE_DIR)/eco
puts "timing after the ECO"
foreach corner { slow fast } {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    -fields { slew cap fanout } -digits 3 > $::env(STAGE_DIR)/eco_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 3 \
    > $::env(STAGE_DIR)/eco_hold_$corner.rpt
  puts [corner_slack $corner max]
  puts [corner_slack $corner min]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/eco_drv.rpt
check_antennas -report_file $::env(STAGE_DIR)/eco_antenna.rpt
detailed_route -check_only -output_drc $::env(STAGE_DIR)/eco_drc_final.rpt
report_design_area

write_db $::env(STAGE_DIR)/eco.odb
write_def $::env(STAGE_DIR)/eco.def
