# Synthesis of mpt_top at the slow corner
# Words: output folder, pass (flat or units), then the RTL files.
lassign $argv out pass
set sources [lrange $argv 2 end]
file mkdir $out
set_thread_count $::env(THREADS)

# Cells first, memory last: the first library sets the units.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)

# Probe and low-power cells carry shapes on every layer or need a second supply. Scan flops are
# left to the scan stage, which swaps each plain flop for its twin, and flops with an enable
# are barred because their scan twins cost about twice as much setup time.
set_dont_use {
  sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}

# Registers stay as written, so the sign-off's register checks and equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Scan flops, swapped in after synthesis, are slower to set up and to launch, so paths
# between registers get 5% more than the constraints' derate.
set_layout_estimate -figures {derate 0.05}

# The unit pass keeps each unit as a module only to count its cells.
if { $pass eq "units" } {
  set_keep_hierarchy {
    mpt_clock_switch mpt_capture mpt_sequencer mpt_channelizer mpt_fft mpt_xspec
    mpt_accumulate mpt_weight mpt_err_stream mpt_regs
  }
}

read_rtl -top mpt_top $sources
read_sdc constraints/common.sdc
read_sdc constraints/rate_a.sdc

synthesize

report_results > $out/$pass.results.rpt
report_cell_usage > $out/$pass.cells.rpt
report_checks -path_count 20 > $out/$pass.timing.rpt
if { $pass eq "units" } {
  foreach cell [get_cells *] {
    set name [get_name $cell]
    set unit [expr { [string first / $name] > 0 ? [lindex [split $name /] 0] : "(top level)" }]
    set kind [expr { [get_property $cell ref_name] eq "sky130_sram_1kbyte_1rw1r_32x256_8" ? "memories" : "cells" }]
    incr count($unit,$kind)
    set units($unit) 1
  }
  set report [open $out/units.count.rpt w]
  puts $report [format "%-16s %8s %9s" unit cells memories]
  foreach unit [lsort [array names units]] {
    foreach kind { cells memories } {
      if { ![info exists count($unit,$kind)] } { set count($unit,$kind) 0 }
    }
    puts $report [format "%-16s %8d %9d" $unit $count($unit,cells) $count($unit,memories)]
  }
  close $report
}
if { $pass eq "flat" } {
  write_netlist -flat $out/mpt_top.v
}
