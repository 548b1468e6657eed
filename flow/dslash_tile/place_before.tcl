# dslash_tile before global placement

# Hold the control phase register at the hub's lower edge above the control pins' channel
# ctrl_phase toggles the control clock divider in the hub and leaves at the ctrl_phase output, which
# stands with the clock and the resets at the mouth of the right channel on the south edge. Global
# placement put the register with the other control-reset registers at the foot of the left channel,
# beside the AXI4-Lite port, at (174.4, 16.7) in a first placement of tile-route-19. No route runs
# below a partition, so the output's net went up the left channel, along the hub and down the right
# channel: 490 ps from the register to the port, and -106 ps at the slow corner after global routing
# on placement parasitics. The register is placed in the hub's first row above the right channel,
# near its loads in the hub and one channel's length from its port, and global placement keeps it
# there. The step after global placement releases it to legalization.
set block [ord::get_db_block]
set phase_register ""
foreach inst [$block getInsts] {
    if {[regexp {^u_clock_reset/ctrl_phase\$} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend phase_register $inst
    }
}
if {[llength $phase_register] != 1} {
    utl::error FLW 88 "place before: [llength $phase_register] control phase registers, not 1"
}
set lower_top 0
set lower_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > [ord::microns_to_dbu 10.0]} {
        continue
    }
    set lower_top [expr {max($lower_top, [$box yMax])}]
    lappend lower_boxes [list [$box xMin] [$box xMax]]
}
# The right channel lies between the second and third lower partitions
set lower_boxes [lsort -integer -index 0 $lower_boxes]
if {[llength $lower_boxes] != 3} {
    utl::error FLW 89 "place before: [llength $lower_boxes] lower partitions, not 3"
}
set target_x [expr {([lindex $lower_boxes 1 1] + [lindex $lower_boxes 2 0]) / 2}]
set target_y [expr {$lower_top + [ord::microns_to_dbu 0.5]}]

# Take the first row above the target and the first free site from the channel's middle
set master [$phase_register getMaster]
set width [$master getWidth]
set row_found ""
foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[lindex $origin 1] < $target_y} {
        continue
    }
    if {$row_found eq "" || [lindex $origin 1] < [lindex [$row_found getOrigin] 1]} {
        set row_found $row
    }
}
if {$row_found eq ""} {
    utl::error FLW 90 "place before: no row above the lower partitions"
}
lassign [$row_found getOrigin] row_x row_y
set site_width [[$row_found getSite] getWidth]
set row_height [[$row_found getSite] getHeight]
set placed {}
foreach inst [$block getInsts] {
    if {$inst eq $phase_register || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] > $row_y && [$box yMin] < $row_y + $row_height} {
        lappend placed [list [$box xMin] [$box xMax]]
    }
}
set x [expr {$row_x + (($target_x - $row_x) / $site_width) * $site_width}]
for {set step 0} {$step < 200} {incr step} {
    set clear 1
    foreach span $placed {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
            set clear 0
            break
        }
    }
    if {$clear} {
        break
    }
    incr x $site_width
}
if {!$clear} {
    utl::error FLW 91 "place before: no free site for the control phase register near the right channel"
}
$phase_register setOrient [$row_found getOrient]
$phase_register setLocation $x $row_y
$phase_register setPlacementStatus FIRM
puts [format "place before: %s held at (%.3f, %.3f)" [$phase_register getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y]]
