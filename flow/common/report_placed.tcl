# Placed design report at SS_EOL

set level $::env(DESIGN_NAME)
set build build/$level
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/placed.odb"}]
set output [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build/report"}]
file mkdir $output
file delete -force $output/congestion.rpt

# Load the aged slow view alone
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $database
set clocked [expr {[info exists ::env(CLOCKED)] && $::env(CLOCKED)}]
puts "report: $database at SS_EOL, func constraints, [expr {$clocked ? {propagated} : {ideal}}] clocks"
if {$clocked} {
    set ::clock_tree_built 1
}
read_sdc sdc/${level}_func.sdc

# Estimate parasitics from placement
source $::env(LAYER_PARASITICS_FILE)
set placed [expr {[llength [[ord::get_db_block] getRows]] > 0}]
if {$placed} {
    estimate_parasitics -placement
}
if {$clocked} {
    set_propagated_clock [all_clocks]
    report_clock_skew > $output/clock_skew.rpt
    report_clock_min_period
}

# Report timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $output/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $output/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/electrical.rpt
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
puts "report: endpoints failing setup [sta::endpoint_violation_count max]"

# Count cells and threshold flavours
set flavours [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
puts "report: $cells standard cells without taps,\
    LVT [dict get $flavours L], RVT [dict get $flavours R], SLVT [dict get $flavours SL]\
    ([format %.1f [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]]% SLVT)"

# Estimate congestion by global routing
if {$placed} {
    source $::env(FASTROUTE_TCL)
    global_route -allow_congestion -congestion_report_file $output/congestion.rpt -verbose
}
