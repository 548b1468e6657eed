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

# Write the registers' mean clock arrival behind the clock pin
# The Liberty view gives only the earliest and latest sink (min and max clock_tree_path). The top
# balances its tree against the partition's registers as a whole, and their mean lay 25 ps above
# the middle of those two figures (run tile-route-4), so the mean is written beside the view.
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
        continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
if {$count == 0} {
    utl::error FLW 53 "abstract: no register clock pin with an arrival"
}
set insertion_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.insertion
set channel [open $insertion_file w]
puts $channel [format "register_mean_ps %.2f registers %d" [expr {$total / $count}] $count]
close $channel
puts [format "abstract: %d registers at a mean of %.2f ps behind the clock pin" $count [expr {$total / $count}]]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Claim the whole outline on the partition's routing layers
# The bloated obstructions end where the partition's own shapes end, 0.5 um inside its right edge
# and 1.1 um inside its top edge, which left the top's grid a sliver inside each partition that it
# could not fill (PDN-0179). The partition owns M1 to M6 over its whole outline, so those layers'
# obstructions become the outline.
set die [[ord::get_db_block] getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set routing_layers {M1 M2 M3 M4 M5 M6}
set channel [open $lef_file r]
set lines [split [read $channel] "\n"]
close $channel
set result {}
set in_obs 0
set layer {}
set claimed 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {$words eq {OBS}} {
        set in_obs 1
    } elseif {$in_obs && $words eq {END}} {
        foreach routing_layer $routing_layers {
            lappend result "    LAYER $routing_layer ;" "     RECT  $outline ;"
            incr claimed
        }
        set in_obs 0
    } elseif {$in_obs && [lindex $words 0] eq {LAYER}} {
        set layer [lindex $words 1]
        if {$layer in $routing_layers} {
            continue
        }
    } elseif {$in_obs && $layer in $routing_layers} {
        continue
    }
    lappend result $line
}
if {$claimed != [llength $routing_layers]} {
    utl::error FLW 52 "abstract: no OBS section in $lef_file"
}
set channel [open $lef_file w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "abstract: $::env(DESIGN_NAME)_$corner.lib and $::env(DESIGN_NAME).lef from $stem"
