# dslash_tile clock tree preparation

# Take the SRAM clock pins off the clock net
source $::env(PROJECT_ROOT)/flow/common/sram_clock.tcl

# Take the control clock divider off the clock net
source $::env(BLOCK_FLOW)/ctrl_clock.tcl
