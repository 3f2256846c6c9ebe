# Clock gate copies at the leaves, and the scan enable and scan mode trees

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

