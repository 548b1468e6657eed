# Pins centered on their tracks

set block [ord::get_db_block]

# Move each pin shape onto the nearest track of its layer
# place_pin leaves the pins 4 nm off the M4 and M5 tracks. The router found no access to 323 of the
# link and vector pins on the notch's vertical edge (DRT-0206, "pin not visited"), so every pin is
# centered on a track.
set moved 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set grid [$block findTrackGrid $layer]
            if {$grid eq "NULL"} {
                continue
            }
            set x_min [$box xMin]
            set y_min [$box yMin]
            set x_max [$box xMax]
            set y_max [$box yMax]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                lassign [$grid getGridPatternY 0] origin count step
                set center [expr {($y_min + $y_max) / 2}]
                set shift [expr {$origin + round(double($center - $origin) / $step) * $step - $center}]
                set y_min [expr {$y_min + $shift}]
                set y_max [expr {$y_max + $shift}]
            } else {
                lassign [$grid getGridPatternX 0] origin count step
                set center [expr {($x_min + $x_max) / 2}]
                set shift [expr {$origin + round(double($center - $origin) / $step) * $step - $center}]
                set x_min [expr {$x_min + $shift}]
                set x_max [expr {$x_max + $shift}]
            }
            if {$shift == 0} {
                continue
            }
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
            incr moved
        }
    }
}
puts "pin tracks: $moved pin shapes moved onto their tracks"
