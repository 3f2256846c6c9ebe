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

# and2_0 breaks npc.2 beside o21ai, buffers and decaps (every marker of the first sign-offs),
# so the repairs from here on leave it out and the placed ones take and2_1, of the same size.
set and2 [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0" } { $inst swapMaster $and2 }
}

proc is_buffer { inst } {
  return [regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

# Port buffers: every port gets a buffer of its own beside its pin, kept from removal by
# later repairs, which drop those of ports held by case analysis. A buffer that placement's
# repair already put there becomes the port buffer, since a later repair moved rst_reg_n's
# reset flop onto the port net beside such a buffer. The sample clocks go
# straight to the switch's gates, with a buffer for the switch's flops beside them, and the
# other clock pins get clock buffers.
set clock_ports { clk_reg clk_scan }
set port_buffers {}
set kept_buffers {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } { continue }
  if { [$port getName] in { clk_a clk_b } } { continue }
  set name [$port getName]
  set box [$port getBBox]
  set x [expr { min(max([$box xMin], [$core xMin] + 2 * $dbu), [$core xMax] - 12 * $dbu) / double($dbu) }]
  set y [expr { min(max([$box yMin], [$core yMin] + 2 * $dbu), [$core yMax] - 4 * $dbu) / double($dbu) }]
  if { [$port getIoType] eq "INPUT" } {
    set loads [$net getITerms]
    set existing [expr { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] ? [[lindex $loads 0] getInst] : "" }]
  } else {
    set driver [$net getFirstOutput]
    set existing [expr { $driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [$net getITerms]] == 1 ? [$driver getInst] : "" }]
  }
  set cell [expr { $name in $clock_ports ? "sky130_fd_sc_hd__clkbuf_4" : "sky130_fd_sc_hd__buf_4" }]
  if { $existing ne "" } {
    $existing swapMaster [[ord::get_db] findMaster $cell]
    lappend kept_buffers [$existing getName]
    continue
  }
  lappend port_buffers [insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell $cell \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net]
}
set_dont_touch $port_buffers
set_dont_touch [get_cells $kept_buffers]

# The clock switch's own flops get a buffer of their own on each clock pin, and so do those
# behind its inverters, so that every clock net of the switch is buffered and the switch's
# gates see the pins alone.
foreach side { a b } {
  set gate [$block findInst u_clock_switch.u_gate_$side.u_cell]
  set net [[$gate findITerm CLK] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if { ![$term isInputSignal] || [$term getInst] eq $gate } { continue }
    lappend loads [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  }
  set buffer [insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
    -buffer_name switch_clock_$side -net_name switch_clock_${side}_net]
  set branch [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
  foreach term [$branch getITerms] {
    set inst [$term getInst]
    if { ![regexp {__(clk)?inv_} [[$inst getMaster] getName]] } { continue }
    insert_buffer -net [get_nets -of_objects [get_pins [$inst getName]/Y]] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
      -buffer_name switch_clock_${side}_inverted -net_name switch_clock_${side}_inverted_net
  }
}

# The registers behind the west outputs (dif_sel) move beside their pins. Placement leaves
# them with the sequencer near the middle of the die, and from there the output budget of
# rate A is missed. Their inputs have a whole cycle.
foreach port [get_ports -filter "direction == output" dif_sel*] {
  set bterm [$block findBTerm [get_name $port]]
  set pin [$bterm getBBox]
  set net [$bterm getNet]
  while { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    $driver setLocation [expr { [$core xMin] + 4 * $dbu }] [$pin yMin]
    if { ![regexp {__(clk)?(buf|inv)_} [[$driver getMaster] getName]] } { break }
    foreach term [$driver getITerms] {
      if { [$term isInputSignal] } { set net [$term getNet] }
    }
  }
}

# The registers behind the stream's outputs take the strongest size of their kind, since
# their clock-to-output time counts against the output budget of rate A.
foreach port [get_ports -filter "direction == output" { err_data* err_valid }] {
  set net [[$block findBTerm [get_name $port]] getNet]
  while { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if { [[$driver getMaster] isSequential] } {
      set strongest [[ord::get_db] findMaster [regsub {_[0-9]+$} $master _4]]
      if { $strongest ne "NULL" && $strongest ne [$driver getMaster] } { $driver swapMaster $strongest }
      break
    }
    if { ![regexp {__(clk)?(buf|inv)_} $master] } { break }
    set net [[$driver findITerm A] getNet]
  }
}

# Clock gates at the leaves. A unit's gate drives up to 6,000 registers spread over a
# millimetre, and a tree behind it misses the insertion budget. Each gate is copied so that
# every copy drives one compact group of its registers, and the tree reaches the copies in
# place of leaf buffers.
# Groups of ten within 50 um keep the clock pins' slew at typical within 150 ps. Twelve
# within 60 um gave up to 159 ps at the stream's registers.
set group_size 10
set group_span [expr { 50 * $dbu }]
proc split_group { sinks size span } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= $size && max($width, $height) <= $span } { return [list $sinks] }
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_group [lrange $sorted 0 [expr { $half - 1 }]] $size $span] \
    [split_group [lrange $sorted $half end] $size $span]]
}

