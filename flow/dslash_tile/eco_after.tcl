# dslash_tile ECO at the slow corner

# This session loads the slow corner alone (CORNERS=slow), so that the control clock's latency is its
# own and every path can be repaired. The top's sign-off read -3.7 ps at SS_EOL on vec_valid into a
# clock gate's enable, which the two-corner ECO before this one had read as met (run tile-route-6).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$::env(CORNERS) ne "slow"} {
    utl::error FLW 75 "eco at the slow corner: CORNERS is '$::env(CORNERS)', not slow"
}

# Time against the sign-off constraints on the extraction
# The port budgets count from a reference register that the constraints pick by its arrival when they
# are read. Read before the extraction, they picked one whose arrival put the path above at +17.6 ps;
# read after it, they pick the one that sign-off picks, u_right_stage/bcast_out[48] in run
# tile-route-6, and the path reads -3.7 ps as in sign-off.
set ::clock_tree_built 1
proc read_constraints {} {
    read_sdc $::env(PROJECT_ROOT)/sdc/dslash_tile_func.sdc
    set_propagated_clock [all_clocks]
}

# Extract in a session of its own
proc extract {name database} {
    set ::env(EXTRACT_ODB) $database
    set ::env(EXTRACT_SPEF) $::env(OBJECTS_DIR)/eco_slow_$name.spef
    exec {*}$::env(OPENROAD_CMD) -no_splash $::env(PROJECT_ROOT)/flow/common/extract.tcl >@ stdout 2>@ stderr
    read_spef $::env(EXTRACT_SPEF)
}

