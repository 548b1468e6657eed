# Partition abstract, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    utl::error FLW 50 "abstract: write one corner a session, CORNERS is '$corner'"
}
set stem $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stem.odb

# Read the constraints without port drivers
# write_timing_model counts an input's driving cell into every arc from it, clock port included, and
# the top would then see the partition's hold 20 ps better than flat timing does.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Read the parasitics of the routed database
set spef $::env(RESULTS_DIR)/$stem.spef
if {[file exists $spef]} {
    read_spef $spef
    set_propagated_clock [all_clocks]
} elseif {[string match 6_* $stem]} {
    utl::error FLW 51 "abstract: no parasitics $spef for $stem"
} else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    if {[string match 4_* $stem] || [string match 5_* $stem]} {
        set_propagated_clock [all_clocks]
    }
    puts "abstract: $stem has no extracted parasitics, the views are estimates"
}

# Write the views
# The source latency is left out, because the top's tree supplies it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "abstract: $::env(DESIGN_NAME)_$corner.lib and $::env(DESIGN_NAME).lef from $stem"