set root_net [[[$block findInst u_core_clock_mux.u_cell] findITerm X] getNet]
set gates {}
foreach term [$root_net getITerms] {
  if { [string match *dlclkp* [[[$term getInst] getMaster] getName]] } { lappend gates [$term getInst] }
}
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks [lmap term [$output getITerms] {
    if { [$term isOutputSignal] } { continue }
    set box [[$term getInst] getBBox]
    list $term [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }]
  set index 0
  foreach group [split_group $sinks $group_size $group_span] {
    if { $index == 0 } {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$index"]
      foreach pin { CLK GATE SCE } {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_leaf$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set term [lindex $sink 0]
        $term disconnect
        $term connect $net
      }
      incr copies
    }
    set xs [lmap sink $group { lindex $sink 1 }]
    set ys [lmap sink $group { lindex $sink 2 }]
    $copy setLocation [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
      [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    $copy setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "clock gates: [llength $gates] copied to [expr { [llength $gates] + $copies }]"
detailed_placement

# Scan enable and scan mode trees. The functional modes hold both by case analysis, and
# repair leaves the nets of such a port unbuffered, so the case is lifted while the trees are
# built. Left so, scan_mode reached the clock muxes with 1.01 ns edges at sign-off.
unset_case_analysis [get_ports { scan_en scan_mode }]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports { scan_en scan_mode }]

# A cell of the tree, placed at x y (microns), driving the pins of a group, its input on parent.
# Its net takes another name than the cell, since a SPEF reader reads NAME:N as a pin of the
# cell NAME.
proc tree_cell { master name group parent x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach sink $group {
    set term [lindex $sink 0]
    $term disconnect
    $term connect $net
  }
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } {
      $term connect $net
    } elseif { [$term isInputSignal] } {
      $term connect $parent
      set input $term
    }
  }
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return [list $input [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]]
}

proc centre { group } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap sink $group { lindex $sink 1 }]
  set ys [lmap sink $group { lindex $sink 2 }]
  return [list [expr { [tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu }] \
    [expr { [tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu }]]
}

# Free registers of clk_core are grouped as the gates' registers are, behind leaf buffers.
# The balance below lines them up with the gate copies.
set free {}
set memory_pins {}
foreach term [$root_net getITerms] {
  if { [$term isOutputSignal] } { continue }
  set inst [$term getInst]
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    lappend memory_pins $term
  } elseif { ![string match *dlclkp* [[$inst getMaster] getName]] } {
    lappend free [list $term [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
set index 0
foreach group [split_group $free $group_size $group_span] {
  tree_cell sky130_fd_sc_hd__clkbuf_4 clk_core_leaf[incr index] $group $root_net {*}[centre $group]
}

# Memories are clocked after the registers that take their read data. Each clock pin gets a
# small buffer beside it at the level of the gate copies, and behind it a tail of inverter
# pairs sized further down.
set memory_heads {}
foreach term $memory_pins {
  set pin [$term getBBox]
  set macro [[$term getInst] getBBox]
  set y [expr { [$pin yMin] - [$macro yMin] < $dbu ? [$macro yMin] - 4 * $dbu : [$macro yMax] + $dbu }]
  set name "[[$term getInst] getName]_[[$term getMTerm] getName]_delay"
  tree_cell sky130_fd_sc_hd__clkbuf_2 $name [list [list $term 0 0]] $root_net \
    [expr { [$pin xMin] / double($dbu) }] [expr { $y / double($dbu) }]
  lappend memory_heads [$block findInst $name]
}

# H-tree from the middle of the die. The tree builder's own tree of clk_core, behind the gate
# copies too, came to 5.3 to 5.8 ns at the slow corner with 9 to 13 cells between the mux and
# a register, so clk_core gets a tree of six. Each node splits its box into quadrants and
# drives each quadrant that holds sinks from cells of its own at the node's centre, so that
# every way from the centre to a sink has the same length and the same number of cells. At
# the last level, leaf drivers stand among compact groups of at most twelve sinks. The spine
# and the second level are inverters, which drive long wires faster, and the other levels
# strong buffers. A cell at the middle drives at most four cells at the middle of its
# quadrant, and a cell there at most four leaf drivers. With eight, the long wires from the
# middle gave the second level 0.99 ns edges at sign-off, and their slow rising edge cost the
# memories' read paths 0.26 ns. Buffers in place of the two inverter levels kept the first level's edges within
# 0.75 ns, but clocked every sink 0.4 ns later and missed the output budget of rate A by up
# to 0.9 ns, so the inverters stay and that slew stands as a listed miss.
set tree_depth 2
set tree_masters { sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__buf_16 }
set tree_fans { 4 4 }
set leaf_drivers {}
proc h_tree { sinks x0 y0 x1 y1 depth name } {
  set cx [expr { ($x0 + $x1) / 2 }]
  set cy [expr { ($y0 + $y1) / 2 }]
  set quadrants { {} {} {} {} }
  foreach sink $sinks {
    set quadrant [expr { ([lindex $sink 1] >= $cx) + 2 * ([lindex $sink 2] >= $cy) }]
    lset quadrants $quadrant [concat [lindex $quadrants $quadrant] [list $sink]]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [lindex $::tree_masters $depth]
  set inputs {}
  foreach quadrant { 0 1 2 3 } box [list [list $x0 $y0 $cx $cy] [list $cx $y0 $x1 $cy] [list $x0 $cy $cx $y1] [list $cx $cy $x1 $y1]] {
    set members [lindex $quadrants $quadrant]
    if { [llength $members] == 0 } { continue }
    set part 0
    if { $depth == $::tree_depth } {
      set plain {}
      set heads {}
      foreach member $members {
        if { [regexp {_clk[01]_delay$} [[[lindex $member 0] getInst] getName]] } {
          lappend heads [list $member]
        } else {
          lappend plain $member
        }
      }
      set groups [expr { [llength $plain] > 0 ? [split_group $plain 12 [expr { 150 * $dbu }]] : {} }]
      foreach group [concat $groups $heads] {
        set input [tree_cell $master ${name}_${quadrant}_[incr part] $group $::root_net {*}[centre $group]]
        lappend ::leaf_drivers [[lindex $input 0] getInst]
        lappend inputs $input
      }
      continue
    }
    set children [h_tree $members {*}$box [expr { $depth + 1 }] ${name}_$quadrant]
    foreach group [split_group $children [lindex $::tree_fans $depth] [expr { 10000 * $dbu }]] {
      lappend inputs [tree_cell $master ${name}_${quadrant}_[incr part] $group $::root_net \
        [expr { $cx / double($dbu) }] [expr { $cy / double($dbu) }]]
    }
  }
  return $inputs
}

# Each memory's head takes its place in the tree by the registers that take its read data,
# so that the memory and those registers share the tree down to the last level. By the
# memory's own pin, a head came under another quadrant's branch, and the 5% of variation on
# the branches that the two did not share cost the read paths up to 0.37 ns at the slow
# corner. A head gets a leaf driver of its own among those registers, since its long wire on
# a shared leaf net clocked every register there 0.45 ns later.
set read_centres {}
foreach head $memory_heads {
  regexp {^(.*)_clk([01])_delay$} [$head getName] -> macro port
  set xs {}
  set ys {}
  foreach end [get_fanout -from [get_pins $macro/dout$port*] -endpoints_only] {
    set box [[$block findInst [get_full_name [get_cells -of_objects $end]]] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  if { [llength $xs] == 0 } { continue }
  dict set read_centres [$head getName] [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
    [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}
puts "memory heads placed in the tree by their read registers: [dict size $read_centres]"

set sinks [lmap term [$root_net getITerms] {
  if { [$term isOutputSignal] } { continue }
  set name [[$term getInst] getName]
  if { [dict exists $read_centres $name] } {
    list $term {*}[dict get $read_centres $name]
  } else {
    set box [[$term getInst] getBBox]
    list $term [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
}]
set top [h_tree $sinks [$core xMin] [$core yMin] [$core xMax] [$core yMax] 0 clk_core_tree]

# Spine from the scan mux to the middle of the die, in two halves, each for half of the
# cells there. One inverter for all of them gave 0.9 ns edges.
set mux [[$block findInst u_core_clock_mux.u_cell] getBBox]
set index 0
foreach group [split_group $top [expr { ([llength $top] + 1) / 2 }] [expr { 100000 * $dbu }]] {
  tree_cell sky130_fd_sc_hd__clkinv_16 clk_core_spine[incr index] $group $root_net \
    [expr { [$mux xMax] / double($dbu) + 2 }] [expr { [$mux yMin] / double($dbu) + 3 * $index }]
}
global_connect
detailed_placement
puts "clk_core tree: [llength $sinks] sinks under [llength $leaf_drivers] leaf drivers"

# Balance at the slow corner. Sparse parts of the die are reached sooner, so each leaf
# driver whose registers are clocked well ahead of the latest gets a delay cell in front,
# the slowest that does not overtake the latest. The memories' heads are left out, since
# their own tails clock them later.
set_propagated_clock [all_clocks]
set delays { sky130_fd_sc_hd__clkbuf_2 0.25 sky130_fd_sc_hd__clkdlybuf4s15_1 0.44
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.58 sky130_fd_sc_hd__clkdlybuf4s50_1 0.91 }
proc register_arrival { driver } {
  set latest ""
  foreach term [[[$driver findITerm X] getNet] getITerms] {
    set inst [$term getInst]
    if { ![$term isInputSignal] || [regexp {_clk[01]_delay$} [$inst getName]] } { continue }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] } {
        set time [get_property [get_pins "[$inst getName]/[[$output getMTerm] getName]"] arrival_max_rise]
        set latest [expr { $latest eq "" ? $time : max($latest, $time) }]
      }
    }
  }
  return $latest
}
for { set round 0 } { $round < 2 } { incr round } {
  estimate_parasitics -placement
  set times [lmap driver $leaf_drivers { register_arrival $driver }]
  set known [lsearch -all -inline -not -exact $times ""]
  set latest [tcl::mathfunc::max {*}$known]
  set added 0
  foreach driver $leaf_drivers time $times {
    if { $time eq "" } { continue }
    set cell ""
    foreach { master delay } $delays {
      if { $latest - $time > $delay } { set cell $master }
    }
    if { $cell eq "" } { continue }
    set input [lindex [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == input"] 0]
    insert_buffer -load_pins $input -buffer_cell $cell -buffer_name [$driver getName]_delay \
      -net_name [$driver getName]_delay_net
    incr added
  }
  puts [format "balance round %d: registers clocked %.3f to %.3f ns, %d delay cells added" $round \
    [tcl::mathfunc::min {*}$known] $latest $added]
}

# Then each gate copy or leaf buffer that is still well ahead gets a delay cell of its own.
estimate_parasitics -placement
set last_cells {}
foreach driver $leaf_drivers {
  foreach term [[[$driver findITerm X] getNet] getITerms] {
    set inst [$term getInst]
    if { [$term isInputSignal] && ![regexp {_clk[01]_delay$} [$inst getName]] } { lappend last_cells $inst }
  }
}
set times {}
foreach cell $last_cells {
  set output [get_pins -of_objects [get_cells [$cell getName]] -filter "direction == output"]
  lappend times [get_property $output arrival_max_rise]
}
set latest [tcl::mathfunc::max {*}$times]
set added 0
foreach cell $last_cells time $times {
  set master ""
  foreach { candidate delay } $delays {
    if { $latest - $time > $delay } { set master $candidate }
  }
  if { $master eq "" } { continue }
  set clock_pin [lindex [get_pins -of_objects [get_cells [$cell getName]] -filter "direction == input && (name == CLK || name == A)"] 0]
  insert_buffer -load_pins $clock_pin -buffer_cell $master -buffer_name [$cell getName]_delay \
    -net_name [$cell getName]_delay_net
  incr added
}
puts [format "balance of the last cells: %.3f to %.3f ns, %d delay cells added" \
  [tcl::mathfunc::min {*}$times] $latest $added]

# Memory delays, at the slow and the fast corner
source flow/memory_delays.tcl
foreach head $memory_heads { dict set rung [$head getName] 0 }
for { set round 0 } { $round < 3 } { incr round } {
  estimate_parasitics -placement
  set cells [lengthen_tails $memory_heads 0.03]
  puts "memory delay round $round: [llength $cells] cells in longer tails"
}
global_connect
detailed_placement

# clk_reg tree from its scan mux
set reg_root [[[$block findInst u_reg_clock_mux.u_cell] findITerm X] getNet]
clock_tree_synthesis -clk_nets [$reg_root getName] -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list { sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 } \
  {*}$::env(TREE_OPTIONS)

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
unset_case_analysis [get_ports { clk_reg scan_mode scan_en }]
read_sdc constraints/common.sdc
read_sdc constraints/rate_a.sdc
set_propagated_clock [all_clocks]

detailed_placement
check_placement
estimate_parasitics -placement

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