# List the data pins over the slew limit
proc slow_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    puts -nonewline $report
    set pins {}
    foreach {row pin} [regexp -all -line -inline {^(\S+)[ \t].*\(VIOLATED\)$} $report] {
        set object [sta::find_pin $pin]
        if {$object ne "NULL" && ![sta::is_clock $object]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc slow_summary {stage} {
    set pins [slow_violators]
    set setup [sta::worst_slack -max]
    puts [format "eco at the slow corner: %s setup %+.1f ps, %d data pins over the slew limit" $stage $setup [llength $pins]]
    return [list $setup [llength $pins] $pins]
}

extract before $::env(RESULTS_DIR)/5_route.odb
read_constraints
lassign [slow_summary before] setup_before slew_before slew_pins
# Setup is repaired when it is under 10 ps, not only when it misses: in tile-route-18 this pass read
# +5.1 ps, left it, and flat timing then read -11.7 ps on the same path.
set setup_trigger 10.0
if {$setup_before >= $setup_trigger && $slew_before == 0} {
    puts "eco at the slow corner: nothing to repair, the database is written unchanged"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

# Find the long data nets over the slew limit
# Two scan nets run 171 um between the channel mouths through the 2.2 um below u_rhs1, where no row
# takes a buffer. On M6 with a BUFx6f driver they read 168 ps after routing, and a BUFx24 driver
# would still leave 141 ps, since the wire's resistance dominates (run tile-route-6). Such a net
# gets at least a BUFx12f driver and is routed again on M6 or M7 at three times the layer's width.
set long_limit [ord::microns_to_dbu 120.0]
set long_nets {}
foreach pin $slew_pins {
    set net [[sta::sta_to_db_pin [sta::find_pin $pin]] getNet]
    if {$net eq "NULL" || [lsearch -exact $long_nets $net] >= 0 || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous {}
    set longest 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set previous {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                set longest [expr {max($longest, abs([lindex $point 0] - [lindex $previous 0]) \
                    + abs([lindex $point 1] - [lindex $previous 1]))}]
            }
            set previous $point
        }
    }
    if {$longest > $long_limit} {
        lappend long_nets $net
        puts [format "eco at the slow corner: %s has a run of %.1f um" [$net getName] [ord::dbu_to_microns $longest]]
    }
}

# Record each net's pins and their places
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}
remove_fillers
set signatures [dict create]
foreach net [$block getNets] {
    dict set signatures [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair setup on the extraction
# The margin of 25 ps covers flat timing as well, where the same path read -19.8 ps because its
# reference register arrived 16 ps later, at 611.5 against 595.4 ps (run tile-route-6,
# make flat-timing-slow).
source $::env(FASTROUTE_TCL)
estimate_parasitics -global_routing
read_spef $::env(OBJECTS_DIR)/eco_slow_before.spef
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
if {$setup_before < $setup_trigger} {
    repair_timing -setup -setup_margin 25 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -verbose
}

# Drive the long nets harder
set strong_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach net $long_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[regexp {^BUFx([0-9]+)} [[$inst getMaster] getName] -> strength] && $strength < 12} {
        puts "eco at the slow corner: [$inst getName] from [[$inst getMaster] getName] to BUFx12f_ASAP7_75t_L"
        $inst swapMaster $strong_buffer
    }
}

# Drive the other nets over the slew limit harder
# The ECO before this one repairs slews on its own extraction, and the routes of its changes left
# three pins up to 6.4 ps over the limit in run tile-route-11, none on a long run. Each such net's
# driver takes the next larger drive of its cell. A repair_design here stopped on a net whose
# global route the ECO had left incomplete (RSZ-0074, run tile-route-12).
set dont_use_patterns $::env(DONT_USE_CELLS)
set driven_nets {}
foreach pin $slew_pins {
    set net [[sta::sta_to_db_pin [sta::find_pin $pin]] getNet]
    if {$net eq "NULL" || [lsearch -exact $long_nets $net] >= 0 || [lsearch -exact $driven_nets $net] >= 0} {
        continue
    }
    lappend driven_nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "eco at the slow corner: [$net getName] has no cell driver"
        continue
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*x)([0-9]+)(f?_ASAP7_75t_\w+)$} $master_name -> stem drive tail]} {
        puts "eco at the slow corner: [$inst getName] is a $master_name, which has no larger drive here"
        continue
    }
    set stronger ""
    for {set step [expr {$drive + 1}]} {$step <= $drive + 8} {incr step} {
        set candidate [[ord::get_db] findMaster $stem$step$tail]
        if {$candidate eq "NULL"} {
            continue
        }
        set barred 0
        foreach pattern $dont_use_patterns {
            if {[string match $pattern $stem$step$tail]} {
                set barred 1
            }
        }
        if {!$barred} {
            set stronger $candidate
            break
        }
    }
    if {$stronger eq ""} {
        puts "eco at the slow corner: [$inst getName] is a $master_name, which has no larger drive here"
        continue
    }
    puts "eco at the slow corner: [$inst getName] from $master_name to [$stronger getName] for $pin"
    $inst swapMaster $stronger
}

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Remove the wires of the changed nets
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net] \
            || [lsearch -exact $long_nets $net] >= 0} {
        lappend changed $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco at the slow corner: [llength $changed] nets changed"
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_slow.rpt

# Put the long nets on the top layers at three times their width
# M6 and M7 carry 32 nm wires, so a 96 nm wire has a third of the resistance per um.
source $::env(PROJECT_ROOT)/flow/common/guides.tcl
set wide_rule [odb::dbTechNonDefaultRule_create $block LONG_DATA]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set layer_rule [odb::dbTechLayerRule_create $wide_rule $layer]
    set width [$layer getWidth]
    if {$name in {M6 M7}} {
        set width [expr {3 * $width}]
    }
    $layer_rule setWidth $width
    $layer_rule setSpacing [$layer getSpacing]
}
set across [$tech findLayer M6]
set up [$tech findLayer M7]
foreach net $long_nets {
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set box [$guide getBox]
        if {[$layer getRoutingLevel] >= [$across getRoutingLevel] || [$guide getViaLayer] ne $layer \
                || max([$box dx], [$box dy]) <= $long_limit} {
            continue
        }
        set length [lift_guide $net $guide $across $up]
        puts [format "eco at the slow corner: %s from %s over %.1f um" [$net getName] [$layer getName] \
            [ord::dbu_to_microns $length]]
    }
    $net setNonDefaultRule $wide_rule
}

# Route the changed nets
# The clock nets' spacing rule is lifted while the router runs, as in the ECO before this one; the long
# nets keep their wide rule. The route runs in sessions of its own, which also fill and check the rows
# and write the database (eco_procs.tcl).
source $::env(PROJECT_ROOT)/flow/common/eco_procs.tcl
route_changed_nets 5_5_eco_slow $changed [$wide_rule getName]

# Time the repaired design
extract after $::env(RESULTS_DIR)/5_route.odb
read_constraints
lassign [slow_summary after] setup_after slew_after
puts [format "eco at the slow corner: %-28s %10s %10s" figure before after]
puts [format "eco at the slow corner: %-28s %10.1f %10.1f" "setup slack ps, SS_EOL" $setup_before $setup_after]
puts [format "eco at the slow corner: %-28s %10d %10d" "data pins over the slew limit" $slew_before $slew_after]
