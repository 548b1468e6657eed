# dslash_tile guides ahead of the ECO

# The incremental global router takes the database's guides back as its routes. The trunk guides that
# the global-route stage widens to three cells came back disconnected, and the ECO's detailed route
# stopped on DRT-0218 for 124 clock nets (run release-1.0). The trunk nets are routed and the ECO
# changes none of them, so their guides go back to one cell across before it starts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Take the routing cell from the global-route grid
set grid_x [[$block getGCellGrid] getGridX]
set cell [expr {[lindex $grid_x 2] - [lindex $grid_x 1]}]

# Narrow the widened guides
set narrowed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set long [expr {max([$box dx], [$box dy])}]
        set across [expr {min([$box dx], [$box dy])}]
        set layer [$guide getLayer]
        set via_layer [$guide getViaLayer]
        if {$via_layer eq $layer && $across == 3 * $cell && $long > $across} {
            if {[$box dx] > [$box dy]} {
                set narrow [odb::new_Rect [$box xMin] [expr {[$box yMin] + $cell}] [$box xMax] [expr {[$box yMax] - $cell}]]
            } else {
                set narrow [odb::new_Rect [expr {[$box xMin] + $cell}] [$box yMin] [expr {[$box xMax] - $cell}] [$box yMax]]
            }
        } elseif {$via_layer ne $layer && $across == $cell && $long == 3 * $cell} {
            if {[$box dx] > [$box dy]} {
                set narrow [odb::new_Rect [expr {[$box xMin] + $cell}] [$box yMin] [expr {[$box xMax] - $cell}] [$box yMax]]
            } else {
                set narrow [odb::new_Rect [$box xMin] [expr {[$box yMin] + $cell}] [$box xMax] [expr {[$box yMax] - $cell}]]
            }
        } else {
            continue
        }
        odb::dbGuide_create $net $layer $via_layer $narrow 0
        odb::dbGuide_destroy $guide
        incr narrowed
    }
}
puts "eco guides: $narrowed trunk guides narrowed to one cell, cell [ord::dbu_to_microns $cell] um"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
