# Floorplan: outline, keep-out, memory columns, pins, rows and taps
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
source flow/views.tcl
read_verilog $::env(NETLIST)
link_design mpt_top
read_sdc constraints/common.sdc
read_sdc constraints/rate_a.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } { return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }] }

# Measured area
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getName] eq $sram_master } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
puts [format "cells %.0f um2, %d memories %.0f um2" $cell_area [llength $macros] $macro_area]

# Outline fixed at RTL freeze (the plan, Floorplan): 6667 sites by 752 rows, which is 55%
# utilization of the frozen synthesis at 1.5:1. A later netlist change does not move it.
set row_height 2.72
set site_width 0.46
set core_width [expr { 6667 * $site_width }]
set core_height [expr { 752 * $row_height }]
set margin_x 10.12
set margin_top 10.0
set margin_bottom 10.88
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + $margin_top + $margin_bottom }]
set core_x0 $margin_x
set core_y0 $margin_bottom
set core_x1 [expr { $core_x0 + $core_width }]
set core_y1 [expr { $core_y0 + $core_height }]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
puts [format "die %.2f x %.2f um (%.3f mm2), core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height [expr { $die_width * $die_height / 1e6 }] $core_width $core_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]

# Keep-out for the sample-clock PLL: northwest corner, 20% of the die width by 25% of its
# height, closed to cells and to wires on every layer, the power grid included.
# Its edges sit on the 5 nm manufacturing grid, or the met5 straps that end at it do not.
set keepout_x1 [expr { 0.005 * ceil(0.20 * $die_width / 0.005) }]
set keepout_y0 [expr { 0.005 * floor(0.75 * $die_height / 0.005) }]
set keepout [list 0 [expr { round($keepout_y0 * $dbu) }] [expr { round($keepout_x1 * $dbu) }] [expr { round($die_height * $dbu) }]]
odb::dbBlockage_create $block {*}$keepout
# Obstructions go on the routing layers only. The kit's stream map writes an obstruction on
# mcon as mcon itself, which the GDS then carries as one large contact.
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

# Rows in the keep-out start at its east edge.
set site_dbu [expr { round($site_width * $dbu) }]
set row_x0 [expr { round($core_x0 * $dbu) }]
set row_start [expr { $row_x0 + $site_dbu * int(ceil(double([lindex $keepout 2] - $row_x0) / $site_dbu)) }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= [lindex $keepout 1] } { continue }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set sites [expr { ([$box xMax] - $row_start) / $site_dbu }]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_start [$box yMin] $orient HORIZONTAL $sites $site_dbu
}

# Memory columns, west to east in the order of the data flow. Each entry is a memory
# (found by its name among the instances of the memory master), its column, and its
# orientation: the read port's controls on the east edge face the logic that reads it
# every cycle. A memory's supply ring has upright met4 bars, which the met5 straps cross
# only while the memory is unturned or mirrored, so no memory is turned by 90 degrees.
set placement {
  u_tap0 1 R0   u_tap1 1 R0   u_tap2 1 R0
  u_fft_sum* 2 R0   u_coef0 2 MY   u_coef1 2 MY   u_fft_dif* 2 R0
  u_acc_re0 3 R0   u_acc_im0 3 R0   u_acc_pw0 3 R0
  u_acc_re1 4 MY   u_acc_im1 4 MY   u_acc_pw1 4 MY   u_bin 4 R0
}

