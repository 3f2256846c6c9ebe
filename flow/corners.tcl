# Timing views at the slow and the fast corner. The memory has a typical view only, which
# serves both, with the constraints' 10% derate on it.
define_corners slow fast
read_liberty -corner slow $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $::env(SRAM_LIB)
