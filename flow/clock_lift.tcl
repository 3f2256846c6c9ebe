# Early clock leaves on the routed wires

# The tree is balanced on the placed wires, and routed, the earliest register came 0.12 ns
# sooner than the balance saw (trial t8d), below the skew window that the latest memory
# sets. Each gate copy or leaf buffer whose registers are clocked more than the window
# ahead of the latest memory gets a delay cell in front, where the memories that trail its
# registers can move as far and stay within the latest. Delays are the routed cells' at the
# slow corner, with the constraints' 5% derate. Returns the new cells.
proc lift_early_leaves { window } {
  set block [ord::get_db_block]
  set network {clkbuf|clkdlybuf|clkinv|__buf_|__inv_|dlclkp|dlygate}
  set delays { sky130_fd_sc_hd__clkdlybuf4s15_1 0.37 sky130_fd_sc_hd__clkbuf_2 0.21 }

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
  set latest [tcl::mathfunc::max {*}[dict values $memory_time]]
  set floor [expr { $latest - $window }]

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
    foreach { master delay } $delays {
      set fits [expr { $earliest + $delay <= $floor + 0.25 }]
      set moves {}
      foreach register $registers {
        if { [dict get $register_time $register] + $delay > $latest } { set fits 0 }
      }
      foreach port $ports {
        set before [tcl::mathfunc::max {*}[lmap register [dict get $port_reads $port] { dict get $register_time $register }]]
        set after [tcl::mathfunc::max {*}[lmap register [dict get $port_reads $port] {
          expr { [dict get $register_time $register] + ($register in $registers ? $delay : 0.0) } }]]
        dict set moves $port [expr { $after - $before }]
        if { [dict get $memory_time $port] + $after - $before > $latest } { set fits 0 }
      }
      if { !$fits } { continue }
      foreach register $registers { dict set register_time $register [expr { [dict get $register_time $register] + $delay }] }
      dict for { port move } $moves { dict set memory_time $port [expr { [dict get $memory_time $port] + $move }] }
      set clock_pin [lindex [get_pins -of_objects [get_cells $leaf] -filter "direction == input && (name == CLK || name == A)"] 0]
      lappend cells [insert_buffer -load_pins $clock_pin -buffer_cell $master -buffer_name ${leaf}_lift \
        -net_name ${leaf}_lift_net]
      break
    }
  }
  puts [format "ECO: %d early clock leaves lifted toward %.3f ns, the latest memory at %.3f ns" \
    [llength $cells] $floor $latest]
  return $cells
}
