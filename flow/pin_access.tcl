# Cell contacts that the platform's cell LEF leaves out

# The cells' layouts hold these mcon cuts on li1 that the LEF gives to a pin (SET_B, RESET_B,
# CLK) or to an obstruction, but the LEF draws no cut there. The router then takes that li1
# for free and can drop its own contact beside the cell's: on SET_B of sdfstp it lands 0.125 um
# off, and the two merge into one cut 0.295 um long (ct.1_b). Each cut is added to its master
# as an obstruction, so that the router keeps its contacts 0.19 um away and enters such a pin
# by its met1 or by a contact that the LEF does draw. Lower left corners in microns, from the
# kit's cell GDS.
set hidden_contacts {
  sky130_fd_sc_hd__sdfstp_*  {6.640 1.445}
  sky130_fd_sc_hd__sdfsbp_*  {6.640 1.445}
  sky130_fd_sc_hd__dfrtp_*   {3.805 0.765}
  sky130_fd_sc_hd__dfrbp_*   {3.805 0.765}
  sky130_fd_sc_hd__dfrtn_1   {3.805 0.765}
  sky130_fd_sc_hd__sdfrtp_*  {6.505 0.765}
  sky130_fd_sc_hd__sdfrbp_*  {6.505 0.765}
  sky130_fd_sc_hd__sdfrtn_1  {6.505 0.765}
  sky130_fd_sc_hd__dlclkp_2  {5.210 1.105}
  sky130_fd_sc_hd__dlclkp_4  {1.525 1.785}
  sky130_fd_sc_hd__fah_1     {3.985 1.785}
  sky130_fd_sc_hd__mux4_1    {7.970 0.765}
  sky130_fd_sc_hd__xor2_2    {0.145 2.125 1.065 2.125}
}

set contact_layer [[ord::get_db_tech] findLayer mcon]
set contact_size [$contact_layer getWidth]
set contact_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set contacts_added 0
foreach contact_lib [[ord::get_db] getLibs] {
  foreach contact_master [$contact_lib getMasters] {
    foreach { pattern corners } $hidden_contacts {
      if { ![string match $pattern [$contact_master getName]] } { continue }
      foreach { x y } $corners {
        set x_min [expr { round($x * $contact_dbu) }]
        set y_min [expr { round($y * $contact_dbu) }]
        set present 0
        foreach box [$contact_master getObstructions] {
          if { [$box getTechLayer] eq $contact_layer && [$box xMin] == $x_min && [$box yMin] == $y_min } {
            set present 1
          }
        }
        if { !$present } {
          odb::dbBox_create $contact_master $contact_layer $x_min $y_min \
            [expr { $x_min + $contact_size }] [expr { $y_min + $contact_size }]
          incr contacts_added
        }
      }
    }
  }
}
puts "cell contacts added as obstructions: $contacts_added"
