# Early clock leaves on the routed wires

# Late arrival at the output of the last cell that every clk_core sink shares, on the edge
# that reaches the sinks rising
proc output_term { inst } {
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } { return $term }
  }
}
# Least setup slack (ns) of the paths that the registers launch
proc launch_slack { registers } {
  set least 1e9
  foreach register $registers {
    foreach pin [get_pins -of_objects [get_cells $register] -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if { $slack ne "" && $slack < 1e9 } { set least [expr { min($least, $slack) }] }
    }
  }
  return $least
}

proc shared_arrival {} {
  set network {clkbuf|clkdlybuf|clkinv|__buf_|__inv_|dlclkp|dlygate}
  set shared [[ord::get_db_block] findInst u_core_clock_mux.u_cell]
  while { true } {
    set loads [lmap term [[[output_term $shared] getNet] getITerms] { if { [$term isOutputSignal] } { continue } ; set term }]
    if { [llength $loads] != 1 || ![regexp $network [[[[lindex $loads 0] getInst] getMaster] getName]] } { break }
    set shared [[lindex $loads 0] getInst]
  }
  set inverting 0
  set inst $shared
  while { [[output_term $inst] getNet] ne "NULL" } {
    set next ""
    foreach term [[[output_term $inst] getNet] getITerms] {
      if { [$term isInputSignal] && [regexp $network [[[$term getInst] getMaster] getName]] } { set next [$term getInst] }
    }
    if { $next eq "" } { break }
    set inst $next
    if { [regexp {__(clk)?inv_} [[$inst getMaster] getName]] } { incr inverting }
  }
  set pin "[$shared getName]/[[[output_term $shared] getMTerm] getName]"
  return [get_property [get_pins $pin] arrival_max_[expr { $inverting % 2 ? "fall" : "rise" }]]
}

