source flow/clock_paths.tcl

# Memory delays. A memory's clock plus the early delay of its read data to a register must
# trail that register's clock by the register's hold time, 5% of the latency below the
# point that the two share in the tree, and the hold uncertainty, with some time in hand, at
# either corner. A memory that falls short gets a longer tail of inverters behind its head.
# The data's delay is taken at the fast corner for both, which at the slow one gives less
# than it has. Each entry is a tail and what it adds (ns) at the slow and the
# fast corner, as route-7's routed tails measured them (the tails of six clkinv_2 and eight
# clkinv_2 are interpolated). Every rung adds about 2.7 times as
# much at the slow corner as at the fast one.
set tails {
  {} 0.0 0.0
  { sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_2 } 0.16 0.06
  { sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1 } 0.19 0.07
  { sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_2 } 0.31 0.115
  { sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1 } 0.37 0.13
  { sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_2
    sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_2 } 0.46 0.17
  { sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1
    sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1 } 0.54 0.195
  { sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_2
    sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_2 } 0.62 0.23
  { sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1
    sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1 } 0.69 0.25
  { sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1
    sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1
    sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_1 } 0.86 0.31
}

# The tail behind a head: the old one goes, the new one stands beside the memory's clock pin
# and drives it. Nets take other names than cells, since a SPEF reader reads NAME:N as a pin
# of the cell NAME.
# Returns the new cells.
proc set_tail { head masters } {
  set block [ord::get_db_block]
  set net [[$head findITerm X] getNet]
  set old {}
  while { true } {
    set next ""
    foreach term [$net getITerms] {
      if { [$term isInputSignal] && [string match "[$head getName]_tail*" [[$term getInst] getName]] } { set next [$term getInst] }
      if { [[[$term getInst] getMaster] isBlock] } { set memory $term }
    }
    if { $next eq "" } { break }
    lappend old $next
    set net [[$next findITerm Y] getNet]
  }
  $memory disconnect
  foreach inst $old {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set pin [$memory getBBox]
  set macro [[$memory getInst] getBBox]
  set x [$pin xMin]
  set dbu [$block getDbUnitsPerMicron]
  set y [expr { [$pin yMin] - [$macro yMin] < $dbu ? [$macro yMin] - 4 * $dbu : [$macro yMax] + $dbu }]
  set parent [[$head findITerm X] getNet]
  set index 0
  set cells {}
  foreach master $masters {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$head getName]_tail[incr index]"]
    set net [odb::dbNet_create $block "[$head getName]_tail${index}_net"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $parent
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend cells $inst
    set parent $net
  }
  $memory connect $parent
  return $cells
}

# The rung of each head's tail, found from the cells behind it
proc tail_rung { head } {
  set masters {}
  set net [[$head findITerm X] getNet]
  while { true } {
    set next ""
    foreach term [$net getITerms] {
      if { [$term isInputSignal] && [string match "[$head getName]_tail*" [[$term getInst] getName]] } { set next [$term getInst] }
    }
    if { $next eq "" } { break }
    lappend masters [[$next getMaster] getName]
    set net [[$next findITerm Y] getNet]
  }
  set index 0
  foreach { tail slow fast } $::tails {
    if { [list {*}$tail] eq [list {*}$masters] } { return $index }
    incr index
  }
  return 0
}

# One round over the heads, with guard ns in hand. The time each memory falls short, or has
# to spare, is taken at each corner, and its tail becomes the one that adds least at the
# slow corner and meets both, where setup allows. With trim 1 a tail can also become
# shorter, since time to spare at the fast corner costs 2.7 times as much insertion and
# skew at the slow one. Returns the heads whose tails changed and their new cells.
proc size_tails { heads guard trim } {
  set cells {}
  foreach head $heads {
    set name [$head getName]
    regexp {^(.*)_clk([01])_delay$} $name -> macro port
    set short { slow -1e9 fast -1e9 }
    set memory_term [[[ord::get_db_block] findInst $macro] findITerm clk$port]
    foreach data_pin [get_pins $macro/dout$port*] {
      set data_time [tcl::mathfunc::max [get_property $data_pin arrival_min_rise] [get_property $data_pin arrival_min_fall]]
      foreach end [get_fanout -from $data_pin -endpoints_only] {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter is_register_clock]
        if { [llength $clock_pin] != 1 } { continue }
        set register_term [[sta::sta_to_db_inst [get_cells -of_objects $end]] findITerm [get_property $clock_pin lib_pin_name]]
        set data_path [lindex [find_timing_paths -through $data_pin -to $end -path_delay min -corner fast] 0]
        set data_delay [expr { $data_path eq "" ? 0.0 : max(0.0, [$data_path data_arrival_time] * 1e9 - $data_time) }]
        foreach { corner property } { slow arrival_max fast arrival_min } {
          set clock_time [get_property [get_pins $macro/clk$port] ${property}_rise]
          set register_time [get_property $clock_pin ${property}_rise]
          set common [common_arrival $memory_term $register_term $property]
          set path_end [lindex [find_timing_paths -to $end -path_delay min -corner $corner] 0]
          set hold [expr { $path_end eq "" ? 0.0 : [$path_end margin] * 1e9 }]
          set variation [expr { 0.05 * ($clock_time - $common) + 0.05 * ($register_time - $common) }]
          set needed [expr { $register_time + $hold + $variation + 0.05 + $guard - $data_delay }]
          dict set short $corner [expr { max([dict get $short $corner], $needed - $clock_time) }]
        }
      }
    }
    if { [dict get $short fast] == -1e9 } { continue }
    set current [dict get $::rung $name]
    set slow_now [lindex $::tails [expr { 3 * $current + 1 }]]
    set fast_now [lindex $::tails [expr { 3 * $current + 2 }]]

    # The read data leaves on the falling edge and meets its register half a cycle later, so
    # a tail grows only as far as the setup slack of those paths at the slow corner pays for,
    # with 0.15 ns kept back. With 0.02, a read into the register port's read registers
    # ended 0.053 ns short at sign-off, which read it 0.06 ns slower than the flow (trial r5c).
    set read [lindex [find_timing_paths -through [get_pins $macro/dout$port*] -path_delay max \
      -corner slow -sort_by_slack] 0]
    set room [expr { $read eq "" ? 1.0 : [$read slack] * 1e9 - 0.15 }]
    set best ""
    set longest $current
    for { set index 0 } { $index < [llength $::tails] / 3 } { incr index } {
      set slow [expr { [lindex $::tails [expr { 3 * $index + 1 }]] - $slow_now }]
      set fast [expr { [lindex $::tails [expr { 3 * $index + 2 }]] - $fast_now }]
      if { $slow > 0 && $slow > $room } { continue }
      if { !$trim && $index < $current } { continue }
      if { $slow > [lindex $::tails [expr { 3 * $longest + 1 }]] - $slow_now } { set longest $index }
      if { $slow < [dict get $short slow] || $fast < [dict get $short fast] } { continue }
      if { $best eq "" || [lindex $::tails [expr { 3 * $index + 1 }]] < [lindex $::tails [expr { 3 * $best + 1 }]] } {
        set best $index
      }
    }
    if { $best eq "" } { set best $longest }
    if { $best == $current } { continue }
    set cells [concat $cells [set_tail $head [lindex $::tails [expr { 3 * $best }]]] [list $head]]
    dict set ::rung $name $best
  }
  return $cells
}

