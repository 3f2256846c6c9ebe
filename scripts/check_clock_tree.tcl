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
source flow/clock_paths.tcl

# Wires as the stage extracted them for this corner where it left a SPEF beside the layout,
# else as placed
set spef [file rootname $::env(LAYOUT)]_[expr { [string match ss_* $corner] ? "slow" : "fast" }].spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# A full timing update first: arrivals asked of a design with parasitics read and no
# update crash the timer.
report_worst_slack -max -digits 3 > /dev/null

# The clk_core tree from the scan mux through buffers, inverters and clock gates to the clock
# pins of registers and memories. Antenna diodes on the way are no sinks. Each cell keeps
# its children (cells and sink pins) and the edge at its output that reaches its sinks
# rising, since every sink of clk_core takes the rising edge.
set network {clkbuf|clkdlybuf|clkinv|__buf_|__inv_|dlclkp|dlygate}
set mux [$block findInst u_core_clock_mux.u_cell]
set sinks {}
set cells [list $mux]
set children [dict create $mux {}]
set queue [list [list $mux [[$mux findITerm X] getNet]]]
while { [llength $queue] > 0 } {
  set queue [lassign $queue entry]
  lassign $entry driver net
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } { continue }
    set inst [$term getInst]
    if { [regexp $network [[$inst getMaster] getName]] } {
      dict lappend children $driver $inst
      dict set children $inst {}
      lappend cells $inst
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } { lappend queue [list $inst [$output getNet]] }
      }
    } elseif { [[$term getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock] } {
      set name "[$inst getName]/[[$term getMTerm] getName]"
      lappend sinks $name
      dict lappend children $driver $name
    }
  }
}
proc inverting { inst } {
  return [regexp {__(clk)?inv_} [[$inst getMaster] getName]]
}
proc output_pin { inst } {
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } { return [get_pins "[$inst getName]/[[$term getMTerm] getName]"] }
  }
}
# Edge at each cell's output, from the leaves up: a cell's output edge is rise when the
# cells below it up to a sink invert an even number of times.
proc output_edges {} {
  set edges {}
  foreach cell [lreverse $::cells] {
    set edge rise
    foreach child [dict get $::children $cell] {
      if { [dict exists $::children $child] } {
        set below [dict get $edges $child]
        set edge [expr { [inverting $child] ? ($below eq "rise" ? "fall" : "rise") : $below }]
        break
      }
    }
    dict set edges $cell $edge
  }
  return $edges
}
set edges [output_edges]

# Late and early arrival at every sink and every cell's output
proc arrivals {} {
  set late {}
  set early {}
  foreach name $::sinks {
    set pin [get_pins $name]
    dict set late $name [get_property $pin arrival_max_rise]
    dict set early $name [get_property $pin arrival_min_rise]
  }
  foreach cell $::cells {
    set pin [output_pin $cell]
    set edge [dict get $::edges $cell]
    dict set late $cell [get_property $pin arrival_max_$edge]
    dict set early $cell [get_property $pin arrival_min_$edge]
  }
  return [list $late $early]
}

# Insertion is the latest late arrival at a sink. Skew is the largest late arrival at one
# sink less the early arrival at another, with the pessimism of the cells and wires that
# the two share removed, that is less the late and early arrivals' difference at the output
# of the last cell the two share. Each cell's subtree gives its latest late and earliest
# early sink; pairs that part at a cell come from two different children of it.
proc tree_figures { late early } {
  set unclocked 0
  foreach name $::sinks {
    if { [dict get $late $name] eq "" || [dict get $early $name] eq "" } { incr unclocked }
  }
  set worst [list -1e9 {} {} {}]
  set summary {}
  foreach cell [lreverse $::cells] {
    set parts {}
    foreach child [dict get $::children $cell] {
      if { [dict exists $::children $child] } {
        if { [dict exists $summary $child] } { lappend parts [dict get $summary $child] }
      } elseif { [dict get $late $child] ne "" } {
        lappend parts [list [dict get $late $child] $child [dict get $early $child] $child]
      }
    }
    if { [llength $parts] == 0 } { continue }
    set by_late [lsort -real -decreasing -index 0 $parts]
    set by_early [lsort -real -increasing -index 2 $parts]
    dict set summary $cell [list {*}[lrange [lindex $by_late 0] 0 1] {*}[lrange [lindex $by_early 0] 2 3]]
    if { [llength $parts] < 2 } { continue }
    set pessimism [expr { [dict get $late $cell] - [dict get $early $cell] }]
    foreach first [lrange $by_late 0 1] {
      foreach second [lrange $by_early 0 1] {
        if { $first eq $second } { continue }
        set skew [expr { [lindex $first 0] - [lindex $second 2] - $pessimism }]
        if { $skew > [lindex $worst 0] } {
          set worst [list $skew [lindex $first 1] [lindex $second 3] $cell]
        }
      }
    }
  }
  lassign [dict get $summary $::mux] latest latest_sink
  return [list $latest $latest_sink {*}$worst $unclocked]
}

# Derated reading, with the constraints' 5% on every clock cell and wire
lassign [arrivals] late early
lassign [tree_figures $late $early] latest latest_sink skew skew_late skew_early shared unclocked
set failures 0
puts [format "%s %s: clk_core reaches %d sinks (%d unclocked)" $mode $corner [llength $sinks] $unclocked]
puts "  derated (late 1.05, early 0.95, common path removed)"
puts [format "    insertion %.3f ns at %s" $latest $latest_sink]
puts [format "    skew      %.3f ns, %s late %.3f against %s early %.3f, parting after %s" $skew \
  $skew_late [dict get $late $skew_late] $skew_early [dict get $early $skew_early] [$shared getName]]
