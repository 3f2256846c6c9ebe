# ECO on the routed database: the last setup, hold and slew violations, in two rounds. The
# first starts from the routed database, the second from the first's, each with the open
# antenna checker's findings on the DEF before it. Rerouting in the first round left a
# net 0.5 ns short of setup at ss and a memory input over the antenna limit of the open
# checker, which the layout tool's own checker passed (trial t8j and the first sign-off
# of commit 340c64e).
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set first [expr { $from eq "route" }]
read_db $::env(STAGE_DIR)/$from.odb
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
  read_spef -corner $corner $::env(STAGE_DIR)/${from}_$corner.spef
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

# Read data that routing left too fast gets its delay cell, and each memory's tail is sized
# on the extracted wires, with 0.02 ns in hand, to the shortest one that serves, then longer
# only where still short. The second round only lengthens tails that are still short. The
# new cells and the heads count as changed below, and their new nets have no parasitics
# until they are routed. Moving the balance's delay cells and lifting early leaves here, on
# wires that the ECO only estimates, raised sinks past the window's top and left output and
# read paths short of setup in every trial (u7 to u20). Fitting each delay cell again on the
# routed wires did the same, since this ECO's own repair and routing then moved the sinks
# again (trial a6), so the tree is left as built.
global_route -start_incremental
source flow/memory_delays.tcl
set heads {}
foreach inst [$block getInsts] {
  if { [regexp {_clk[01]_delay$} [$inst getName]] } {
    lappend heads $inst
    dict set rung [$inst getName] [tail_rung $inst]
  }
}
if { $first } {
  delay_read_data 0.1
  set tail_cells [size_tails $heads 0.02 1]
  set tail_cells [concat $tail_cells [size_tails $heads 0.02 1] [size_tails $heads 0.02 0]]
} else {
  set tail_cells [size_tails $heads 0.02 0]
}
puts "ECO: [llength $tail_cells] heads and cells in new memory tails"

# Antenna repair for the nets that the open checker finds on the routed DEF. The report names
# every gate pin of such a net, and only the pins with a VIOLATED line break a rule. A cell's
# input gets a diode beside it. A memory's input gets a buffer of its own beside it, so that
# the wire into the memory is short and the long wire ends on a cell's input, whose diodes
# and driver the checker counts: at a memory's pin it counts none. With a diode beside the
# net's first pin, and then beside the memory's pin, u_tap1's din0[28] stayed at 2380 against
# 400 through all three rounds (the first sign-off of commit 19a1053, and trial w1), behind a
# met4 wire of 87 um from a driver 270 um away. The new cells' nets are routed again.
set diodes {}
set antenna_buffers {}
set net NULL
set pin NULL
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(STAGE_DIR)/${from}_antennas.rpt]
foreach line [split [read $report] "\n"] {
  if { [regexp {^Net: (\S+)} $line -> net_name] } {
    set net [$block findNet $net_name]
    set pin NULL
  }
  if { [regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name] } { set pin [list $inst_name $pin_name] }
  if { [string match *VIOLATED* $line] && $net ne "NULL" && $pin ne "NULL" } {
    lassign $pin inst_name pin_name
    set pin NULL
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm $pin_name] getBBox]
    set y [$box yMin]
    if { [[$inst getMaster] isBlock] } {
      set edge [$inst getBBox]
      set y [expr { $y - [$edge yMin] < [$edge yMax] - $y ? [$edge yMin] - 4 * $dbu : [$edge yMax] + $dbu }]
      set name [string map {[ _ ] _ . _} ${inst_name}_${pin_name}]_${to}_antenna
      lappend antenna_buffers [insert_buffer -load_pins [get_pins $inst_name/$pin_name] \
        -buffer_cell sky130_fd_sc_hd__buf_2 -buffer_name $name -net_name $name \
        -location [list [expr { [$box xMin] / double($dbu) }] [expr { $y / double($dbu) }]]]
      continue
    }
    set diode [odb::dbInst_create $block $diode_master "[regsub -all {[][]} [$net getName] _]_${to}_antenna[llength $diodes]"]
    [$diode findITerm DIODE] connect $net
    $diode setLocation [$box xMin] $y
    $diode setPlacementStatus PLACED
    lappend diodes $diode
  }
}
close $report
puts "ECO: [llength $antenna_buffers] antenna buffers at memory inputs"
puts "ECO: [llength $diodes] antenna diodes"

# Repair, with setup 0.1 ns in hand as in the routing stage, and the scan ports' nets freed
# of their case analysis as in the clock tree stage. Held so, the wire from scan_in[12] to
# its chain's first flop kept a 1.19 ns edge at sign-off (trial r5g). The cells that stand
# as they were are locked, so that legalization moves only new and resized ones. Slew is
# repaired with 10% in hand: in route-7's first sign-off the scan_mode net into the clock
# gates' SCE pins read 0.774 ns against 0.75 at ss, where the flow's own extraction saw no
# pin over the limit.
unset_case_analysis [get_ports { scan_en scan_mode scan_in* }]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports { scan_en scan_mode scan_in* }]
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05

