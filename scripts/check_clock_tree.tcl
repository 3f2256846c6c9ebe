# clk_core insertion and skew in both rates, and the read margin of every memory
#
# Runs in OpenROAD (or the layout tool) on a stage's DEF or database, named by LAYOUT.
# Each mode and corner is timed in a session of its own, with one corner's libraries.
# MARGIN_EXTRA (ns) raises the read margin that every memory must show.

set insertion_limit 4.0
set skew_limit 0.6
set hold_uncertainty 0.05
set variation 0.05
set modes { rate_a rate_b }
set corners { ss_100C_1v60 ff_n40C_1v95 }

# Every mode and corner in a session of its own
if { ![info exists ::env(CLOCK_CHECK_SCENE)] } {
  set failed {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(CLOCK_CHECK_SCENE) "$mode $corner"
      if { [catch { exec [info nameofexecutable] -exit -no_splash [info script] >@ stdout 2>@ stderr }] } {
        lappend failed "$mode/$corner"
      }
    }
  }
  if { [llength $failed] > 0 } {
    puts "clock tree check: FAIL in [join $failed {, }]"
    exit 1
  }
  puts "clock tree check: pass in [llength $modes] modes at [llength $corners] corners"
  exit 0
}
lassign $::env(CLOCK_CHECK_SCENE) mode corner
set margin_extra [expr { [info exists ::env(MARGIN_EXTRA)] ? $::env(MARGIN_EXTRA) : 0.0 }]

# Design and views
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)
if { [file extension $::env(LAYOUT)] eq ".odb" } {
  read_db $::env(LAYOUT)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_def $::env(LAYOUT)
}
read_sdc constraints/common.sdc
read_sdc constraints/$mode.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Wires as the stage extracted them for this corner where it left a SPEF beside the layout,
# else as placed
set spef [file rootname $::env(LAYOUT)]_[expr { [string match ss_* $corner] ? "slow" : "fast" }].spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Insertion is the tree's own delay. The 5% of variation is added to the read margin below.
unset_timing_derate

# A full timing update first: arrivals asked of a design with parasitics read and no
# update crash the timer.
report_worst_slack -max -digits 3 > /dev/null

proc arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

# Sinks of clk_core: walk the tree from the scan mux through buffers, inverters and clock
# gates to the clock pins of registers and memories. Antenna diodes on the way are no sinks.
set network {clkbuf|clkdlybuf|clkinv|__buf_|__inv_|dlclkp|dlygate}
set sinks {}
set nets [list [[[$block findInst u_core_clock_mux.u_cell] findITerm X] getNet]]
while { [llength $nets] > 0 } {
  set nets [lassign $nets net]
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } { continue }
    set inst [$term getInst]
    if { [regexp $network [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } { lappend nets [$output getNet] }
      }
    } elseif { [[$term getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock] } {
      lappend sinks "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}

# Insertion and skew
set latest 0.0
set earliest 1e9
set unclocked 0
foreach name $sinks {
  set time [arrival [get_pins $name]]
  if { $time eq "" } {
    incr unclocked
    continue
  }
  dict set sink_time $name $time
  if { $time > $latest } {
    set latest $time
    set latest_sink $name
  }
  if { $time < $earliest } {
    set earliest $time
    set earliest_sink $name
  }
}
set skew [expr { $latest - $earliest }]
set failures 0
puts [format "%s %s: clk_core reaches %d sinks (%d unclocked)" $mode $corner [llength $sinks] $unclocked]
puts [format "  insertion  max %.3f ns at %s" $latest $latest_sink]
puts [format "             min %.3f ns at %s" $earliest $earliest_sink]
puts [format "  skew       %.3f ns" $skew]
if { $corner eq [lindex $corners 0] } {
  if { $latest > $insertion_limit || $skew > $skew_limit || $unclocked > 0 } {
    puts [format "  MISS: insertion within %.1f ns and skew within %.1f ns, every sink clocked" $insertion_limit $skew_limit]
    incr failures
  }
}

# Segments of the latest and the earliest sink's path against the plan's budget: the root
# (pin to the scan mux's output, 1.2 ns), the spine and the tree's levels (1.8 ns), and the
# clock gates and leaf cells below them (0.6 ns)
source flow/clock_paths.tcl
proc output_arrival { inst edge } {
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } {
      return [get_property [get_pins "[$inst getName]/[[$term getMTerm] getName]"] arrival_max_$edge]
    }
  }
}
foreach { label sink } [list latest $latest_sink earliest $earliest_sink] {
  regexp {^(.*)/([^/]+)$} $sink -> inst_name pin_name
  set path [clock_path [[$block findInst $inst_name] findITerm $pin_name]]
  set inverting 0
  set cells {}
  foreach inst $path {
    lappend cells [list $inst [expr { $inverting % 2 ? "fall" : "rise" }]]
    if { [regexp {__(clk)?inv_} [[$inst getMaster] getName]] } { incr inverting }
  }
  set root 0.0
  set tree 0.0
  foreach cell [lreverse $cells] {
    lassign $cell inst edge
    set time [output_arrival $inst $edge]
    if { [$inst getName] eq "u_core_clock_mux.u_cell" } { set root $time }
    if { [string match clk_core_tree_* [$inst getName]] || [string match clk_core_spine* [$inst getName]] } { set tree $time }
    puts [format "    %-8s %7.3f  %s (%s)" $label $time [$inst getName] [string map { sky130_fd_sc_hd__ "" } [[$inst getMaster] getName]]]
  }
  puts [format "  segments of the %s sink: root %.3f ns (1.2), spine and tree %.3f ns (1.8), gates and leaves %.3f ns (0.6)" \
    $label $root [expr { $tree - $root }] [expr { [dict get $sink_time $sink] - $tree }]]
}

