# Port buffers, the switch's clock buffers and the output registers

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
# other clock pins get clock buffers. clk_scan's runs 1 mm on met4 to both scan muxes, and
# as a clkbuf_4 it gave that net 0.769 ns edges at ss (trial v6, limit 0.75) once the ECO
# had hung an antenna load on it, so the clock pins get clkbuf_8.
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
  set cell [expr { $name in $clock_ports ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__buf_4" }]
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
# gates see the pins alone. The flops' buffer is a clkbuf_16: with a clkbuf_8 and the five
# flops of each side's reset count added, their clock pins had 162 ps edges at tt against
# the specification's 150 (trial t7b).
foreach side { a b } {
  set gate [$block findInst u_clock_switch.u_gate_$side.u_cell]
  set net [[$gate findITerm CLK] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if { ![$term isInputSignal] || [$term getInst] eq $gate } { continue }
    lappend loads [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  }
  set buffer [insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -buffer_name switch_clock_$side -net_name switch_clock_${side}_net]
  set branch [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
  foreach term [$branch getITerms] {
    set inst [$term getInst]
    if { ![regexp {__(clk)?inv_} [[$inst getMaster] getName]] } { continue }
    insert_buffer -net [get_nets -of_objects [get_pins [$inst getName]/Y]] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
      -buffer_name switch_clock_${side}_inverted -net_name switch_clock_${side}_inverted_net
  }
}

# The registers behind the outputs of the sample clocks' budget (dif_sel on the west edge,
# the stream on the east edge) move beside their pins, with any buffers between. Placement
# left dif_sel's registers with the sequencer near the middle of the die, and in one run
# err_valid's 1.2 mm from its pin, and from there the output budget of rate A is missed.
# Their inputs have a whole cycle.
foreach port [get_ports -filter "direction == output" { dif_sel* err_data* err_valid }] {
  set bterm [$block findBTerm [get_name $port]]
  set pin [$bterm getBBox]
  set x [expr { [$pin xMin] < [$core xMin] ? [$core xMin] + 4 * $dbu : [$core xMax] - 30 * $dbu }]
  set net [$bterm getNet]
  while { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    $driver setLocation $x [$pin yMin]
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

