# SLVT share of a level

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "dslash_rhs"}]
set database [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "build/$level/results/asap7/$level/base/6_final.odb"}]
set limit_pct [expr {[info exists ::env(VT_LIMIT_PCT)] ? $::env(VT_LIMIT_PCT) : 32}]

proc fail {message} {
    puts "vt share: FAIL $message"
    exit 1
}

# Read the database
if {![file readable $database]} {
    fail "no database $database"
}
if {![string is double -strict $limit_pct]} {
    fail "limit '$limit_pct' is not a number"
}
puts "vt share: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}

# Count standard cells by flavour
# Macros, fillers, decaps, taps and end caps are left out, because they carry no logic and the
# flavour of a filler or decap follows the row, not a timing choice.
set flavours [dict create L 0 R 0 SL 0]
set skipped [dict create macro 0 filler 0 decap 0 tap 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr skipped macro
        continue
    }
    if {[string match DECAP* $name]} {
        dict incr skipped decap
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
        dict incr skipped filler
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* $name]} {
        dict incr skipped tap
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    dict incr flavours $flavour
}

# Report
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts "vt share: left out [dict get $skipped macro] macros, [dict get $skipped filler] fillers,\
    [dict get $skipped decap] decaps, [dict get $skipped tap] taps and end caps"
if {[llength $unknown]} {
    fail "[llength $unknown] cells of no known flavour, such as [lsort -unique [lrange $unknown 0 9]]"
}
if {$cells == 0} {
    fail "no standard cells in $database"
}
puts [format "vt share: %-8s %8s %8s" flavour cells share]
foreach flavour {L R SL} {
    set count [dict get $flavours $flavour]
    puts [format "vt share: %-8s %8d %7.2f%%" ${flavour}VT $count [expr {100.0 * $count / $cells}]]
}
puts [format "vt share: %-8s %8d" total $cells]

set share [expr {100.0 * [dict get $flavours SL] / $cells}]
if {$share > $limit_pct} {
    fail [format "%s SLVT share %.2f%% is above %s%%" $level $share $limit_pct]
}
puts [format "vt share: PASS %s SLVT share %.2f%%, at most %s%%" $level $share $limit_pct]
