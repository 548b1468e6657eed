# Constraints of one mode for the hand-off

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(HANDOFF_ODB)
set spef $::env(HANDOFF_SPEF)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set output $::env(HANDOFF_OUTPUT)
foreach file [list $database $spef $mode_sdc] {
    if {![file readable $file]} {
        utl::error FLW 60 "handoff: missing $file"
    }
}

# Read the final database and its parasitics
read_db $database
read_spef $spef

# Read the mode's constraints on the built tree
# The port budgets then count from the register nearest the mean clock arrival at both corners, and
# the file that is written names that register's clock pin.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Write them with every object and value resolved
write_sdc -no_timestamp $output

# Name the derated SRAMs in any library
# write_sdc names the library of each corner that the session read, and the integrator's libraries
# may be named otherwise.
set channel [open $output r]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set written {}
foreach line $lines {
    regsub -all {\[get_lib_cells \{[^/\}]+/([^\}]+)\}\]} $line {[get_lib_cells {*/\1}]} line
    if {[string match set_timing_derate* $line] && $line in $written} {
        continue
    }
    lappend written $line
}
set channel [open $output w]
puts $channel [join $written "\n"]
close $channel
puts "handoff: $output from $mode_sdc on $database"
