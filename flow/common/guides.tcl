# Route guide lifting

# Move one guide segment to the layer of its direction among the two given, with a via stack at each
# end down to the layer that it left, and return its length
proc lift_guide {net guide across up} {
    set tech [ord::get_db_tech]
    set layer [$guide getLayer]
    set level [$layer getRoutingLevel]
    set box [$guide getBox]
    set cell [expr {min([$box dx], [$box dy])}]
    if {[$box dx] > [$box dy]} {
        set target $across
        set ends [list [odb::new_Rect [$box xMin] [$box yMin] [expr {[$box xMin] + $cell}] [$box yMax]] \
            [odb::new_Rect [expr {[$box xMax] - $cell}] [$box yMin] [$box xMax] [$box yMax]]]
    } else {
        set target $up
        set ends [list [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $cell}]] \
            [odb::new_Rect [$box xMin] [expr {[$box yMax] - $cell}] [$box xMax] [$box yMax]]]
    }
    set target_level [$target getRoutingLevel]
    odb::dbGuide_create $net $target $target $box 0
    foreach end $ends {
        for {set stack $level} {$stack < $target_level} {incr stack} {
            odb::dbGuide_create $net [$tech findRoutingLayer $stack] [$tech findRoutingLayer [expr {$stack + 1}]] $end 0
        }
    }
    odb::dbGuide_destroy $guide
    return [expr {max([$box dx], [$box dy])}]
}

# Widen a guide segment by one routing cell on each side across its direction, and its end cells on
# the layer below as well, and return its length
proc widen_guide {net guide} {
    set tech [ord::get_db_tech]
    set layer [$guide getLayer]
    set below [$tech findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]]
    set die [[ord::get_db_block] getDieArea]
    set box [$guide getBox]
    set cell [expr {min([$box dx], [$box dy])}]
    if {[$box dx] > [$box dy]} {
        set wide [odb::new_Rect [$box xMin] [expr {max([$box yMin] - $cell, [$die yMin])}] \
            [$box xMax] [expr {min([$box yMax] + $cell, [$die yMax])}]]
        set ends [list [odb::new_Rect [$box xMin] [$wide yMin] [expr {[$box xMin] + $cell}] [$wide yMax]] \
            [odb::new_Rect [expr {[$box xMax] - $cell}] [$wide yMin] [$box xMax] [$wide yMax]]]
    } else {
        set wide [odb::new_Rect [expr {max([$box xMin] - $cell, [$die xMin])}] [$box yMin] \
            [expr {min([$box xMax] + $cell, [$die xMax])}] [$box yMax]]
        set ends [list [odb::new_Rect [$wide xMin] [$box yMin] [$wide xMax] [expr {[$box yMin] + $cell}]] \
            [odb::new_Rect [$wide xMin] [expr {[$box yMax] - $cell}] [$wide xMax] [$box yMax]]]
    }
    odb::dbGuide_create $net $layer $layer $wide 0
    foreach end $ends {
        odb::dbGuide_create $net $below $layer $end 0
    }
    odb::dbGuide_destroy $guide
    return [expr {max([$box dx], [$box dy])}]
}
