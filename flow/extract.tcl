# Extraction with the kit's rules at each corner, as sign-off reads the wires: the slow corner
# with the maximum and the fast one with the minimum. The platform's single set of rules read
# 0.17 ns less than sign-off on the output paths at the slow corner.
proc extract_corners { stem } {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach { corner bound } { slow max fast min } {
    extract_parasitics -ext_model_file $rules.$bound.calibre
    write_spef ${stem}_$corner.spef
  }
  foreach corner { slow fast } {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
