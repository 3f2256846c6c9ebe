# Liberty model of the routed block at one corner in one mode
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set spef $::env(MODEL_SPEF)
set model $::env(MODEL_LIB)

# One corner a session. With several corners loaded, the fast model can take the slow
# corner's clock-to-output, which hides hold misses at the chip level.
read_db $::env(STAGE_DIR)/eco.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)

# Constraints of the mode without set_driving_cell, which names a cell of the library loaded
# and would count its delay into every arc from an input, clock pins too. The chip level
# times its own drivers.
foreach sdc [list constraints/common.sdc constraints/$mode.sdc] {
  set file [open $sdc]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  foreach line $lines {
    if { [regexp {^\s*set_driving_cell\s} $line] } {
      if { [string index [string trimright $line] end] eq "\\" } { error "$sdc: set_driving_cell runs on to the next line" }
      continue
    }
    lappend kept $line
  }
  set copy $model.[file tail $sdc]
  set file [open $copy w]
  puts $file [join $kept "\n"]
  close $file
  read_sdc $copy
  file delete $copy
}
set_propagated_clock [all_clocks]
read_spef $spef

set library [file rootname [file tail $model]]
write_timing_model -library_name $library -cell_name mpt_top $model.raw
set file [open $model.raw]
set text [read $file]
close $file
file delete $model.raw

# What the model leaves out, as a header and in the library's comment
set note "Estimate: the memories have a typical view only, which serves at every corner."
regsub {\n\s*comment\s*:\s*"[^"]*"\s*;} $text "" text
if { ![regsub {\n(\s*library\s*\([^)]*\)\s*\{)} $text "\n\\1\n  comment : \"$note\";" text] } {
  error "$model: no library group"
}
set header [string map [list MODE $mode CORNER $corner SPEF [file tail $spef]] {/*
 * mpt_top in mode MODE at CORNER, an estimate. Written from the routed database with
 * the parasitics of SPEF and the mode's constraints, without their driving cells.
 *
 * The memories have a typical view only, which stands for them at every corner under the
 * constraints' 10% derate, so arcs and checks through a memory are estimates at ss and ff.
 * The constraints' derates (5%, and 10% on the memories) are in the arcs already.
 *
 * Left out:
 *   paths between registers inside the block (the model has the ports' arcs and checks,
 *     the clock tree's delays, the minimum period and the pulse widths);
 *   the drivers of the inputs: arcs start at the pin, and input slew is a table index;
 *   clock uncertainty, except in the minimum period, and the ports' input and output
 *     delays, which the level above sets;
 *   path exceptions with -to or -through (the timer warns of them), so a crossing or a
 *     path that such an exception relaxes can read tighter than in sign-off;
 *   arcs from ports held by case analysis in this mode;
 *   crosstalk, power and noise.
 */
}]
set file [open $model.new w]
puts -nonewline $file "$header$text"
close $file
file rename -force $model.new $model
puts "model: $library"
