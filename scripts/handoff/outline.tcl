# L outline from a DEF

# Return the outline's box and its notch, each as {x0 y0 x1 y1} in um. An L has six corners, and its
# notch is the box between the inner corner and the outer corner opposite it.
proc l_outline {def_file} {
    set channel [open $def_file r]
    set text [read $channel 200000]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] ||
        ![regexp {DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;} $text -> points]} {
        error "no DIEAREA in $def_file"
    }
    set points [lmap value [regexp -all -inline -- {-?\d+} $points] {expr {double($value) / $units}}]
    if {[llength $points] != 12} {
        error "the outline in $def_file has [expr {[llength $points] / 2}] corners, not the six of an L"
    }
    set xs [lmap {x y} $points {set x}]
    set ys [lmap {x y} $points {set y}]
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    lassign $box left bottom right top
    set inner {}
    foreach {x y} $points {
        if {$x != $left && $x != $right && $y != $bottom && $y != $top} {
            set inner [list $x $y]
        }
    }
    if {![llength $inner]} {
        error "the outline in $def_file has no inner corner"
    }
    lassign $inner x y
    set corner_x [expr {$x - $left < $right - $x ? $left : $right}]
    set corner_y [expr {$y - $bottom < $top - $y ? $bottom : $top}]
    set notch [list [expr {min($x, $corner_x)}] [expr {min($y, $corner_y)}] [expr {max($x, $corner_x)}] [expr {max($y, $corner_y)}]]
    return [list $box $notch]
}

# Return the parts of a box {x0 y0 x1 y1} that lie outside the notch, as up to two boxes
proc outside_notch {rect notch} {
    lassign $rect x0 y0 x1 y1
    lassign $notch nx0 ny0 nx1 ny1
    if {min($x1, $nx1) <= max($x0, $nx0) || min($y1, $ny1) <= max($y0, $ny0)} {
        return [list $rect]
    }
    set parts {}
    foreach part [list \
        [list $x0 $y0 $x1 [expr {min($y1, $ny0)}]] \
        [list $x0 [expr {max($y0, $ny1)}] $x1 $y1] \
        [list $x0 [expr {max($y0, $ny0)}] [expr {min($x1, $nx0)}] [expr {min($y1, $ny1)}]] \
        [list [expr {max($x0, $nx1)}] [expr {max($y0, $ny0)}] $x1 [expr {min($y1, $ny1)}]]] {
        lassign $part px0 py0 px1 py1
        if {$px1 > $px0 && $py1 > $py0} {
            lappend parts $part
        }
    }
    return $parts
}