# Logic between the columns, in shares of the free width: capture and the clock switch to
# the west, the filter bank, the two transforms and cross-spectrum, the accumulate adders,
# and the weighting and error stream to the east. The accumulate adders get about 200 um,
# since the buses of six memories meet there and 120 um overflowed in global routing.
set shares { 150 230 460 220 183 }
set macro_width [um [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [um [[[lindex $macros 0] getMaster] getHeight]]
set free_width [expr { $core_width - 4 * $macro_width }]
set share_sum [tcl::mathop::+ {*}$shares]
set x $core_x0
set column_x {}
foreach share [lrange $shares 0 3] {
  set x [expr { $x + $free_width * $share / $share_sum }]
  set x [expr { $core_x0 + $site_width * round(($x - $core_x0) / $site_width) }]
  lappend column_x $x
  set x [expr { $x + $macro_width }]
}

# Memories stand with their top edges 0.8 um above a line of the 6.9 um global-routing grid,
# where their north pins route cleanly, so they are stacked on a pitch of whole steps. At
# least 80 um lie between them for the data buses on their north and south edges, up to
# 160 um where the column has room. The core edge is on the row grid and can't also meet
# that rule, so the south member stands at least 40 um above it, on rows long enough for
# taps. With 16 um the routes along the south edge under the columns overflowed. Column 1
# stays below the keep-out.
set step 6.9
set bottom_y [expr { $core_y0 + 40.0 }]
set bottom_y [expr { $step * ceil(($bottom_y + $macro_height - 0.8) / $step) + 0.8 - $macro_height }]
set least_pitch [expr { $step * ceil(($macro_height + 80.0) / $step) }]
set most_pitch [expr { $step * ceil(($macro_height + 160.0) / $step) }]
foreach column { 1 2 3 4 } {
  set members {}
  foreach { pattern number orient } $placement {
    if { $number != $column } { continue }
    set found {}
    foreach inst $macros {
      if { [string match "*$pattern.*" [$inst getName]] } { lappend found $inst }
    }
    if { [llength $found] != 1 } { error "memory $pattern: [llength $found] instances match" }
    lappend members [lindex $found 0] $orient
  }
  set count [expr { [llength $members] / 2 }]
  set top_limit [expr { $column == 1 ? $keepout_y0 - 20.0 : $core_y1 - 20.0 }]
  set pitch [expr { $step * floor(($top_limit - $bottom_y - $macro_height) / ($count - 1) / $step) }]
  set pitch [expr { min($pitch, $most_pitch) }]
  if { $pitch < $least_pitch } { error "column $column does not fit under its limit" }
  # North first in the list
  set y [expr { $bottom_y + ($count - 1) * $pitch }]
  foreach { inst orient } $members {
    place_macro -macro_name [$inst getName] -location [list [lindex $column_x [expr { $column - 1 }]] $y] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set y [expr { $y - $pitch }]
  }
  puts [format "column %d: %d memories at x %.2f um, pitch %.1f um" $column $count \
    [lindex $column_x [expr { $column - 1 }]] $pitch]
}

# Taps every 14 um, rows cut 2 um clear of the memories
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 2

# Pins: clocks, samples and the feed switch select on the west edge below the keep-out,
# the error stream on the east edge, and the register port, resets and scan on the south
# edge between the memory columns.
proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_name $port] }
  }
  return $names
}
set pin_margin 10.0
set south_free {}
set x 0.0
foreach column $column_x {
  lappend south_free [list [expr { $x + $pin_margin }] [expr { $column - $pin_margin }]]
  set x [expr { $column + $macro_width }]
}
lappend south_free [list [expr { $x + $pin_margin }] [expr { $die_width - $pin_margin }]]

