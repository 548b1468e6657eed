#!/usr/bin/env tclsh
# Hold moved between the flow's estimate and sign-off, by endpoint kind

# Usage: hold_moves.tcl ESTIMATE.tsv SIGNOFF.tsv ...
# Each table comes from hold_by_pin.tcl. An endpoint's sign-off slack is its least over the sign-off
# tables (one a mode), and its kind is the estimate's.
proc fail {message} {
    puts "hold moves: FAIL $message"
    exit 1
}

proc read_table {path} {
    if {![file readable $path]} {
        fail "missing table $path"
    }
    set handle [open $path]
    set rows [dict create]
    set line_number 0
    while {[gets $handle line] >= 0} {
        incr line_number
        set fields [split $line \t]
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
            fail "cannot read line $line_number of $path: '$line'"
        }
        dict set rows [lindex $fields 0] [lrange $fields 2 3]
    }
    close $handle
    if {![dict size $rows]} {
        fail "no endpoint in $path"
    }
    return $rows
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    set index [expr {int(floor($fraction * ([llength $sorted] - 1)))}]
    return [lindex $sorted $index]
}

if {[llength $argv] < 2} {
    fail "usage: hold_moves.tcl ESTIMATE.tsv SIGNOFF.tsv ..."
}
set estimate [read_table [lindex $argv 0]]
set signoff [dict create]
foreach path [lrange $argv 1 end] {
    dict for {pin row} [read_table $path] {
        set slack [lindex $row 1]
        if {![dict exists $signoff $pin] || $slack < [dict get $signoff $pin]} {
            dict set signoff $pin $slack
        }
    }
}

# Compare the endpoints that both timed
set moves [dict create]
set estimates [dict create]
set worst [dict create]
set matched 0
dict for {pin row} $estimate {
    if {![dict exists $signoff $pin]} {
        continue
    }
    lassign $row kind slack
    set move [expr {[dict get $signoff $pin] - $slack}]
    dict lappend moves $kind $move
    dict lappend estimates $kind $slack
    if {![dict exists $worst $kind] || $move < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $move $pin]
    }
    incr matched
}
if {$matched == 0} {
    fail "no endpoint in both the estimate and sign-off"
}
puts "hold moves: $matched endpoints in both, sign-off less estimate in ps"
puts [format "hold moves: %-12s %6s %8s %8s %8s %8s  %s" kind count 5th median 95th worst "worst endpoint"]
foreach kind [lsort [dict keys $moves]] {
    set values [dict get $moves $kind]
    lassign [dict get $worst $kind] least pin
    puts [format "hold moves: %-12s %6d %8.1f %8.1f %8.1f %8.1f  %s" $kind [llength $values] \
        [percentile $values 0.05] [percentile $values 0.5] [percentile $values 0.95] $least $pin]
}
