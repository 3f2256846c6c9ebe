# Balance at the slow corner. Sparse parts of the die are reached sooner, so each leaf
# driver whose registers are clocked well ahead of the latest gets a delay cell in front,
# the slowest that does not overtake the latest. A head whose port is only written is
# balanced as a register is.
# Registers that take a memory's read data were balanced ahead of the latest, since their
# memory had to trail them by its read margin. With the read data's own delay counted in
# that margin, a memory needs no tail and stands level with its read registers, and with
# 0.2 ns ahead, the read registers set the early end of the window (trial u7). They are
# balanced as every other register now.
set read_lead 0.0
set_propagated_clock [all_clocks]

# Registers that launch the block's outputs have the output budget alone, after their clock's
# insertion: in route-9 the stream register of err_data[10] sat behind a delay cell of this
# balance (0.34 ns at ss) and missed its budget in rate A by 0.024 ns. Their leaves are
# balanced to 0.2 ns ahead of the latest, which is inside the window that the other sinks
# already span, and which in practice leaves them without a delay cell.
set output_lead 0.2
set output_launchers {}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set cells [get_cells -quiet -of_objects $pin]
  if { [llength $cells] == 0 } { continue }
  set inst [sta::sta_to_db_inst $cells]
  if { $inst eq "NULL" } { continue }
  dict set output_launchers [$inst getName] 1
}
puts "registers that launch outputs: [dict size $output_launchers]"
proc launches_outputs { inst } {
  if { [dict exists $::output_launchers [$inst getName]] } { return 1 }
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } { continue }
    foreach term [[$output getNet] getITerms] {
      if { [$term isInputSignal] && [dict exists $::output_launchers [[$term getInst] getName]] } { return 1 }
    }
  }
  return 0
}
proc driver_output { driver } {
  foreach term [$driver getITerms] {
    if { [$term isOutputSignal] } { return $term }
  }
}
proc is_read_head { inst } {
  return [dict exists $::read_centres [$inst getName]]
}
proc drives_reads { inst } {
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } { continue }
    foreach term [[$output getNet] getITerms] {
      if { [$term isInputSignal] && [dict exists $::read_registers [[$term getInst] getName]] } { return 1 }
    }
  }
  return 0
}
proc holds_reads { driver } {
  foreach term [[[driver_output $driver] getNet] getITerms] {
    set inst [$term getInst]
    if { ![$term isInputSignal] } { continue }
    if { [is_read_head $inst] || [drives_reads $inst] } { return 1 }
  }
  return 0
}
set delays { sky130_fd_sc_hd__clkbuf_2 0.25 sky130_fd_sc_hd__clkdlybuf4s15_1 0.44
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.58 sky130_fd_sc_hd__clkdlybuf4s50_1 0.91 }

