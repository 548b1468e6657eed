# Timing model of the top, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    utl::error FLW 61 "tile model: write one corner a session, CORNERS is '$corner'"
}
set database $::env(HANDOFF_ODB)
set spef $::env(HANDOFF_SPEF)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set partition_lib $::env(HANDOFF_PARTITION_LIB)
set output $::env(HANDOFF_OUTPUT)
foreach file [list $database $spef $mode_sdc $partition_lib] {
    if {![file readable $file]} {
        utl::error FLW 62 "tile model: missing $file"
    }
}

# Read the partition's view of this corner
# The flow's lists give the partition's slow and fast views but not the typical one.
set listed [lmap file $::env([string toupper $corner]_LIB_FILES) {file normalize $file}]
if {[file normalize $partition_lib] ni $listed} {
    puts "tile model: reading $partition_lib at $corner"
    read_liberty -corner $corner $partition_lib
}

# Read the final database and its parasitics
read_db $database
read_spef $spef
set partitions [get_cells -quiet -filter "ref_name == dslash_rhs" *]
if {[llength $partitions] != 4} {
    utl::error FLW 63 "tile model: found [llength $partitions] dslash_rhs instances, not 4"
}
if {[llength [get_lib_cells -quiet */dslash_rhs]] != 1} {
    utl::error FLW 64 "tile model: [llength [get_lib_cells -quiet */dslash_rhs]] Liberty views of dslash_rhs at $corner, not one"
}

# Read the mode's written constraints without port drivers and generated clocks
# write_timing_model counts an input's driving cell into every arc from it, clock port included. It
# also writes arcs against clocks of ports only, and ctrl_clk is generated on a clock gate's output,
# so the AXI4-Lite pins, whose registers it clocks, got none. Without ctrl_clk, core_clk reaches those
# registers through the same gate at the same rising edges, and the port delays that name ctrl_clk
# do not enter the arcs.
set channel [open $mode_sdc r]
set lines [split [string map [list "\\\n" " "] [read $channel]] "\n"]
close $channel
set generated {}
foreach line $lines {
    if {[regexp {^\s*create_generated_clock\s.*-name\s+\{?([^\s\}]+)} $line -> name]} {
        lappend generated $name
    }
}
set kept {}
set left_out 0
foreach line $lines {
    set named [lmap name $generated {expr {[regexp "\\m[string map {. \\.} $name]\\M" $line] ? $name : [continue]}}]
    if {[regexp {^\s*set_driving_cell\s} $line] || [llength $named]} {
        incr left_out
        continue
    }
    lappend kept $line
}
set model_sdc $::env(OBJECTS_DIR)/handoff_model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $model_sdc
puts "tile model: [file tail $mode_sdc] less $left_out commands, the port drivers and those on the generated clocks $generated"

# Write the view
# The source latency is left out, because the tile's own clock tree supplies it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $output
puts "tile model: $output from $database at $corner"
