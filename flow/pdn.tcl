# Power grid: met1 rails, met4 and met5 straps, memories joined on met5
read_db $::env(STAGE_DIR)/floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, fed over its met5 straps
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Memories: the met5 straps cross the vertical met4 bars of each ring. Only unturned and
# mirrored memories are taken, so a turned one is left off the grid and fails the checks.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid memories -layers {met4 met5}

pdngen

write_db $::env(STAGE_DIR)/pdn.odb
write_def $::env(STAGE_DIR)/pdn.def
