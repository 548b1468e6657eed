# Slew repair on the global routes

# Repair slews again on the routed nets
# The stock repair after global routing splits long nets, and the incremental route that follows
# takes the new nets without a further check. In run tile-route-2 two such nets ran 171 um on M2
# along the south edge under the partitions, where no layer above M6 crosses them horizontally,
# and reached 284 and 270 ps at SS_EOL against 110 ps. 43 more pins ended up to 43 ps over with
# the stock 10% margin, and the partition of run rhs-route-4 kept two read multiplexer pins at
# 114 ps. Two more rounds read the global routes of the new nets, with a 10% margin. The ECO repairs
# what its extraction still reads over the limit, with 15%, so the 25% that these rounds once kept
# for the gap to extraction is no longer spent here.
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing
    set before [sta::max_slew_violation_count]
    puts "grt after: round $round, $before slew violations on the global routes"
    if {$before == 0} {
        break
    }
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_round_$round.rpt
}
estimate_parasitics -global_routing
puts "grt after: [sta::max_slew_violation_count] slew violations remain on the global routes"
report_check_types -max_slew -violators

# Write the guides of the repaired nets
write_guides $::env(RESULTS_DIR)/route.guide
