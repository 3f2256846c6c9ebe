# Hand-off views read back: the abstract and every timing model must parse, and each model
# must have exactly the abstract's signal pins.
read_lef $::env(TECH_LEF)
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster mpt_top]
if { $master eq "NULL" } { error "$::env(CHECK_LEF): no macro mpt_top" }

set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in { POWER GROUND } } {
    if { [llength [[lindex [$mterm getMPins] 0] getGeometry]] > 0 } { lappend supply_pins [$mterm getName] }
  } else {
    lappend signal_pins [$mterm getName]
  }
}
if { [llength $supply_pins] < 2 } { error "$::env(CHECK_LEF): supply pins [join $supply_pins ", "] only" }
puts "abstract: [llength $signal_pins] signal pins, supplies [join $supply_pins ", "]"

# Every model has a cell mpt_top, so the timer compares each with those read before it and
# warns of every arc that another mode lacks.
suppress_message STA 1111
set failures 0
foreach model $::env(CHECK_LIBS) {
  read_liberty $model
  set library [file rootname [file tail $model]]
  set cell [get_lib_cells -quiet $library/mpt_top]
  if { $cell eq "" } {
    puts "FAIL $model: no cell mpt_top in library $library"
    incr failures
    continue
  }
  set missing {}
  foreach name $signal_pins {
    if { [$cell find_liberty_port $name] eq "NULL" } { lappend missing $name }
  }
  set bits 0
  foreach pin [get_lib_pins $library/mpt_top/*] {
    if { ![$pin is_bus] } { incr bits }
  }
  if { [llength $missing] > 0 || $bits != [llength $signal_pins] } {
    puts "FAIL $model: $bits pins, [llength $missing] of the abstract's missing ([lrange $missing 0 4])"
    incr failures
  } else {
    puts "pass $model: $bits pins"
  }
}
if { $failures > 0 } { error "$failures timing models failed" }