# Read margin. Read data is valid only until just after the next rising edge, and the register
# that takes it samples on that edge, so the register must be clocked ahead of its memory by
# its hold time, the hold uncertainty and 5% of each clock path below the point that the two
# share, where variation would move them apart.
puts [format "  %-22s %8s %8s %8s %8s %8s  %s" memory clock register margin needed slack "latest register"]
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } { continue }
  set name [$macro getName]
  set worst ""
  foreach port { 0 1 } {
    set clock_time [dict get $sink_time $name/clk$port]
    set ends [get_fanout -from [get_pins $name/dout$port*] -endpoints_only]
    foreach end $ends {
      set register [get_cells -of_objects $end]
      if { [get_property $register ref_name] eq [[$macro getMaster] getName] } { continue }
      set clock_pin [get_pins -of_objects $register -filter is_register_clock]
      if { [llength $clock_pin] != 1 } { continue }
      set register_time [arrival $clock_pin]
      set path_end [lindex [find_timing_paths -to $end -path_delay min] 0]
      set hold [expr { $path_end eq "" ? 0.0 : [$path_end margin] * 1e9 }]
      set margin [expr { $clock_time - $register_time }]
      set register_term [[sta::sta_to_db_inst $register] findITerm [get_property $clock_pin lib_pin_name]]
      set common [common_arrival [$macro findITerm clk$port] $register_term arrival_max]
      set spread [expr { $variation * ($clock_time - $common) + $variation * ($register_time - $common) }]
      set needed [expr { $hold + $spread + $hold_uncertainty + $margin_extra }]
      set slack [expr { $margin - $needed }]
      if { $worst eq "" || $slack < [lindex $worst 3] } {
        set worst [list $clock_time $register_time $margin $slack $needed [get_full_name $end]]
      }
    }
  }
  if { $worst eq "" } { continue }
  lassign $worst clock_time register_time margin slack needed end
  puts [format "  %-22s %8.3f %8.3f %8.3f %8.3f %8.3f  %s" [string map {.u_macro ""} $name] \
    $clock_time $register_time $margin $needed $slack $end]
  if { $slack < 0 } { incr failures }
}

if { $failures > 0 } {
  puts "$mode $corner: $failures misses"
  exit 1
}
puts "$mode $corner: pass"
exit 0
