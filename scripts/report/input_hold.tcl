# Hold of the top's stream and AXI inputs at the fast corner, in func mode
#
# Reads INPUT_HOLD_ODB (a database with its clock tree), the sign-off constraints of INPUT_HOLD_MODE
# (func; in shift mode the registers behind the inferred clock gates go untimed here) and placement
# parasitics, and prints the worst hold slack from each class of input port and over
# the whole design. It judges nothing: it shows what the flow mode's hold margins on those inputs
# buy (see the constraints, AXI4-Lite port and streams). Run it with CORNERS=fast through
# make input-hold.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(INPUT_HOLD_ODB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set mode $::env(INPUT_HOLD_MODE)
read_sdc sdc/dslash_tile_$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc worst_hold {label paths} {
    if {![llength $paths]} {
        puts "input hold: $::env(INPUT_HOLD_MODE) $label no timed hold path"
        return
    }
    set path [lindex $paths 0]
    puts [format "input hold: %s %s worst hold %.1f ps at %s" $::env(INPUT_HOLD_MODE) $label \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
foreach {class pattern} {stream {lnk_* vec_* res_*} axi axi_*} {
    set ports [get_ports -filter "direction == input" $pattern]
    worst_hold "$class inputs" [find_timing_paths -from $ports -path_delay min -group_path_count 1]
}
worst_hold "all paths" [find_timing_paths -path_delay min -group_path_count 1]
