# Decaps and fill in every free site. The site kept clear on each side of a tie cell (npc.2)
# takes a fill cell first, which carries no npc, unless a cell already stands there.
set block [ord::get_db_block]
set fill_master [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
set site [$fill_master getWidth]
set rows {}
foreach row [$block getRows] {
  dict lappend rows [[$row getBBox] yMin] [list [[$row getBBox] xMin] [[$row getBBox] xMax]]
}
set taken {}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] || [[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y [expr { round(2.72 * [$block getDbUnitsPerMicron]) }] } {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" } { continue }
  set box [$inst getBBox]
  set y [$box yMin]
  foreach x [list [expr { [$box xMin] - $site }] [$box xMax]] {
    set free 0
    foreach span [dict get $rows $y] {
      if { $x >= [lindex $span 0] && $x + $site <= [lindex $span 1] } { set free 1 }
    }
    if { [dict exists $taken $y] } {
      foreach span [dict get $taken $y] {
        if { $x < [lindex $span 1] && $x + $site > [lindex $span 0] } { set free 0 }
      }
    }
    if { !$free } { continue }
    set fill [odb::dbInst_create $block $fill_master TIE_FILL_[incr count]_[$inst getId]]
    $fill setOrient [$inst getOrient]
    $fill setLocation $x $y
    $fill setPlacementStatus PLACED
    dict lappend taken $y [list $x [expr { $x + $site }]]
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement { sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1 }
global_connect
check_placement
