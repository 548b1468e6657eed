# Pin table of the top

proc fail {message} {
    puts "pin table: FAIL $message"
    exit 1
}

proc microns {value} {
    return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Check the inputs
foreach name {PIN_TABLE_ODB PIN_TABLE_RST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set database $::env(PIN_TABLE_ODB)
set table $::env(PIN_TABLE_RST)
if {![file isfile $database] || ![file readable $database]} {
    fail "no readable database $database"
}

# Read the database
puts "pin table: reading $database"
if {[catch {read_db $database} message]} {
    fail "cannot read $database ([string trim $message])"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
if {![llength [$block getBTerms]]} {
    fail "[$block getName] in $database has no block ports"
}

# Walk the outline counterclockwise from the south edge
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set corner [list [$point x] [$point y]]
    if {$corner ne [lindex $corners end] && $corner ne [lindex $corners 0]} {
        lappend corners $corner
    }
}
if {[llength $corners] < 4} {
    fail "the outline of [$block getName] has [llength $corners] corners"
}
set area 0
foreach corner $corners next [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    set area [expr {$area + [lindex $corner 0] * [lindex $next 1] - [lindex $next 0] * [lindex $corner 1]}]
}
if {$area < 0} {
    set corners [lreverse $corners]
}
set die [$block getDieArea]
set south [lsort -integer -index 0 [lsearch -all -inline -exact -index 1 $corners [$die yMin]]]
set start [lsearch -exact $corners [lindex $south 0]]
set corners [concat [lrange $corners $start end] [lrange $corners 0 [expr {$start - 1}]]]

# Name the edges
# Each edge is {name, axis along it, low, high, the pin box side that must lie on it, its line}.
# Pins are drawn inside the outline, so the side is the one facing out of the die. An edge off the
# bounding box belongs to the notch and is named as the notch's side, which is the opposite of the
# die's side at that line.
set edges {}
foreach corner $corners next [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $corner x0 y0
    lassign $next x1 y1
    if {$x0 == $x1} {
        set rising [expr {$y1 > $y0}]
        if {$x0 == [$die xMin]} {
            set name "west edge"
        } elseif {$x0 == [$die xMax]} {
            set name "east edge"
        } else {
            set name [expr {$rising ? "notch's west edge" : "notch's east edge"}]
        }
        lappend edges [list $name y [expr {min($y0, $y1)}] [expr {max($y0, $y1)}] [expr {$rising ? "xMax" : "xMin"}] $x0]
    } elseif {$y0 == $y1} {
        set eastward [expr {$x1 > $x0}]
        if {$y0 == [$die yMin]} {
            set name "south edge"
        } elseif {$y0 == [$die yMax]} {
            set name "north edge"
        } else {
            set name [expr {$eastward ? "notch's north edge" : "notch's south edge"}]
        }
        lappend edges [list $name x [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] [expr {$eastward ? "yMin" : "yMax"}] $y0]
    } else {
        fail "the outline of [$block getName] has a slanted edge from ([microns $x0], [microns $y0]) to ([microns $x1], [microns $y1])"
    }
}
set names [lmap edge $edges {lindex $edge 0}]
if {[llength [lsort -unique $names]] != [llength $names]} {
    fail "the outline of [$block getName] has more than one notch, so its edges are not named uniquely: [join $names {, }]"
}
puts "pin table: [llength $edges] edges: [join $names {, }]"

# Find the edge of each port's pin
# Supply ports have no pin on the edge, because the power mesh connects on M8 and M9.
set supplies 0
set unplaced {}
set stray {}
set rows [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supplies
        continue
    }
    set port [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] > 1} {
        fail "$port has [llength $bpins] pins, and the table gives one per port"
    }
    set bpin [lindex $bpins 0]
    if {![llength $bpins] || [$bpin getPlacementStatus] in {NONE UNPLACED} || ![llength [$bpin getBoxes]]} {
        lappend unplaced $port
        continue
    }
    set box [$bpin getBBox]
    set layers [lsort -unique [lmap shape [$bpin getBoxes] {[$shape getTechLayer] getName}]]
    set found {}
    foreach edge $edges {
        lassign $edge name axis low high side line
        set from [$box ${axis}Min]
        set to [$box ${axis}Max]
        if {[$box $side] == $line && $from >= $low && $to <= $high} {
            lappend found $name [expr {($from + $to) / 2.0}]
        }
    }
    if {[llength $found] != 2} {
        lappend stray "$port at ([microns [$box xMin]], [microns [$box yMin]]) to ([microns [$box xMax]], [microns [$box yMax]])"
        continue
    }
    lassign $found edge position
    if {![regexp {^(.+)\[(\d+)\]$} $port -> bus bit]} {
        set bus $port
        set bit ""
    }
    dict lappend rows [list $bus $edge [join $layers /] [string map {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]] [list $bit $position]
}
set signals [expr {[llength [$block getBTerms]] - $supplies}]
if {[llength $unplaced]} {
    fail "no placed pin on [llength $unplaced] of $signals ports: [join [lrange $unplaced 0 4] {, }]"
}
if {[llength $stray]} {
    fail "[llength $stray] of $signals pins lie on no single edge of the outline: [join [lrange $stray 0 2] {, }]"
}
if {![dict size $rows]} {
    fail "[$block getName] in $database has only supply ports ($supplies)"
}

# Order the rows by edge and position
# Spans run from the lowest bit to the highest, so a bus placed in descending order reads backward.
set ordered {}
set ports 0
dict for {key pins} $rows {
    lassign $key bus edge layer direction
    set pins [lsort -dictionary -index 0 $pins]
    set low_bit [lindex $pins 0 0]
    set high_bit [lindex $pins end 0]
    set width [llength $pins]
    incr ports $width
    if {$low_bit eq ""} {
        set label $bus
    } elseif {$low_bit == $high_bit} {
        set label "$bus\[$low_bit\]"
    } else {
        set label "$bus\[$high_bit:$low_bit\]"
    }
    set edge_index [lsearch -exact $names $edge]
    set span "[lindex $edges $edge_index 1] [microns [lindex $pins 0 1]]"
    if {$width > 1} {
        append span " to [microns [lindex $pins end 1]]"
    }
    set lowest [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
    lappend ordered [list $edge_index $lowest $label $direction $width $edge $layer $span]
}
set ordered [lsort -real -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

# Report each edge
foreach edge $names {
    set edge_rows [lsearch -all -inline -exact -index 5 $ordered $edge]
    if {![llength $edge_rows]} {
        continue
    }
    set edge_ports [tcl::mathop::+ {*}[lmap row $edge_rows {lindex $row 4}]]
    puts "pin table: $edge, $edge_ports ports in [llength $edge_rows] rows, first [lindex $edge_rows 0 2], last [lindex $edge_rows end 2]"
}

# Write the table
# The file is written only after every check, so that a failed run never leaves a partial table.
set lines [list \
    ".. Generated by scripts/report/pin_table.tcl from $database; do not edit." \
    "" \
    ".. list-table::" \
    "   :header-rows: 1" \
    "" \
    "   * - Port" \
    "     - Direction" \
    "     - Width" \
    "     - Edge" \
    "     - Layer" \
    "     - Span (um)"]
foreach row $ordered {
    lassign $row edge_index lowest label direction width edge layer span
    lappend lines "   * - ``$label``" "     - $direction" "     - $width" "     - $edge" "     - $layer" "     - $span"
}
file mkdir [file dirname $table]
set channel [open $table w]
puts $channel [join $lines \n]
close $channel
puts "pin table: wrote $table"
puts "pin table: PASS $ports ports in [llength $ordered] rows"
