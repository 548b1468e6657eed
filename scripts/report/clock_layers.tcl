# Clock layer share and clock arrivals

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "dslash_rhs"}]
set results build/$level/results/asap7/$level/base
set database [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "$results/6_final.odb"}]
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : "$results/6_final.spef"}]
set sdc [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "sdc/${level}_func.sdc"}]
set limit_pct 90.0

proc fail {message} {
    puts "clock layers: FAIL $message"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} {
        fail "missing file $path"
    }
}

# Find the level's clock layers
if {[info exists ::env(CLOCK_LAYERS)]} {
    set clock_layers $::env(CLOCK_LAYERS)
} else {
    set layer_file build/kit/clock_layers.mk
    need_file $layer_file
    set handle [open $layer_file]
    set text [read $handle]
    close $handle
    if {![regexp -line "^\\s*${level}_CLOCK_LAYERS\\s*=\\s*(\\S+)\\s+(\\S+)\\s*$" $text -> bottom top]} {
        fail "no line '${level}_CLOCK_LAYERS = BOTTOM TOP' in $layer_file"
    }
    set clock_layers [list $bottom $top]
}
if {[llength $clock_layers] != 2} {
    fail "clock layers '$clock_layers' are not two layer names"
}
puts "clock layers: $level, clock layers [join $clock_layers { and }], at least $limit_pct% of the length above the leaf level"

