# Broken hand-off views for the read-back tests

lassign $argv kind source target name

proc fail {message} {
    puts "broken view: FAIL $message"
    exit 1
}

if {![file readable $source]} {
    fail "missing file $source"
}
set channel [open $source r]
set lines [split [read $channel] "\n"]
close $channel
set result {}
set removed 0

# Remove one pin from a LEF
if {$kind eq "lef-pin"} {
    set skipping 0
    foreach line $lines {
        if {!$removed && [regexp "^\\s*PIN\\s+[string map {[ \\[ ] \\]} $name]\\s*$" $line]} {
            set skipping 1
        }
        if {!$skipping} {
            lappend result $line
        } elseif {[regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $name]\\s*$" $line]} {
            set skipping 0
            set removed 1
        }
    }

# Remove the first arc of one pin from a Liberty
} elseif {$kind eq "lib-arc"} {
    set in_pin 0
    set depth 0
    set skipping 0
    foreach line $lines {
        if {!$removed && [string first "pin(\"$name\")" $line] >= 0} {
            set in_pin 1
        }
        if {$in_pin && !$removed && !$skipping && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            set skipping 1
            set depth 0
        }
        if {$skipping} {
            incr depth [regexp -all {\{} $line]
            incr depth -[regexp -all {\}} $line]
            if {$depth == 0} {
                set skipping 0
                set removed 1
            }
            continue
        }
        lappend result $line
    }
} else {
    fail "unknown kind '$kind', use lef-pin or lib-arc"
}

if {!$removed} {
    fail "$name not found in $source"
}
set channel [open $target w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "broken view: $target is $source without the [expr {$kind eq "lef-pin" ? "pin" : "first arc of"}] $name"