# Scan pins go in pairs, scan_in and scan_out of one chain side by side, spread evenly
# from west to east over the south edge between the columns. Chains are stitched later
# by location, and each runs from its pair up into its own strip of the die and back.
set free_length 0.0
foreach span $south_free { set free_length [expr { $free_length + [lindex $span 1] - [lindex $span 0] }] }
for { set chain 0 } { $chain < 16 } { incr chain } {
  set along [expr { $free_length * ($chain + 0.5) / 16 }]
  foreach span $south_free {
    set length [expr { [lindex $span 1] - [lindex $span 0] }]
    if { $along < $length } { break }
    set along [expr { $along - $length }]
  }
  set x [expr { [lindex $span 0] + $along }]
  place_pin -pin_name "scan_in\[$chain\]" -layer met2 -location [list [expr { $x - 1.0 }] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer met2 -location [list [expr { $x + 1.0 }] 0] -force_to_die_boundary
}

# Clock pins face the column 1 channel nearest the middle of the die, so that the tree
# starts level with the spine that runs east through the channels.
set gaps {}
set column_tops {}
foreach inst $macros {
  if { abs([um [[$inst getBBox] xMin]] - [lindex $column_x 0]) < 1.0 } {
    lappend column_tops [list [um [[$inst getBBox] yMin]] [um [[$inst getBBox] yMax]]]
  }
}
set column_tops [lsort -real -index 0 $column_tops]
foreach lower [lrange $column_tops 0 end-1] upper [lrange $column_tops 1 end] {
  lappend gaps [expr { ([lindex $lower 1] + [lindex $upper 0]) / 2 }]
}
set middle [expr { $die_height / 2 }]
set clock_y [lindex [lsort -real -index 1 [lmap gap $gaps { list $gap [expr { abs($gap - $middle) }] }]] 0 0]
set pin_pitch 5.44
foreach name { clk_scan clk_a clk_b } offset { -0.5 0.5 1.5 } {
  place_pin -pin_name $name -layer met3 -location [list 0 [expr { $clock_y + $offset * $pin_pitch }]] -force_to_die_boundary
}

# The register port sits at the southwest corner: clk_reg at the foot of the west edge and
# the port's pins at the west end of the south edge. The register side's logic is placed
# freely. Held in a region 200 um high between them, it crowded that corner past what
# global routing could carry (trial u2). Its inputs have no minimum delay, so every input needs hold delay as long as
# clk_reg's insertion at the fast corner. From the middle of the west edge to the port at the
# middle of the south edge that insertion came to 0.98 ns, which took about 7 ns of delay
# cells at the slow corner and left the port's setup 0.05 ns short in the flow's timing.
set register_y [expr { $core_y0 + 30.0 }]
place_pin -pin_name clk_reg -layer met3 -location [list 0 $register_y] -force_to_die_boundary
set register_x1 [expr { [lindex $column_x 0] - $pin_margin }]
set_io_pin_constraint -pin_names [port_names { reg_* }] \
  -region [format "bottom:%.2f-%.2f" $pin_margin $register_x1]

set_io_pin_constraint -pin_names [port_names { smp_* dif_sel* }] \
  -region [format "left:%.2f-%.2f" $core_y0 [expr { $keepout_y0 - $pin_margin }]]
set_io_pin_constraint -pin_names [port_names { err_* }] -region right:*
set_io_pin_constraint -pin_names [port_names { rst_* scan_mode scan_en }] -region bottom:*
set excluded [list -exclude top:* -exclude [format "left:%.2f-%.2f" [expr { $keepout_y0 - $pin_margin }] $die_height]]
foreach column $column_x {
  lappend excluded -exclude [format "bottom:%.2f-%.2f" [expr { $column - $pin_margin }] [expr { $column + $macro_width + $pin_margin }]]
}
place_pins -hor_layers met3 -ver_layers met2 {*}$excluded

# The switch ORs its two gated clocks. An OR's falling edge is twice as slow as its rising
# one at the slow corner, and the memories launch their read data on the falling edge, so
# the OR is rebuilt as a NAND of the inverted gated clocks, which passes both edges alike.
set or_gate [[[[[$block findInst u_core_clock_mux.u_cell] findITerm A0] getNet] getFirstOutput] getInst]
set nand [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_4] u_clock_switch_nand]
foreach pin { A B } {
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_4] u_clock_switch_invert_$pin]
  set inverted [odb::dbNet_create $block u_clock_switch_inverted_$pin]
  [$inverter findITerm A] connect [[$or_gate findITerm $pin] getNet]
  [$inverter findITerm Y] connect $inverted
  [$nand findITerm $pin] connect $inverted
}
[$nand findITerm Y] connect [[$or_gate findITerm X] getNet]
odb::dbInst_destroy $or_gate

# Clock root beside the clock pins: both sides of the clock switch, its NAND and the two scan
# muxes. Placement would pull them to the logic that drives their selects, a millimetre and
# more from the pins. They are fixed and kept from resizing.
proc free_place { width x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr { round($x * $dbu) }]
  set y [expr { round($y * $dbu) }]
  set width [expr { round($width * $dbu) }]
  set rows [lmap row [$block getRows] { list $row [expr { abs([[$row getBBox] yMin] - $y) }] }]
  foreach entry [lrange [lsort -integer -index 1 $rows] 0 20] {
    set row [lindex $entry 0]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set taken {}
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      if { [$inst isPlaced] && [$bbox yMin] < [$box yMax] && [$bbox yMax] > [$box yMin] } {
        lappend taken [list [$bbox xMin] [$bbox xMax]]
      }
    }
    set start [expr { [$box xMin] + $site * int(ceil(double(max($x, [$box xMin]) - [$box xMin]) / $site)) }]
    foreach span [lsort -integer -index 0 $taken] {
      if { [lindex $span 1] <= $start || [lindex $span 0] >= $start + $width } { continue }
      set start [expr { [$box xMin] + $site * int(ceil(double([lindex $span 1] - [$box xMin]) / $site)) }]
    }
    if { $start + $width <= [$box xMax] } { return [list $start [$box yMin] [$row getOrient]] }
  }
  error "no room for a clock root cell near $x $y"
}
# The scan mux of clk_core drives the spine's inverters beside it. Its strongest size clocks
# every sink of clk_core 0.2 ns sooner than mux2_4, whose 0.42 ns edge also slowed the spine.
[$block findInst u_core_clock_mux.u_cell] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]

