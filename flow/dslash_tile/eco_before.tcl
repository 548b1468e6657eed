# dslash_tile guides ahead of the ECO

# The incremental global router takes the database's guides back as its routes. The trunk guides that
# the global-route stage widens to three cells came back disconnected, and the ECO's detailed route
# stopped on DRT-0218 for 124 clock nets (run tile-route-7). The trunk nets are routed and the ECO
# changes none of them, so their guides go back to one cell across before it starts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Take the routing cell from the global-route grid
set grid_x [[$block getGCellGrid] getGridX]
set cell [expr {[lindex $grid_x 2] - [lindex $grid_x 1]}]

# Narrow the widened guides
# A wire guide is widened across its layer's direction, and the two end cells on the layer below it
# along the same axis, so the layer of the wire gives the axis in both cases. A short segment can be
# as long as it is wide once widened, so the box's shape cannot.
# Undo the widening of one span, which the die's edge may have clipped to two cells
proc narrow_span {low high die_low die_high cell} {
    if {$high - $low == 3 * $cell} {
        return [list [expr {$low + $cell}] [expr {$high - $cell}]]
    }
    if {$high - $low == 2 * $cell && $low == $die_low} {
        return [list $low [expr {$low + $cell}]]
    }
    if {$high - $low == 2 * $cell && $high == $die_high} {
        return [list [expr {$high - $cell}] $high]
    }
    return {}
}

set die [$block getDieArea]
set narrowed 0
set left 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [$guide getLayer]
        set via_layer [$guide getViaLayer]
        set wire_layer [expr {$via_layer eq $layer ? $layer : $via_layer}]
        if {[$wire_layer getName] ni {M6 M7} || ($via_layer ne $layer && \
                [$via_layer getRoutingLevel] != [$layer getRoutingLevel] + 1)} {
            continue
        }
        if {[$wire_layer getDirection] eq "HORIZONTAL"} {
            set span [narrow_span [$box yMin] [$box yMax] [$die yMin] [$die yMax] $cell]
            if {![llength $span]} {
                continue
            }
            set narrow [odb::new_Rect [$box xMin] [lindex $span 0] [$box xMax] [lindex $span 1]]
        } else {
            set span [narrow_span [$box xMin] [$box xMax] [$die xMin] [$die xMax] $cell]
            if {![llength $span]} {
                continue
            }
            set narrow [odb::new_Rect [lindex $span 0] [$box yMin] [lindex $span 1] [$box yMax]]
        }
        if {$via_layer ne $layer && [$box dx] != [$box dy] && min([$narrow dx], [$narrow dy]) != $cell} {
            incr left
            continue
        }
        odb::dbGuide_create $net $layer $via_layer $narrow 0
        odb::dbGuide_destroy $guide
        incr narrowed
    }
}
puts "eco guides: $narrowed trunk guides narrowed to one cell, cell [ord::dbu_to_microns $cell] um"

# Refuse a guide still wider than one cell across its wire's direction
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [$guide getLayer]
        if {[$guide getViaLayer] eq $layer && [$layer getName] in {M6 M7}} {
            set across [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box dy] : [$box dx]}]
            if {$across > $cell} {
                incr left
                puts "eco guides: [$net getName] keeps a guide on [$layer getName] of\
                    [ord::dbu_to_microns [$box dx]] x [ord::dbu_to_microns [$box dy]] um at\
                    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
            }
        }
    }
}
if {$left} {
    utl::error FLW 77 "eco guides: $left clock guides on M6 or M7 are still wider than one cell"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
