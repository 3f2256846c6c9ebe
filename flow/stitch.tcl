# Scan chains by location, after global placement
set block [ord::get_db_block]
set db [ord::get_db]

# Flops of each tree, as the scan stage tagged them
set trees { clk_core {} clk_reg {} }
foreach inst [$block getInsts] {
  set tree [odb::dbStringProperty_find $inst scan_tree]
  if { $tree ne "NULL" } {
    dict lappend trees [$tree getValue] $inst
  }
}

# Chains never cross between the two trees, so clk_reg gets one chain and clk_core the other
# fifteen. A tree is cut by x into strips of equal count, and each strip's chain runs up its
# west half and down its east half, so that both ends lie near the scan pins on the south edge.
proc strip_chains { insts count } {
  set placed [lmap inst $insts { list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin] }]
  set placed [lsort -integer -index 1 $placed]
  set size [expr { int(ceil(double([llength $placed]) / $count)) }]
  set chains {}
  for { set strip 0 } { $strip < $count } { incr strip } {
    set members [lrange $placed [expr { $strip * $size }] [expr { ($strip + 1) * $size - 1 }]]
    set half [expr { [llength $members] / 2 }]
    set up [lsort -integer -index 2 [lrange $members 0 [expr { $half - 1 }]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    lappend chains [lmap entry [concat $up $down] { lindex $entry 0 }]
  }
  return $chains
}
set core_chains [strip_chains [dict get $trees clk_core] 15]
set reg_chain [lindex [strip_chains [dict get $trees clk_reg] 1] 0]

# Scan pins in order along the south edge. The clk_reg chain takes the pair nearest its flops,
# the clk_core chains the others from west to east.
set pins {}
for { set index 0 } { $index < 16 } { incr index } {
  lappend pins [list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]]
}
set pins [lsort -integer -index 1 $pins]
set reg_x 0
foreach inst $reg_chain { incr reg_x [[$inst getBBox] xMin] }
set reg_x [expr { $reg_x / [llength $reg_chain] }]
set nearest 0
foreach pin $pins {
  if { abs([lindex $pin 1] - $reg_x) < abs([lindex [lindex $pins $nearest] 1] - $reg_x) } {
    set nearest [lsearch -exact $pins $pin]
  }
}
set chains [linsert $core_chains $nearest $reg_chain]

# A chain must not end on the first stage of a synchronizer, whose output then reaches a pin.
proc first_stage { inst } {
  return [regexp {(_sync\.stage\[0\]|_sync\.first|_reset\.first)} [$inst getName]]
}

set scan_mode [$block findNet scan_mode]
set and_cell [$db findMaster sky130_fd_sc_hd__and2_1]
foreach pin $pins chain $chains {
  set index [lindex $pin 0]
  set last [llength $chain]
  while { [first_stage [lindex $chain [incr last -1]]] } {}
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The scan output shows the chain only in scan mode. Its old driver, a buffer of the
  # tied-off RTL value, goes.
  set output [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [$output getFirstOutput]
  if { $driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1" } {
    $driver disconnect
  } elseif { $driver ne "NULL" } {
    odb::dbInst_destroy [$driver getInst]
  }
  set gate [odb::dbInst_create $block $and_cell "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm X] connect $output
  set box [[$block findBTerm "scan_out\[$index\]"] getBBox]
  $gate setLocation [$box xMin] [[$block getCoreArea] yMin]
  $gate setPlacementStatus PLACED
}

# Tie cells whose every output is now unread
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" } { continue }
  set read 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { [$term isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      set read 1
    }
  }
  if { !$read } { odb::dbInst_destroy $inst }
}
global_connect

puts "scan chains: [join [lmap chain $chains { llength $chain }] { }] flops"
