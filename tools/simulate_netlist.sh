#!/bin/sh
# Poppy run of a testbench on a gate netlist: tools/simulate_netlist.sh FILES.f TOP SEED [+PLUSARG ...]
# The kit's cell models carry specify blocks whose checks have no delays to work with in a
# netlist without timing, so they are turned off.
exec "$(dirname "$0")/simulate.sh" "$@" -nospecify
