# Antenna check of a routed DEF by the open checker that sign-off runs. It differs from the
# layout tool's own on some nets into the memories, which the ECO stage then protects.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