# Read data that reaches its register with little delay would need a memory's clock to
# trail the register's, by a tail that costs 2.7 times as much at the slow corner. With
# 0.04 ns, the banks' own read registers kept tails that made them the latest sinks
# (trial u10). A read register beside its memory's pins gets a delay cell in front
# of its data pin instead, where the read's setup slack at the slow corner leaves room, so
# that the memory needs no tail. A clkbuf_1 adds only 0.04 ns at the fast corner, and
# u_tap1 then kept a tail of four inverters that took it 0.14 ns over the insertion limit
# (route-11's first build), so a read with 0.8 ns to spare gets a clkdlybuf4s15_1.
# Returns the new cells.
proc delay_read_data { least } {
  set cells {}
  foreach macro [get_cells -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] {
    foreach data_pin [get_pins [get_full_name $macro]/dout*] {
      set data_time [tcl::mathfunc::max [get_property $data_pin arrival_min_rise] [get_property $data_pin arrival_min_fall]]
      foreach end [get_fanout -from $data_pin -endpoints_only] {
        if { [get_property [get_cells -of_objects $end] ref_name] eq [get_property $macro ref_name] } { continue }
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $end] -filter "direction == output"]
        if { [llength $drivers] == 1 && [string match *_read_delay* [get_full_name $drivers]] } { continue }
        set data_path [lindex [find_timing_paths -through $data_pin -to $end -path_delay min -corner fast] 0]
        if { $data_path eq "" || [$data_path data_arrival_time] * 1e9 - $data_time >= $least } { continue }
        set setup [lindex [find_timing_paths -through $data_pin -to $end -path_delay max -corner slow] 0]
        if { $setup eq "" || [$setup slack] * 1e9 < 0.4 } { continue }
        set cell [expr { [$setup slack] * 1e9 < 0.8 ? "sky130_fd_sc_hd__clkbuf_1" : "sky130_fd_sc_hd__clkdlybuf4s15_1" }]
        set name [string map { / _ . _ "\\" "" [ _ ] _ } [get_full_name $end]]_read_delay
        lappend cells [insert_buffer -load_pins $end -buffer_cell $cell \
          -buffer_name $name -net_name ${name}_net]
      }
    }
  }
  puts "read data delayed at [llength $cells] registers"
  return $cells
}
