# Clock paths through the tree, and the point that two sinks share

# Cells from a sink's clock pin back to the scan mux of clk_core, nearest first
proc clock_path { iterm } {
  set cells {}
  set net [$iterm getNet]
  while { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
    set inst [[$net getFirstOutput] getInst]
    lappend cells $inst
    if { [$inst getName] eq "u_core_clock_mux.u_cell" } { break }
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } { set input [$inst findITerm A] }
    if { $input eq "NULL" } { break }
    set net [$input getNet]
  }
  return $cells
}

# Arrival (ns) at the output of the last cell that the clock paths of two sinks share, on
# the edge that reaches the first sink rising. Variation on the shared part of the tree
# moves both sinks alike, so only the parts below it count against a margin between them.
# property is arrival_max or arrival_min.
proc common_arrival { first second property } {
  set path [clock_path $first]
  set other [clock_path $second]
  set inverting 0
  foreach inst $path {
    if { $inst in $other } {
      set edge [expr { $inverting % 2 ? "fall" : "rise" }]
      set output ""
      foreach term [$inst getITerms] {
        if { [$term isOutputSignal] } { set output [get_pins "[$inst getName]/[[$term getMTerm] getName]"] }
      }
      return [get_property $output ${property}_$edge]
    }
    if { [regexp {__(clk)?inv_} [[$inst getMaster] getName]] } { incr inverting }
  }
  return 0.0
}