# The tree is balanced on the placed wires, and routed, the earliest register came 0.12 ns
# sooner than the balance saw (trial t8d). Skew is judged with the 5% derate, late at one
# sink and early at the other, less the shared path's pessimism, which is 0.1 of the shared
# path's own delay. With every clock cell and wire derated alike, an early arrival is
# 0.95 / 1.05 of the late one, so a sink may come no sooner than
# (top - skew - 0.0952 shared) / 0.9048, late arrivals throughout, where shared is the
# arrival at the last cell that every sink shares and top is the latest arrival aimed at.
# Each gate copy or leaf buffer whose registers come sooner gets the smallest delay cell in
# front that lifts them to that floor, or else the largest that fits, where its registers
# and the memories that trail them can follow and stay within the top, and the paths that
# its registers launch keep 0.1 ns of setup slack. Lifting the stream's registers toward the
# top left their output paths 0.48 ns short (trial u14). Delays are the kit's
# at the slow corner for a gate copy's clock pin and a short wire (0.007 pF), with the
# constraints' 5% derate. Trying each cell on the timer took two seconds a try (trial u5).
# Returns the new cells.
proc lift_early_leaves { top skew } {
  set block [ord::get_db_block]
  set network {clkbuf|clkdlybuf|clkinv|__buf_|__inv_|dlclkp|dlygate}
  set delays { sky130_fd_sc_hd__clkbuf_2 0.234 sky130_fd_sc_hd__clkdlybuf4s15_1 0.42
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.557 }

  # Registers under each last cell, and memories
  set register_time {}
  set leaf_registers {}
  set memory_time {}
  set nets [list [[[$block findInst u_core_clock_mux.u_cell] findITerm X] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } { continue }
      set inst [$term getInst]
      set pin "[$inst getName]/[[$term getMTerm] getName]"
      if { [[$inst getMaster] isBlock] } {
        dict set memory_time $pin [get_property [get_pins $pin] arrival_max_rise]
      } elseif { [regexp $network [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } { lappend nets [$output getNet] }
        }
      } elseif { [[$term getMTerm] getSigType] eq "CLOCK" } {
        dict set register_time [$inst getName] [get_property [get_pins $pin] arrival_max_rise]
        dict lappend leaf_registers [[[$net getFirstOutput] getInst] getName] [$inst getName]
      }
    }
  }

  # Read registers of each memory port
  set port_reads {}
  set register_ports {}
  dict for { pin time } $memory_time {
    regexp {^(.*)/clk([01])$} $pin -> macro port
    foreach end [get_fanout -from [get_pins $macro/dout$port*] -endpoints_only] {
      set register [[sta::sta_to_db_inst [get_cells -of_objects $end]] getName]
      if { ![dict exists $register_time $register] } { continue }
      dict lappend port_reads $pin $register
      dict lappend register_ports $register $pin
    }
  }
  set latest $top
  set floor [expr { ($latest - $skew - 0.0952 * [shared_arrival]) / 0.9048 }]

  # Earliest leaves first
  set order {}
  dict for { leaf registers } $leaf_registers {
    lappend order [list $leaf [tcl::mathfunc::min {*}[lmap register $registers { dict get $register_time $register }]]]
  }
  set cells {}
  foreach entry [lsort -real -index 1 $order] {
    lassign $entry leaf earliest
    if { $earliest >= $floor } { break }
    set registers [dict get $leaf_registers $leaf]
    set ports {}
    foreach register $registers {
      if { [dict exists $register_ports $register] } { set ports [lsort -unique [concat $ports [dict get $register_ports $register]]] }
    }
    set chosen ""
    set room [launch_slack $registers]
    foreach { master delay } $delays {
      set fits [expr { $delay + 0.1 <= $room }]
      foreach register $registers {
        if { [dict get $register_time $register] + $delay > $latest - 0.03 } { set fits 0 }
      }
      set moves {}
      foreach port $ports {
        set before [tcl::mathfunc::max {*}[lmap register [dict get $port_reads $port] { dict get $register_time $register }]]
        set after [tcl::mathfunc::max {*}[lmap register [dict get $port_reads $port] {
          expr { [dict get $register_time $register] + ($register in $registers ? $delay : 0.0) } }]]
        dict set moves $port [expr { $after - $before }]
        if { [dict get $memory_time $port] + $after - $before > $latest - 0.03 } { set fits 0 }
      }
      if { !$fits } { break }
      set chosen [list $master $delay $moves]
      if { $earliest + $delay >= $floor } { break }
    }
    if { $chosen eq "" } { continue }
    lassign $chosen master delay moves
    foreach register $registers { dict set register_time $register [expr { [dict get $register_time $register] + $delay }] }
    dict for { port move } $moves { dict set memory_time $port [expr { [dict get $memory_time $port] + $move }] }
    set clock_pin [lindex [get_pins -of_objects [get_cells $leaf] -filter "direction == input && (name == CLK || name == A)"] 0]
    lappend cells [insert_buffer -load_pins $clock_pin -buffer_cell $master -buffer_name ${leaf}_lift \
      -net_name ${leaf}_lift_net]
  }
  puts [format "ECO: %d early clock leaves lifted toward %.3f ns, within %.3f ns" \
    [llength $cells] $floor $latest]
  return $cells
}

