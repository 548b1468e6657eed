# dslash_tile hold ECO at the fast corner alone, one mode a session

# Shift mode times the AXI4-Lite inputs from core_clk's mean arrival into control registers behind
# the divider, and the flow's own mode stands in for it with a margin on those inputs. Sign-off read
# two such paths 0.8 and 0.6 ps short of hold at FF in run tile-route-17 (axi_awaddr[5] and [7] into
# u_axi_regs/write_index). Those paths had 275 ps of setup at SS_EOL in func mode.
# In func mode, the ECO's session loads both corners, and the control clock then gets the slow
# corner's latency up to its divider at the fast one too, so hold from a control register reads
# better there than at sign-off. Sign-off read +2.0 ps at FF in run tile-route-19 from
# u_axi_regs/sweep_count[2] to u_sweep_sequencer/sweeps_left[2], where the ECO had read +4.8 ps as
# the worst hold, under the +5 ps that a release keeps.
# This session loads the fast corner alone with the constraints of one mode (ECO_HOLD_MODE) and
# slows each path under 6 ps by threshold swaps, which keep every footprint and wire, so nothing is
# routed again. The useful-skew step after the ECO repairs setup at the slow corner.
source $::env(SCRIPTS_DIR)/util.tcl
if {$::env(CORNERS) ne "fast"} {
    utl::error FLW 76 "eco hold: CORNERS is '$::env(CORNERS)', not fast"
}
set mode $::env(ECO_HOLD_MODE)
if {$mode ni {func shift}} {
    utl::error FLW 95 "eco hold: ECO_HOLD_MODE is '$mode', not func or shift"
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set hold_margin 6.0

# Extract in a session of its own
set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/5_route.odb
set ::env(EXTRACT_SPEF) $::env(OBJECTS_DIR)/eco_hold_$mode.spef
exec {*}$::env(OPENROAD_CMD) -no_splash $::env(PROJECT_ROOT)/flow/common/extract.tcl >@ stdout 2>@ stderr
read_spef $::env(EXTRACT_SPEF)

# Time against the mode's constraints
# In shift mode the scan controls stay free while the constraints are read: OpenSTA passes no clock
# through a clock gate whose enable is held at 1, which would leave the control registers untimed
# and move the port reference register. With the scan controls free, this session picked sign-off's
# reference register and read sign-off's hold figures on the four worst paths of run tile-route-17.
# The constraints are read after the extraction for the same reason.
set ::clock_tree_built 1
if {$mode eq "shift"} {
    rename set_case_analysis sdc_set_case_analysis
    proc set_case_analysis {value objects} {
        puts "eco hold: case analysis $value on [get_full_name $objects] left out"
    }
    read_sdc $::env(PROJECT_ROOT)/sdc/dslash_tile_shift.sdc
    rename set_case_analysis {}
    rename sdc_set_case_analysis set_case_analysis
} else {
    read_sdc $::env(PROJECT_ROOT)/sdc/dslash_tile_func.sdc
}
set_propagated_clock [all_clocks]
set hold_before [sta::worst_slack -min]
puts [format "eco hold: before hold %+.1f ps in %s mode at FF" $hold_before $mode]

# Find the slowest threshold of a cell
proc slower_master {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem]} {
        return NULL
    }
    set slower [[ord::get_db] findMaster ${stem}R]
    if {$slower eq "NULL"} {
        return NULL
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern [$slower getName]]} {
            return NULL
        }
    }
    return $slower
}

# Swap the cells of each short path, from its endpoint back
# One cell is swapped on each short path per round, and the paths are timed again.
set swapped 0
for {set round 1} {$round <= 10} {incr round} {
    set short [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $hold_margin]
    if {![llength $short]} {
        break
    }
    set round_swaps 0
    foreach path_end $short {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set cells {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne "" && [get_property $pin direction] eq "output"} {
                set cells [linsert $cells 0 [sta::sta_to_db_inst $cell]]
            }
        }
        foreach inst $cells {
            set slower [slower_master [$inst getMaster]]
            if {$slower eq "NULL"} {
                continue
            }
            puts [format "eco hold: %s from %s to %s for %s at %+.1f ps" [$inst getName] \
                [[$inst getMaster] getName] [$slower getName] $endpoint [get_property $path_end slack]]
            $inst swapMaster $slower
            incr swapped
            incr round_swaps
            break
        }
    }
    if {!$round_swaps} {
        break
    }
}
set hold_after [sta::worst_slack -min]
puts [format "eco hold: %d cells swapped in %s mode, hold %+.1f ps before and %+.1f ps after, margin %.1f ps" \
    $swapped $mode $hold_before $hold_after $hold_margin]
if {$hold_after < 0} {
    utl::error FLW 77 [format "eco hold: %+.1f ps of hold left in %s mode at FF" $hold_after $mode]
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
