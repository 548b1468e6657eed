# Repair buffers by net class and layer

set database $::env(REPORT_ODB)
if {![file readable $database]} {
    puts "repair buffers: FAIL missing database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find the repair buffers
# The resizer names its buffers by purpose: hold for hold repair, and wire, place, load_slew, split,
# fanout and rebuffer for slew, capacitance, fanout and setup repair, after the hierarchy of the cell
# they serve. Port buffers (input, output) are counted apart.
proc purpose {inst} {
    if {![regexp {(?:^|/)(hold|wire|place|load_slew|split|fanout|rebuffer|max_cap|input|output)[0-9]+$} [$inst getName] -> prefix]} {
        return ""
    }
    return [dict get {hold hold wire slew place slew load_slew slew split slew fanout slew rebuffer slew max_cap slew input port output port} $prefix]
}

# Follow a net through repair buffers to its source and its loads
proc source_of {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : "none"}]
        }
        set inst [$driver getInst]
        if {[purpose $inst] eq ""} {
            return "pin [$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc loads_of {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads "port [$bterm getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[purpose $inst] ne ""} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend loads "pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $loads
}

# Name the class of a net from its ends
# The first rule that matches an end wins, so a scan path through a partition counts as scan. A net
# that matches no rule is counted under the unit that drives it.
if {[$block getName] eq "dslash_rhs"} {
    # In the partition the bank inputs take the write bus, the fill enables and the read address,
    # and the lanes take the read word registers' outputs, the operand registers and the lanes'
    # own logic up to the accumulators.
    set rules {
        scan {^port scan_|/SI$|/SE$}
        reset {rst_n}
        clock {/CLK$|/clk$}
        {bank inputs} {^port fill_|^pin fill_|/u_macro/(addr_in|wd_in|we_in|ce_in|w_mask_in)}
        {bank read data} {/u_macro/rd_out|^pin u_read_mux/(?!data)}
        broadcast {^port (bcast_data|site_go|sweep_start|plane_filled)|^pin (bcast_in|go_in|sweep_start_in|plane_filled_in|g_lane[^/]*link_element)}
        lanes {^pin (u_read_mux/data|operand|g_lane)}
        results {^port result_|^pin u_renorm/}
        control {^port (site_ready|plane_read_done)|^pin u_sequencer/}
    }
} else {
    set rules {
        scan {^port scan_|/SI$|/SE$|^pin u_rhs[0-9]/scan_}
        axi {^port axi_|^pin u_axi_regs/}
        vector {^port vec_}
        link {^port lnk_}
        credit {^port crd_}
        result {^port res_|^pin u_rhs[0-9]/(result_|site_ready|plane_read_done)}
        fill {^pin u_rhs[0-9]/fill_}
        broadcast {^pin u_rhs[0-9]/(bcast_data|site_go|sweep_start|plane_filled)}
        reset {rst_n}
        clock {^pin u_rhs[0-9]/core_clk|/CLK$}
    }
}
proc class_of {ends rules} {
    foreach {class pattern} $rules {
        foreach end $ends {
            if {[regexp $pattern $end]} {
                return $class
            }
        }
    }
    set source [lindex $ends 0]
    if {[regexp {^pin ([^/]+)/} $source -> unit] && [string match u_* $unit]} {
        return "other $unit"
    }
    return "other top"
}

# Measure a net's length by layer
# Routed wires are read where they exist, and global-route guides otherwise.
proc layer_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set previous {}
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
                set previous {}
            } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $previous]} {
                    dict incr lengths [[$decoder getLayer] getName] \
                        [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                }
                set previous $point
            }
        }
        return $lengths
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
    return $lengths
}

# Count the buffers
set counts [dict create]
set lengths [dict create]
set trees [dict create]
set total 0
foreach inst [$block getInsts] {
    set kind [purpose $inst]
    if {$kind eq ""} {
        continue
    }
    incr total
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set ends [concat [list [source_of $input]] [loads_of $output]]
    set class [class_of $ends $rules]
    dict incr counts "$class $kind"
    dict incr trees [list $class [lindex $ends 0]]
    dict for {layer length} [layer_lengths $output] {
        dict incr lengths "$class $layer" $length
    }
}
puts "repair buffers: $total in $database"

# Report by class
set layers [lmap layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getRoutingLevel] == 0 || ![llength [dict filter $lengths key "* $name"]]} continue
    set name
}]
set header [format "repair buffers: %-26s %6s %6s %6s" class slew hold port]
foreach layer $layers {
    append header [format " %7s" $layer]
}
puts "$header   (um of the buffers' output nets)"
set others [lsort -unique [lmap key [dict keys $counts] {
    if {![string match "other *" $key]} continue
    join [lrange $key 0 1]
}]]
foreach class [concat [dict keys $rules] $others] {
    set line [format "repair buffers: %-26s" $class]
    set any 0
    foreach kind {slew hold port} {
        set count [expr {[dict exists $counts "$class $kind"] ? [dict get $counts "$class $kind"] : 0}]
        incr any $count
        append line [format " %6d" $count]
    }
    if {!$any} {
        continue
    }
    foreach layer $layers {
        set length [expr {[dict exists $lengths "$class $layer"] ? [dict get $lengths "$class $layer"] : 0}]
        append line [format " %7.0f" [ord::dbu_to_microns $length]]
    }
    puts $line
}

# List the sources with the most repair buffers
# A source drives a tree of repair buffers. Its loads, the driving cell and the tree's length by
# layer show whether a stronger driver, a shorter route or a higher layer would serve.
proc tree_of {net} {
    set nets [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [purpose [$iterm getInst]] ne ""} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                    lappend pending $output
                }
            }
        }
    }
    return $nets
}
set heaviest [lrange [lsort -integer -decreasing -stride 2 -index 1 $trees] 0 39]
puts "repair buffers: the 20 sources with the most buffers (loads, driver, um by layer of the tree)"
foreach {key count} $heaviest {
    lassign $key class source
    set line [format "repair buffers: %4d %-16s %s" $count $class $source]
    if {[regexp {^pin (.+)/([^/]+)$} $source -> name terminal]} {
        set inst [$block findInst $name]
        set net [[$inst findITerm $terminal] getNet]
        set tree_lengths [dict create]
        foreach tree_net [tree_of $net] {
            dict for {layer length} [layer_lengths $tree_net] {
                dict incr tree_lengths $layer $length
            }
        }
        append line [format " loads %d driver %s" [llength [loads_of $net]] [[$inst getMaster] getName]]
        dict for {layer length} $tree_lengths {
            append line [format " %s %.0f" $layer [ord::dbu_to_microns $length]]
        }
    }
    puts $line
}
