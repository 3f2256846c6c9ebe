# Output launchers after repair

# The balance keeps the registers that launch the block's outputs 0.2 ns ahead of the latest
# sink, which some of the stream's registers need for the output budget of rate A. Others
# have time to spare: err_valid's register had 0.54 ns at its pin and was the earliest sink
# of the tree (route-11). Once repair has set the data paths, each leaf buffer or gate copy
# above such registers takes a delay cell, fitted as in the balance, where every path from its
# registers keeps output_keep ns of setup slack at ss after it. The slack is read on the
# placed estimate, which clocked the tree about 0.1 ns later than the routed wires did.
set output_keep 0.1
estimate_parasitics -placement

proc launcher_room { cell } {
  set names {}
  if { [dict exists $::output_launchers [$cell getName]] } { lappend names [$cell getName] }
  foreach term [[[driver_output $cell] getNet] getITerms] {
    set name [[$term getInst] getName]
    if { [$term isInputSignal] && [dict exists $::output_launchers $name] } { lappend names $name }
  }
  set room 1e9
  foreach name $names {
    set clock_pin [get_pins -of_objects [get_cells $name] -filter is_register_clock]
    set path [lindex [find_timing_paths -from $clock_pin -path_delay max -corner slow] 0]
    if { $path ne "" } { set room [expr { min($room, [$path slack] * 1e9 - $::output_keep) }] }
  }
  return $room
}

set launcher_cells {}
set others {}
foreach driver $leaf_drivers {
  foreach term [[[driver_output $driver] getNet] getITerms] {
    set inst [$term getInst]
    if { ![$term isInputSignal] || [is_read_head $inst] } { continue }
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if { [launches_outputs $inst] } {
      lappend launcher_cells [list $inst [get_property $output arrival_max_rise]]
    } elseif { ![drives_reads $inst] } {
      lappend others [get_property $output arrival_max_rise]
    }
  }
}
set latest [tcl::mathfunc::max {*}$others]
set lifted 0
foreach entry $launcher_cells {
  lassign $entry cell time
  set room [launcher_room $cell]
  set target [expr { min($latest, $time + $room) }]
  if { $target - $time <= $least_delay } {
    puts [format "output launchers under %s: %.3f ns ahead of the latest, %.3f ns of room, kept" \
      [$cell getName] [expr { $latest - $time }] $room]
    continue
  }
  set clock_pin [lindex [get_pins -of_objects [get_cells [$cell getName]] -filter "direction == input && (name == CLK || name == A)"] 0]
  set inserted [insert_buffer -load_pins $clock_pin -buffer_cell sky130_fd_sc_hd__buf_8 \
    -buffer_name [$cell getName]_output_delay -net_name [$cell getName]_output_delay_net]
  estimate_parasitics -placement
  lassign [fit_delay [get_full_name $inserted] [list output_arrival $cell] $target] master lifted_time
  puts [format "output launchers under %s: %.3f ns ahead of the latest, %.3f ns of room, %s adds %.3f ns" \
    [$cell getName] [expr { $latest - $time }] $room $master [expr { $lifted_time - $time }]]
  incr lifted
}
puts "output launchers lifted: $lifted of [llength $launcher_cells] cells"

# Hold into the lifted registers, which are now clocked later
if { $lifted > 0 } {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 0.1
}
detailed_placement
check_placement
