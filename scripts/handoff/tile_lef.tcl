# Abstract of the top's L outline

source [file join [file dirname [info script]] outline.tcl]

set database $::env(HANDOFF_ODB)
set def_file $::env(HANDOFF_DEF)
set lef_file $::env(HANDOFF_LEF)
foreach file [list $database $def_file] {
    if {![file readable $file]} {
        puts "tile lef: FAIL missing file $file"
        exit 1
    }
}

# Write the abstract
read_db $database
write_abstract_lef -bloat_occupied_layers $lef_file

# Leave the abstract uncut for the read-back's broken case
if {[info exists ::env(HANDOFF_UNCUT)] && $::env(HANDOFF_UNCUT)} {
    puts "tile lef: $lef_file from $database, left uncut"
    exit 0
}

# Cut the notch out of the obstructions
# write_abstract_lef writes the outline's box, and the obstruction that the database keeps over the
# notch on every layer makes each bloated obstruction cover the notch too. Each rectangle is cut to
# the L, so that the router's notch stays free on every layer. SIZE stays the box, because LEF has
# no other form, and the kit's technology LEF has no OVERLAP layer for an outline polygon.
lassign [l_outline $def_file] box notch
lassign $box left bottom
set notch [list [expr {[lindex $notch 0] - $left}] [expr {[lindex $notch 1] - $bottom}] \
    [expr {[lindex $notch 2] - $left}] [expr {[lindex $notch 3] - $bottom}]]
set channel [open $lef_file r]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set result {}
set in_obs 0
set rects 0
set cut 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {$words eq {OBS}} {
        set in_obs 1
    } elseif {$in_obs && $words eq {END}} {
        set in_obs 0
    } elseif {$in_obs && [lindex $words 0] eq {POLYGON}} {
        puts "tile lef: FAIL a polygon obstruction in $lef_file, which this cut does not handle"
        exit 1
    } elseif {$in_obs && [lindex $words 0] eq {RECT}} {
        incr rects
        regexp {^(\s*)} $line -> indent
        set parts [outside_notch [lrange $words 1 4] $notch]
        if {$parts ne [list [lrange $words 1 4]]} {
            incr cut
        }
        foreach part $parts {
            set values [lmap value $part {regsub {\.?0+$} [format %.4f $value] ""}]
            lappend result "${indent}RECT  [join $values { }] ;"
        }
        continue
    }
    lappend result $line
}
if {!$rects} {
    puts "tile lef: FAIL no obstruction in $lef_file"
    exit 1
}
set channel [open $lef_file w]
puts $channel [join $result "\n"]
close $channel
puts "tile lef: $lef_file from $database, $cut of $rects obstructions cut at the notch ([join $notch { }]) um"
