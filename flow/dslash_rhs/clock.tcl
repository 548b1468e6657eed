# dslash_rhs clock tree follow-up

# Hang the SRAM clock pins on the register tree
source $::env(PROJECT_ROOT)/flow/common/sram_clock.tcl

# Buffer the wire from the clock pin to the root buffer
# The root buffer stands at the middle of its sinks, and the wire from the pin corner is too long
# for the 60 ps clock transition limit at the end-of-life corner.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60

# Read the constraints against the built tree
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is
# built, so the constraints are read again before timing repair. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold against the tree
repair_timing_helper
detailed_placement
check_placement -verbose
