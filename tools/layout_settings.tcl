# Settings of the layout tool, sourced by the layout stages from the clock tree on

# Repair closes every end within reach. A crossing into the clock switch misses by 1.6 ns
# until the constraints bound it, and without this the repair of setup takes back all it
# did for the others.
set_opt_config -close_reachable 1
