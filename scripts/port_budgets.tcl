# Worst slack of each port budget, on the sign-off's layout and parasitics
#
# Runs in OpenROAD: SIGNOFF_OUT names the sign-off's output folder of mpt_top. Each mode and
# corner is timed in a session of its own, setup at ss and hold at ff.

set groups {
  "sample inputs"          { smp_* err_ready }
  "stream and dif_sel"     { err_data* err_valid dif_sel* }
  "register port"          { reg_* }
}
set scenes { rate_a ss_100C_1v60 max rate_a ff_n40C_1v95 min rate_b ss_100C_1v60 max rate_b ff_n40C_1v95 min }

# Every scene in a session of its own
if { ![info exists ::env(PORT_SCENE)] } {
  set rows {}
  foreach { mode corner delay } $scenes {
    set ::env(PORT_SCENE) "$mode $corner $delay"
    if { [catch { exec [info nameofexecutable] -exit -no_splash [info script] 2>@ stderr } output] } {
      puts "port budgets: $mode $corner failed"
      puts $output
      exit 1
    }
    foreach line [split $output "\n"] {
      if { [string match "slack *" $line] } { lappend rows [lrange $line 1 end] }
    }
  }
  puts [format "%-20s %-7s %-6s %9s  %s" "ports" mode check slack "worst path"]
  foreach row $rows {
    lassign $row mode check name slack path
    puts [format "%-20s %-7s %-6s %9.3f  %s" $name $mode $check $slack $path]
  }
  exit 0
}
lassign $::env(PORT_SCENE) mode corner delay
set out $::env(SIGNOFF_OUT)

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $out/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $out/parasitics/$corner.spef] 1]
read_spef $out/parasitics/$corner.spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc constraints/common.sdc
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

foreach { name patterns } $groups {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set worst ""
  foreach side { from to } ports [list $inputs $outputs] {
    if { [llength $ports] == 0 } { continue }
    set path [lindex [find_timing_paths -$side $ports -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    if { $path eq "" } { continue }
    set slack [expr { [$path slack] * 1e9 }]
    set where [expr { $side eq "from" ? "[get_full_name [lindex [[$path path] pins] end]] to [get_full_name [$path pin]]" : "at [get_full_name [$path pin]]" }]
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack $where]
    }
  }
  if { $worst eq "" } {
    puts "port budgets: no timed path at $name in $mode"
    exit 1
  }
  puts [list slack $mode [expr { $delay eq "max" ? "setup" : "hold" }] $name {*}$worst]
}
exit 0
