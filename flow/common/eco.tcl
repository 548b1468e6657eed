# ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Time against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Extract in a session of its own
# Extraction rewrites every wire of the database that it runs on and drops the router's patches
# (all 51,263 of them in the routed partition), which the ECO's detailed route then takes for
# hundreds of thousands of violations. This session therefore only reads the SPEF of a written
# database.
proc extract {name database} {
    set ::env(EXTRACT_ODB) $database
    set ::env(EXTRACT_SPEF) $::env(OBJECTS_DIR)/eco_$name.spef
    exec {*}$::env(OPENROAD_CMD) -no_splash $::env(PROJECT_ROOT)/flow/common/extract.tcl >@ stdout 2>@ stderr
    read_spef $::env(EXTRACT_SPEF)
}

# Summarize timing and the electrical checks
# Repair leaves clock nets to the tree, whose leaf clusters reach 24 sinks against the flow's fanout
# limit of 20, so violations on data nets are counted apart. The fanout count is taken from the
# report, because sta::max_fanout_violation_count ends the session with a segmentation fault when
# no fanout report ran before it.
proc summary {stage} {
    set figures [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min]]
    set line "setup [format %+.1f [dict get $figures setup]] ps, hold [format %+.1f [dict get $figures hold]] ps"
    foreach {check name unit digits} {max_slew slew " ps" 1 max_capacitance cap " fF" 1 max_fanout fanout "" 0} {
        sta::redirect_string_begin
        report_check_types -$check -violators
        set report [sta::redirect_string_end]
        puts -nonewline $report
        set violations 0
        set data 0
        foreach {row pin} [regexp -all -line -inline {^(\S+)[ \t].*\(VIOLATED\)$} $report] {
            incr violations
            set object [sta::find_pin $pin]
            if {$object eq "NULL" || ![sta::is_clock $object]} {
                incr data
            }
        }
        set limit [sta::${check}_check_limit]
        set worst [expr {$limit - [sta::${check}_check_slack]}]
        dict set figures $name $violations
        dict set figures ${name}_data $data
        dict set figures ${name}_worst $worst
        append line ", $name $violations ($data on data nets) worst [format %.${digits}f $worst]$unit\
            of [format %.${digits}f $limit]$unit"
    }
    puts "eco: $stage $line"
    return [dict set figures line $line]
}

extract before $::env(RESULTS_DIR)/5_route.odb
set before [summary before]

# Set the repair margins
# Setup is repaired when it is below ECO_SETUP_MARGIN (0 unless the level sets it), and then to that
# margin or 5 ps, whichever is more. Hold is repaired to ECO_HOLD_MARGIN (0 unless set).
set setup_floor [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set setup_margin [expr {max(5, $setup_floor)}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

# Keep the routed database when nothing needs repair
set data_violations [expr {[dict get $before slew_data] + [dict get $before cap_data] + [dict get $before fanout_data]}]
if {$data_violations == 0 && [dict get $before setup] >= $setup_floor && [dict get $before hold] >= $hold_margin} {
    puts "eco: nothing to repair, the routed database is written unchanged"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    puts "eco: after [dict get $before line]"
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

# Repair on the extracted parasitics
# The nets that repair changes are timed on their global routes until the extraction after routing,
# and routed slews have come out above that estimate, so a 15% slew margin is kept. It lies between
# the flow's 10% and the 25% of the global route stage, because every net that repair leaves alone
# is already timed on its extraction. The global-route estimate replaces the parasitics of every net,
# so the extraction is read back over it.
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}
estimate_parasitics -global_routing
read_spef $::env(OBJECTS_DIR)/eco_before.spef
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10 -verbose
# Setup is repaired on the extraction by threshold swaps, sizing and buffers; gate cloning and
# buffer removal are left out, since they move or remove cells that keep their wires. The flow's own
# repair at global route left paths at +0.1 ps that sign-off read at -9.2 ps (run tile-route-4); the
# ECO's extraction read the same -9.2 ps (run tile-eco-1).
# At the top, paths into the control registers are left out of this repair. With the slow and fast
# corners loaded together, the divided control clock takes part of its latency from the fast corner,
# and the control registers' capture edge read 141 ps early at the slow corner: -158 ps on the AXI
# response registers against +7 ps with the slow corner alone (clock tree database of run
# tile-route-5). Sign-off, one corner at a time, times those paths.
# Setup and hold are read again after the slew repair, which can slow a path: in run rhs-route-9
# the extraction read +21.5 ps of setup before the ECO and the slew repair left +7.8 ps.
if {[sta::worst_slack -max] < $setup_floor} {
    set control_clocks [get_clocks -quiet ctrl_clk]
    if {[llength $control_clocks]} {
        set_false_path -setup -to $control_clocks
    }
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -verbose
    if {[llength $control_clocks]} {
        unset_path_exceptions -setup -to $control_clocks
    }
}
# Hold repair keeps the setup margin of a level with ECO_SETUP_MARGIN, since its buffers slow the
# paths that they pad: in run rhs-route-12 it took the extraction's setup from +25.3 to +15.3 ps,
# and sign-off read +9.5 ps. At the top the two-corner session reads paths into ctrl_clk short
# (see above), so its hold repair keeps no setup margin.
set hold_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $setup_margin : 0}]
if {[sta::worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -verbose
}

# Legalize the new and resized cells alone
# Every other placed cell is locked, so that legalization moves no cell whose wires are kept.
set locked {}
set movable 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        incr movable
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $movable cells to legalize"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Remove the wires of the changed nets
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        lappend changed $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco: [llength $changed] nets changed"
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route the changed nets
# The router takes up only nets without wires in its first three iterations, and later iterations
# rip up the nets next to each marker, so a few untouched nets are routed again as well (47 beside
# 155 changed nets in a trial on the partition). Each attempt runs in a session of its own, which
# also fills and checks the rows and writes the database (eco_procs.tcl, eco_route.tcl).
if {![llength $changed]} {
    puts "eco: no net changed, so the router is not run"
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
} else {
    source $::env(PROJECT_ROOT)/flow/common/eco_procs.tcl
    route_changed_nets 5_4_eco $changed {}
}

# Time the repaired design
extract after $::env(RESULTS_DIR)/5_route.odb
set after [summary after]
puts [format "eco: %-20s %10s %10s" figure before after]
foreach {key label digits} {setup {setup slack ps} 1 hold {hold slack ps} 1 slew {slew violations} 0
        slew_worst {worst slew ps} 1 cap {cap violations} 0 cap_worst {worst cap fF} 1
        fanout {fanout violations} 0 fanout_worst {worst fanout} 0} {
    puts [format "eco: %-20s %10.${digits}f %10.${digits}f" $label [dict get $before $key] [dict get $after $key]]
}
