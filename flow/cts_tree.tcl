# clk_core tree: leaf buffers, memory heads, H-tree and spine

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
# head, a small buffer beside it at the level of the gate copies, and behind it a tail of
# inverter pairs sized further down.
set memory_heads {}
foreach term $memory_pins {
  set pin [$term getBBox]
  set macro [[$term getInst] getBBox]
  set y [expr { [$pin yMin] - [$macro yMin] < $dbu ? [$macro yMin] - 4 * $dbu : [$macro yMax] + $dbu }]
  set name "[[$term getInst] getName]_[[$term getMTerm] getName]_delay"
  tree_cell sky130_fd_sc_hd__clkbuf_4 $name [list [list $term 0 0]] $root_net \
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
      set others {}
      foreach member $members {
        if { [string match clk_core_read* [[[lindex $member 0] getInst] getName]] } {
          lappend ::leaf_drivers [[lindex $member 0] getInst]
          lappend inputs $member
        } else {
          lappend others $member
        }
      }
      if { [llength $others] == 0 } { continue }
      foreach group [split_group $others 12 [expr { 150 * $dbu }]] {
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

# Each memory's clock is fed from among the registers that take its read data: its head
# moves to their centre and becomes a clkbuf_16 that drives the wire to the memory's pin,
# where the tail stands. By the memory's own pin, a head came under another quadrant's
# branch, and the 5% of variation on the branches that the two did not share cost the read
# paths up to 0.37 ns at the slow corner. With the head's long wire on a shared leaf net,
# every register there was clocked 0.45 ns later. A feed buffer between a leaf driver and a
# head at the pin made the memory one cell later than its registers, more than most read
# margins ask, and that set the skew (trials t8a to t8g).
# A memory more than feed_reach from its read registers keeps its head in the tree by its
# own pin, and its tail gives the margin: over 1.4 mm, a chain of feeds clocked the register
# port's reads of the idle bank about 1 ns after their registers, 0.055 ns past the half
# cycle they have (trial r5d), and one clkbuf_16 over 1.9 mm gave a 1.72 ns edge (r5c).
# A reach of 1.1 mm feeds the register port's reads of u_acc_re0 and u_acc_im1, at 0.80 and
# 1.02 mm (trial t8j); u_acc_re1's, at 1.63 mm, stays in the tree.
set read_centres {}
set read_registers {}
foreach head $memory_heads {
  regexp {^(.*)_clk([01])_delay$} [$head getName] -> macro port
  set xs {}
  set ys {}
  foreach end [get_fanout -from [get_pins $macro/dout$port*] -endpoints_only] {
    set register [sta::sta_to_db_inst [get_cells -of_objects $end]]
    dict set read_registers [$register getName] 1
    dict lappend port_reads [$head getName] [$register getName]
    set box [$register getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  if { [llength $xs] == 0 } { continue }
  dict set read_centres [$head getName] [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
    [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}

set feed_reach 1100.0
set fed_heads {}
dict for { name centre } $read_centres {
  set head [$block findInst $name]
  lassign $centre x y
  lassign [$head getLocation] head_x head_y
  if { (abs($head_x - $x) + abs($head_y - $y)) / double($dbu) > $feed_reach } { continue }
  $head swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  $head setLocation $x $y
  dict set fed_heads $name 1
}
set fed [dict size $fed_heads]
puts "memories fed from among their read registers: $fed of [dict size $read_centres]"

# Read groups. Each fed memory's feed and the gate copies and leaf buffers of its read
# registers hang on leaf drivers of their own, so that the memory and its latest read
# register share the tree down to the last level. Grouped by place alone, they parted at
# the scan mux for some memories, and the 5% of variation on both branches then asked up
# to 0.1 ns more read margin at the fast corner (0.27 ns of insertion at the slow corner).
# Memories whose read registers share cells form one group.
set reader {}
dict for { name registers } $port_reads {
  if { ![dict exists $fed_heads $name] } { continue }
  foreach register $registers { dict lappend reader $register $name }
}
set read_cells {}
foreach term [$root_net getITerms] {
  if { [$term isOutputSignal] } { continue }
  set inst [$term getInst]
  if { [[$inst getMaster] isBlock] || [string match *_delay* [$inst getName]] } { continue }
  set ports {}
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } { continue }
    foreach sink [[$output getNet] getITerms] {
      set register [[$sink getInst] getName]
      if { [$sink isInputSignal] && [dict exists $reader $register] } {
        set ports [lsort -unique [concat $ports [dict get $reader $register]]]
      }
    }
  }
  if { [llength $ports] > 0 } { lappend read_cells [list $term $ports] }
}
set read_groups {}
foreach entry $read_cells {
  lassign $entry term ports
  set merged [list [list $ports [list $term]]]
  set kept {}
  foreach group $read_groups {
    lassign $group group_ports group_terms
    if { [llength [lmap port $ports { if { $port in $group_ports } { set port } else { continue } }]] > 0 } {
      lassign [lindex $merged 0] merged_ports merged_terms
      set merged [list [list [lsort -unique [concat $merged_ports $group_ports]] [concat $merged_terms $group_terms]]]
    } else {
      lappend kept $group
    }
  }
  set read_groups [concat $kept $merged]
}
set index 0
foreach group $read_groups {
  lassign $group ports terms
  foreach port $ports { lappend terms [[$block findInst $port] findITerm A] }
  set members [lmap term $terms {
    set box [[$term getInst] getBBox]
    list $term [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }]
  foreach part [split_group $members 12 [expr { 250 * $dbu }]] {
    tree_cell [lindex $tree_masters end] clk_core_read[incr index] $part $root_net {*}[centre $part]
  }
}
puts "read groups: [llength $read_groups] for $fed memory ports, on $index leaf drivers"

set sinks [lmap term [$root_net getITerms] {
  if { [$term isOutputSignal] } { continue }
  set box [[$term getInst] getBBox]
  list $term [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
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

# Each trunk from the middle of the die ends on up to four second-level inverters, whose
# inputs of 0.038 pF each were half of its load, and four inputs at the end of one trunk saw
# 0.76 to 0.80 ns edges at ss against a limit of 0.75 (trials v1, v3 and v4). A second-level
# inverter whose own net is light, at most 0.12 pF on the placed estimate, is a clkinv_8,
# with half that input, and drives its net within 0.07 ns of the clkinv_16. Clock wires are
# estimated only on propagated clocks.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow_corner [sta::find_corner slow]
set lighter 0
set loads {}
foreach inst [$block getInsts] {
  if { ![regexp {^clk_core_tree_\d+_\d+_\d+$} [$inst getName]]
    || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkinv_16" } { continue }
  set net [get_nets -of_objects [get_pins [$inst getName]/Y]]
  set load [expr { [$net capacitance $slow_corner max] * 1e12 }]
  lappend loads [format %.3f $load]
  if { $load <= 0.12 } {
    replace_cell [$inst getName] sky130_fd_sc_hd__clkinv_8
    incr lighter
  }
}
puts [format "second-level inverters on light nets made clkinv_8: %d of %d (loads %.3f to %.3f pF)" \
  $lighter [llength $loads] [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
detailed_placement

