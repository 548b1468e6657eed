# dslash_tile after global placement

# Release the control phase register
# The step before global placement held it in the hub above the control pins' channel.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_clock_reset/ctrl_phase\$} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
if {$released != 1} {
    utl::error FLW 92 "place after: $released held control phase registers, not 1"
}

# Move cells out of the partitions
# Global placement can leave a lone cell on top of a partition, where the density of the fixed block
# outweighs its pull only weakly. Legalization then fails, because the nearest free row is farther
# than its search window (DPL-0036 on u_axi_regs/write_strobe, 24 um inside u_rhs1, in a trial
# placement on a placed partition's abstract). Each such cell goes to the nearest edge of its
# partition, just outside it.
set block [ord::get_db_block]
set clearance [ord::microns_to_dbu 1.0]
set partitions [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getBBox
}]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach box $partitions {
        if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set choices [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance - $width}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clearance - $height}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clearance}]]]
        set core [$block getCoreArea]
        set best ""
        foreach choice [lsort -integer -index 0 $choices] {
            lassign $choice distance new_x new_y
            if {$new_x >= [$core xMin] && $new_x + $width <= [$core xMax] && $new_y >= [$core yMin] && $new_y + $height <= [$core yMax]} {
                set best $choice
                break
            }
        }
        if {$best eq ""} {
            utl::error FLW 64 "place after: no free edge beside the partition for [$inst getName]"
        }
        $inst setLocation [lindex $best 1] [lindex $best 2]
        puts "place after: [$inst getName] moved [ord::dbu_to_microns [lindex $best 0]] um out of a partition"
        incr moved
        break
    }
}
puts "place after: $moved cells moved out of the partitions"

# Stitch the scan chains and run the stage checks
source $::env(PROJECT_ROOT)/flow/common/scan.tcl
