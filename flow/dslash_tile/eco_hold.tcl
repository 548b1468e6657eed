# dslash_tile hold ECO in shift mode

# Shift mode times the AXI4-Lite inputs from core_clk's mean arrival into control registers behind
# the divider, and the flow's own mode stands in for it with a margin on those inputs. Sign-off read
# two such paths 0.8 and 0.6 ps short of hold at FF in run tile-route-17 (axi_awaddr[5] and [7] into
# u_axi_regs/write_index). This session loads the fast corner alone with the shift constraints and
# slows each short path by threshold swaps, which keep every footprint and wire, so nothing is routed
# again. Those paths had 275 ps of setup at SS_EOL in func mode.
source $::env(SCRIPTS_DIR)/util.tcl
if {$::env(CORNERS) ne "fast"} {
    utl::error FLW 76 "eco hold: CORNERS is '$::env(CORNERS)', not fast"
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set hold_margin 2.0

# Extract in a session of its own
set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/5_route.odb
set ::env(EXTRACT_SPEF) $::env(OBJECTS_DIR)/eco_hold.spef
exec {*}$::env(OPENROAD_CMD) -no_splash $::env(PROJECT_ROOT)/flow/common/extract.tcl >@ stdout 2>@ stderr
read_spef $::env(EXTRACT_SPEF)

# Time against the shift constraints without their scan-control case analysis
# OpenSTA passes no clock through a clock gate whose enable is held at 1, which would leave the
# control registers untimed and move the port reference register. With the scan controls free while
# the constraints are read, this session picked sign-off's reference register and read sign-off's
# hold figures on the four worst paths of run tile-route-17. The constraints are read after the
# extraction for the same reason.
set ::clock_tree_built 1
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
    puts "eco hold: case analysis $value on [get_full_name $objects] left out"
}
read_sdc $::env(PROJECT_ROOT)/sdc/dslash_tile_shift.sdc
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis
set_propagated_clock [all_clocks]
set hold_before [sta::worst_slack -min]
puts [format "eco hold: before hold %+.1f ps in shift mode at FF" $hold_before]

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
puts [format "eco hold: %d cells swapped, hold %+.1f ps before and %+.1f ps after, margin %.1f ps" \
    $swapped $hold_before $hold_after $hold_margin]
if {$hold_after < 0} {
    utl::error FLW 77 [format "eco hold: %+.1f ps of hold left in shift mode at FF" $hold_after]
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
