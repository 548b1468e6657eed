# dslash_tile final report preparation

# Keep the outline's own obstruction
# The final report deletes every routing obstruction before it writes the DEF. The L outline comes
# with an obstruction over the notch that the database reserves for itself, and deleting it stops
# the report (ODB-1111), so the delete passes over reserved ones.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
        odb::dbObstruction_destroy_any $obstruction
    }
}