# Hold in shift at the input ports. Shift times every input from 0 ns after clk_scan at its
# pin, 0.5 ns less than the functional modes, and the repairs above see rate_a alone, so
# they can leave such a path short at the fast corner. Each short path gets a delay cell
# in front of the pin nearest its endpoint whose setup slack in rate_a at the slow corner
# leaves room for the cell, and the cell drives that pin alone. At the stream's head
# registers the data pin itself had 0.17 ns of room and the select pin behind it 1.37 ns
# (route-5). Delay cells at the ports drove their whole fan-out, which broke the slew limit
# at smp_valid, and hold repair in shift itself put 2 to 4 ns of delay cells on the ready
# input's fan-out. Sign-off read these paths up to 0.075 ns worse than the flow, hence the
# margin of 0.15 ns. Each cell goes in before the next path is looked at, so that paths
# which share a pin see the cells already added, and the slow delays in the table are the
# routed cells' delays rounded up (trial t6e).
proc use_mode { mode } {
  if { $mode eq "shift" } {
    unset_case_analysis [get_ports { clk_scan scan_in* }]
  } else {
    unset_case_analysis [get_ports { clk_reg scan_mode scan_en }]
    read_sdc constraints/common.sdc
  }
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}

set shift_delays { sky130_fd_sc_hd__clkbuf_1 0.065 0.25 sky130_fd_sc_hd__clkdlybuf4s15_1 0.11 0.50
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.15 0.75 sky130_fd_sc_hd__clkdlybuf4s50_1 0.23 1.05 }
set delayed {}
for { set round 0 } { $round < 4 } { incr round } {
  use_mode shift
  set short_paths {}
  foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.15] {
    if { [get_ports -quiet [get_full_name [$end startpoint]]] eq "" } { continue }
    set pins {}
    foreach pin [[$end path] pins] {
      set name [get_full_name $pin]
      if { [get_property $pin direction] eq "input" && [get_ports -quiet $name] eq "" } {
        lappend pins $name
      }
    }
    lappend short_paths [list [get_full_name [$end endpoint]] [expr { 0.15 - [$end slack] * 1e9 }] $pins]
  }
  if { [llength $short_paths] == 0 } { break }

  use_mode rate_a
  set chosen {}
  foreach entry $short_paths {
    lassign $entry end short pins
    set best ""
    set best_room -1.0
    foreach pin $pins {
      set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -corner slow -sort_by_slack] 0]
      set room [expr { $path eq "" ? 2.0 : [$path slack] * 1e9 - 0.1 }]
      if { $room > $best_room } {
        set best $pin
        set best_room $room
      }
      set master ""
      foreach { candidate fast slow } $shift_delays {
        if { $master eq "" && $fast >= $short && $slow <= $room } { set master $candidate }
      }
      if { $master ne "" } { break }
    }

    # With no pin that has room for the whole delay, the pin with the most room gets the
    # largest cell that fits, and the next round looks again.
    if { $master eq "" } {
      set pin $best
      foreach { candidate fast slow } $shift_delays {
        if { $slow <= $best_room } { set master $candidate }
      }
    }
    if { $master eq "" } {
      puts [format "ECO: %s short by %.3f ns in shift, no room in rate_a" $end $short]
      continue
    }
    if { [dict exists $chosen $pin] } { continue }
    dict set chosen $pin $master
    lappend delayed [insert_buffer -load_pins [get_pins $pin] -buffer_cell $master \
      -buffer_name ${to}_shift_delay_[llength $delayed] -net_name ${to}_shift_delay_[llength $delayed]_net]
    puts [format "ECO: %s short by %.3f ns in shift, %s at %s" $end $short $master $pin]
  }
  puts "ECO: round $round, [dict size $chosen] shift delay cells"
}
if { [llength $delayed] > 0 } { set_dont_touch $delayed }
use_mode rate_a

# The shift delays take setup slack in rate_a that the repair above has already spent. Their
# table rates a clkdlybuf4s15_1 at 0.5 ns, and behind a weak gate one took 0.7, which left the
# stream's head registers up to 0.48 ns short (trials u14 and u18). Setup is repaired once
# more around them, with the delays themselves kept.
repair_timing -setup -setup_margin 0.05


# Only the cells locked here are unlocked after legalization. The taps come fixed from the
# floorplan, and unlocked by the first round, the second round's repairs moved 147 of them,
# which left 646 cells too far from a tap at sign-off (trial t8k's first sign-off).
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
    && [lsearch -exact $tail_cells $inst] < 0 } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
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
  detailed_route -output_drc $::env(STAGE_DIR)/${to}_drc.rpt -verbose 1
}

# Decaps and fill again
source flow/fill.tcl

# Final timing and checks
source flow/extract.tcl
extract_corners $::env(STAGE_DIR)/$to
puts "timing after the ECO"
foreach corner { slow fast } {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    -fields { slew cap fanout } -digits 3 > $::env(STAGE_DIR)/${to}_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 3 \
    > $::env(STAGE_DIR)/${to}_hold_$corner.rpt
  puts [corner_slack $corner max]
  puts [corner_slack $corner min]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/${to}_drv.rpt
check_antennas -report_file $::env(STAGE_DIR)/${to}_antenna.rpt
detailed_route -check_only -output_drc $::env(STAGE_DIR)/${to}_drc_final.rpt
report_design_area

write_db $::env(STAGE_DIR)/${to}.odb
write_def $::env(STAGE_DIR)/${to}.def