set root_cells { u_clock_switch.u_gate_a.u_cell u_clock_switch.u_gate_b.u_cell u_clock_switch_invert_A
  u_clock_switch_invert_B u_clock_switch_nand u_core_clock_mux.u_cell u_reg_clock_mux.u_cell }
set root_x [expr { $core_x0 + 20.0 }]
foreach name $root_cells {
  set inst [$block findInst $name]
  set y [expr { $name eq "u_reg_clock_mux.u_cell" ? $register_y : $clock_y }]
  set spot [free_place [um [[$inst getMaster] getWidth]] $root_x $y]
  $inst setOrient [lindex $spot 2]
  $inst setLocation [lindex $spot 0] [lindex $spot 1]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# The switch's flops follow its gates into a region west of column 1, so that the short
# trees of clk_a and clk_b stay beside the pins.
set region [odb::dbRegion_create $block clock_switch]
odb::dbBox_create $region [expr { round($core_x0 * $dbu) }] [expr { round(($clock_y - 40.0) * $dbu) }] \
  [expr { round(([lindex $column_x 0] - 10.0) * $dbu) }] [expr { round(($clock_y + 40.0) * $dbu) }]
foreach inst [$block getInsts] {
  if { [string match u_clock_switch.* [$inst getName]] && ![$inst isFixed] } {
    $region addInst $inst
  }
}
puts [format "clock pins and root at y %.1f um, clk_reg and the register port at y %.1f um" \
  $clock_y $register_y]

# Each accumulator bank's port 0 is read for the register port through 32 registers of its
# own, and its clock is fed from among them. Placed freely, they gathered near the port's
# read mux, up to 1.6 mm from their banks, so their memories' clocks ran that far and came
# last in the tree. Each bank's registers stay in the channel below the bank, whose port 0
# data pins face it, in a region as wide as the bank. The south bank's channel is the 40 um
# strip along the core's edge, and held there, its read data took detours of up to 11 ns
# through repair buffers (trials u10 and u12), so its registers stand in the channel above it.
set bank_regions 0
foreach inst $macros {
  if { ![string match u_accumulate.u_acc_* [$inst getName]] } { continue }
  set box [$inst getBBox]
  set region [odb::dbRegion_create $block "[$inst getName]_read"]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region "[$inst getName]_read"]
  if { [$box yMin] - round($core_y0 * $dbu) >= round(60 * $dbu) } {
    set y0 [expr { [$box yMin] - round(60 * $dbu) }]
    set y1 [expr { [$box yMin] - round(4 * $dbu) }]
  } else {
    set y0 [expr { [$box yMax] + round(4 * $dbu) }]
    set y1 [expr { [$box yMax] + round(60 * $dbu) }]
  }
  odb::dbBox_create $region [expr { [$box xMin] - round(20 * $dbu) }] $y0 [expr { [$box xMax] + round(20 * $dbu) }] $y1
  foreach end [get_fanout -from [get_pins [$inst getName]/dout0*] -endpoints_only] {
    set register [sta::sta_to_db_inst [get_cells -of_objects $end]]
    if { [[$register getMaster] isBlock] || [$register getGroup] ne "NULL" } { continue }
    $group addInst $register
    incr bank_regions

    # The register's load enable is a mux in front of its data pin. Left free, the mux was
    # placed away from the bank, and the read data ran there and back through twelve
    # buffers, 0.9 ns past the half cycle (trial u9).
    set driver [[[sta::sta_to_db_inst [get_cells -of_objects $end]] findITerm [get_property $end lib_pin_name]] getNet]
    if { $driver ne "NULL" && [$driver getFirstOutput] ne "NULL" } {
      set mux [[$driver getFirstOutput] getInst]
      if { ![[$mux getMaster] isBlock] && [$mux getGroup] eq "NULL" } { $group addInst $mux }
    }
  }
}
puts "read registers of the accumulator banks' port 0 held below their banks: $bank_regions"

file mkdir $::env(STAGE_DIR)
write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