# Read the slow aged libraries
# The partition enters the top by its abstract, so that its clock pins count as sinks with their
# Liberty arcs. Its own tree is measured at its own level.
if {[info exists ::env(REPORT_LIBS)]} {
    set libraries $::env(REPORT_LIBS)
} else {
    set libraries [lsort [glob -nocomplain build/kit/SS_EOL/*.lib]]
    if {[llength $libraries] < 15} {
        fail "only [llength $libraries] SS_EOL libraries in build/kit/SS_EOL, run make kit"
    }
    if {$level eq "dslash_tile"} {
        lappend libraries build/dslash_rhs/abstract/dslash_rhs_slow.lib
    }
}
foreach library $libraries {
    need_file $library
    read_liberty $library
}

# Read the routed database
need_file $database
need_file $sdc
puts "clock layers: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach layer $clock_layers {
    if {[$tech findLayer $layer] eq "NULL"} {
        fail "no layer $layer in the technology"
    }
}

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $sdc
set clocks [lsort [lmap clock [all_clocks] {
    if {[get_property $clock is_virtual]} continue
    get_name $clock
}]]
if {![llength $clocks]} {
    fail "$sdc defines no clock"
}
set_propagated_clock [all_clocks]

# Require routed clock wires
set clock_nets [sta::find_all_clk_nets]
set routed 0
foreach net $clock_nets {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {!$routed} {
    fail "no routed clock wire on any of the [llength $clock_nets] clock nets ($database is not routed)"
}

# Sort the clock nets
# A sink is a register or latch clock pin, an SRAM clock pin (both by the Liberty's clocked_on), or
# a clock pin of a hardened block. A leaf net drives at least one sink directly. Every other clock
# net, which drives only tree buffers, inverters or clock gates, is a root or trunk net and counts
# toward the share. A clock gate's clock pin is no sink, because the gate is part of the tree.
proc is_sink {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return 1
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "no timing pin for [$iterm getName]"
    }
    if {![get_property $pin is_register_clock]} {
        return 0
    }
    return [expr {![get_property [get_cells -of_objects $pin] is_clock_gate]}]
}

set trunks {}
set leaves 0
foreach net $clock_nets {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [is_sink $iterm]} {
            incr sinks
        }
    }
    if {$sinks} {
        incr leaves
    } else {
        lappend trunks $net
    }
}
puts "clock layers: [expr {$leaves + [llength $trunks]}] clock nets, $leaves at the leaf level, [llength $trunks] above it"
if {![llength $trunks]} {
    fail "no clock net above the leaf level"
}

# Sum the routed length of each trunk net by layer
# Detailed routing writes one path for each segment and via. A branch from a junction starts at a
# point that the path does not repeat, so a junction stops the count instead of losing length.
set lengths [dict create]
set below [dict create]
set unrouted {}
foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH} {
            set previous {}
        } elseif {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            fail "wire of [$net getName] has a junction or virtual path, which this script does not decode"
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                set layer [[$decoder getLayer] getName]
                set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                dict incr lengths $layer $step
                if {$layer ni $clock_layers} {
                    dict incr below [$net getName] $step
                }
            }
            set previous $point
        }
    }
}
if {[llength $unrouted]} {
    fail "no routed clock wire on [llength $unrouted] nets above the leaf level, such as [lrange $unrouted 0 4]"
}
set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
if {$total == 0} {
    fail "no routed clock wire length above the leaf level"
}

# Report the share by layer
set on_clock_layers 0
puts [format "clock layers: %-6s %12s %8s" layer "length um" share]
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {![dict exists $lengths $name]} continue
    set length [dict get $lengths $name]
    if {$name in $clock_layers} {
        incr on_clock_layers $length
    }
    puts [format "clock layers: %-6s %12.2f %7.2f%%" $name [ord::dbu_to_microns $length] [expr {100.0 * $length / $total}]]
}
puts [format "clock layers: %-6s %12.2f" total [ord::dbu_to_microns $total]]
set share [expr {100.0 * $on_clock_layers / $total}]

# List the nets with the most length off the clock layers
puts "clock layers: nets with the most length off [join $clock_layers { and }], um"
foreach {name length} [lrange [lsort -stride 2 -index 1 -integer -decreasing $below] 0 19] {
    puts [format "clock layers: %10.2f  %s" [ord::dbu_to_microns $length] $name]
}

# Read the extracted parasitics
# Estimated parasitics would hide what the router did to the tree, so the SPEF is required.
need_file $spef
puts "clock layers: reading $spef"
read_spef $spef

# Refuse an inverting tree
# Insertion delays count from the same edge of the clock at its source, which holds only while
# the tree has no inverter. The tree builder's dummy loads drive nothing and are left alone.
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            fail "inverter [$inst getName] in the clock tree"
        }
    }
}

# Measure arrivals at the sinks
# Each sink is taken at its active edge, from the clock-to-output arc of its Liberty cell.
proc active_edge {pin} {
    set cell [get_cells -of_objects $pin]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        foreach edge [get_timing_edges -from $pin -to $output] {
            if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
                return [[lindex [$edge timing_arcs] 0] from_edge_name]
            }
        }
    }
    fail "no clock-to-output arc from [get_full_name $pin]"
}

proc arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no $property at [get_full_name $pin] ('$value')"
    }
    return $value
}

set edges [dict create]
set rows {}
foreach name $clocks {
    set clock [get_clocks $name]
    set waveform [$clock waveform]
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} {
        fail "$name reaches no register or SRAM"
    }
    set earliest {}
    set latest {}
    set insertions {}
    foreach pin $pins {
        set kind "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
        if {![dict exists $edges $kind]} {
            dict set edges $kind [active_edge $pin]
        }
        set edge [dict get $edges $kind]
        set edge_time [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]
        set early [expr {[arrival $pin arrival_min_$edge] - $edge_time}]
        set late [expr {[arrival $pin arrival_max_$edge] - $edge_time}]
        if {$earliest eq "" || $early < [lindex $earliest 0]} {
            set earliest [list $early [get_full_name $pin]]
        }
        if {$latest eq "" || $late > [lindex $latest 0]} {
            set latest [list $late [get_full_name $pin]]
        }
        lappend insertions $late
    }
    set mean [expr {[tcl::mathop::+ {*}$insertions] / [llength $insertions]}]
    lappend rows [list $name [llength $pins] [lindex $earliest 0] [lindex $latest 0] \
        [expr {[lindex $latest 0] - [lindex $earliest 0]}] \
        [tcl::mathfunc::min {*}$insertions] $mean [tcl::mathfunc::max {*}$insertions]]
    puts "clock layers: $name earliest at [lindex $earliest 1], latest at [lindex $latest 1]"
}

# Report the clock table
# Earliest and latest are the early and late arrivals, with the derates, over every sink, so
# their difference is the global skew. Insertion delay is the late arrival at each sink.
puts "clock layers: SS_EOL, extracted parasitics, times in ps"
puts [format "clock layers: %-10s %6s %9s %9s %9s %9s %9s %9s" clock sinks earliest latest skew "ins min" "ins mean" "ins max"]
foreach row $rows {
    puts [format "clock layers: %-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" {*}$row]
}
report_clock_skew -setup

# Judge the share
set result [format "%s clock length above the leaf level on %s: %.2f%% of %.2f um" $level [join $clock_layers { and }] \
    $share [ord::dbu_to_microns $total]]
if {$share < $limit_pct} {
    fail "$result, below $limit_pct%"
}
puts "clock layers: PASS $result, at least $limit_pct%"