puts [format "              shared path %.3f ns late, %.3f early; branches %.3f and %.3f ns as drawn" \
  [dict get $late $shared] [dict get $early $shared] \
  [expr { ([dict get $late $skew_late] - [dict get $late $shared]) / 1.05 }] \
  [expr { ([dict get $early $skew_early] - [dict get $early $shared]) / 0.95 }]]
if { $corner eq [lindex $corners 0] } {
  if { $latest > $insertion_limit || $skew > $skew_limit || $unclocked > 0 } {
    puts [format "  MISS: derated insertion within %.1f ns and skew within %.1f ns, every sink clocked" $insertion_limit $skew_limit]
    incr failures
  }
}

# Read margin. Read data is valid only until just after the next rising edge, and the
# register that takes it samples on that edge. So, as in a hold check, the data that the
# memory's next rising edge starts must not reach the register before its late clock and
# its hold time and the hold uncertainty: the memory's early clock plus the early delay from
# its read data pin to the register must come no sooner, with the pessimism of the clock
# path that the two share removed. The memory itself is taken to change its read data at
# that edge with no delay.
set read_lines {}
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } { continue }
  set name [$macro getName]
  set worst ""
  foreach port { 0 1 } {
    set clock_time [dict get $early $name/clk$port]
    foreach data_pin [get_pins $name/dout$port*] {
      set data_time [tcl::mathfunc::max [get_property $data_pin arrival_min_rise] [get_property $data_pin arrival_min_fall]]
      foreach end [get_fanout -from $data_pin -endpoints_only] {
        set register [get_cells -of_objects $end]
        if { [get_property $register ref_name] eq [[$macro getMaster] getName] } { continue }
        set clock_pin [get_pins -of_objects $register -filter is_register_clock]
        if { [llength $clock_pin] != 1 } { continue }
        set register_time [get_property $clock_pin arrival_max_rise]
        set data_path [lindex [find_timing_paths -through $data_pin -to $end -path_delay min] 0]
        set data_delay [expr { $data_path eq "" ? 0.0 : max(0.0, [$data_path data_arrival_time] * 1e9 - $data_time) }]
        set path_end [lindex [find_timing_paths -to $end -path_delay min] 0]
        set hold [expr { $path_end eq "" ? 0.0 : [$path_end margin] * 1e9 }]
        set register_term [[sta::sta_to_db_inst $register] findITerm [get_property $clock_pin lib_pin_name]]
        set pessimism [expr { [common_arrival [$macro findITerm clk$port] $register_term arrival_max] \
          - [common_arrival [$macro findITerm clk$port] $register_term arrival_min] }]
        set margin [expr { $clock_time + $data_delay - $register_time + $pessimism }]
        set needed [expr { $hold + $hold_uncertainty + $margin_extra }]
        set slack [expr { $margin - $needed }]
        if { $worst eq "" || $slack < [lindex $worst 3] } {
          set worst [list $clock_time $register_time $margin $slack $needed [get_full_name $end] $data_delay]
        }
      }
    }
  }
  if { $worst eq "" } { continue }
  lassign $worst clock_time register_time margin slack needed end data_delay
  lappend read_lines [format "  %-22s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s" [string map {.u_macro ""} $name] \
    $clock_time $data_delay $register_time $margin $needed $slack $end]
  if { $slack < 0 } { incr failures }
}

# Raw reading, the tree's own delays
unset_timing_derate
report_worst_slack -max -digits 3 > /dev/null
lassign [arrivals] raw_late raw_early
lassign [tree_figures $raw_late $raw_late] raw_latest raw_latest_sink raw_skew raw_late_sink raw_early_sink
puts "  raw (no derate)"
puts [format "    insertion %.3f ns at %s" $raw_latest $raw_latest_sink]
puts [format "    earliest  %.3f ns at %s" [dict get $raw_late $raw_early_sink] $raw_early_sink]
puts [format "    skew      %.3f ns" $raw_skew]
set sink_time $raw_late
set latest_sink $raw_latest_sink
set earliest_sink $raw_early_sink

# Segments of the latest and the earliest sink's path against the plan's budget: the root
# (pin to the scan mux's output, 1.2 ns), the spine and the tree's levels (1.8 ns), and the
# clock gates and leaf cells below them (0.6 ns)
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
  set path_cells {}
  foreach inst $path {
    lappend path_cells [list $inst [expr { $inverting % 2 ? "fall" : "rise" }]]
    if { [regexp {__(clk)?inv_} [[$inst getMaster] getName]] } { incr inverting }
  }
  set root 0.0
  set tree 0.0
  foreach cell [lreverse $path_cells] {
    lassign $cell inst edge
    set time [output_arrival $inst $edge]
    if { [$inst getName] eq "u_core_clock_mux.u_cell" } { set root $time }
    if { [string match clk_core_tree_* [$inst getName]] || [string match clk_core_spine* [$inst getName]] } { set tree $time }
    puts [format "    %-8s %7.3f  %s (%s)" $label $time [$inst getName] [string map { sky130_fd_sc_hd__ "" } [[$inst getMaster] getName]]]
  }
  puts [format "  segments of the %s sink: root %.3f ns (1.2), spine and tree %.3f ns (1.8), gates and leaves %.3f ns (0.6)" \
    $label $root [expr { $tree - $root }] [expr { [dict get $sink_time $sink] - $tree }]]
}

puts "  read margins (derated, common path removed)"
puts [format "  %-22s %8s %8s %8s %8s %8s %8s  %s" memory early data late margin needed slack "register"]
puts [join $read_lines "\n"]

if { $failures > 0 } {
  puts "$mode $corner: $failures misses"
  exit 1
}
puts "$mode $corner: pass"
exit 0
