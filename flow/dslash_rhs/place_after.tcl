# dslash_rhs after global placement

# Release the read word registers
# They were fixed for global placement only, so that timing repair and legalization may size and
# move them like any other cell.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_read_mux/data\\\[[0-9]+\\\]} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "place after: $released read word registers released"

# Stitch the scan chains and run the stage checks
source $::env(PROJECT_ROOT)/flow/common/scan.tcl
