# dslash_rhs before global placement

source $::env(PROJECT_ROOT)/flow/common/procs.tcl

set block [ord::get_db_block]

# Find the read word registers
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_read_mux/data\\\[([0-9]+)\\\]} [$inst getName] -> bit]} {
        lappend registers [list $bit $inst]
    }
}
# The lanes use 104 of the 128 bits, three complex 16-bit components and the exponent.
if {[llength $registers] != 104} {
    utl::error FLW 6 "place before: expected 104 read word registers in u_read_mux, found [llength $registers]"
}
set registers [lmap entry [lsort -integer -index 0 $registers] {lindex $entry 1}]

# Anchor them under the middle of the bank row
# Without an anchor the read multiplexer followed the lanes to the pin corner, and the far bank
# pairs drove it over about 140 um (run rhs-route-4). Every read word bit takes one bit of all eight
# banks, so its register belongs under the middle of the row. The registers are fixed during global
# placement only, in eight rows of thirteen with a register's width between them, and the placer
# then draws the multiplexer between them and the bank pins.
set banks [instances_of_master $block fakeram_256x128]
set bank_bottom [lindex [lsort -integer [lmap bank $banks {[$bank getBBox] yMin}]] 0]
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set top_y [expr {$bank_bottom - [um_to_dbu 6.0]}]
set per_row 13
set register_width [[[lindex $registers 0] getMaster] getWidth]
set pitch [expr {2 * $register_width}]

# Take every second row below the banks
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $top_y && [$box xMin] <= $center_x && [$box xMax] >= $center_x} {
        lappend rows [list [$box yMin] $row]
    }
}
set rows [lmap entry [lsort -integer -decreasing -index 0 $rows] {lindex $entry 1}]
set chosen {}
for {set index 0} {$index < [llength $rows] && [llength $chosen] < 8} {incr index 2} {
    lappend chosen [lindex $rows $index]
}
if {[llength $chosen] < 8} {
    utl::error FLW 7 "place before: found [llength $chosen] rows below the banks, 8 needed"
}

# Place each row's registers clear of the tap cells
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        lappend fixed [$inst getBBox]
    }
}
proc overlapping {fixed x_min y_min x_max y_max} {
    foreach box $fixed {
        if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
            return [$box xMax]
        }
    }
    return ""
}
set next 0
foreach row $chosen {
    set site_width [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set y [$row_box yMin]
    set height [[[lindex $registers 0] getMaster] getHeight]
    set start [expr {$center_x - ($per_row * $pitch) / 2}]
    set x [expr {[$row_box xMin] + (($start - [$row_box xMin]) / $site_width) * $site_width}]
    for {set count 0} {$count < $per_row} {incr count} {
        set inst [lindex $registers $next]
        set width [[$inst getMaster] getWidth]
        while {[set blocked [overlapping $fixed $x $y [expr {$x + $width}] [expr {$y + $height}]]] ne ""} {
            set x [expr {[$row_box xMin] + (($blocked - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend fixed [$inst getBBox]
        incr x [expr {$width + $pitch - $register_width}]
        incr next
    }
}
set first [lindex $registers 0]
set last [lindex $registers end]
puts "place before: [llength $registers] read word registers fixed from ([um [[$first getBBox] xMin]], [um [[$first getBBox] yMin]])\
    to ([um [[$last getBBox] xMax]], [um [[$last getBBox] yMax]]), bank row bottom at [um $bank_bottom]"

# Hold the write bus for repair on its global routes
# Each bit of the write bus reaches all eight banks across the row, at its pin height over the
# banks, where global routing puts it on M5 and M6. The placement estimate times it as an average
# lower-layer wire: the timing-driven placer buffered each bit with 21 to 23 buffers over about
# 1,000 um (run rhs-route-7), and the resize stage alone with about ten (rhs-place-2). Repaired on
# its global routes it took 844 slew buffers in all (rhs-route-12). The nets are held through
# placement and the clock tree and released before global routing.
set held 0
foreach net [$block getNets] {
    set bank_inputs 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] ne "clk"} {
            incr bank_inputs
        }
    }
    if {$bank_inputs >= 4} {
        $net setDoNotTouch 1
        incr held
    }
}
if {$held == 0} {
    utl::error FLW 8 "place before: no net reaches four or more bank inputs"
}
puts "place before: $held write bus nets held for repair on their global routes"