# The balance's delay cells on the routed wires. The balance sets them on the placed wires,
# and routed, some leaves came 0.1 ns past the latest that it aimed at and set the insertion,
# while others stayed below the floor (trial u7). Each delay cell, those in front of leaf
# drivers first, is kept unless the registers and memories below it leave the window from
# the floor to the top (with 0.03 ns kept under the top). It is then swapped for another
# delay or taken out, whichever brings them nearest to the window with the least change,
# where a move up keeps them under the top and keeps 0.1 ns of setup slack on the paths
# that its registers launch. Chosen freely, 71 cells were taken out and left their leaves
# below the floor (trial u15). A memory below it follows, since its head hangs on the same
# driver. Each delay is the kit's intrinsic delay and slope at the slow
# corner, raw, on the load that the cell's own timed delay implies plus 0.003 pF for the new
# wire. A fixed table of delays missed by up to 0.15 ns on cells that drive a leaf driver
# (trial u14). Returns the cells swapped.
proc rebalance_delays { top skew } {
  set block [ord::get_db_block]
  set network {clkbuf|clkdlybuf|clkinv|__buf_|__inv_|dlclkp|dlygate}
  set ladder { none { 0.0 0.0 } sky130_fd_sc_hd__clkbuf_2 { 0.184 5.61 }
    sky130_fd_sc_hd__clkdlybuf4s15_1 { 0.329 10.14 } sky130_fd_sc_hd__clkdlybuf4s25_1 { 0.453 11.11 }
    sky130_fd_sc_hd__clkdlybuf4s50_1 { 0.791 10.13 } }
  set floor [expr { ($top - $skew - 0.0952 * [shared_arrival]) / 0.9048 }]

  # Every sink's arrival, and the delay cells above it
  set sink_time {}
  set above {}
  set order {}
  set queue [list [list [[[$block findInst u_core_clock_mux.u_cell] findITerm X] getNet] {}]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry net cells
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } { continue }
      set inst [$term getInst]
      set pin "[$inst getName]/[[$term getMTerm] getName]"
      if { [regexp $network [[$inst getMaster] getName]] } {
        set below $cells
        if { [regexp {_delay\d+$} [$inst getName]] } {
          lappend below [$inst getName]
          lappend order [$inst getName]
        }
        set output [output_term $inst]
        if { [$output getNet] ne "NULL" } { lappend queue [list [$output getNet] $below] }
      } elseif { [[$inst getMaster] isBlock] || [[$term getMTerm] getSigType] eq "CLOCK" } {
        dict set sink_time $pin [get_property [get_pins $pin] arrival_max_rise]
        foreach cell $cells { dict lappend above $cell $pin }
      }
    }
  }

  set changed {}
  set removed 0
  foreach name $order {
    if { ![dict exists $above $name] } { continue }
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set pins [dict get $above $name]
    set times [lmap pin $pins { dict get $sink_time $pin }]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set now [expr { [get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise] }]
    set load 0.018
    if { [dict exists $ladder $master] } {
      lassign [dict get $ladder $master] intrinsic slope
      set load [expr { max(0.0, ($now / 1.05 - $intrinsic) / $slope) }]
    }
    set registers {}
    foreach pin $pins {
      if { ![string match */clk? $pin] } { lappend registers [file dirname $pin] }
    }
    set room [launch_slack $registers]
    set kept [expr { max(0.0, $floor - $earliest) + max(0.0, $latest - $top + 0.03) }]
    set best [list $kept 0.0 $master 0.0]
    foreach { candidate model } $ladder {
      if { $candidate eq $master } { continue }
      lassign $model intrinsic slope
      set shift [expr { $candidate eq "none" ? -$now : 1.05 * ($intrinsic + $slope * ($load + 0.003)) - $now }]
      if { $shift > 0.0 && ($latest + $shift > $top - 0.03 || $shift + 0.1 > $room) } { continue }
      set miss [expr { max(0.0, $floor - ($earliest + $shift)) + max(0.0, ($latest + $shift) - $top + 0.03) }]
      if { $miss > $kept - 0.005 } { continue }
      if { $miss < [lindex $best 0] - 1e-6 || (abs($miss - [lindex $best 0]) < 1e-6 && abs($shift) < [lindex $best 1]) } {
        set best [list $miss [expr { abs($shift) }] $candidate $shift]
      }
    }
    lassign $best miss change candidate shift
    if { $candidate eq $master } { continue }
    foreach pin $pins { dict set sink_time $pin [expr { [dict get $sink_time $pin] + $shift }] }
    if { $candidate eq "none" } {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      foreach term [$output getITerms] {
        if { [$term isInputSignal] } {
          $term disconnect
          $term connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    } else {
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      lappend changed $inst
    }
  }
  set times [dict values $sink_time]
  puts [format "ECO: %d balance delays swapped and %d taken out, toward %.3f to %.3f ns; sinks now %.3f to %.3f ns" \
    [llength $changed] $removed $floor $top [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  return $changed
}
