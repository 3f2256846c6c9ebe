# LEF abstract of the routed block, for the chip level
read_db $::env(STAGE_DIR)/eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set lef $::env(ABSTRACT_LEF)

write_abstract_lef -bloat_occupied_layers $lef.raw
set file [open $lef.raw]
set lines [split [read $file] "\n"]
close $file
file delete $lef.raw

# Supply pins and their layers
set supply_layers {}
set supply_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } { continue }
  lappend supply_nets [$net getName]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        if { $name ni $supply_layers } { lappend supply_layers $name }
      }
    }
  }
}
if { [llength $supply_nets] == 0 || [llength $supply_layers] == 0 } {
  error "the block has no supply pins"
}

# Keep-out boxes, from the block's obstructions
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set rect [format "%.3f %.3f %.3f %.3f" [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  if { $rect ni $keepout } { lappend keepout $rect }
}
if { [llength $keepout] == 0 } { error "the block has no keep-out" }

# The writer closes every layer in use over the whole block, the supply straps' layer too,
# which would leave the chip's grid no way onto the straps. That layer stays open but for
# the keep-out, which is closed on every routing and cut layer.
set closed_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] in { ROUTING CUT } } { lappend closed_layers [$layer getName] }
}
set keepout_lines {}
foreach layer $closed_layers {
  lappend keepout_lines "    LAYER $layer ;"
  foreach rect $keepout { lappend keepout_lines "      RECT $rect ;" }
}

set output {}
set section ""
set layer ""
foreach line $lines {
  if { [regexp {^  OBS\s*$} $line] } {
    set section obstructions
  } elseif { $section eq "obstructions" && [regexp {^  END\s*$} $line] } {
    lappend output {*}$keepout_lines
    set section done
  } elseif { $section eq "obstructions" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    if { $layer in $supply_layers } { continue }
  } elseif { $section eq "obstructions" && $layer in $supply_layers } {
    continue
  }
  lappend output $line
}
if { $section ne "done" } { error "the abstract has no obstructions section" }
set text [join $output "\n"]

# Every port of the block must stand as a pin, and each supply on its layer.
set pins [regexp -all -line {^  PIN \S+} $text]
if { $pins != [llength [$block getBTerms]] } {
  error "the abstract has $pins pins for [llength [$block getBTerms]] ports"
}
foreach net $supply_nets {
  if { ![regexp "\n  PIN $net\n.*?\n  END $net\n" $text pin] } { error "the abstract has no pin $net" }
  foreach layer $supply_layers {
    if { ![regexp "LAYER $layer ;" $pin] } { error "the abstract's pin $net has no shape on $layer" }
  }
}

set file [open $lef w]
puts -nonewline $file $text
close $file
puts [format "abstract: %d pins, supplies %s on %s, keep-out closed on %d layers" $pins \
  [join $supply_nets ", "] [join $supply_layers ", "] [llength $closed_layers]]
