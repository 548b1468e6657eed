# Power by group

# Reads a final database (POWER_ODB) and sign-off's power by instance (POWER_TSV, the power folder's
# instances.tsv) and sums the power of the clock tree, registers, SRAMs, buffers and the other
# combinational cells. POWER_MACRO_MW lists each SRAM master with the power that the limits state for
# it ([power] macro_mw), which sign-off adds to the SRAM's Liberty power.
proc fail {message} {
    puts "power groups: FAIL $message"
    exit 1
}

foreach name {POWER_ODB POWER_TSV} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail "$name is not set or not readable"
    }
}
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# Name the group of an instance
# The clock tree is every clock gate and every buffer or inverter that drives a clock net.
proc group_of {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return sram
    }
    if {[string match ICG* $name]} {
        return clock
    }
    if {[$master isSequential]} {
        return registers
    }
    if {[regexp {^(BUF|HB|INV)} $name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                return clock
            }
        }
    }
    if {[regexp {^(BUF|HB)} $name]} {
        return buffers
    }
    return combinational
}

# Index the instances by their names without escapes
# The database escapes the brackets of bus and generate names, and the slash in names that the tree
# builder derives from a hierarchical net. Sign-off's table gives them plain.
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# Sum the power by group
set handle [open $::env(POWER_TSV)]
set header [gets $handle]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "unexpected header '$header' in $::env(POWER_TSV)"
}
set totals [dict create clock 0.0 registers 0.0 sram 0.0 buffers 0.0 combinational 0.0]
set counts [dict create clock 0 registers 0 sram 0 buffers 0 combinational 0]
set sum 0.0
set line_number 1
while {[gets $handle line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        fail "cannot read line $line_number of $::env(POWER_TSV): '$line'"
    }
    lassign $fields name cell internal switching leakage total
    set inst [expr {[dict exists $instances $name] ? [dict get $instances $name] : "NULL"}]
    if {$inst eq "NULL"} {
        fail "instance $name of line $line_number is not in $::env(POWER_ODB)"
    }
    set group [group_of $inst]
    dict set totals $group [expr {[dict get $totals $group] + $total}]
    dict incr counts $group
    set sum [expr {$sum + $total}]
}
close $handle
if {$line_number < 2} {
    fail "no instance in $::env(POWER_TSV)"
}

# Add the SRAMs' stated power
set stated 0.0
if {[info exists ::env(POWER_MACRO_MW)]} {
    foreach {master_name milliwatts} $::env(POWER_MACRO_MW) {
        set count 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master_name} {
                incr count
            }
        }
        if {$count == 0} {
            fail "no instance of $master_name for its stated power"
        }
        set stated [expr {$stated + $count * $milliwatts * 1e-3}]
    }
}
dict set totals sram [expr {[dict get $totals sram] + $stated}]
set sum [expr {$sum + $stated}]

# Report
puts [format "power groups: %-14s %9s %7s %8s" group mW share cells]
foreach group {clock registers sram buffers combinational} {
    set value [dict get $totals $group]
    puts [format "power groups: %-14s %9.3f %6.1f%% %8d" $group [expr {$value * 1e3}] [expr {100.0 * $value / $sum}] [dict get $counts $group]]
}
puts [format "power groups: %-14s %9.3f mW stated for the SRAMs, in the sram group" "" [expr {$stated * 1e3}]]
puts [format "power groups: %-14s %9.3f %6.1f%% %8d" total [expr {$sum * 1e3}] 100.0 [expr {$line_number - 1}]]