# What a delay cell adds depends on what it drives. On the placed estimate a clkbuf_2 added
# 0.25 ns in front of a leaf driver and 0.175 ns in front of a gate copy, and with that as
# the smallest step the balance left sinks up to 0.25 ns ahead of the latest. So once a
# round's cells are placed, each is tried as every cell of delay_cells in turn and keeps the
# one that brings its sinks nearest the target without passing it. The smallest, a buf_8,
# adds about 0.15 ns.
set least_delay 0.15
set delay_cells { sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1 }
proc output_arrival { inst } {
  return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] arrival_max_rise]
}
proc fit_delay { delay_cell measure target } {
  set best ""
  set least ""
  foreach master $::delay_cells {
    replace_cell $delay_cell $master
    set time [uplevel #0 $measure]
    if { $time <= $target && ($best eq "" || $time > [lindex $best 1]) } { set best [list $master $time] }
    if { $least eq "" || $time < [lindex $least 1] } { set least [list $master $time] }
  }
  if { $best eq "" } { set best $least }
  replace_cell $delay_cell [lindex $best 0]
  return $best
}
proc holds_outputs { driver } {
  foreach term [[[driver_output $driver] getNet] getITerms] {
    if { [$term isInputSignal] && [launches_outputs [$term getInst]] } { return 1 }
  }
  return 0
}
# Latest output among the gate copies and leaf buffers on a leaf driver. With memories 1 the
# clock pins of the memories whose heads it drives count too. A memory trails its read
# registers by its head, and a leaf lifted to the latest by its registers alone left
# u_acc_pw0's port 0 0.06 ns past every register (route-11).
proc register_arrival { driver { memories 0 } } {
  set latest ""
  foreach term [[[driver_output $driver] getNet] getITerms] {
    set inst [$term getInst]
    if { ![$term isInputSignal] } { continue }
    if { [is_read_head $inst] } {
      if { !$memories } { continue }
      regexp {^(.*)_clk([01])_delay$} [$inst getName] -> macro port
      set time [get_property [get_pins $macro/clk$port] arrival_max_rise]
      set latest [expr { $latest eq "" ? $time : max($latest, $time) }]
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] } {
        set time [get_property [get_pins "[$inst getName]/[[$output getMTerm] getName]"] arrival_max_rise]
        set latest [expr { $latest eq "" ? $time : max($latest, $time) }]
      }
    }
  }
  return $latest
}
set fits {}
for { set round 0 } { $round < 2 } { incr round } {
  estimate_parasitics -placement
  set known [lsearch -all -inline -not -exact [lmap driver $leaf_drivers { register_arrival $driver }] ""]
  set latest [tcl::mathfunc::max {*}$known]
  set times [lmap driver $leaf_drivers { register_arrival $driver 1 }]
  set added 0
  foreach driver $leaf_drivers time $times {
    if { $time eq "" } { continue }
    set target [expr { [holds_reads $driver] ? $latest - $read_lead : $latest }]
    if { [holds_outputs $driver] } { set target [expr { min($target, $latest - $output_lead) }] }
    if { $target - $time <= $least_delay } { continue }
    set cell ""
    foreach { master delay } $delays {
      if { $target - $time > $delay } { set cell $master }
    }
    if { $cell eq "" } { set cell sky130_fd_sc_hd__clkbuf_2 }
    set input [lindex [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == input"] 0]
    set inserted [insert_buffer -load_pins $input -buffer_cell $cell -buffer_name [$driver getName]_delay \
      -net_name [$driver getName]_delay_net]
    lappend fits [list [get_full_name $inserted] $driver $target]
    incr added
  }
  estimate_parasitics -placement
  foreach fit $fits {
    lassign $fit name driver target
    fit_delay $name [list register_arrival $driver 1] $target
  }
  set fits {}
  puts [format "balance round %d: registers clocked %.3f to %.3f ns, %d delay cells added" $round \
    [tcl::mathfunc::min {*}$known] $latest $added]
}

# Then each gate copy or leaf buffer that is still well ahead gets a delay cell of its own.
# So does the head of a memory that stands in the tree by its own pin, too far from its read
# registers to be fed from among them. It is timed at the memory's pin, and lifted only as
# far as the setup slack of its reads allows with 0.15 ns kept back.
proc memory_pin_arrival { head } {
  regexp {^(.*)_clk([01])_delay$} [$head getName] -> macro port
  return [get_property [get_pins $macro/clk$port] arrival_max_rise]
}
proc read_room { head } {
  regexp {^(.*)_clk([01])_delay$} [$head getName] -> macro port
  set read [lindex [find_timing_paths -through [get_pins $macro/dout$port*] -path_delay max \
    -corner slow -sort_by_slack] 0]
  return [expr { $read eq "" ? 1e9 : [$read slack] * 1e9 - 0.15 }]
}
estimate_parasitics -placement
set last_cells {}
foreach driver $leaf_drivers {
  foreach term [[[driver_output $driver] getNet] getITerms] {
    set inst [$term getInst]
    if { ![$term isInputSignal] } { continue }
    if { ![is_read_head $inst] || ![dict exists $fed_heads [$inst getName]] } { lappend last_cells $inst }
  }
}
set times {}
set reads {}
foreach cell $last_cells {
  if { [is_read_head $cell] } {
    lappend times [memory_pin_arrival $cell]
    lappend reads 1
    continue
  }
  lappend times [output_arrival $cell]
  lappend reads [drives_reads $cell]
}
set latest [tcl::mathfunc::max {*}[lmap time $times read $reads { expr { $read ? 0.0 : $time } }]]
set added 0
foreach cell $last_cells time $times read $reads {
  set target [expr { $read ? $latest - $read_lead : $latest }]
  if { [launches_outputs $cell] } { set target [expr { min($target, $latest - $output_lead) }] }
  if { [is_read_head $cell] } { set target [expr { min($target, $time + [read_room $cell]) }] }
  if { $target - $time <= $least_delay } { continue }
  set master ""
  foreach { candidate delay } $delays {
    if { $target - $time > $delay } { set master $candidate }
  }
  if { $master eq "" } { set master sky130_fd_sc_hd__clkbuf_2 }
  set clock_pin [lindex [get_pins -of_objects [get_cells [$cell getName]] -filter "direction == input && (name == CLK || name == A)"] 0]
  set inserted [insert_buffer -load_pins $clock_pin -buffer_cell $master -buffer_name [$cell getName]_delay \
    -net_name [$cell getName]_delay_net]
  lappend fits [list [get_full_name $inserted] $cell $target]
  incr added
}
estimate_parasitics -placement
foreach fit $fits {
  lassign $fit name cell target
  fit_delay $name [list [expr { [is_read_head $cell] ? "memory_pin_arrival" : "output_arrival" }] $cell] $target
}
puts [format "balance of the last cells: %.3f to %.3f ns, %d delay cells added" \
  [tcl::mathfunc::min {*}$times] $latest $added]

