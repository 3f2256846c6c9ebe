# Routed database against the gate of continuous integration, in the mode CHECK_MODE:
# constraints that match nothing, unconstrained endpoints, legality, supplies, unrouted nets,
# the router's violations and slack at both corners. A miss fails unless signoff/pending
# lists it, in the sign-off command's own names, or under route_gate/ with the colons as
# slashes where only this gate sees it.
set mode $::env(CHECK_MODE)
set failures 0
proc miss { key text } {
  foreach row $::pending {
    if { [string match $row "mpt_top:$key"] || [string match $row $key]
      || $row eq "route_gate/[string map {: /} $key]" } {
      puts "listed  $key: $text"
      return
    }
  }
  puts "FAIL    $key: $text"
  incr ::failures
}
proc pass { key text } { puts "pass    $key: $text" }

set pending {}
set file [open signoff/pending]
foreach line [split [read $file] "\n"] {
  if { [regexp {^(\S+)} $line -> key] } { lappend pending $key }
}
close $file

read_db $::env(STAGE_DIR)/eco.odb
source flow/corners.tcl
set block [ord::get_db_block]

# Constraints of the mode. Every object that a constraint names must exist, so a warning of
# the reader is a miss.
set ::clock_tree_built 1
foreach sdc [list constraints/common.sdc constraints/$mode.sdc] {
  set count [sta::redirect_string_begin]
  read_sdc $sdc
  set text [sta::redirect_string_end]
  if { [regexp -line {^.*(not found|no objects|matches nothing).*$} $text line] } {
    miss sdc/$mode "$sdc: $line"
  }
}
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(STAGE_DIR)/eco_slow.spef
read_spef -corner fast $::env(STAGE_DIR)/eco_fast.spef

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
if { $text eq "" } {
  pass constrained/$mode "check_setup is clean"
} else {
  miss constrained/$mode [lindex [split $text "\n"] 0]
}

# Legality, supplies, routing and the router's own check are the same in every mode.
if { $mode eq "rate_a" } {
  if { [catch { check_placement -verbose } message] } {
    miss placement "$message"
  } else {
    pass placement "every cell and macro legal"
  }

  set floating 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if { [[$term getMTerm] getSigType] in { POWER GROUND } && [$term getNet] eq "NULL" } {
        incr floating
        set example "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if { $floating } {
    miss grid "$floating supply pins unconnected, first $example"
  } else {
    pass grid "every supply pin connected"
  }

  set unrouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in { POWER GROUND } } { continue }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } { continue }
    if { [$net getWire] eq "NULL" } {
      incr unrouted
      set example [$net getName]
    }
  }
  if { $unrouted } {
    miss routing "$unrouted nets unrouted, first $example"
  } else {
    pass routing "every connected net routed"
  }

  set report $::env(STAGE_DIR)/eco_drc_final.rpt
  if { ![file exists $report] } {
    miss routing/drc "the router's report $report is missing"
  } else {
    set file [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    if { $violations } {
      miss routing/drc "$violations violations in the router's check"
    } else {
      pass routing/drc "no violation in the router's check"
    }
  }
}

# Slack at each corner, for register and port endpoints apart
foreach corner { slow fast } name { ss_100C_1v60 ff_n40C_1v95 } {
  foreach delay { max min } check { setup hold } {
    set worst [dict create $check "" output_$check ""]
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0] {
      set pin [get_full_name [$end pin]]
      set kind [expr { [string first "/" $pin] < 0 ? "output_$check" : $check }]
      set slack [expr { [$end slack] * 1e9 }]
      if { [dict get $worst $kind] eq "" || $slack < [lindex [dict get $worst $kind] 0] } {
        dict set worst $kind [list $slack $pin]
      }
    }
    dict for { kind found } $worst {
      if { $found eq "" } {
        pass slack:$kind/$mode/$name "no negative slack"
      } else {
        miss slack:$kind/$mode/$name [format "%.3f ns at %s" {*}$found]
      }
    }
  }
}

puts "$failures misses not listed in signoff/pending"
if { $failures } { exit 1 }
