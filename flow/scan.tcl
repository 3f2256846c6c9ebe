# Scan flops: every functional flop of the clk_core and clk_reg trees becomes its scan twin
read_db $::env(STAGE_DIR)/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# The tree that clocks a flop: follow its clock net back through buffers, inverters and
# clock gates to the scan clock muxes. The clock switch's own flops trace back to the
# clk_a and clk_b pins instead and stay plain.
set roots { u_core_clock_mux.u_cell clk_core u_reg_clock_mux.u_cell clk_reg }
proc clock_tree { inst } {
  foreach term [$inst getITerms] {
    if { [[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] in { CLK CLK_N } } {
      set net [$term getNet]
      break
    }
  }
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { return "" }
    set cell [$driver getInst]
    set name [$cell getName]
    if { [dict exists $::roots $name] } { return [dict get $::roots $name] }
    set master [[$cell getMaster] getName]
    if { [regexp {__(s?dlclkp|clkbuf|buf|clkinv|inv|clkdlybuf)} $master] } {
      set net [[$cell findITerm [expr { [string match *dlclkp* $master] ? "CLK" : "A" }]] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan twin of each flop kind: the same pins, with SCD and SCE added
set twins {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if { [regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} $name -> kind size] } {
      set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$size]
      if { $twin ne "NULL" } { dict set twins $name $twin }
    }
  }
}

# Until the chains are stitched after global placement, each scan input holds the flop's
# own output, so that no input floats. scan_en reaches every twin.
set scan_enable [$block findNet scan_en]
set swapped { clk_core 0 clk_reg 0 }
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $twins $master] } { continue }
  set tree [clock_tree $inst]
  if { $tree eq "" } {
    incr left
    continue
  }

  # The twin has two more pins, so it replaces the flop under the same name, and takes its
  # place in the floorplan's regions and groups.
  set name [$inst getName]
  set twin [odb::dbInst_create $block [dict get $twins $master] "${name}_scan"]
  set region [$inst getRegion]
  set group [$inst getGroup]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" } {
      [$twin findITerm [[$term getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  if { $group ne "NULL" } { $group addInst $twin }
  if { $region ne "NULL" && $group eq "NULL" } { $region addInst $twin }
  set output [$twin findITerm Q]
  if { [$output getNet] eq "NULL" } {
    $output connect [odb::dbNet_create $block "${name}_scan_loop"]
  }
  [$twin findITerm SCD] connect [$output getNet]
  [$twin findITerm SCE] connect $scan_enable
  odb::dbStringProperty_create $twin scan_tree $tree
  dict incr swapped $tree
}
global_connect
puts "scan flops: [dict get $swapped clk_core] on clk_core, [dict get $swapped clk_reg] on clk_reg, $left flops left plain"

write_db $::env(STAGE_DIR)/scan.odb
write_def $::env(STAGE_DIR)/scan.def
