# ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Time against the built tree with extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Record each net's pins and their places
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
    }
    return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
    dict set signatures [$net getName] [net_signature $net]
}

# Repair slews
# Sign-off's extraction read the scan enable's slews up to 4% above the flow's, so the repair keeps
# a 10% margin. Hold is left to the routed design's own repair, because sign-off met it.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -verbose
# Legalize the new cells
# Locking every placed cell left no room for the new buffers, so neighbours may move. Their nets
# are rerouted below like the repaired ones.
detailed_placement

# Reroute the changed nets
# A net whose pins changed or moved loses its old wires, so that the router builds it afresh.
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets changed"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the repaired design
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
