# dslash_tile setup repair and useful skew on the routed database
# This session loads the slow corner alone (CORNERS=slow) and runs after the ECO's passes, when
# setup is under 10 ps. The slow-corner pass repairs without removing buffers, and in tile-route-19
# it left -3.4 ps on vec_data[104] into u_vector_distribution/plane[7], whose path runs through
# three BUFx6f that each drive a single gate input. Here setup is repaired to 10 ps with buffer
# removal as well.
# Then a register that still ends a path from an input port under 10 ps gets a BUFx12f ahead of its
# clock pin, about 17 ps at the slow corner, shared with the other such registers on its leaf net,
# at most two, while its clock stays within 25 ps after the mean of the top's core registers.
# Sign-off holds port registers within 45.45 ps of their own mean, which lay 12 ps below the mean of
# all core registers in tile-route-18 (592.2 ps against 604 ps without derates). Every path that
# starts at the vector distribution's counters and flags had 337 ps or more in tile-route-18 (flat
# timing at SS_EOL).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
if {$::env(CORNERS) ne "slow"} {
    utl::error FLW 93 "eco skew: CORNERS is '$::env(CORNERS)', not slow"
}

# Time against the sign-off constraints on the extraction
set ::clock_tree_built 1
proc read_constraints {} {
    read_sdc $::env(PROJECT_ROOT)/sdc/dslash_tile_func.sdc
    set_propagated_clock [all_clocks]
}

# Extract in a session of its own
proc extract {name database} {
    set ::env(EXTRACT_ODB) $database
    set ::env(EXTRACT_SPEF) $::env(OBJECTS_DIR)/eco_skew_$name.spef
    exec {*}$::env(OPENROAD_CMD) -no_splash $::env(PROJECT_ROOT)/flow/common/extract.tcl >@ stdout 2>@ stderr
    read_spef $::env(EXTRACT_SPEF)
}

proc top_register_mean {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne "core_clk"} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} {
        utl::error FLW 94 "eco skew: no core register"
    }
    return [expr {$total / $count}]
}

extract before $::env(RESULTS_DIR)/5_route.odb
read_constraints
set setup_before [sta::worst_slack -max]
puts [format "eco skew: before setup %+.1f ps" $setup_before]

set trigger 10.0
if {$setup_before >= $trigger} {
    puts "eco skew: nothing to repair, the database is written unchanged"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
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

# Repair setup with buffer removal
# Every net whose pins change is routed again below.
source $::env(FASTROUTE_TCL)
estimate_parasitics -global_routing
read_spef $::env(OBJECTS_DIR)/eco_skew_before.spef
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing -setup -setup_margin $trigger -repair_tns 100 -skip_gate_cloning -verbose
puts [format "eco skew: after setup repair %+.1f ps on the global-route estimate of changed nets" [sta::worst_slack -max]]

# Find the registers that end short paths from input ports
set stage_delay 17.0
set skew_limit 25.0
set groups [dict create]
set worst [dict create]
set gated [dict create]

# The register clock pins behind a clock gate, through its tree's buffers
# A clock gate's enable is timed against the gate's own clock pin, which stands ahead of its tree,
# so the gate's registers, not the gate, are held to the skew limit.
proc gated_clock_pins {inst} {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return {}
    }
    set pins {}
    set nets [list [$output getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
                continue
            }
            set load [$iterm getInst]
            if {[string match BUF* [[$load getMaster] getName]]} {
                set load_output [$load findITerm Y]
                if {[$load_output getNet] ne "NULL"} {
                    lappend nets [$load_output getNet]
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [sta::find_pin [$iterm getName]]
            }
        }
    }
    return $pins
}
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max $trigger] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {![$start is_top_level_port] || [$end is_top_level_port]
            || [get_full_name [get_property $path endpoint_clock]] ne "core_clk"} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
    if {![[$inst getMaster] isSequential] || [string match u_rhs* [$inst getName]]} {
        continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
        continue
    }
    set clock_pin [sta::find_pin [$clock_iterm getName]]
    set net [[$clock_iterm getNet] getName]
    dict lappend gated $net {*}[gated_clock_pins $inst]
    set slack [get_property $path slack]
    dict lappend groups $net $clock_pin
    if {![dict exists $worst $net] || $slack < [dict get $worst $net]} {
        dict set worst $net $slack
    }
}
puts "eco skew: [dict size $groups] leaf nets with registers under [format %.1f $trigger] ps from an input port"

# Put the buffers ahead of each group's clock pins
set mean [top_register_mean]
set count 0
dict for {net pins} $groups {
    set pins [lsort -unique $pins]
    set arrival 0.0
    set x 0
    set y 0
    foreach pin $pins {
        set arrival [expr {$arrival + [get_property $pin arrival_max_rise]}]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set arrival [expr {$arrival / [llength $pins]}]
    # The latest register that the buffers move counts against the limit
    set latest 0.0
    foreach pin [concat $pins [expr {[dict exists $gated $net] ? [dict get $gated $net] : {}}]] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    set needed [expr {int(ceil(($trigger - [dict get $worst $net]) / $stage_delay))}]
    set allowed [expr {int(floor(($mean + $skew_limit - $latest) / $stage_delay))}]
    set stages [expr {max(0, min(2, $needed, $allowed))}]
    puts [format "eco skew: %d registers on %s at %.1f ps, latest moved %.1f ps, against the mean %.1f ps, worst slack %+.1f ps, %d buffers" \
        [llength $pins] $net $arrival $latest $mean [dict get $worst $net] $stages]
    set location [list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] [ord::dbu_to_microns [expr {$y / [llength $pins]}]]]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location $location \
            -buffer_name eco_skew_${count}_$stage -net_name eco_skew_${count}_$stage
    }
    incr count
}

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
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
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        lappend changed $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco skew: [llength $changed] nets changed"
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_skew.rpt

# Route the changed nets
source $::env(PROJECT_ROOT)/flow/common/eco_procs.tcl
route_changed_nets 5_7_eco_skew $changed {}

# Time the result
extract after $::env(RESULTS_DIR)/5_route.odb
read_constraints
set setup_after [sta::worst_slack -max]
puts [format "eco skew: %-28s %10s %10s" figure before after]
puts [format "eco skew: %-28s %10.1f %10.1f" "setup slack ps, SS_EOL" $setup_before $setup_after]
