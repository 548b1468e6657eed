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

# Widen a guide segment by one routing cell on each side across its direction, and give its end cells
# on the jog layer the same width, and return its length. The jog layer is the layer below unless
# given. A jog layer above the guide's may be one with straps, so there the end cells also reach one
# cell further along the guide on each side, for a free track in the jog's direction.
proc widen_guide {net guide {jog {}}} {
    set tech [ord::get_db_tech]
    set layer [$guide getLayer]
    if {$jog eq {}} {
        set jog [$tech findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]]
    }
    set above [expr {[$jog getRoutingLevel] > [$layer getRoutingLevel]}]
    set die [[ord::get_db_block] getDieArea]
    set box [$guide getBox]
    set cell [expr {min([$box dx], [$box dy])}]
    if {[$box dx] > [$box dy]} {
        set wide [odb::new_Rect [$box xMin] [expr {max([$box yMin] - $cell, [$die yMin])}] \
            [$box xMax] [expr {min([$box yMax] + $cell, [$die yMax])}]]
        set reach [expr {$above ? $cell : 0}]
        set ends [list [odb::new_Rect [expr {max([$box xMin] - $reach, [$die xMin])}] [$wide yMin] \
                [expr {[$box xMin] + $cell + $reach}] [$wide yMax]] \
            [odb::new_Rect [expr {[$box xMax] - $cell - $reach}] [$wide yMin] \
                [expr {min([$box xMax] + $reach, [$die xMax])}] [$wide yMax]]]
    } else {
        set wide [odb::new_Rect [expr {max([$box xMin] - $cell, [$die xMin])}] [$box yMin] \
            [expr {min([$box xMax] + $cell, [$die xMax])}] [$box yMax]]
        set reach [expr {$above ? $cell : 0}]
        set ends [list [odb::new_Rect [$wide xMin] [expr {max([$box yMin] - $reach, [$die yMin])}] \
                [$wide xMax] [expr {[$box yMin] + $cell + $reach}]] \
            [odb::new_Rect [$wide xMin] [expr {[$box yMax] - $cell - $reach}] \
                [$wide xMax] [expr {min([$box yMax] + $reach, [$die yMax])}]]]
    }
    odb::dbGuide_create $net $layer $layer $wide 0
    foreach end $ends {
        odb::dbGuide_create $net $jog $layer $end 0
    }
    odb::dbGuide_destroy $guide
    return [expr {max([$box dx], [$box dy])}]
}
