# dslash_tile after global routing

# Repair slews on the global routes
# The partition repairs them in two more rounds with a 25% margin, for the gap between the global
# routes and extraction that its stock repair left in run tile-route-2. At the top that margin
# inserted 657 buffers where one pin was over the limit (run tile-route-11, first global route),
# and the ECO now repairs slews on the extracted routes with a margin of its own, so the top
# repairs once more with the stock 10% margin.
estimate_parasitics -global_routing
puts "grt after: [sta::max_slew_violation_count] slew violations on the global routes"
repair_design -slew_margin 10 -cap_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
estimate_parasitics -global_routing
puts "grt after: [sta::max_slew_violation_count] slew violations remain on the global routes"
report_check_types -max_slew -violators

# Repair setup once more on the repaired routes
# The slew repair's buffers come after the stock timing repair, which times every path. This pass
# leaves setup into ctrl_clk out, as the second pass at the clock tree does, since the two corners
# together read those paths up to 165 ps too pessimistic, and times them again afterwards.
source $::env(BLOCK_FLOW)/control_paths.tcl
global_route -start_incremental
leave_out_control_setup
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
take_in_control_setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup.rpt

# Lift the trunk nets' guides to the clock layers
# The global router takes the clock range (M6 and M7) as a preference for the nets above the leaf
# level, not as a limit: a global route of tile-route-4's clock-tree database with the signal nets
# left out put 35% of the trunk nets' guide length on M2 to M5, on the same nets as with them, and
# the routed top had 84.01% of its trunk length on M6 and M7 against 90%. The detailed router keeps
# to the guides, so each guide segment of a trunk net below M6 that spans more than one global
# routing cell moves to the clock layer of its direction (M6 across, M7 up), with a via stack at
# each end down to the layer that it left. Guides at a single cell, which connect the pins, stay.
# A trunk net drives no register, latch, SRAM or partition clock pin; a clock gate's clock pin
# counts as part of the tree, as in the clock-layer report.
proc clock_guides_is_trunk {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            return 0
        }
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 73 "clock guides: no timing pin for [$iterm getName]"
        }
        if {[get_property $pin is_register_clock] && ![get_property [get_cells -of_objects $pin] is_clock_gate]} {
            return 0
        }
    }
    return 1
}

set clock_guides_tech [ord::get_db_tech]
set clock_guides_across [$clock_guides_tech findLayer $::env(MIN_CLK_ROUTING_LAYER)]
set clock_guides_up [$clock_guides_tech findLayer $::env(MAX_CLK_ROUTING_LAYER)]
if {[$clock_guides_across getDirection] ne "HORIZONTAL" || [$clock_guides_up getDirection] ne "VERTICAL"} {
    utl::error FLW 74 "clock guides: expected a horizontal and a vertical clock layer, not\
        [$clock_guides_across getName] and [$clock_guides_up getName]"
}
set clock_guides_low_level [$clock_guides_across getRoutingLevel]

# lift_guide and widen_guide
source $::env(PROJECT_ROOT)/flow/common/guides.tcl

set trunk_nets 0
set lifted_nets 0
set lifted_segments 0
set lifted_length 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || ![clock_guides_is_trunk $net]} {
        continue
    }
    incr trunk_nets
    set lifted 0
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {[$layer getRoutingLevel] >= $clock_guides_low_level || [$guide getViaLayer] ne $layer} {
            continue
        }
        set box [$guide getBox]
        if {max([$box dx], [$box dy]) <= min([$box dx], [$box dy])} {
            continue
        }
        incr lifted_length [lift_guide $net $guide $clock_guides_across $clock_guides_up]
        incr lifted
    }
    if {$lifted} {
        incr lifted_nets
        incr lifted_segments $lifted
    }
}
if {$trunk_nets == 0} {
    utl::error FLW 75 "clock guides: no clock net above the leaf level"
}
puts [format "clock guides: %d of %d trunk nets had %d guide segments below %s over %.1f um, lifted to %s and %s" \
    $lifted_nets $trunk_nets $lifted_segments [$clock_guides_across getName] [ord::dbu_to_microns $lifted_length] \
    [$clock_guides_across getName] [$clock_guides_up getName]]

# Widen the trunk nets' guides on the clock layers
# The M7 straps (two of 0.544 um in each 2.7 um) leave about half of its tracks free, so a guide one routing
# cell wide may hold no free M7 track. In tile-eco-2 the trunk length below M6 lay mostly in vertical
# M5 and M3 runs under such guides (44 um on clknet_3_3__leaf_core_clk_regs alone, whose M7 guides
# had one free track), while the guides with nine free tracks were routed on M7. Each trunk guide on
# M6 or M7 that spans more than one cell is widened by one cell on each side, which always holds
# free tracks, and its end cells as well, for the jog to them. The jog runs across the guide, so it
# goes on the other clock layer: M6 for an M7 guide, M7 for an M6 guide. In tile-route-12 the M6
# guides' end cells were on M5, and the router made jogs there, such as 1.25 um in one end cell on
# clknet_0_u_left_return/_220_; of the trunk's 490 um off M6 and M7, 175 um were M5 runs of 0.5 to
# 4 um.
set widened_segments 0
set widened_length 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || ![clock_guides_is_trunk $net]} {
        continue
    }
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {[$layer getRoutingLevel] < $clock_guides_low_level || [$guide getViaLayer] ne $layer} {
            continue
        }
        set box [$guide getBox]
        if {max([$box dx], [$box dy]) <= min([$box dx], [$box dy])} {
            continue
        }
        set jog [expr {$layer eq $clock_guides_across ? $clock_guides_up : $clock_guides_across}]
        incr widened_length [widen_guide $net $guide $jog]
        incr widened_segments
    }
}
puts [format "clock guides: %d trunk guide segments on %s and %s over %.1f um widened by a cell on each side" \
    $widened_segments [$clock_guides_across getName] [$clock_guides_up getName] [ord::dbu_to_microns $widened_length]]

# Lift long data routes off M2 and M3
# A scan input and scan_en run 171 um on M2 through the 2.2 um between the die's south edge and
# u_rhs1, where no row takes a buffer, and reached 251 and 249 ps at SS_EOL against the 110 ps limit
# after the ECO (run tile-route-5; 330 ps on the global routes of a trial). At 11.9 ohm/um on M6,
# against 46 on M2, the same wire has about a quarter of the delay. A signal net's guide segment on
# M2 or M3 longer than 120 um moves to M6 (across) or M7 (up), with via stacks at its ends. On a trial
# global route, 80 um would also have taken eleven M3 segments of 80 to 94 um with no slew problem.
set data_guides_limit [ord::microns_to_dbu 120.0]
set data_nets 0
set data_length 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set lifted 0
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {[$layer getName] ni {M2 M3} || [$guide getViaLayer] ne $layer} {
            continue
        }
        set box [$guide getBox]
        if {max([$box dx], [$box dy]) <= $data_guides_limit} {
            continue
        }
        incr data_length [lift_guide $net $guide $clock_guides_across $clock_guides_up]
        set lifted 1
        puts [format "data guides: %s from %s over %.1f um" [$net getName] [$layer getName] \
            [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]]
    }
    incr data_nets $lifted
}
puts [format "data guides: %d signal nets had segments over 120 um on M2 or M3, %.1f um lifted" \
    $data_nets [ord::dbu_to_microns $data_length]]
write_guides $::env(RESULTS_DIR)/route.guide
